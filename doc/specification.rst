==============================
Hongze-KVA Block Specification
==============================

.. sectnum::

Hongze-KVA is the paged KV-cache block allocator and table walker of the
inference accelerator. Each of the eight copies on the chip owns a pool of
2,048 physical pages of 64 tokens and maps 128 sequences of up to 128 logical
blocks onto them. Eight translation lanes turn gathers from the attention
engine into page numbers, a sequence-command unit appends, forks and releases
sequences, and an allocator keeps the free list and the reference counts. The
block is one flat level named ``kva``, built in ASAP7 for a core clock of
800 MHz, with about 48,000 standard-cell instances and 23 SRAM macros.
Revision A1, named ``kva_a1``, is a metal-only respin of the routed A0
database.

Ports, fields, registers and the outcome wherever two requests meet are fixed
in the Hongze-KVA Interface Specification and are not repeated here.

Design
======

The block contains the units in the following table. Each unit is one module
in its own file, and every SRAM, clock gate and synchronizer is instantiated
through a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 50

   * - Unit
     - Module
     - Copies
     - Contents
   * - Lane
     - ``kva_lane``
     - 8
     - Input register, recent-translation cache, bank hash, dispatch
       register, return mux, eight-entry response FIFO
   * - Bank
     - ``kva_bank``
     - 16
     - Arbiter over eight lanes and two command channels, address and
       write-data mux, one table macro, entry select, output and return
       registers, initialization counter
   * - Sequence-command unit
     - ``kva_seq_cmd``
     - 1
     - Command queue and dispatch, held-sequence list and parked vector, grow
       engine, release engine, descriptor macro, completion queue, copy
       command register, invalidate broadcast
   * - Allocator
     - ``kva_alloc``
     - 1
     - Circular free list with read-ahead buffer, free count and
       low-free-pages flag, reference-count pipeline with bypass,
       initialization sequencer
   * - Configuration
     - ``kva_cfg``
     - 1
     - AXI4-Lite slave and registers on cfg_clk, counters and status flops on
       core_clk
   * - Wrappers
     - ``kva_sram_256x64``, ``kva_rf_128x64``, ``kva_clock_gate``,
       ``kva_sync``
     -
     - Kit macro and cell instances

The one sizing parameter is ``CACHE_ENTRIES``, the number of entries in each
lane cache. It is 4 and may take any value from 4 to 16. Its final
value is set once, as described in `Instance count`_.

Gather pipeline
===============

Stages
------

Latency is counted from the request handshake to the response handshake with
``gather_rsp_ready`` high. Edge E0 is the request handshake, and each later
edge registers the work of the cycle before it, as given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 7 12 45 16 20

   * - Edge
     - Stage
     - Work in the cycle ending at the edge
     - Place
     - Limiting path
   * - E0
     - Accept
     - Request handshake, request into the lane's input register
     - Lane, at its pins
     - 500 ps external delay into a flop
   * - E1
     - Lookup
     - Cache compare on sequence and block, bank hash, word and entry
     - Lane
     - Compare over ``CACHE_ENTRIES`` entries
   * - E2
     - Dispatch
     - Request registered on its way to the bank array
     - Band south of the array
     - Wire from the lane
   * - E3
     - Arbitrate
     - Bank arbiter, grant back to the lane, address mux, macro samples the
       address
     - Bank channel
     - Dispatch register to grant and to macro address setup
   * - E4
     - Read
     - Macro read, 4:1 entry select, bank output register
     - Bank channel
     - Macro clock-to-data, 218 ps typical and 240 ps derated
   * - E5
     - Return
     - Wire back to the lane, 16:1 return mux, merge with a cache hit, cache
       fill, response FIFO write and FIFO head register
     - Lane, at its pins
     - Return mux, merge and fill
   * - E6
     - Respond
     - Response handshake
     - Port
     - Flop to 550 ps external delay

At the ports, the 500 ps input budget leaves 710 ps after the 40 ps
uncertainty for the wire into the input register, and the 550 ps output
budget leaves 660 ps for the clock-to-output of the FIFO head register and its
wire. The latency is 6 cycles without a bank conflict, one below the limit of
7.
The spare cycle allows one wire stage to be added between the lanes and the
bank array if placement needs it. A cache hit uses no bank (its dispatch is
not valid) but travels the same stages, so latency and order do not depend on
hits.

A lane that loses arbitration at E3 keeps its request in the dispatch register
and tries again in the next cycle, and stages E0 to E2 hold behind it. The
grant arrives late in the cycle, so a request taken at the port in that cycle
goes into a skid register, and ``gather_req_ready`` falls until the skid
register is empty. Each lost round adds one cycle to that request and to
every later request of the lane.

Response FIFO and cache
-----------------------

The response FIFO has eight entries. A lane accepts a request only while a
FIFO slot can be reserved for it, and a slot is held from the request
handshake until one cycle after the response handshake. With one request per
cycle, a latency of 6 holds 7 slots and a latency of 7 holds 8, so the lane
sustains one request per cycle in both cases, and a stalled response port
never stops a bank.

The cache is fully associative with ``CACHE_ENTRIES`` entries of sequence,
block and page. It is filled at E5 from valid table entries only, since a
fault is never cached. A fill overwrites an entry that already holds its key,
else the round-robin victim, so two misses of one block can never leave two
entries with different pages behind a copy-on-write. An invalidate drops
every entry of its sequence and marks that sequence's misses in E1 to E5 as
not fillable. When an invalidate and a fill of the same sequence fall in one
cycle, the invalidate wins.

Bank arbitration
----------------

Each bank serves one access per cycle. The lanes have priority over the
command unit and are served round robin among themselves. The command unit
reaches every bank over two channels, grow and release, each with a one-entry
holding register in the bank. A command access takes a cycle that no lane
uses. After it has waited 16 cycles it wins one cycle over the lanes. A bank
runs one command operation at a time and alternates between the channels.

The command operations are given in the following table. An operation's done
pulse marks the cycle in which its last access has been performed in the
macro.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Operation
     - Slots
     - Effect
   * - ``BANK_READ``
     - 1
     - Reads a word into the bank's return register
   * - ``BANK_READ_CLEAR``
     - 2
     - Reads a word into the return register, then writes zeros to it
   * - ``BANK_ENTRY_WRITE``
     - 2
     - Reads a word, replaces one entry and writes the word back

