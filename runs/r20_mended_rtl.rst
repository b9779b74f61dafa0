=====================================================================
Run r20: mended RTL, reset constraints and A1 respin
=====================================================================

Run r20 built both levels from an empty build folder in a fresh clone with
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (the ECO stage at six
threads). A0's stages ran from commit fd7d24d. Later commits that change
no A0 stage input (the A1 edit, the bench, the documents and CI) were
pulled into the clone while A0 was routed, so the A1 stages and both
sign-off runs saw commit 91c3c68.

Changes
=======

Three faults in the RTL and one unbounded promise on reset timing were
mended (commit ed1802e for the RTL, cd79f81 for the constraints).

* A fenced retry that met a running engine or a waiting completion was
  dropped in the check stage and stayed parked with the scan pointer past
  it, so in A1 a fenced append of a running sequence lost every turn to
  refused new-sequence retries. It now waits in the check stage. The
  lookup stage and the descriptor read address do not depend on the wait,
  so no path runs from the descriptor's read data to its own address.
* A release of a parked sequence put CANCELLED in the result register and
  loaded the release engine in the same cycle, and the completion queue's
  round robin could take the engine's OK first. The release engine now
  queues no completion while such a CANCELLED waits.
* LOW_THRESHOLD (its clock-gate enables and D) and the COUNTER_CLEAR and
  W1C strobes took the asynchronously asserted configuration reset as a
  synchronous input while the core read them. They now take it through two
  more cfg_clk flops. A1's overflow clear strobe shares them.
* The func constraints time set and clear arcs and bound each reset pin to
  every handshake output at 2.5 ns, the port's budget included. The
  documents now close the ports from the first edge at least 2.5 ns after
  the fall.

Tests that fail before the mend
===============================

Each new bench test runs inside an existing run, since sign-off allows
twelve runs. On the RTL before the mend:

.. code-block:: text

   FAIL test=parked_fence: BENCH FAIL parked_fence: fenced parked append to seq 71 still parked after six one-page frees
   FAIL test=cancel_order: BENCH FAIL cancel_order: completion 5000: release seq 40 tag 80 completed before the cancelled append seq 40 tokens 64 tag 74
   FAIL test=low_fence: BENCH FAIL low_fence: fenced append of seq 115 among 4 stalled: FREE_COUNT 9 2000 cycles after the release of seq 1, the running append did not take the free pages

The reset fault shows in no simulation. ``make check-reset-paths``, on the
RTL before the mend:

.. code-block:: text

   FAIL clock gate u_cfg.g_threshold[0].u_threshold_gate.u_gate (1 bit) on cfg_clk sees reset u_cfg_reset and feeds u_alloc.low_free (core_clk) through u_cfg.g_threshold[0].threshold_byte
   FAIL register u_cfg.counter_clear (1 bit) on cfg_clk sees reset u_cfg_reset and feeds u_cfg.counter (core_clk)
   FAIL register u_cfg.exhausted_clear (1 bit) on cfg_clk sees reset u_cfg_reset and feeds u_cfg.exhausted (core_clk)
   6 registers and clock gates see a synchronized reset in their data, enable or synchronous reset
   RESET PATHS FAIL

After the mend it passes at both levels (A1 also on ``overflow_clear``).
It lists 320 bits (A1 321) that feed only the configuration read
response, whose race with a core reset is a stated weakness. The bench
assertion behind the constraints' false path (the second synchronizer flop
never falls at a clock edge) fired on a copy of the synchronizer whose
second flop took the inverted first output:

.. code-block:: text

   FAIL test=reset_core: [13000] %Error: kva_properties.sv:203: Assertion failed in kva_tb.dut.u_cfg_reset.u_sync_properties: reset synchronizer: the synchronized reset fell with the reset pin at 1

Sign-off's mutant check drew one control mutant on the new hold
(``result_valid`` inverted in the retry wait), which survived the bench
before the new tests and was caught after them.

Reset bounds
============

