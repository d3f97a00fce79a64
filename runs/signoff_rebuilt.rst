.. ------------------------------------------------------------------
.. signoff_rebuilt.rst   Runs 22 and 23, sign-off of the rebuilt block
.. ------------------------------------------------------------------

=============================================
Runs 22 and 23: Sign-off of the Rebuilt Block
=============================================

``signoff run signoff/lpm.toml -j 10 --record`` ran on the block of run 21
(flow of commit 001a464) and finished every check in 1,198 s. It recorded 18
figures in runs/signoff.csv. The lines are the tool's own, shortened where
marked.

::

    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  placement    4 of 4 items passed, 230 s
    PASS  grid         7 of 7 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 299 s
    PASS  crossings    2 of 2 items passed, 321 s
    PASS  macros       7 of 7 items passed, 432 s
    PASS  parasitics   3 of 3 items passed, 443 s
    FAIL  electrical   13 of 15 items passed, 443 s
            fail pending/slew/*: nothing fails under the pending row
              lpm:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row
              lpm:electrical:port_buffers: remove the row
    OPEN  slack        29 of 36 items passed, 446 s
            fail setup/func/SS: -0.000826 ns (at least 0),
              u_axi.xfer_addr[7]$_DFFE_PP_/QN to
              u_regs.xfer_rdata[16]$_SDFF_PP0_/D; 1 of 24004 endpoints miss
            fail hold/func/SS: -0.000833 ns (at least 0),
              u_probe_l2.s_address0[7]$_DFF_P_/QN to
              u_probe_l2.e_address0[7]$_DFF_P_/D; 1 of 24004 endpoints miss
            fail hold/func/FF: -0.010887 ns (at least 0), ...; 2 of 24004
              endpoints miss, by 0.01457 ns in all
    PASS  corners      11 of 11 items passed, 446 s
    PASS  power        4 of 4 items passed, 604 s
    PASS  exceptions   3 of 3 items passed, 795 s
    PASS  constrained  19 of 19 items passed, 796 s
    FAIL  clocks       15 of 16 items passed, 796 s
            fail port_skew/func/SS/core_clk: 0.05393 ns (at most 0.05),
              u_write_l4.wdata[127]$_DFF_P_/CLK at 0.2993, mean 0.3532;
              1 of 133 port registers over
    PASS  sdc          21 of 21 items passed, 796 s
    PASS  ir           2 of 2 items passed, 808 s
    PASS  routing      7 of 7 items passed, 864 s
    PASS  gatesim      24 of 24 items passed, 905 s
    PASS  rtl          7 of 7 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  mutants      2 of 2 items passed, 1191 s
    N/A   record       18 figures were written to runs/signoff.csv, not
              compared
    SIGNOFF FAIL lpm (not signed off): 25 passed; failed: clocks,
      electrical; open: slack

1. Results
==========

The rebuild closed what run 16 failed on. rtl passes now that every state
register keeps its RTL encoding. electrical passes every item: no pin is over
the slew limit and every input has its buffer, so the two pending rows that
described those misses failed as stale. The remaining misses are a setup
miss of 0.8 ps, hold misses of up to 10.9 ps at FF, and one port register
3.9 ps outside the 50 ps window.

The table below compares the two complete runs.

=========================  ==================  ==================
Figure                     Run 16              Run 22
=========================  ==================  ==================
verdict                    FAIL                FAIL
failed                     rtl, clocks,        clocks, electrical
                           record              (stale pending)
setup, SS                  -23.5 ps            -0.8 ps
hold, worst corner         -31.0 ps (SS)       -10.9 ps (FF)
slew misses                14                  0
unbuffered inputs          7                   0
port skew                  54.9 ps             53.9 ps
placed cells               43,114              43,514
power, SS                  65.2 mW             65.3 mW
IR drop, SS                0.74%               0.74%
coverage, lines/branches   100% / 100%         100% / 100%
mutants, all/control       93% / 100%          93% / 100%
=========================  ==================  ==================

2. Diagnosis
============

clocks
    The flow's port-register step reads each clock arrival with the three
    corners loaded, which gives the earliest of them, the FF arrival, and
    compares it with the FF mean. At FF the register is well inside 40 ps,
    so no buffer was added. Sign-off measures each corner on its own, and at
    SS u_write_l4.wdata[127] is 53.9 ps early. The step must take each
    corner's own arrival and mean.

slack
    The ECO met setup and hold on the extracted parasitics of run 20, then
    routed the whole block again for the 57 cells it had added or resized.
    The new routing moved two hold paths at FF and one setup path at SS past
    zero. The ECO needs a second repair on the parasitics of its own
    routing, or a routing step that keeps the unchanged nets' wires.

3. Run 23
=========

With the stale rows removed from signoff/pending and rows added for the
clock and slack misses, ``signoff run signoff/lpm.toml --only
electrical,slack,clocks,record`` ran on the same block. Its lines are given
in section 4.

4. Run 23 Lines
===============

Run 23 took 538 s. Each fail line also carries its pending row's text,
left out here.

::

    PASS  electrical   13 of 13 items passed, 292 s
    OPEN  slack        29 of 36 items passed, 294 s
    OPEN  clocks       15 of 16 items passed, 536 s
            fail port_skew/func/SS/core_clk: 0.05393 ns (at most 0.05),
              u_write_l4.wdata[127]$_DFF_P_/CLK at 0.2993, mean 0.3532
    PASS  record       4 of 4 items passed, 0 s
    SIGNOFF PARTIAL lpm (not signed off): 2 passed; open: slack, clocks

With runs 22 and 23 together, every check of the configuration has a
verdict on the rebuilt block: 26 pass, and slack and clocks are open under
the rows of signoff/pending. The project's own scripts on the same block
gave the results below.

================================  =========================================
Script                            Result
================================  =========================================
floorplan check (routed block)    13 rules pass, level_logic open (five of
                                  twelve register groups west of their pair)
four-state reset check            pass, no control output unknown
scan shift, routed netlist        pass, 16 chains, 877 cycles at 10 ns
idle power                        fail, 19.2% at SS, 16.0% at FF (limit 15%)
hand-off views                    pass, LEF and three Liberty views
================================  =========================================
