.. ------------------------------------------------------------------
.. integration.rst   Notes for chip integration of lpm
.. ------------------------------------------------------------------

==============================
Gahnite-LPM Integration Notes
==============================

1. Power Feed
=============

The block's supply pins are its 20 vertical M7 straps of each net, over their
whole length. Every IR figure that sign-off passes assumes that the top
level's grid holds every point of each M7 strap at the supply voltage. With no
layer above M7 in the reduced stack, the top level can reach the straps only
in M7 itself, at their ends on the north and south edges, or by its own M7
running over the block's straps. The top level must therefore budget the drop
along the straps itself, and that drop adds to the block's.

The current that each strap takes from the top level is given below, at SS
and the bench's workload, 65.3 mW in all. It is the current through the V6
cuts under each strap in the sign-off IR run of run 22, on the rebuilt block
(``python3 scripts/strap_currents.py`` on its ir folder). It includes the SRAMs at the
fixed 4 mW each of the specification's limits, so it is an estimate. The
straps are numbered from west to east.

=====  ===========  ============  ===========  ============
Strap  VDD x (um)   VDD (mA)      VSS x (um)   VSS (mA)
=====  ===========  ============  ===========  ============
1      5.992        5.38          5.320        4.80
2      16.792       6.28          16.120       6.80
3      27.592       1.24          26.920       1.22
4      38.392       2.99          37.720       2.67
5      49.192       7.85          48.520       8.06
6      59.992       5.63          59.320       5.15
7      70.792       7.86          70.120       8.45
8      81.592       1.75          80.920       1.73
9      92.392       3.77          91.720       3.46
10     103.192      7.95          102.520      8.15
11     113.992      6.22          113.320      5.75
12     124.792      7.27          124.120      7.87
13     135.592      1.64          134.920      1.64
14     146.392      3.88          145.720      3.58
15     157.192      7.56          156.520      7.72
16     167.992      6.63          167.320      6.17
17     178.792      6.66          178.120      7.26
18     189.592      1.59          188.920      1.60
19     200.392      3.93          199.720      3.68
20     211.192      7.64          210.520      7.96
all                 103.72                     103.72
=====  ===========  ============  ===========  ============

The table below gives the drop of each feed. Run 17 was made on the first
routed block, at 65.2 mW.

==========================================  ===============  ======
Feed                                        Drop, VDD / VSS  Run
==========================================  ===============  ======
whole M7 straps held at the supply          0.74% (4.7 mV)   22
both ends of each M7 strap only             5.22% / 5.35%    17
==========================================  ===============  ======

A top level that can feed the straps only at their north and south ends would
therefore see about twice the specification's 2.5% limit with the grid as it
stands. This case is open in the design review table (R13).

2. Clocks and Resets
====================

core_clk and cfg_clk must come from one source, with every cfg_clk rising edge
aligned with a core_clk rising edge, because the paths between the two domains
are timed as synchronous. Each reset is synchronous and active low, and must be
held low for at least two cfg_clk cycles.

3. Hand-off Views
=================

The routed block is handed over as the views below. ``make gds`` writes the
first five under build/flow, and ``make views`` writes the abstract and the
timing views under build/views and checks them (section 3.5).

==========================  ===================================================
View                        File
==========================  ===================================================
routed database             build/flow/8_final.odb
DEF                         build/flow/8_final.def
netlist                     build/flow/8_final.v
parasitics                  build/flow/8_final.spef
layout                      build/flow/8_final.gds
abstract LEF                build/views/lpm.lef
Liberty timing view, SS     build/views/lpm_SS.lib
Liberty timing view, TT     build/views/lpm_TT.lib
Liberty timing view, FF     build/views/lpm_FF.lib
constraints                 constraints/lpm_func.sdc and lpm_shift.sdc, each
                            sourcing lpm_common.sdc
==========================  ===================================================

3.1 Abstract LEF
----------------

The abstract LEF describes macro ``lpm`` with the size of the die, 222.588 x
159.84 um, for the technology LEF of the reduced stack (M1 to M7). It is
written from the routed database by ``write_abstract_lef
-bloat_occupied_layers``. Each of the 244 signal pins is a shape at the block
edge, on M4 on the west and east edges and on M5 on the south edge. VDD (USE
POWER) and VSS (USE GROUND) are the vertical M7 straps, which run from y =
4.311 um to y = 155.529 um and so stop 4.311 um short of the north and south
edges.

