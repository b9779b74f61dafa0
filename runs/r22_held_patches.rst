=====================================================================
Run r22: held router patches in the A1 route
=====================================================================

Run r22 built both levels from an empty build folder on a new machine, in
a fresh clone. ``make final THREADS=8`` ran A0's stages at commit 7bda842
(the ECO stage at six threads), pinned to eight cores. Commits 2547ce6 and
50b24e8, which change only the A1 ECO scripts, the Makefile's A1 recipe
and the specification, were then pulled into the clone. ``make
signoff-kva THREADS=8 SIGNOFF_ARGS=--record`` made A0's GDS and views and
signed A0 off. ``make signoff-kva_a1 THREADS=4 SIGNOFF_ARGS=--record``
built A1 beside it on seven other cores (first A1 build). After commit
04ffdf8, which changes only the A1 corner pass, ``make signoff-kva_a1
THREADS=8 SIGNOFF_ARGS=--record`` built and signed off A1 again on the same
A0 database (second A1 build). A0's stage inputs are those of commit
2457698, as in run r21, and no A0 stage was redone.

Changes
=======

* The A1 route session rebuilt each held net from the paths of its wire.
  The path iterator of the database leaves out the router's patches (RECT
  in a DEF's wiring): on a test wire with one patch it returned the two
  segments and not the patch. Held patches were therefore invisible to
  the router and to the corner pass. Both corner faults of run r21 fit
  this: each marker box began 8 to 10 nm beyond the held shape that the
  corner pass had, as a line-end patch would. The session now reads every
  held net's patches from the patched DEF and holds them as fixed shapes,
  and the corner pass also reads the route set's own patches from the
  routed DEF (commit 2547ce6).
* The corner pass counts a corner whose facing corner lies on an edge of
  its square, such as two line ends on neighbouring tracks that stop at
  the same coordinate (commit 04ffdf8, after the first A1 build below).
* A check of the final A1 database with the router's own checker,
  added in commit 2547ce6, was taken out again in commit 50b24e8. Over the
  whole die it grew to 39.5 GB and the kernel stopped it beside the A0
  sign-off. It also marks false faults at the edges of its tiles, so its
  markers alone could not decide a reroute. Sign-off's route check judges
  the result.

A0 result
=========

A0 repeated run r21 exactly: the same figures in every line of the
sign-off report that the table of run r21 quotes, and the same 4,073 hold
delay cells.

.. code-block:: text

   kva: SIGNOFF PASS kva: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   kva check-floorplan: PASS
   kva check-final: PASS
   kva check-spares: PASS
   kva check-scan: PASS
   kva check-xprop: PASS
   kva check-properties: PASS
   kva check-reset-paths: PASS

The lock check ran as not applicable, because the clone had no lock folder
beside it. ``signoff lock`` passes in the repository. Setup +14.5 ps at SS
(shift +1,238.5 ps), hold +28.6 / +17.9 / +10.2 ps at SS / TT / FF, core_clk
skew 90.9 ps, port skew 42.3 ps, IR drop 2.22%, 57,193 cells, power
125.17 mW (17.08 mW of clock, sequential and combinational power).

A1 result
=========

First A1 build
--------------

The A1 edit took 12 and 27 spare cells, none for hold. The route session
held 57,809 nets as 1,439,599 fixed shapes, 154,511 of them router
patches, and routed 81 nets:

.. code-block:: text

   pass 1: eco_a1_route: 1 router violations, held nets net6272 rerouted in the next pass
   pass 1: eco_a1_corners: 2 pieces lengthened to the minimum area, 0 not; 8 corner spacing violations, 8 mended by line-end patches, 0 left
   pass 2: eco_a1_route: 0 router violations
   pass 2: eco_a1_corners: 2 pieces lengthened to the minimum area, 0 not; 7 corner spacing violations, 7 mended by line-end patches, 0 left

