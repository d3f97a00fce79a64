.. ------------------------------------------------------------------
.. ir_strap_ends.rst   Run 17, sign-off IR fed at the strap ends
.. ------------------------------------------------------------------

======================================
Run 17: Sign-off IR at the Strap Ends
======================================

The product has no M8, so a top level can join the block's vertical M7
straps only at their north and south ends (design review R13). To measure
that case at sign-off, signoff/lpm_strap_ends.toml includes the block's
configuration and gives each supply 40 feed points, both ends of each of its
20 M7 straps (written by scripts/strap_ends_toml.py from the feed points of
``make ir-ends``). ``signoff run signoff/lpm_strap_ends.toml --only power,ir``
ran on the routed block of run 13 in 935 s. The lines are the tool's own.

::

    PASS  power        4 of 4 items passed, 337 s
    FAIL  ir           0 of 2 items passed, 598 s
            fail drop/VDD: 5.2225 % (at most 2.5), 32.9 mV at
              clkbuf_1_1__f_u_probe_l1.e_slot_clk (77.112, 88.83)
            fail drop/VSS: 5.3543 % (at most 2.5), 33.7 mV at
              clkbuf_0_u_probe_l4.s_word0_clk (191.7, 100.44)
            note: static, with ideal supplies: VDD at the 40 points of
              power.sources; VSS at the 40 points of power.sources

The table below compares the two feeds at the same power (65.2 mW, SS).

================================  ==========  ==========  =====
Feed                              VDD         VSS         Run
================================  ==========  ==========  =====
whole M7 straps (block pins)      pass        pass        16
both ends of each M7 strap        5.22%       5.35%       17
both ends, the flow's estimate    10.29%      10.67%      ``make ir-ends``
================================  ==========  ==========  =====

The drop peaks near the middle of the block's height, halfway between the
feed points, as expected for straps fed from both ends. The flow's own
estimate is about twice the sign-off figure, because its power (118 mW) came
from a default input activity of 0.2, while sign-off's (65.2 mW) comes from
the bench's workload.

The grid as sized meets the specification's 2.5% only with the whole straps
as supply pins. Fed at the ends, the M6 and M7 straps would need about twice
their conductance. This run is the test of design review R13, which stays
open.