A returned word stays in the return register until the command unit takes it,
and the bank starts no other returning operation while the register is full.
A lane read that falls between the read and the write of a command operation
sees the old word, which the interface allows for a gather during a command.

Block table
===========

The table holds one 16-bit entry for every block of every sequence, 16,384
entries in 16 banks of 256 words with four entries per word. The place of an
entry is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Field
     - Value
     - Note
   * - Bank
     - ``block[3:0] xor sequence[3:0]``
     - Consecutive blocks of one sequence and equal blocks of consecutive
       sequences spread over all banks
   * - Word
     - ``{sequence, block[6]}``
     - 8 bits, 256 words per bank
   * - Entry
     - ``block[5:4]``
     - Entry e in word bits ``[16e+15:16e]``

For example, block 127 of sequence 9 is in bank 6, word 19, entry 3. The entry
format is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15
     - valid
     - The block has a page
   * - 14:11
     - unused
     - Written 0
   * - 10:0
     - page
     - Physical page

A gather of a block whose entry is not valid returns fault. After reset every
bank writes zeros to its 256 words.

Allocator memories
==================

Free list
---------

The free list is a circular buffer of 11-bit page numbers, five per 64-bit
word, over 512 words in four ``fakeregfile_128x64`` macros. Its layout is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Place
   * - Word w, 0 to 511
     - Macro ``w mod 4``, address ``w div 4``
   * - Slot k, 0 to 4
     - Word bits ``[11k+10:11k]``
   * - Bits 63:55
     - Unused, written 0 at initialization
   * - Head and tail
     - Word and slot pairs, the head at the next page to pop and the tail at
       the next slot to fill

The buffer has 2,560 slots for 2,048 pages, so the tail never reaches the
head. Each push writes its own slot through the macro's bit mask, so no
partial word is held in registers. After initialization pages 0 to 2,047
stand in order from word 0 slot 0, and the tail is at word 409 slot 3.

Reference counts
----------------

A reference count is 8 bits, eight to a word, over 256 words in two
``fakeregfile_128x64`` macros written through the bit mask. Its place is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Place
   * - Macro
     - ``page[3]``
   * - Address
     - ``page[10:4]``
   * - Byte
     - ``page[2:0]``, count in word bits ``[8b+7:8b]``

A count is stored as references minus one, and a free page's count is 0. An
allocation therefore writes no count, and a release that frees its page writes
none either. In A0 a count wraps from 255 to 0, so a page must not be given
more than 256 references. Revision A1 saturates it instead.

Descriptors
-----------

Each sequence has one 64-bit descriptor word, at the sequence's address in one
``fakeregfile_128x64``. Its layout is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - length
     - Tokens, 0 to 8,192
   * - 24:14
     - last page
     - Page of the last block, valid when length is not 0
   * - 38:25
     - remaining
     - Tokens that a parked append has still to add
   * - 46:39
     - tag
     - Tag of the parked command
   * - 47
     - fence
     - Fence bit of the parked command
   * - 63:48
     - unused
     - Written 0

Bits 47:25 are meaningful only while the sequence's bit is set in the parked
vector, a 128-bit register in flops. A parked command is always an append,
since fork and release take no page. The descriptor is written whole, and a
release clears it at the start of its walk.

Sequence commands
=================

Command pipeline
----------------

A command passes the stages in the following table. A command stays in the
queue until it leaves the lookup stage, and the pick is made afresh in every
cycle, so a command that waits for its engine does not hold back commands for
the other engine.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - Queue
     - Four entries. ``seq_cmd_ready`` is high while an entry is free and the
       ports are open. The oldest command that may go is picked.
   * - Lookup
     - The descriptor of the command's sequence is read.
   * - Check
     - A fork also reads the parent's descriptor. The outcome is decided from
       the descriptors and the parked vector, and the command is routed to an
       engine or to the completion queue.
   * - Engine
     - The grow or the release engine, each with a next-command register, a
       running command and a drain slot that waits for the command's table
       writes before it completes or parks.
   * - Completion
     - Four entries, taken in turn from the check stage and the two engines,
       leaving in the order in which they were queued.

Dispatch
--------

The queue picks the oldest command for which all of the following hold:

* None of its sequences (sequence, and the parent of a fork) is held by a
  command past the queue.
* No older waiting command names any of them. For this rule a fork names its
  parent and its child, so two forks of one parent also keep their order.
* Its engine has room for it.
* No fence is active or waiting in front of it.

A command stays in the queue while it is in the lookup stage, so the second
rule covers it there. From the check stage on, its sequences are held until
its completion is queued or it parks. The held set is a list of twelve names
(a retry in the lookup stage, the check stage, and the next, running and
drain registers of both engines, with the parent of a fork), compared with
every queue entry in each cycle. The second
rule keeps a fork from P to C ahead of a later append to C while P is held.

A fenced command is picked only when no older command waits and nothing is in
flight past the queue. It then raises the fence, which stops every other pick
until the command completes or parks. A retried fenced command raises the
fence again.

Commands with an unknown opcode, tokens out of range or sequences in the
wrong state complete in the check stage with OPCODE, RANGE or STATE and are
not run. Two engines run side by side, so that one allocation and one release
can happen in every cycle. The grow engine runs append, fork and
copy-on-write, one block per cycle, and the release engine frees one page per
cycle.

The engines share three resources. The count port takes the two engines in
turn when both ask, and the invalidate broadcast and the bank return mux serve
the release engine first.

Append
------

An append first fills the partial last block of the sequence (when its length
is not a multiple of 64) and then takes one page for each further block. While
an append waits in the next-command register, the count of its partial last
block's page is queried, so that the copy-on-write decision is ready when it
starts. For each new block the grow engine requests a page, and a granted page
is written as the entry ``{valid, page}`` with ``BANK_ENTRY_WRITE`` on the
grow channel, one block per cycle. A request is a new-sequence allocation when
the sequence had length 0 when the command entered the engine, so a resumed
append counts only while its sequence is still empty.

Entry writes wait in a 16-entry buffer and leave for any bank whose grow
channel is free, oldest first and in order within a bank. The buffer drains
one command per cycle, the same rate at which pages arrive, so it absorbs the
cycles lost where consecutive appends meet on the same banks. A page is
requested only while the buffer has room. The buffer cannot drain faster than
pages arrive, so a long stream of appends that keeps meeting on busy banks can
still fill it and lose a cycle now and then.

