=========================================
Hongze-KVA Interface Specification
=========================================

.. sectnum::

Hongze-KVA translates logical KV-cache blocks of up to 128 sequences into
physical pages of a pool of 2,048 pages of 64 tokens, and manages that pool.
The attention engine sends gathers on eight translation lanes and receives the
physical page of each. A host sends sequence commands (append, fork, release)
and receives a completion for each, and the block sends copy commands to a
copy engine when an append lands on a shared page. Configuration, status and
counters are reached over AXI4-Lite. This document gives everything that can
be seen at the ports and registers, which is enough to verify the block.

Ports
=====

Every link is a valid/ready handshake. A transfer takes place on a rising
edge of its clock where valid and ready are both high. Once the block raises a
valid it keeps valid and data unchanged until the transfer, and its valid
never waits for ready. The host keeps each input valid and its data unchanged
in the same way until the transfer. The block's ready never depends
combinationally on the same link's valid. Every output is driven from a
register.

The ports are listed in the following table. Lane n of a lane-indexed port
uses bit n of the 1-bit vectors and bits ``[n*W +: W]`` of the data vectors.

==========================  ======  =========  ========  ===========================================
Port                        Dir     Width      Clock     Function
==========================  ======  =========  ========  ===========================================
``core_clk``                in      1                    Core clock, 800 MHz
``cfg_clk``                 in      1                    Configuration clock, 400 MHz, edge-aligned
``core_rst_n``              in      1          async     Core-domain reset, active low
``cfg_rst_n``               in      1          async     Configuration-domain reset, active low
``gather_req_valid``        in      8          core_clk  Gather request valid, per lane
``gather_req_ready``        out     8          core_clk  Gather request ready, per lane
``gather_req_data``         in      8 x 22     core_clk  Gather request, per lane
``gather_rsp_valid``        out     8          core_clk  Gather response valid, per lane
``gather_rsp_ready``        in      8          core_clk  Gather response ready, per lane
``gather_rsp_data``         out     8 x 20     core_clk  Gather response, per lane
``seq_cmd_valid``           in      1          core_clk  Sequence command valid
``seq_cmd_ready``           out     1          core_clk  Sequence command ready
``seq_cmd_data``            in      40         core_clk  Sequence command
``seq_cpl_valid``           out     1          core_clk  Completion valid
``seq_cpl_ready``           in      1          core_clk  Completion ready
``seq_cpl_data``            out     16         core_clk  Completion
``copy_valid``              out     1          core_clk  Copy command valid
``copy_ready``              in      1          core_clk  Copy command ready
``copy_data``               out     24         core_clk  Copy command
``axi_aw*``, ``axi_w*``     in/out             cfg_clk   AXI4-Lite write address, data, response
``axi_b*``
``axi_ar*``, ``axi_r*``     in/out             cfg_clk   AXI4-Lite read address and data
``scan_en``                 in      1                    Scan shift enable
``test_mode``               in      1                    Test mode, holds resets released
``scan_in``                 in      9                    Scan chain inputs (8 core_clk, 1 cfg_clk)
``scan_out``                out     9                    Scan chain outputs
==========================  ======  =========  ========  ===========================================

The AXI4-Lite port has a 12-bit address and 32-bit data. Its signals are
``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``
and ``axi_rresp[1:0]``. The protection signals are not implemented, because
the block treats every access alike.

Fields
======

The fields of each data port are given below, most significant first.

====================  ======  ==============================================================
Field                 Bits    Meaning
====================  ======  ==============================================================
**Gather request**
sequence              21:15   Sequence number, 0 to 127
block                 14:8    Logical block within the sequence, 0 to 127
tag                   7:0     Returned unchanged in the response
**Gather response**
tag                   19:12   Tag of the request
fault                 11      1 when the block has no valid page
page                  10:0    Physical page, 0 when fault is 1
**Sequence command**
opcode                39:37   1 append, 2 fork, 3 release; other values are refused
sequence              36:30   Sequence acted on (the child of a fork)
parent                29:23   Parent of a fork; ignored otherwise
tokens                22:9    Tokens to append, or tokens the child takes from the parent
tag                   8:1     Returned unchanged in the completion
fence                 0       Orders the command against every other command
**Completion**
tag                   15:8    Tag of the command
status                7:5     Outcome, see the status table
free level            4:0     Free pages divided by 64, held at 31 when higher
**Copy command**
source                23:13   Page to copy from
destination           12:2    Page to copy to
quarters              1:0     16-token quarters of the page to copy, minus one
====================  ======  ==============================================================

