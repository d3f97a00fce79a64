# Gahnite-LPM

Gahnite-LPM is the IPv4 longest-prefix-match engine of one ingress pipeline of a
switch ASIC. It takes one lookup per cycle at 1.0 GHz (a 12-bit VRF and a 32-bit
destination) and returns the next hop of the longest matching prefix exactly 22
cycles later. The route table is a stride-8 trie of four levels held in cuckoo
hash tables, two banks of one `fakeram_256x128` SRAM per level, with SEC-DED
protected entries, a stash per level, and an insert engine that software drives
over AXI4-Lite. The block `lpm` is one flat level on ASAP7 with the metal stack
reduced to M1-M7.

![Routed lpm block](doc/lpm_route.png)

The picture is the rebuilt block after detailed routing (run 31), before its
ECO stage and fill, drawn by the flow's image script (flow/image.py) from a DEF
of the routed database: the eight SRAMs along the north edge in mirrored pairs
around four 20 um pin channels, the M7 supply straps every 2.7 um running to
the north and south edges, and the standard cells below.

## Status

The design is not signed off. The last complete run of `signoff run
signoff/lpm.toml` is run 22, on the previous block (commit 001a464), and ended
with 26 checks passed and slack and clocks open under pending rows (record
of runs 22 and 23). That block's misses were fixed at their causes and
the block was rebuilt from synthesis (runs 30 and 31, RTL of commit b467e36,
flow of commit a1ddcd0). At this commit the rebuilt block has been routed with
no router marker, and its ECO stage, final views and sign-off have not
finished, so the figures of the rebuilt block below come from the flow's own
reports and scripts, not from sign-off.

What changed, each with its run:

- Clock enables for the register file, the insert engine and the AXI slave
  took 360 flops off ungated clocks (RTL frozen again at b467e36, same
  outline). The bench, coverage (100%) and mutants (93.3%) pass on it (run
  33), and a review of the change found no fault in the logic (design review
  R17 and R18, both wording).
- The grid is fed only at the ends of its M7 straps, the only place a top
  level without M8 can reach, and was resized for it: M7 straps every 2.7 um,
  M5 straps of 0.408 um (run 26, specification 8.5).
- The clock tree is built without dummy loads, and gates whose registers land
  early are delayed, which took the core_clk skew at the tree from about 145
  to 77 ps at SS (runs 28 and 30). Port registers are measured at every corner
  against its own mean, as the port budgets are.
- The ECO stage reads a SPEF from a session of its own, because extraction
  drops the router's patches, as the sign-off command's help states. Those
  patches explain the 7 M2 shapes missing at LVS in run 25, whose stage had
  extracted before writing its database (run 27).
- The floorplan rule level_logic holds the probe registers alone, because
  groups that held the stash and hash registers took their area from every
  other cell (run 29).

Open at this commit:

- Setup and hold after detailed routing, before the ECO: setup +2.8 ps at SS,
  hold -6.9 ps (SS), -5.2 ps (TT), -3.0 ps (FF), and 41 pins over the slew
  limit (run 31). Detailed routing took 35 ps of setup and 17 ps of hold from
  the global-route figures. The ECO stage repairs them and routes the block
  again; its result and the sign-off of the rebuilt block are the next work.
- A trial sign-off of the routed block before its ECO passed DRC, LVS, grid,
  routing, power and IR, with a static drop of 2.22% (VDD) and 2.21% (VSS)
  from the strap-end pins against 2.5% (run 34). The complete sign-off of the
  final block (slack, port skew, equivalence and the rest) has not run,
  and signoff/pending still holds the rows of run 22.
- Idle power passes on the routed netlist before the ECO, at 14.6% (SS) and
  11.3% (FF) against 15% (run 32), and has to be measured on the final block.
- The locked limits plan 100,000 cells, twice the requirements' 50,000. The
  block has about 43,000 placed cells at STASH_DEPTH 16, the top of its range
  (run 4).

## Targets

