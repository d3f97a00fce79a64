.. ------------------------------------------------------------------
.. signoff_full.rst   Run 16, first complete sign-off run
.. ------------------------------------------------------------------

========================================
Run 16: First Complete Sign-off Run
========================================

``signoff run signoff/lpm.toml -j 8`` ran on the routed block of run 13
(commit b694d79, whose flow and design files are those of 87b24b5) and
finished every check in 2,582 s. The verdict is FAIL: 24 checks pass, rtl,
clocks and record fail, and slack and electrical are open under their
pending rows. The lines are the tool's own, shortened where marked.

::

    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  placement    4 of 4 items passed, 228 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 249 s
    OPEN  electrical   10 of 13 items passed, 250 s
            fail slew/func/SS: 14 pins over; worst _47878_/B1 0.3612 ns
              (at most 0.32)
            fail port_buffers: 7 ports meet logic with no buffer or pad
              between: req_valid, s_axi_arvalid, s_axi_awvalid, ...
    PASS  grid         7 of 7 items passed, 255 s
    OPEN  slack        29 of 36 items passed, 260 s
            fail setup/func/SS: -0.023538 ns (at least 0),
              u_axi.xfer_addr[7]$_DFFE_PP_/QN to
              u_regs.xfer_rdata[18]$_SDFF_PP0_/D; 10 of 24020 endpoints miss
            fail hold/func/SS: -0.030978 ns (at least 0), scan_in[6] to
              u_stash_l4.g_entry[10].entry_data[32]$_DFF_P_/SI
            fail hold/func/FF: -0.019517 ns (at least 0), scan_in[6] to
              u_stash_l4.g_entry[10].entry_data[32]$_DFF_P_/SI
    PASS  crossings    2 of 2 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  macros       7 of 7 items passed, 434 s
    PASS  coverage     3 of 3 items passed, 581 s
    PASS  exceptions   3 of 3 items passed, 663 s
    FAIL  clocks       15 of 16 items passed, 664 s
            fail port_skew/func/SS/core_clk: 0.054853 ns (at most 0.05),
              u_probe_l4.s_word1[25]$_DFF_P_/CLK at 0.318, mean 0.3728;
              2 of 133 port registers over
    PASS  constrained  19 of 19 items passed, 664 s
    PASS  sdc          21 of 21 items passed, 664 s
    PASS  bench        16 of 16 items passed, 670 s
    PASS  routing      7 of 7 items passed, 805 s
    PASS  power        4 of 4 items passed, 807 s
    PASS  ir           2 of 2 items passed, 1116 s
    PASS  gatesim      24 of 24 items passed, 1243 s
    PASS  drc          3 of 3 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 1529 s
    FAIL  rtl          5 of 6 items passed, 2569 s
            fail registers: 413 of 11432 registers' next states differ from
              the RTL: u_insert.g_path[0].path_step[0], ...
            note: 5 registers of the RTL have no partner: u_insert.state[2],
              u_insert.state[1], u_insert.state[0], u_insert.after_write[0],
              u_insert.state[3]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lpm: run once with
              --record, and commit it
    SIGNOFF FAIL lpm (not signed off): 24 passed; failed: rtl, clocks,
      record; open: slack, electrical

The figures of the run include die_area_um2 = 35578, core_area_um2 = 32349,
power_mw = 65.244 (SS, the bench's workload; an estimate, since the SRAM's
power is the fixed 4 mW that the limits give), setup_slack_ns = -0.023538 and
hold_slack_ns = -0.030978. The IR check passes with the whole M7 straps as
supply pins; the strap currents from its ir/NET.current.csv, 103.6 mA a net,
are in the integration notes.

1. Diagnosis
============

rtl
    Every point that is not proved lies in the insert engine. Yosys had
    extracted and recoded four state machines (``u_insert.state``,
    ``phase``, ``after_write`` and ``rq_source``), so their registers have
    no partner in the RTL, and the 160 path-step registers and 253 others
    that depend on them cannot be matched. The bench passes on the same
    netlist (gatesim), and equiv proves it equal to the synthesized one, so
    the netlist is the recoded RTL rather than a wrong one. The fix is
    synthesis with ``-nofsm``, which keeps each state register as written.

clocks
    The last flop of two scan chains, in the level-4 capture registers,
    is clocked 54.9 ps before the mean core_clk arrival, against 50 ps.
    The tree placed them on a short branch. A buffer ahead of such a
    register's clock pin adds about 17 ps.

slack, hold
    The flow read its SDC before any parasitics, so its port budgets
    counted from another register than sign-off's: the flow saw -16.8 ps
    at SS on the scan_in[6] path, sign-off -31.0 ps. Read after the
    parasitics, the flow gives -31.3 ps, within 0.3 ps of sign-off.

slack, setup
    The cfg-to-core read path into ``u_regs.xfer_rdata`` lost 30 ps from
    global route to extraction. A repair on the extracted parasitics met
    it with 25 threshold-voltage swaps and two upsized gates (+10.2 ps).

electrical
    Timing repair removes buffers on its paths, the input buffers among
    them, so seven inputs were left driving logic directly.

2. Fixes Taken Into the Flow
============================

The table below gives each change and the stage it touches. Together they
need a new run from synthesis, so the block was built again (runs 17 to 20).

=======================================================  ====================
Change                                                   Stage
=======================================================  ====================
synthesis with ``-nofsm``                                synthesis
outline fixed at 213.948 x 151.2 um (RTL freeze)         floorplan
buffer ahead of port registers clocked 40 ps early       clock tree, ECO
SDC read after the first parasitic estimate              global route, ECO,
                                                         final
input buffers after timing repair                        global route, ECO
setup margin 20 ps and hold margin 10 ps                 global route
repair on extracted parasitics at SS, TT and FF          ECO (new stage)
=======================================================  ====================

3. Not Checked Here
===================

A first ECO on run 13's block, which kept the wires of unchanged nets, was
stopped: the router took every net's guide again and its marker count rose
to 1.9 million at 80% of the first pass. The ECO stage therefore removes
every signal wire and routes the block again whenever a cell is added or
resized. No figure of that stopped run is used.
