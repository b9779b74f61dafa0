=====================================================
Run r16: both levels rebuilt on a new machine
=====================================================

Run r16 repeated the release build on a newly installed machine with an
empty build folder, in a fresh clone at commit b441ea4. The flow files,
sign-off configurations and patches of b441ea4 are those of release 1.0
(aaafa78), and the commits between them touch only documents and run
records. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on eight
cores (the ECO stage at six threads) and took 3 h 44 min for both levels.
``signoff run signoff/NAME.toml --release`` then ran at each level on the
same databases, each with its own output folder.

Beside it, ``.ci/run`` ran in a second clone with ``HOME`` unset, on the
seven other cores, and passed all nine steps in about 25 minutes. The
Murphi models were also run. ``make model`` ran nothing, because the
folder named ``model`` made the target look current, and the models were
run with ``make -C model model``, which both passed (coherence 3,794,435
states in 82 s, allocator 1,736,436 states in 156 s). The top-level target
now calls the model folder's make (commit 1cb940a) and passed on the same
machine.

Verdicts
========

.. code-block:: text

   kva: SIGNOFF PASS kva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   kva check-floorplan: PASS
   kva check-final: PASS
   kva check-spares: PASS
   kva check-scan: PASS
   kva check-xprop: PASS
   kva check-properties: PASS
   pass 1: eco_a1_corners: 27 corner spacing violations, 27 mended by line-end patches, 0 left
   kva_a1: SIGNOFF PASS kva_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   kva_a1 check-final: PASS
   kva_a1 check-spares: PASS
   kva_a1 check-scan: PASS
   kva_a1 check-xprop: PASS
   kva_a1 check-properties-a1: PASS
   kva_a1 check-xor: PASS
   SIGNOFF PASS kva: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kva_a1: 31 passed; not applicable: antenna, rebuilt, levels

Repeatability
=============

Every stage gave the figures of run r13 and, for A1, of run r14 (A1 on
r13's A0). Global route read -6.0 ps of setup and -21.0 ps of hold, the ECO
+3.5 ps and -19.0 ps, and the swap stage slowed 12 launching flops and
swapped 9 clock drivers, to +3.5 ps and +1.8 ps. Sign-off's A1 figures
equal r14's recorded ones to the last digit (hold 1.775 ps, A1 wire length
473,465 um). Run r15, the release run, built the same tree database as
r13, but its detailed route and every figure after it differ. The cause was
not found. The flow therefore repeats at a fixed thread count in r13, r14
and r16, and r15 is the exception.

The figures of the release run r15 and of r16 are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - r15
     - r16
   * - Setup WNS at SS, func / shift
     - +6.7 / +1,236.9 ps
     - +3.5 / +1,236.8 ps
   * - Hold WNS (FF)
     - +0.4 ps
     - +1.8 ps
   * - Port registers from the mean arrival
     - 47.2 ps
     - 46.3 ps
   * - Clock-pin slew at TT
     - 33.2 ps
     - 32.6 ps
   * - core_clk from the mean, skew, insertion at SS (own)
     - 47.9, 93.6, 312.7 to 406.3 ps
     - 47.2, 92.0, 312.6 to 404.6 ps
   * - cfg_clk minus core_clk mean arrival, SS / FF
     - +9.8 / +4.5 ps
     - +11.1 / +5.3 ps
   * - Free-list loop setup slack at SS (flow report)
     - 315.7 ps
     - 315.3 ps
   * - Standard cells, final netlist
     - 58,990
     - 58,983
   * - Wire length, A0 / A1
     - 472,621 / 473,728 um
     - 472,364 / 473,465 um
   * - IR drop VDD / VSS, power
     - 2.22% / 1.60%, 125.0 mW
     - 2.22% / 1.60%, 125.0 mW
   * - A1 spares, change 1 / change 2 / hold
     - 7 / 22 / 0
     - 7 / 22 / 0
   * - A1 corner spacings mended
     - 24
     - 27
   * - A1 grant, worst setup slack at SS (ECO report)
     - 129.5 ps
     - 133.1 ps
   * - Layout XOR below V1
     - 0 on 41 layers
     - 0 on 41 layers

Both runs pass every bar. With r15's ``runs/signoff.csv`` put back,
``signoff run signoff/kva.toml --only
bench,size,placement,routing,power,ir,slack,clocks,exceptions,constrained,record``
on r16's A0 database passed the record check on all 18 of its items, so
r16's figures lie within the check's tolerance of r15's (2% of the period
for a slack). The README keeps the figures of r15, which built release
1.0, and ``runs/signoff.csv`` keeps r15's record.

Unchecked
=========

The hold margin at FF is +1.8 ps here and was +0.4 ps in r15. The three
endpoints nearest zero are macro write data of bank 6, whose launching flop
and NOR2 are already RVT. The two surviving A0 mutants survive again and
rest on the assertions of ``make check-properties``.