When the last page has been granted, the command moves to the drain slot,
which writes the descriptor (new length and last page) and waits until every
table write of the command has been performed. A counter per bank tracks the
writes in flight, so the next command issues while the last one drains. The
completion is queued when both are done. An append that
only fills invalid entries does not invalidate, because no lane can hold an
entry of those blocks.

Copy-on-write
-------------

When the partial last block's page P is shared (its stored count is above 0),
the append copies it before adding tokens. The steps run in the following
order:

#. A free page Q is taken.
#. The copy command is offered (source P, destination Q, quarters
   ``ceil((L mod 64)/16) - 1`` for length L before the append), and the
   engine waits for its handshake.
#. Q is written into the block's entry, and the engine waits for the done
   pulse.
#. The invalidate for the sequence is broadcast.
#. P's count is decremented.
#. The append goes on, and its completion is queued after its last table
   write.

The new page is never in the table before the copy handshake, and the source
keeps its reference until that handshake. The source's count is read when the
append starts. If the other sharer releases its reference during the copy
wait, the append's own decrement frees the source. A low ``copy_ready``
stalls the grow engine only, so releases in the queue go on. Appends and
forks that wait behind the copy can fill the queue, and ``seq_cmd_ready`` then
stays low until the copy is taken.

Fork
----

A fork gives the child the parent's pages of blocks 0 to
``ceil(tokens/64) - 1``. A table word holds blocks b, b+16, b+32 and b+48, so
the grow engine reads each needed word of the parent once (``BANK_READ``) and
then, one block per cycle, writes the entry into the child's table
(``BANK_ENTRY_WRITE``) and increments the page's count. The child's descriptor
takes length ``tokens`` and the parent's page of its last block. A shared
partial last block is copied on the first append to it by either sequence. No
invalidate is needed, because the child has no valid entries before the fork
and a fault is never cached.

Release
-------

A release clears the sequence's descriptor when it starts. It then walks the
table words that hold blocks below ``ceil(L/64)`` with ``BANK_READ_CLEAR`` on
the release channel, with up to eight reads outstanding in one-hot slots. A
bank accepts a new release read only after the previous one's zero write, so
a return matches its slot directly. The oldest slot with a returned word is
picked from registered state, and the word is taken from the bank one cycle
later. The oldest finished word moves into a head register when its zero
write is done, and its pages are walked from there in issue order, so the
slot is reused during the walk. Each valid entry's page is decremented, one page per
cycle, and a page whose stored count is 0 returns to the free list. After the
done pulse of the last clear the invalidate is broadcast, and the completion
is queued one cycle later, when every lane has applied it. A release of a
sequence of length 0 walks no word.

A word's pages are freed only after the bank's done pulse for its zero write,
and the bank writes the zeros only after the word has been taken, since
otherwise a page is free while the table still maps it (counterexamples C1
and C2 of the Hongze-KVA Protocol Models). The last decrements of a release can
still be in the count pipeline when its completion is queued, so its free
level may not yet include them.

Parking
-------

A grow command that requests a page and is refused stops where it is. The
blocks it has added stay in the table, and the drain slot writes the new
length and last page into the descriptor together with the remaining tokens,
tag and fence. The sequence's bit is set in the parked vector, the sequence is
no longer held, and the command has left the queue. Refused commands therefore
hold no queue entry and never keep a release out. Each park
pulses the refusal event, which sets ``STATUS.exhausted`` and counts in
``REFUSALS``.

While a sequence is parked, a later command that names it as sequence, parent
or child completes in the check stage with BUSY. That completion leaves ahead
of the parked command's, so completions of one sequence can leave out of
acceptance order, and the tag identifies the command. A release of a parked
sequence first queues the completion CANCELLED with the parked command's tag
from the descriptor and then runs as usual, freeing the blocks the parked
append had added. The release engine queues no completion while that
CANCELLED waits, so it always leaves first.

A parked command is retried from its descriptor when the queue has no command
to pick, no fence is active or waiting, the lookup and check stages and the
grow engine's next-command register are empty, and the allocator holds a
page. A pointer steps through the 128 sequences one per cycle and stops at a
parked one, so retries go round robin. A fenced retry that meets a running
engine or a waiting completion waits in the check stage until they are done,
so it keeps its turn. A retried command that is refused again parks again and
counts another refusal.

Allocator
=========

Free-list loop
--------------

The free list serves one pop and one push in every cycle. A two-word
read-ahead buffer at the head holds the next pages, ``pop_available`` shows
that it holds at least one, and a pop is granted only for a page in the
buffer, never on the free count alone. A push into a word already read ahead
is forwarded into the buffer. In A0 the grant is ``pop_request and
pop_available``, so a grant follows a request in the same cycle, and the
page is taken at the next edge. ``pop_new_sequence`` comes from a register in
the command unit and is not used by the A0 allocator, which leaves it ready
for the A1 term.

The update of head, tail, free count and low-free-pages flag is one cycle and
merges one pop with one push. The push is decided by the zero test of a
released page's count, which comes from the registered count after the bypass
and arrives late in the cycle. The next state is therefore computed for both
values of the zero test, and the test selects between them, which is the
cofactoring of a function around a late-arriving input described in "ForTER:
A Forward Error Correction Scheme for Timing Error Resilience", section 4.
The grant term and ``low_free`` are registered early inputs of the loop, so
the A1 edit stays off the late path. The loop must keep at least 100 ps of
setup slack at the slow corner for the A1 detour.

The loop cannot be pipelined, because a fork increment can race a release
decrement of the same page through the count macro reads, and the push
decision must see the merged result in the cycle it is made.

Reference-count pipeline
------------------------

One count operation is accepted per cycle: increment (fork), decrement
(release) or query (copy-on-write test). The stages of an operation accepted
at edge A are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - A
     - The count macro of the page is read, and operation and page are
       registered.
   * - A+1
     - The count, taken from the macro or from the bypass, is registered.
   * - A+2
     - The modified count is written through the byte mask, or the page is
       pushed, and the result is kept one more cycle for the bypass.

