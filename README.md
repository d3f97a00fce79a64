# Gahnite-LPM

Gahnite-LPM is the IPv4 longest-prefix-match engine of one ingress pipeline of a
switch ASIC. It takes one lookup per cycle at 1.0 GHz (a 12-bit VRF and a 32-bit
destination) and returns the next hop of the longest matching prefix exactly 22
cycles later. The route table is a stride-8 trie of four levels held in cuckoo
hash tables, two banks of one `fakeram_256x128` SRAM per level, with SEC-DED
protected entries, a stash per level, and an insert engine that software drives
over AXI4-Lite. The block `lpm` is one flat level on ASAP7 with the metal stack
reduced to M1-M7.

![Routed lpm block with fill](doc/lpm_route.png)

The picture is the routed block of `make gds` at the flow of commit 001a464
(runs 19 to 21): the eight SRAMs along the north edge in mirrored pairs around
four 20 um pin channels, the M7 supply straps, and the standard cells and fill
below. The placed block of the first build is in doc/lpm_place.png.

## Status

The design is not signed off. The last complete run of `signoff run
signoff/lpm.toml` (run 22, on the block of commit 001a464, recorded into
runs/signoff.csv) ends in SIGNOFF FAIL: 25 checks pass, slack is open under
its pending rows, clocks fails on one port register, and electrical fails only
because two pending rows had gone stale. Run 23 repeats electrical, slack,
clocks and record with signoff/pending brought up to date: electrical and
record pass, slack and clocks are open under their rows. Across the two runs
26 checks pass and 2 are open (runs/signoff_rebuilt.rst). The RTL is frozen at commit a8b2e8b, with the
outline below.

Closed, each with its run:

- RTL, testbench and model: the bench's twelve runs pass on the RTL and on the
  synthesized and routed netlists from random and all-ones starts (bench and
  gatesim, run 22). Coverage is 100% of lines and branches, and the mutants
  are caught at 93% of all and 100% of control (run 22; both in `make ci`).
- Logic: the routed netlist is proved equal to the synthesized one (equiv)
  and, register by register, to the RTL (rtl), both in run 22. rtl failed in
  run 16 until synthesis stopped recoding the insert engine's state machines.
- Layout: DRC, routing (no router marker, no open or short), LVS (metal traced
  to the cells' pins, since ASAP7 has no device deck), grid, placement,
  macros, parasitics and corners pass (run 22).
- Electrical: no pin over the slew limit and a buffer on every input
  (electrical, run 22; its two failed items are the stale pending rows).
- Power and IR: 65.3 mW at SS on the bench's workload, static drop 0.74%
  with the whole M7 straps as supply pins (run 22). Power and IR include the
  SRAMs at the specification's fixed 4 mW each, so they are estimates.
- The project's own scripts on the routed block: the floorplan check (13
  rules pass; level_logic is open, see below), the four-state reset check,
  the scan shift simulation through all 16 chains of the routed netlist, and
  the hand-off views (abstract LEF, Liberty at SS, TT and FF) with their check.
  Each is seen to fail on its bad inputs (`-bad` targets).

Open (each with its figure in signoff/pending or the floorplan open list):

- Setup -0.8 ps at SS on one cfg-to-core read path, and hold -10.9 ps at FF
  (-0.8 ps at SS) on two paths, both new after the ECO routed the block again.
  A stage of threshold swaps after the ECO met setup and the port skew below,
  but its GDS lost 7 shapes at LVS, so it was withdrawn (runs 24 and 25).
- Port skew: one scan-end register, u_write_l4.wdata[127], is clocked 53.9 ps
  before the mean core_clk arrival at SS, against 50 ps. The flow measured
  its port registers at the fast corner only.
- Idle power: 19.2% of the sustained standard-cell power at SS and 16.0% at
  FF, against 15% (`make idle-power` on run 22's netlist, runs/idle_power.rst
  for the cause). The fix needs an RTL change to the clock gating.
- End-fed grid: with the M7 straps fed only at both ends, sign-off IR gives
  5.22% (VDD) and 5.35% (VSS) against 2.5% (run 17, design review R13).
- The level registers do not all sit below their own SRAM pair (floorplan
  rule level_logic, listed in scripts/floorplan_open.txt).