Every layer from M1 to M7 is obstructed over the whole face of the block,
because the block's own wiring uses each of them throughout. The top level
therefore routes to the pins from outside the block and never across it, and
no top-level wire couples into nets that the block's parasitics leave out. The
obstructions end at y = 156.659 um, where the block's shapes end, so a strip
3.181 um wide along the north edge is left free. The obstruction on M7 also
lies under the supply pins. A top-level M7 strap laid over a block strap
therefore overlaps it in the abstract, and whether the top-level tools accept
that has not been checked.

3.2 Liberty Timing Views
------------------------

Each Liberty view is the timing model of cell ``lpm`` at one corner (library
lpm_SS, lpm_TT or lpm_FF), written by ``write_timing_model`` of OpenROAD
26Q2. The sources of the views are given below.

=============  ================================================================
Source         Use
=============  ================================================================
database       build/flow/8_final.odb, the routed block with fill
parasitics     build/flow/8_final.spef, one extraction with the kit's RC rules,
               used at every corner
constraints    constraints/lpm_func.sdc (func mode, scan_en held low), with
               propagated clocks and the drivers and loads left out
               (section 3.3)
corners        SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
=============  ================================================================

Every view is written in a session of its own in which only that corner's
libraries are loaded. With several corners loaded, the model takes every delay
from the slowest one, and the FF view would carry the SS clock-to-output times,
which hides hold misses at the top level.

The arcs of each view are listed below.

=================  ============================================================
Pins               Arcs
=================  ============================================================
data inputs        setup and hold to the rising edge of their clock, one value
                   each
outputs            clock to output, delay and slew against the load (7 points)
core_clk, cfg_clk  minimum and maximum insertion delay to the registers
every pin          capacitance, including the block's own wire to its cells
=================  ============================================================

Seven port bits have no arc in func mode. scan_en is held low by case
analysis, s_axi_araddr[1:0] and s_axi_awaddr[1:0] are ignored by the block, and
s_axi_bresp[0] and s_axi_rresp[0] are driven by tie cells to 0.

3.3 Drivers and Loads
---------------------

The SDC's port drivers and output loads are not applied when a Liberty view is
written, so that every arc counts from the block's pins, as in any cell
library. A first session of each corner reads the SDC whole and records the
slew that each input's driving cell gives at the port
(build/views/slews_<corner>.tcl). The second session reads the SDC without its
``set_driving_cell`` and ``set_load`` commands and puts these slews on the
inputs with ``set_input_transition``. Each left-out command would distort the
views as follows.

=====================  ========================================================
Left out               Effect when applied
=====================  ========================================================
clock port drivers     counted in the insertion delay and every arc, and then
                       again by the top level in its own clock net, so that
                       the top would read hold at the block's outputs 7 ps
                       (SS) and 3 ps (FF) better than flat timing
data input drivers     counted twice in the same way, making the hold arcs
                       7 ps (SS) optimistic
output loads           kept in the clock-to-output delay, to which the table
                       then adds the top's load, which overstated rsp_hit by
                       96 ps at SS with the 10 fF of the rsp_* ports
=====================  ========================================================

3.4 Caveats
-----------

The SRAM has a typical timing view only, which is used at every corner, so
figures through it at SS and FF are estimates. In func mode no input reaches
an SRAM input and no SRAM output reaches an output, so no arc of the Liberty
views passes through the macro. The slack of the block's own paths through it
remains an estimate all the same.

``write_timing_model`` sets the SDC's derates aside, so the views hold the
nominal delays of their corner. They carry neither the block's 5% on-chip
variation nor the 10% on the SRAM's own delay, and no clock uncertainty, and
the top level applies its own to the block as to any cell. Setup and hold are
single values at the recorded slews and do not follow the slew at the top.
Each clock-to-output table holds the latest arrival of its corner, which the
top level uses for hold as well.

The views cover func mode only. Shift-mode timing at the top level needs the
netlist, the parasitics and constraints/lpm_shift.sdc.

VDD and VSS appear in the Liberty views as plain input pins without arcs,
not as supply pins, and the cell's area attribute is written without its
semicolon. OpenSTA reads the views back as they are.

3.5 Checks
----------

``make views`` ends with a check of the views it wrote. Each Liberty view is
read back by OpenSTA, and its port bits and their directions must match those
of the routed netlist. Its nominal voltage and temperature must be those of
the kit's library of the same corner. Every port bit except the seven of
section 3.2 must have an arc, and every clock-to-output and insertion delay
must grow from FF to TT to SS. The LEF must have every port bit of the netlist
with its direction on M4 or M5, VDD and VSS on M7 only, the die size of the
DEF, and an obstruction on each layer from M1 to M7. ``make views-bad`` makes
three faulty copies (a Liberty view without rsp_hit, a LEF without VSS, an
empty FF view) and passes only when the check refuses each of them and names
the fault.