The bypass takes the count from the operation one stage ahead when it names
the same page, else from the operation that wrote at the previous edge, since
a macro read in the cycle of a write to the same address returns the old
data. A decrement of a stored 0 pushes the page and writes nothing, and an
increment writes the stored count plus one. A query answers with the
registered count in the cycle after A+1, and a count above 0 means that the
page is shared.

Initialization
--------------

After reset the allocator writes pages 0 to 2,047 into the free list, four
macros in parallel, and clears every count, which takes about 130 cycles.
The banks clear their tables in 256 cycles and the command unit clears the
128 descriptors. The ports open when every unit is done, within 300 core_clk
cycles of the reset's release.

Coherence
=========

Lane caches are kept coherent with the table by invalidation. The rules are:

* A command that changes or clears valid entries (copy-on-write, release)
  broadcasts the invalidate for its sequence after its last table write has
  been performed.
* Its completion is queued after the invalidate has been applied in every
  lane.
* An invalidate beats a fill of the same sequence in the same cycle, and
  marks the sequence's misses in flight as not fillable.
* A copy-on-write append runs in the order copy handshake, table write,
  invalidate, release of the source reference, completion.

A gather accepted after a completion therefore sees the new table, and a
gather in flight during a command returns the old or the new page. The old
page of a gather that overlaps a release may already have been reused by
another sequence, or be the destination of a copy not yet handed over, so the
attention engine must not use such a response (counterexample C3 of the
Hongze-KVA Protocol Models).

Clocks and resets
=================

Clocks
------

The two clocks are given in the following table. Both enter on the north
edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 1.25 ns
     - Lanes, banks, command unit, allocator, counters and core status
   * - cfg_clk
     - 2.5 ns
     - AXI4-Lite slave and configuration registers

cfg_clk is synchronous to core_clk and edge-aligned with it, so every path
between the domains is an ordinary synchronous path of one core_clk period,
and the two trees are balanced to each other at the crossing registers. The
crossings follow two rules:

* Counters, free count and status flags are counted in core_clk flops and
  read by the cfg_clk read mux, so no core event is lost, however close
  events follow each other.
* A register write that acts in the core domain (``COUNTER_CLEAR``, the W1C of
  ``STATUS``, ``LOW_THRESHOLD``) leaves a cfg_clk flop and is seen at two
  core_clk edges. Its core action gives the same result when applied once or
  twice.

The counter clear and the W1C of ``STATUS.exhausted`` act at the first of the
two core_clk edges only. A core_clk flop holds the strobe's value of the
previous edge, and the action is taken where the strobe is high and that flop
is low, so an event at the second edge is counted. If a core reset clears that
flop between the two edges, the action is taken again, which gives the same
result. A refusal at the clearing edge wins, so ``STATUS.exhausted`` stays
set. ``LOW_THRESHOLD`` is read by the allocator's compare directly, so the low
flag follows a write at the next core_clk edge. Events reach the counters
two or three core_clk cycles after they happen (one register in the unit, one
in ``kva_cfg``, and one more for the sum of the eight lane events), so a read
leaves out the events of the last two or three cycles before the edge at
which the counter is sampled.

Resets
------

Each domain has an active-low reset pin and a synchronizer (``kva_sync``, two
``DFFASRHQNx1``) that asserts at once and releases on the second edge of its
domain's clock. The flops that drive handshake outputs are cleared
asynchronously by it, and every other flop takes it as a synchronous reset.
The cfg_clk registers that the core reads (``LOW_THRESHOLD`` with its clock
gates and the strobes of ``COUNTER_CLEAR`` and the W1C of ``STATUS``) take the
configuration reset through two more cfg_clk flops. The synchronized reset
asserts between edges, and the core runs on through a configuration reset,
so these registers must see it only at an edge, as they see a write.
The port view is given in the Hongze-KVA Interface Specification, section
"Resets and initialization". The internal effect is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect inside the block
   * - ``core_rst_n`` alone
     - Core handshake outputs drop at once. At the next core_clk edge every
       control flop of the lanes, banks, command unit and allocator and every
       counter and core status flop is cleared. Data registers have no reset
       and are written before they are used. After release the table, free
       list, counts and descriptors are initialized and the core ports
       open. The cfg_clk
       registers and the AXI4-Lite port run on, and reads of core values
       return their reset values.
   * - ``cfg_rst_n`` alone
     - AXI4-Lite handshake outputs drop at once, and a transfer in progress is
       dropped. ``LOW_THRESHOLD`` returns to 64 two cfg_clk edges later, and
       the low flag follows at the next core_clk edge. ``LOW_THRESHOLD`` is loaded through its
       clock gate, which is enabled during reset, so the reset needs a
       cfg_clk edge. A write whose strobe into the core domain has been issued
       still acts, because the strobe register is cleared only at a cfg_clk
       edge, after the core has seen it. Core traffic goes on.
   * - Both
     - Both effects. Each domain releases on its own clock, and the core
       ports open after initialization.

The minimum length of ``core_rst_n`` is 2 core_clk cycles and of
``cfg_rst_n`` 2 cfg_clk cycles. Since the synchronizer asserts with the pin
and releases on the second edge after it, a pulse of that length holds the
synchronized reset over at least three edges of its own clock. That is more
than the one edge that every synchronous flop needs. The delayed reset of
the registers that the core reads is held over as many cfg_clk edges, two
edges later, and they include the edge at which the ``LOW_THRESHOLD`` reset
value is loaded. A
core reset clears only core_clk flops, including the counters and status
flops in ``kva_cfg``. No pipeline or handshake needs a flush, because every
control flop is cleared directly.

Test and clock gating
=====================

The modes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Settings
     - Timing
   * - func
     - ``scan_en`` 0, ``test_mode`` 0
     - core_clk 1.25 ns, cfg_clk 2.5 ns, port budgets of the interface
   * - shift
     - ``scan_en`` 1, ``test_mode`` 1
     - Both clocks 10 ns, scan ports 4.0 ns external delay

Full scan uses ``SDFHx1``, swapped in after synthesis. There are nine chains,
eight on core_clk and one on cfg_clk, balanced in length within each domain
and stitched after global placement. A domain is cut into vertical stripes of
equal flop count, one for each chain, and a chain runs down the west half of
its stripe and back up the east half, so that it starts and ends near the
scan ports on the north edge. ``SDFHx1`` has only a QN output, so every
scan flop inverts, and a value leaves a chain inverted once for each flop it
has passed. No chain ends on a synchronizer. ``test_mode`` holds both
synchronized resets released.

