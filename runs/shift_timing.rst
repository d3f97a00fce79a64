.. ------------------------------------------------------------------
.. shift_timing.rst   Shift-mode timing of the gated scan flops
.. ------------------------------------------------------------------

==========================================
Shift-Mode Timing of the Gated Scan Flops
==========================================

OpenSTA turns a clock gate whose test enable is held high by case analysis
into one that passes only the falling edge. The shift-mode constraints held
scan_en high at the port, which reaches the test enable of every clock gate,
so any timer that read them as written left the registers behind the gates
untimed in shift mode. That covers the hand-off view lpm_shift.sdc and the
reports. Commit c0c9ef2 holds scan_en high at the SE pins of the scan flops
instead and leaves the port free. This record covers runs 71 to 77.

1. The Constraints on the Scan Database (Run 71)
================================================

Both versions of the shift constraints were read on the scan-stitched
database of commit c0c9ef2 (5_scan.odb, SS and FF libraries, ideal clocks),
in plain OpenSTA sessions and in `signoff run --early`.

=========================================  =================  ==============
Figure                                     scan_en at port    SE pins held
=========================================  =================  ==============
Scan inputs (SI) with a hold path, SS      218 of 11,342      11,342
Unconstrained endpoints (check_setup), SS  19,974             0
Untimed scan inputs, FF (report check)     11,107             0
Hold endpoints, SS                         668                24,339
Sign-off early run                         PARTIAL, 5 passed  PARTIAL, 5 passed
Sign-off timed endpoints, shift SS         24,095             24,339
Sign-off timed SI pins, shift SS           11,342             11,342
=========================================  =================  ==============

The sign-off command times the gated flops in shift mode with either
version: its shift-mode audit at SS lists every SI pin as a timed endpoint.
Its shift-mode figures were therefore not short of the chain hops before
the change. The 244 further endpoints with the new constraints are the test
enables of the 228 clock gates and the ce_in and we_in pins of the eight
SRAMs, which scan_en now reaches as a free input. The SRAM enables are held
low by scan_en in shift, so timing them there is pessimistic only.

2. Continuous Integration (Run 72)
==================================

`.ci/run` with an empty HOME on a clean clone of c0c9ef2 passed in 535 s.
Its early sign-off run on the scan database reads the new shift-mode
constraints in every corner.

3. Run of Record (Run 73)
=========================

`make signoff SIGNOFF_ARGS=--record` on a clean clone of c0c9ef2 from an
empty build folder. The flow took 5,606 s (global route 847 s, detailed
route 2,906 s and its reroute 749 s on twelve threads). The flow leaves
scan_en free, so the constraints change nothing before sign-off, and the
block repeats run 68's up to detailed route (42,773 cells and 1,731 hold
cells at global route). Its ECO stage swapped the two clock buffers above
the late port register u_probe_l4.e_aux_fields[12] to SLVT. After the flow
the block's hand-off views and base-layer fingerprint were written into
the repository, with the pending rows for the port skew removed, and the
clone was moved to that commit (23f145a) before `make signoff` began, so
that sign-off compared them.

Sign-off gave `SIGNOFF PASS lpm: 29 passed; not applicable: frozen,
antenna, levels, faults, record`. Its shift-mode slack:

==========================  ==============  ==============  ==============
Item                        SS              TT              FF
==========================  ==============  ==============  ==============
setup/shift                 +5,470.7 ps     +5,577.2 ps     +5,636.0 ps
hold/shift                  +10.9 ps        +8.5 ps         +5.4 ps
output_setup/shift          +5,732.6 ps     +5,795.5 ps     +5,829.7 ps
output_hold/shift           +97.0 ps        +64.8 ps        +46.0 ps
==========================  ==============  ==============  ==============

The worst shift-mode setup path runs from scan_en to an SRAM's ce_in, and
the worst shift-mode hold path is the func-mode one
(u_regs.xfer_rdata[26] to u_axi.s_axi_rdata[26]), since the functional
data pins are timed in shift mode too. Func mode is unchanged from run 68:
setup +11.7 ps at SS, hold +10.9 / +8.5 / +5.4 ps, and the clocks check
passes 16 of 16 with the ECO stage's swaps.

The project's scripts in the same target: the views check, floorplan
check, four-state reset, scan shift (16 of 16 chains), hold cells (1,731,
at most 2,500), spares (14 checks), layout audit and fingerprint check
passed. `make idle-power` failed on the workload power, 15.150 mW of
standard cells at SS against 15.110 mW; idle is 14.2% at SS and 10.5% at
FF. The layout audit gives 3,080 of 11,342 SE pins beside a supply via
stack and 245 clock-spacing cases.

