.. ------------------------------------------------------------------
.. interface.rst   Gahnite-LPM ports, registers and commands
.. ------------------------------------------------------------------

====================================
Gahnite-LPM Interface Specification
====================================

1. Overview
===========

The block has a lookup request port on the west edge, a lookup result port on
the east edge, and an AXI4-Lite slave with the scan, clock and reset pins on the
south edge. Lookups run on core_clk at one per cycle with no backpressure. The
AXI4-Lite slave runs on cfg_clk and reaches the register file, which runs on
core_clk. Structure and algorithms are given in the block specification; this
document gives what is seen at the ports and registers.

2. Ports
========

2.1 Port List
-------------

The table below lists every port. Input budgets are the external delay from the
named clock at the block edge, counted from the mean clock arrival at the
block's registers. Driver and load are given in section 2.2.

==================  ===  =====  =========  =========================================
Port                Dir  Width  Clock      Budget
==================  ===  =====  =========  =========================================
req_valid           in   1      core_clk   input 450 ps
req_key             in   44     core_clk   input 450 ps; VRF in bits 43:32,
                                           destination in bits 31:0
req_tag             in   16     core_clk   input 450 ps
rsp_valid           out  1      core_clk   output 500 ps
rsp_hit             out  1      core_clk   output 500 ps
rsp_next_hop        out  16     core_clk   output 500 ps
rsp_prefix_len      out  6      core_clk   output 500 ps
rsp_tag             out  16     core_clk   output 500 ps
s_axi_awaddr        in   12     cfg_clk    input 1,000 ps
s_axi_awvalid       in   1      cfg_clk    input 1,000 ps
s_axi_awready       out  1      cfg_clk    output 1,000 ps
s_axi_wdata         in   32     cfg_clk    input 1,000 ps
s_axi_wstrb         in   4      cfg_clk    input 1,000 ps
s_axi_wvalid        in   1      cfg_clk    input 1,000 ps
s_axi_wready        out  1      cfg_clk    output 1,000 ps
s_axi_bresp         out  2      cfg_clk    output 1,000 ps
s_axi_bvalid        out  1      cfg_clk    output 1,000 ps
s_axi_bready        in   1      cfg_clk    input 1,000 ps
s_axi_araddr        in   12     cfg_clk    input 1,000 ps
s_axi_arvalid       in   1      cfg_clk    input 1,000 ps
s_axi_arready       out  1      cfg_clk    output 1,000 ps
s_axi_rdata         out  32     cfg_clk    output 1,000 ps
s_axi_rresp         out  2      cfg_clk    output 1,000 ps
s_axi_rvalid        out  1      cfg_clk    output 1,000 ps
s_axi_rready        in   1      cfg_clk    input 1,000 ps
scan_en             in   1      core_clk   section 2.2
scan_in             in   16     (shift)    section 2.2
scan_out            out  16     (shift)    section 2.2
core_clk            in   1                 1.0 ns
cfg_clk             in   1                 2.0 ns
core_rst_n          in   1      core_clk   section 2.2
cfg_rst_n           in   1      cfg_clk    section 2.2
==================  ===  =====  =========  =========================================

Every output is driven directly by a flop. The west edge holds 61 pins, the
east edge 40 and the south edge 143, 244 in all.

2.2 Drivers, Loads and Other Budgets
------------------------------------

The figures below are those of the constraints (section 7 of the block
specification gives their use in timing).

The lookup ports face the parser (west) and the forwarding stage across a
channel (east). The AXI4-Lite ports face the chip's configuration fabric. The
resets come from the chip's reset unit, and the scan ports from the tester
through the chip's test controller.

The table below gives the driver, load and budget of every port group. Input
and output budgets count from the mean clock arrival at the block's registers.