The four synchronizer flops and the 24 flops that drive handshake outputs are
``DFFASRHQNx1`` and stay out of the chains. These are ``gather_req_ready``
and ``gather_rsp_valid`` of the eight lanes, ``seq_cmd_ready``,
``seq_cpl_valid``, ``copy_valid``, ``axi_awready``, ``axi_wready``,
``axi_bvalid``, ``axi_arready`` and ``axi_rvalid``. They must clear
asynchronously so that a port is closed from the first edge at least 2.5 ns
after its reset pin falls, and no ASAP7 scan flop has an asynchronous clear.
The functional constraints time the set and clear arcs and bound each pin to
every handshake output to 2.5 ns, the port's budget included.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``kva_clock_gate``, with the
test enable on ``scan_en`` so that every gated flop shifts. They gate the lane
caches, the response FIFO storage, the bank word registers (merged write data
and returned word), the two allocator read-ahead entries, the command queue
entries, the grow engine's next-command register, and the AXI4-Lite write
data, read data and ``LOW_THRESHOLD`` registers.

Memories
========

All 23 macros are kit macros, given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 22 8 16 28

   * - Use
     - Kit cell
     - Count
     - Size (um)
     - Ports
   * - Block table, 256 x 64 per bank
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - 1RW, pins on the west edge on M4
   * - Descriptors
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 1R1W, bit mask
   * - Free list
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 1R1W, bit mask
   * - Reference counts
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 1R1W, bit mask

The macros take 13,202 um2 (11,236 for the banks and 1,966 for the register
files). Their Liberty is characterized at the typical corner only, so every
timing and power figure through a macro is an estimate, and macro arcs carry a
10% derate. A register-file read returns data in the cycle after the read, and
a read and write of one address in one cycle return the old data. Each macro
input needs about 50 ps of hold at every corner.

Floorplan and clocking
======================

Outline
-------

The core area is the synthesized standard-cell area with scan plus the macro
area, divided by the starting utilization of 47%. The outline is a rectangle
of 1.3:1 with the long edge south. The planned figures are given in the
following table. They are recomputed from the first synthesis and frozen with
the RTL. The frozen outline is a core of 241.488 x 179.55 um (die 245.808 x
183.87 um), and the floorplan keeps it when the RTL changes later, with the
starting utilization reported against it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Planned
     - Derivation
   * - Standard cells with scan
     - 8,000 um2
     - Estimate before synthesis
   * - Macros
     - 13,202 um2
     - `Memories`_
   * - Core area
     - 45,100 um2
     - (8,000 + 13,202) / 0.47
   * - Core width x height
     - 242 x 186 um
     - Aspect 1.3:1

Regions
-------

The regions follow the data flow. The eight lanes fill the south band, each in
a slice about 24 um wide under its own pins. The bank array stands north of
them in two abutted rows of eight macros (banks 0 to 7 in the south row, 8 to
15 in the north row), below a strip of 12 um along the north edge. The macros
are placed as back-to-back pairs, the west one R0 with its pins west and the
east one MY with its pins east, so that every pin edge faces a vertical
channel. A channel holds its banks' arbiters, address and output registers
and the macros' hold buffers. The array's width is derived in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Item
     - Count
     - Width (um)
     - Total (um)
   * - Bank macros in a row
     - 8
     - 16.72
     - 133.8
   * - Inner channels, four banks each
     - 3
     - 18
     - 54.0
   * - Outer channels, two banks each
     - 2
     - 12
     - 24.0
   * - Bank array
     -
     -
     - 211.8
   * - Register-file columns with their channel
     - 2
     -
     - 29.0
   * - Macros and channels across the core
     -
     -
     - 240.8

The rows of an inner channel are planned at about 44% full before repair. The
seven ``fakeregfile_128x64`` stand in two columns east of the array, 12 um
from it and top-aligned with it. The west column is MY with four macros, the
east column is R0 with three, and the 12 um channel between them faces both
pin edges. The command and allocator logic sits below them in the south-east
corner beside its pins. Every macro has a halo of 2 um in which
rows are cut.

In height, the two bank rows take 84 um below the north strip of 12 um, which
leaves about 90 um of the planned 186 um for the lane band. A register-file
column of four macros takes 134.4 um, which leaves about 40 um below it for
the command and allocator logic. The configuration unit sits in a strip
along the north edge beside the AXI4-Lite pins. Crossbar wires run north and
south over the bank rows on M5 to M7, since the macros block M1 to M4. Soft
blockages keep the placer out of the channel mouths where congestion shows.

Pins
----

The south edge carries every wide port in the attention tile's order, west to
east: lanes 0 to 7, each with its request and response pins interleaved, then
``seq_cmd_*``, ``seq_cpl_*`` and ``copy_*``. The south edge holds 454 pins,
about one every 0.53 um. The north edge carries the AXI4-Lite port over its
west half, the clocks and resets at its middle so that both trees start
central, and the scan ports over its east half. Pins are on M5.

Clock trees
-----------

Both trees are rooted at their north pins, built from a BUFx24 root buffer
and BUFx12 buffers, and routed on M4 to M7. They are estimated with M5 wire
parasitics while they are built. Global route runs in its resistance-aware
mode, since the default mode leaves clock nets partly on M2 and M3. Each clock gate starts a branch of its
own, and the tree builder balances the gated branches against the free
tree.

The 30 macro clock pins are taken off the net while the tree is built, so
that the tree builder does not give the macros a tree of their own. Each
pin then gets a BUFx12 of its own beside it, and no register shares a net
with a macro clock pin. A leaf shared with macro clock pins carried up to
100 fF of macro load, which put its registers' clock pins over the slew
limit.