`make signoff` therefore failed in run 73, on `make idle-power` here and
on the ECO trial's sign-off and `make eco-timing` (section 6), and the
design is not signed off. SIGNOFF PASS lpm above is the block's own
`signoff run`, one part of it.

4. Bad Inputs on the Routed Block (Run 74)
==========================================

On run 73's block, `make views-bad` refused all eleven faulty copies, the
new one (lpm_shift.sdc holding scan_en at the port) with
``FAIL: build/views/bad_scan_en/lpm_shift.sdc: scan_en is held at the
port``. The timing report's bad inputs all failed as expected (4 of 4),
the new one with "scan inputs (SI) are untimed endpoints" beside the
ports that lost every timed path.

5. Chain Hops in the Report (Run 75)
====================================

The timing part of `make reports` with the tree of commit 84110ae on run
73's block:

======  ===============  ================  ==============  ============================================
Corner  Timed SI         Worst SI setup    Worst SI hold   Worst hold hop
======  ===============  ================  ==============  ============================================
SS      11,342 / 11,342  +5,550.2 ps       +25.2 ps        u_hash_l2.h_payload[2] to
                                                           u_stash_l3.g_entry[12].entry_data[0]
TT      11,342 / 11,342                    +16.9 ps        same
FF      11,342 / 11,342                    +8.5 ps         same
======  ===============  ================  ==============  ============================================

The worst hop joins two flops on different gated clock nets, the case in
which a late capture clock would take the hold margin, and holds by
8.5 ps at FF. No hop needed repair.

6. The ECO Trial in Run 73 (Run 76)
===================================

The last steps of run 73's `make signoff` are the ECO trial on its block.
`make eco-changes eco-route` wired 26 gates onto spares and routed 77 nets
again in 1,638 s, adding 1,864 um of wire, with the other 43,478 nets kept
identical. `signoff run signoff/lpm_eco.toml` gave `SIGNOFF FAIL lpm_eco
(not signed off): 24 passed; failed: drc, record; open: equiv, frozen,
routing, slack`:

- slack: setup -35.1 ps at func SS, 16 of 24,016 endpoints missing by
  254.5 ps in all, worst u_axi.xfer_addr[3] to u_regs.xfer_rdata[11]
- routing: 5 corner spacing markers on M3 between ECO nets and kept nets
- drc: one M3.S.6 corner-to-corner spacing marker at (142.59, 44.25) um
- frozen: 7 of 17 items, the exceptions naming the tie nets of the change
  on run 66's block rather than spare_rf_low
- equiv: 16 of 11,342 registers undecided
- record: no row of lpm_eco in runs/signoff.csv

Its clocks check passes on this start block. `make eco-timing` then
stopped on a mismatch in its own reading: the slack item's text gives five
digits (0.24698 ns) and the run's figure six (0.246983 ns). With the
comparison held to the item's digits and an open slack check accepted
(commit 7aa8387), it gave on run 73's build (run 76), in ps:

======  ======  ===========  =========  ======  ==========  ========  ======
Mode    Corner  Setup start  Setup ECO  Change  Hold start  Hold ECO  Change
======  ======  ===========  =========  ======  ==========  ========  ======
func    SS      11.7         -35.1      -46.8   10.9        10.4      -0.5
func    TT      247.0        246.8      -0.2    8.5         8.2       -0.3
func    FF      302.0        301.9      -0.1    5.4         5.2       -0.2
shift   SS      5,470.7      5,471.1    +0.4    10.9        10.4      -0.5
shift   TT      5,577.2      5,576.6    -0.6    8.5         8.2       -0.3
shift   FF      5,636.0      5,635.6    -0.4    5.4         5.2       -0.2
======  ======  ===========  =========  ======  ==========  ========  ======

and failed on the ECO's setup slack, as it must. The ECO trial's misses
stand in signoff/pending with these figures.

7. Sign-off at the Records' Commit (Run 77)
===========================================

`signoff run signoff/lpm.toml` on run 73's build with the tree of commit
7aa8387, which holds run 73's runs/signoff.csv, gave `SIGNOFF PASS lpm: 30
passed; not applicable: frozen, antenna, levels, faults` in 907 s on eight
jobs. The record check passed 23 of 23 figures, and the slack, clocks and
rebuilt views were as in run 73.
