.. ------------------------------------------------------------------
.. rebuild.rst   Runs 19 to 21, the block rebuilt from synthesis
.. ------------------------------------------------------------------

=============================================
Runs 19 to 21: Rebuild from Synthesis to GDS
=============================================

The fixes that run 16 called for (runs/signoff_full.rst, section 2) touch
synthesis, so ``make gds`` rebuilt the block from the frozen RTL with the
flow of commits 58f06b1 and 001a464, eight threads up to detailed route and
fourteen for the ECO stage. The figures of each stage are given below, from
the flow's own reports.

1. Synthesis to Global Route (Run 19)
=====================================

Synthesis with ``-nofsm`` extracted no state machine and gave 37,151 cells
and 17,133.8 um2 with the macros, against 37,001 cells and 17,143.9 um2 with
recoded state machines. On the frozen outline that is a starting utilization
of 53.0%. The table below follows the block through the stages.

=====================  ========  =========  ======  ==========  ============
Stage                  WNS (ps)  Hold (ps)  Cells   Area (um2)  Note
=====================  ========  =========  ======  ==========  ============
placement              +26.3     -9.2       38,566  7,208.7     ideal clocks
clock tree and repair  +20.0     +9.6       43,109  7,817.4     no register
                                                                over 40 ps
global route, before   -29.2     -6.9
global route, after    +20.2     +5.4                           20 inputs
                                                                buffered
=====================  ========  =========  ======  ==========  ============

WNS is core_clk setup at SS and hold the worst at FF. The cfg_clk tree took
15 root buffers to come within 6.6 ps of core_clk at the exchange registers.
Global route ended with no overflow. Timing repair had removed the buffers of
20 inputs, which the stage put back after it.

2. Detailed Route (Run 20)
==========================

Detailed route took 4,858 s on eight threads and ended with no router
marker. On the extracted parasitics, read in the ECO stage before any change,
the block had the slack below (ps). Setup is at its worst by 1.9 ps, and hold
by 8.9 ps at SS.

======  =====  =====
Corner  Setup  Hold
======  =====  =====
SS      -1.9   -8.9
TT      152.0  -7.8
FF      221.7  -7.5
======  =====  =====

3. ECO (Run 21)
===============

The ECO stage repaired 20 slew misses with 28 buffers and one resized gate,
setup with 47 resized gates, 43 of them threshold-voltage swaps, and 11 hold
endpoints with 19 hold buffers. No input had lost its buffer, and no port
register was clocked over 40 ps before the mean arrival. With 57 cells added
or resized, every signal and clock wire was removed and the block routed
again on fourteen threads.

The ECO stage took 3,025 s, nearly all of it detailed routing, and ended
with no router marker. Once routed again and extracted in the final stage,
the block gave the figures below (``make final``, flow/final.tcl).

================================  ==========================================
Figure                            Value
================================  ==========================================
setup, SS                         -0.8 ps, one endpoint (u_regs.xfer_rdata)
hold, FF                          -10.9 ps, two endpoints (TNS -15.1 ps)
cells (taps and fill excluded)    43,514, of them 2,021 clock and 2,710 hold
                                  buffers
cell area                         7,849.6 um2
================================  ==========================================

The setup and hold misses are new: the routing of the second pass differs
from the first, and the repair that preceded it had met both. Another ECO
round would route the block again, at about 50 minutes. The next round is
left to the next rebuild, together with the fixes that runs 22 and 23 call
for.