Among the seven mended faults of pass 2 were the two pairs of run r21
(``eco_a1_result_op1`` and ``_44387_``, each now patched against the held
net's patch), and sign-off's route check no longer found them. It found
four others, all on M3:

.. code-block:: text

   Corner Spacing/M3: _01253_ and net8107 at 226.827 129.149 um
   Corner Spacing/M3: _09104_ and net5468 at 194.391 81.389 um
   Corner Spacing/M3: eco_a1_grant_far_1_1 and net5653 at 165.159 80.299 um
   Corner Spacing/M3: net8189 and spare_66_low at 89.595 180.811 um

The DRC deck marked two of them (rule M3.S.6, corner-to-corner spacing 20
nm, at 89.59 180.81 and 194.39 81.39 um). Each is a new line end and a held
line end on the next track, 18 nm across, which stop at the same y, one
running up and one down. From the corner pass's shape file:

.. code-block:: text

   _01253_ R M3 226836 129149 226854 129163
   net8107 H M3 226800 129115 226818 129149

The corner pass took a corner as facing only when the other corner lay
strictly beyond both of its edges, so a distance of zero along the track
read as clear. Commit 04ffdf8 counts the edges too. Run on the pass-2
shapes of this build, the pass then finds 11 faults and mends all 11 by
line-end patches, the four above among them.

This sign-off run was stopped after the drc check, to build A1 again in
the same folder, so the rest of its checks (rtl, ir, mutants, faults and
the figures) and the A1 own checks did not run. Of the checks that ran,
only drc failed, and routing, which read OPEN only because the pending
list still held run r21's routing row for A1: placement, size, structure, design, grid,
parasitics, electrical, crossings, slack, corners, frozen, coverage, lvs,
macros, bench, constrained, clocks, exceptions, sdc, equiv, gatesim and
power passed.

Second A1 build
---------------

The second A1 build took the same 12 and 27 spare cells and routed the
same 81 nets. With the mended corner pass:

.. code-block:: text

   pass 1: eco_a1_route: 1 router violations, held nets net6272 rerouted in the next pass
   pass 1: eco_a1_corners: 2 pieces lengthened to the minimum area, 0 not; 12 corner spacing violations, 12 mended by line-end patches, 0 left
   pass 2: eco_a1_route: 0 router violations
   pass 2: eco_a1_corners: 2 pieces lengthened to the minimum area, 0 not; 11 corner spacing violations, 11 mended by line-end patches, 0 left

Its first sign-off run passed routing with no fault, and failed routing
only on the stale pending row (``nothing fails under the pending row
kva_a1:routing: remove the row``). Commit e88ee5b removed the row. That
run was stopped, and sign-off was run again in the clone at e88ee5b,
``signoff run signoff/kva_a1.toml --record`` on eight cores, with the A1
own checks of ``make signoff-kva_a1`` run beside it on seven other cores
(the same targets and arguments as the Makefile's loop, one after the
other):

.. code-block:: text

   kva_a1: SIGNOFF PASS kva_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   kva_a1 check-final: PASS
   kva_a1 check-spares: PASS
   kva_a1 check-scan: PASS
   kva_a1 check-xprop: PASS
   kva_a1 check-properties-a1: PASS
   kva_a1 check-reset-paths-a1: PASS
   kva_a1 check-xor: PASS

Setup +14.5 ps at SS (shift +1,238.5 ps), hold +10.2 ps at FF, port skew
42.3 ps, cfg_clk 7.4 ps ahead of core_clk at SS, IR drop 2.22%, 57,193
cells, wire length 471,289 um. The grant nets kept 150.9 ps of setup slack
or more in the ECO's report. The layout XOR shows no difference on any of
the 41 layers below V1. Both runs recorded their figures, and
``runs/signoff.csv`` now holds those of r22.

Not checked
===========

``signoff run --release`` was not run. The lock check ran as not
applicable in the clone; ``signoff lock`` passes in the repository. The
A1 corner pass covers M2 and M3 only. The hold cell and power targets of
the release stay missed and listed (4,073 hold delay cells, 17.08 mW).
