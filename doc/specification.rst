.. ------------------------------------------------------------------
.. specification.rst   Gahnite-LPM block specification
.. ------------------------------------------------------------------

==========================================
Gahnite-LPM Longest-Prefix-Match Engine
==========================================

1. Design
=========

Gahnite-LPM is the IPv4 longest-prefix-match engine of one ingress pipeline
of a data-center switch. It accepts one lookup per core_clk cycle and returns
each result exactly 22 cycles later. It is closed at 1.0 GHz at the SS corner
(0.63 V, 100 C) of ASAP7 with the metal stack reduced to M1 to M7. The block is
one flat level named ``lpm`` with eight ``fakeram_256x128`` SRAMs. At
STASH_DEPTH 16, the top of its range, it has about 43,000 placed standard
cells (42,654 on the block of run 49, of them 2,170 hold buffers; 48,760 on
the signed-off block of release 1.0), against the requirements' figure of
about 50,000. Cells added only to reach
that count would do no work and would cost leakage and room in the fixed
outline, so none are added (section 9).

The route table is a stride-8 multibit trie held in cuckoo hash tables. A
lookup key is a 12-bit VRF followed by the 32-bit IPv4 destination. Trie level
L (1 to 4) is keyed by the parent node ID (12 bits) and address byte L of the
destination. The parent of level 1 is the VRF. A matching entry gives the child
node ID that keys level L+1, and may carry a next hop. The deepest match that
carries a next hop is the result. Prefix expansion is done by the control
plane, which places every prefix of length 8(L-1)+1 to 8L at level L, so a
deeper match always wins. A /0 route is expanded into the 256 level-1 entries
of its VRF.

The interface (ports, registers, commands and the order of events at each
shared resource) is given in the interface specification. This document gives
the structure, the algorithms and the physical plan.

1.1 Units
---------

The units below are one SystemVerilog module each.

================  ==========  ==========================================================
Module            Clock       Content
================  ==========  ==========================================================
lpm               both        top level, structural
lpm_request       core_clk    port capture, core reset register, drop during reset
lpm_hash          core_clk    two 8x20 GF(2) matrix products per level
lpm_probe         core_clk    read capture, 4 SEC-DED decoders, key compare, select,
                              best-match carry (one per level)
lpm_stash         core_clk    STASH_DEPTH entries and the carry register (one per level)
lpm_insert        core_clk    command control: insert, delete, raw access, clear,
                              kick search and chain, stash drain
lpm_level_write   core_clk    write word and SEC-DED encoder (one per level)
lpm_result        core_clk    result registers beside the east pins
lpm_regs          core_clk    register file, counters, hash matrices
lpm_axi           cfg_clk     AXI4-Lite slave, cfg reset register
lpm_sram          core_clk    wrapper of fakeram_256x128, test hold of ce and we
lpm_clock_gate    either      wrapper of the kit's integrated clock gate
================  ==========  ==========================================================

1.2 Parameters
--------------

The parameters below are fixed at synthesis.

============  =======  =================================================
Parameter     Value    Meaning
============  =======  =================================================
STASH_DEPTH   16       stash entries per level (accepted range 4 to 16)
KICK_DEPTH    16       kick path entries, the largest KICK_LIMIT
LATENCY       22       core_clk cycles from request to result
============  =======  =================================================

STASH_DEPTH is the area parameter of the block. Its value is set from the cell
counts of section 9.

2. Route Table
==============

2.1 Banks
---------

Each level has two single-port banks, bank 0 and bank 1, each one
``fakeram_256x128`` with 256 words of 128 bits. A word holds two 64-bit
entries: slot 0 in bits 63:0 and slot 1 in bits 127:64. A level holds 1,024
entries and the table 4,096. An insert can end in TABLE_FULL before a level is
full, and no occupancy is guaranteed. The macro has no write mask, so every
entry write is a read-modify-write of the whole word.

2.2 Entry Format
----------------

An entry holds 57 data bits and 7 check bits. The data fields are given below,
with bit positions in the 64-bit entry.

============  =======  ===================================================
Field         Bits     Meaning
============  =======  ===================================================
prefix_len    5:0      prefix length before expansion, 0 to 32
next_hop      21:6     result of this prefix
nh_valid      22       next_hop and prefix_len are valid
child         34:23    node ID at level L+1
child_valid   35       a deeper level continues from child
stride        43:36    address byte of this level
parent        55:44    parent node ID (VRF at level 1)
valid         56       entry in use
check         63:57    SEC-DED check bits over bits 56:0
============  =======  ===================================================

An entry of all zeros is a correctly encoded invalid entry. The key of an entry
is {parent, stride}, 20 bits.

2.3 SEC-DED Code
----------------

The code is an extended Hamming (64,57) code. The 57 data bits d[56:0] take
the Hamming positions 3 to 63 that are not powers of two, in increasing order:
d[0] at position 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9, and so on up to
d[56] at position 63. Check bit c[i] (i = 0 to 5) is the XOR of the data bits
whose position has bit i set. Check bit c[6] is the XOR of all 57 data bits and
c[5:0]. The entry stores c[5:0] in bits 62:57 and c[6] in bit 63.

The decoder recomputes the six check bits and forms the syndrome s[5:0] (stored
check bits XOR recomputed ones) and the overall parity p (XOR of all 64 bits).

=============  =============  ==========================================
s              p              Outcome
=============  =============  ==========================================
0              0              no error
any            1              single error, corrected; when s is a data
                              position, that data bit is inverted,
                              otherwise a check bit was in error
non-zero       0              uncorrectable (double) error
=============  =============  ==========================================

A corrected entry is used as corrected. An uncorrectable entry never matches a
key, is never taken as free, and is never chosen as a victim. It keeps its slot
until a raw write or a clear replaces it.

3. Hash
=======

