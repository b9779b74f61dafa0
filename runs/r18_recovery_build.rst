=====================================================
Run r18: first full build of the recovery flow
=====================================================

Run r18 built both levels from an empty build folder in a fresh clone at
commit ea9bfd9 with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (the
ECO stage at six threads). It is the first run of the flow that changed
after release 1.0 (macro clock feed points, derived ECO margins, setup
swaps) to go from RTL to sign-off on one database. A0 reached sign-off and
failed two checks, so it is not release 1.1. The A1 ECO stopped on a
query error before it edited anything, and A1 was built on it later with
the error mended (section A1 below). Release 1.0
(commit aaafa78, run r15) stays the signed-off state, and
``runs/signoff.csv`` keeps release 1.0's figures, since the recorded file
of a failed run is no reference for ``--release``.

Beside it, tree-stage trials on r16's placed database looked for the
fixes (t18 to t18h below), and ``.ci/run`` passed in a fresh clone at
commit 75ac406 with ``HOME`` unset (9 passed, 0 failed).

Changes built
=============

The flow of ea9bfd9 differs from the trials of run r17 as follows.

* Macro clock feeds take the feed with the most setup slack once the worst
  hold slack at the macro pins reaches 30 ps, and where no feed keeps the
  setup reserve. The reserve is 45 ps (10 ps margin plus 35 ps lost to
  global route in r17b), and 145 ps at the free-list and count macros that
  the A1 edits reach.
* The ECO's hold margins are 12 ps at register pins and 20 ps at macro
  pins, the 5 ps target plus 2.33 standard deviations of the route's
  measured change.

Verdicts
========

.. code-block:: text

   kva: SIGNOFF FAIL kva (not signed off): 26 passed; failed: clocks, faults; not applicable: lock, frozen, antenna, rebuilt, levels, record
   FAIL  clocks       15 of 16 items passed, 591 s
           fail port_skew/func/SS/core_clk: 0.064294 ns (at most 0.0625), u_seq_cmd.entry[70]$_DFF_P_/CLK at 0.3224, mean 0.3867; 40 of 920 port registers over
   ERROR faults       10 of 12 items passed, 176 s
           error signal_wire_m8: the command fails without the fault: make[2]: *** [Makefile:206: check-final] Error 1
           error cfg_leaf_delay: the command fails without the fault: make[2]: *** [Makefile:206: check-final] Error 1
   kva check-floorplan: PASS
   kva check-final: FAIL
   FAIL core_clk_skew            SS, 77.5 ps from the mean at most, limit 62.5 ps; skew 129.8 ps over 9448 registers, insertion delay 309.2 ps (g_lane[6].u_lane.cache_key[5]$_DFF_P_/CLK) to 438.9 ps (spare_72_6/CLK), mean 386.7 ps
   kva check-spares: PASS
   kva check-scan: PASS
   kva check-xprop: PASS
   kva check-properties: PASS
   eco_a1:  228 free spare INV
   [ERROR STA-2204] get_property NULL is not an object.
   Error: eco_a1.tcl, 535 STA-2204

The faults check fails only because check-final fails on the clean
database, so its two faults cannot be told apart.

Figures against release 1.0
===========================

The figures of A0 against release 1.0 are given in the following table.
Sign-off figures are from run r18's report and run r15's, hold cells from
``make timing-causes`` on each final database.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (A0)
     - r15 (1.0)
     - r18
     - Target of 1.1
   * - Hold delay cells, final netlist
     - 5,908
     - 3,730
     - at most 2,950
   * - Standard cells, final netlist
     - 58,990
     - 56,806
     - lower
   * - Setup WNS at SS, func (sign-off)
     - +6.7 ps
     - +1.1 ps
     - at least +10 ps
   * - Hold WNS, worst of SS, TT, FF (sign-off)
     - +0.4 ps
     - +9.5 ps (FF)
     - at least +5 ps
   * - core_clk global skew at SS (check-final)
     - 93.6 ps
     - 129.8 ps
     - lower
   * - Clock + sequential + combinational power at the workload
     - 16.95 mW
     - 16.96 mW (7.36 + 6.89 + 2.71)
     - lower
   * - Sign-off verdict
     - PASS
     - FAIL (clocks, faults)
     - PASS

Hold and cell count went the intended way, hold slack now clears the 5 ps
target at every corner (+31.3 ps at SS, +18.2 ps at TT, +9.5 ps at FF),
and the shift mode kept +1,236 ps of setup. Setup, skew and power did not,
and the skew broke a limit. At the macro pins the feed reserves held: the
worst setup slack in sign-off was 25.1 ps at a bank address pin and
100.0 ps at the allocator macros, and the worst hold slack 15.7 ps at a
bank write-data pin.

The tree stage's own RSZ-0032 line reported 332 hold insertions and the
ECO's 84, while the databases show 2,299 delay cells after the tree stage,
2,627 after global route and 3,731 after the ECO (a count by master on
each database). The tool counts an insertion point once, though it can put
a chain of cells there.