The table gives each target of the specification against the measured result.
Figures that include the SRAMs rest on the kit's typical-only SRAM view and are
estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup rate | at least 1000 Mlookups/s | 1000 | 33, bench `test=workload` | d3a41a2 |
| Latency | at most 23 cycles | 22 | 33, bench `test=workload` | d3a41a2 |
| core_clk setup, SS | 0 or better | +2.8 ps after detailed route, before the ECO | 31 | a1ddcd0 |
| Hold, every corner | 0 or better | -6.9 ps (SS), -5.2 ps (TT), -3.0 ps (FF) before the ECO | 31 | a1ddcd0 |
| Port skew | at most 50 ps | 25.1 ps at SS after the tree, placement parasitics | 30 | a1ddcd0 |
| Clock skew, core_clk | | 76.6 ps at SS after the tree (135.3 ps on the previous block) | 30 | a1ddcd0 |
| Slew | every pin | 41 pins over 320 ps before the ECO | 31 | a1ddcd0 |
| DRC, routing, LVS | no violation | pass before the ECO | 34 | a1ddcd0 |
| Cells | about 50,000 | 42,857 after global route, taps excluded | 30 | a1ddcd0 |
| Outline | 1.4:1 at 53% | core 213.948 x 151.2 um, aspect 1.415, 53.0%; die_area_um2 35578 | 16, 22 | a8b2e8b, b467e36 (RTL) |
| SLVT share | at most 28% of cells | 1.7% after global route | 30 | a1ddcd0 |
| Static IR drop, SS | at most 2.5% | 2.22% (VDD), 2.21% (VSS), fed at the strap-end pins, before the ECO (estimate, SRAMs at 4 mW) | 34 | a1ddcd0 |
| Idle power | at most 15% of workload | 14.6% (SS), 11.3% (FF), before the ECO | 32 | a1ddcd0 |
| Coverage | 90% of lines and branches | 100%, 100% | 33 | d3a41a2 |
| Mutants | 85% of all, 70% of control | 93.3%, 100% | 33 | d3a41a2 |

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
signoff/lpm.toml --early` on the stitched database. It took 1,136 s on
a clean clone of commit d3a41a2 (run 33). `.ci/run` installs what it needs and
calls it.

`make signoff` builds everything from a clean checkout to GDS (about three
hours, most of it the two detailed routes), then runs `signoff run
signoff/lpm.toml` and the project's own scripts on the routed block: the
floorplan check, `make fourstate`, `make scan-shift`, `make idle-power`, `make
views` and `make reports`. It is outside CI. `make signoff SIGNOFF_ARGS=--record`
also writes runs/signoff.csv. The flow's stages are synthesis, floorplan,
grid, placement, scan, clock tree, global route, detailed route, ECO
(extraction in a session of its own, then repair on the extracted parasitics
at SS, TT and FF, and a new detailed route after any added or resized cell),
final and GDS. Both routing stages run on twelve threads, pinned in the
Makefile, since the router repeats its result only at the same thread count.
Every stage saves its database under `build/flow` and is redone only when the
content of its inputs changes.

Other targets: `make flow`, `make gds`, `make ir` (the flow's IR estimate fed at
the block pins), `make image`, `make image-route`, `make clock-report`
(insertion delay and skew by sink group at SS, TT and FF), `make
place-reports`, `make fourstate`, `make scan-shift`, `make idle-power`, and the
`-bad` form of each own check, which must see each bad input fail.

Only SIGNOFF PASS from `signoff` is a sign-off. The project's own scripts
measure what the command does not, and none of them tests, wraps or repeats its
checks. The block is flat, so flat timing across a hierarchy does not apply to
it.

## Hand-off views

`make views` builds each view from the routed block into `build/views` and
checks it. `make reports` writes the routed block's reports into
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
| scripts/ | the project's own checks and reports: floorplan, four-state reset, scan shift, idle power, clock report, views, timing and IR reports |
| tests/cases/ | bad inputs of the project's own checks |
| signoff/ | sign-off configuration, the specification's locked limits, pending misses |
| runs/ | runs table, run records, report excerpts, and signoff.csv (written by `signoff run signoff/lpm.toml --record`) |
