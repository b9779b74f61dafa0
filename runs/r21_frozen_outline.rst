=====================================================================
Run r21: frozen outline, A1 grant repeaters
=====================================================================

Run r21 built both levels of the mended RTL from an empty build folder in
a fresh clone with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (the
ECO stage at six threads), pinned to eight cores. A0's stages ran from
commit 2457698. Commit 3ee9612, which changes only the A1 edit, the
specification and the pending list, was pulled into the clone while A0
was routed. The A1 ECO then stopped in its route (see below), and after
commit 6318708 was pulled in, ``make signoff-kva_a1 THREADS=8
SIGNOFF_ARGS=--record`` built A1 on the same A0 database. No A0 stage was
redone.

Changes
=======

* The floorplan takes the outline frozen at RTL freeze (core 241.488 x
  179.55 um) instead of deriving it from the synthesized area, which had
  grown by two rows with the mended RTL in run r20.
* Change 1 of A1 reaches a grant load that lies far from the others
  through spare inverter pairs (commit 3ee9612). In r20 one spare OAI21
  drove the 155 um wire to ``_84704_`` and four near loads, and sign-off
  read 489.5 ps of slew at SS. Trial t21a ran the new edit on r20's A0
  database and passed sign-off's electrical, routing, equivalence and
  slack checks (grant setup slack 175.2 ps, was 52.0 ps).
* A violation that the A1 router leaves against a held net that may be
  rerouted sends that net into the next route pass, as a corner fault
  does (commit 6318708).

A0 result
=========

Every sign-off check and every own check passed:

.. code-block:: text

   kva: SIGNOFF PASS kva: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   kva check-floorplan: PASS
   kva check-final: PASS
   kva check-spares: PASS
   kva check-scan: PASS
   kva check-xprop: PASS
   kva check-properties: PASS
   kva check-reset-paths: PASS

   goals die_area_um2 | 45197 (at most 45200)
   setup/func/SS | 0.014529 ns (at least 0), u_seq_cmd.u_grow.next_fork$_DFF_P_/QN to u_seq_cmd.u_grow.run_tag[5]$_DFFE_PP_/D
   hold/func/FF  | 0.010211 ns (at least 0), u_seq_cmd.u_grow.next_length[5]$_SDFF_PP0_/QN to u_seq_cmd.u_grow.run_length[5]$_DFF_P_/D
   PASS core_clk_skew  SS, 48.6 ps from the mean at most, limit 62.5 ps; skew 90.9 ps over 9446 registers, insertion delay 328.2 ps ... to 419.1 ps

The lock check ran as not applicable, because the clone had no lock folder
beside it. ``signoff lock`` passes in the repository. Global route read
no overflow, and setup +10.7 ps and hold +5.0 ps in the flow's estimate
after the stage's repair. The ECO's detailed route left no violation.

The core_clk tree came out with 90.9 ps of global skew, against r20's
47.7 ps, on a different placement (the outline is 0.54 um lower). Hold
delay cells rose to 4,073 (r20 3,086). Both are within every sign-off
limit. The release targets for hold cells and power stay missed (see the
table).

A1 result
=========

The first A1 edit took 12 and 27 spare cells, none for hold. The grant
query moved the same six loads as in r20, five of them to the new gates
and ``_84704_`` through four spare inverters. Its first route stopped:

.. code-block:: text

   violation type: Short
           srcs: net:net6272 net:spare_7_low
           bbox = (109.2150, 128.6280) - (109.2830, 128.6460) on Layer M2
   Error: eco_a1_route.tcl, 245 eco_a1_route: the router left 1 violations in build/kva_a1/reports/eco_a1_drc.rpt

``spare_7_low`` is the tie net of the cluster whose inverter became the
last grant repeater, and ``net6272`` is an A0 signal net with slack, held
in place. The route script stopped on any violation. It now sends such a
held net into the next pass. The second build of A1 (commit 6318708)
rerouted ``net6272`` in pass 2 with no violation:

.. code-block:: text

   pass 1: eco_a1_route: 1 router violations, held nets net6272 rerouted in the next pass
   pass 2: eco_a1_route: 0 router violations
   pass 2: eco_a1_corners: 2 pieces lengthened to the minimum area, 0 not; 15 corner spacing violations, 15 mended by line-end patches, 0 left