Gather translation
==================

A sequence of length L tokens holds blocks 0 to ceil(L/64) - 1, each mapped to
one page. A gather of (sequence, block) returns that block's page, or fault
when the block is beyond the sequence's length. Every request gets exactly one
response on its own lane, and responses of one lane leave in request order.
Lanes are independent of each other.

The table is held in 16 banks. A block's bank is ``block[3:0] xor
sequence[3:0]``, so the eight lanes are conflict-free in a cycle when their
eight requests fall in eight different banks. A gather that hits the lane's
recent-translation cache uses no bank. A lane that loses arbitration at a
bank stalls, and its later requests wait behind it.

Timing of a gather is given in the following table.

=====================================================  ============================
Figure                                                  Value
=====================================================  ============================
Latency, request handshake to response handshake        6 core_clk cycles, with
                                                        ``gather_rsp_ready`` high and
                                                        no bank conflict (limit 7)
Throughput per lane                                     1 request per cycle
Throughput of the block                                 8 translations per cycle
                                                        when conflict-free
Requests in flight per lane                             8; ``gather_req_ready`` is
                                                        low while 8 responses are
                                                        owed or waiting
=====================================================  ============================

Sequence commands
=================

The host sends one command per transfer. Commands are accepted into a
four-entry queue and completed in any order, except as stated below. The
completion returns the command's tag, its status and the free level at the
time the completion is queued.

The outcomes are listed in the following table.

======  ==========  ==============================================================
Code    Name        Meaning
======  ==========  ==============================================================
0       OK          The command was carried out
1       BUSY        The sequence has a parked command, so this command was not run
2       CANCELLED   A parked command was cancelled by a release of its sequence
3       RANGE       Tokens out of range, so the command was not run
4       STATE       The sequences are not in a state that allows the command
5       OPCODE      Opcode 0, 4, 5, 6 or 7
======  ==========  ==============================================================

Append
------

Append adds ``tokens`` (1 to 8,192) tokens to ``sequence``. The new tokens
first fill the sequence's partial last block, and then take one new page for
each further block. Appending to a sequence of length 0 creates it, and this
is counted as a new-sequence allocation. The command is refused with RANGE
when ``tokens`` is 0 or the new length would exceed 8,192.

When the partial last block's page is shared with another sequence (after a
fork), the append first copies it. The block takes a free page Q, sends the
copy command (source P, destination Q, quarters = ceil((L mod 64)/16) - 1 for
length L before the append), and only after the copy handshake writes Q into
the table. Then the sequence's cached translations are dropped, P loses the
reference of this sequence, and the append goes on. Appends of several
holders of one shared block that overlap may each copy it. A gather of that
block returns P before the copy handshake, P or Q between the handshake and
the completion, and Q after the completion.

Fork
----

Fork makes ``sequence`` (the child) a copy of the first ``tokens`` tokens of
``parent``. The child shares the parent's pages of blocks 0 to
ceil(tokens/64) - 1, and each shared page gains one reference. A partial last
block is shared too, and is copied on the first append to it by either
sequence. The command is refused with RANGE when ``tokens`` is 0 or exceeds
the parent's length, and with STATE when the child's length is not 0 or the
child is the parent.

Release
-------

Release removes every block of ``sequence``. Each of its pages loses one
reference, and a page whose last reference goes returns to the free pool.
A page returns to the pool only after its table entry has been cleared.
Releasing a sequence of length 0 completes OK.

Pool exhaustion and parked commands
-----------------------------------

