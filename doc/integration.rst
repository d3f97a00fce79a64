.. ------------------------------------------------------------------
.. integration.rst   Notes for chip integration of lpm
.. ------------------------------------------------------------------

==============================
Gahnite-LPM Integration Notes
==============================

1. Block
========

lpm is a hard block of 222.588 x 159.84 um on ASAP7 with the metal stack
reduced to M1 to M7. It holds the lookup pipeline, the route table in eight
SRAMs, the register file and an AXI4-Lite slave, and it is delivered as the
views of section 6.

The chip carries eight instances of lpm, each with its own copy of the route
table. Every copy is loaded and maintained through its own instance's
AXI4-Lite slave, at its own address range. No order holds between instances. The
same insert written to all eight takes effect in each at its own write edge
(interface specification, section 5.1), so lookups in different instances can
see old and new entries for a while. Each instance draws the supply current of
section 2.2 from its own pins.

2. Power Feed
=============

2.1 Supply Pins
---------------

The block's grid is fed only at the ends of its M7 straps. M7 is the top
layer of the product, so the top level has no layer above the block from
which to reach the grid, and it joins the straps where they meet the north and
south edges. The M7 straps of both nets run to those die edges, and the
block's supply pins are the last 2 um of each strap at both ends. The grid below the
straps (M1 and M2 rails, M5 and M6 straps) is the block's own and is sized in
the block specification, section 8.5. The pins are given below, with x as
the west and east edges of each strap.

===========================  ==============================================
Item                         Value
===========================  ==============================================
layer                        M7, vertical
pin size                     0.544 x 2.0 um
pin rows                     y = 0 to 2.0 um (south), y = 157.84 to
                             159.84 um (north)
straps per net               79
pins per net                 158, one at each end of every strap
strap pair                   VSS to the west of VDD, 0.128 um apart
pair pitch                   2.7 um
first pair                   VSS 5.048 to 5.592 um, VDD 5.720 to 6.264 um
last pair                    VSS 215.648 to 216.192 um, VDD 216.320 to
                             216.864 um
===========================  ==============================================

The top level must join every one of the 316 pins with M7 of its own at the
same x, from outside the outline, because the abstract LEF obstructs every
layer over the whole face of the block (section 6.1). The block's IR figures
assume that each pin is held at the supply voltage. A pin left open moves its
strap's current to the other end and raises the drop near it.

2.2 Currents and Drop
---------------------

The current of every pin, at the SS corner with the bench's workload, is
listed in the IR report of ``make reports``, which reads it from the sign-off
IR run. The current of the SRAMs enters next to the macros, which stand along
the north edge, so the north pins carry more than the south ones. The SRAMs
are counted at the fixed 4 mW each of the specification's limits, so every
current and drop figure is an estimate. On the signed-off block of release 1.0 (run 38) each
net draws 102.5 mA, of which the north pins give 78.0 mA (VDD) and 77.7 mA
(VSS) and the south pins 24.5 mA and 24.9 mA. The largest current of a single
pin is 1.49 mA (VDD, north, at x = 11.392 um).

The grid was sized for about 2.0% of drop with this feed (block
specification, section 8.5). With every pin held at the supply, sign-off IR of
that block gives a worst static drop of 2.22% (14.0 mV, VDD) and
2.21% (13.9 mV, VSS) at SS, against the specification's 2.5% (run 38). The
block of release 1.1 (run 49, not signed off) draws 102.2 mA per net, of
which the north pins give 77.8 mA (VDD) and 77.5 mA (VSS), and drops 2.21%
(13.9 mV) on each rail.

The top level's own drop, from its supply to the block's pins, adds to the
block's, so the chip's budget for that drop is its total budget less the
block's figure.

3. Signal Pins
==============

The 244 signal pins are placed on three edges as given below. The north edge
holds only supply pins, since the SRAM row stands along it. The west and east
pins stay below the SRAM row.

=====  =====  ====  ============================================  ===============
Edge   Layer  Pins  Ports                                         Span (um)
=====  =====  ====  ============================================  ===============
west   M4     61    req_valid, req_key, req_tag                   y = 6.32 to
                                                                  67.52
east   M4     40    rsp_valid, rsp_hit, rsp_next_hop,             y = 6.32 to
                    rsp_prefix_len, rsp_tag                       67.52
south  M5     143   s_axi_* (106), scan_en, scan_in and           x = 0 to
                    scan_out (33), core_clk, cfg_clk, core_rst_n  222.588
                    and cfg_rst_n (4)
=====  =====  ====  ============================================  ===============

