.. ------------------------------------------------------------------
.. release12.rst   Release 1.2: spare cells and the clock tree
.. ------------------------------------------------------------------

=========================================
Release 1.2: Spare Cells, the Clock Tree
=========================================

Release 1.2 adds 442 spare cells in 23 groups (specification, section 11)
and gives ECC_LOCATION a clock gate of its own (specification, section 7.1)
on the RTL and constraints of release 1.1. This record covers runs 58 to
70. No run of `make signoff` on release 1.2 has passed, so nothing in it
is signed off.

1. Spares on the First Placed Database (Run 58)
================================================

`make signoff-early` on the first placed database with spares (commit
692f1c5) gave SIGNOFF PARTIAL with 5 checks passed (lock, placement,
exceptions, constrained, sdc) and no failure. The spare report of that
database:

=======================================  ===========
Figure                                   Value
=======================================  ===========
Spare cells, 23 groups                   442
Spare area                               47.604 um2
Share of the standard-cell area          0.66%
Other cells / their area                 38,177 / 7,197.5 um2
Largest distance to a spare of a type    19.710 um
=======================================  ===========

The placed database was byte-identical between the main build and a clean
clone, at the pinned thread counts.

2. A Late Spare Flop (Run 59)
=============================

The first full run on 692f1c5 was stopped at the clock tree stage. The
leaf procedure, which delays early leaf drivers towards the latest
register, added 1,887 buffers, because one spare flop on a distant gated
net was 110 ps later than every other register. Commit 0ff5d83 puts each
spare flop on the gated clock net with the most registers within 10 um,
and the tree's skew procedures leave spare flops out.

3. Run A on 0ff5d83 (Run 60)
============================

`make signoff SIGNOFF_ARGS=--record` on a clean clone of 0ff5d83 from an
empty build folder reached the flow's ECO stage and was then stopped by
the end of the session, so it has no final database and no sign-off. Its
figures against release 1.1:

===================================  ==============  ====================
Figure                               Run 60          Release 1.1 (run 54)
===================================  ==============  ====================
Cells after the tree                 42,691          41,311
Hold buffers after the tree          1,843           1,309
Leaf skew buffers                    602             9
core_clk mean arrival, SS            431 ps          344 ps
Cells at global route, no spares     43,596          --
Area at global route, no spares      7,852.9 um2     --
Hold buffers at global route         2,893           --
Setup / hold FF at global route      +21.3 / +10.0   --
Router markers, after the reroute    2, then 0       1, then 0
===================================  ==============  ====================

Three goals of release 1.2 are missed at global route: cells other than
spares (43,596 against 43,500), their area (7,852.9 against 7,850 um2) and
hold buffers (2,893 against 2,500). The hold buffers lie on register data
(1,982 against run 49's 1,647), SRAM pins (670 against 445) and logic
gates (186 against 37).

The gate-level tree of core_clk (clock gates and SRAMs, 230 sinks, one
more gate than release 1.1) is 5 buffers deep on both sides against 3 to 4
in every build of release 1.1, with 73 buffers against 68, and its sink
region is 104.6 against 96.6 units high. A build of the release 1.2 RTL
without spares had the same depth, a mean arrival of 413 ps, 1,868 hold
buffers after the tree and 108 leaf buffers. The deeper tree therefore
comes from the RTL and placement change, and the spares add about 500 leaf
buffers through the latest-register bound of the leaf procedure. Moving
clock gates out of the pin channels did not change the sink region.

4. Clock Tree Trials (Runs 61 and 63)
=====================================

Run 61 built the tree again on run 60's scan stage with three threads.
Run 63 built it on the scan stage of this session's build (commit 0ff5d83,
`make scan`) with four threads a trial. In run 63 the leaf procedure's
bound was taken from a percentile of the register arrivals at SS in place
of the latest register, so that the last 1% or 3% of registers no longer
set it. Figures after the tree stage:

==============================================  =====  ========  ========  =================
Trial                                           Depth  Leaf      Hold      Cells / area
                                                       buffers   buffers   (um2)