With set and clear arcs timed, the existing one-period bound from each
pin also reached the logic behind the handshake flops, and a trial on the
placed database missed it by 109.5 ps (pin to a lane's ``store_count``
through ``rsp_valid``). Those registers are disturbed by the pin's fall at
the first edge whatever the bound, and they are reset from the next edge,
so the paths through the handshake flops take a bound of two core_clk
periods, the same 2.5 ns as the handshake outputs. A ``-to [all_registers
-data_pins]`` on that exception left the one-period bound in force in the
timer, so the exception names the flops' outputs alone. Trial on the
placed database of the mended RTL at SS: 957.3 ps to ``seq_cmd_ready``
against 1,875 ps, 397.8 ps to ``axi_bvalid`` against 1,400 ps, worst setup
and hold unchanged.

A1 edit
=======

Synthesis of the mended RTL builds the exhausted strobe's D as an AND5 of
terms, one of them NOR2(write data bit 2 inverted, reset), where the A1
edit expected an inverter over an OR tree. The edit now takes the strobe
apart along the gates that lead to bit 2 only, and rebuilds the overflow
strobe from spare NAND2, NOR2 and INV cells (commit 492f1eb).

A0 result
=========

Every sign-off check passed but one goal, and every own check passed.

.. code-block:: text

   kva: SIGNOFF FAIL kva (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, record
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 45329 (at most 45200)
   kva check-floorplan: PASS
   kva check-final: PASS
   kva check-spares: PASS
   kva check-scan: PASS
   kva check-xprop: PASS
   kva check-properties: PASS
   kva check-reset-paths: PASS

The floorplan derived the outline from the synthesized cell area at 47%
starting utilization. The mended RTL synthesized to 49,385 cells and
7,245.1 um2 with scan, against 48,898 cells at the freeze, and that added
two rows to the core (241.488 x 180.09 um, die 245.808 x 184.41 um). The
outline was frozen with the limits at RTL freeze, so the floorplan now
takes it from the configuration (core 241.488 x 179.55 um, die 245.808 x
183.87 um, 45,196.7 um2) and reports the starting utilization against it,
47.2% for the mended RTL. Trial t20a ran that floorplan through global
route on the same synthesized netlist (see below). No full build has run
with it.

The lock check ran as not applicable, because the clone had no lock folder
beside it. ``signoff lock`` passes in the repository.

At the final database, with sign-off's constraints, each reset pin reaches
the handshake outputs well inside its bound (SS, from the flow's final
extraction):

.. code-block:: text

   seq_cpl_valid (output)               1875.0  857.6 1017.4 (MET)
   axi_bvalid (output)                  1400.0  390.5 1009.5 (MET)
   g_lane[7].u_lane.store_count[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 2475.0 1086.6 1388.4 (MET)

Figures of A0 against release 1.0 and run r19 are given in the following
table. Sign-off figures are from each run's report, delay cells from a
count of ``HB`` cells in the final DEF, and skew from check-final.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (A0)
     - r15 (1.0)
     - r19
     - r20
   * - Setup WNS at SS, func / shift (sign-off)
     - +6.7 ps / +1,236.9 ps
     - +17.6 ps / +5,595.8 ps
     - +28.8 ps / +1,239.0 ps
   * - Hold WNS at SS / TT / FF (sign-off)
     - +0.4 ps (FF)
     - +22.4 / +16.6 / +10.5 ps
     - +17.3 / +17.5 / +10.0 ps
   * - Hold delay cells, final netlist
     - 5,908
     - 2,991
     - 3,086
   * - Standard cells, final netlist / synthesized
     - 58,990 / 48,898
     - 56,062 / 48,898
     - 56,168 / 49,385
   * - core_clk global skew at SS (check-final)
     - 93.6 ps
     - 96.7 ps
     - 47.7 ps
   * - Registers from the core_clk mean at SS (check-final, limit 62.5 ps)
     - 47.9 ps
     - 57.3 ps
     - 25.4 ps
   * - Worst macro clock pin slew at SS (check-final, limit 227 ps)
     - 30.6 ps
     - 358.3 ps
     - 170.9 ps
   * - Clock + sequential + combinational power at the workload (mW)
     - 16.95 (7.35 + 6.88 + 2.72)
     - 17.06 (7.47 + 6.89 + 2.71)
     - 17.00 (7.47 + 6.88 + 2.65)
   * - Static IR drop, VDD / VSS
     - 2.22%
     -
     - 2.37% / 1.60%
   * - Wire length (sign-off)
     - 472,621 um
     - 471,789 um
     - 465,972 um
   * - Die area (limit 45,200 um2)
     - 45,196.7 um2
     - 45,196.7 um2
     - 45,329.5 um2

The resistance-aware global route keeps the clock nets on M4 to M7, and the
core_clk tree came out at half of r19's skew, with 330.4 to 378.1 ps of
insertion at SS. The macro clock slew is back under the macro view's range.

The tree stage left 1,735 delay cells, global route added 123 and the ECO
1,228 (3,086 in all, counted on each stage's database). The ECO found
1,229 endpoints inside its hold margin. Its log says ``Inserted 3 hold
buffers``, which is not the number of delay cells that it added.

A1 result
=========

The edit took 8 and 27 spare cells and none for hold, the overflow strobe
from the new AND form, and 14 corner spacings were mended by line-end
patches. Sign-off failed on function and on one corner spacing:

.. code-block:: text

   kva_a1: SIGNOFF FAIL kva_a1 (not signed off): 24 passed; failed: gatesim, equiv, rtl, routing, goals; not applicable: lock, antenna, rebuilt, levels, record
   FAIL  gatesim      20 of 24 items passed, 422 s
           fail final/test=axi: fails from seed1, seed2, seed3, ones: BENCH FAIL axi: append of 8 new blocks: no completion within 3000 cycles
   FAIL  equiv        5 of 6 items passed, 467 s
           fail registers: 310 of 9498 registers' next states differ from the synthesised netlist: copy_data[0], copy_data[10], copy_data[11], copy_data[12], copy_data[13] and 305 more
   FAIL  routing      5 of 6 items passed, 695 s
           fail rules/Corner_Spacing/M4: 1 in .../signoff/kva_a1/routing/violations.txt: g_bank[7].u_bank.macro_read_data[30] and net8948 at 204.991 94.836 um
   FAIL  goals        8 of 9 items passed, 0 s
           fail die_area_um2: 45329 (at most 45200)

Placement had buffered ``pop_request``'s output, and two of the gates that
fold the grant (``_49841_`` and ``_84704_``) read the buffered copies,
while the refusal event's AND4 (``_82659_``) takes the request through
another gate. Change 1 found the grant's gates by the request register's
own net only, so it left those three on the unqualified availability,
and pages went to new sequences that the engine counted as refused. The
query now follows the request's buffer tree and three gates of cone. On
r20's A0 it moves those four loads and keeps the retry's inverter
(``_49795_``), in 6 spare cells. The corner pass mends M2 and M3 only, and
the one M4 corner is on a net of change 1 (``net8948``, a buffered copy of
``pop_available``'s output).

A1 was then built again on r20's A0 in the same clone with the query that
follows the buffered copies (``flow/eco_a1.tcl`` of commit 700b7a9, the
clone's floorplan files kept at 91c3c68 so that no A0 stage was redone).
It moved the four loads and kept the inverter, in 6 and 27 spare cells,
and still failed:

.. code-block:: text

   kva_a1: SIGNOFF FAIL kva_a1 (not signed off): 22 passed; failed: gatesim, equiv, rtl, routing, slack, electrical, goals; not applicable: lock, antenna, rebuilt, levels, record
   FAIL  electrical   11 of 13 items passed, 119 s
           fail slew/func/SS: 6 pins over; worst _84704_/A2 0.3942 ns (at most 0.32), _49790_/B 0.3909 ns (at most 0.32)
   FAIL  slack        44 of 45 items passed, 123 s
           fail setup/func/SS: -0.024219 ns (at least 0), pop_new_sequence$_SDFF_PN0_/QN to u_seq_cmd.u_grow.u_drain.pending[35]$_SDFFE_PN0P_/D; 5 of 21038 endpoints miss, by 0.07408 ns in all
   FAIL  equiv        5 of 6 items passed, 494 s
           fail registers: 247 of 9498 registers' next states differ from the synthesised netlist: pop_new_sequence, pop_request, u_seq_cmd.busy_sequence[35], u_seq_cmd.busy_sequence[36], u_seq_cmd.busy_sequence[37] and 242 more
   FAIL  routing      5 of 6 items passed, 672 s
           fail rules/Corner_Spacing/M5: 1 in .../signoff/kva_a1/routing/violations.txt: _03472_ and eco_a1_grant_available_n at 157.860 100.803 um

The inverter ``_49795_`` on a buffered copy of ``pop_available``'s output
feeds both grant gates and the retry's gate, and the query judged it as a
whole and kept it. The query now passes through such inverters and judges
each load behind them. On r20's A0 it then moves six loads (``_82659_``,
``_49841_``, ``_49790_``, ``_84704_``, and ``_68576_`` and ``_49825_``
behind the inverter) and keeps ``_75787_``, in 8 and 27 spare cells.

A third A1 build ran with it (commit 4006f6a's ``flow/eco_a1.tcl``, the
same clone and floorplan files). Equivalence, the RTL comparison, every
gate-level bench run and setup and hold passed. Sign-off printed them as
FAIL only because the clone's pending rows, written for the second build,
had nothing under them. The record check compared with the figures that
the second build had recorded in the clone (setup -24.2 ps against +28.8
ps now); ``runs/signoff.csv`` in the repository keeps release 1.0's. A1
setup is +28.8 ps at SS. What still fails:

.. code-block:: text

   kva_a1: SIGNOFF FAIL kva_a1 (not signed off): 22 passed; failed: gatesim, equiv, rtl, slack, record; open: routing, electrical, goals; not applicable: lock, antenna, rebuilt, levels

   fail slew/func/SS: 6 pins over; worst _84704_/A2 0.4895 ns (at most 0.32), spare_61_9/A 0.4131 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst _84704_/A2 0.3718 ns (at most 0.32)
   fail rules/Lef58EolKeepOut/M4: 3 in .../signoff/kva_a1/routing/violations.txt: clknet_leaf_171_core_clk_regs and eco_a1_grant_available_n at 149.948 81.600 um, ...
   fail rules/Lef58SpacingEndOfLine/M4: 1 in .../signoff/kva_a1/routing/violations.txt: clknet_leaf_171_core_clk_regs and eco_a1_grant_available_n at 149.948 81.612 um
   fail die_area_um2: 45329 (at most 45200)

The grant net drives six loads from one spare INV, so the edit needs a
spare buffer on it. The corner pass mends corner spacing on M2 and M3
only, and each build left one fault of a change-1 net on M4 or M5.

Every A1 own check passed on the first build: check-final, check-spares,
check-scan, check-xprop, check-properties-a1, check-reset-paths-a1 and
check-xor (no difference on any layer below V1). The scan and four-state
simulations do not exercise the grant, so they did not see the fault.
The same seven own checks passed on the second and on the third build,
the layout XOR each time with no difference below V1.

Trial t20a
==========

Trial t20a ran the floorplan with the frozen outline through global route
on the mended RTL, at four threads in a build of its own. The starting
utilization is 47.2%. The flow's own figures are given below, with r20's
at eight threads beside them. Placement and the tree differ between the
thread counts, so the two columns are not one change apart.

.. code-block:: text

   stage    t20a (4 threads)        r20 (8 threads)
            setup    hold           setup    hold
   place    +15.2    +10.3          -10.9    +10.2
   cts       +2.7     +2.4          +13.4     +2.3
   groute    -5.8     -2.1           +9.1     +0.8      (ps, overflow 0 in both)

No full build has run with the frozen outline.

Not checked
===========

* The lock check was not applicable in the clone, as in r19.
* No full build has run with the frozen outline, so the die-area goal is
  not shown met.
