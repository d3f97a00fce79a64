.. ------------------------------------------------------------------
.. release11.rst   Release 1.1: hold buffers and clock tree
.. ------------------------------------------------------------------

========================================
Release 1.1: Hold Buffers and Clock Tree
========================================

Release 1.0 (commit dcad37d) carried 8,222 hold buffers in 48,760 placed
cells, 5,894 of them on paths that reach a scan input (SI), and 79.2 ps of
core_clk register skew at SS. Release 1.1 takes them out at their cause on
the same RTL: a clock tree with less skew, chains stitched in the order of
that tree, and a hold margin at global route for each class of endpoint.

1. Where the Skew of Release 1.0 Came From (Run 43)
===================================================

The clock report of the final block of run 37 (``make clock-report``,
extracted parasitics) and a probe of the register clock pins at SS on the
same block gave the figures below. A register's depth is the number of cells
from its clock pin up to the clock port, clock gates included.

=====  =========  ==========  ==========  ==========
Depth  Registers  Min (ps)    Mean (ps)   Max (ps)
=====  =========  ==========  ==========  ==========
9      1,002      294.9       311.1       340.2
10     1,425      301.1       318.9       349.8
11     2,290      305.0       318.0       335.9
12     5,264      312.4       335.8       357.6
13     1,087      335.8       355.3       369.3
14     160        367.2       372.1       374.1
=====  =========  ==========  ==========  ==========

Latency follows depth, about 12 ps a level at SS. The tree builder puts the
227 clock gates at different depths (their clock inputs span 156.9 to 308.4
ps at SS) and balances the subtree below each gate on its own. The latest
registers, 160 of them at 367 to 374 ps, sit two buffer levels below the path gates
of the insert engine (``u_insert.g_path[*].u_gate_path``), whose inputs are
fed 30 ps later than the mean gate. The earliest are the shallow probe
groups of levels 1 to 3 (294.9 ps), which the gate balancing of runs 28 and
30 moved only where a whole gated group was more than 20 ps ahead. The SRAM
clock pins were the earliest group (34.6 ps ahead of the register mean);
they are sinks of the ungated tree and are not counted in the register skew.

2. Clock Tree Trials (Run 44)
=============================

Trials of the tree step on run 35's scan stage, each with the gate balancing
of the flow and, in the second set, a balancing of leaf drivers, judged on
the placement estimate of the register latencies at SS (ps). The estimate of
release 1.0's tree gave 76.5 ps, against 79.2 ps extracted on its final block.

=========================================  =====  =====  =====  =====  =======
Tree step                                  Min    Mean   Max    Skew   Buffers
=========================================  =====  =====  =====  =====  =======
clusters of 20 in 50 um (release 1.0)      310.7  344.5  387.3  76.5   1,410
same, with -balance_levels                 310.7  344.5  387.3  76.5   1,410
clusters of 10 in 30 um                    301.1  348.2  383.3  82.2   1,523
clusters of 30 in 50 um                    304.9  340.5  369.2  64.2   1,383
clusters of 40 in 60 um                    308.4  347.2  377.6  69.1   1,366
clusters of 20, -no_insertion_delay        194.9  310.0  385.0  190.1  1,376
=========================================  =====  =====  =====  =====  =======

Clusters of 30 take one buffer level out of most gated subtrees and cut the
latest registers by 18 ps. The trials below add, after the gate step, a
buffer ahead of every leaf driver whose registers all land more than 45 ps
ahead of the latest register (up to three rounds).

=========================================  =====  =====  =====  =====  =======
Gate limit, clusters, leaf window          Min    Mean   Max    Skew   Buffers
=========================================  =====  =====  =====  =====  =======
20 ps, 30 in 50 um, 45 ps                  324.3  343.8  369.2  44.9   1,566
10 ps, 30 in 50 um, 45 ps                  324.2  344.8  369.2  44.9   1,420
10 ps, 25 in 50 um, 45 ps                  338.7  351.5  383.7  45.1   1,764
10 ps, 35 in 50 um, 45 ps                  338.7  351.5  383.7  45.0   1,703
=========================================  =====  =====  =====  =====  =======

