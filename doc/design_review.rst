.. ------------------------------------------------------------------
.. design_review.rst   Review findings and their coverage
.. ------------------------------------------------------------------

===========================
Gahnite-LPM Design Review
===========================

1. Scope
========

The implementation plan was reviewed against the requirements by working
concrete cases through it: ordinary operation, limits, errors and mode changes,
and the area, timing and power budgets. Each finding below has the failing
case, its severity, the fix taken into the specification or the reason for
none, and the test or run that covers it. A row stays open until that test or
run passes on the current design. The status below is that of the bench runs
of ``signoff run signoff/lpm.toml --only lock,design,bench``, of the complete
sign-off runs of the runs table (run 16 on the first routed block and run 22 on
the rebuilt one), of the sign-off IR run with the grid fed at the strap ends
(run 17), of the idle-power script (run 18, and run 32 on the block rebuilt
for closure), of the bench, coverage and mutants on the frozen RTL of
commit b467e36 (run 33), and of ``make signoff`` on the signed-off block of release 1.0,
which ran the complete sign-off and the project's scripts (run 38).

The clock enables of the register file, the insert engine and the AXI slave
were reviewed in the same way against specification 6.2, 6.3 and 7.1: a reset
of each domain alone while the engine is busy or an access is in its exchange,
the first access after each reset, a register written at the edge at which its
gate closes, and scan shift through the gated flops. The RTL behaves as
specified in every case, in the bench runs of ``signoff run signoff/lpm.toml
--only lock,design,bench,coverage,mutants`` on that RTL. The bench tests
``core_reset_sweep``, ``cfg_reset_sweep``, ``clear_edges`` and
``count_edges`` run after ``core_reset``, ``cfg_reset``, ``reset_first`` and
``ecc`` in the same runs, because the bench is limited to twelve runs. Scan
shift was judged from the RTL and the synthesized netlist, since the shift
simulation needs a routed netlist and was not run. R17 and R18 are faults of
the specification text.

2. Findings
===========