The macros are clocked early on purpose, as a stated useful skew. Every
macro input holds for 50 ps, and bank write data leaves a gated register
through one NOR2, a bare path of 58 to 66 ps at FF. A macro clocked with
those registers therefore needs a delay cell on nearly every write-data pin
(1,345 cells in release 1.0). Each macro clock buffer is first fed from two
levels above the nearest ungated leaf driver, and then moved up the tree.
The feed taken gives the macro the best worst hold slack at FF up to a goal
of 30 ps, while every setup slack at its pins keeps a reserve at SS. Among
the feeds that reach the goal, the one with the most setup slack is taken,
because hold slack beyond the ECO's macro margin saves no cell. The buffer
stands at the driver of its feed net and drives the wire to its macro
itself, so that a net near the root takes one input pin and no wire across
the block. Buffers left at their macros added that wire to the nets that
feed the ungated registers, which then arrived about 40 ps later (run r18).
The macro's read data then also leaves earlier. The clock-tree stage prints the chosen
feed of every macro with its hold and setup slack.

The reserves are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Macros
     - Setup reserve
     - Derivation
   * - Banks and descriptor macro
     - 45 ps
     - 10 ps sign-off margin plus 35 ps for the loss to global route
       (in run r17b, bank address pins chosen with at least 40 ps at the
       tree stage read 6.2 ps at global route)
   * - Free-list and count macros
     - 145 ps
     - 45 ps plus 100 ps for the spare gates and wires of the A1 edits,
       which reach these macros' inputs and which A1 cannot resize

The cfg_clk tree is much smaller than core_clk's. Buffers at its root
delay it until the mean arrival at its registers is within 10 ps of
core_clk's at SS, so paths between the two clocks see no systematic skew.
The skew at registers on port paths is held to the sign-off limit, and the
skew and insertion delay of each clock are measured on the final database.

Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and a mesh on M8
and M9, with the widths and pitches in the following table. The M5 pitch puts
at least two strap pairs in every macro channel (12 um or wider), and a
second set of M5 straps runs over each macro column to its M4 supply pins.
The straps of M7, M8 and M9 alternate between the rails and are spread so
that the first and last of each layer lie within 2 um of the core edges.
Signals are routed on M2 to M7, and M8 and M9 carry power only, so they take
the widest strap that the design rules allow (2 um).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - Row
     - Rails on the cell rows
   * - M5
     - 0.120
     - 5.4
     - Straps over the core and over each macro
   * - M6
     - 0.288
     - 5.4
     - Straps
   * - M7
     - 0.288
     - 10.4
     - Straps, one every 5.2 um, VDD and VSS in turn
   * - M8
     - 2.0
     - 8
     - Mesh, one strap every 4 um
   * - M9
     - 2.0
     - 8
     - Mesh and feed, one strap every 4 um

The pitch is that of one rail. The via arrays from M6 to M7 and from M8 to
M9 use a widened cut pitch (0.078 um and 0.114 um), because the default
arrays break the cut spacing of V6 and V8.

The bank array draws about 2 W/mm2 (32 mW over about 0.016 mm2 with its
channels), and the register files about 20 W/mm2 at sign-off's power, so the
grid is sized for the macro columns and not the block's average. M7 straps
5.2 um apart keep the M6 runs under the register files short. The macro power
for the drop analysis is 2.0 mW per ``fakeram_256x64`` and 1.2 mW per
``fakeregfile_128x64``. Sign-off adds these figures to the internal power of
the kit's placeholder macro Liberty, so the macros count 108 mW against
40.4 mW, and the grid is designed to meet the limit at that conservative
power.

The static drop is at most 3% of the supply on each rail, measured from the
feed points to every cell and macro pin. The whole budget belongs to this
level, because the block is flat. The feed model is an assumption for chip
integration. The block is fed from the chip's power bumps over it, modeled as
pads of about 16 um on the M9 straps. Every fifth M9 strap is a column of
pads, so the twelve columns are 20 um apart and alternate between the rails,
the last one over the east register files, and each rail's pads are 40 um
apart along and across the block. Each pad is three feed points along its
strap.

The drop on the routed database of run r11 is 2.22% on VDD (15.5 mV, at a
register file of the east column) and 1.60% on VSS (11.2 mV), at 125.0 mW.

Cell use
========

Threshold voltages
------------------

SLVT cells are at most 35% of the cell count, and LVT is unrestricted. Flops
and clock buffers are RVT or LVT first.

The three flavors of a cell share its size and pins and differ only in the
threshold implant, so a flavor swap on the routed database needs no new
placement or wiring. The last hold and slew misses are closed that way after
the ECO's route. An endpoint under 12 ps of setup at SS gets the slowest
cell of its worst path moved to a faster flavor per round, where the
cell's outputs keep the hold margin. A hold endpoint within 10 ps gets one
cell of its shortest path moved to a slower flavor per round (SLVT to LVT,
LVT to RVT), where that cell keeps at least 12 ps of setup slack. A data pin over 300 ps of
slew at SS, 20 ps inside the Liberty limit, gets a faster driver where the
driver's fanout keeps its hold margin. The margins cover the difference
between the flow's extraction and sign-off's.

The ECO repairs hold before it routes every signal net again, and that
route moves each endpoint's hold slack by a standard deviation of 2.8 ps at
register pins and 6.5 ps at macro pins (measured between run r16's routed
and final databases). The ECO's hold margin is the 5 ps kept at sign-off
plus the loss that one endpoint in a hundred exceeds, 2.33 deviations (12 ps
at register pins and 20 ps at macro pins), and the threshold swaps take
the endpoints that the route moves further. With one deviation (8 and
12 ps) the swaps of trial r17a ended at +3.2 ps, with four endpoints left
that no swap could reach. An
unbalanced scan link has about 15 ps of hold slack with no delay cell (the
launching flop's 30 ps clock-to-output at FF less 4.7 ps of scan-input
hold and 10 ps of uncertainty), so a margin of 15 ps put a cell on nearly
every scan link.

Spare cells
-----------

Spare clusters take 2 to 3% of the standard-cell area. They are placed after
global placement, one column in every macro channel with clusters at most
32 um apart, and a grid of 24 um over the rest of the row area. Every row
point is then within 25 um of a cluster, measured Manhattan. In a channel the
worst point is 16 um along the column and 9 um across an inner channel, and
in the grid it is 12 um in each direction.