An append that needs a page when none is free stops where it is. The blocks
it has added stay, its remaining tokens are parked with its sequence, and the
command leaves the queue. ``STATUS.exhausted`` is set. The parked command is
taken up again when a page is free and no queued command can run, and it
completes normally when it finishes. A retry may start on a page that an
earlier retry then takes. It then parks again at once and counts a refusal.
While a command of a sequence is parked:

* a command naming that sequence, as sequence, parent or child, completes at
  once with BUSY and is not run;
* a release of that sequence first completes the parked command with
  CANCELLED and then runs. The blocks that the parked append had already
  added are released with the rest.

A parked command holds no queue entry, so it never keeps a release out.

Order
-----

When more than one refusal applies, the status is the first of OPCODE, BUSY,
RANGE and STATE. Completions are matched to commands by tag, because a BUSY
completion can leave before the completion of the parked command that caused
it.

Commands naming a common sequence (as sequence, parent or child) run in the
order in which they were accepted. A command waits while an older queued
command names any of its sequences, so a fork from P to C followed by an
append to C always runs the fork first. Commands that share no sequence may
run and complete in either order. A command with ``fence`` set runs only after
every earlier command has completed or parked, and no later command starts
before it completes.

Copy commands
=============

The copy engine must finish an accepted copy before any later access to
either page. It may hold ``copy_ready`` low for any time, and only the append
that asked for the copy waits for it, together with later appends and forks.
Releases in the queue go on, and a release can enter only while a queue entry
is free.

Configuration registers
=======================

The registers are on cfg_clk. Unmapped addresses read 0 with SLVERR and
ignore writes with SLVERR. Mapped addresses answer OKAY, and byte strobes are
honoured on writable registers. Bits outside a register's fields read 0 and
are ignored on writes. A write has acted in the core domain by the edge at
which its write response is taken. Counters count core_clk events exactly,
wrap at 2^32 and are cleared by ``COUNTER_CLEAR`` or by the core reset.

The register map is given in the following table.

=======  ================  ======  ===========  ====================================================
Offset   Name              Access  Reset        Content
=======  ================  ======  ===========  ====================================================
0x000    ID                RO      0x4B564130   Block identifier
0x004    STATUS            RO/W1C  0            bit 0 ready: initialization done, the port
                                                readies rise at the core_clk edge after it;
                                                bit 1 low: free pages below LOW_THRESHOLD;
                                                bit 2 exhausted: a command was parked, sticky,
                                                write 1 to clear; bit 3 reserved for the count
                                                saturation flag of revision A1, reads 0
0x008    LOW_THRESHOLD     RW      64           bits 11:0, free-page level of the low flag
0x00C    FREE_COUNT        RO      2048         bits 11:0, free pages
0x010    COUNTER_CLEAR     WO      0            write 1 to bit 0 to clear every counter, reads 0
0x020    TRANSLATIONS      RO      0            Gather responses sent
0x024    CACHE_HITS        RO      0            Gather responses served by a lane cache
0x028    FAULTS            RO      0            Gather responses with fault set
0x02C    NEW_SEQUENCES     RO      0            Pages given to sequences of length 0, a
                                                resumed append counting while still empty
0x030    PAGE_ALLOCATIONS  RO      0            Pages taken from the pool
0x034    PAGE_RELEASES     RO      0            Pages returned to the pool
0x038    COPIES            RO      0            Copy commands sent
0x03C    REFUSALS          RO      0            Parks for want of a page, each retry
                                                that parks again counted anew
0x040    COMMANDS          RO      0            Completions sent
=======  ================  ======  ===========  ====================================================

STATUS bits 1 and 2 and the counters belong to the core domain. They read as
their reset values while the core is in reset, and a configuration reset
alone does not clear them.

Resets and initialization
=========================