The clocks and resets are within 6 um of the centre of the south edge
(x = 111.294 um). Pins on one edge are at least four routing tracks apart.
The exact position of each pin is in the abstract LEF.

4. Clocks and Resets
====================

core_clk runs at 1 GHz. cfg_clk runs at 500 MHz and must come from the same
source, with every cfg_clk rising edge aligned with a core_clk rising edge.
The block has no synchronizer, and the paths between the two domains are
timed as synchronous, with both clock ports driven at the same time. Those
paths lie inside the block and have no arc in the Liberty views, so the top
level must deliver both clocks to the block's ports with the same delay from
their common source. A difference between the two takes that much from the
setup slack of the crossing paths in one direction and from their hold slack
in the other. The crossing paths are timed as synchronous paths of one core_clk period,
and their slack is in the timing report of ``make reports``.

core_rst_n and cfg_rst_n are synchronous and active low. Each must come from
a flop of the chip's reset unit clocked by its own clock, and is registered at
the port by a flop of that clock, which gives it half its clock's period as
budget (section 5). Each must be held low for at least two cfg_clk cycles.
The two resets can be asserted together or alone. A core reset is followed by
a clear of the table, 256 core_clk cycles long, during which lookups are
accepted and miss. The AXI4-Lite readies stay low while the logic behind the
slave is in reset (block specification, section 6.2).

5. Port Budgets
===============

The budgets and port conditions of the constraints and of the sign-off
configuration are given below. Each budget is the external delay at the pin,
counted from the clock's mean arrival at the block's registers, so the clock
tree inside the block is not part of it. The drivers are ASAP7 cells of the R
flavour (BUFx4_R is BUFx4_ASAP7_75t_R).

==================  =====  ==========  =================  =======  =====
Ports               Mode   Clock       Budget             Driver   Load
==================  =====  ==========  =================  =======  =====
core_clk, cfg_clk   both   (source)    none               BUFx8_R  none
req_*               both   core_clk    input 450 ps       BUFx4_R  none
rsp_*               both   core_clk    output 500 ps      none     10 fF
s_axi_* inputs      both   cfg_clk     input 1,000 ps     BUFx4_R  none
s_axi_* outputs     both   cfg_clk     output 1,000 ps    none     5 fF
core_rst_n          both   core_clk    input 500 ps       BUFx4_R  none
cfg_rst_n           both   cfg_clk     input 1,000 ps     BUFx4_R  none
scan_in             func   its chain   40% of period      BUFx4_R  none
scan_out            func   its chain   40% of period      none     5 fF
scan_en, scan_in    shift  its chain   input 4,000 ps     BUFx4_R  none
scan_out            shift  its chain   output 4,000 ps    none     5 fF
==================  =====  ==========  =================  =======  =====

In func mode scan_en is held low and each scan port is timed against the
clock of its chain: 400 ps on the fifteen core_clk chains and 800 ps on the
cfg_clk chain (scan_in[15] and scan_out[15]). The constraints and the
sign-off configuration both state the budget as 40% of the chain clock's
period, so the two give the same 800 ps for the cfg_clk chain. That value is
the right one, because the ports of that chain launch into and capture from
cfg_clk flops, whose period is 2 ns, and a fixed 400 ps would hold the top
level's scan wiring to the core_clk period for no path that needs it.

In shift mode both clock ports are driven by the tester at 10 ns, and the lookup and AXI4-Lite ports keep their func-mode budgets in ps.
The minimum external delay of every port is 0 ps, so hold at the ports is
timed against an input that changes right at the clock edge.

On the signed-off block of release 1.0 the scan inputs have the least hold
room of any port in func mode: 5.3 ps (SS), 3.3 ps (TT) and 1.6 ps (FF) from
scan_in to the first flop of a chain (run 38, timing report of ``make
reports``). On the block of release 1.1 (run 49, not signed off) the chain
heads are repaired with a 45 ps margin and keep 16.2 ps at FF, and the least
port hold room at FF is 14.1 ps, on the AXI4-Lite inputs. The top level's
sources must therefore reach the pins no earlier than the clock edge at the
block's clock port, as the budget assumes.

6. Hand-off Views
=================

The routed block is handed over as the files below, which ``make views``
writes into build/views from the routed database and then checks (section
6.5). ``make reports`` writes the block's timing, IR and idle-power reports
into build/reports.

