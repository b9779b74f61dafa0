=====================================================
Run r15: both levels from an empty build folder
=====================================================

Run r15 is the release run. It built A0 from an empty build folder in a
fresh clone, and then A1 on that A0, and ran the sign-off command and every
own check on both levels. A0's stages through the views ran at commit
94fd3e5, at eight threads (the ECO at six). The clone was then brought to
commit aaafa78, whose changes touch only the A1 ECO, its sign-off
configuration, a planted fault and the documents, so make found every A0
stage current and built nothing of A0 again. ``make signoff-kva`` and
``make signoff-kva_a1`` (the two halves of ``make signoff``) ran at
aaafa78 with ``SIGNOFF_ARGS=--record``, the A1 half started while the A0
half's sign-off was running.

The first ECO of the run was ended by the kernel in its second route pass,
when memory ran out beside an A1 trial in another folder. The ECO stage was
started again from the same routed database and ran to the end.

A0
==

The tree database was byte-equal to run r13's, and the routed database was
not, so r15's A0 is a layout of its own and not a copy of r13's. The ECO
read +6.7 ps of setup and -18.8 ps of hold in its own extraction, and the
swap stage slowed 11 launching flops, swapped 6 clock drivers and sped up 3
slew drivers. Sign-off gave SIGNOFF PASS at ``kva``.

.. code-block:: text

   SIGNOFF PASS kva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   kva check-floorplan: PASS
   kva check-final: PASS
   kva check-spares: PASS
   kva check-scan: PASS
   kva check-xprop: PASS

The A0 figures of r15 against r13 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - r13
     - r15
   * - Setup WNS at SS, func / shift
     - +3.5 / +1,236.8 ps
     - +6.7 / +1,236.9 ps
   * - Hold WNS (FF)
     - +1.8 ps
     - +0.4 ps
   * - Port registers from the mean arrival
     - 46.3 ps
     - 47.2 ps
   * - Clock-pin slew at TT
     - 32.6 ps
     - 33.2 ps
   * - core_clk from the mean, skew, insertion at SS (own)
     - 47.2, 92.0, 312.6 to 404.6 ps
     - 47.9, 93.6, 312.7 to 406.3 ps
   * - cfg_clk minus core_clk mean arrival, SS / FF
     - +11.1 / +5.3 ps
     - +9.8 / +4.5 ps
   * - Standard cells, final netlist
     - 58,983
     - 58,990
   * - Wire length
     - 473,447 um
     - 472,621 um
   * - IR drop, power
     - 2.22%, 125.0 mW
     - 2.22%, 125.0 mW

A1
==

The A1 ECO on r15's A0 took the same 29 spares (7 for the grant, 22 for the
count saturation, none for hold) and routed the same 65 nets in one pass.
The corner check found 24 corner spacings to held wires and mended all 24
with line-end patches. The A1 grant's worst setup slack at SS is 129.5 ps
in the ECO's report. Sign-off gave SIGNOFF PASS at ``kva_a1``.

.. code-block:: text

   pass 1: eco_a1_corners: 24 corner spacing violations, 24 mended by
           line-end patches, 0 left: 0 held nets to reroute, 0 keep-outs,
           0 with both corners held
   SIGNOFF PASS kva_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   kva_a1 check-final: PASS
   kva_a1 check-spares: PASS
   kva_a1 check-scan: PASS
   kva_a1 check-xprop: PASS
   kva_a1 check-properties-a1: PASS
   kva_a1 check-xor: PASS

The layout XOR compared the 41 layers below V1 flat and found no
difference on any of them.

Release
=======

After both halves had recorded their figures in ``runs/signoff.csv``,
``signoff run signoff/NAME.toml --release`` ran at each level on the same
databases, with its own output folder.

.. code-block:: text

   SIGNOFF PASS kva: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kva_a1: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.0 is commit aaafa78, the commit that this run built. The README's
table was compared with the run's figures and now gives r15's.

Unchecked
=========

A0's hold margin at FF is +0.4 ps in this run against +1.8 ps in r13, since
the route differs. The two A0 mutants that survive (a stale page bit in an
invalid entry and an inverted free-list write clock) survive again and rest
on assertions of ``make check-properties``, not on a proof.
