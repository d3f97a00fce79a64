.. ------------------------------------------------------------------
.. index.rst   Table of runs of the lpm block
.. ------------------------------------------------------------------

==========
Runs Table
==========

Every run that decided something is listed below, failed ones included, with
its record. WNS and TNS are core_clk setup at SS and hold is the worst hold
slack at FF, with ideal clocks up to run 8 and propagated clocks after it. Area is the placed
standard-cell area, and cells are the synthesized and placed counts, taps and
macros excluded. A blank cell is a figure that the run does not give; overflow
and DRC count come with routing. Runs 1 to 4 were made on the working tree
before the flow was first committed, run 5 on the tree of that commit (df068f7),
run 6 on that of the testbench (a36e245), run 7 on that of the extended bench
(e2a6c80), and runs 8 to 13 on the tree of the routing stages (87b24b5).
Run 13's DRC count is the router's markers. Runs 14 and 15 are full sign-off
runs on run 13's block, neither finished when recorded; the hold figure is at SS.
Runs 16 to 18 were made on run 13's block with the tree of commit b694d79,
whose design and flow files are those of 87b24b5. Runs 19 to 21 rebuilt the
block from synthesis with the flow of commit 001a464, and runs 22 and 23 are
sign-off runs on it; run 22 wrote runs/signoff.csv with ``--record``. Runs 24
and 25 tried a further stage that was withdrawn. From run
16 on, the hold figure is the worst of the three corners. Runs 26 to 29 were
trials on the blocks of runs 19 and 20 with scratch copies of the flow's
scripts, and decided the grid, the ECO routing, the clock tree and the
floorplan rule level_logic of the closure rebuild. Runs 30 and 31 rebuilt
the block from the RTL of commit b467e36 with the flow of commit a1ddcd0.
Runs 35 and 36 built it again from synthesis with the margins of commit
8adae74, and run 37 is the ECO stage of commit c42b02c on run 36's block.
From run 35 on, the hold figure is the worst of SS, TT and FF. Run 38 is
``make signoff`` on a clean clone of c42b02c and run 39 the release run on
74f13ac; both read the stages of runs 35 to 37. Runs 40 and 41 are the
release runs on commit dcad37d (release 1.0), on the same stages. Runs 43
to 50 are the work of release 1.1 (record release11.rst): runs 43, 44 and
47 are analyses and trials on stage databases, run 45 rebuilt the block from
the floorplan to global route with the flow of commit e3a581a, and runs 46,
48 and 49 are ``make signoff`` from an empty build folder on clean clones of
e3a581a, 629ff32 and 909e0ff. Run 50 is ``make ci`` on a clean clone of the
commit that records them, and run 51 sign-off of run 49's block with its
router marker on the pending list. The DRC column of runs 46 to 49 is sign-off's
router marker count. Runs 52 to 57 close release 1.1 (record
release11_signoff.rst): run 52 rerouted the marker of run 49 on a copy of its
routed database, run 53 tried a larger hold margin at global route on run
49's tree, run 54 is ``make signoff`` from an empty build folder on a clean
clone of ee2a5e9, moved to 40d1607 before its scripts ran, run 55 is ``make
ci``, and runs 56 and 57 are the release run and ``make signoff`` on
clean clones of release 1.1 (0b1dfa5) with run 54's build folder. Runs 58
to 70 are the work of release 1.2 (record release12.rst). Runs 71 to 77
time the shift mode's chain hops (record shift_timing.rst): run 73 is
``make signoff`` from an empty build folder on a clean clone of c0c9ef2,
moved to 23f145a before sign-off, which fails, so the design is not signed
off: ``make idle-power``, the ECO trial's sign-off (SIGNOFF FAIL lpm_eco)
and ``make eco-timing`` failed, while the block's own sign-off gave
SIGNOFF PASS lpm and the other scripts passed; the hold figure of run 75 is the worst
chain hop at FF, run 76 is the ECO trial on run 73's block (DRC column: its
routing markers), and run 77 is sign-off of run 73's block with the
records of commit 7aa8387. Runs 78 to 81 add leakage swaps to the ECO
stage (record leakage.rst): run 78 is the ECO stage of 877106c on run 73's
routed database in a scratch folder, with the frozen check on run 76's ECO
and its generated exceptions; run 79 redid the stages from the ECO stage on
on a clean clone of 877106c with run 73's build folder and made the views
and idle power; runs 80 and 81 are ``make signoff`` on that clone at
664912e and afbb95e, and run 82 sign-off of the block with the records of
d1d27e9.