Each domain has its own active-low reset, which asserts at once and releases
on the domain's clock. From the first rising edge of a clock that comes at
least 2.5 ns after its reset pin falls, no port of that domain accepts or
offers a transfer, so every ready and valid that the block drives on that
domain is low there. That is the third core_clk edge or the second cfg_clk
edge after the fall at the latest. At an earlier edge a transfer may still
take place. The core-domain
ports stay closed after ``core_rst_n`` rises until initialization has cleared
the table, filled the free pool and cleared the counts and descriptors, which
takes at most 300 core_clk cycles. ``STATUS.ready`` shows the end of it.
``FREE_COUNT`` reads 2048 until initialization ends, and ``STATUS.low``
follows it.

The effect of each reset is given in the following table.

=====================  ===================================================================
Reset                  Effect
=====================  ===================================================================
``core_rst_n`` alone   Every sequence, page mapping, count, parked command, cached
                       translation, queued command, owed response, completion, copy
                       command and counter is dropped. The configuration registers and
                       the AXI4-Lite port keep working, and a read shows the core-domain
                       values as in reset. A read whose data is taken at the core_clk
                       edge where the reset asserts may return a mixture of old and
                       reset values.
``cfg_rst_n`` alone    An AXI4-Lite transfer in progress is dropped without response, and
                       LOW_THRESHOLD returns to 64. Core traffic goes on.
Both                   Both of the above.
=====================  ===================================================================

The minimum pulse width of ``core_rst_n`` is 2 core_clk cycles and of
``cfg_rst_n`` 2 cfg_clk cycles. Either may rise or fall in any cycle, and
either may be asserted while the other domain is in a transfer.

Where requests meet
===================

The outcome wherever two requests can meet on one address or resource is
given in the following table. "Either" means that the order is free and both
outcomes are correct. A gather accepted at or after the edge of a command's
completion handshake sees the command's result.

========================================  ======================================================
Case                                      Outcome
========================================  ======================================================
Lane and command unit on one bank         The lane wins, unless the command has waited 16
                                          cycles, in which case the command wins once
Two lanes on one bank                     Round robin, the loser stalls one cycle
Gather during an append to its sequence   Fault or the new page until the completion, the new
                                          page after it
Gather during a release of its sequence   The old page or fault until the completion, fault
                                          after it. The old page may already have been given
                                          to another sequence when the response leaves, so
                                          its content is defined only until the release's
                                          completion
Gather during a copy-on-write append      P until the copy handshake, either P or Q until the
                                          completion, Q after it. P may already have been
                                          given to another sequence when the response leaves,
                                          as for a release
Fork and release sharing a page           The page returns to the pool when its last
                                          reference is released, in whichever order
Copy command and later access to pages    The copy engine finishes the copy first
Two commands naming one sequence          Run in acceptance order
Commands naming no common sequence        Either order
Command to a sequence with a parked       BUSY, or for a release CANCELLED and then the
command                                   release
Reset during a transfer                   Nothing is offered or accepted from the first edge
                                          at least 2.5 ns after the pin falls
AXI read of a counter while it counts     The value at one core_clk edge between the read
                                          address handshake and the read data
AXI read and write of one register in     The read returns the old value
the same cycle
Write to LOW_THRESHOLD while the pool     The low flag follows the new threshold on the next
changes                                   core_clk edge after the write
========================================  ======================================================

Test mode
=========

In scan shift (``scan_en`` and ``test_mode`` high) both clocks run at
100 MHz and the nine chains shift from ``scan_in`` to ``scan_out``. Chains 0 to
7 are on core_clk and chain 8 on cfg_clk. ``test_mode`` holds both
synchronized resets released so that scan controls every scan flop. The
synchronizers and the flops that drive handshake outputs are not scanned,
since they are cleared asynchronously and no scan flop of the library has an
asynchronous clear. ``scan_out`` is low in functional mode.

Revision A1
===========

Revision A1 keeps every port, field and register above and changes two
behaviours. While ``STATUS.low`` is set, appends to sequences of length 0
park instead of taking a page, and appends and copies of running sequences go
on. A fork increment that would take a page past 256 references keeps it at
256 and sets ``STATUS`` bit 3, which is sticky and cleared by writing 1. A
page holds at most 128 references in normal use, one for each sequence, so
the count cannot overflow through the ports in either revision. In revision
A0 a count that had been corrupted past 256 references would wrap.