Each level has two matrices, one per bank, each of 8 rows of 20 bits. The
20-bit hash key is {parent[11:0], stride[7:0]}, with parent[11] in bit 19 and
stride[0] in bit 0. Bit r of the bank's word address is the XOR of the key bits
selected by row r (the parity of row r AND key). The rows are registers of the
register file (interface specification, section 4.4).

The reset rows below are the same at every level. With them, the 256 keys of
one parent fall into 256 different words of each bank, and the two banks use
different mixes of the parent bits.

=====  ==========  ==========
Row    Bank 0      Bank 1
=====  ==========  ==========
0      0x10101     0x48010
1      0x20202     0x84020
2      0x40404     0x12040
3      0x80808     0x21080
4      0x11010     0x40801
5      0x22020     0x80402
6      0x44040     0x10204
7      0x88080     0x20108
=====  ==========  ==========

In this document H0(K) and H1(K) are the bank 0 and bank 1 word addresses of
key K at the level in question. The bucket of K in bank b is word Hb(K).

4. Lookup Pipeline
==================

4.1 Stages
----------

A request sampled at core_clk edge n is held in the request registers from n.
Each level then takes five stages. The table below gives the edge at which each
stage's registers of level L are written.

=====  ============  =====================================================
Stage  Edge          Work
=====  ============  =====================================================
H      n+5L-4        hash of {node, address byte L} into the two 8-bit
                     bank address registers
A      n+5L-3        the address drives the SRAM pins and the banks
                     sample it; the stash and carry register are compared
                     with the key in the same cycle and only the matching
                     entry is registered
S      n+5L-2        SRAM read data captured in flops beside the pins
E      n+5L-1        SEC-DED correction of the 4 entries, error flags
C      n+5L          key compare and select, best match, child node ID
=====  ============  =====================================================

The node of level 1 is the VRF from the request registers. The node of level
L+1 is the child of the entry selected at level L. Level 4's C registers are
written at n+20, the result registers at n+21, and the receiver samples
rsp_valid at n+22. The latency is therefore 22 cycles, one less than the
specification's limit of 23.

The address byte of level L is bits 31-8(L-1) down to 24-8(L-1) of the
destination: bits 31:24 at level 1 and bits 7:0 at level 4.

4.2 Stage Flags
---------------

Each stage carries three flags with the lookup:

- ``busy``: a lookup is in flight. Its tag, remaining address bytes and best
  match move on every cycle until the result leaves.
- ``reading``: the lookup still probes this level. It is cleared when the
  lookup misses at a level or its selected entry has child_valid = 0. A lookup
  that is not reading drives no SRAM access (ce_in low) at the deeper levels,
  leaves their slots idle for table maintenance, and ignores their compare
  results.
- ``cleared``: the lookup overlapped a clear and returns a miss (section 5.6).

Payload registers are clocked when ``busy`` is set. Capture, ECC and compare
registers are clocked when ``reading`` is set or the slot carries a maintenance
access.

4.3 Match and Select
--------------------

At level L an entry matches when it is valid, is not uncorrectable, and its
parent and stride equal the lookup's node and address byte L. The candidates
are the four bank entries, the stash entries and the carry register. Only one
can match unless raw writes or a hash change have made duplicates. With several
matches, the first in this order is selected: bank 0 slot 0, bank 0 slot 1,
bank 1 slot 0, bank 1 slot 1, stash entries by index, carry register.

When the selected entry has nh_valid = 1, the best match becomes {hit,
next_hop, prefix_len} of that entry. Otherwise the best match is unchanged.
When the selected entry has child_valid = 1, the lookup goes on to level L+1
with node = child; otherwise, and on a miss, it stops reading. At level 4
child_valid is ignored.

4.4 Result
----------

The result registers take the best match at n+21: rsp_hit is 1 when a best
match exists and the lookup is not cleared. On a miss rsp_next_hop and
rsp_prefix_len are 0. rsp_tag is the request's tag. While rsp_valid is 0, the
other rsp outputs hold the last result (all zero after core reset).

4.5 Table Consistency
---------------------

A lookup sees the banks, the stash and the carry register of a level as they
are before the edge at which that level samples its read address (the A edge,
n+5L-3). A bank write at edge w, and any stash or carry update that goes with
it, take effect together at w. A lookup whose A edge at that level is later
than w sees the new state; one whose A edge is earlier sees the old state. An
access slot belongs either to one lookup or to one maintenance access, so a
lookup's A edge is never a write edge of its level.

