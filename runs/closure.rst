.. ------------------------------------------------------------------
.. closure.rst   Runs 30 to 33, the closure rebuild and its sign-off
.. ------------------------------------------------------------------

==========================================================
Runs 30 to 33: Closure Rebuild from Synthesis to Sign-off
==========================================================

The block of runs 19 to 23 left setup, hold, port skew, idle power, the
end-fed grid and one floorplan rule open. Every fix that could be justified
went into one rebuild from synthesis with ``make gds`` (eight threads up to
global route, twelve for both routing stages): the clock enables of the
register file, insert engine and AXI slave (RTL frozen again at b467e36), the
grid fed at the M7 strap ends and resized (run 26), the clock tree without
dummy loads and with early gates delayed (run 28), port registers measured at
each corner against its own mean, repair margins at global route from the
shift that detailed routing caused in run 20 (40 ps setup, 15 ps hold at SS,
TT and FF), and the extraction of the ECO in a session of its own (run 27).

1. Synthesis to Global Route (Run 30)
=====================================

Synthesis gave 37,029 cells and 17,131.9 um2 with the macros, a starting
utilization of 53.0% on the frozen outline. The table below follows the block
through the stages, with run 19's figures for the same stages beside them.

=====================  =================  =================  ===============
Stage                  WNS / hold (ps)    Cells              Area (um2)
                       run 19 -> run 30   run 19 -> run 30   run 19 -> 30
=====================  =================  =================  ===============
placement              +26.3 / -9.2 ->    38,566 -> 38,452   7,208.7 ->
                       +26.4 / -9.2                          7,210.7
clock tree and repair  +20.0 / +9.6 ->    43,109 -> 41,469   7,817.4 ->
                       +19.2 / +9.6                          7,662.9
global route, after    +20.2 / +5.4 ->    43,467 -> 42,857   7,846.1 ->
repair                 +38.2 / +14.2                         7,771.5
=====================  =================  =================  ===============

WNS is core_clk setup at SS and hold the worst at FF. The tree took 1,395
clock buffers and no dummy loads (run 19: 1,379 and 642). The gate step
added 15 buffers ahead of 9 early gates, among them the write-data gates of
all four levels, which were 33 to 65 ps ahead of the mean at SS, and no port
register was more than 40 ps from its clock's mean, so the port step added
none. The cfg_clk tree took 13 root buffers to come within 3.5 ps of core_clk
at the exchange registers. Hold repair at the tree added 1,444 buffers (run
19: 2,370). Global route ended with no overflow, using 2.7% of the M7 and
11.7% of the M5 capacity for signals with the new grid. The flow's IR
estimate of the placed block (``make ir``, every strap-end pin held at the
supply, default activity) gave 4.39% (VDD) and 4.36% (VSS), about 1.7% at
sign-off by the ratio of run 17. Its repair kept 38.2
ps of setup and 14.2 ps of hold and added 1,304 hold buffers.

The clock report of the tree (``make clock-report STAGE=6_cts``, placement
parasitics) gives the register latencies below (ps), midway between early and
late as the port budgets measure them.

======  ========  =====  =====  =====  =====  =====================
Corner  Clock     Min    Mean   Max    Skew   Port registers, worst
======  ========  =====  =====  =====  =====  =====================
SS      core_clk  310.7  344.5  387.3  76.6   -25.1 / +23.2
TT      core_clk  232.8  256.0  286.2  53.4   -19.0 / +16.3
FF      core_clk  187.5  205.7  229.1  41.6   -15.3 / +12.4
SS      cfg_clk   373.0  380.2  383.9  11.0   -7.3 / +3.7
======  ========  =====  =====  =====  =====  =====================

On the routed block of run 24, the last in the build folder, the same report
gave a core_clk skew of 135.3 ps at SS (95 ps at TT, 73 ps at FF), and sign-off
found a port register 53.9 ps ahead of the mean on the block of run 21. The
figures above are on placement parasitics, before routing. The SRAM clock pins are now the
earliest group (31.5 ps ahead of the mean at SS), and the hash registers of
level 4 the latest (19.6 ps behind).

2. Detailed Route (Run 31)
==========================

Detailed route took 5,385 s on twelve threads. It was down to 30 markers after
the seventh pass and cleared the last two near its 64th, ending with no
router marker. On the extracted parasitics, read in the ECO stage before any
change, the block had the slack below (ps), with run 20's figures beside it.

======  ================  ===============
Corner  Setup             Hold
        run 20 -> 31      run 20 -> 31
======  ================  ===============
SS      -1.9 -> +2.8      -8.9 -> -6.9
TT      +152.0 -> +164.9  -7.8 -> -5.2
FF      +221.7 -> +234.6  -7.5 -> -3.0
======  ================  ===============

