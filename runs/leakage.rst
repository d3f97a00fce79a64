.. ------------------------------------------------------------------
.. leakage.rst   Leakage swaps in the ECO stage and the ECO's exceptions
.. ------------------------------------------------------------------

=======================================================
Leakage Swaps in the ECO Stage, the ECO's Frozen Check
=======================================================

Run 73's block missed the release 1.2 goal on standard-cell workload power
at SS (15.150 mW against 15.110 mW), and the frozen check of the ECO trial
named the tie nets of an earlier change. Commit 877106c adds leakage swaps
to the ECO stage and generates the ECO's frozen exceptions from its net
list. This record covers runs 78 to 82.

1. Leakage Swaps on Run 73's Routed Block (Run 78)
==================================================

OpenROAD's power report at SS on run 73's final block gave 484 uW of
standard-cell leakage (registers 311 uW, logic 118 uW, clock 55 uW) out of
46.2 mW in all at the default activity. The liberty gives SDFHx1 at SS
22.2 nW in LVT and 3.3 nW in RVT (mean of its two states), and 15,404 of
the block's 38,619 standard cells were LVT, most of them registers.

The ECO stage (flow/eco.tcl) now ends its swaps with one for leakage:
every LVT cell whose setup slack at SS is at least 150 ps goes to RVT;
after the parasitics are read again, the swaps on any path under 50 ps of
setup at SS or 5 ps of hold at SS, TT or FF, or on a pin over its slew or
capacitance limit, are taken back, until none is left. Clock cells, clock
gates, latches, port registers and spares keep their flavour. Thresholds
of 100 and 75 ps in further rounds were tried first in the same run
folder: the second round did not settle within ten passes of taking back,
so the stage keeps one round.

The stage ran on run 73's routed database (7_route.odb and 7_route.spef)
in a scratch folder, on twelve threads, in 415 s:

Figures of the ECO stage's reports. Without the swaps: leakage from run
78's power report before its leakage swaps, timing from run 73's
7_2_eco_after.txt. With them: run 78's power report after the swaps and
its 7_2_eco_after.txt.

=====================================  ========================  ========================
Figure (ECO stage)                     Without the swaps         With the swaps
=====================================  ========================  ========================
Cells swapped, taken back, kept        none                      10,843, 110, 10,733
Leakage of registers, SS               320 uW                    127 uW
Leakage of logic, SS                   138 uW                    118 uW
Leakage of clock cells, SS             68 uW                     68 uW
Setup, worst at SS / TT / FF           +11.7 / +177.0 / +236.6   +11.7 / +177.5 / +237.2
Hold, worst at SS / TT / FF            +8.3 / +8.5 / +5.4        +10.9 / +8.5 / +5.4
=====================================  ========================  ========================

The same run's frozen check: `signoff run --only frozen` on the ECO of run
73's block (run 76's build/eco) with the exceptions that
eco/frozen_except.tcl wrote from that ECO's eco_nets.txt (77 nets) passed,
where the fixed list had failed on spare_rf_low.

2. The Block with the Swaps (Run 79)
====================================

A clean clone of 877106c was given run 73's build folder. `make gds` redid
the extraction, the ECO stage and those after it (the stages before read
the same inputs, so they were kept), in 515 s. `make views` passed every
check; `make fingerprint` wrote the block's base-layer fingerprint into
build/flow/fingerprint.txt, which was not copied into
signoff/lpm_base.fingerprint (see run 80). The LEF is unchanged, and the
Liberty views and SDCs are committed from this block (664912e).

`make idle-power` passed:

=====================================  ==============  ==============
Figure (`make idle-power`)             Run 73          Run 79
=====================================  ==============  ==============
Standard cells, workload, SS           15.150 mW       14.646 mW
Idle over workload, SS                 14.2%           13.1%
Idle over workload, FF                 10.5%           10.5%
Flops on gated clocks, workload, SS    6.385 mW        5.980 mW
Spares, workload / idle, SS            28.4 / 3.9 uW   28.4 / 3.9 uW
=====================================  ==============  ==============

The goal is 15.110 mW. Figures that include the SRAMs rest on their
typical-only view and are estimates; these standard-cell figures do not.

3. Sign-off on 664912e (Run 80)
===============================