The tree step now uses clusters of 30 within 50 um, a gate limit of 10 ps and
the leaf window of 45 ps: 44.9 ps of estimated skew for 10 more clock buffers
than release 1.0, where the other settings cost 150 to 350 buffers more,
which would all toggle in idle.

3. Hold Buffers and Hold Shift of Release 1.0 (Run 43)
======================================================

``make hold-buffers`` on the stages of runs 35 to 37 counts each hold buffer
under every kind of endpoint its fanout reaches through buffers and
inverters. The totals equal the flow's cell reports.

===========================  ================  ======================
Kind of endpoint             After the tree    Global route and final
===========================  ================  ======================
scan input (SI)              150               5,894
register data (D)            1,219             2,634
SRAM pin                     41                523
logic gate                   62                367
output port                  0                 0
all hold buffers             1,444             8,222
===========================  ================  ======================

``make hold-shift`` on run 35 (global route, its own parasitic estimate)
against run 36 (detailed route, extracted SPEF), one session a corner, gives
what routing took from the hold slack of each class. The figures are over the
endpoints within 40 ps of hold at global route (ps, func mode, scan_en free as
in the flow).

=================================  ======  =========  =====  =======  ======
Class                              Corner  Near       Mean   1st pct  Worst
=================================  ======  =========  =====  =======  ======
scan inputs (SI)                   FF      10,637     -0.6   -3.6     -9.7
scan inputs, launch on same leaf   FF      7,666      -0.6   -2.7     -7.6
scan inputs, other leaf            FF      2,971      -0.5   -6.0     -9.7
register data                      SS      26         -7.8   -14.7    -14.7
register data                      FF      3,420      +0.8   -7.7     -10.1
SRAM pins                          FF      713        -3.8   -21.5    -23.3
scan_in to the first flop          SS      4          -22.3  -42.1    -42.1
scan_in to the first flop          FF      14         -13.4  -30.7    -30.7
other input ports                  FF      125        +0.1   -3.9     -8.1
=================================  ======  =========  =====  =======  ======

Release 1.0 repaired every endpoint to 20 ps. The scan inputs, two thirds of
the endpoints near the margin, lost under 10 ps, while the SRAM write data and
the 16 chain heads lost two to four times that. These figures set the margins
of specification section 8.7.

4. Rebuild to Global Route (Run 45)
===================================

The flow of commit e3a581a rebuilt the block from the floorplan on the
synthesis of release 1.0 (``make cts`` and ``make grt``, eight threads).
The floorplan and placement came out as in release 1.0, and the scan stage
gave the same 16 chains in placement order (identical chain report).

The clock tree stage took 350 s. Its tree has 1,366 clock buffers, 35 gate
skew buffers and 19 leaf skew buffers (1,420 in all, 1,410 in release 1.0),
and the chains stitched again in tree order have 46,613 um of hops in all
against 48,244 um in placement order (chain reports, Manhattan distance). On the stage's parasitic estimate
(``make clock-report STAGE=6_cts``) the core_clk registers span 324.3 to
369.2 ps at SS (skew 44.9 ps, 33.8 ps at TT, 28.4 ps at FF), and the port
registers lie within -18.6 and +14.4 ps of the mean at SS. Its hold repair
added 1,305 buffers (1,444 in release 1.0).

Global route took 667 s (4,155 s in release 1.0) and ended with no overflow.
The slew repair added 450 buffers on 201 nets, the setup repair reached
+38.0 ps at SS with 296 cells resized (245 threshold swaps), and the four
hold passes added 944 buffers.

===============================  ==============  ==============  ==========
Hold pass                        Margin (ps)     Endpoints       Buffers
                                                 under margin
===============================  ==============  ==============  ==========
chain heads and output ports     45              14              34
SRAM pins                        25              509             445
register data                    15              449             463
scan inputs                      10              2               2
===============================  ==============  ==============  ==========

The table below compares the block after global route with release 1.0's
(run 35). Hold buffers are counted by ``make hold-buffers`` under every kind
of endpoint their fanout reaches.