Sign-off then passed every check but routing, and every A1 own check
passed, the layout XOR with no difference on any of the 41 layers below
V1:

.. code-block:: text

   kva_a1: SIGNOFF FAIL kva_a1 (not signed off): 28 passed; failed: routing; not applicable: lock, antenna, rebuilt, levels, record
   FAIL  routing      5 of 6 items passed, 1075 s
           fail rules/Corner_Spacing/M2: 2 in .../signoff/kva_a1/routing/violations.txt: _25939_ and eco_a1_result_op1 at 227.129 136.755 um, _44387_ and _44393_ at 29.534 180.531 um
   kva_a1 check-final: PASS
   kva_a1 check-spares: PASS
   kva_a1 check-scan: PASS
   kva_a1 check-xprop: PASS
   kva_a1 check-properties-a1: PASS
   kva_a1 check-reset-paths-a1: PASS
   kva_a1 check-xor: PASS

Electrical (no pin over 320 ps of slew), equivalence, the RTL comparison,
every gate-level bench run, setup (+14.5 ps at SS) and hold (+10.2 ps at
FF) passed. The grant nets kept 150.6 ps of setup slack or more in the
ECO's report.

Both corner faults have the same shape. On the side of the A1 net, the
corner is on the M2 enclosure of a kept A0 via (an S shape of the corner
pass), and the held net's corner faces it 26 nm away across the track and
18 nm along it. From the corner pass's shape file:

.. code-block:: text

   _25939_ H M2 227083 136728 227111 136746
   eco_a1_result_op1 S M2 227137 136764 227165 136782
   _44387_ S M2 29497 180540 29525 180558
   _44393_ H M2 29551 180504 29579 180522

The corner pass flags facing corners only when they are within 20 nm in
both directions, so it read both as clear. A0 passed with the same held
shapes, so the corner on the enclosure is new in A1, where the ECO's wiring
leaves the enclosure as a line end. The item is listed in
``signoff/pending``. A fix needs the corner pass to read the rule as sign-off
does for such pairs and to mend them (by extending the enclosure's line end
or rerouting the held net), and a further A1 build.

Figures
=======

Figures of A0 against run r20 and the release targets are given in the
following table. Sign-off figures are from each run's report, delay cells
from a count of ``HB`` cells in the final DEF, and skew from check-final.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (A0)
     - r20
     - r21
     - Release target
   * - Setup WNS at SS, func / shift (sign-off)
     - +28.8 ps / +1,239.0 ps
     - +14.5 ps / +1,238.5 ps
     - at least +10 ps
   * - Hold WNS at SS / TT / FF (sign-off)
     - +17.3 / +17.5 / +10.0 ps
     - +28.6 / +17.9 / +10.2 ps
     - at least +5 ps
   * - Hold delay cells, final netlist
     - 3,086
     - 4,073
     - at most 2,950
   * - Standard cells, final netlist / synthesized
     - 56,168 / 49,385
     - 57,193 / 49,385
     - below 58,990
   * - core_clk global skew at SS (check-final)
     - 47.7 ps
     - 90.9 ps
     - below 93.6 ps
   * - Registers from the core_clk mean at SS (check-final, limit 62.5 ps)
     - 25.4 ps
     - 48.6 ps
     -
   * - Worst macro clock pin slew at SS (check-final, limit 227 ps)
     - 170.9 ps
     - 201.5 ps
     -
   * - Clock + sequential + combinational power at the workload (mW)
     - 17.00 (7.47 + 6.88 + 2.65)
     - 17.08 (7.54 + 6.88 + 2.66)
     - below 16.95
   * - Static IR drop, VDD / VSS
     - 2.37% / 1.60%
     - 2.22% / 1.67%
     - at most 3%
   * - Wire length (sign-off)
     - 465,972 um
     - 470,121 um
     -
   * - Die area (limit 45,200 um2)
     - 45,329.5 um2
     - 45,196.7 um2
     -

Not checked
===========

``signoff run --release`` was not run, and ``runs/signoff.csv`` keeps release
1.0's figures, so the record check compared nothing. The A1 corner pass mends corner
spacing on M2 and M3 only. Faults above M3 are left to sign-off's route
check, which found one on M4 in a build of run r20 and none in this run.
The hold cell and power targets of the release stay missed and listed.