An entry being moved is therefore always visible in a bank, the stash or the
carry register, and a lookup never misses an installed key during a kick
search, a kick chain or a stash drain. Consistency across levels (children
installed before the parent's child pointer) is the control plane's job.

5. Table Maintenance
====================

5.1 Access Slots
----------------

The insert engine (lpm_insert) makes every bank access of a command through
the level's own probe pipeline, in idle slots only. A slot is idle at level L
when no reading lookup is in that level's A stage. The engine claims it one
cycle ahead, when the H registers are written. A claimed slot carries one
maintenance access:

- a key read: both banks are read at H0(K) and H1(K), and the probe returns the
  four corrected entries, their raw 64 bits, the error flags, and the match
  with key K in the banks, the stash and the carry register;
- an address read: one word of one bank (raw read);
- a write: one word of one bank.

A clear takes every slot of every level (section 5.6). Under sustained full
load there is no idle slot at a level that every lookup reads, and a command
waits (STATUS.waiting).

Each entry write is a read-modify-write: the word is read by the command's
read just before the write, and no other writer can change it in between.
RAW_WRITE writes its word with no read. The slot that is not replaced is
written back as read: re-encoded after correction when it was correct or
corrected, and as its raw 64 bits when it was uncorrectable. A
read-modify-write therefore never turns an entry with one or two flipped bits
into a valid entry with other data.

Each access takes one idle slot of the command's level. The table below gives
the most accesses of each command.

=========  ===================  ================================================
Command    Accesses at most     Content
=========  ===================  ================================================
INSERT     3 x KICK_LIMIT + 3   the key read, the reads of the search, the key
                                read after the search, a write and a read for
                                each kick, and the last write
DELETE     2 x STASH_DEPTH + 2  the key read, the write that removes the entry,
                                and a key read and a write for each stash entry
                                drained
RAW_READ   1                    the address read
RAW_WRITE  1                    the write
=========  ===================  ================================================

A free slot is an entry with valid = 0 that is not uncorrectable. Free slots
are searched in the order bank 0 slot 0, bank 0 slot 1, bank 1 slot 0, bank 1
slot 1.

5.2 Insert
----------

An insert of key K at level L writes the entry {valid = 1, K, child_valid,
child, nh_valid, next_hop, prefix_len} given in the registers. Insert is
insert-or-replace.

1. Search: a key read of K. When K matches a bank entry, that entry is
   overwritten in place at one write edge (result REPLACED). When it matches a
   stash entry, that stash entry is overwritten at one edge (REPLACED). With
   several matches, the first in the order of section 4.3.
2. Place: when one of K's two buckets has a free slot, the first free slot
   takes the entry (INSERTED, 0 kicks).
3. Kick chain: otherwise the entry E = K is pushed into bank 0 at word a =
   H0(K), and kick steps j = 1, 2, ... follow in bank cb (starting at 0):

   a. The victim slot in word (cb, a) is slot (j-1) mod 2, or the other slot
      when that one is uncorrectable. When both are uncorrectable the chain
      ends here (step d).
   b. E is written into the victim slot, and the victim V moves into the carry
      register, at the same edge. The step is recorded in the kick path as
      (cb, a, slot).
   c. A key read of V. When V's bucket in the other bank, word H(1-cb)(V), has
      a free slot, V is written there and the carry register is emptied at the
      same edge (INSERTED, j kicks). Otherwise, when j < KICK_LIMIT, the next
      step follows with E = V, cb = 1 - cb and a = H(cb)(V).
   d. The chain ends. The carried entry (or K when no kick was made) goes
      into the lowest free stash entry and the carry register is emptied at
      the same edge (STASHED).

When the stash is full at the start of step 3, the chain is first searched
with reads only. The search makes the same steps a to c with nothing written
and the carry register unchanged, and it also ends when a step's victim slot
is one already recorded. When the search ends in a free slot (step c), the
chain of step 3 is then run, and it takes exactly the recorded path, because
no slot of the path has been visited twice. When the search ends in any other
way, the command ends with TABLE_FULL and nothing written. An insert that
fails therefore never changes a lookup result.

KICK_LIMIT (CONTROL register, 1 to 16, reset 16) is sampled when the command
starts. STATUS.kicks gives the kicks of the last insert: the number of kick
writes of step b. For TABLE_FULL it is the number of steps the search
recorded: KICK_LIMIT when the search reached the limit, and j-1 when it ended
at step j on a repeated or uncorrectable victim slot. A search that ends in a
free slot is followed by one more key read of K before the chain is written.

5.3 Delete and Stash Drain
--------------------------

A delete of key K is a key read. When K matches a bank entry, the entry is
written as all zeros (DELETED). When it matches a stash entry, that stash entry
is invalidated (DELETED). With several matches, the first in the order of
section 4.3. Otherwise the result is NOT_FOUND.

After a delete that removed an entry, the engine drains the stash of that
level before the command completes. Each valid stash entry S, in index order,
gets one key read of S. When one of S's buckets has a free slot, S is written
into the first free slot and the stash entry is invalidated at the same edge.
The drain makes no kicks.

5.4 Raw Access
--------------

RAW_READ reads one word of one bank into RAW_DATA, unchanged (check bits
included, no correction). RAW_WRITE writes RAW_DATA into one word unchanged.
Both are for test and error injection, and neither touches the stash.

5.5 Error Counting
------------------

Every read of a level, by a lookup or by the engine, that finds at least one
entry with a corrected error increments ECC_CORRECTED_COUNT by one. Every such
read that finds at least one uncorrectable entry increments ECC_UNCORR_COUNT
by one and writes the location of the first such entry (bank 0 slot 0 first,
as in section 5.1) into ECC_LOCATION. When several levels report in one cycle,
each counter adds one per level and the lowest level's location is kept. On
the block with the change of section 11.4 the location is written only while
ECC_LOCATION.valid is 0. The stash and carry register hold decoded entries in
flops and have no check bits.

The engine makes only the reads of sections 5.2 to 5.4, each counted once.
RAW_READ's read counts and RAW_WRITE makes none. Whether a lookup whose result
a clear forces to a miss is counted is not specified, so tests take the counts
over the clear window as a range.

5.6 Clear
---------

A clear writes all-zero words into all 256 words of all eight banks, every bank
in parallel, one address per cycle, in 256 cycles. It starts at edge F:

- after core reset, F is the first edge at which the core reset is no longer
  asserted, T1+3 in the terms of section 6.2;
- for the CLEAR command, F is the edge after the command register write.

At F the running command is aborted, and the stash, the carry register and the
kick path are invalidated. The clear takes every slot from F on. The words are
written at edges F+1 to F+256, and STATUS.clearing reads 1 at register reads
made at edges F+1 to F+256.

Every lookup that is in flight at F, and every lookup sampled at edges F to
F+256, returns a miss (rsp_hit = 0) at the normal latency. A lookup sampled at
edge n therefore returns a miss when F-21 <= n <= F+256, and gets its result
from the cleared table when n > F+256. A CLEAR written while a clear runs
restarts it at a new F.

6. Clocks and Resets
====================

6.1 Clocks
----------

core_clk runs at 1.0 GHz. cfg_clk runs at 500 MHz and is made from the same
source by the chip's clock unit, with its rising edges aligned with every
second core_clk rising edge. The two clocks are related and are timed together;
the block has no synchronizer. In shift mode both clock ports are driven by the
tester at 10 ns.

6.2 Resets
----------

Each domain has a synchronous, active-low reset port, which must be held low
for at least two cfg_clk cycles. Each port is registered by a flop of its own
clock, and that first registered reset only lowers the AXI readies. The logic
of the domain is reset one cfg_clk cycle later, and the readies rise again only
after that logic has left reset, so no AXI transfer is accepted while the logic
behind the slave is in reset. Every clock-gate enable of a domain includes its
logic reset, so gated registers see the reset.

Let core_rst_n be sampled low at core_clk edges T0 to T1-1 and first sampled
high at T1. The core reset request (core_rst_n registered) is seen at edges
T0+1 to T1. The core reset, the same signal delayed by two more core_clk
flops, holds the core logic in reset at edges T0+3 to T1+2. A core reset alone:

- drops every lookup in flight at T0+3 (no rsp_valid for it) and ignores
  req_valid at edges T0+3 to T1+2;
- resets the stash, the carry register, the kick path, the counters, the hash
  matrices, the register file and the result registers;
- then runs a clear (section 5.6) from F = T1+3, during which lookups are
  accepted and miss;
- holds s_axi_awready, s_axi_wready and s_axi_arready low after every cfg_clk
  edge that sees the core reset request or the core reset, from the first
  cfg_clk edge after T0 to the first cfg_clk edge after T1+2, at which they
  rise again;
- withdraws every access that the slave holds and that the register file has
  not performed. Such an access is never handed over and is answered with
  SLVERR once all its channels are accepted (interface specification,
  section 6).

Let cfg_rst_n be sampled low at cfg_clk edges C0 to C1-2 and first sampled high
at C1. The cfg reset request is seen at edges C0+2 to C1, and the cfg reset,
one cfg_clk flop later, holds the slave in reset at edges C0+4 to C1+2. The
readies are low after every cfg_clk edge that sees either, and rise at C1+4.
Lookups and a running command continue. An access that was handed to the
register file before the slave is reset completes there, and its response is
lost. An access that was accepted on AXI but not yet handed over has no effect.

6.3 Crossings
-------------

The AXI slave (cfg_clk) and the register file (core_clk) exchange each access
by a four-phase request and acknowledge. The slave raises ``req`` with the
access held stable; the register file performs the access at the first core_clk
edge that sees ``req`` high with ``ack`` low and raises ``ack``; the slave then
drops ``req`` and answers on AXI; the register file drops ``ack`` when it sees
``req`` low. The slave starts no new access while ``ack`` is high. Every signal
of the exchange is a register output, and both directions are timed as
synchronous paths of one core_clk period.

The exchange stays correct when either side is reset in the middle. The
register file performs no access at an edge that sees the core reset request or
the core reset. The slave withdraws ``req`` at a cfg_clk edge that sees either
of them with ``ack`` low, and an ``ack`` seen at that edge takes precedence,
because the access has then been performed. Since the core logic is reset two
core_clk cycles after the request is first seen, an ``ack`` raised before the
request is always seen by the slave before it is reset. A cfg reset cannot
remove ``req`` before the register file has sampled it, because ``req`` rises
at a cfg_clk edge, the register file samples it at the next core_clk edge, and
the slave is reset no earlier than the second cfg_clk edge after its reset
request.

7. Clock Gating, Test and Threshold Voltage
===========================================

7.1 Clock Gating
----------------

The idle target is standard-cell power of at most 15% of the sustained
full-load figure at SS and FF. The clock-gate plan is given below.

==========================================  =========================================
Registers                                   Gate enable
==========================================  =========================================
level datapath (H, A, S, E, C payload and   a lookup or a maintenance access in the
capture, ECC and compare registers)         level (per level and stage group)
stash and carry data                        their write enables (per level)
hash matrix rows, register file fields      their write enables
exchange ack, command start, rejected flag  req or ack of the exchange
lookup, hit and corrected counters          their count events (one gate each)
uncorrectable counter                       an uncorrectable read at any level
ECC_LOCATION (location and valid)           an uncorrectable read at any level,
                                            on a gate of its own (section 11.4
                                            for the changed block)
insert engine state and command context     STATUS.busy or a command start
AXI slave channel and response state        a valid, a low ready, or a reset or
                                            reset request of either domain
AXI address and write data registers        their channel's handshake (one gate each)
exchange address and direction              hand-over of an access
AXI read data                               a read response
request registers                           req_valid
result registers                            merge-stage valid
reset registers (5)                         ungated
stage flags busy, reading, cleared (62)     ungated
other stage flags: SRAM enables,            ungated
maintenance, read and error flags,
rsp_valid (85)
stash and carry valid bits (68)             ungated
SRAM clock pins                             ungated; ce_in idles the macro
==========================================  =========================================

Every enable is OR-ed with the domain's logic reset (section 6.2). The gates are the
kit's integrated clock-gate cell behind lpm_clock_gate, whose test enable is
scan_en. ECC_LOCATION has a gate of its own, apart from the uncorrectable
counter, with the same enable, so that a later change to when the location is
captured touches only that gate's enable and the valid bit's logic (section
11). The counts of ungated flops are those of the synthesized netlist of
the frozen RTL, 220 in all. Gates are placed with their logic, and a gate
whose registers land early is delayed after the tree (section 8.4).

An enable must be true at every edge at which one of its registers can
change, and false in a block with no lookup, no command and no AXI access.
STATUS.busy is low only in the insert engine's idle state, where nothing but a
command start changes the engine's registers. A channel of the slave is held
only while its ready is low, and a response, a withdrawal or req is raised only
while a channel is held and falls no later than the edge at which the channel
is released, where its ready is still low and the gate is open. The exchange
flags of the register file change only while req or ack is high, and a command
start falls at the edge after it rises, when ack is high.

The reset registers of both domains stay ungated, because they must sample
their reset port at every edge and give the logic reset that every enable
includes.

The AXI address and write data registers and the exchange's address and
direction have no reset, and load their inputs at every cfg reset edge. req
falls at the first of these edges, so the register file never performs an
access with such values. s_axi_rdata is a port, so it keeps its own load
condition through the reset.

7.2 Scan
--------

Scan is full, with 16 chains. The chains do not mix clock domains, so no
lockup latch is needed. The cfg_clk flops (about 110) form one chain and the
core_clk flops the other fifteen, which differ in length by at most one flop,
because no other split of the two domains gives a shorter longest chain. A
chain is linked from the flops' inverted outputs where the stitcher takes QN,
so a chain of odd length delivers the shifted pattern inverted at scan_out. scan_en drives every clock gate's test
enable and holds every SRAM's ce_in and we_in low through lpm_sram. The scan
ports stand in the RTL with scan_out tied low; scan flops replace every flop
after synthesis.

The chains are stitched twice. The scan stage links them in placement order,
so that every stage up to the clock tree has complete chains. Once the tree
is built, the chains are taken apart and stitched again in the order of the
tree: a depth-first walk from each clock port through its buffers and clock
gates, which takes the branches of each driver nearest first and the flops of
each leaf nearest first. Each domain's walk is cut into equal runs, so the
split into chains is unchanged. Consecutive flops of a chain then share a leaf
driver, or the closest branch point the tree has, and a Q to SI hop sees
little clock skew and needs few hold buffers. A chain starts and ends on a
BUFx2 of its own beside its end flops, so the scan ports see one small load.

7.3 Threshold Voltage
---------------------

LVT is the primary flavour (flops, clock gates and clock buffers). RVT serves
power recovery. SLVT is used only where timing repair needs it, at most 28% of
cells by count.

8. Floorplan and Power Grid
===========================

8.1 Outline
-----------

The outline is a rectangle of 1.4:1 (width to height) at a starting
utilization of 53%, counted as synthesized standard-cell area plus macro area
over the core area. The macros take 8 x 16.72 x 84 um = 11,235.8 um2. The
outline is computed by the floorplan script from the synthesis report and is
fixed at RTL freeze.

The core width is a multiple of 0.108 um (two sites) and the height a multiple
of 2.16 um (eight rows). When the channels of section 8.2 need more width than
1.4:1 at 53% gives, the core is widened to the channel minimum and keeps 53%,
provided the aspect stays within 1.4 +- 0.02. The die adds a 4.32 um margin on
each side.

The RTL was frozen at commit a8b2e8b (STASH_DEPTH 16), and the outline with
it. The freeze was lifted once, for the clock enables of section 7.1, whose
reason is the failing idle-power script (run 18). The RTL is frozen again at
commit b467e36 with the same outline, whose synthesis gives 37,029 cells and
17,131.9 um2 with the macros, so the starting utilization stays at 53.0%. The
table below gives the frozen outline, computed from the synthesis of the
first frozen RTL by ``make flow`` at commit df068f7. The floorplan script takes the core
width and height as fixed values from then on. die_area_um2 = 35578 is the
figure of the first complete sign-off run (run 16 of the runs table).

=====================  ===============================
Quantity               Value
=====================  ===============================
synthesized area       17,143.9 um2
of which macros        11,235.8 um2
core                   213.948 x 151.2 um, 32,348.9 um2
utilization            53.0%
aspect                 1.415
die                    222.588 x 159.84 um, 35,578.5 um2
channel width          20.047 um
=====================  ===============================

Any later change to the RTL needs a reason from a report, a review or a
failing test, and is listed in the runs table.


8.2 Macro Row and Channels
--------------------------

The eight SRAMs stand in one row along the north edge, which has no pins. The
levels run west to east in data-flow order. Each level's pair faces a shared
pin channel: bank 0 is mirrored (MY, pins east) and bank 1 is R0 (pins west).
The backs of adjacent levels' macros abut, and the outermost macros are flush
with the core's west and east edges, because rows shorter than 14 um beside a
macro get no tap. The four channels share the remaining width. Each must be at
least 20 um wide (16 um rows inside 2 um halos), so the row needs
4 x (2 x 16.72 + 20) = 213.8 um of core width.

Each channel holds the level's read-capture flops, write drivers and SRAM hold
buffers. The level's ECC and compare registers, which take the read buses,
sit below its pair of SRAMs. The stash and hash registers are placed from
their connections. Holding them below the pair would need their whole logic
in a placement group, which the flat netlist does not name, and a group of
their registers alone took its area from every other cell (run 29). The
request stage is at the west edge and the result stage at the east edge, both
below the macro row. The insert engine, register file and AXI slave are at the
south centre.

8.3 Pins
--------

Request pins are on the west edge and result pins on the east edge, both on M4
below the macro row. AXI4-Lite, scan, clock and reset pins are on the south
edge on M5, with the clocks and resets at the centre.

8.4 Clock Tree
--------------

The core_clk root is at the south centre. The tree is built on M4 to M7 from
BUFx4, BUFx8 and BUFx12 (LVT) in clusters of at most 30 sinks within 50 um,
without dummy loads, since those only burn clock power to balance branches.
SRAM clock pins hang on the ungated part of the tree. The sparse ungated
registers can form leaf clusters that span far beyond 50 um, and their clock
pins then exceed the 60 ps slew limit at TT after routing (75 ps on a leaf
spanning 94 um). A leaf whose sinks span more than 70 um (width plus height)
is therefore split after the tree: a second driver of the same cell, fed
from the same net, takes the sinks beyond the median on the longer axis, and
each driver is placed at the centre of its own half.

The tree builder puts the clock gates at different depths and balances each
gate's subtree on its own, so register latency follows the depth of its
branch, about 12 ps a level at SS. Clusters of 30 take a buffer level out of
most gated subtrees. After the tree, each gate whose registers are more than
10 ps ahead of the mean at any corner gets buffers ahead of its clock pin,
one buffer's delay at SS being about 22 ps. Then each leaf driver whose
registers all land more than 45 ps ahead of the 97th percentile of register
latency at SS gets a buffer ahead of its input, aiming at a register skew of
50 ps at SS. The percentile keeps the latest few registers from setting the
bound: with the latest register, 602 leaf drivers took a buffer in the first
build of release 1.2, and 4 with the percentile (runs 60 and 63).

A tree buffer that drives registers alone is moved to the mean place of its
registers when it lies more than 20 um from it, since one left at its branch
point 45 um away gave 63 ps of clock pin slew at TT (run 66). The tree
builder balances branches with chains of BUFx12 delay buffers, which toggle
in idle too, so each of them with at most four loads and no SRAM takes the
BUFx4 master, against the idle target of section 7.1 (run 66). The
registers on port paths are then held within 40 ps of the mean at every
corner, against the 50 ps limit, with the same latency measure as the port
budgets (midway between early and late, each corner against its own mean).
The two clocks are balanced at the registers where they cross, because those
paths are timed as synchronous.

The table below gives the core_clk register latency of the extracted block
of run 49 (``make clock-report``) beside that of release 1.0. The SRAM clock
pins are the earliest group, 43.3 ps ahead of the register mean at SS, and
are not counted in the skew.

==========  ==================  ==================  ==================
Corner      Mean latency        Skew, release 1.0   Skew, run 49
==========  ==================  ==================  ==================
SS          329.1 ps            79.2 ps             52.0 ps
TT          245.0 ps            55.6 ps             46.3 ps
FF          197.5 ps            44.7 ps             42.8 ps
==========  ==================  ==================  ==================

The port registers lie within -13.0 and +18.5 ps of the mean at SS, so no
port register needed a buffer. The worst clock pin slew is 55.7 ps at TT
against the 60 ps limit (sign-off of run 49).

8.5 Power Grid
--------------

The grid uses M1 and M2 rails, M5 vertical straps, M6 horizontal straps and M7
vertical straps, and a grid over each SRAM joining its M4 supply pins. With no
layer above M7, the top level can join the block only at the ends of its M7
straps, so the straps run to the north and south die edges and the block's
supply pins are 2 um of each strap at both ends. The static IR limit is 2.5% of
the supply per rail at the SS corner, where a fixed 4 mW per SRAM draws the most
current and leakage is highest. The grid is sized for 2.0% there.

The current flows north and south, in the M5 and M7 straps, so those carry the
width. M6 only spreads it between straps. A strap fed at both ends with its
current drawn evenly along its length L drops I R / 8 at its middle, where R is
its end-to-end resistance. For a grid of vertical straps, with j the current
per um of block width, the drop at the middle is::

    V = j L / (8 G),   G = sum over layers of W / (p rho)

where W is the strap width, p the pitch between straps of one net and rho the
sheet resistance. The table below gives the values.

=======================================  ==============================
Quantity                                 Value
=======================================  ==============================
current per rail at SS (run 22)          103.7 mA, of which SRAMs 51 mA
standard-cell current per um of width    52.7 mA / 213.9 um = 0.246 mA/um
strap length L (die height)              159.84 um
sheet resistance M5, M7 (kit RC tables)  0.46, 0.40 ohm per square
M7 straps, each net                      0.544 um every 2.7 um
M5 straps, each net                      0.408 um every 5.4 um
M6 straps, each net                      0.288 um every 5.4 um
G                                        0.50 (M7) + 0.16 (M5) = 0.67 /ohm
strap drop from the standard cells       7.4 mV (1.2%)
local drop, rails and vias (run 17)      about 5 mV (0.8%)
expected drop                            about 12.4 mV (2.0%)
=======================================  ==============================

The SRAMs' current enters at the north ends, next to the macros, so it is left
out of the strap drop. The same model gives 33 mV (5.2%) for the earlier grid
(M7 every 10.8 um, M5 0.12 um), which is what sign-off measured with that grid
fed at its strap ends (run 17). M7 widths stop at 0.544 um in the kit's width
table, so the M7 pitch carries the change. Sign-off of the final block,
fed at its strap-end pins, gives 2.22% on VDD and 2.21% on VSS (run 38, the
same as on the routed block before its ECO in run 34), and 2.21% on the
block of run 49.

The M7 straps take 40% of the M7 width and the M5 straps 15% of the M5 width
over the rows. Global routing of the earlier block used 1.0% of the M7 and 9.3%
of the M5 capacity for signals (run 20), so the signals keep ample room.

8.6 Metal Stack
---------------

The product's stack ends at M7. The technology setup (``make tech``) derives
the flow's technology LEF from the kit's and removes exactly the layers, vias
and via rules listed below, all of them above M7. Everything else in the kit's
technology LEF is kept as it stands, and the setup stops with an error when
the set it removed differs from this list.

=========  ============================================
Kind       Removed
=========  ============================================
layers     V7, M8, V8, M9, V9 and Pad
vias       VIA78, VIA89 and VIA9Pad
via rules  M8_M7, M9_M8 and Pad_M9
=========  ============================================

V9 and Pad go with M9, because their only neighbour below is M9. Left in, they
would read as a cut and a routing layer directly above M7. The same layers are
taken out of the routing tracks, the parasitic estimates and the connections
of the KLayout technology that writes the GDS. The standard cells, the SRAM
and their Liberty views are used as shipped.

The table below gives what shows that the block uses nothing above M7.

=======================  ======================================================
Evidence                 Content
=======================  ======================================================
derived technology LEF   its layers end with V6 and M7
floorplan check          no routing layer above M7 in the technology, and no
                         strap or pin of the block on one
hand-off views check     no shape in the GDS on a layer above M7
sign-off                 reads the derived technology LEF, and its limits set
                         M7 as the top routing layer and the top supply layer
=======================  ======================================================


8.7 Repair Margins
------------------

Detailed routing moves slack from its global-route figure, so the repair at
global route keeps margins set from what routing took on the block of
release 1.0 (runs 35 and 36). Setup fell 35 ps at SS there, so setup is
repaired to 40 ps at SS. Slew rose up to 36% above its global-route
estimate on 41 nets of run 31, so slew and capacitance are repaired to 30%
below their limits.

Hold moved by very different amounts for different endpoints, so each class
gets its own margin. The table below gives, for each class, what routing
took from the endpoints that were within 40 ps of hold at global route
(``make hold-shift`` on runs 35 and 36, the worst endpoint at the worst
corner), and the margin derived from it.

================================  ===========  ===========  ========
Class                             1st pctile   Worst        Margin
================================  ===========  ===========  ========
scan inputs (SI), Q to SI hops    3.6 ps FF    9.7 ps FF    10 ps
register data (D, SE, gate ENA)   10.3 ps TT   14.7 ps SS   15 ps
SRAM inputs                       21.5 ps FF   23.3 ps FF   25 ps
chain heads, scan_in to first SI  42.1 ps SS   42.1 ps SS   45 ps
================================  ===========  ===========  ========

The repair command has one margin for all the endpoints it sees, so the
global-route stage runs it once per class, largest margin first. The classes
not yet due are held out by false paths for hold, set in the stage's own
session and removed again before the next pass, so that the database and the
constraints of later stages carry none of them. Output ports, with 46 ps or
more of hold in release 1.0, are repaired with the chain heads. A Q to SI hop
between flops of one leaf lost at most 7.6 ps in release 1.0, and most of
the tail comes from hops between leaves, which the chain order of section
7.2 removes.

Register data lost up to 18.7 ps in the build of release 1.1 (runs 45 and 46),
more than its margin. A margin of 20 ps at global route added 817 hold
buffers on the same tree, 2,987 in all against the 2,500 of section 9 (run
53). The margin stays at 15 ps, because the swaps below meet the few register
endpoints that routing takes under it. Hold on that routed block was +4.5 ps
at FF before the swaps (run 49).

Hold repair may use the HB delay cells (HB1xp67 to HB4xp67), which the
kit's flow bars with the other xp cells, and no other repair may. On the
same placement, hold repair with delay cells left 1,650 hold cells at global
route against 3,161 with buffers alone (run 65).

After routing, misses are met on the extracted parasitics by swaps between
threshold flavours, which keep each cell's footprint, pins and wires: a
driver's SLVT flavour for slew, faster flavours for setup, and a slower
flavour for hold on a cell with setup slack to spare. Only what swaps cannot
meet gets added cells, and any added cell routes the whole block again. On
run 36's routed block, 15 swaps met every miss (run 37), and on that of run
49, 5 swaps did.

Last, the same stage swaps for leakage. At SS an LVT cell leaks about seven
times as much as its RVT flavour (SDFHx1: 22.2 nW against 3.3 nW), so every
LVT cell whose setup slack at SS is at least 150 ps goes to RVT, and the
swaps on any path then under 50 ps of setup or 5 ps of hold, or on a pin
over its slew or capacitance limit, are taken back. Clock cells, clock
gates, port registers and spares keep their flavour. On run 73's routed
block, 10,733 cells were swapped and 110 taken back; standard-cell leakage
at SS fell from 526 uW to 313 uW (OpenROAD's power report with the SS
libraries), with setup at SS (+11.7 ps) and hold at FF (+5.4 ps) unchanged
(run 78).

A marker that detailed routing leaves is cleared before the ECO. Every signal
net of the cells within 1 um of the marker is routed again on the routed
block, with the net of any pin that the router then finds without access,
and the window grows to 2 and 4 um in later rounds. The stage fails on a
marker left after three rounds. The SE pin of the scan flops runs on M2 beside
the rail, and the supply via stacks on the rails overlap 3,100 of these pins,
so a via onto the pin under a stack breaks the M3 spacing (run 52).

9. Size
=======

STASH_DEPTH is set to bring the placed cell count, plus an allowance for the
clock tree, scan and hold buffers added later, nearest to 50,000 cells. The
counts of each run are recorded in the runs table. The table below gives the
counts of the same RTL at both ends of the range that were built (``make flow``
and trial synthesis and placement of the same scripts). Placed counts exclude
tap cells and macros, and include the scan flops, which replace every flop
after synthesis.

===========  ===========  =============  ============  ===========
STASH_DEPTH  Synthesized  Synth. area    Placed cells  Flops
             cells        (with macros)
===========  ===========  =============  ============  ===========
8            32,026       16,249.1 um2   33,251        9,510
16           37,001       17,143.9 um2   38,456        11,350
===========  ===========  =============  ============  ===========

The allowance for later stages is estimated at about 0.28 hold buffers per
flop (about 3,200), about 5 buffers per SRAM input pin of the tree and hold
repair, and about 500 clock buffers, which gives about 47,500 cells at depth
16 and about 42,000 at depth 8. STASH_DEPTH is therefore 16, the top of the
range, and the block stays below 50,000 cells. These are estimates until the
clock tree and routing are built. Nothing is added to reach the size.

The routed block of run 22 had 43,514 placed cells, of them 2,021 clock
buffers and 2,710 hold buffers. The block rebuilt with the clock enables of
section 7.1 had 42,857 after global route with a 15 ps hold margin there (run
30), of them 1,395 clock buffers and 2,748 hold buffers. The signed-off block of
release 1.0 (runs 35 to 37) has 48,760, of them 1,395 clock buffers and 8,222 hold
buffers, since a hold margin of 20 ps at global route put a buffer on most
scan paths: 5,894 of the hold buffers reach a scan input (SI), counted by
``make hold-buffers``. With the chains in clock tree order (section 7.2) and
a hold margin for each class of endpoint (section 8.7), the block of run 49
has 42,654, of them 1,370 clock buffers, 44 skew buffers and 2,170 hold
buffers (49 reaching a scan input), or 0.19 hold buffers per flop, within
the allowance above. From release 1.1 the block may hold at most 2,500 hold
buffers, which ``make hold-buffers`` checks in ``make signoff``.

10. Verification
================

A transaction-level reference model in SystemVerilog is the testbench's
scoreboard. The self-checking testbench is written from this specification and
the interface specification. It has at most twelve runs, together under 40 s:
sustained workload, idle, insert and displacement to a full table, ECC single
and double errors by raw write, core reset alone in traffic, cfg reset alone in
traffic, an access in the first cycle after each reset, lookups racing inserts
and deletes of the same keys, clear, hash reprogramming, and random mixes. The
workload run measures the lookup rate and latency from the traffic.

11. Spare Cells
===============

From release 1.2 the block carries spare cells, so that a functional fix found
after the base layers are made can be wired in the metal and via layers alone.
Every cell, tie cell, tap and filler then keeps its place and master, and only
wires and vias from V1 upward change.

11.1 Mix
--------

Each group holds the cells below, all LVT like the rest of the logic. The mix
covers the gates that small fixes of control logic use, the flops that a fix
needing state uses, and the buffers and delay cell that mend timing after a
metal-only change, where no cell can be resized or added.

======  ===============  ===================================================
Type    Cell             Reason
======  ===============  ===================================================
inv     INVx2            inversion, and the inverted register outputs (QN)
buf     BUFx2            splitting a load from a shared net
buf4    BUFx4            a long new wire across a group pitch
delay   HB1xp67          hold repair on a new path
nand2   NAND2xp5         two-input decode
nor2    NOR2xp33         two-input decode
and2    AND2x2           enable qualification without an extra inverter
or2     OR2x2            enable merging without an extra inverter
xor2    XOR2xp5          comparison and parity
xnor2   XNOR2xp5         comparison and parity
aoi22   AOI22xp5         two-way select or hold of a register bit
oai22   OAI22xp5         two-way select or hold of a register bit
nand3   NAND3xp33        three-input decode of an address
nor3    NOR3xp33         three-input decode of an address
flop0   SDFHx1           a new state bit, of the design's own scan type
flop1   SDFHx1           a second state bit
tiehi   TIEHIx1          a constant 1 for a fix
tielo   TIELOx1          holds every input of the group
======  ===============  ===================================================

The group beside the register file holds 28 more cells, sized from synthesis
of the planned change of ECC_LOCATION (section 11.4) mapped onto the spare
types alone. The register file synthesized alone needs 21 gates for it, and
the cone rebuilt from register outputs in the whole block needs 26, because
the OR of the level's error flags and the write decode are not registers. The
table gives the gates of each synthesis and the spares within reach of the
register file, its own group and the base mix of the groups around it.

=======  =============  ===========  ==========================
Type     Register file  Whole block  Group beside the register
         alone          cone         file
=======  =============  ===========  ==========================
nand3    3              8            8
and2     3              5            5
nor3     4              5            5
nor2     2              0            5
nand2    4              4            4
inv      3              2            4
or2      2              2            2
aoi22    0              0            2
oai22    0              0            2
=======  =============  ===========  ==========================

ABC's split of the register file's 21 gates by type shifts with the structure
it starts from, while the whole-block cone came out the same from every start.
The whole-block cone fits the group beside the register file alone.

11.2 Pattern
------------

A group is about 2.5 um wide and four rows high, and its cells are placed
around its centre and legalized with the rest. Groups stand on a regular
pattern over the whole standard-cell area: seven columns at 30.56 um pitch in
two rows over the area below the SRAMs, and two groups in each of the four pin
channels, at the channel's centre. The four rows of groups lie 17.8, 56.0,
94.2 and 132.3 um above the core's lower edge, so that every row site is
within 20 um in x and in y of a spare of every type, with about 1.8 um to
spare for legalization. With the group beside the register file there are 23
groups.

11.3 Connections
----------------

Spares are created after global placement and repair, and legalized by the
detailed placement of the same stage. They are then fixed in place, so later
legalization does not move them. They are named ``spare_<group>_<type>``,
where the group is ``g00`` to ``g21`` in the order above, or ``rf``.

Every input of a spare is held low by the group's TIELO, so no input floats or
goes straight to a rail. Outputs are left open. The flops' D, SI and SE are
held low, and their clock pins join, before the clock tree is built, the
gated clock net with the most registers within 10 um of them, so that they are clocked only when that unit
is and add nothing in idle. A fix that needs state then connects only data
pins.

The spare flops are in no scan chain, because their captured value is
constant and a fix that uses them will rewire D. The chain stitching and the
chain check leave out ``spare_*`` by name. Every spare except the flops is
dont_touch, so no repair resizes, moves or removes it. The flops are left
free, because a dont_touch flop stops the clock tree builder, and the spare
report checks that none of them was resized or removed. The clock tree's skew
procedures leave them out, since they time nothing until a fix uses them.

``make spares`` reports the spares by type, their area and share of the
standard-cell area, the largest distance from any row site to the nearest
spare of each type, and any spare moved, resized, removed or connected
otherwise since it was created, which fails the report.

The spares' leakage and clock power must stay within 50 uW at SS, because
idle power passes its 15% limit with about 0.3 points to spare.

11.4 Planned Change of ECC_LOCATION
-----------------------------------

Software needs the first uncorrectable entry, not the last. In a later
release ECC_LOCATION will hold the first location it captures until software
writes 1 to its valid bit (bit 31, write-one-to-clear). A full-word write to
0x050 with bit 31 set clears valid and the location reads zero, and a write
with bit 31 clear changes nothing. When a clear and a capture meet at one
core_clk edge, the capture wins: the new location is stored and valid stays 1.
An uncorrectable read while valid is 1 is counted in ECC_UNCORR_COUNT and
leaves the location unchanged.

The change is made as a metal-only ECO on the routed block. Its RTL and
testbench changes are patches applied to copies, the patched RTL is
synthesized again as the reference, and the changed logic is wired onto the
nearest free spares. Timing is mended only with spare buffers, delay cells
and wires.