===  ==========================================  ========  ========  =========  ========  ===  ==========  ===============  ======================
Run  Stage                                       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Cells            Record
===  ==========================================  ========  ========  =========  ========  ===  ==========  ===============  ======================
1    bench build                                                                                                            bench_build.rst
2    placement, depth 8, first                   -26.4     -3,508.3  -9.1                      6,098.8     32,787 / 34,068  place_scan_en.rst
3    placement, depth 8, scan_en tree            +28.1     0         -9.1                      6,205.8     32,291 / 34,007  place_scan_en.rst
4    placement, depth 16 trial                   +30.3     0         -9.2                      7,197.0     36,674 / 38,043  stash_depth.rst
5    placement, depth 16, LVT and RVT synthesis  +26.3     0         -9.1                      7,229.5     37,001 / 38,456  place_depth16.rst
6    mutants, first bench                                                                                                   mutants.rst
7    mutants, extended bench                                                                                                mutants.rst
8    scan stitching                              -20.5     -48.7     -9.1                      7,229.5     38,456           first_pass.rst
9    clock trees, first                                              -180                                                   first_pass.rst
10   clock trees, cfg_clk balanced               -20.5                                                                      first_pass.rst
11   clock trees, chains by clock net            +1.1      0         +5.9                      7,831.4     42,976           first_pass.rst
12   global route and repair                     +5.9      0         +2.8       0              7,842.6     43,114           first_pass.rst
13   detailed route, fill, extracted             -23.5     -72.5     -13.1      0         0    7,842.6     43,114           first_pass.rst
14   full sign-off, stopped                      -23.5     -72.5     -31.0                                                  signoff_first.rst
15   full sign-off, with pending                 -23.5     -72.5     -31.0                                                  signoff_first.rst
16   full sign-off, complete                     -23.5     -72.5     -31.0                0    7,842.6     43,114           signoff_full.rst
17   sign-off IR fed at the strap ends                                                                                      ir_strap_ends.rst
18   idle over sustained power                                                                                              idle_power.rst
19   rebuild, synthesis to global route          +20.2     0         +5.4       0              7,817.4     37,151 / 43,109  rebuild.rst
20   rebuild, detailed route                     -1.9      -3.8      -8.9       0         0                                 rebuild.rst
21   ECO, routed again, extracted                -0.8      -0.8      -10.9      0         0    7,849.6     43,514           rebuild.rst
22   full sign-off, recorded                     -0.8      -0.8      -10.9                0    7,849.6     43,514           signoff_rebuilt.rst
23   electrical, slack, clocks, record           -0.8      -0.8      -10.9                                                  signoff_rebuilt.rst
24   threshold swaps after the ECO, withdrawn    +8.1      0         -10.9                                                  rebuild.rst
25   sign-off of run 24, stopped: LVS fails      +8.1      0         -10.9                                                  rebuild.rst
26   grid trials at placement, strap-end feed                                                                               grid_ends.rst
27   ECO routing of the changed nets, stopped                                                                               eco_incremental.rst
28   clock tree trials and gate balancing                                                                                   clock_tree.rst
29   level registers held below their SRAMs                                                                                 level_logic.rst
30   closure rebuild, synthesis to global route  +38.2     0         +14.2      0              7,771.5     37,029 / 42,857  closure.rst
31   closure rebuild, detailed route             +2.8      0         -6.9       0         0                                 closure.rst
32   idle over sustained power, run 31 netlist                                                                              closure.rst
33   make ci on a clean clone of d3a41a2         +26.4     0         -9.2                      7,210.7     37,029 / 38,452  closure.rst
34   trial sign-off of run 31's routed block                                                          0                     closure.rst
35   second rebuild, synthesis to global route   +29.8     0         +17.6      0              8,222.7     37,029 / 48,760  closure.rst
36   second rebuild, detailed route              -5.5      -7.9      -7.1       0         0                                 closure.rst
37   ECO by threshold swaps, final stage         +10.3     0         +1.8       0         0    8,222.7     37,029 / 48,760  closure.rst
38   make signoff, recorded, clean clone         +10.3     0         +1.6       0         0    8,222.7     37,021 / 48,760  closure.rst
39   signoff --release, fails on record          +10.3     0         +1.6       0         0    8,222.7     37,021 / 48,760  closure.rst
40   make signoff of release 1.0 (dcad37d)       +10.3     0         +1.6       0         0    8,222.7     37,021 / 48,760  closure.rst
41   signoff --release of release 1.0            +10.3     0         +1.6       0         0    8,222.7     37,021 / 48,760  closure.rst
42   make ci on a clean clone of dcad37d                                                                                    closure.rst
43   release 1.0 skew, hold buffers, shift                                                                                  release11.rst
44   clock tree trials on run 35's scan stage                                                                               release11.rst
45   rebuild, floorplan to global route          +38.0     0         +10.4      0              7,773.5     37,029 / 42,727  release11.rst
46   make signoff from empty, e3a581a, fails     +19.3     0         +5.8       0         0    7,773.5     37,021 / 42,727  release11.rst
47   long leaf nets split, trials                                                                                           release11.rst
48   make signoff from empty, 629ff32, fails     +13.9     0         +5.5       0         0    7,776.6     37,021 / 42,753  release11.rst
49   make signoff from empty, 909e0ff, fails     +20.9     0         +5.3       0         1    7,768.4     37,021 / 42,654  release11.rst
50   make ci on a clean clone                                                                                               release11.rst
51   sign-off of run 49's block, pending row     +20.9     0         +5.3       0         1    7,768.4     37,021 / 42,654  release11.rst
52   reroute of run 49's marker, trials                                                   0                                 release11_signoff.rst
53   global route, register hold margin 20 ps    +36.7     0         +10.6      0              7,827.9     37,021 / 43,471  release11_signoff.rst
54   make signoff from empty, ee2a5e9, passes    +20.9     0         +5.3       0         0    7,768.4     37,021 / 42,654  release11_signoff.rst
55   make ci on a clean clone of 40d1607                                                                                    release11_signoff.rst
56   signoff --release of release 1.1            +20.9     0         +5.3       0         0    7,768.4     37,021 / 42,654  release11_signoff.rst
57   make signoff of release 1.1 (0b1dfa5)       +20.9     0         +5.3       0         0    7,768.4     37,021 / 42,654  release11_signoff.rst
58   signoff --early on the first placed spares                                                                             release12.rst
59   make signoff, 692f1c5, stopped at the tree                                                                             release12.rst
60   make signoff, 0ff5d83, stopped in route     +21.3     --        +10.0      0              7,900.5     -- / 44,038      release12.rst
61   clock tree trials on run 60's scan stage                                                                               release12.rst
62   make scan, 0ff5d83                                                                                                     release12.rst
63   clock tree trials, percentile leaf bound                                                                               release12.rst
64   tree trials, SRAM clocks on register tree                                                                              release12.rst
65   global route, delay cells for hold          +33.5     0         +10.0      0              7,840.9     -- / 42,473      release12.rst
66   routed block of d04acaf, signoff fails      +10.0     0         +2.7       0         0    7,840.9     -- / 42,473      release12.rst
67   ECO trial on run 66's block, fails          -511.9              +2.8                 7                                 release12.rst
68   make signoff --record, 0c89bf8, one miss    +11.7     0         +5.4       0         0    7,854.1     -- / 42,773      release12.rst
69   ECO with spare repeaters, run 66's block    -14.6               +3.3                 9                                 release12.rst
70   ECO stage on run 68's route, port skew      +11.7     0         +5.4                 0                                 release12.rst
71   shift constraints on the scan database                                                                                 shift_timing.rst
72   make ci on a clean clone of c0c9ef2                                                                                    shift_timing.rst
73   make signoff --record, c0c9ef2, fails       +11.7     0         +5.4       0         0    7,854.1     -- / 42,773      shift_timing.rst
74   bad inputs of views and reports, run 73                                                                                shift_timing.rst
75   report of chain hops on run 73's block                          +8.5                                                   shift_timing.rst
76   ECO trial of run 73, eco-timing mended      -35.1               +5.2                 5                                 shift_timing.rst
77   lpm sign-off of run 73's block, 7aa8387     +11.7     0         +5.4                 0    7,854.1     -- / 42,773      shift_timing.rst
78   ECO stage with leakage swaps, scratch       +11.7               +5.4                                                   leakage.rst
79   stages from the ECO on, 877106c             +11.7               +5.4                      7,854.1     -- / 42,773      leakage.rst
80   make signoff --record, 664912e, fails       +11.7     0         +5.4                 0    7,854.1     -- / 42,773      leakage.rst
81   make signoff --record, afbb95e, ECO fails   +11.7     0         +5.4                 0    7,854.1     -- / 42,773      leakage.rst
82   lpm sign-off of run 81's block, d1d27e9     +11.7     0         +5.4                 0    7,854.1     -- / 42,773      leakage.rst
===  ==========================================  ========  ========  =========  ========  ===  ==========  ===============  ======================