=========================  ===================  ===================
After global route         Run 35 (1.0)         Run 45
=========================  ===================  ===================
setup at SS                +29.8 ps             +38.0 ps
hold at FF                 +17.6 ps             +10.4 ps
cells (taps excluded)      48,760               42,727
hold buffers               8,222                2,249
  reaching an SI pin       5,894                49
  reaching a D pin         2,634                1,712
  reaching an SRAM pin     523                  445
cell area                  8,222.7 um2          7,773.5 um2
SLVT cells                 828 (1.7%)           698 (1.6%)
=========================  ===================  ===================

5. First Release Run, Clock Pin Slew (Run 46)
=============================================

The rebuild was judged at global route (no overflow, setup 2 ps under its
40 ps margin, hold inside every class margin) and committed as e3a581a. A
clean clone of it with an empty build folder then ran ``make signoff
SIGNOFF_ARGS=--record`` (run 46). Its global route repeated run 45 exactly
(same cell report and timing report). Detailed route took 2,473 s on twelve
threads (3,527 s in release 1.0) and ended with no router marker. On the
extracted parasitics the routed block had -3.4 ps of setup at SS (one
endpoint) and +0.4 ps of hold at FF, and the ECO stage met every miss with 4 hold swaps and no added cell, leaving 5.8 ps of
hold at FF on the extracted parasitics.

A second detailed route, of run 45's block in the working build folder, was
stopped after 37 minutes: each route held 25 GB, and the two together would
have exceeded the machine's 47 GB.

Sign-off failed one check out of 28:

::

    FAIL  clocks       14 of 16 items passed, 465 s
            fail slew/func/TT: 74.787 ps (at most 60), u_probe_l1.e_reading$_SDFF_PP0_/CLK; 20 of 11342 pins over
            fail slew/shift/TT: 74.787 ps (at most 60), u_probe_l1.e_reading$_SDFF_PP0_/CLK; 20 of 11342 pins over
    SIGNOFF FAIL lpm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project script passed: the floorplan check, the four-state reset,
scan shift through the 16 chains of the tree order (877 cycles), idle power
(14.6% at SS, 11.3% at FF), the six view checks, the reports and the hold
buffer count (2,249 against 2,500). The 20 pins are the sinks of one leaf
of the ungated register tree, clknet_leaf_2_core_clk_regs, whose 30 flops
spread 83 um across the block, so the clusters of 30 had grown one leaf far
past the 50 um diameter asked of the tree builder. Release 1.0's leaves of
20 sinks stayed at 50.8 ps.

6. Long Leaf Nets Split (Run 47)
================================

On run 46's final block at TT, swapping the leaf's BUFx8 to its SLVT flavour
took the worst pin from 74.8 to 72.1 ps only, so the slew is set by the wire
and a threshold swap in the ECO stage cannot meet it. The tree step now
splits every leaf net whose sinks span more than 70 um (width plus height):
a second driver of the same cell, fed from the same net, is placed among the
sinks beyond the median on the longer axis and takes them over, so both
halves keep the latency of one level. On run 35's scan stage, with the TT
library alone and the placement estimate, this split 4 leaf nets:

==============================  ============  ============  ============
Tree step, TT estimate          Release 1.0   Run 45        Split leaves
==============================  ============  ============  ============
worst clock pin slew            68.4 ps       68.4 ps       68.4 ps
pins over 60 ps                 10            22            10
pins over 55 ps                 19            46            11
register skew at SS             -             44.9 ps       44.9 ps
leaf skew buffers               -             19            9
==============================  ============  ============  ============

The 10 pins over 60 ps on the estimate are the same in all three, on gated
probe leaves, and release 1.0's were all under 50.8 ps at sign-off. The
estimate after the clock tree stage (``make clock-report STAGE=6_cts``) gives
a register skew of 44.9 ps at SS, 35.3 ps at TT and 30.4 ps at FF. The fix is
commit 629ff32.

7. Hold Shift of the New Block (Run 46)
=======================================

``make hold-shift`` on run 46's global route against its detailed route gives
what routing took from each class with the margins of specification 8.7
(func mode, endpoints within 40 ps at global route, ps).

