==========================================================
Run r06: registered release slots and spare clusters
==========================================================

Commit 929960b was taken through ``make flow-ci THREADS=8``, followed by
``make check-spares check-scan check-xprop`` on the placed database. It
carries two changes against r05: the release engine's slot bookkeeping is
registered, and spare clusters are placed after global placement.

Release engine path
===================

In r05 the release engine recomputed the order of its eight slots every
cycle by subtract-and-compare, picked the oldest ready slot, muxed the
returned word and updated the head mask from that pick, and fed the take
back to the sixteen banks in the same cycle:

.. code-block:: text

   seq_cmd -> seq_cmd   -402.0 ps   g_slot_used[1].offset[1] -> u_release.slot_mask[12]   (35 cells)
   seq_cmd -> bank      -189.8 ps   g_slot_used[1].offset[1] -> g_bank[13].u_bank.ret_valid

The slots now hold one-hot registered state. A bank accepts a new release
read only after the previous one's zero write, so a return matches its slot
without an age comparison. The take reaches the bank one cycle after the
pick, and the oldest finished word is walked from a head register. The
workload still releases 1.0 page per cycle. The nearest paths are now:

.. code-block:: text

   start -> end            wns (ps)  < 100 ps  worst path
   seq_cmd -> top              23.7        27  u_seq_cmd.u_grow.pending_bank[6]$_DFFE_PP_/QN -> pop_request$_SDFF_PN0_/D
   seq_cmd -> seq_cmd          39.1        18  u_seq_cmd.u_descriptor.u_macro/rdata_out[1] -> u_seq_cmd.result_tag[3]$_DFFE_PP_/D
   top -> lane                 85.6        35  dispatch_bank[4]$_DFFE_PN_/QN -> g_lane[2].u_lane.lookup_bank[3]$_DFFE_PN_/D
   cfg -> cfg                  94.0         1  u_cfg.counter_clear$_SDFF_PN0_/QN -> u_cfg.counter[63]$_SDFF_PN0_/D

The pick of the grow engine's 16-entry write buffer into ``pop_request`` has
the least margin. The allocator loop itself sees only the registered
request.

Spare clusters
==============

The first run with spares failed the placement's supply check on 2,426
pins: ``global_connect`` skips cells marked dont_touch (ODB-0383). The spare
script now connects the supplies before it sets dont_touch.

.. code-block:: text

   PASS spare_area               186.2 um2 in 73 clusters, 2.43% of 7653.6 um2 standard-cell area
   PASS coverage                 worst row site (24.16 2.16) 22.6 um Manhattan from a cluster, limit 25 um, 52158 sites sampled
   PASS spare_clocks             228 spare flops on ungated core_clk or cfg_clk leaves;
   PASS spare_dont_touch         spare gates without dont_touch: 0

Scan and reset checks
=====================

The four-state run of the earlier stitch found seven ``scan_out`` pins
unknown after reset, since each was wired straight to the last flop of its
chain. The stitch now gates every ``scan_out`` with ``scan_en``, as the
interface specification requires. On r06 all nine chains shift with their
database lengths (1,178 or 1,179 flops on core_clk, 94 on cfg_clk) and the
four-state run reads ``35 of 35 control outputs known at all 500 edges``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Synthesized standard cells
     - 49,322
     - 48,898
   * - Standard cells after placement (no taps)
     - 51,310
     - 51,300, of which 1,441 spare
   * - Setup WNS / TNS at SS, ideal clocks
     - -336.0 ps / -130,251 ps
     - +23.7 ps / 0
   * - Hold WNS, ideal clocks
     - -8.1 ps
     - -7.6 ps
   * - Global route overflow
     - 0
     - 0
   * - Utilization at floorplan, core, aspect
     - 47.4%, 241.5 x 181.2 um, 1.333
     - 47.4%, 241.5 x 179.6 um, 1.345
   * - SLVT share after placement
     - 4.2%
     - 3.8%

Not run: clock trees, hold at the fast corner, routing, DRC, LVS and IR
drop. Every figure through the SRAM macros rests on their typical-only
Liberty under a 10% derate and is an estimate.
