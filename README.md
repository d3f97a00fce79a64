# Gahnite-LPM

Gahnite-LPM is the IPv4 longest-prefix-match engine of one ingress pipeline of a
switch ASIC. It takes one lookup per cycle at 1.0 GHz (a 12-bit VRF and a 32-bit
destination) and returns the next hop of the longest matching prefix exactly 22
cycles later. The route table is a stride-8 trie of four levels held in cuckoo
hash tables, two banks of one `fakeram_256x128` SRAM per level, with SEC-DED
protected entries, a stash per level, and an insert engine that software drives
over AXI4-Lite. The block `lpm` is one flat level on ASAP7 with the metal stack
reduced to M1-M7.

![Routed lpm block, run 73](doc/lpm_route_run73.png)

The picture is the block of run 73, drawn by the flow's image script (flow/image.py) from its final DEF: the eight SRAMs
along the north edge in mirrored pairs around four 20 um pin channels, the
M7 supply straps every 2.7 um running to the north and south edges, and the
standard cells below. The block of run 81 (not signed off, see Status)
keeps every cell, place and wire of it and differs only in the threshold
flavours of 10,737 cells (`make fingerprint-check` against run 73's fingerprint, run 80).

## Status

The design is not signed off: `make signoff` fails. The design is signed
off when one `make signoff` run from a clean checkout, ECOs included, gives
SIGNOFF PASS at every level and every project script passes. The last
design signed off so is release 1.1 (tag v1.1, commit 0b1dfa5), on the
block of run 54.

Run 81 is `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` on a
clean clone of commit afbb95e. The build folder was that of run 73 (`make
signoff` from an empty build folder on a clean clone of c0c9ef2), from
which the ECO stage and the stages after it were redone for the leakage
swaps of commit 877106c (run 79); the stages before read the same inputs.
On that run:

- Failed: the ECO trial's sign-off, `SIGNOFF FAIL lpm_eco: 25 passed;
  failed: record; open: equiv, routing, drc, slack`, and `make
  eco-timing` (setup -35.2 ps at func SS on the ECO's block). The record
  check failed only on the pending row lpm_eco:record, which the commit
  of the run's runs/signoff.csv removes. signoff/pending lists each other
  miss with its figure.
- Passed: the block's own `signoff run signoff/lpm.toml`, `SIGNOFF PASS
  lpm: 29 passed; not applicable: frozen, antenna, levels, faults,
  record` (also in run 80, and `SIGNOFF PASS lpm: 30 passed` with the
  record check at commit d1d27e9, run 82); and every project script of `make signoff`
  before the ECO trial (views check, floorplan check, four-state reset,
  scan shift, idle power, reports, hold cells, spares, layout audit,
  fingerprint check).

On run 81's block, func mode has setup +11.7 ps at SS and hold +10.9 /
+8.5 / +5.4 ps at SS / TT / FF. The ECO stage's SLVT swaps of the two
clock buffers above the late port register u_probe_l4.e_aux_fields[12]
bring the port skew within 50 ps (39.5 ps at SS), and its leakage swaps
take 10,733 cells with at least 150 ps of setup slack at SS from LVT to
RVT. Its figures are in runs/signoff.csv, and the records are
runs/shift_timing.rst (runs 71 to 77) and runs/leakage.rst (runs 78 to
81).

Shift mode holds scan_en high at the SE pins of the scan flops and not at
the port, because OpenSTA turns a clock gate whose test enable is held
high into one that passes only the falling edge. Sign-off, `make reports`
and the hand-off constraints views/lpm_shift.sdc therefore time every
chain hop, gated flops included. `make reports` fails when a scan input
is not a timed endpoint in shift mode, and the views check fails when
lpm_shift.sdc holds the port. Shift-mode figures of run 73's block, from
sign-off and from the timing part of `make reports` (run 75); sign-off in
run 81 gave the same hold and setup +5,472.0 / +5,577.8 / +5,636.9 ps:

| Shift mode | SS | TT | FF |
|---|---|---|---|
| Setup slack (sign-off) | +5,470.7 ps | +5,577.2 ps | +5,636.0 ps |
| Hold slack (sign-off) | +10.9 ps | +8.5 ps | +5.4 ps |
| Scan inputs that are timed endpoints (`make reports`) | 11,342 of 11,342 | 11,342 of 11,342 | 11,342 of 11,342 |
| Worst hold of a chain hop, Q or QN to SI (`make reports`) | +25.2 ps | +16.9 ps | +8.5 ps |

The worst shift-mode hold path is the func-mode one, since the functional
data pins are timed in shift mode too. The worst chain hop joins two flops
on different gated clock nets (u_hash_l2.h_payload[2] to
u_stash_l3.g_entry[12].entry_data[0]).

Release 1.2 (spare cells, metal-only ECO trial) is not complete, and v1.2
is not tagged. The goals of release 1.2 on run 73's block and on run 81's:

| Goal | Limit | Run 73 | Run 81 |
|---|---|---|
| Placed cells other than spares | at most 43,500 | 42,331 | 42,331 |
| Their standard-cell area | at most 7,850 um2 | 7,806.5 um2 | 7,806.5 um2 |
| Standard-cell area with spares | at most 7,930 um2 | 7,854.1 um2 | 7,854.1 um2 |
| Hold cells (`make hold-buffers`) | at most 2,500 | 1,731 | 1,731 |
| Standard-cell workload power at SS (`make idle-power`) | at most 15.11 mW | 15.150 mW (missed) | 14.646 mW |
| Idle over workload power, SS / FF | at most 15% | 14.2% / 10.5% | 13.1% / 10.5% |
| Spares' power at SS, workload / idle | at most 50 uW | 28.4 / 3.9 uW | 28.4 / 3.9 uW |
| Port skew at SS | at most 50 ps | 39.6 ps | 39.5 ps |

The block has 442 spare cells in 23 groups and a group beside the register
file (specification, section 11), every row site within 19.71 um of each
type, checked by `make spares`. Hold repair uses the HB delay cells, which
halved the hold cells (run 65), and the clock tree moves far drivers to
their registers and gives its delay buffers a smaller master (run 66).

The metal-only ECO trial is not passed. On run 81's block, the ECO steps
of `make signoff` wired 26 gates onto spares and routed 77 nets again
(1,864 um of wire added, the same as on run 73's block). Its sign-off gave
`SIGNOFF FAIL lpm_eco: 25 passed; failed: record; open: equiv, routing,
drc, slack`. Setup is -35.2 ps at func SS on 16 endpoints that the ECO
loads, against +11.7 ps on the start block, while hold and shift mode stay
within 0.6 ps of the start (`make eco-timing`). Five corner spacing
markers on M3 and one M3.S.6 marker lie between ECO nets and kept nets,
and 16 registers are undecided in equivalence. The frozen check passes
(17 of 17): its exceptions are now written from the ECO's own net list.
Open for release 1.2: the ECO trial, a picture of a spare group, the
release run and the tag. The records are in runs/release12.rst (runs 58
to 70), runs/shift_timing.rst (runs 71 to 77) and runs/leakage.rst (runs
78 to 81), and signoff/pending lists the misses.

Release 1.1, the last design signed off, was signed off on the block of run 54. `make signoff SIGNOFF_ARGS=--record`
from an empty build folder on a clean clone gave `SIGNOFF PASS lpm: 28
passed`, and every project script passed (run 54). The clone began at
commit ee2a5e9 and was moved to 40d1607 during global route, which changes
only the project's scripts, their records and this file, so that the
scripts at the end ran from 40d1607. The release commit is 0b1dfa5 (tag
v1.1), which adds run 54's figures in runs/signoff.csv and the records.
`signoff run signoff/lpm.toml --release` on it and run 54's block gave
`SIGNOFF PASS lpm: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults` (run 56), and `make signoff` on another clean clone of it,
with run 54's build folder, redid no stage and passed again with every
script (run 57). signoff/pending is empty. Records: runs/release11.rst (runs
43 to 51) and runs/release11_signoff.rst (runs 52 to 57).

Release 1.0 (commit dcad37d) stays buildable from its commit, and its
records are in runs/closure.rst (runs 35 to 42).

What release 1.1 changed, on the RTL of release 1.0, each with its run:

- The clock tree is built from clusters of 30 sinks, gates are held within
  10 ps of the clock's mean, leaf drivers whose registers land more than
  45 ps ahead of the latest get a buffer, and leaf nets that span more than
  70 um get a second driver (runs 44 and 47). Register skew at SS on the
  extracted block fell from 79.2 ps to 52.0 ps (`make clock-report`).
- The chains are stitched again after the clock tree, in the order of a
  depth-first walk of the tree, so consecutive flops share a leaf or a near
  branch point (specification 7.2). Hold buffers that reach a scan input
  fell from 5,894 to 49.
- Global route repairs hold once per class of endpoint with the margin that
  class lost to routing in release 1.0 (scan inputs 10 ps, register data
  15 ps, SRAM pins 25 ps, chain heads 45 ps; run 43, specification 8.7).
  A 20 ps margin for register data would add 817 hold buffers (run 53).
- The route stage routes again the signal nets around any marker that
  detailed routing leaves, and fails on a marker left (design review R21).
  The one marker of run 49, a via onto a scan flop's SE pin beside a supply
  via stack, was cleared so in run 52 and again in run 54.
- The routed timing report times shift mode: scan_en is held at the scan
  flops, since OpenSTA turns a clock gate held in test into one that passes
  only the falling edge (design review R20). The sign-off configuration
  gives the scan ports 40% of their chain clock's period, as the SDC does
  (R19).
- The project's scripts share their procedures in scripts/lib/common.tcl
  (runs/duplicates_before.txt and runs/duplicates_after.txt).

Open and weak points, each written down in the records:

- Register skew at SS is 52.0 ps against the aim of 50 ps; the SRAM clock
  pins are 43.4 ps ahead of the register mean there (run 54, `make
  clock-report`).
- Hold at FF is +5.3 ps on register data after the ECO's swaps. Routing
  took up to 18.7 ps from register data against its 15 ps margin in run
  46's pair, and hold was +4.5 ps at FF after routing in run 54.
- Idle power passes with 0.3 points (14.7% against 15%) at SS.
- 3,100 of the 11,342 scan flops have their SE pin under a supply via
  stack. Detailed routing left a marker at one of them in runs 49 and 54
  (the same route) and none in runs 46 and 48, and
  the reroute clears such markers after the route rather than at placement.
- The reroute takes the non-default rules off the clock nets while it runs,
  so its 43 nets may lie at the LEF's spacing from a clock wire.
- Figures that include the SRAMs (power, IR, Liberty views) rest on the
  kit's typical-only SRAM view and are estimates.
- The locked limits plan 100,000 cells, twice the requirements' 50,000. No
  pending row can hold the difference, since the size check passes.

## Targets

The table gives each target against release 1.0 (run 38 on commit c42b02c,
the stages of release 1.0, dcad37d; clock report of run 37 and its clock
power from run 43) and the signed-off block of release 1.1 (run 54, `make
signoff` from an empty build folder on a clean clone, and `make
clock-report` on its block), and the block of run 81, which is not signed
off (`make signoff SIGNOFF_ARGS=--record` on a clean clone of afbb95e with
the build folder of run 73, from c0c9ef2, whose stages from the ECO stage
on were redone in run 79; the rows marked not measured or not read were
not made on it). Figures
that include the SRAMs rest on the
kit's typical-only SRAM view and are estimates.

| Target | Specification | Release 1.0 (run 38) | Release 1.1 (run 54) | Run 81 (afbb95e) |
|---|---|---|---|---|
| Lookup rate | at least 1000 Mlookups/s | 1000 | 1000 | 1000 |
| Latency | at most 23 cycles | 22 | 22 | 22 |
| Sign-off: `make signoff` | SIGNOFF PASS at every level, every script passes | pass, signed off (SIGNOFF PASS lpm, 28 passed) | pass, signed off (SIGNOFF PASS lpm, 28 passed) | fails, not signed off: SIGNOFF FAIL lpm_eco (25 passed), `make eco-timing` |
| Block's sign-off: `signoff run signoff/lpm.toml` | SIGNOFF PASS | PASS (28 passed) | PASS (28 passed) | PASS (29 passed) |
| core_clk setup, SS | 0 or better | +10.3 ps | +20.9 ps | +11.7 ps |
| Hold, SS / TT / FF | 0 or better | +5.3 / +3.3 / +1.6 ps | +22.8 / +15.2 / +5.3 ps | +10.9 / +8.5 / +5.4 ps |
| Port skew | at most 50 ps | 28.8 ps (SS) | 18.6 ps (SS) | 39.5 ps (SS) |
| Clock pin slew, TT | at most 60 ps | 50.8 ps | 55.7 ps | 54.2 ps |
| Register skew, core_clk, SS / TT / FF | 50 ps at SS (aim of release 1.1) | 79.2 / 55.6 / 44.7 ps | 52.0 / 46.3 / 42.8 ps | not measured |
| Register latency, mean SS / FF | | 330.2 / 198.7 ps | 329.1 / 197.5 ps | 429.9 / 254.8 ps (sign-off's port skew mean) |
| Placed cells, taps and fill excluded | about 50,000; at most 43,500 for 1.1 | 48,760 | 42,654 | 42,331 other than spares |
| Hold buffers | at most 2,500 for 1.1 | 8,222 (5,894 reaching SI) | 2,170 (49 reaching SI) | 1,731 (HB delay cells) |
| Standard-cell area | at most 7,850 um2 for 1.1 | 8,222.7 um2 | 7,768.4 um2 | 7,806.5 um2 other than spares, 7,854.1 with them |
| Clock power, SS (sign-off, workload) | | 3.84 mW | 3.77 mW | not read |
| Clock power, SS / FF (clock report, default activity) | | 9.98 / 16.64 mW | 10.24 / 17.08 mW | not measured |
| Power, workload at SS (estimate) | | 64.59 mW, 9.76 mW of it standard cells | 64.36 mW, 9.53 mW of it standard cells | 63.98 mW, 9.16 mW of it standard cells |
| Standard-cell workload power, SS (`make idle-power`) | below release 1.0's for 1.1 | 15.446 mW | 15.055 mW | 14.646 mW (limit 15.110 mW) |
| Idle power | at most 15% of workload | 14.6% (SS), 11.2% (FF) | 14.7% (SS), 11.3% (FF) | 13.1% (SS), 10.5% (FF) |
| Static IR drop, SS (estimate, SRAMs at 4 mW) | at most 2.5% | 2.22% (VDD), 2.21% (VSS) | 2.21% | 2.08% (VDD), 2.21% (VSS) |
| Signal wire length | | 527,472 um | 520,087 um | 514,430 um |
| DRC, LVS, equivalence | no violation | pass | pass | pass |
| Outline | 1.4:1 at 53% | core 213.948 x 151.2 um, 53.0% | same | same |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants | 85% of all, 70% of control | 93.3%, 100% | 93.3%, 100% | pass |

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every result), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog`, `klayout`, GNU make, Tcl and Python 3, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

The test command is

    make ci

It runs `signoff run signoff/lpm.toml --only
lock,design,bench,coverage,mutants`, then the flow through placement and scan
stitching from an empty build folder with its checks: the place check, the
floorplan check and its bad inputs, the placed timing report, and `signoff run
signoff/lpm.toml --early` on the stitched database, and `make route-fix-bad`.
It took 535 s in `.ci/run` on a clean clone of commit c0c9ef2 beside a flow run (run 72). `.ci/run` installs what it needs and
calls it.

`make signoff` builds everything from a clean checkout to GDS, then runs
`make views`, `signoff run signoff/lpm.toml` and the project's own scripts
on the routed block: the floorplan check, `make fourstate`, `make
scan-shift`, `make idle-power`, `make reports`, `make hold-buffers` (at
most 2,500 hold cells), `make spares`, `make layout-audit` and `make
fingerprint-check`, and last the ECO trial (`make eco-changes eco-route`,
`signoff run signoff/lpm_eco.toml` and `make eco-timing`). It is outside
CI. From an empty build folder in run 73 the flow took 93 minutes (clock
tree 363 s, global route 847 s, detailed route 2,906 s and its reroute 749 s
on twelve threads), the views 9 minutes, the sign-off command about 20
minutes on eight jobs, and the scripts before the ECO trial about 20
minutes.
`make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv. The flow's
stages are synthesis, floorplan, grid, placement, scan, clock tree, global
route, detailed route, ECO, final and GDS. The route stage ends by routing
again the signal nets around any marker that detailed routing leaves
(`flow/route_fix.tcl`), and fails on a marker left. The scan stage stitches the chains
in placement order, and the clock tree stage stitches them again in the
order of the tree. Global route repairs hold once per class of endpoint,
each with its own margin. The ECO stage extracts the routed block in a
session of its own, meets slew, setup and hold misses on those parasitics by
threshold swaps, which keep every wire and are made on the routed database
by `flow/eco_apply.tcl`, and adds cells and routes the whole block again only
where swaps cannot. Both routing stages run on twelve threads, pinned in the
Makefile, since the router repeats its result only at the same thread count;
one detailed route holds about 25 GB. Every stage saves its database under
`build/flow` and is redone only when the content of its inputs changes.

Other targets: `make flow`, `make gds`, `make ir` (the flow's IR estimate fed at
the block pins), `make image`, `make image-route`, `make image-window`
(M1 to M4 of the final block in a window, with a ring at a marker), `make clock-report`
(insertion delay, skew by sink group and clock network power at SS, TT and
FF), `make hold-buffers` (hold buffers by the kind of endpoint they reach),
`make hold-shift` (the hold slack that detailed routing takes from global
route, by class of endpoint), `make
place-reports`, `make fourstate`, `make scan-shift`, `make idle-power`, and the
`-bad` form of each own check, which must see each bad input fail.

Only SIGNOFF PASS from `signoff` is a sign-off. The project's own scripts
measure what the command does not, and none of them tests, wraps or repeats its
checks. The block is flat, so flat timing across a hierarchy does not apply to
it.

## Hand-off views

`make views` builds each view from the routed block into `build/views` and
checks it. The views under 1 MB (LEF, Liberty, SDC) of run 79's block
are committed in views/ and named under `[[rebuilt]]`, so that sign-off
compares them with each rebuild (6 of 6 in runs 80 and 81). lpm_shift.sdc holds
scan_en high at the SE pin of each of the 11,342 scan flops (914 KB). The GDS, SPEF and netlists are larger and are
not committed. `make reports` writes the routed block's reports into
`build/reports`.

| View | File |
|---|---|
| layout with fill, no layer above M7 | lpm.gds |
| abstract: signal pins by edge and layer, supply pins at the M7 strap ends, obstructions on M1 to M7 | lpm.lef |
| timing at SS, TT and FF (estimates, typical-only SRAM view) | lpm_SS.lib, lpm_TT.lib, lpm_FF.lib |
| routed netlist, without and with physical cells | lpm.v, lpm_physical.v |
| parasitics (one RC corner in the kit, read at each corner) | lpm.spef |
| constraints of each mode for the top level | lpm_func.sdc, lpm_shift.sdc |

| Report | File |
|---|---|
| setup at SS, hold at SS, TT and FF, in func and shift, worst paths of each clock and the port budgets | timing.txt, timing_MODE_CORNER.txt |
| static drop of each rail and the current at each strap-end pin | ir.txt |
| idle and sustained standard-cell power at SS and FF, and their ratio | idle_power.txt |

## Contents

| Folder | Content |
|---|---|
| doc/ | block specification, interface specification, design review table, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | transaction-level reference model |
| tb/ | self-checking testbench and the SRAM model |
| constraints/ | SDC by mode (func, shift) |
| flow/, Makefile | the flow as a Tcl library driven by make |
| scripts/ | the project's own checks and reports: floorplan, four-state reset, scan shift, idle power, clock report, hold buffers, hold shift, views, timing and IR reports, with the procedures they share in scripts/lib |
| tests/cases/ | bad inputs of the project's own checks |
| signoff/ | sign-off configuration, the specification's locked limits, pending misses |
| runs/ | runs table, run records, report excerpts, and signoff.csv (written by `signoff run signoff/lpm.toml --record`) |