Cause: the macro clock buffers loaded the upper tree
====================================================

Fourteen macro clock buffers were moved to nets one to three levels below
the port (``clknet_1_*``, ``clknet_0_core_clk_regs``, ``delaynet_4``), and
each stood at its macro, so each added a wire across the block to a net
that drives the ungated registers. The ungated registers arrived about
40 ps later than in r16 (median 398.1 ps against 357.7 ps at SS), while
the gated registers, on the builder's separate tree, did not move (earliest
309.2 ps against 312.6 ps). Review finding T7 named the effect and rated it
minor, and the search did not measure it, since it scores macro pins only.
The same cause explains the other three misses.

* The port registers are held to 5% of the period from the mean arrival,
  and the later mean put the early gated port registers 64.3 ps from it.
* The worst setup path runs from ``gather_rsp_ready[1]`` to a lane store
  clock gate's enable. Input delays count from the mean arrival, and the
  gate's clock pin arrives early, so the later mean took the margin from
  +14 ps (flow reading after the swaps) to +1.1 ps in sign-off.
* Hold cells on register data launched from gated registers into ungated
  ones rose from 214 to 771 (median skew 41.0 ps to 69.1 ps), and on input
  ports to register data from 280 to 551.

The hold cell classes of r18's final database at FF are given in the
following table (``make timing-causes``).

.. code-block:: text

   class                                cells   cts later   ends  skew med  bare med
   from input port, to register D         551   312   239    467      40.6      26.2
   macro fakeram_256x64 wd_in             998   864   134    734      16.8      68.0
   register D, apart, launch gated        771   726    45    320      69.1      75.6
   register D, macro launch               122   106    16    114     157.7      88.4
   register SI, apart, both free          612   211   401    614      35.4      31.7
   register SI, apart, both gated         114    56    58    114      34.2      30.4
   register SI, sibling leaves            461     1   460    464      32.9      28.7
   (six classes of 1 to 48 cells left out)

The scan links, the largest class in release 1.0 (about 3,800 cells), fell
to 1,249 with the derived ECO margins. The bank write data fell from 1,345
to 998.

Trials on r16's placement
=========================

Three tree-stage trials ran on r16's placed database at four threads,
each judged at the end of the tree stage against the same stage of the
release build (whose placement came out equal to r16's, so its tree stage
gave the same figures as trial t18).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree stage, r16's placement
     - t18 (flow of 1.1)
     - t18b (``-balance_levels``)
     - t18e (gates on the register tree)
   * - Hold endpoints before repair
     - 1,872
     - not reached
     - 1,320
   * - Hold cells inserted
     - 332
     - not reached
     - 749
   * - Setup / hold after repair (ps)
     - -0.15 / +1.47
     - not reached
     - +3.45 / -2.50
   * - core_clk skew, placement estimate at SS (ps)
     - 192.1
     - not reached
     - 226.2

t18 is the tree stage of the flow that release 1.1 builds. Against r17b
(the first feed rule) the tree stage's hold cells fell from 406 to 332,
and the descriptor macro, which missed the setup reserve at every feed,
took the feed with the most setup slack (+22.1 ps against -21.9 ps at its
first feed) instead of staying where it started.

t18b added ``-balance_levels`` to the tree builder, to bring the gated
registers (five to seven buffer levels) level with the ungated ones (nine).
The builder ignores the option (``CTS-0132 -balance_levels is obsolete``),
so the trial was stopped.

t18e moved each of the 111 core_clk clock gates off the tree that the
builder gives them (35 buffers, split from the register tree at the port)
onto the register tree above the nearest ungated leaf, at the level whose
gated registers arrived closest to the ungated mean. Gated and ungated
registers then share the upper levels, which the reconvergence credit
rewards, and setup after repair rose by 3.6 ps. But hanging the gates on
upper nets slowed those nets (the ungated mean moved from 331 to 445 ps
across the five levels tried), the skew widened, and hold repair needed
749 cells against 332. The change was not taken.

t18g kept the builder's tree and delayed the early gated branches
instead: a gate whose registers arrived more than 10 ps before the
ungated mean at SS got a BUFx4 in front of its clock pin, one a round.
Release 1.0's final database had shown where the skew comes from: the
ungated registers span 345.0 to 404.6 ps at SS, the gated ones 312.6 to
386.6 ps, and 20 of the 111 gates land more than 20 ps early (the lane
cache gates about 48 ps). Three rounds placed 65 buffers and brought every
gate within 10 ps of the ungated mean. The early gated registers had been
capturing data from ungated ones with hold to spare, and delaying them
turned that into hold misses: the tree stage inserted 1,269 hold cells
against 332, with setup unchanged (-0.25 ps against -0.15 ps). The change
was not taken.