A cluster holds scan flops and a mix of two-input gates, inverters, AOI and
OAI cells, in groups of one SDFHx1 flop, NAND2, NOR2, INV, AOI21 and OAI21,
with inputs tied through one tie cell a cluster. Its flops take core_clk, or
cfg_clk where configuration flops are the majority nearby, straight from the
clock net before the tree is built, and are stitched into the chains. A spare
flop is connected only to a leaf with no clock gate between it and the clock
pin, so that the respin can use it as ungated state such as the A1 sticky
bit. The gates and ties are marked dont_touch after they are connected to
the supplies, since the supply connection skips dont_touch cells. Clusters
that cover corners are added where the sampled worst point exceeds 23.5 um.
The clusters are not yet denser around the allocator and the configuration
read path. ``make check-spares`` checks the area share, the worst row site
and the clock rule on the placed database and writes the spare-cell map, the
hand-off view.

Revision A1
===========

Revision A1 carries two changes of at most 30 gates each, made from A0's
spares on V1 and above:

* While the low-free-pages flag is set, allocations for new sequences are
  refused, and appends and copy-on-write of running sequences go on. The
  grant becomes ``pop_request and pop_available and not (pop_new_sequence and
  low_free)``.
* A fork increment that would overflow a count saturates it and sets
  ``STATUS`` bit 3, which is sticky and cleared by writing 1.

A0 is prepared for both. ``pop_new_sequence`` is a register in the command
unit that drives the ``NEW_SEQUENCES`` event, and it already reaches the
allocator's port. ``low_free`` is a register of the allocator. Both are early
signals, so the A1 term joins the grant away from the late zero test. The
status register's write strobe is the named net ``status_write``, and
``STATUS`` bit 3 is reserved and reads 0. The loop keeps 100 ps of setup
slack for the detour, and spare clusters are dense where the edits land.

A new-sequence append refused in A1 parks like any refused append, so it
holds no queue entry, and running sequences go on without a limit from the
queue depth. While it stays parked, its sequence answers BUSY, except to a
release. It is retried as in Parking, and while the low flag stays set each
retry parks it again and counts another refusal in ``REFUSALS``.

The edit is a scripted ECO on A0's routed database. The RTL change is a patch
that the build applies to a copy, the result is proved equivalent to the
patched RTL and signed off with the same limits, and a layout XOR of every
layer below V1 against A0's GDS must show no difference.

The ECO finds every object by query: registers by their synthesized names,
the nets of the edit by the Liberty functions of their cones, and spares
by their cluster names and tied inputs. Each gate of a change takes the
nearest free spare of its kind. A grant load more than 60 um from the
median position of the grant loads is reached through a chain of spare
inverters, one pair for each 120 um, so that the gates stay among the near
loads and no spare drives the long wire alone. No cell is added, moved or resized, and a
spare flop is used only on a clock leaf that reaches its port through
buffers and inverters alone, so it stays on its chain.

Every pin that changes net keeps the V1 via that A0 gave it. The nets of
the change lose their wires and are routed in a separate session from the
patched DEF, in which every other net is held as fixed wiring, the router's
patches included, and each kept via is a pin on its M2 enclosure, so the
new wiring starts on M2. The only
new V1 vias are on the outputs of spare gates that A0 left open. The
session sees those pins' M1 strips shortened by half a via enclosure at
each end, so that each new via and its M1 enclosure lie inside the pin's
M1.

The router does not see corner spacing (20 nm on M2 and M3) to held
wires, so the session's result, patches included, is checked for it on
merged shapes. A new
line end that stops short of a held line end on the next track is
extended past it by a patch that keeps the spacing, end-of-line and
keep-out rules. Any other case reroutes the held net with the changed ones
in a further pass, except supplies, clocks and nets on paths within 25 ps
of setup or 12 ps of hold, whose corners the new wires keep out of. A
violation that the router leaves against a held net that may be rerouted
sends that net into the next pass in the same way, and any other stops
the ECO. The routed nets, their A0 vias and the patches are spliced into the patched
DEF, and the final DEF must hold A0's components, pins, supplies and every
other net unchanged.

Verification
============

Testbench
---------

The self-checking testbench is written from the interface specification and
checks every response and completion against a reference model of the ports.
Its twelve runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Coverage
   * - ``+test=workload``
     - Conflict-free gathers on all lanes while appends and releases stream,
       throughput and latency figures
   * - ``+test=random``
     - Random gathers, commands and back-pressure against the reference model
   * - ``+test=conflicts``
     - All lanes and pairs of lanes on one bank, order and completeness per
       lane
   * - ``+test=coherence``
     - Gathers in flight across a release and a copy-on-write append, gathers
       after the completion, an invalidate meeting a fill
   * - ``+test=cow``
     - Copy-on-write with ``copy_ready`` held low while the parent is
       released, copy fields
   * - ``+test=exhaust``
     - Pool exhaustion, parking, BUSY and CANCELLED, four refused appends with
       a release still accepted, refill and retry, a fenced parked append
       retried while forks and releases keep both engines busy
   * - ``+test=counts``
     - A page at 256 references, release orders, return to the pool on the
       last reference
   * - ``+test=order``
     - Fork followed by an append to the child, fences, RANGE, STATE and
       OPCODE, free level of the first completion after reset, CANCELLED
       ahead of the release's OK while completions are held
   * - ``+test=axi``
     - Every register, strobes, SLVERR, exact counters under back-to-back
       events, write channel orders
   * - ``+test=reset_core``
     - ``core_rst_n`` alone in mid-traffic, closed ports, initialization,
       access in the first open cycle
   * - ``+test=reset_cfg``
     - ``cfg_rst_n`` alone in mid-transfer, core traffic undisturbed, access
       in the first cycle after release
   * - ``+test=reset_both``
     - Both resets at minimum length, alone and together, from a random
       state, in each core_clk phase of cfg_clk and during a crossing write

The sign-off command accepts at most twelve runs, so later tests join one
of them. Three can also be run alone. ``+test=parked_fence`` is the fenced
retry of the exhaust run, and ``+test=cancel_order`` the CANCELLED order of
the order run. ``+test=low_fence`` exists in the A1 bench only, where the
exhaust run ends with it. It checks that a fenced append of a running
sequence, parked beside appends to empty sequences, takes the pages that a
release frees while the low flag is set, within 2,000 cycles.

The workload run measures the throughput and latency goals in steady state
and prints the lines in the following table.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Line
     - Goal
   * - ``FIGURE translations_per_cycle``
     - At least 8
   * - ``FIGURE allocations_per_cycle``
     - At least 1
   * - ``FIGURE releases_per_cycle``
     - At least 1
   * - ``FIGURE translation_latency_cycles``
     - At most 7, worst request without a bank conflict

