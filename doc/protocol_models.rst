.. ----------------------------------------------------------------------------
.. protocol_models.rst  Murphi models of table coherence and the allocator
.. ----------------------------------------------------------------------------

.. sectnum::

=================================
Hongze-KVA Protocol Models
=================================

Design
======

Two protocols of Hongze-KVA are model-checked before their RTL is written.
The first is table coherence between the lane caches, a block-table bank and
the sequence-command unit. The second is the allocator pipeline together with
the command queue that feeds it. Both are written in Murphi and checked with
rumur by explicit state enumeration. Every model is the smallest size at
which the requests of interest collide, and what each one leaves out is
listed with it.

The models are listed in the following table.

============================ =================================================
File                         Contents
============================ =================================================
``model/kva_coherence.m``    Message model of two lanes, one bank and the
                             command unit
``model/kva_alloc.m``        Allocator and command dispatch, one rule per
                             core_clk cycle
``model/Makefile``           Verifier generation, build and run
============================ =================================================

Coherence message model
=======================

Contents
--------

The model holds one sequence of two blocks whose entries share one table
word in one bank. Each of the two lanes has a two-line cache and one gather
in flight, which moves through lookup, dispatch, the bank read, return (fill
and response) and the response handshake. The response handshake is free to
wait for any number of steps, as it does when ``gather_rsp_ready`` is low.
The bank serves one access per step. A lane read and a command slot are
separate steps, so lane reads can fall between the read slot and the write
slot of a command's read-modify-write.

The command unit runs the following commands on the sequence:

* fork from a parent page (count increment, entry write, completion),
* append into a new block (pop, entry write, completion, no invalidate),
* copy-on-write append into a shared last block (pop, copy command, copy
  handshake, entry write, invalidate, source decrement, completion),
* release (read and clear of the word, page release, invalidate,
  completion).

The parent sequence and one further sequence take and release pages as
environment actions, so every page that the sequence gives up can be reused
at once. ``copy_ready`` can stay low for any number of steps. Messages
travel on one-place channels (bank done, returned word, copy handshake,
invalidate, invalidate applied), and a message that arrives in a state which
does not expect it stops the check with an error.

The model has three pages, two lanes, two blocks and one sequence. Lanes and
pages are scalarsets, so states that differ only by a renaming of them are
counted once.

Decisions
---------

The following rules were fixed while the model was written. Each is part of
the specification from now on.

#. The command unit broadcasts the invalidate only after the bank reports the
   command's last write as performed (the bank's done), not when the write
   is issued to the holding register.
#. A lane marks every miss of the sequence that is in flight at the
   invalidate as not fillable, from dispatch up to and including the return
   stage. A fill and an invalidate in the same cycle resolve to the
   invalidate.
#. The cache fills only from a valid entry, so a fault is never cached and an
   append that only fills invalid entries needs no invalidate.
#. The release engine frees the pages of a table word only after the zero
   write of that word has been performed (counterexample C1).
#. The bank performs the zero write of a release only after the command unit
   has taken the returned word, so the done never overtakes the word
   (counterexample C2).
#. A gather whose sequence is released while the gather is in flight returns
   an unspecified page, which can already belong to another sequence or be
   the destination of a copy that has not been handed over (counterexample
   C3). The attention engine must not use such a response. A gather accepted
   after the release's completion returns a fault.
#. A fork names its parent, so the busy scoreboard holds a release of the
   parent off until the fork has completed.
#. A copy-on-write append reads the source page's count when it starts. The
   parent may release its reference during the copy wait, and the source
   page is then freed by the append's own decrement.

Properties
----------

The following properties are checked in every reachable state or on every
response.

============================================= ================================
Property                                      Kind
============================================= ================================
A gather returns only a result it may see:    assertion at the response
the table value at its acceptance, or a       handshake
value written before its response (gathers
overlapping a release excepted)
A gather accepted after a completion returns  same assertion, since the
the table as of that completion               visible set is reset at the
                                              completion