t18h is the fix for the cause above, now in the flow at main: each macro
clock buffer stands at the driver of its feed net, so the feed net takes
one input pin and no wire, and the buffer drives the wire to its macro.
On r16's placement it gave, against t18:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - r16's placement
     - t18 (as r18)
     - t18h (buffer at the feed)
   * - Delay cells after the tree stage (database count)
     - 2,299
     - 1,345
   * - Tree stage end, setup / hold
     - -0.15 / +1.47 ps
     - +10.99 / +1.82 ps
   * - core_clk skew and mean, placement estimate at SS (check-final)
     - 192.1 ps, mean 472.6 ps
     - 132.9 ps, mean 441.0 ps
   * - Delay cells after global route
     - 2,627 (r18)
     - 1,621
   * - Global route end, setup / hold
     - -2.6 / -20.4 ps (r18)
     - -1.2 / -20.5 ps
   * - Standard cells after global route
     - 55,701 (r18)
     - 54,693

The placement estimate reads skew higher than the routed design (r18's
tree stage read 192.1 ps where its final database read 129.8 ps), so t18h
was also routed in detail (eight threads, 0 violations) and check-final
read on its routed database, before any ECO:

.. code-block:: text

   PASS core_clk_skew  SS, 56.0 ps from the mean at most, limit 62.5 ps; skew 96.5 ps over 9448 registers, insertion delay 309.8 ps (g_lane[6].u_lane.cache_key[5]$_DFF_P_/CLK) to 406.3 ps (u_cfg.counter[270]$_SDFF_PN0_/CLK), mean 365.8 ps
   PASS core_clk_skew  FF, 36.5 ps from the mean at most, limit 62.5 ps; skew 71.6 ps over 9448 registers
   PASS core_clk_macros SS, 30 macro clock pins -181.2 to +0.7 ps from the register mean, reported without a limit
   PASS clock_balance  SS, mean insertion delay cfg_clk 392.1 ps, core_clk 365.8 ps, +26.3 ps apart, limit 30 ps

The register mean came back from 386.7 ps (r18) to 365.8 ps and the
largest offset from it to 56.0 ps, inside the 62.5 ps limit, so the fix
removes the cause of r18's failures at the routed stage. The skew of
96.5 ps is still above release 1.0's 93.6 ps, and the ECO, the swaps and
sign-off have not run on it.

A1 ECO stopped
==============

The A1 ECO (``flow/eco_a1.tcl``) stopped in its query of the nets on paths
within 25 ps of setup or 12 ps of hold, before it changed anything, with
``STA-2204 get_property NULL is not an object``. Probes on r18's A0
database and SPEF found the cause: for a top-level port on a critical path
(``axi_bready`` and ``gather_rsp_ready[0]``, ``[1]`` and ``[3]``, new on
such paths in r18), ``get_nets -of_objects`` returns a NULL net, whose
name the script then asked for. The query now passes over such a pin and
prints it, and a probe with the new code listed 274 critical nets and the
four ports without an error.

.. code-block:: text

   eco_a1: pins on critical paths with no net of their own: axi_bready {gather_rsp_ready[0]} {gather_rsp_ready[1]} {gather_rsp_ready[3]}
   critical 274

A1 on r18's A0
==============

With the query mended (``flow/eco_a1.tcl`` of the work tree, otherwise
commit ea9bfd9), ``make signoff-kva_a1 THREADS=8`` built A1 on r18's A0
database. The two changes took 7 and 22 spare cells, no spare for hold,
and 14 corner spacings were mended by line-end patches. The layout XOR
showed no difference on any of the 41 layers below V1, and equivalence,
frozen and every A1 own check but check-final passed. Sign-off failed the
same port-register skew as A0, and its record check, since the recorded
figures are release 1.0's and r18's cell area differs by more than the
tolerance.

.. code-block:: text

   kva_a1: SIGNOFF FAIL kva_a1 (not signed off): 28 passed; failed: clocks, record; not applicable: lock, antenna, rebuilt, levels
   FAIL  clocks       15 of 16 items passed, 811 s
           fail port_skew/func/SS/core_clk: 0.064327 ns (at most 0.0625), u_seq_cmd.entry[70]$_DFF_P_/CLK at 0.3224, mean 0.3868; 40 of 920 port registers over
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 8460.8, recorded as 8683.9 (within 174)
   kva_a1 check-final: FAIL
   kva_a1 check-spares: PASS
   kva_a1 check-scan: PASS
   kva_a1 check-xprop: PASS
   kva_a1 check-properties-a1: PASS
   kva_a1 check-xor: PASS

A1 read setup +1.15 ps at SS and hold +9.5 ps at FF, as A0 did. The
``lock`` check ran as not applicable, because the clone had no lock folder
beside it.

Not done
========

A1 was built only with the mended query from the work tree, no ``--release`` ran, and no views or picture of r18 were
committed. The free-register tree was not restructured; of the three tree
changes tried for the skew (t18b, t18e, t18g), none was taken. The fix
t18h was routed but not taken through the ECO, the swaps or sign-off, and
the hold margins were not measured again on the new clocking.