Detailed routing took 35 ps of setup slack at SS from the global-route figure
(38.2 to 2.8 ps), more than the 22 ps of run 20, and 17 ps of hold at FF
(14.2 to -3.0 ps), more than the 13 ps of run 20. The margins of 40 ps and 15
ps were therefore just enough for setup and short by a few ps for hold, at
one endpoint at SS and TT and two at FF. Extraction also found 41 pins over
the 320 ps slew limit at SS (worst 392.9 ps, at u_probe_l3.s_payload[29]),
all on nets whose global-route estimate had passed.

3. Idle Power on the Routed Netlist (Run 32)
============================================

``make idle-power`` ran on the netlist and extracted parasitics of run 31,
written from the routed database before the ECO stage, since the ECO's new
detailed route was still running. The ECO adds 64 buffers and resizes 40
cells of 42,900, so the figures should move little on the final block. The
lines below are the script's own.

::

    corner run        test      window ns     annotated  total mW  macros mW  cells mW
    SS     sustained  workload  6571-14572       100.0%    37.747     22.551    15.196
    SS     idle       idle      2067-10067       100.0%    24.775     22.551     2.224
    FF     sustained  workload  6571-14572       100.0%    46.454     22.551    23.903
    FF     idle       idle      2067-10067       100.0%    25.261     22.551     2.709

    PASS SS idle: 2.224 mW of standard cells is 14.6% of 15.196 mW sustained, limit 15%
    PASS FF idle: 2.709 mW of standard cells is 11.3% of 23.903 mW sustained, limit 15%

The table below compares the idle power at SS by part with run 18 (mW).

==============================  ============  ============
Part                            Run 18        Run 32
==============================  ============  ============
clock tree above the gates      1.355 (182)   1.162 (181)
flops on ungated clocks         0.566 (580)   0.236 (220)
clock dummy loads               0.272 (639)   none
SRAM clock branches             0.165         0.157
gated flops                     0.269         0.284
other cells and gates           0.396         0.383
all standard cells              3.024         2.224
==============================  ============  ============

The clock enables took 360 flops off the ungated clocks and the tree has no
dummy loads, which together took 0.8 mW. The ratio at SS is 14.6%, within the
limit by 0.4 points. The largest part left is the ungated trunk of the tree
(181 buffers, 1.16 mW at SS). It holds 74 BUFx12 latency buffers that the tree
builder inserted to balance the gated branches, five of which are among the
ten cells with the highest idle power. Smaller buffers there are the next
lever, if the margin at SS must grow.

4. Tests on the Frozen RTL (Run 33)
===================================

``.ci/run`` on a clean clone of commit d3a41a2 (the frozen RTL of b467e36 with
the bench tests of the review) passed in 1,136 s, while detailed routing of run
31 ran beside it. Its sign-off part gave the lines below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 252 s

The bench gave 1000 Mlookups/s and a latency of 22 cycles, coverage 100% of
lines and branches, and the mutants 93.3% of all and 100% of control. The
flow's part placed and stitched the block, and the floorplan check, its 14 bad
inputs, the place check and its 4, and the early sign-off passed.

5. Trial Sign-off of the Routed Block (Run 34)
==============================================

To check the new grid and its pins before the ECO stage finished, the final
stage and the GDS were made from the routed database of run 31 in a scratch
clone of the repository (fill, DEF, netlist and extraction as ``make final``
does them), and ``signoff run signoff/lpm.toml --only
drc,lvs,grid,ir,power,routing -j 2`` ran on it, and all six passed. The lines below are the tool's
own.

::

    PASS  lvs          7 of 7 items passed, 298 s
    PASS  grid         7 of 7 items passed, 413 s
    PASS  routing      7 of 7 items passed, 1196 s
    PASS  power        4 of 4 items passed, 1295 s
    PASS  ir           2 of 2 items passed, 1855 s
    PASS  drc          3 of 3 items passed, 3567 s

Sign-off IR fed the grid at the block's own pins, the two ends of every M7
strap, and gave a worst static drop of 14.0 mV (2.22%) on VDD and 13.9 mV
(2.21%) on VSS at SS, against the specification's 2.5% (ir/VDD.log and the
voltage files of the run). With the earlier grid the same feed gave 5.22% and
5.35% (run 17). The grid was sized for 2.0%, and the model of specification
8.5 and the flow's estimate had given about 2.0% and 1.7%. The figures rest on
the SRAMs' fixed 4 mW each, so they are estimates. The ECO stage adds 64
buffers to this block, which should not move them. Each net draws 102.3 mA,
77.9 mA (VDD) and 77.6 mA (VSS) of it through the north pins, and no pin
carries more than 1.49 mA (the IR report of ``make reports``, excerpt in
runs/ir_run34.txt).
