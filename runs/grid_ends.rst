.. ------------------------------------------------------------------
.. grid_ends.rst   Run 26, grid sizing for a feed at the strap ends
.. ------------------------------------------------------------------

==========================================
Run 26: Grid Sizing for a Strap-End Feed
==========================================

Without M8 the top level can join the block only at the north and south ends
of its M7 straps (design review R13), and sign-off IR with that feed gave
5.22% and 5.35% against 2.5% (run 17). To size the grid, the power grid of
the placed block of run 19 was removed and built again with each set of
widths and pitches below, with the M7 straps run to both die edges. The
flow's own analysis (``analyze_power_grid`` at SS, 4 mW per SRAM, a default
input activity of 0.2) then fed each net at both ends of every M7 strap. Each
trial took about five minutes on two threads. The scripts were scratch copies
of flow/pdn.tcl and flow/ir.tcl and are not kept.

The flow's figure is about 2.5 times sign-off's, because its power comes from
the default activity (118 mW) rather than from the bench's workload (65.2 mW).
The last column scales each figure by run 17's ratio (5.22 / 13.29) and is an
estimate.

===========  ========  ========  =========  =========  ===========  ==========
M7 pitch     M5 width  M6 width  M7 width   VDD, flow  VSS, flow    sign-off,
(um)         (um)      (um)      taken      (%)        (%)          scaled (%)
===========  ========  ========  =========  =========  ===========  ==========
10.8         0.12      0.288     10.2%      13.29      13.28        5.22
5.4          0.408     0.288     20.3%      6.89       6.92         2.7
5.4          0.6       0.288     20.3%      7.20       6.43         2.8
3.6          0.12      0.288     30.3%      6.34       6.39         2.5
3.6          0.408     0.288     30.3%      5.32       5.35         2.1
3.6          0.408     0.544     30.3%      4.92       4.97         2.0
2.7          0.408     0.288     40.2%      4.48       4.53         1.8
2.16         0.984     0.544     50.3%      3.63       3.48         1.4
===========  ========  ========  =========  =========  ===========  ==========

The M7 width cannot grow past 0.544 um, the top of the kit's width table, so
the pitch of the M7 straps is the main lever. Widening M5 from 0.12 to 0.408
um helps, beyond that it does not, and widening M6 spreads the current a
little better. Even the densest grid keeps about 3.5%, the drop in the rails
and vias near the cells.

The grid of 2.7 um M7 pitch and 0.408 um M5 straps was taken, for about 1.8%
at sign-off. It takes 40% of the M7 width, where global routing of run 19 had
placed 1.0% of the M7 capacity in signal wires, and 15% of the M5 width over
the rows, where it had placed 9.3%. The specification (section 8.5) derives
the same grid from the strap-end drop.