`make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` on the same clone,
moved to 664912e. It redid no stage. The block's sign-off gave `SIGNOFF
PASS lpm: 29 passed; not applicable: frozen, antenna, levels, faults,
record` in about 11 minutes:

=====================================  ==============  ==============
Figure (sign-off)                      Run 73          Run 80
=====================================  ==============  ==============
Setup, func SS                         +11.7 ps        +11.7 ps
Hold, func SS / TT / FF                +10.9 / +8.5    +10.9 / +8.5
                                       / +5.4 ps       / +5.4 ps
Port skew, core_clk SS                 39.6 ps         39.5 ps
Standard-cell power, workload SS       9.549 mW        9.163 mW
Power, workload SS (estimate)          64.37 mW        63.98 mW
Static IR drop VDD / VSS (estimate)    2.10% / 2.23%   2.08% / 2.21%
Worst slew at SS (limit 320 ps)        308.5 ps        316.9 ps
=====================================  ==============  ==============

The worst slew at SS is now on _49075_/A, 3.1 ps under the limit: the
leakage swaps took back swaps only on pins over the limit that the flow's
own timing reads, which is not sign-off's bar.

The floorplan check, four-state reset, scan shift (16 of 16 chains),
idle power (as in run 79), reports (setup +11.7 ps, hold +10.9 / +8.5 /
+5.4 ps, shift mode as in run 73), hold cells (1,731 against 2,500),
spares (14 checks) and layout audit passed. `make fingerprint-check`
failed: 10,737 of 46,793 instances had a new master and the LVT layer
differed from signoff/lpm_base.fingerprint, which still held run 73's
block. The ECO trial's apply step checks its start against that
fingerprint and stopped, so the ECO's sign-off began on the ECO of run 76
left in the build folder; the run was stopped there. Commit afbb95e
commits the fingerprint that this run's check wrote from the block.

4. Sign-off on afbb95e (Run 81)
===============================

`make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` on the same clone,
moved to afbb95e, which holds the fingerprint that run 80's check wrote.
It redid no stage and took 68 minutes. The block's sign-off gave `SIGNOFF
PASS lpm: 29 passed; not applicable: frozen, antenna, levels, faults,
record` with the figures of run 80 (rebuilt views 6 of 6), and every
project script passed, `make fingerprint-check` included (46,793
instances and 19 base layers).

The ECO trial then ran on this block: `make eco-changes eco-route` wired
26 gates onto spares and routed 77 nets again in 1,541 s (1,436.3 to 3,300.4 um of wire). `signoff run signoff/lpm_eco.toml
--record` gave `SIGNOFF FAIL lpm_eco (not signed off): 25 passed; failed:
record; open: equiv, routing, drc, slack`:

- frozen: 17 of 17 passed, with the 77 exceptions that
  eco/frozen_except.tcl wrote from this ECO's eco_nets.txt
- slack: setup -35.2 ps at func SS, 16 of 24,016 endpoints missing by
  255.0 ps in all, worst u_axi.xfer_addr[3] to u_regs.xfer_rdata[11]
- routing: 5 corner spacing markers on M3 between ECO nets and kept nets
- drc: one M3.S.6 marker at (142.59, 44.25) um, as on run 73's block
- equiv: 16 of 11,342 registers undecided, the same as on run 73's block
- record: the run wrote the lpm_eco rows of runs/signoff.csv, and the
  check failed only because the pending row lpm_eco:record had nothing
  left to cover; the row is removed with the commit of those figures

`make eco-timing` wrote, in ps:

======  ======  ===========  =========  ======  ==========  ========  ======
Mode    Corner  Setup start  Setup ECO  Change  Hold start  Hold ECO  Change
======  ======  ===========  =========  ======  ==========  ========  ======
func    SS      11.7         -35.2      -46.9   10.9        10.4      -0.5
func    TT      247.1        246.9      -0.2    8.5         8.2       -0.3
func    FF      302.4        302.1      -0.2    5.4         5.2       -0.2
shift   SS      5,472.0      5,471.7    -0.3    10.9        10.4      -0.5
shift   TT      5,577.8      5,577.2    -0.6    8.5         8.2       -0.3
shift   FF      5,636.9      5,636.4    -0.5    5.4         5.2       -0.2
======  ======  ===========  =========  ======  ==========  ========  ======

and failed on the ECO's setup slack. `make signoff` therefore failed in
run 81 on the ECO trial alone, and the design is not signed off.

`signoff run signoff/lpm.toml -j 8` on the same build with the tree of
commit d1d27e9, which holds run 81's runs/signoff.csv and pending rows,
gave `SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna,
levels, faults`, the record check passing 23 of 23 figures (run 82).
`.ci/run` on a clean clone of d1d27e9 passed in 508 s.

5. Open
=======

- The ECO trial: setup on the paths that it loads (the apply step judges
  its repeaters on placement estimates, which read 44 ps better than
  sign-off on the start in run 69), corner spacing markers from
  the scratch route, and 16 registers undecided in equivalence.
- The worst slew at SS is 3.1 ps under sign-off's limit after the
  leakage swaps, which judge slew by the flow's own limits.
- The swaps were tried in one round at 150 ps; a second round at 100 ps
  did not settle, and lower thresholds were not tried.
- A picture of a spare group: one drawn with `flow/image.py` in a window
  around group g10 was not legible and is not committed.
