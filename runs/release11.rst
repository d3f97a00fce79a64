.. ------------------------------------------------------------------
.. release11.rst   Release 1.1: hold buffers and clock tree
.. ------------------------------------------------------------------

=======================================
Release 1.1: Hold Buffers and Clock Tree
=======================================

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

=================================  ======  =========  =====  ======  ======
Class                              Corner  Endpoints  Mean   1st     Worst
                                           near                  pctile
=================================  ======  =========  =====  ======  ======
scan inputs (SI)                   FF      10,637     -0.6   -3.6    -9.7
scan inputs, launch on same leaf   FF      7,666      -0.6   -2.7    -7.6
scan inputs, other leaf            FF      2,971      -0.5   -6.0    -9.7
register data                      SS      26         -7.8   -14.7   -14.7
register data                      FF      3,420      +0.8   -7.7    -10.1
SRAM pins                          FF      713        -3.8   -21.5   -23.3
scan_in to the first flop          SS      4          -22.3  -42.1   -42.1
scan_in to the first flop          FF      14         -13.4  -30.7   -30.7
other input ports                  FF      125        +0.1   -3.9    -8.1
=================================  ======  =========  =====  ======  ======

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