The findings are listed in the table below. The test names are bench runs
(``test=NAME``), sign-off checks (``signoff NAME``) and the project's own
scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A lookup that stops reading at level 2 leaves the level 3 and 4
       registers unclocked, so its tag and best match arrive stale; an
       insert in the idle level 3 slot can match the passing lookup's stale
       key and give a false deeper hit.
     - high
     - Every stage carries ``busy`` (payload clocked) and ``reading``
       (capture, ECC and compare clocked, match used). Specification 4.2.
     - ``test=random`` runs: lookups ending at each level mixed with inserts
       at deeper levels, against the model.
     - closed
   * - R2
     - Slot 0 of a word holds a double error; an insert into slot 1
       re-encodes the whole word and slot 0 then hits with a corrupted next
       hop. A double-error victim moves, corrupted, into the stash.
     - high
     - The writer gets the raw word and the error flags; an uncorrectable
       neighbour is written back raw and is never a victim.
       Specification 5.1 and 5.2.
     - ``test=ecc``: raw-write a double error, insert into the other slot,
       look up both keys (miss and counted; hit).
     - closed
   * - R3
     - Stash and matrix registers clocked only on their write enables never
       see the synchronous reset: after a core reset in traffic a stash entry
       still hits.
     - high
     - Every clock-gate enable includes its domain's logic reset.
       Specification 6.2 and 7.1.
     - ``test=core_reset`` (stash hit before, miss after); ``signoff
       gatesim`` from random and all-ones starts; the four-state reset run.
     - closed (test=core_reset, the four-state run and ``signoff gatesim``
       pass, run 22)
   * - R4
     - A stashed key still hits after CLEAR; CLEAR queued behind a starved
       kick chain never runs; a lookup sampled just before CLEAR hits level 1
       of the old table and level 2 of the new one.
     - high
     - CLEAR aborts the running command, invalidates stash, carry and kick
       path at its first edge, takes every slot, and forces a miss on every
       lookup in flight or sampled until it ends. Specification 5.6.
     - ``test=clear``: CLEAR with stashed entries, during a chain under
       load, with lookups in flight across its first edge.
     - closed
   * - R5
     - With core_rst_n low and cfg_clk running, the slave accepts AXI
       transfers while the logic behind it is in reset; a one-cycle core
       reset can fall between cfg_clk edges.
     - medium
     - The three readies are low while the core reset request or the core
       reset is seen, and resets last at least two cfg_clk cycles.
       Specification 6.2 (see also R14 and R16).
     - ``test=core_reset`` and ``test=reset_first``.
     - closed
   * - R6
     - After a bulk load fills the stash and 900 entries are deleted, an
       insert that one kick would place fails with TABLE_FULL.
     - medium
     - Chains run whether or not a stash entry is free and record their
       path; with the stash full the path is first searched with reads only
       (R15). Every delete drains the stash. Specification 5.2 and 5.3.
     - ``test=fill``: stash full, most entries deleted, one- and two-kick
       inserts succeed, an unplaceable key gives TABLE_FULL with the table
       unchanged by raw reads.
     - closed
   * - R7
     - 16 um channels less 2 um halos give 12 um rows, which get no tap.
     - high
     - Channels at least 20 um; outermost macros flush with the core
       edges. Specification 8.2.
     - Floorplan check script (channel width, taps in channel rows);
       ``signoff run --early`` tap rule.
     - closed
   * - R8
     - A grid sized to 2.0% at TT reads about 2.47% at SS.
     - high
     - Power and IR are judged at SS by the specification's limits; the
       grid is sized to 2.0% there. Specification 8.5.
     - ``signoff ir`` at SS; idle-power script at SS and FF.
     - closed (``signoff ir`` at SS from the strap-end pins, 2.22% on VDD
       and 2.21% on VSS; idle-power script 14.6% at SS and 11.2% at FF; both
       on the signed-off block, run 38)
   * - R9
     - Hold buffers, scan repair and the clock tree add several thousand
       cells after synthesis, while a stash step is about 540 cells.
     - medium
     - STASH_DEPTH is set from placed cells plus a stated allowance.
       Specification 9. The stash depth is the named area parameter, so
       setting it is not padding.
     - Cell counts at synthesis, placement, clock tree and route in the
       runs table.
     - closed
   * - R10
     - The result port has 40 pins, not 41.
     - low
     - 40 east pins, 244 in all. Interface 2.1.
     - Floorplan check script (pin edges).
     - closed
   * - R11
     - With no layer above M7, a top level that joins the M7 straps only at
       the north and south edges sees about 4% drop with the planned strap
       widths, while sign-off, feeding each whole M7 pin, passes.
     - high (taken in part)
     - The M7 straps over their whole length are the supply pins; the
       integration notes give each strap's current so the top level budgets
       its own drop. Edge-only feeding would need about 40% of M5 and M7.
       Specification 8.5.
     - ``signoff ir``; integration notes with the current of each strap.
     - closed (``signoff ir`` passes, 0.74%, run 22; the notes give each
       strap's current from that run)
   * - R12
     - An insert of a key that is present is undefined. Adding 10.1/16
       under an existing 10/8 entry needs child_valid set in the level-1
       entry; a second insert can take a free slot and leave two valid
       entries with one key, and delete-then-insert makes 10/8 miss while
       the insert waits for idle slots.
     - high
     - INSERT is insert-or-replace: the key is searched in both buckets and
       the stash first and, when found, overwritten in place at one edge
       (result REPLACED). Specification 5.2, interface 5.1.
     - ``test=race`` (lookups switch from old to new entry once, never
       back); ``test=random`` runs.
     - closed
   * - R13
     - The product has no M8, so the top level can join the vertical M7
       straps only at their north and south ends. The SRAMs alone draw
       51 mA; along a block about 160 um high in at most 20% of the M7
       tracks, the drop in silicon exceeds what sign-off shows with the
       whole strap as a supply pin.
     - high
     - The block's supply pins are now 2 um at both ends of every M7 strap,
       which run to the north and south edges, and the grid was resized for
       that feed: M7 straps every 2.7 um and M5 straps of 0.408 um, sized for
       2.0% (specification 8.5, run 26). With the earlier grid, sign-off IR
       fed at the strap ends gave 5.22% (VDD) and 5.35% (VSS), run 17.
     - ``signoff ir`` from the block's own pins, which are the strap ends.
     - closed (sign-off IR from the strap-end pins gives 2.22% on VDD and
       2.21% on VSS on the signed-off block, run 38)
   * - R14
     - Software writes the operands and then INSERT, and a core reset comes
       before the register file takes the command. The reset clears the
       operands, and a slave that holds the access across the reset presents
       INSERT with reset operands, which writes an entry nobody asked for
       into the new table.
     - high
     - When the slave sees the core reset request, it withdraws every access
       the register file has not performed and answers it with SLVERR. The
       register file performs nothing while it sees the request or the
       reset. Specification 6.2 and 6.3, interface 6.2.
     - ``test=core_reset``: an INSERT and a RAW_WRITE held across the reset
       get SLVERR and leave no trace in the table.
     - closed
   * - R15
     - With the stash full, a kick chain that ends in TABLE_FULL has written
       the new key over its first victim, so lookups of that key hit from the
       first kick until the chain is undone, which under load can take very
       long.
     - high
     - With the stash full, the chain is first searched with reads only and
       never revisits a slot; it is written only when the search ends in a
       free slot, so a failed insert writes nothing. Specification 5.2.
     - ``test=fill`` (TABLE_FULL under traffic, no lookup of the key hits);
       ``test=race``.
     - closed
   * - R16
     - The AXI readies are register outputs that first see the registered
       reset one cfg_clk edge after it rises, so a transfer is accepted at an
       edge at which the logic behind the slave is already in reset.
     - medium
     - The first registered reset of each domain only lowers the readies;
       the logic is reset one cfg_clk cycle later and the readies rise after
       it has left reset. Specification 6.2.
     - ``test=core_reset``, ``test=cfg_reset`` and ``test=reset_first``
       (no transfer accepted at an edge that sees the logic in reset).
     - closed
   * - R17
     - Specification 7.1 names only the stage flags and the reset registers
       as ungated and puts the stash entries and carry register behind their
       write enables. The synthesized netlist has 220 flops on ungated clocks:
       5 reset registers, 62 stage flags (busy, reading, cleared), 85 other
       per-stage flags (SRAM enables, maintenance and read flags, E-stage
       error flags and rsp_valid) and the 68 stash and carry valid bits, whose
       data flops alone are gated. The idle-power budget cannot be traced to
       the table.
     - low
     - List every ungated group in the 7.1 table with its flop count, or put
       the valid bits of each level behind one gate whose enable is that
       level's stash update, the clear start and the core reset.
     - ``make synth`` netlist with the clock of every flop traced; the
       idle-power script on a routed netlist.
     - closed (specification 7.1 lists every ungated group with its count)
   * - R18
     - Specification 7.1 argues that a response, a withdrawal or req of the
       AXI slave falls before its channel is released. s_axi_bvalid,
       s_axi_rvalid and the withdrawal flags fall at the release edge itself,
       where the slave's gate is open only because the channel's ready is
       still low. The conclusion holds, but its premise is false as written,
       and the comment above the slave's enable repeats it.
     - low
     - State that each falls no later than the edge at which its channel is
       released, and that the ready is low at that edge, in the
       specification and in the slave's comment.
     - Specification text; ``test=random`` runs and
       ``test=cfg_reset,cfg_reset_sweep`` take responses at the release edge
       on the RTL.
     - closed in the specification (7.1); the comment in the frozen RTL
       keeps the old wording
   * - R19
     - The sign-off configuration gives every scan input 0.4 ns in func
       mode, while the constraints give the cfg_clk chain's input and output
       800 ps, 40% of cfg_clk's period. The sign-off check passes, since
       800 ps lies above the floor it sets, but the two documents disagree.
     - low
     - Both state the budget as 40% of the chain clock's period; the
       configuration now uses input_pct and output_pct (integration notes
       section 5).
     - ``signoff`` timing and sdc checks in func mode.
     - closed in the configuration; checked by the sign-off runs of
       release 1.1
   * - R20
     - The routed timing report of release 1.0 shows no figure for the
       scan inputs and the AXI4-Lite outputs in shift mode. With scan_en
       held high at the port, OpenSTA turns every clock gate into one that
       passes only the falling edge, so the registers behind the gates go
       untimed in shift mode (19,972 unconstrained endpoints on the final
       block), and the report printed a dash.
     - medium
     - The shift-mode constraints hold scan_en high at the scan flops' SE
       pins instead of the port, so sign-off, the reports and the hand-off
       view lpm_shift.sdc time every chain hop. The report fails on any
       constrained port without a figure, unless the timer gives a reason,
       and on any scan input that is not a timed endpoint in shift mode; the
       views check fails on a shift SDC that holds the port (integration
       notes 6.4 and 6.5).
     - ``signoff`` slack in shift mode; ``make reports`` and its bad inputs,
       one gate's test enable held high in func mode and scan_en held at the
       port in shift mode; ``make views-bad``.
     - closed (run 73's block passed its own ``signoff run``, SIGNOFF PASS
       lpm, with these constraints, shift-mode hold
       +10.9 / +8.5 / +5.4 ps at SS / TT / FF; 11,342 of 11,342 scan inputs
       timed, worst chain hop +8.5 ps at FF, run 75)
   * - R21
     - Detailed routing of the release 1.1 block (run 49) left one M3
       spacing marker of 14 nm between a supply via stack and a via on the
       SE pin of a scan flop. That pin runs on M2 beside the rail, and the
       stacks overlap 3,100 of the 11,342 such pins, so any via onto the
       pin under a stack breaks the rule. The router cleared every other
       case and left this one through its last 26 iterations.
     - medium
     - The route stage routes again every signal net within a window around
       each marker, with the nets of pins that the router then finds
       without access, and fails on a marker left (specification 8.7).
     - The reroute on run 49's routed block (run 52), ``make
       route-fix-bad``, and the sign-off routing check of each build.
     - closed (run 54: the reroute cleared the marker of the same route,
       and sign-off's routing check passes)
   * - S1
     - Spare flops against the clock tree and the scan chains. A
       dont_touch spare flop stops the tree builder, chain stitching takes
       every scan flop into the chains, and the chain check fails on a scan
       flop outside a chain.
     - medium
     - Spares are created after global placement. Every spare but the
       flops is dont_touch, and the flops stay free. Stitching, the chain
       check and the scan shift's full-scan count leave out ``spare_*`` by
       name (specification 11). No ``[[allow]]`` entry covers spares.
     - ``make spares`` and its bad inputs on every database from placement
       on, ``signoff run --early`` on the first placed database (run 58),
       and the sign-off structure check of run 68.
     - closed (run 68: spare report and structure pass; scan shift passes on
       run 66's block with the spares counted apart)
   * - S2
     - Spare power against the idle margin, and the area goal.
     - high
     - The spare flops join the gated clock net with the most registers
       near them, and the spares' power is held to 50 uW at SS. The area
       goal is split into cells other than spares and all cells.
     - ``make idle-power`` on the first routed block with spares (run 66)
       and on the blocks of record (runs 68 and 73).
     - open (spares 28.4 uW in workload and 3.9 uW idle at SS, area 7,806.5
       and 7,854.1 um2, but the workload power of all standard cells is
       15.150 mW against 15.110 mW, run 73)
   * - S3
     - The ECC_LOCATION change needs more than a few gates as the RTL
       stood, since one clock gate clocked the error count and the
       location together.
     - high
     - The location and its valid bit have a clock gate of their own
       (specification 7.1), the planned change is synthesized and the
       group beside the register file is sized from it (specification 11).
     - Sign-off's equivalence and the locked bench on the release 1.2 RTL
       (run 68), and the synthesis of the patched register file with its
       cells against the spares in reach.
     - closed (run 68: equiv and bench pass)
   * - S4
     - No legal timing repair in a metal-only change, and an incremental
       route that may not converge.
     - high
     - Groups carry buffers and a delay cell. The ECO routes the changed
       nets with every other net held as special wiring in a scratch
       session and splices the new wiring back, and puts spare buffers on
       long nets.
     - The ECO's own sign-off on a routed release 1.2 block (runs 67 and
       69).
     - open (run 69: frozen passes, setup -14.6 ps at SS on three paths,
       nine corner spacing markers)
   * - S5
     - The ECO's start database is a rebuild that may differ from the
       release block.
     - high
     - Every stage's thread count is pinned in the Makefile, and a
       fingerprint of the base layers is committed with the release. The
       ECO stops when its start differs from it.
     - ``make fingerprint-check`` on the rebuilt block (run 68, passed) and
       on a placed copy with one spare moved a site against that copy's own
       fingerprint (refused, ``make eco-apply-bad``).
     - open (tool versions recorded in runs/tool_versions.txt; no release
       is yet made with them)