=================  =====  ========  ===============  =======  =====  ==============================================================
Ports              Mode   Clock     Budget           Driver   Load   Reason
=================  =====  ========  ===============  =======  =====  ==============================================================
core_clk, cfg_clk  both   (source)  none             BUFx8_R  none   clock unit of the chip
req_*              both   core_clk  in 450 ps        BUFx4_R  none   parser beside the west edge
rsp_*              both   core_clk  out 500 ps       none     10 fF  about 50 um of channel wire to the forwarding stage
s_axi_*            both   cfg_clk   in/out 1,000 ps  BUFx4_R  5 fF   configuration fabric beside the block
core_rst_n         both   core_clk  in 500 ps        BUFx4_R  none   flop of the reset unit; registered at once, so half the period
cfg_rst_n          both   cfg_clk   in 1,000 ps      BUFx4_R  none   as core_rst_n, half the cfg_clk period
scan_en            shift  core_clk  in 4,000 ps      BUFx4_R  none   tester through the test controller, 40% of 10 ns
scan_in[15:0]      shift  core_clk  in 4,000 ps      BUFx4_R  none   as scan_en
scan_out[15:0]     shift  core_clk  out 4,000 ps     none     5 fF   test controller beside the block
scan_in[15:0]      func   chain     in 40%           BUFx4_R  none   test controller, 40% of the chain clock's period
scan_out[15:0]     func   chain     out 40%          none     5 fF   as scan_in in func mode
=================  =====  ========  ===============  =======  =====  ==============================================================

Drivers are ASAP7 cells of the R flavour (BUFx4_R is BUFx4_ASAP7_75t_R). In
func mode scan_en is held low by case analysis at the port. In shift mode it
is held high at the SE pins of the scan flops rather than at the port,
because the timer turns a clock gate whose test enable is held high into one
that passes only the falling edge. scan_en is then timed to the clock gates'
test enables and the SRAM enables, and has a budget in shift mode only. In
func mode each scan_in and scan_out bit is timed against the clock of its own
chain, which gives 400 ps on the fifteen core_clk chains and 800 ps on the
cfg_clk chain. In shift mode the lookup and AXI4-Lite ports keep their
func-mode budgets in ps, well inside the tester's 10 ns period.

3. Lookups
==========

3.1 Request
-----------

A request is accepted at a core_clk edge at which req_valid is 1 and the
core reset is not seen (block specification, section 6.2: edges T0+3 to T1+2
ignore requests). There is no backpressure: one request can
be accepted at every edge. req_key and req_tag are sampled with req_valid. The
VRF is req_key[43:32] and the destination is req_key[31:0].

3.2 Result
----------

A request accepted at edge n gives rsp_valid = 1 for exactly one cycle,
sampled by the receiver at edge n+22, with the fields below.

===============  ==============================================================
Output           Value
===============  ==============================================================
rsp_hit          1 when a matching entry with nh_valid = 1 was found at some
                 level and the lookup was not cleared
rsp_next_hop     next_hop of the deepest such entry; 0 on a miss
rsp_prefix_len   prefix_len of that entry; 0 on a miss
rsp_tag          req_tag of the request
===============  ==============================================================

While rsp_valid is 0, the other rsp outputs hold the values of the last result.
After core reset all rsp outputs are 0 until the first result. Results leave in
request order, and the latency is the same for every lookup.

A lookup that misses at a level, or whose matching entry has child_valid = 0,
reads no deeper level. The deepest entry with nh_valid = 1 on its path gives
the result.

4. Registers
============

4.1 Access
----------

