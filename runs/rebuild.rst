.. ------------------------------------------------------------------
.. rebuild.rst   Runs 19 to 21, 24 and 25, the rebuilt block
.. ------------------------------------------------------------------

========================================================
Runs 19 to 21, 24 and 25: Rebuild from Synthesis to GDS
========================================================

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
from the first, and the repair that preceded it had met both.

A second ECO round that kept the wires of unchanged nets was tried on a copy
of this block: 48 hold buffers and 3 slew buffers, 108 nets without wires,
the guides of the 43,986 others removed. The router again marked the kept
wiring, with 874,771 violations at 30% of its first pass, as in the first
attempt of run 16's records, and the trial was stopped. So on this router a
change that adds cells costs a whole routing pass of about 50 minutes on
fourteen threads, and moves slack again by up to about 10 ps.

4. Threshold Swaps, Withdrawn (Runs 24 and 25)
===============================================

A further stage was tried after the ECO, to mend what the second routing
left with swaps between threshold flavours alone, which keep each cell's
footprint and pins. On each setup path under 5 ps at SS it made the first
gate from the endpoint back with 10 ps of hold slack the next faster flavour.
On each hold path under 3 ps it made an LVT gate with 30 ps of setup slack
RVT. The leaf clock buffer of a port register clocked over 45 ps early became
RVT, with each register measured at each corner against that corner's mean,
as the port budgets count. The stage was not kept in the flow.

Its timing did what it was written for. The lines below are its own.

::

    eco_vt: 1 setup swaps
    eco_vt: 0 hold swaps
    eco_vt: 2 clock leaf swaps
    u_probe_l4.s_word1[3]$_DFF_P_/CLK     -46.1 ps ->   -39.4 ps
    u_write_l4.wdata[127]$_DFF_P_/CLK     -53.9 ps ->   -47.4 ps

======  ============  ============  ===========  ===========
Corner  Setup before  Setup after   Hold before  Hold after
======  ============  ============  ===========  ===========
SS      -0.8          +8.1          -0.8         -0.8
TT      +155.0        +155.0        -6.5         -6.5
FF      +222.1        +222.1        -10.9        -10.9
======  ============  ============  ===========  ===========

No hold path had an LVT cell with the 30 ps of setup slack that the stage
kept, so hold stayed as it was.

The layout did not survive the swaps. With the resizer's own
footprint-matched swap, the five nets of the swapped AND4 lost their wires,
and ending the global router's incremental session removed the wires of the
clock leaf nets as well: sign-off found 9 open nets. With the swaps made in
the database and the session left open, no net lost its wires, but sign-off
of that block (run 25, stopped after slack) still failed LVS, on the same
shapes in both runs:

::

    FAIL  lvs          6 of 7 items passed, 366 s
            fail gds/wires: 7 wires, vias or pins of the database are
              missing from the GDS: on M2 at 56.994 9.063 um, on M2 at
              60.996 16.155 um, on M2 at 176.694 31.815 um, ...
    PASS  electrical   13 of 13 items passed, 408 s
    OPEN  slack        30 of 36 items passed, 414 s

Run 25 also passed lock, size, structure, design, coverage, equiv, bench,
placement, grid, crossings, macros, parasitics and corners, and setup at
every corner. The cause of the missing shapes was not found. The block of
runs 21 and 22 remains the product, and runs/signoff.csv keeps run 22's
figures.
