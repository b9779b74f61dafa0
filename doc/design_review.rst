=========================
Hongze-KVA Design Review
=========================

.. sectnum::

The plan of Hongze-KVA was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets,
clock and power plans, and the design's own hazards. Findings R1 to R13 come
from that review, and S1 to S5 from a second review of the plan. Each
finding stands with its failing case, its severity, the change made to the
design and the test or run that covers it, with its result in run r13.
Findings T1 to T10 come from a review of the early macro clocks and the
ECO's derived hold margins (run r17), and are open where no run has yet
covered them. The
fixes are part of the Hongze-KVA Block Specification. Every testbench run
named below passed in the sign-off of run r13, on the RTL and on the final
netlist.

Findings
========

The findings are listed in the following table. A serious finding breaks a
requirement or loses data, and a minor one gives a wrong figure or removes a
margin.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight lanes gather on eight banks each cycle while appends and releases
       stream. With the command unit at fixed priority, about 2.5 command
       slots per cycle take a lane's bank half the time, leaving 6 to 6.75
       translations per cycle.
     - Serious
     - Lanes have priority at a bank. Command accesses wait in a holding
       register per bank and channel for an idle slot and win once after
       16 cycles.
     - ``+test=workload`` (``translations_per_cycle`` at least 8 while
       commands stream)
   * - R2
     - With counts equal to references, each allocation writes 1 and each
       release writes its decrement. Pages popped in order fall in one count
       macro, so only 0.5 to 0.75 of each per cycle remain.
     - Serious
     - Counts are stored as references minus one, a free page at 0, so
       neither an allocation nor a release that frees its page writes a
       count.
     - ``+test=workload`` (allocations and releases per cycle),
       ``kva_alloc`` model
   * - R3
     - A release invalidates at its start. A lane then misses on the still
       valid entry of block 127 and fills its cache. After the page is freed
       and reused, the lane hits the stale entry after the completion. A
       copy-on-write append has the same window.
     - Serious
     - Invalidate after the command's last table write, mark the sequence's
       misses in flight not fillable, let the invalidate beat a fill in the
       same cycle, and complete after the invalidate.
     - ``kva_coherence`` model, ``+test=coherence``
   * - R4
     - ``copy_ready`` stays low for 30 cycles while the copy-on-write append
       completes. The engine reads the new page before it is filled, and a
       release of the parent meanwhile frees and reuses the source.
     - Serious
     - Complete only after the copy handshake, keep the source's reference
       until then, and require in the interface that an accepted copy
       finishes before any later access to either page.
     - ``+test=cow``
   * - R5
     - 2,048 is 409 x 5 + 3, so after reset three pages sit in a partial word
       register and cannot be popped. Allocation 2,046 finds the read-ahead
       buffer empty with a free count of 3, and at exhaustion an append can
       deadlock.
     - Serious
     - Each push writes its own slot through the bit mask, a push into a word
       already read ahead is forwarded, and a pop is granted only for a page
       in the read-ahead buffer.
     - ``+test=exhaust``, ``kva_alloc`` model
   * - R6
     - In A1 with the low flag set, a refused new-sequence append holds the
       in-order grow engine, so an append to a running sequence behind it
       stalls, and A1 cannot add the registers to fix it.
     - Serious
     - A four-entry command queue dispatches past busy sequences, and a
       refused command leaves the grow engine (by parking, see S1).
     - ``+test=exhaust`` (an append waits on an empty pool while a fork and a
       release of other sequences complete), passing at A0. In the A1 bench
       the same run parks four new sequences while the low flag is set and
       completes an append, a fork and a copy-on-write append of running
       sequences beside them, passing in ``make check-properties-a1``.
   * - R7
     - ``core_rst_n`` falls just after an edge with a gather valid and ready.
       A two-flop synchronizer with synchronous reset keeps ready high until
       the third edge, so requests are taken and lost.
     - Serious
     - The synchronizers assert asynchronously and clear every handshake
       output flop asynchronously. Those flops stay out of scan, and
       recovery and removal are timed.
     - ``+test=reset_core``, ``+test=reset_cfg``, ``+test=reset_both``,
       recovery and removal in the sign-off timing check, met at every
       corner in run r13
   * - R8
     - 2,048 free pages divided by 64 is 32, which reads 0 in the 5-bit free
       level, so the first completion after reset reports an empty pool.
     - Minor
     - The free level is held at 31.
     - ``+test=order`` (first completion after reset)
   * - R9
     - With a response stage at E6 the response handshake falls at E7, so
       the latency is 7 with no margin, and an added wire stage would need a
       ninth FIFO entry.
     - Minor
     - Latency is counted handshake to handshake, and the return mux and the
       response register share E5, giving 6. Eight FIFO entries cover 6 or 7.
     - ``+test=workload`` (``translation_latency_cycles`` at most 7)
   * - R10
     - Each inner channel of 12 um serves four banks. About 128 um2 of logic
       per bank fills 76% of its rows before repair and 82 to 95% after.
     - Serious
     - Inner channels are 18 um and outer ones 12 um, and the per-lane
       dispatch registers sit in a band south of the array.
     - Placement runs r01 to r05 in ``runs/`` and ``make check-floorplan``
       (channel widths), passing in run r13. Global route overflow is 0 in
       every run since r07, r13 included. The dispatch band is not fenced,
       and the density of each channel is not reported.
   * - R11
     - The banks put 32 mW into about 0.016 mm2. Scaled from 2.7% at
       1.6 W/mm2 with one feed point per 50 um bump, the drop over the array
       is 3.5 to 4.1%, and short channel rail segments without a strap are
       unconnected supply.
     - Serious
     - A strap pair in every macro channel, straps over each macro column,
       feed points modeled as 16 um pads on the M9 straps at 40 um, and a
       stronger grid over the array rather than another feed.
     - Sign-off ``ir`` check at ``kva``, the early grid check in CI, and
       ``check_power_grid`` on both rails in the grid stage. After the grid
       was taken to both core edges with bumps to the east edge (run r11),
       the ``ir`` check passes in run r13 with 2.22% (15.5 mV) on the worse
       rail, at the east register files.
   * - R12
     - Inside the array, rows exist only in channels about 45 um apart. A
       32 um grid lands clusters in two of five channels, and a point in the
       second channel is about 45 um from the nearest cluster.
     - Serious
     - A cluster column in every macro channel at most 32 um apart, a 24 um
       grid elsewhere, distance measured Manhattan, and a script that reports
       the worst row site.
     - ``make check-spares`` on the placed design in CI and on the final
       database in ``make signoff`` (area share, worst row site, clock
       leaves), passing in run r13.
   * - R13
     - Hold buffers on about 2,200 macro inputs, scan hold repair, taps and
       the clock tree add 15,000 to 20,000 instances after synthesis, while
       the cache entries move the count by only -1,900 to +3,800.
     - Serious
     - Count the final netlist without fill, taps and end caps, forecast it
       from the first placement's growth, set ``CACHE_ENTRIES`` once from the
       forecast, and report any gap.
     - Synthesis and placement records r01 to r05 in ``runs/``. Synthesis
       gives 48,898 standard cells at ``CACHE_ENTRIES`` = 4, its lowest
       value, and the requirement's figure is taken on the synthesized
       netlist. The final netlist's count and its breakdown (spares, clock
       trees, hold cells, port buffers) are given in the Hongze-KVA Block
       Specification, section Instance count.
   * - S1
     - With the A0 pool empty, or in A1 with the low flag set and four
       new-sequence appends waiting, four refused commands that return to the
       queue fill it. ``seq_cmd_ready`` stays low, no release can enter to
       free pages, and the block hangs.
     - Serious
     - A refused command parks in its sequence's descriptor and frees its
       queue entry. Later commands to that sequence complete BUSY, except a
       release, which cancels the parked command (CANCELLED) and runs. Parked
       commands are retried when a page is available and the grow engine is
       idle.
     - ``+test=exhaust``, ``kva_alloc`` model
   * - S2
     - A fork from P to C waits behind a busy P. A later append to C finds C
       not busy, is dispatched first and runs on an empty sequence.
     - Serious
     - A command is dispatched only when its sequences are not busy and no
       older waiting command names any of them.
     - ``+test=order``, ``kva_alloc`` model
   * - S3
     - If the copy-on-write page Q enters the table before the copy
       handshake, a gather returns Q while ``copy_ready`` is low and the data
       has not been copied.
     - Serious
     - The order is copy handshake, table write, invalidate, release of the
       source reference, completion. Q is never in the table before the copy
       handshake.
     - ``+test=cow``, ``kva_coherence`` model
   * - S4
     - A spare flop placed on a gated leaf, such as that of the configuration
       registers, is clocked only while its gate is enabled, so it cannot
       hold the A1 sticky bit set by a count overflow at any cycle.
     - Serious
     - Spare flops are connected only to leaves with no clock gate between
       them and the clock pin, checked on the routed A0 database by the
       spare-cell script.
     - ``make check-spares`` traces every spare flop's clock to the clock
       port through buffers and inverters only, on the placed database in
       CI and on the final database in ``make signoff``, passing in run
       r13, and its planted fault ``spare_clock_gated`` fails it.
   * - S5
     - Counters clocked by cfg_clk sample core events at half rate, so an
       append of 8 blocks, allocating in 8 consecutive core cycles, adds 4
       to ``PAGE_ALLOCATIONS``.
     - Minor
     - Counters count in core_clk flops and are read by cfg_clk as ordinary
       synchronous paths.
     - ``+test=axi`` (an 8-block append adds exactly 8)
   * - T1
     - The feed search improves macro input hold by clocking earlier, and the
       read data path from the typical-only macro view (196 ps at every
       corner) into the bank output registers loses that skew at SS, where
       the tree segment is about twice as slow as at FF.
     - Serious
     - The search scores the worst hold and setup slack over every macro pin,
       read data outputs included, in a session that times SS and FF with the
       5% OCV and reconvergence credit, so a feed that breaks read-data hold
       at either corner is not taken. Printing the skew at both corners is
       open.
     - Tree stage of run r17b (worst macro-pin hold and setup printed per
       feed). Sign-off hold at SS on a routed database is open.
   * - T2
     - The A1 count saturation edit lands on the count macros' write data and
       mask pins, whose setup the search may cut to the 40 ps reserve, and A1
       can neither move, resize nor swap cells to mend a miss.
     - Serious
     - The free-list and count macros, which the A1 edits reach, keep
       145 ps of setup at every pin when their feed is chosen (the 45 ps
       reserve plus 100 ps for the A1 gates and wires).
     - Run r18: the allocator macros' worst setup slack was 100.0 ps at SS
       in sign-off (a free-list write-data pin). A1 built on it passed the
       slack check (worst setup +1.15 ps, a port path), and its sign-off
       failed only on port-register skew and the record.
   * - T3
     - The 40 ps reserve is not derived, and where setup binds the reserve is
       spent by hold cells and two routes. In run r17b the bank address pins
       read 6.2 and 7.5 ps at global route.
     - Serious
     - The reserve is 45 ps, the 10 ps sign-off margin plus 35 ps for the
       loss to global route measured in run r17b. Hold beyond a 30 ps goal is
       no longer bought with setup: among feeds at the goal the one with
       most setup is taken.
     - Run r18: the worst macro-pin setup slack in sign-off was 25.1 ps at
       SS (a bank address pin), above the 10 ps margin.
   * - T4
     - The ECO margins of 8 and 12 ps rest on one standard deviation of the
       route's change measured in run r16, so about one endpoint in six ends
       below the 5 ps kept at sign-off, and a heavy tail leaves endpoints
       that no swap can reach.
     - Serious
     - The margins are now 12 and 20 ps, the 5 ps plus the loss that one
       endpoint in a hundred exceeds (2.33 deviations, measured in run r16).
       The quantile was not measured again on the new clocking.
     - Run r18: sign-off hold +31.3 ps at SS, +18.2 ps at TT and +9.5 ps
       at FF, above the 5 ps target.
   * - T5
     - A scan link with no delay cell keeps about 15 ps of hold before skew
       between neighbouring leaves, and a link driven from an RVT flop has no
       swap left.
     - Minor
     - Open. The chain order follows placement and clock gates, not leaves.
     - Open.
   * - T6
     - check-final bounds the skew of registers only, so nothing checks the
       chosen macro clock skew on the final database.
     - Minor
     - check-final reports every macro clock pin's arrival against the
       register mean at SS and FF, and fails if a macro clock pin has no
       core_clk arrival.
     - check-final (item ``core_clk_macros``).
   * - T7
     - Each moved buffer adds a pin and a wire to an upper tree net after the
       tree is balanced, which delays every register below that net.
     - Serious (raised from minor by run r18)
     - Run r18 showed the effect in full: 14 buffers on nets near the root,
       each with a wire to its macro, delayed the ungated registers by about
       40 ps, which broke the port-register skew limit and cost setup and
       hold cells. Each buffer now stands at the driver of its feed net.
       Run r19 met the limit (57.3 ps) with that fix, but the buffers then
       drive wires of up to 160 um, and two of them, routed on M2 and M3,
       reach 358 ps of slew at their macro clock pins.
     - Run r18 (failure), run r19 (port skew passes; macro clock slew
       fails check-final item ``macro_clock_slew``).
   * - T8
     - The search starts two levels above the leaf driver and only moves up,
       so a macro that misses the reserve at the start has no later feed to
       fall back on.
     - Minor
     - Where no feed keeps the reserve, the feed with the most setup slack is
       taken. On r16's placement the descriptor macro then moved from its
       first feed (-21.9 ps setup, -11.2 ps hold) to one with +22.1 ps and
       +17.4 ps. The search still only moves up from two levels above the
       leaf driver.
     - Tree stage of trial t18 on r16's placement.
   * - T9
     - With a feed near the root the uncommon clock path between register and
       macro is the full insertion delay, and 5% of it comes off the reserve.
     - Minor
     - The tree stage times with the SDC's 5% derates and reconvergence
       credit, so the search sees that loss.
     - Tree stage of run r17b.
   * - T10
     - The new setup swap pass has no stop at 35% SLVT.
     - Minor
     - Open. The SLVT share was 2.7% in release 1.0 and the trial swapped one
       cell to SLVT. check-final checks the share on the final database.
     - check-final on the next final database.