The register file has 32-bit registers at word-aligned byte addresses in a
4 KiB space (s_axi_awaddr and s_axi_araddr bits 1:0 are ignored). A write
takes effect only when s_axi_wstrb is 4'b1111; other writes are ignored. Writes
to read-only or unmapped addresses are ignored. Reads of unmapped addresses
return 0. Every response is OKAY (bresp and rresp 2'b00), except for an
access withdrawn by a core reset (section 6.2). No read has a side effect.

The register file samples an access at core_clk edge W, the first core_clk
edge after the cfg_clk edge at which the access was handed over (section 6.1).
A write takes effect at W. A read returns the register values as they were
just before W.

4.2 Register Map
----------------

The registers are listed below. Reset values are those after core reset; a
cfg reset changes no register. ECC_LOCATION is given for the block with the
change of the block specification, section 11.4, and for the base block
without it.

========  ====================  ======  ==========  ================================
Offset    Name                  Access  Reset       Content
========  ====================  ======  ==========  ================================
0x000     ID                    RO      0x4C504D31  block identifier
0x004     PARAMS                RO      see below   synthesis parameters
0x008     CONTROL               RW      0x00000010  KICK_LIMIT
0x00C     CMD                   RW      0x00000000  command; a write starts it
0x010     STATUS                RO      see below   command state and result
0x014     KEY                   RW      0x00000000  key of INSERT and DELETE
0x018     ENTRY_NH              RW      0x00000000  next hop fields of INSERT
0x01C     ENTRY_CHILD           RW      0x00000000  child fields of INSERT
0x020     RAW_DATA0             RW      0x00000000  raw word bits 31:0
0x024     RAW_DATA1             RW      0x00000000  raw word bits 63:32
0x028     RAW_DATA2             RW      0x00000000  raw word bits 95:64
0x02C     RAW_DATA3             RW      0x00000000  raw word bits 127:96
0x040     LOOKUP_COUNT          RO      0x00000000  accepted lookups
0x044     HIT_COUNT             RO      0x00000000  results with rsp_hit = 1
0x048     ECC_CORRECTED_COUNT   RO      0x00000000  level reads with a corrected
                                                    error
0x04C     ECC_UNCORR_COUNT      RO      0x00000000  level reads with an
                                                    uncorrectable error
0x050     ECC_LOCATION          W1C     0x00000000  first uncorrectable entry,
                                                    held until bit 31 is written
                                                    with 1; on the base block
                                                    RO, last uncorrectable entry
0x054     STASH_USED            RO      0x00000000  stash occupancy per level
0x100     HASH_MATRIX           RW      table       64 rows, section 4.4
to 0x1FC
========  ====================  ======  ==========  ================================

4.3 Fields
----------

The fields of each register are listed below. Bits not listed read 0 and are
ignored on write.

===================  =======  ================================================
Register.field       Bits     Meaning
===================  =======  ================================================
PARAMS.stash_depth   4:0      STASH_DEPTH
PARAMS.kick_depth    12:8     16, the largest KICK_LIMIT
CONTROL.kick_limit   4:0      KICK_LIMIT; a write of 0 stores 1, a write
                              above 16 stores 16
CMD.op               2:0      0 none, 1 INSERT, 2 DELETE, 3 RAW_READ,
                              4 RAW_WRITE, 5 CLEAR, 6 and 7 none; a
                              dropped command write leaves CMD unchanged
CMD.level            5:4      trie level minus 1 (0 is level 1)
CMD.bank             8        bank of RAW_READ and RAW_WRITE
CMD.address          23:16    word address of RAW_READ and RAW_WRITE
STATUS.busy          0        a command or a clear runs
STATUS.waiting       1        the running command has an access that found
                              no idle slot in the last cycle
STATUS.clearing      2        a clear runs
STATUS.rejected      3        a command write was dropped because another
                              command ran; cleared by the next started command
STATUS.result        7:4      result of the last finished command (4.5)
STATUS.kicks         12:8     kicks of the last insert, 0 to 16
KEY.stride           7:0      address byte of the entry's level
KEY.parent           19:8     parent node ID (VRF at level 1)
ENTRY_NH.next_hop    15:0     next hop
ENTRY_NH.prefix_len  21:16    prefix length
ENTRY_NH.nh_valid    24       next_hop and prefix_len are valid
ENTRY_CHILD.child    11:0     child node ID
ENTRY_CHILD.valid    16       child_valid
ECC_LOCATION.addr    7:0      word address
ECC_LOCATION.slot    8        slot
ECC_LOCATION.bank    9        bank
ECC_LOCATION.level   11:10    level minus 1
ECC_LOCATION.valid   31       a location has been captured; a write of 1
                              clears it, read-only on the base block
STASH_USED.level1    4:0      valid stash entries of level 1
STASH_USED.level2    12:8     valid stash entries of level 2
STASH_USED.level3    20:16    valid stash entries of level 3
STASH_USED.level4    28:24    valid stash entries of level 4
===================  =======  ================================================

The counters are 32 bits wide and wrap. ECC_CORRECTED_COUNT and
ECC_UNCORR_COUNT count level reads (by a lookup or by the insert engine) in
which at least one entry had that kind of error, one per level and read.
Each counter counts one edge after its event: LOOKUP_COUNT after the edge at
which a request is accepted, HIT_COUNT after the edge at which the result
registers take a hit, and the error counters after the edge at which the E stage
registers hold the errors. STASH_USED counts valid stash entries, the
carry register excluded.

On the block with the change of the block specification, section 11.4,
ECC_LOCATION captures the location of an uncorrectable read only while valid
is 0, and an uncorrectable read while valid is 1 is counted and leaves the
location unchanged. A full-word write with bit 31 set clears valid and the
location, and a write with bit 31 clear changes nothing. When such a write and
a capture meet at one edge, the capture wins: the new location is stored and
valid stays 1. On the base block every uncorrectable read writes its location
and sets valid, and writes are ignored.

4.4 Hash Matrices
-----------------

Row r of the matrix of bank b at level L is the register at offset
0x100 + 0x40 x (L-1) + 0x20 x b + 4 x r, bits 19:0. The reset values are those
of the block specification, section 3, at every level. A row written at edge W
is used by every H stage written after W. Entries installed under the old
matrix stay where they are and may then not be found. Software reprograms a
matrix with its level empty, or issues CLEAR afterwards.

4.5 Commands and Results
------------------------

A write to CMD with op 1 to 5 starts a command at edge W+1 (W being the write's
edge). The command takes KEY, ENTRY_NH, ENTRY_CHILD, RAW_DATA and KICK_LIMIT as
they are at W+1; later writes to them do not affect it. STATUS.busy reads 1
from W+1 until the command finishes. At the finishing edge STATUS.busy falls
and STATUS.result is written, INSERT also writes STATUS.kicks (other commands
leave it unchanged), and RAW_READ writes RAW_DATA0 to RAW_DATA3. A write to CMD
with op 0, 6 or 7 starts nothing and has no effect on a running command.

=======  ==========  =========================================================
Result   Name        Meaning
=======  ==========  =========================================================
0        NONE        no command has finished since core reset
1        INSERTED    INSERT placed the entry in a bank, with STATUS.kicks
                     kicks
2        STASHED     INSERT placed the entry, or the last displaced entry, in
                     the stash
3        REPLACED    INSERT found the key and overwrote its entry in place
4        DELETED     DELETE removed the entry
5        NOT_FOUND   DELETE found no entry with the key
6        TABLE_FULL  INSERT failed; the table is as before the command
7        DONE        RAW_READ, RAW_WRITE or CLEAR finished
=======  ==========  =========================================================

The commands are described below. The level is CMD.level at every command
except CLEAR, which covers all levels.

- INSERT: insert-or-replace of the entry {KEY, ENTRY_NH, ENTRY_CHILD} at the
  level, by the algorithm of the block specification, section 5.2.
- DELETE: removal of the entry with key KEY, followed by the stash drain of
  the block specification, section 5.3.
- RAW_READ: the 128-bit word at CMD.address of CMD.bank into RAW_DATA0 to
  RAW_DATA3, unchanged.
- RAW_WRITE: RAW_DATA0 to RAW_DATA3 into that word, unchanged.
- CLEAR: every word of every bank written as zeros, the stash, carry register
  and kick path invalidated, in 256 cycles.

5. Concurrent Events
====================

This section gives the outcome wherever two events meet on one address or
resource. "Before" and "after" refer to core_clk edges.

5.1 Lookups and Commands
------------------------

==========================================  ====================================
Case                                        Outcome
==========================================  ====================================
lookup against INSERT of the same key       Each level changes from the old
(new key or replace), at each level         entry (or none) to the new one at a
                                            single write edge w inside the
                                            command's busy time. A lookup whose
                                            A edge at that level is after w gets
                                            the new entry; one before w gets the
                                            old one. Which lookups fall on which
                                            side is free. Once a lookup has got
                                            the new entry, every later lookup
                                            gets it. No result mixes fields of
                                            two entries.
lookup against DELETE of the same key       As above, from the entry to none.
lookup during a kick search, kick chain     Every installed key is found in a
or stash drain                              bank, the stash or the carry
                                            register, with its fields
                                            unchanged. An insert that ends in
                                            TABLE_FULL has written nothing.
lookup of the other entry in a word that    The entry that is not replaced is
a command writes                            written back as read, so lookups
                                            find it with the same fields before
                                            and after the write. A corrected
                                            single error in it is written back
                                            corrected, and later reads count no
                                            error for it.
lookup against CLEAR                        A lookup sampled at edge n returns
                                            a miss when F-21 <= n <= F+256,
                                            where F = W+1 of the CLEAR write
                                            (or the clear after core reset,
                                            block specification 5.6).
command written during CLEAR                INSERT, DELETE, RAW_READ and
                                            RAW_WRITE are dropped and set
                                            STATUS.rejected; CLEAR restarts the
                                            clear.
command written while another runs          INSERT, DELETE, RAW_READ and
                                            RAW_WRITE are dropped and set
                                            STATUS.rejected. CLEAR aborts the
                                            running command at F and clears.
                                            An aborted command writes no
                                            result; the clear writes DONE.
command written at the edge at which the    STATUS.busy is still 1 at that
running command or a clear finishes         edge, so INSERT, DELETE, RAW_READ
                                            and RAW_WRITE are dropped and set
                                            STATUS.rejected, and CLEAR starts.
                                            Software that writes CMD only after
                                            reading STATUS.busy = 0 never meets
                                            this case.
core reset while a command or a clear       The command is abandoned and writes
runs                                        no result. The clear that follows
                                            the reset empties the table, so
                                            none of the command's writes
                                            remain. A running clear starts
                                            again after the reset. STATUS.result
                                            reads NONE until a command finishes.
RAW_WRITE against lookups                   The word changes at one write edge;
                                            lookups see it as in the first row.
                                            Check bits are taken as written.
                                            When raw writes leave two valid
                                            entries with one key, a lookup
                                            selects the first in the order of
                                            the block specification, section
                                            4.3.
RAW_READ against lookups                    No effect on either. The word is
                                            read as it is at the access edge.
hash matrix write with entries installed    See section 4.4: new H stages use
                                            the new row at once; installed
                                            entries may no longer be found.
hash matrix write while a command runs      Every key read of the command after
at the row's level                          the write uses the new row, and
                                            every write goes to the word that
                                            its own read addressed. Entries
                                            that the command placed under the
                                            old row may then not be found.
commands under sustained full load          A level that every lookup reads
                                            has no idle slot, so the command
                                            waits (STATUS.waiting) and goes on
                                            when slots become idle.
==========================================  ====================================

5.2 Register Accesses
---------------------

==========================================  ====================================
Case                                        Outcome
==========================================  ====================================
AXI write and read of one register          The slave holds one write and one
                                            read. When both are complete at the
                                            same cfg_clk edge and no exchange
                                            runs, the write is handed over first
                                            and the read returns the new value.
                                            A read handed over earlier returns
                                            the old value.
write to KEY, ENTRY_NH, ENTRY_CHILD,        No effect on the running command;
RAW_DATA or CONTROL while a command runs    the new value serves the next one.
write to CMD with op 0, 6 or 7 while a      The value is stored in CMD and
command runs                                reads back. The running command is
                                            unaffected.
RAW_READ finish against a RAW_DATA write    At one edge, the read data wins. A
                                            RAW_DATA write made earlier while
                                            RAW_READ runs is overwritten at its
                                            finish.
counter increment against a read            A read returns the count before W.
uncorrectable errors at several levels in   ECC_UNCORR_COUNT adds one per
one cycle                                   level, and ECC_LOCATION, when it
                                            captures, takes the entry of the
                                            lowest level. Within a level it
                                            takes the first such entry in the
                                            order bank 0 slot 0, bank 0 slot 1,
                                            bank 1 slot 0, bank 1 slot 1.
error counters against engine reads and     Engine reads are counted by the
CLEAR                                       rule of the block specification,
                                            section 5.5. Whether a lookup that
                                            a clear forces to a miss is counted
                                            is free, so counts over the clear
                                            window are a range.
==========================================  ====================================

6. AXI4-Lite Slave
==================

6.1 Handshake
-------------

The slave holds one write (address and data, accepted independently) and one
read. s_axi_awready, s_axi_wready and s_axi_arready are register outputs, high
while the slave can accept that channel. Each stays low from the edge its
channel is accepted until the response of that access has been accepted by the
master, and rises again at the edge at which the response is accepted.

An access whose last channel is accepted at cfg_clk edge E is handed to the
register file at the first cfg_clk edge A after E at which no exchange runs, so
A = E + 2 ns when the slave is otherwise idle. When a complete write and a read
both wait at A, the write goes first. Handing over at A makes W = A + 1 ns. The
response (s_axi_bvalid or s_axi_rvalid, with s_axi_rdata) is raised at the
cfg_clk edge A + 2 ns. s_axi_rdata, s_axi_bresp and s_axi_rresp are not
defined while their valid is low (s_axi_rdata is unknown after reset until the
first read). The response is OKAY, except for an access withdrawn
by a core reset (section 6.2), which is answered with SLVERR (2'b10) and
s_axi_rdata zero, at the first cfg_clk edge after it is both withdrawn and
complete.

6.2 Resets
----------

The table below gives the slave's behaviour across each reset, in the terms of
the block specification, section 6.2. The core reset request and the cfg reset
request are the reset ports registered once; the core reset and the cfg reset
hold the logic in reset one cfg_clk cycle later.

==========================================  ====================================
Case                                        Outcome
==========================================  ====================================
core reset, no access in the slave          Every ready is low after each
                                            cfg_clk edge that sees the core
                                            reset request or the core reset, so
                                            the last transfer can be accepted
                                            at the first cfg_clk edge after T0,
                                            before the core logic is reset.
core reset with an access held              An access that the register file
                                            has not performed when the slave
                                            first sees the reset request is
                                            withdrawn. It is never handed over,
                                            and it is answered with SLVERR once
                                            all its channels are accepted (a
                                            write whose data is still missing
                                            is answered after the data
                                            arrives). An access whose last
                                            channel is accepted at an edge that
                                            sees the core reset request is
                                            withdrawn at that edge.
core reset with an access performed         An access performed before the
                                            register file saw the reset request
                                            is answered normally with OKAY.
first access after a core reset             The readies rise at the first
                                            cfg_clk edge after T1+2, when the
                                            core logic has left reset. The
                                            access completes normally, during
                                            the clear.
cfg reset, no access in the slave           Every ready is low after each
                                            cfg_clk edge that sees the cfg
                                            reset request or the cfg reset.
cfg reset with an access handed over        The access completes in the register
                                            file; its response is lost. This
                                            includes an access handed over at
                                            the edge that sees the cfg reset
                                            request.
cfg reset during lookups or a command       Both continue. The register file
                                            keeps its values, and the command's
                                            result can be read once the slave
                                            has left reset.
cfg reset with an access accepted but not    The access has no effect. This
yet handed over                             includes a write of which only the
                                            address or only the data was
                                            accepted.
core and cfg reset together                 An access withdrawn by the core
                                            reset and then cleared by the cfg
                                            reset has no effect and no
                                            response.
first access after a cfg reset              The readies rise at C1+4, when the
                                            slave has left reset; an access
                                            accepted at C1+6 completes
                                            normally.
==========================================  ====================================

7. Scan
=======

In shift mode scan_en is 1, both clock ports are driven at 10 ns, and each
scan_in bit shifts through one chain to scan_out. While scan_en is 1, every
SRAM's ce_in and we_in are held low and every clock gate passes the clock. In
functional mode scan_en is 0. The flops take the shifted pattern, so after
shift mode both resets must be applied before functional use.