==========================  ============================================
File                        Content
==========================  ============================================
lpm.gds                     layout with fill, no layer above M7
lpm.lef                     abstract LEF
lpm_SS.lib                  Liberty timing view, SS
lpm_TT.lib                  Liberty timing view, TT
lpm_FF.lib                  Liberty timing view, FF
lpm.v                       routed netlist without physical cells
lpm_physical.v              routed netlist with fill, taps and supplies
lpm.spef                    parasitics, one extraction for every corner
lpm_func.sdc                func mode constraints, written with the
                            routed block's propagated clocks
lpm_shift.sdc               shift mode constraints, likewise
==========================  ============================================

The kit's extraction rules define a single RC corner, so one extraction serves
SS, TT and FF, each reading it with ``read_spef -corner``. The SDC of each mode
is written by ``write_sdc`` from the routed block, so its port budgets refer to
the register that sign-off chooses as reference (``-reference_pin``). Drivers
and loads are left out, for the reason given in section 6.3, and times are in
ps.

6.1 Abstract LEF
----------------

The abstract LEF describes macro ``lpm`` with the size of the die, 222.588 x
159.84 um, for the technology LEF of the reduced stack (M1 to M7). It is
written from the routed database by ``write_abstract_lef
-bloat_occupied_layers``. Each of the 244 signal pins is a shape at the block
edge, on the layers of section 3. VDD (USE POWER) and VSS (USE GROUND) are the
M7 pins of section 2.1.

Every layer from M1 to M7 is obstructed over the whole face of the block,
because the block's own wiring uses each of them throughout. The top level
therefore routes to the pins from outside the block and never across it, and
no top-level wire couples into nets that the block's parasitics leave out. The
obstruction on M7 also covers the supply pins, so a top-level M7 wire that
joins a pin overlaps it in the abstract. Whether the top-level tools accept
that has not been checked.

6.2 Liberty Timing Views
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
               (section 6.3)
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

6.3 Drivers and Loads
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

6.4 Estimates and Limits
------------------------

The SRAM has a typical timing view only, which is used at every corner, so
figures through it at SS and FF are estimates. In func mode no input reaches
an SRAM input and no SRAM output reaches an output, so no arc of the Liberty
views passes through the macro. The slack of the block's own paths through it
remains an estimate all the same. The SRAM's power is the fixed 4 mW of the
specification's limits, so the currents and drops of section 2.2 are
estimates too.

``write_timing_model`` sets the SDC's derates aside, so the views hold the
nominal delays of their corner. They carry neither the block's 5% on-chip
variation nor the 10% on the SRAM's own delay, and no clock uncertainty, and
the top level applies its own to the block as to any cell. Setup and hold are
single values at the recorded slews and do not follow the slew at the top.
Each clock-to-output table holds the latest arrival of its corner, which the
top level uses for hold as well.

The Liberty views cover func mode only. Shift-mode timing at the top level
needs the netlist, the parasitics and lpm_shift.sdc. Note that OpenSTA 26Q2
turns a clock gate whose test enable is held high by case analysis into a
gate that passes only the falling clock edge, so with scan_en held at the
port every register behind a gate goes untimed in shift mode. lpm_shift.sdc
therefore holds scan_en high at the SE pins of the 11,342 scan flops, one
set_case_analysis each, and leaves the port free. The top level must not
hold scan_en at the block's port in shift mode until its timer passes both
edges.

VDD and VSS appear in the Liberty views as plain input pins without arcs,
not as supply pins, and the cell's area attribute is written without its
semicolon. OpenSTA reads the views back as they are.

6.5 Checks
----------

``make views`` ends with a check of the views it wrote. Each Liberty view is
read back by OpenSTA, and its port bits and their directions must match those
of the routed netlist. Its nominal voltage and temperature must be those of
the kit's library of the same corner. Every port bit except the seven of
section 6.2 must have an arc, and every clock-to-output and insertion delay
must grow from FF to TT to SS. The LEF must have every port bit of the netlist
with its direction on M4 or M5, VDD and VSS on M7 only with every supply shape
on the north or south die edge, the die size of the DEF, and an obstruction on
each layer from M1 to M7. Each netlist must read back and link, the logical
one with no fill or tap cell, and the SPEF must annotate it. Each SDC must read
back against the netlist, lpm_func.sdc must hold scan_en low at the port, and
lpm_shift.sdc must hold the SE pin of every scan flop high and not the port.
The GDS must have the top cell lpm and no layer above M7. ``make views-bad``
makes eleven faulty copies (a port, a supply or a Liberty view missing, a
supply pin off the edges, fill in the logical netlist, a net missing from the
SPEF, a physical netlist without supplies, a port missing from the SDC,
scan_en held at the port in lpm_shift.sdc, an M8 shape and a wrong top cell in
the GDS) and passes only when the check refuses each of them and names the
fault.
