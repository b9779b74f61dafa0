=====================================================
Run r13: threshold swaps after the ECO route
=====================================================

Run r13 built A0 from an empty build folder on a new machine. Synthesis
through detailed routing ran with the flow files of commit ce23edd at
eight threads, the ECO at six threads and the new swap stage, final
stage, GDS, views and sign-off at commits 4bf51a4 (first pass) and 5d3fb7f
(second pass). The flow files up to the route are the same at all three
commits.

An interrupted make rebuilt synthesis through the clock tree once in the
middle of the run, because the first version of the swap stage kept its
margins in ``config.tcl``, which is an input of every stage key. The
routed database of the first pass was kept. The rebuilt tree database was
not byte-equal to the first, and a global route of it read a setup WNS of
-5.8 ps against -6.0 ps and the same hold WNS (-21.0 ps), so the flow
repeats to within a fraction of a picosecond at a fixed thread count but
not bit for bit. The margins now sit in the swap stage.

ECO
===

The ECO found 4,200 hold endpoints within its 15 ps margin, inserted 3,973
delay cells and routed every signal net again on the updated guides (18,314
violations after the first pass, none after the last). In its own
extraction the routed result read:

.. code-block:: text

   worst slack max 3.5
   worst slack min -19.0

Threshold swaps
===============

The three flavors of every cell share footprint and pins (the L, R and SL
LEF macros differ only in the threshold implant layers), so a swap on the
routed database changes no wire. The new stage reads the ECO database,
extracts it as the final stage does and swaps cells on the shortest path of
each hold endpoint within 10 ps to a slower flavor, keeping 10 ps of setup
on the swapped cell. In the first pass, twelve launching flops moved from
LVT to RVT and hold rose from -19.0 ps to -9.6 ps. The three endpoints left
were macro write data of bank 6, each reached through a launching flop and
one NOR2, both already RVT, with the bank's macro clock 21 ps after the
flops' clock.

The first sign-off of the run (commit 4bf51a4) read the same hold as the
flow, and found routing, DRC and LVS failures that r11 did not have:

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -0.009576 ns (at least 0), bank_ret_data[405]$_DFF_P_/QN
                 to g_bank[6].u_bank.u_table.u_macro/wd_in[21]; 3 of 21031 endpoints miss
   FAIL  drc     fail rule/V1.M2.EN.2: 18732 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  routing fail rules/Min_Area/M2: 22506
                 note: no wire has a patch: extract_parasitics drops them, so write the
                 database and the DEF before it

The swap stage had written its database after extraction, which drops the
router's patches. The stage now writes its swaps as a list, and the final
stage applies them to the ECO database, which is written before any
extraction.

For the three endpoints left, the stage then moves clock drivers: the
driver of the capturing macro or register to a faster flavor, or that of
the launching register to a slower one, up to three tree levels up. Each
swap is kept only if every register, macro and clock gate below that
driver keeps 10 ps of hold and of setup, or its slack before the swap
where that was lower. Nine drivers moved (the bank 6 macro clock buffer and
two tree levels above it to SLVT, the leaf buffers and root buffer of the
bank 6 gated write-data clock to RVT, and three more), and hold reached
+1.8 ps in the flow's extraction, with setup unchanged at +3.5 ps.

GDS check
=========

The router now writes stacks of vias as two via names at one point
(``VIA23 VIA12``), which the GDS check's pattern missed, so it counted
28,436 fewer VIA12 in the DEF than the stream held and failed a sound
GDS. It now reads the route statements token by token.

Second pass
===========

The second pass (commit cd5250d, ``make signoff-kva THREADS=8
SIGNOFF_ARGS=--record``) applied 21 swaps in the final stage and gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  faults       12 of 12 items passed
   SIGNOFF PASS kva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   kva check-floorplan: PASS
   kva check-final: PASS
   kva check-spares: PASS
   kva check-scan: PASS
   kva check-xprop: PASS
   kva check-properties: PASS

Sign-off read hold at FF as +1.77 ps, the flow's own +1.8 ps, as in the
first pass (-9.58 ps against -9.6 ps), so the swap stage's 10 ps margin
was not needed to cover the extraction. It was not met on the three bank 6
endpoints, which end with 1.8 to 3 ps.

Figures
=======

The figures of run r13 are given in the following table beside those of
r11.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13, first sign-off
     - r13, second sign-off
   * - Setup WNS, SS
     - +2.3 ps
     - +3.5 ps
     - +3.5 ps
   * - Hold WNS, FF
     - -17.8 ps, 3 endpoints
     - -9.6 ps, 3 endpoints
     - +1.8 ps
   * - Data pins over 320 ps, SS
     - 1
     - 0
     - 0
   * - Clock-pin slew, TT
     - 33.2 ps
     - 32.6 ps
     - 32.6 ps
   * - Port registers from the mean arrival
     - 43.7 ps
     - 45.8 ps
     - 46.3 ps
   * - IR drop VDD / VSS
     - 2.22% / 1.60%
     - 2.22% / 1.60%
     - 2.22% / 1.60%
   * - Power at the workload
     - 125.0 mW
     - 125.0 mW
     - 125.0 mW
   * - Standard cells placed
     - 58,954
     - 58,983
     - 58,983
   * - DRC and routing violations
     - 0
     - 20,505 and 31,359 (lost patches)
     - 0

The final check puts every core_clk register within 47.2 ps of the mean
arrival at SS (limit 62.5 ps), with a global skew of 92.0 ps and insertion
of 312.6 to 404.6 ps. The free-list loop keeps 315.3 ps of setup at SS in
the flow's final report.

Revision A1 on this database
============================

``make a1-gds`` built A1 from the final A0 database with 7 spare cells for
the grant change and 22 for the count saturation, and none for hold. Its
sign-off (without the pending list first, then with it and ``--record``)
passes bench, equivalence against the patched RTL, timing (setup +3.5 ps,
hold +1.8 ps), power, IR drop and the goals of no cell added, removed,
moved or resized. It fails on:

.. code-block:: text

   FAIL  frozen   fail layer/M1: 64 changes: _00381_ (VIA12 new at 225.531 144.909), ...
   FAIL  drc      fail rule/M2.S.6: 1 ...; fail rule/M3.S.6: 3 ...
   FAIL  routing  fail rules/Corner_Spacing/M2: 2 ...; fail rules/Corner_Spacing/M3: 10 ...
   ERROR faults   error a1_cell_moved: the command fails without the fault

``make check-xor`` reads 165 differences on M1 and none on any other layer
below V1. The V1 vias that the ECO adds at spare outputs, and removes with
the tie wiring of released spare inputs, have M1 enclosures that reach past
the pins' M1. A route session that keeps every A0 via in place and offers
spare outputs to the router only inside their M1 strips was written, but
its route of the changed nets needed about 23 GB and ten minutes a router
pass and was stopped before it ended, so it is not in the flow. Tried once
more on this run's final A0 database at eight threads, its first route
pass left 61 corner spacings to held wires, and the second pass, with
keep-outs at those places, still had 38 router violations after 15
minutes and was stopped. These items stand in the pending list.