No response names a copy destination before   assertion at the response
the copy handshake                            handshake
The copy destination is not in the table      invariant
before the copy handshake
The source page is released only after the    assertion
copy handshake and the invalidate
Faults are never cached                       invariant
Between commands every cache line equals the  invariant
table
A stale cache line exists only before the     invariant
lane has applied the command's invalidate
A fill and an invalidate in one cycle leave   assertion
no line of the sequence
Free pages have no references, and every      invariants
count equals its holders
A message in an unexpected state is an error  error statements
From every state all commands and gathers     liveness
can finish
============================================= ================================

Three cover statements confirm that the interesting collisions are reached:
a fill and an invalidate in one cycle, a miss marked not fillable that
returns a page, and a copy handshake while a gather is in flight.

Omissions
---------

The model leaves out the following:

* more than one sequence on the command unit, a second bank and a second
  table word,
* more than one gather in flight per lane, so response order within a lane
  is not checked here,
* the bank's round-robin arbitration and the age limit (any interleaving of
  lane and command slots is allowed, which covers both),
* the allocator's timing and refusal (pops wait for a free page, which the
  allocator model covers),
* appends that do not change the table, token counts, and forks of more than
  one block,
* completion back-pressure, the copy consumer's work after the handshake, and
  resets.

Allocator pipeline model
========================

Contents
--------

Each rule of the model is one core_clk cycle. It picks the command offered at
the sequence command port in that cycle (none, append, fork or release on any
sequence) and computes the next value of every register.

The free list is a circular buffer of slots over three words of two slots,
holding four pages. Each push writes its own slot. A two-entry read-ahead
buffer holds the word at the head and the next word, and each entry is
empty, being read, or held. A read issued in one cycle lands in the next and
returns the data from before that cycle's push. A push into a word that is
held or being read, including a read issued in the same cycle, is forwarded
into the buffer. A pop is granted only for a slot that the buffer holds.

Reference counts are stored as references minus one, and a free page's count
is 0. An allocation writes no count, and a release that frees its page writes
none. A fork increment or release decrement is read in one cycle and written
back in the next, with a bypass from the write-back stage into the read stage
for the same page. The zero test uses the registered count after the bypass.
One pop and one push are merged into the free-list update in one cycle,
together with the free count and the low-free-pages flag (count below 2 in the
model).

The command queue has two entries. Dispatch takes the oldest command that can
run now: none of its sequences (sequence and, for a fork, parent) is busy in
an engine, no older command in the queue names any of them, and its engine is
idle. The grow engine runs appends (one page each, which stands for both a new
block and a copy-on-write) and forks (one count increment per cycle). The
release engine issues one decrement per cycle and has priority on the count
port. An append refused a page parks in its sequence's descriptor and leaves
the engine free.

The model has four pages, three sequences of up to two blocks, and a count
limit of three. Pages are a scalarset.

Decisions
---------

The following rules were fixed while the model was written.

#. Push forwarding covers words held in the read-ahead buffer and words being
   read, including a read issued in the same cycle as the push, because the
   macro returns the old data on a read and write of one word in one cycle.
#. The read-ahead buffer takes a slot as poppable when the read lands, from
   the head and tail pointers of that cycle.
#. A parked command names its sequence as refused. A later command that
   names the sequence (as sequence or as parent) completes with status BUSY,
   except a release of that sequence, which completes the parked command with
   status CANCELLED and then runs.
#. A parked command is retried when the grow engine is idle and a page is
   poppable, lowest sequence first, and ahead of dispatch from the queue.
#. The release engine has priority on the count port, and a fork waits one
   cycle when both want it.
#. Completions of one sequence can leave out of acceptance order: the BUSY
   completion of a later command overtakes the completion of the parked one.
   The completion's tag identifies the command.

Properties
----------

The following properties are checked in every reachable state or at the step
where they apply.