==============================================  =====  ========  ========  =================
Run 60, as committed                            5-5    602       1,843     42,691
Run 61, -macro_clustering_size 8                4-4    809       not read  --
Run 61, -macro_clustering_max_diameter 100      5-5    1,915     not read  --
Run 63 t1, bound at the 99th percentile         5-5    19        1,965     42,229 / 7,748.6
Run 63 t2, percentile 99, macro clusters of 8   --     469       2,372     43,075 / 7,804.1
Run 63 t3, bound at the 97th percentile         5-5    4         1,963     42,212 / 7,747.4
==============================================  =====  ========  ========  =================

The percentile bound removes the leaf buffers and 460 cells, which would
bring cells and area under their goals, but hold repair after the tree
then adds 120 more hold buffers, so that the hold-buffer goal moves
further away. Smaller macro clusters make the tree shallower but add leaf
and hold buffers. None of the trials was taken to global route, and the
flow is unchanged. The depth of the t1 and t3 trees was not read from
their logs and is given as that of the committed procedure, which is not
changed by the bound.

5. SRAM Clock Pins on the Register Tree (Run 64)
================================================

Run 64 built the tree three times on the scan stage of commit faf2297
(`make scan`, eight threads). Each SRAM's clock pin was taken off the
clock net before `clock_tree_synthesis` and given a BUFx4 driver of its
own beside the pin after the tree was built, fed from the input net of
the nearest leaf driver of ungated registers (trial A), or from one level
above it (trial B, seven threads). The nearest such leaf driver lay 50 to
69 um from each SRAM clock pin. Figures after the tree stage, with hold
buffers by the kind of endpoint that they reach (`make hold-buffers
STAGE=6_cts`) and by the cell that drives the first of each chain:

=================================  =============  =============  =============
Figure                             Committed      Trial A        Trial B
=================================  =============  =============  =============
Cells                              42,691         43,221         44,504
Cell area (um2)                    7,782.6        7,813.9        7,908.1
Leaf skew buffers                  602            843            926
core_clk mean arrival, SS (ps)     431.4          400.7          420.2
Hold buffers                       1,843          2,155          3,345
... reaching register data         1,492          2,083          3,112
... reaching SRAM pins             251            0              0
... driven from SRAM read data     0              512            1,523
Setup SS / hold FF (ps)            +18.4 / +9.9   +17.1 / +10.0  +2.1 / +9.5
=================================  =============  =============  =============

The committed figures repeat run 60 exactly. Taking the SRAMs off the
gate-level tree makes it shallower (31 ps less mean arrival) and removes
the hold buffers at the SRAM inputs, but the SRAMs are then clocked ahead
of the registers that capture their read data. Their drivers tap the leaf
net before the leaf procedure puts buffers ahead of the leaf drivers, so
the registers move later and the SRAMs do not. The read data, 196 ps
after the clock with the early derate of the SRAM view, then needs hold
buffers at the registers. An SRAM clocked earlier also costs setup on its
ce_in and we_in pins, which are within 21 ps of the setup margin with the
committed tree. The trial was the third attempt at the tree, and the flow
keeps the tree builder's placement of the SRAM clock pins.

6. Delay Cells for Hold Repair (Run 65)
=======================================

The hold repair of every stage used BUFx2 alone, since the HB delay cells
fall under the kit flow's bar on the xp cells. Run 65 frees HB1xp67 to
HB4xp67 for the hold repair commands only, with the leaf procedure's bound
taken at the 97th percentile of the register latencies at SS (section 4).
Both builds start from the same placement (commit faf2297 with the new
settings); the build without delay cells used seven threads, the other the
pinned eight.

======================================  =================  =================
Figure                                  Percentile alone   With delay cells
======================================  =================  =================
Cells after the tree                    42,212             41,233
Hold cells after the tree               1,963              984
Setup SS / hold FF after the tree       +18.3 / +10.0      -3.8 / +9.2
Cells at global route                   43,710             42,473
... other than the 442 spares           43,268             42,031
Area at global route, spares included   7,875.7 um2        7,840.9 um2
... other than spares (47.6 um2)        7,828.1 um2        7,793.3 um2
Hold cells at global route              3,161              1,650
Setup SS / hold FF at global route      +33.4 / +10.1      +33.5 / +10.0
======================================  =================  =================

