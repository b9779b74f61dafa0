=====================================================
Run r14: A1 with A0's vias kept and corners mended
=====================================================

Run r14 built revision A1 again on run r13's final A0 database, with the
ECO route of commits 0981ab4 and 3af7b9a. A0 is the database that r13
signed off. The ECO steps ran outside make at four threads in a scratch
folder, since the A0 stage keys of that build folder are not the ones that
make would write, and the final A1 database, DEF, SPEF and GDS were then
copied into ``build/kva_a1`` and judged there by ``signoff run
signoff/kva_a1.toml`` at commit 74c346d.

Cause
=====

Run r13's A1 had two groups of misses. First, the ECO gave new V1 vias to
spare inputs that it released from their ties, whose M1 enclosures reached
past the pins' M1 (165 differences on M1 in the layout XOR, 64 vias in the
frozen M1 item). Second, 12 corner spacings on M2 and M3 lay between new
wires and wires that the route session held as fixed shapes. The router
checks corner spacing only between its own wires, so it never saw them.

Fix
===

Every pin that changes net keeps the V1 via that A0 gave it. In the route
session the pin becomes a block pin on the via's M2 enclosure, and the
splice puts the via back. The only new vias are on the 25 outputs of spare
gates that A0 left open, whose M1 strips the session sees shortened by half
a via enclosure at each end. Those outputs drive the ECO's own nets
(``eco_a1_*``), which the frozen M1 item excepts with its reason.

After the route, the session writes every M2 and M3 shape of the route set
and every held shape within a micron of it, and ``eco_a1_corners.py``
merges them by net and finds convex corners that face each other. A line
end that stops short of a held line end on the next track is extended past
it by 4 nm, where the extension keeps the spacing, end-to-end and
end-of-line keep-out rules. The first version measured the corner spacing
as a Euclidean distance and missed six pairs that sign-off's route check
flags, all with the ends 14 or 20 nm apart along the track and 18 nm
across. Both sign-off's route check and the DRC deck read the rule as the
corner's square with its edges, and the check now does too.

.. code-block:: text

   pass 1: eco_a1_corners: 27 corner spacing violations, 27 mended by
           line-end patches, 0 left: 0 held nets to reroute, 0 keep-outs,
           0 with both corners held

An earlier trial of the same session kept out of the corners with
obstructions and rerouted held nets in a second pass. An obstruction
beside a kept via could not be reached around, and the router stayed at
11 violations for 25 iterations, so that pass was stopped. Both means
remain only for a corner that a patch cannot mend.

Results
=======

The results before and after are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - r13 A1
     - r14 A1
   * - V1 vias changed (frozen M1 item)
     - 64
     - 25, all on ``eco_a1_*`` nets
   * - Layout XOR below V1
     - 165 on M1
     - 0 on all 41 layers
   * - Routing corner spacings
     - 12
     - 0
   * - DRC M2.S.6 and M3.S.6 (95 windows)
     - 4
     - 0
   * - Setup / hold WNS
     - +3.5 / +1.8 ps
     - +3.5 / +1.8 ps
   * - Nets rerouted
     - 65
     - 65
   * - Sign-off verdict
     - OPEN (frozen, routing, drc, faults)
     - PASS, 30 passed

Every sign-off check but the planted faults passed on r14's A1. The fault
``a1_cell_moved`` moves one cell of the A1 database in a copy of the
project and streams the GDS again with ``make gds``. The copy lacks the
built files over 1 MB, so make found the stage keys missing and started to
rebuild A0 from synthesis. That run was stopped at its clock tree step,
and the fault now streams through ``make gds-as-is``, which builds nothing
else.

A1 was then built by ``make signoff-kva_a1`` at commit aaafa78 in the build
folder of run r13, which rebuilt the A1 synthesis, ECO, GDS and views and
left A0 as it was. The ECO gave the same 27 patches in one pass. The
sign-off command of that target lost its route check, whose tile process
was ended by the kernel when memory ran out beside another build (29
checks passed). The command was run again on the same A1 database with
``--record``.

.. code-block:: text

   SIGNOFF PASS kva_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   kva_a1 check-final: PASS
   kva_a1 check-spares: PASS
   kva_a1 check-scan: PASS
   kva_a1 check-xprop: PASS
   kva_a1 check-properties-a1: PASS
   kva_a1 check-xor: PASS

The two mutants that survive in A0 survive in A1 too, for the same
reasons. The A1 grant's worst setup slack at SS is 133.1 ps (ECO report),
above the 100 ps that A0 keeps for it.