===================================  ======  =========  =====  =======  ======  ======
Class                                Corner  Near       Mean   1st pct  Worst   Margin
===================================  ======  =========  =====  =======  ======  ======
scan inputs (SI)                     FF      10,538     -0.4   -3.1     -10.5   10
scan inputs, launch on same leaf     FF      9,706      -0.4   -2.7     -7.8    10
scan inputs, other leaf              FF      832        -0.1   -5.1     -10.5   10
register data                        TT      1,587      -1.0   -9.7     -18.7   15
register data                        FF      3,483      -0.4   -11.2    -16.9   15
SRAM pins                            FF      599        -1.4   -7.5     -10.0   25
other input ports                    FF      127        +0.8   -7.9     -9.0    45
===================================  ======  =========  =====  =======  ======  ======

The chain heads were not within 40 ps at global route. Their worst path
went from 60.7 to 28.9 ps at SS and from 45.7 to 18.1 ps at FF. With the tree
order, 9,706 of the 10,538 SI endpoints near the margin are launched from the
same leaf, against 7,666 of 10,637 in release 1.0.

Routing took up to 18.7 ps from register data, more than its 15 ps margin,
so the routed block had +0.4 ps of hold at FF before the ECO stage, whose
four hold swaps left 5.8 ps. The SRAM pins lost at most 10 ps, against 23.3
ps in release 1.0 and their margin of 25 ps; the cause of the difference was
not traced. Margins of
about 20 ps for register data and 12 ps for SRAM pins would fit this block
better; they were not tried, since the block met hold after the ECO stage.

In shift mode the report now holds scan_en at the SE pins of the scan flops,
as the routed timing report does (design review, row R20),
and times all 11,326 SI endpoints. Their worst shift there is -10.5 ps at FF,
as in func mode.

8. Second Release Run (Run 48)
==============================

A clean clone of 629ff32 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``. The tree split 4 leaf nets and needed 9 leaf skew
buffers; global route took 687 s (42,753 cells, 2,265 hold buffers, +37.9 ps
of setup at SS and +10.2 ps of hold at FF, no overflow), detailed route
2,043 s with no router marker, and the ECO stage 243 s (setup -3.8 ps at SS
and hold +4.5 ps at FF on the extracted parasitics before it, 3 hold swaps,
no added cell).

Sign-off again failed only its clock check, now at 62.7 ps on 6 pins:

::

    FAIL  clocks       14 of 16 items passed, 437 s
            fail slew/func/TT: 62.678 ps (at most 60), u_probe_l1.e_reading$_SDFF_PP0_/CLK; 6 of 11342 pins over
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL lpm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The split had moved the far half of clknet_leaf_2_core_clk_regs to a new
driver, but the first driver stayed where the tree builder had placed it, at
x = 127.8 um, while the 15 sinks it kept lie between x = 81.9 and 103.8 um.
Commit 909e0ff moves that driver to the centre of the sinks it keeps
(x = 97.1 um on the next build). Every project script passed again.

9. Third Release Run (Run 49)
=============================

A clean clone of 909e0ff with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``. The tree split the same 4 leaf nets, and the first
driver of clknet_leaf_2_core_clk_regs now stands at x = 97.1 um among its 15
sinks. Global route took 618 s (42,654 cells, 2,170 hold buffers, +39.1 ps of
setup at SS and +10.6 ps of hold at FF, no overflow). Detailed route took
2,355 s and, unlike runs 46 and 48, ended with one router marker after its
64 iterations: a metal spacing of 18 x 14 nm on M3 between VSS and
scan_en_leaf_345_net at (193.653, 82.644) um. The ECO stage needed 4 hold
swaps and 1 slew swap and no added cell (hold 5.3 ps at FF after it).

Sign-off passed the clock check (worst clock pin slew 55.7 ps at TT against
60 ps) and every other check but routing, which allows no router marker:

::

    PASS  clocks       16 of 16 items passed, 373 s
    FAIL  routing      6 of 7 items passed, 892 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and scan_en_leaf_345_net at 193.653 82.644 um
    PASS  drc          3 of 3 items passed, 951 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL lpm (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The kit's DRC deck finds nothing at that place in the GDS. A reroute of the
one net on a copy of the routed database (``global_route -start_incremental``,
its wire destroyed, ``global_route -end_incremental``, ``detailed_route``)
stopped at once with DRT-1231, a pin without an access point, which is the
known trap of a detailed route on a routed block. The build was not repeated
before the work landed, so the marker stands in signoff/pending with its
place and cause, and release 1.1 is not signed off. Every project script passed on the block: the floorplan check, the
four-state reset, scan shift (16 chains, 877 cycles), idle power (14.7% at
SS, 11.3% at FF), the six view checks, the reports (hold +23.3, +15.2 and
+5.3 ps at SS, TT and FF, +16.2 ps from scan_in at FF) and the hold buffer
count (2,170, 49 of them reaching an SI pin). Excerpts: runs/timing_run49.txt,
runs/ir_run49.txt, runs/idle_power_run49.txt, runs/hold_buffers_run49.txt and
runs/clock_report_run49.txt.

10. Release 1.0 Against the Block of Run 49
===========================================

The table compares the signed-off block of release 1.0 (runs 37 and 38, and
run 43 for its clock power) with the block of run 49. Latency and skew are
those of ``make clock-report`` on the extracted block; clock power there uses
the default activities, while sign-off's uses the workload's. Power figures
that include the SRAMs rest on their typical-only view and are estimates.

==================================  ====================  ====================
Figure                              Release 1.0           Run 49
==================================  ====================  ====================
placed cells (taps excluded)        48,760                42,654
hold buffers                        8,222                 2,170
  reaching an SI pin                5,894                 49
cell area                           8,222.7 um2           7,768.4 um2
clock buffers                       1,395 + 15 gate       1,370 + 35 gate
                                                          + 9 leaf
register latency, mean SS / FF      330.2 / 198.7 ps      329.1 / 197.5 ps
register skew SS / TT / FF          79.2 / 55.6 / 44.7    52.0 / 46.3 / 42.8
port registers from the mean, SS    -28.8 to +28.6 ps     -13.0 to +18.5 ps
worst clock pin slew, TT            50.8 ps               55.7 ps
clock power, report, SS / FF        9.98 / 16.64 mW       10.24 / 17.08 mW
clock power, sign-off, SS           3.84 mW               3.77 mW
workload power, SS                  64.59 mW              64.36 mW
  standard cells                    9.76 mW               9.53 mW
standard cells, idle-power script   15.45 mW              15.06 mW
idle over workload, SS / FF         14.6% / 11.2%         14.7% / 11.3%
setup, SS / TT / FF                 +10.3 / +248.0 /      +20.9 / +265.9 /
                                    +347.0 ps             +337.5 ps
hold, SS / TT / FF                  +5.3 / +3.3 / +1.6    +23.3 / +15.2 / +5.3
scan_in hold, FF                    +1.6 ps               +16.2 ps
static IR drop, SS                  2.22%                 2.21%
signal wire length                  527,472 um            520,095 um
vias                                584,699               554,445
global route                        4,155 s               618 s
detailed route                      3,527 s               2,355 s
router markers                      0                     1
==================================  ====================  ====================

The goals of release 1.1 that sign-off measures are met on run 49's block:
42,654 placed cells against 43,500, 7,768.4 um2 against 7,850, and 9.53 mW
of standard-cell workload power against release 1.0's 9.76 mW. The hold
buffer count, 2,170 against 2,500, is the project's own (``make
hold-buffers``). Register skew at SS is 52.0 ps against the aim of 50 ps.
The one miss is the router marker of section 9.

11. Pending Row, CI (Runs 50 and 51)
====================================

``.ci/run`` on a clean clone of commit 0c7379b, with an empty home folder,
passed in about 520 s beside other runs (run 50): lock, design, bench,
coverage and mutants, the flow through scan stitching, the floorplan and
place checks with their bad inputs, the placed timing report and the early
sign-off.

With the marker in signoff/pending, ``signoff run signoff/lpm.toml`` on run
49's block and commit 25a1536 (run 51, its own output folder) gave:

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN lpm (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is therefore not signed off, and its release run was not made.
Release 1.0 (dcad37d) remains the signed-off block.