============================================= ================================
Property                                      Kind
============================================= ================================
No page is free and referenced at once        invariant
Every count equals its table references       invariant
(pages without a count operation in flight)
The free count equals the pages in the list,  invariants
and the listed slots are the free pages
The read-ahead buffer holds only free pages   invariant
A listed page can always be popped            invariant
A pop takes a slot that holds a free page,    assertions
and no page is pushed twice
No count operation on a page being freed and  assertions
no count overflow
The low-free-pages flag follows the free      invariant
count
A command starts only after every earlier     assertion at dispatch
accepted command on its sequences has started
(so an append to a child cannot overtake the
fork that creates it)
The queue drains from every state, so         liveness
refused commands cannot fill it and a release
of another sequence can enter and complete
while the copy port takes commands
Every refused command is eventually retried,  liveness
cancelled or completed
Every accepted command completes exactly      invariant and assertion
once, and only a parked append is cancelled
============================================= ================================

Seven cover statements confirm that the bypass, a refusal, a retry, a
cancellation, a BUSY completion, a forward into a word being read and a
command passing an older waiting one are all reached.

Omissions
---------

The model leaves out the following:

* the full sizes (five slots per word over 512 words, 2,048 pages, 128
  sequences of 128 blocks, a four-entry queue and 8-bit counts),
* bank timing and table writes, which take effect in the cycle of the grow or
  release step (the coherence model covers their order),
* the copy handshake, so a copy-on-write is an append that needs one page,
* completion back-pressure and the initialization sequencer (the model starts
  with the list full and the read-ahead loaded),
* the revision A1 changes (the new-sequence stall while the low-free-pages
  flag is set, and count saturation).

Runs
====

``make -C model model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it. The verifier's thread count is fixed at four
when it is generated. A run fails on any error, on a missing verdict, and
after 300 s. rumur (Debian package ``rumur``) must be installed beforehand.
The target runs outside CI.

The results are given in the following table (rumur 2025.02.02, four
threads, wall time as reported by the verifier, including the liveness
pass).

================ ========== ============= ============ =========== =========
Model            States     Rules fired   State bits   Time        Result
================ ========== ============= ============ =========== =========
kva_coherence    3,794,435  23,048,192    178          95 s        no error
kva_alloc        1,736,436  11,420,292    295          167 s       no error
================ ========== ============= ============ =========== =========

With four pages the coherence model did not finish within 300 s (more than
29 million states without symmetry reduction, and more than 7 million in
120 s with it), so it was cut to three pages. The allocator model is within
the limit at its present size, so a larger queue or a fourth sequence needs a
cut elsewhere.

Counterexamples
===============

The checks found three counterexamples in the coherence model, each of which
changed the design. The allocator model found none in its final form.

========= ========================================== ===========================
Name      Failing case                               Change
========= ========================================== ===========================
C1        A release reads the word and frees its     A word's pages are freed
          page P while the zero write waits behind   only after its zero write
          lane reads, so P is free while the table   is performed
          still maps it
C2        The zero write is performed and its done   The zero write waits until
          reaches the command unit before the        the returned word has been
          returned word, which would let the         taken
          invalidate and completion overtake the
          page frees
C3        A gather of the released sequence reads P  Specified: a gather that
          before the zero write and its response is  overlaps a release returns
          held. P is freed, the sequence is forked   an unspecified page, and a
          again, and a copy-on-write pops P as its   gather after the completion
          destination. The held response then names  returns a fault
          P before the copy handshake
========= ========================================== ===========================

The following rules were each removed once from the checked models to confirm
that the properties detect their absence. Every such run failed, within three
seconds and 150,000 states, with the property named.

=============================================== ================================
Rule removed                                    Failing property
=============================================== ================================
Invalidate wins over a fill in the same cycle   fill won over an invalidate in
                                                the same cycle
In-flight misses marked not fillable            a stale cached page belongs to a
                                                command not yet invalidated
Fill only from valid entries                    faults are never cached
Entry write after the copy handshake            new page not in the table before
                                                the copy handshake
Invalidate after the table write (invalidate    a stale cached page belongs to a
first)                                          command not yet invalidated
Push forward into a word being read             read-ahead holds only free pages
Count bypass from the write-back stage          counts equal references
Dispatch blocked by an older waiting command    command started ahead of an
                                                earlier one on its sequence
=============================================== ================================

