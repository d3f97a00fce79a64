.. ------------------------------------------------------------------
.. release11_signoff.rst   Release 1.1: router marker and sign-off
.. ------------------------------------------------------------------

=====================================
Release 1.1: Router Marker, Sign-off
=====================================

The block of run 49 met every goal of release 1.1 but missed sign-off on one
router marker (runs/release11.rst, section 9). This record finds the marker's
cause, adds a reroute stage to the flow, settles the hold margin of register
data, and gives the release runs.

1. The Marker of Run 49 (Run 52)
================================

The marker is a metal spacing of 14 nm, against the 18 nm of the LEF, on M3
between VSS and scan_en_leaf_345_net at (193.653, 82.644) um. The shapes at
that place were read from run 49's final DEF with KLayout and from its
routed database with OpenROAD.

The VSS shape is the M3 landing pad of a supply via stack on the M2 rail at
y = 82.620 um, under an M5 strap: a 1 x 11 VIA23 array and a 1 x 8 VIA34
array, with an M3 pad from x = 193.424 to 193.816 um and y = 82.603 to
82.637 um. The signal shape is the M3 enclosure of a VIA23 that the router
dropped at x = 193.653 um onto the SE pin of the scan flop
u_probe_l4.s_word0[17] (SDFHx1_ASAP7_75t_L, R0, origin 192.564, 82.620).
The SE pin of SDFHx1, SDFHx2 and SDFHx3 holds an M2 strip from 0.211 to
1.229 um along the cell and 36 to 54 nm above its edge, 27 nm from the rail,
so that a VIA23 on it anywhere under the pad's span has its M3 enclosure
14 nm from the pad. The pad covers the right 0.37 um of this pin's 1.02 um
strip. The pin's preferred access point is a VIA12 at its M1 end (x = 192.789
um). Of the 17 M3 tracks over the free part of the strip, 10 carry other
nets, most of them long wires of the ECC logic of u_probe_l4 that pass
through (such as _18148_, from y = 79.45 to 85.95 um). The branch comes from
the SE pin of u_probe_l4.e_data[139] one row up, at x = 193.833 um, down M3
to y = 82.845 um, west on M2 to x = 193.653 um, and down M3 onto the strip.
The router's log does not say why no later iteration moved the
via to one of the 7 free tracks.

The picture below is ``make image-window`` on run 49's block
(WINDOW=192.45,82.25,194.25,83.25 MARKER=193.653,82.644). The SE strips are
drawn in pink, the supply stacks as rows of cuts on the rails, and the ring
marks the marker.

.. image:: ../doc/route_marker_run49.png

The router's marker count by iteration shows a tail that it never closed:

::

    iteration    0      1      2     3     4    5    6    7-8    9-16   17-20   21-36   37-62
    markers  28,749  8,034  7,267   757   198   74   51   49     13-9   15-8    4-2     1

Iterations 63 and 64 were skipped as the count no longer fell. The same pin
geometry stands in every build: 3,100 of the 11,342 scan flops have their SE
strip partly under a stack pad in runs 46, 48 and 49, since the flops do not
move after placement. No other signal M3 shape in those three blocks lies
within 25 nm of any of the 13,349 stack pads, so the router legalised every
other access and this one is a lone failure in a crowded spot. The scan_en
leaf drivers and the split clock-leaf drivers of release 1.1 have no M2 pin
and play no part: the driver of scan_en_leaf_345_net is 3 um away.

2. Reroute Stage (Run 52)
=========================

Since the cause is one access among 3,100 alike, and keeping every SE strip
clear of the stacks would move a quarter of the scan flops, the fix is a
stage after detailed routing. flow/route_fix.tcl reads the router's report,
and for each marker routes again every signal net of the cells within 1 um
of it, in a session of its own (flow/route_fix_session.tcl: incremental
global route, the wires destroyed, ``detailed_route``). A pin that the router
then finds without access (DRT-1231, on a net it did not touch) has its net
added to the next try. Each round with markers left widens the window to 2
and then 4 um, and the stage fails on any marker left after the third round,
or after six tries. Clock and supply nets keep their wires. ``make
route-fix-bad`` shows the stage stopping on an unparsed report line, a
marker without a box, and a marker with no round allowed.

The first trials on a copy of run 49's routed database found a second
problem. The router, reading the kept clock wires of a routed block, judged
them by their non-default spacing against the supply stacks and reported
1,368 markers after its first iteration (1,354 of them metal spacing between
VDD or VSS and the clknet_0 nets), where the full route and sign-off, which
hold those wires to the LEF's spacing, find none. With the non-default rules
taken off for the reroute and put back before the block is written, the
count after the first iteration fell to 143. The stage on run 49's routed
database:

=====================  ========  ======  ========  ====================
Stage                  Markers   Nets    Time      Result
=====================  ========  ======  ========  ====================
detailed route         1                 2,355 s   run 49
reroute, try 1                   41      144 s     DRT-1231 on
                                                   u_write_l3.wdata[44]/D
reroute, try 2                   42      161 s     DRT-1231 on an SE pin
                                                   of u_stash_l2
reroute, try 3         0         43      360 s     clean at iteration 19
=====================  ========  ======  ========  ====================

The rerouted nets may lie at the LEF's spacing from a clock wire, where the
full route keeps the clock's double spacing. Sign-off holds those wires to
the LEF's spacing.

3. Hold Margin of Register Data (Run 53)
========================================

Routing took up to 18.7 ps of hold from register data in runs 45 and 46
(``make hold-shift``), more than the 15 ps margin of that class. A margin of
20 ps was tried at global route on run 49's tree (grt.tcl alone, 4 threads):

=================================  ==============  ==============
Figure at global route             15 ps (run 49)  20 ps (run 53)
=================================  ==============  ==============
register endpoints repaired        357             1,130
hold buffers of that class         380             1,197
hold buffers in all                2,170           2,987
placed cells                       42,654          43,471
cell area                          7,768.4 um2     7,827.9 um2
setup at SS                        +39.1 ps        +36.7 ps
hold at FF                         +10.6 ps        +10.6 ps
=================================  ==============  ==============

The 20 ps margin costs 817 hold buffers, over the 2,500 of release 1.1. On
run 49's routed block hold was +4.5 ps at FF before the ECO, so the 15 ps
margin left no miss after routing, and the ECO's 4 hold swaps raised it to
+5.3 ps. The margin stays at 15 ps (specification 8.7).

4. Shared Script Procedures
===========================

The project's scripts repeated their helpers: running a session with a
time-out, reading and writing a file, failing with a message, parsing a
result line, and the loop over bad inputs. They now share
scripts/lib/common.tcl. On run 49's block every normal target (``make
fourstate``, ``scan-shift``, ``idle-power``, ``reports``, ``hold-buffers``,
``clock-report``, ``hold-shift`` and ``views``) printed and wrote the same
before and after the change, times and dates aside. One thing changed on
purpose: a failure message of several lines now carries the FAIL prefix on
every line in the four scripts that lacked it. Every bad input was refused
again, each with the same line as before:

===================  =========
Target               Refused
===================  =========
fourstate-bad        2 of 2
scan-shift-bad       1 of 1
idle-power-bad       2 of 2
reports-bad          6 of 6
clock-report-bad     12 of 12
hold-buffers-bad     7 of 7
hold-shift-bad       6 of 6
views-bad            10 of 10
===================  =========

``duplicates --most 80`` at the root of the tree listed 124 pairs before and
102 after (runs/duplicates_before.txt and runs/duplicates_after.txt). The
pairs between Tcl scripts under scripts/ fell from 40 to 18, most of those
left being alike in shape only: the lists of settings that each session
reads, and the turn from a script's normal mode to its bad-input loop.

5. Release Build (Runs 54 and 55)
=================================

A clean clone of commit ee2a5e9 with an empty build folder ran ``make
signoff SIGNOFF_ARGS=--record`` (run 54). During global route the clone was
moved to commit 40d1607, which adds the shared script procedures and changes
nothing else that a stage reads, so the project's scripts at the end ran
from 40d1607. Every stage up to global route gave the same reports as run
49, and detailed routing went through the same counts to the same one
marker. The reroute stage then repeated run 52:

::

    stage                   markers
    detailed_route                1
    fix_1                   stopped  41 nets, 2 um window, 147 s, DRT-1231 on 1 pins
    fix_2                   stopped  42 nets, 2 um window, 178 s, DRT-1231 on 1 pins
    fix_3                         0  43 nets, 2 um window, 365 s
    router_markers                0

The via onto the SE pin of u_probe_l4.s_word0[17] now lies left of the stack,
and no signal M3 shape of the block lies within 25 nm of a stack pad. The ECO
stage made the same 4 hold swaps and 1 slew swap as in run 49 (hold +4.5 ps
at FF before them, +5.3 ps after). Global route took 967 s and detailed
route 2,703 s, both slower than in run 49 because ``.ci/run`` ran beside
them. The picture is ``make image-window`` on the same window as in section
1:

.. image:: ../doc/route_marker_run54.png

Sign-off's own lines:

::

    PASS  size         2 of 2 items passed, 22 s
    PASS  placement    4 of 4 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 151 s
    PASS  routing      7 of 7 items passed, 363 s
    PASS  clocks       16 of 16 items passed, 588 s
    PASS  gatesim      24 of 24 items passed, 748 s
    PASS  drc          3 of 3 items passed, 804 s
    PASS  mutants      2 of 2 items passed, 883 s
    PASS  ir           2 of 2 items passed, 917 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``.ci/run`` on a clean clone of 40d1607, with an empty home folder, passed in
658 s beside run 54 (run 55), the new ``make route-fix-bad`` included.

6. Release 1.1 (Runs 56 and 57)
===============================

Release 1.1 is commit 0b1dfa5, which holds run 54's figures in
runs/signoff.csv and the records up to section 5. It differs from 40d1607 only
in the records, the README and the documents. Both release runs were made on
clean clones of it whose build folders were linked to run 54's.

Run 56, ``signoff run signoff/lpm.toml --release -j 8`` with its own output
folder, applied the release bars and passed every check, the record of run
54 included, in 1,043 s. The tool's own lines:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  electrical   13 of 13 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 142 s
    PASS  corners      11 of 11 items passed, 148 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  crossings    2 of 2 items passed, 248 s
    PASS  grid         7 of 7 items passed, 258 s
    PASS  macros       7 of 7 items passed, 387 s
    PASS  power        4 of 4 items passed, 408 s
    PASS  bench        16 of 16 items passed, 443 s
    PASS  exceptions   3 of 3 items passed, 463 s
    PASS  clocks       16 of 16 items passed, 464 s
    PASS  constrained  19 of 19 items passed, 464 s
    PASS  sdc          21 of 21 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 574 s
    PASS  routing      7 of 7 items passed, 669 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  drc          3 of 3 items passed, 969 s
    PASS  ir           2 of 2 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 1039 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 57, ``make signoff SIGNOFF_ARGS=--record`` on another clean clone of
0b1dfa5 with the same build folder, redid no stage, since every stamp
matched, and gave ``SIGNOFF PASS lpm: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, with runs/signoff.csv written
again unchanged. Every project script passed with the figures of run 54:
the floorplan check, the four-state reset, scan shift (16 chains, 877
cycles), idle power (14.7% at SS, 11.3% at FF), the six view checks, the
reports and the hold buffer count (2,170 against 2,500). The target took
1,675 s.

Release 1.1 is therefore signed off, with no pending row.

7. Release 1.0 Against Release 1.1
==================================

The table compares the signed-off blocks of release 1.0 (runs 37 and 38, and
run 43 for its clock power) and release 1.1 (run 54). Latency and skew are
those of ``make clock-report`` on the extracted block. Clock power there uses
the default activities, while sign-off's uses the workload's. Power figures
that include the SRAMs rest on their typical-only view and are estimates.

==================================  ====================  ====================
Figure                              Release 1.0           Release 1.1
==================================  ====================  ====================
placed cells (taps excluded)        48,760                42,654
hold buffers                        8,222                 2,170
  reaching an SI pin                5,894                 49
cell area                           8,222.7 um2           7,768.4 um2
clock buffers                       1,395 + 15 gate       1,370 + 35 gate
                                                          + 9 leaf
register latency, mean SS / FF      330.2 / 198.7 ps      329.1 / 197.5 ps
register skew SS / TT / FF          79.2 / 55.6 / 44.7    52.0 / 46.3 / 42.8
port registers from the mean, SS    -28.8 to +28.6 ps     -13.0 to +18.6 ps
worst clock pin slew, TT            50.8 ps               55.7 ps
clock power, report, SS / FF        9.98 / 16.64 mW       10.24 / 17.08 mW
clock power, sign-off, SS           3.84 mW               3.77 mW
workload power, SS                  64.59 mW              64.36 mW
  standard cells                    9.76 mW               9.53 mW
standard cells, idle-power script   15.446 mW             15.055 mW
idle over workload, SS / FF         14.6% / 11.2%         14.7% / 11.3%
setup, SS / TT / FF                 +10.3 / +248.0 /      +20.9 / +265.9 /
                                    +347.0 ps             +338.2 ps
hold, SS / TT / FF                  +5.3 / +3.3 / +1.6    +22.8 / +15.2 / +5.3
scan_in hold, FF                    +1.6 ps               +16.8 ps
static IR drop, SS                  2.22%                 2.21%
signal wire length                  527,472 um            520,087 um
vias                                584,699               554,404
router markers after routing        0                     0 (1 before the
                                                          reroute)
==================================  ====================  ====================

Every target of release 1.1 holds on the block: 42,654 placed cells against
43,500, 2,170 hold buffers against 2,500, 7,768.4 um2 against 7,850, and
15.055 mW of standard-cell workload power at SS against release 1.0's
15.446 mW. Register skew at SS is 52.0 ps against the aim of 50 ps, and the
idle margin is 0.3 points at SS.