Hold repair picks HB4xp67 for all but one of its cells (983 of 984 after
the tree). The hold cells fall by half, and the cell area by 35 um2 at
global route. The
setup miss of 3.8 ps after the tree is repaired at global route, whose
margin is 40 ps. With delay cells, every goal of section 3 of the release
that global route can show is met: cells other than spares 42,031 against
43,500, their area 7,793.3 against 7,850 um2, and hold cells 1,650 against
2,500. Global route has no overflow. The flow keeps both changes.

7. The First Routed Block (Run 66)
==================================

Run 66 routed the block of commit d04acaf in the main build folder. The
route took 2,367 s with no marker, so the reroute stage had nothing to do,
and the flow's ECO stage met every miss with 4 hold swaps. `signoff run
signoff/lpm.toml` on it gave `SIGNOFF FAIL lpm: 26 passed; failed: clocks,
goals, record`. Setup and hold passed at every corner in both modes
(slack, 36 of 36), with +10.0 ps of setup and +2.7 ps of hold. The
project's scripts on the same block:

=======================================  ==================  ===========
Figure                                   Run 66              Limit
=======================================  ==================  ===========
Cells other than spares                  42,031              43,500
Their area                               7,793.3 um2         7,850 um2
Area with spares                         7,840.9 um2         7,930 um2
Hold cells (`make hold-buffers`)         1,650               2,500
Register clock pins over 60 ps at TT     10, 63.3 ps worst   0
Workload power of cells at SS            15.324 mW           15.110 mW
Idle over workload power, SS / FF        15.8% / 12.4%       15%
Spares' power at SS, workload / idle     0.028 / 0.004 mW    0.050 mW
Spare report (`make spares`)             14 checks passed    --
SE pins beside a supply stack pad        3,079 of 11,342     --
Clock rule spacing cases                 198, all on M2      --
=======================================  ==================  ===========

The 10 slow clock pins are the 11 registers of one net below the clock
gate of u_probe_l3.c_payload. Its BUFx12 driver stayed at the branch point
45 um from the registers, which lie within 9 um of each other. The SLVT
flavour of the driver and larger drivers gave 62.2 to 61.3 ps, so no swap
meets the limit.

The idle and workload power are over their limits by the clock tree that
never stops. Against release 1.0 (run 32), the ungated tree buffers rose
from 181 to 229 cells and from 1.162 to 1.306 mW at SS. The tree builder
balances its branches with chains of BUFx12 delay buffers, 96 in all, four
or five of them in each SRAM branch.

The fingerprint of this block (`make fingerprint`, 46,493 instances and 19
layers below V1) was written, and `make fingerprint-check` passed on it.
Commit 0c89bf8 moves every tree buffer that drives registers alone to the
mean place of its registers when it lies more than 20 um from it (22
buffers), and gives 88 of the 96 delay buffers, those with at most four
loads and no SRAM, the BUFx4 master. The clock power of the placed tree at
SS, estimated by OpenSTA with every input held, fell from 8.88 to 8.74 mW.
This is the first attempt at the power and the slew.

8. ECO Trial on Run 66's Block (Run 67)
=======================================

The metal-only ECO of specification section 11.4 ran on run 66's routed
block: `make eco-changes` (26 gates), then `make eco-route` with the start
checked against run 66's own fingerprint. The final step first stopped on
a call of the wire encoder that Tcl can't reach, fixed in commit 63942d1,
and was then run again with the GDS step in a scratch folder. The
sign-off of the result (`signoff run` on a copy of signoff/lpm_eco.toml
that names the scratch folder) fails.

=====================================  ==================================
Figure                                 Run 67
=====================================  ==================================
Spare gates used                       26, in 10 groups, 54.5 um at most
Cells moved, resized or added          0
Nets routed again                      75 (43,176 others unchanged)
Wire of those nets                     1,470.2 to 3,656.3 um (+2,186.2)
frozen                                 17 of 17 passed
equiv                                  16 of 11,342 registers undecided
electrical                             24 pins over 320 ps at SS
routing                                7 corner spacing markers, M2, M3
=====================================  ==================================

Worst slack in ps before and after, from the slack items of the two
sign-off runs (the table of `make eco-timing` was not yet run):

=====  ======  ============  ============  ===========  ===========
Mode   Corner  Setup before  Setup after   Hold before  Hold after
=====  ======  ============  ============  ===========  ===========
func   SS      +10.0         -511.9        +2.7         +2.8
func   TT      +245.6        -41.6         +5.5         +5.7
func   FF      +301.7        +226.3        +7.0         +7.2
shift  SS      +5,556.2      +5,555.0      +2.7         +2.8
shift  TT      +5,693.0      +5,692.4      +5.5         +5.7
shift  FF      +5,764.9      +5,764.9      +7.0         +7.2
=====  ======  ============  ============  ===========  ===========

The setup miss runs from u_probe_l2.e_uncorrectable[2] to the enable of the
ECC_LOCATION clock gate in u_regs. Thirteen of the gates decode the AXI
flops at the bottom edge, where few spares of each type lie within reach,
so the new wires are long, and the weak xp33 and xp5 spares that drive them
reach 522 ps of slew. The trial's verdict is FAIL, and the ECO stage needs repeaters
from the spare buffers before it can serve release 1.3.

9. Repeaters in the ECO (Run 69)
================================

The failing path of run 67 runs through six spares that zig-zag across the
block, from g11 at (141, 61) um to g18 at (138, 100) um and back to g04 at
(141, 23) um, before it reaches the clock gate at (152, 55) um. Each gate
had taken the free spare nearest the pins placed so far, never towards its
loads, and a net with several gate loads kept only the last of them in the
apply step's bookkeeping. The registers that the change reads also drove
long new wires without a buffer, so that paths with no ECO cell on them
slowed too (284 ps of slew on u_probe_l3.e_uncorrectable[1]).

Commit 7f2045c places each gate from all its links, assigns the spares
most-constrained gate first with move and swap passes, measures reach from
the mean of the placed cells a gate connects to, and puts free spare BUFx4
repeaters (BUFx2 where none is left) on new nets and on register nets that
the ECO loads, judged at SS on placement parasitics with 30 ps of setup
margin and a slew target of 250 ps. Run 69 applied and routed it again on
run 66's block, in a scratch folder, and judged the result with `signoff
run --only slack,electrical,routing,frozen`:

===============================  =========================  =========================
Figure                           Run 67                     Run 69
===============================  =========================  =========================
Spare cells used                 26 gates                   26 gates, 4 buffers
Nets routed again                75                         77
Setup func SS / TT / FF (ps)     -511.9 / -41.6 / +226.3    -14.6 / +242.4 / +301.3
Hold func SS / TT / FF (ps)      +2.8 / +5.7 / +7.2         +3.3 / +6.0 / +7.1
Endpoints missing setup at SS    47                         3
Pins over 320 ps of slew         24                         0
Corner spacing markers           7                          9
frozen                           passed                     passed
===============================  =========================  =========================

The three endpoints left are paths of the block from u_axi.xfer_addr[4]
and [5] to u_regs.xfer_rdata, whose registers lost slack to their new ECO
loads but stayed above the margin on the placement estimate, which read
44 ps better than sign-off on the start. The corner spacing markers lie
between ECO nets and kept nets: the scratch router, which holds the kept
nets as special wiring, does not keep that rule against them. Four of them
stand at the same places as in run 67. equiv was not run again, and its 16
undecided registers in run 67 lie mostly outside the ECO's cone.

10. Run of Record on 0c89bf8 (Run 68)
=====================================

`make signoff SIGNOFF_ARGS=--record` ran on a clean clone of commit 0c89bf8
from an empty build folder. The clone was moved to 344ac27 once the block
was built, which adds the base-layer fingerprint written from this block
(`make fingerprint`), and to 7f2045c before the ECO, which changes only
the ECO's apply step. The flow took about 85 minutes: clock tree 378 s,
global route 806 s, detailed route 2,671 s and the reroute of its one
marker in three rounds (the third cleared it), ECO stage 273 s. Global
route repeated the figures of the trial build exactly.

The sign-off gave `SIGNOFF FAIL lpm: 26 passed; failed: clocks`, with lock
not applicable in the clone. The one failing item:

    fail port_skew/func/SS/core_clk: 0.051026 ns (at most 0.05),
    u_probe_l4.e_aux_fields[12]$_DFF_P_/CLK at 0.4811, mean 0.4301;
    2 of 133 port registers over

Setup was +11.7 ps and hold +5.4 ps, every clock pin within the slew
limit, and the goals passed (stdcell_power_mw 9.549 against 9.762). The
project's scripts on the block:

========================================  ==================================
Script                                    Result
========================================  ==================================
`make hold-buffers`                       PASS, 1,731 against 2,500
`make spares`                             PASS, 14 checks
`make fingerprint-check`                  PASS, 46,793 instances, 19 layers
`make idle-power`                         FAIL, 15.148 mW against 15.110 mW
Idle over workload, SS / FF               14.2% / 10.5%
Spares at SS, workload / idle             28.4 / 3.9 uW against 50 uW
`make scan-shift`                         FAIL on the full-scan count
`make reports`                            FAIL, spare lines unparsed
========================================  ==================================

The scan shift itself passed on all 16 chains, but its full-scan count
took the 46 spare flops for scan flops missing from the chains, and the
idle-power report refused the spare-power lines that `make idle-power` now
writes. Both scripts now count the spares apart, and were
run again on run 66's block: the scan shift passed, its bad input was
refused, and a copy of that netlist with one spare flop renamed gave 11,343
scan flops against 11,342 on the chains, which the count fails. No bad
input of `make scan-shift-bad` covers the count yet. The idle-power report
passed with its bad input refused.

The ECO's steps of `make signoff` ran from commit 7f2045c on this block.
The apply step placed the 26 gates, several of them in the group beside
the register file, and the scratch route routed 77 nets in 1,656 s with no
router marker. Every one of the 43,478 nets outside the ECO kept its NETS
entry byte for byte. The ECO's sign-off had not ended when these records
were made, but its frozen check had already failed, since the exceptions
of signoff/lpm_eco.toml name the tie nets of the earlier change on run
66's block (spare_g01_low, spare_g08_low and spare_g18_low, which this
change does not take) and not spare_rf_low, which it does. The exception
list must follow each change list, for example generated from the ECO's
own net list.

11. Late Port Registers (Run 70)
================================

The two late port registers of run 68 share a leaf below the slot gate of
u_probe_l4. The ECO stage now swaps the two buffers above the clock pin of
a port register clocked more than 40 ps after the mean to their SLVT
flavour, which keeps the wires. Run 70 repeated the ECO, final and GDS
stages on run 68's routed database with that stage: it swapped the leaf
driver and the leaf skew buffer above it, and `signoff run --only
clocks,slack,electrical,routing` passed all four (clocks 16 of 16, slack 36
of 36), with setup +11.7 ps and hold +5.4 ps as before. The full sign-off
was not run on that block.

12. Open
========

- Workload power of the standard cells at SS is 15.148 mW against
  15.110 mW (run 68), after one attempt at the clock tree's idle power.
- The port skew fix of run 70 has had only the four timing checks, not a
  whole run of record.
- The ECO trial fails its sign-off (runs 67 and 69): setup at SS on three
  paths that the ECO loads, corner spacing markers from the scratch route,
  and 16 registers undecided in equiv. On run 68's block its frozen
  exceptions named the tie nets of the earlier change.
- 3,079 of 11,342 scan flops have their SE strip beside a supply stack pad
  (layout audit of run 66); the cause is not removed at placement, and the
  route stage's reroute stays the safety net (one marker in run 68, cleared).
- The layout audit finds 198 places on M2 where a signal lies 18 nm from a
  clock net with a non-default rule, against its 36 nm; their slack at the
  clock pins is not listed.
- The picture of a spare group, the release run and the tag v1.2 are open;
  the views are committed under `[[rebuilt]]` from run 68.