- The locked limits plan 100,000 cells, twice the requirements' 50,000. The
  block has 43,514 placed cells (taps excluded) at STASH_DEPTH 16, the top of
  its range (runs/stash_depth.rst).

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup rate | at least 1000 Mlookups/s | 1000 | 22, bench `test=workload` | 001a464 |
| Latency | at most 23 cycles | 22 | 22, bench `test=workload` | 001a464 |
| core_clk setup, SS | 0 or better | -0.8 ps, 1 endpoint | 22 | 001a464 |
| Hold, every corner | 0 or better | -10.9 ps (FF), -6.5 ps (TT), -0.8 ps (SS) | 22 | 001a464 |
| Port skew, SS | at most 50 ps | 53.9 ps | 22 | 001a464 |
| Clock skew | | 135.3 ps | 22 | 001a464 |
| Slew and port buffers | every pin, every input | pass | 22 | 001a464 |
| DRC, routing, LVS | no violation | pass | 22 | 001a464 |
| Cells | about 50,000 | 43,514 placed, taps excluded | 22 | 001a464 |
| Outline | 1.4:1 at 53% | core 213.948 x 151.2 um (32,348.9 um2), aspect 1.415, 53.0%; die 222.588 x 159.84 um, die_area_um2 35578 | 16, 22 | a8b2e8b (RTL) |
| SLVT share | at most 28% of cells | 0.8% at placement | 19 | 001a464 |
| Static IR drop, SS | at most 2.5% | 0.74% (whole straps); 5.22% / 5.35% fed at the strap ends | 22; 17 | 001a464; b694d79 |
| Power, SS | | 65.3 mW (estimate) | 22 | 001a464 |
| Idle power | at most 15% of workload | 19.2% (SS), 16.0% (FF) | `make idle-power` on 22's netlist | 001a464 |
| Coverage | 90% of lines and branches | 100%, 100% | 22 | 001a464 |
| Mutants | 85% of all, 70% of control | 93%, 100% | 22 | 001a464 |

The SRAM has only a typical-corner view in the kit, so every timing and power
figure that includes the macros is an estimate.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every result), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog`, `klayout`, GNU make, Tcl and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

The test command is

    make ci

It runs `signoff run signoff/lpm.toml --only
lock,design,bench,coverage,mutants`, then the flow through placement and scan
stitching from an empty build folder with its checks: the place check, the
floorplan check and its bad inputs, and `signoff run signoff/lpm.toml --early`
on the stitched database. It took 907 s on a clean clone of commit 757371a.
`.ci/run` installs what it needs and calls it.

`make signoff` builds everything from a clean checkout to GDS (about three
hours on eight threads, most of it the two detailed routes), then runs `signoff
run signoff/lpm.toml` and the project's own scripts on the routed block: the
floorplan check, `make fourstate`, `make scan-shift`, `make idle-power` and
`make views`. It is outside CI. The flow's stages are synthesis, floorplan,
grid, placement, scan, clock tree, global route, detailed route, ECO (repair
on extracted parasitics at SS, TT and FF, and routing again after any added or
resized cell), final and GDS. Detailed route runs on eight threads and the
ECO stage on fourteen, the counts of runs 20 and 21, since the router repeats
its result only at the same thread count. Other targets: `make flow`, `make gds`, `make
views`, `make reports`, `make ir`, `make ir-ends`, `make image`, `make
image-route`, `make fourstate`, `make scan-shift`, `make idle-power` and their
`-bad` forms. Every stage saves its database under `build/flow` and is redone
only when the content of its inputs changes.

Only SIGNOFF PASS from `signoff` is a sign-off. The project's own scripts
measure what the command does not, and none of them tests, wraps or repeats
its checks.

The block is flat, so flat timing across a hierarchy does not apply to it.

## Contents

| Folder | Content |
|---|---|
| doc/ | block specification, interface specification, design review table, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | transaction-level reference model |
| tb/ | self-checking testbench and the SRAM model |
| constraints/ | SDC by mode (func, shift) |
| flow/, Makefile | the flow as a Tcl library driven by make |
| scripts/ | the project's own checks: floorplan, four-state reset, scan shift, idle power; strap currents |
| tests/cases/ | bad inputs of the project's own checks |
| signoff/ | sign-off configuration, the specification's locked limits, pending misses, strap-end IR configuration |
| runs/ | runs table, run records, path excerpts, and signoff.csv (written by `signoff run signoff/lpm.toml --record`) |