A pop granted on a nonzero free count instead of on the read-ahead buffer
passed every check. With two words read ahead and one pop per cycle the
buffer always holds the head page while the list is not empty, which the
invariant "a listed page can always be popped" now states. The grant stays
on the buffer, so a longer read latency cannot hand out an empty slot.

Directed tests
==============

Each counterexample and each removed rule above becomes one testbench case.
The port events are listed in order, and a sequence number in parentheses
names the sequence of a command or gather.

T1, release frees after the zero write (C1)
   Append sequence 5 (length 0) and note its page P from a gather of (5, 0).
   Exhaust the pool with appends to other sequences. Keep lanes 0 to 7
   gathering from the bank of (5, 0) in every cycle and issue a release of
   sequence 5, then an append of sequence 6 (length 0). The append of 6 may
   be granted P only after the bank has written zeros to the word of (5, 0).
   This is checked at the allocator's push against the bank's write.

T2, no page lost in a release (C2)
   Append four blocks to sequence 5 so that one table word holds four
   pages. Hold ``seq_cpl_ready`` low and issue releases of sequences 5 and
   7 back to back, then raise it. After both completions the free count read
   over AXI4-Lite equals its value before the appends.

T3, gather overlapping a release (C3)
   Append sequence 5 (length 0). Gather (5, 0) on lane 0 with
   ``gather_rsp_ready[0]`` low. Release sequence 5 and take its completion.
   Fork sequence 7 from sequence 9 and append sequence 7 so that a
   copy-on-write starts with ``copy_ready`` low. Raise ``gather_rsp_ready[0]``.
   The response may name any page, including the copy's destination, and the
   scoreboard accepts it. A gather of (5, 0) issued after the release's
   completion returns a fault.

T4, invalidate beats a fill
   Sequence 7 shares its last block (page X) with sequence 9. Issue an
   append of sequence 7 that copies X to Y and time a gather of that block on
   lane 2 so that its bank data returns in the cycle of the invalidate. A
   gather of the block on lane 2 accepted after the completion returns Y.

T5, in-flight miss not filled
   As T4, with the gather's bank read before the table write and its return
   after the invalidate. A gather of the block on that lane after the
   completion returns Y.

T6, faults not cached
   Gather (5, 1) while block 1 of sequence 5 is invalid and expect a fault.
   Append sequence 5 into block 1 and take the completion. A gather of
   (5, 1) on the same lane returns the new page.

T7, copy-on-write under copy back-pressure
   Sequence 7 shares its last block X with sequence 9. Append sequence 7
   with ``copy_ready`` low for 30 cycles and gather that block on all lanes in
   every cycle. Release sequence 9 during the wait. Every response before the
   copy handshake names X, no response names Y before it, the completion
   follows the handshake, and gathers after the completion return Y.

T8, invalidate after the performed write
   As T7 with ``copy_ready`` high, while lanes 0 to 7 keep the bank of the
   block busy so that the table write waits for the age limit. A gather
   after the completion returns Y.

T9, push into a word being read
   Bring the pool to two free pages. Release a one-page sequence in the same
   cycle as the read-ahead issues the read of the tail's word, then append
   four sequences. Every allocated page is distinct, and the free count
   returns to its start value after they are released.

T10, count bypass
   Fork sequence 7 from sequence 5 and release sequence 5 in the next cycle,
   so that the decrement reads the count while the increment writes it back.
   Release sequence 7. The pages return to the pool exactly once, and the
   free count ends at its start value.

T11, fork then append to the child
   Start a long release of sequence 5. Issue a fork of sequence 7 from
   sequence 5, then an append of sequence 7. The append completes after the
   fork, and a gather of (7, 0) returns the parent's page 0.

T12, refused command parks
   Exhaust the pool. Append sequence 3 (refused and parked), then release
   sequence 4, which completes. A second append of sequence 3 completes BUSY
   before the first one. After the release of 4 the parked append is retried
   and completes. Repeat until the refusal, and then release sequence 3: the
   parked append completes CANCELLED and the release completes.

T13, pool exhaustion and refill
   Allocate all 2,048 pages, release three, and allocate three more. All
   three are granted without waiting for further releases.