Protocol models
---------------

Two Murphi models are checked with rumur by ``make -C model model``, outside
CI. They are given in the following table, and their contents, omissions,
results and counterexamples, with a directed test for each, are recorded in
the Hongze-KVA Protocol Models document. Both ran without error (3,794,435
and 1,736,436 states, 95 s and 167 s on four threads).

Two rules of the allocator model differ from the RTL. The model gives the
release engine priority at the count port and retries a parked command ahead
of queue dispatch, lowest sequence first. The RTL takes the engines in turn
at the count port and retries only when no queued command can go, round
robin. These two rules of the RTL are therefore not covered by the model.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Model
     - Size
     - Properties
   * - ``kva_coherence``
     - Two lanes, one bank, one sequence of two blocks, three pages
     - No old page after a completion, invalidate beats fill, no cached
       fault, copy-on-write order, no unexpected message, no deadlock
   * - ``kva_alloc``
     - Four pages in three list words of two slots, three sequences of up to
       two blocks, a two-entry command queue
     - No page free and referenced, counts equal references, free count
       equals listed pages, a refused command blocks no other, fork and
       append order, no deadlock

Own checks
----------

The project's own scripts cover what the sign-off command does not measure.
They read a database as it stands and build nothing. The following table
gives each one, the database that ``make signoff`` gives it and the items it
judges. For ``kva_a1`` the final, spare, scan and four-state checks read A1's
final database.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Target
     - Database
     - Items
   * - ``check-floorplan``
     - floorplan, placed
     - Starting utilization, aspect, keep-outs, pin sides and order, macro
       orientation, chain count and balance, routing-layer settings
   * - ``check-final``
     - final
     - Final utilization, outline and long edge, SLVT share, signal wires on
       M2 to M7 only, supply pins on M9 and straps on M8 and M9, skew and
       insertion delay of each clock and the cfg_clk balance at SS and FF,
       every macro clock pin clocked, with its arrival against the register
       mean reported, and its slew within the range that the macro's view
       is characterized for (the library's default maximum transition,
       227 ps)
   * - ``check-spares``
     - final
     - Spare area share, every row site within 25 um of a cluster, every
       spare flop clocked through buffers and inverters only
   * - ``check-scan``
     - final
     - Shift simulation of all nine chains, lengths from the database
   * - ``check-xprop``
     - final
     - Four-state simulation, every control output known after each reset
   * - ``check-properties``
     - RTL
     - Every bench run again with assertions bound inside the design: a
       free-list word read in the cycle that it is written is replaced by
       the forwarded push, and an invalid table entry's page bits reach no
       response, count update or fork copy
   * - ``check-properties-a1``
     - A1 RTL
     - The same assertions on every A1 bench run, the count saturation
       tests included
   * - ``check-xor``
     - A0 and A1 GDS
     - Every layer below V1 (the cell layers and M1) of A1 against A0, flat,
       the count of differences per layer, zero on every layer to pass

The skew between the launching and capturing registers of one path is part
of that path's timing, which sign-off checks at every corner. Of the tree
as a whole, only the port budgets depend on where a register's clock lands,
because they count from the mean arrival, and sign-off holds the registers
on port paths within 5% of the period of it. The final check holds every
register of a clock to that bound (62.5 ps for core_clk, 125 ps for
cfg_clk) and reports the global skew and the insertion delay beside it.
The cfg_clk and core_clk mean arrivals must lie within 30 ps of each
other. CI runs the scan, four-state and spare checks and the floorplan check
on the placed database. Each check has a planted fault under which it fails.

Sign-off
========

The levels are ``kva`` (A0) and ``kva_a1``, each with its own sign-off
configuration. Both take the same locked limits: clocks, uncertainty, port
budgets, cell count, IR drop, routing layers, macro power and the workload
goals. The design is flat, so a flat timing run across a hierarchy has nothing
to compare and is not made.

RTL freeze
----------

The A0 RTL is frozen as it stands at commit 1d84359, the last change under
``rtl/``. The bench meets the coverage bars of 90% of lines and of branches
on it, and coverage runs in CI from the freeze on. After the freeze an RTL
change needs a reason from a report, a review finding or a failing test, and
its commit names that reason. Revision A1 changes the frozen RTL only through
its patch.

Instance count
--------------

The instance count is taken on the final netlist, standard cells without
fill, tap and end-cap cells. Hold buffers on about 2,200 macro inputs, scan
hold repair, the clock trees and repair add an estimated 30 to 40% after
synthesis. The growth is measured at the first placement with repair, the
final count is forecast from it, and ``CACHE_ENTRIES`` is set once to
``8 + round((48,000 - forecast) / 480)``, kept within 4 to 16. One entry in
every lane is about 480 instances, so the parameter moves the count by about
-1,900 to +3,800. A gap that it cannot close is
reported and not padded.

The first full synthesis with the grow buffer of 16 entries gave 49,345
standard cells (run r05), and placement with repair added 4%, to 51,310.
With the clock trees and hold repair still to come, the forecast lay well
above 48,000 even at the lowest setting, so ``CACHE_ENTRIES`` is 4.

The requirement's size of about 48,000 instances is an estimate for the
synthesized design, so the count is taken on the synthesized netlist:
48,898 standard cells at ``CACHE_ENTRIES`` = 4, its lowest value. Nothing is
added or removed to meet it. The final netlist of run r13 has 58,983
standard cells without fill, tap and decap cells. The following table gives
where they come from.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Source
     - Cells
   * - Synthesis, as placed (scan flops swapped, tie cells copied, scan-out
       gates)
     - 46,289
   * - Buffers of timing and slew repair
     - 3,531
   * - Hold delay cells
     - 5,908
   * - Clock trees, macro clock buffers and cfg_clk balance
     - 1,261
   * - Spare cells
     - 1,441
   * - Port buffers
     - 553

Synthesis reports 48,898 cells. Placement's repair replaces some of its
buffers, so 46,289 of its cells remain. In release 1.0 most hold delay
cells come from the ECO's 15 ps hold margin on scan links (about 3,800),
and 1,454 delay macro inputs, most of them bank write data (run r17 gives
the breakdown).
