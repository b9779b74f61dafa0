=====================================================
Run r19: second full build of the recovery flow
=====================================================

Run r19 built both levels from an empty build folder in a fresh clone at
commit 2ac8fe8 with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (the
ECO stage at six threads). Its flow differs from run r18's by the macro
clock buffers standing at the driver of their feed net (trial t18h) and by
the mended A1 query. Every sign-off check and every own check passed at
A0, and sign-off still reported FAIL, because four rows of
``signoff/pending`` no longer had anything failing under them. Three of
the release targets were missed, and a probe found two macro clock pins
with a slew far above the macro's characterized range, so the run was not
released. Release 1.0 (commit aaafa78, run r15) stays the signed-off
state, and ``runs/signoff.csv`` keeps release 1.0's figures.

Verdicts
========

.. code-block:: text

   kva: SIGNOFF FAIL kva (not signed off): 26 passed; failed: clocks, faults; not applicable: lock, frozen, antenna, rebuilt, levels, record
   FAIL  clocks       16 of 17 items passed, 674 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row kva:clocks:port_skew/func/SS/core_clk: remove the row
   FAIL  faults       13 of 16 items passed, 373 s
           fail pending/signal_wire_m8: nothing fails under the pending row kva:faults:signal_wire_m8: remove the row
           fail pending/cfg_leaf_delay: nothing fails under the pending row kva:faults:cfg_leaf_delay: remove the row
           fail pending/macro_clock_open: nothing fails under the pending row kva:faults:macro_clock_open: remove the row
   kva check-floorplan: PASS
   kva check-final: PASS
   kva check-spares: PASS
   kva check-scan: PASS
   kva check-xprop: PASS
   kva check-properties: PASS

The four rows were written for r18's failures (port-register skew, and
check-final failing on the clean database so that the planted faults
could not be told apart). All of them are removed. The ``lock`` check ran
as not applicable, because the clone had no lock folder beside it.

A1 was built on r19's A0 by the same run. The two changes took 8 and 23
spare cells and no spare for hold, 23 corner spacings were mended by
line-end patches, the layout XOR showed no difference on any of the 41
layers below V1, and every A1 own check passed. Sign-off failed one real
item besides two more stale rows.

.. code-block:: text

   kva_a1: SIGNOFF FAIL kva_a1 (not signed off): 27 passed; failed: routing, clocks, record; not applicable: lock, antenna, rebuilt, levels
   FAIL  routing      5 of 6 items passed, 953 s
           fail rules/Min_Area/M2: 1 in .../signoff/kva_a1/routing/violations.txt: eco_a1_grant_available at 197.649 77.067 um
   FAIL  clocks       16 of 17 items passed, 544 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row kva_a1:clocks:port_skew/func/SS/core_clk: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row kva_a1:record:cell_area_um2: remove the row

The M2 piece lies on the pin ``_49609_/B``, which changes net in A1 and
keeps its A0 V1 via. The route session offers that via's M2 enclosure to
the router as a pin, and the router dropped a V2 via straight onto it, so
the M2 there is two via enclosures of 28 by 18 nm (504 nm2) against the
layer's minimum area of 666 nm2. The router does not count the pin's
metal, and r18's A1 had no such pin. The corner pass
(``flow/eco_a1_corners.py``) now lengthens any piece of the route set's
metal on a kept via that is under the minimum area, with the spacing,
end-to-end and keep-out rules that its line-end patches keep, and fails
where it cannot. Run on r19's last route pass it found this piece alone
and lengthened it to 39 by 18 nm. A1 setup was +17.5 ps at SS and hold
+10.5 ps at FF.

A1 was then built again on r19's A0 in the same clone, with the mended
corner pass, the new check-final item and the pending rows of commit
0eccd59 copied in (``make signoff-kva_a1 THREADS=8``). The pass lengthened
the one piece, and the routing check passed on the new layout. Sign-off
failed only on the row kept for that item, which is removed, and
check-final failed its new macro clock slew item, as on A0.

.. code-block:: text

   pass 1: eco_a1_corners: 1 pieces lengthened to the minimum area, 0 not; 23 corner spacing violations, 23 mended by line-end patches, 0 left: 0 held nets to reroute, 0 keep-outs, 0 with both corners held
   kva_a1: SIGNOFF FAIL kva_a1 (not signed off): 29 passed; failed: routing; not applicable: lock, antenna, rebuilt, levels
   FAIL  routing      6 of 7 items passed, 669 s
           fail pending/rules/Min_Area/M2: nothing fails under the pending row kva_a1:routing:rules/Min_Area/M2: remove the row
   FAIL macro_clock_slew  SS, 30 macro clock pins, worst 358.3 ps at u_alloc.g_list[0].u_list.u_macro/rclk, limit 227.0 ps; 7 over
   kva_a1 check-spares: PASS
   kva_a1 check-scan: PASS
   kva_a1 check-xprop: PASS
   kva_a1 check-properties-a1: PASS
   kva_a1 check-xor: PASS

Figures against release 1.0
===========================

The figures of A0 are given in the following table. Sign-off figures are
from each run's report, hold cells from ``make timing-causes`` and a count
by master on each final database, and skew from check-final.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (A0)
     - r15 (1.0)
     - r18
     - r19
     - Target of 1.1
   * - Hold delay cells, final netlist
     - 5,908
     - 3,730
     - 2,991
     - at most 2,950
   * - Standard cells, final netlist
     - 58,990
     - 56,806
     - 56,062
     - lower
   * - Setup WNS at SS, func / shift (sign-off)
     - +6.7 ps
     - +1.1 ps
     - +17.6 ps / +5,595.8 ps
     - at least +10 ps
   * - Hold WNS at SS / TT / FF (sign-off)
     - +0.4 ps (FF)
     - +31.3 / +18.2 / +9.5 ps
     - +22.4 / +16.6 / +10.5 ps
     - at least +5 ps
   * - core_clk global skew at SS (check-final)
     - 93.6 ps
     - 129.8 ps
     - 96.7 ps
     - lower
   * - Registers from the core_clk mean at SS (check-final, limit 62.5 ps)
     - 47.9 ps
     - 77.5 ps
     - 57.3 ps
     -
   * - Clock + sequential + combinational power at the workload (mW)
     - 16.95 (7.35 + 6.88 + 2.72)
     - 16.96 (7.36 + 6.89 + 2.71)
     - 17.06 (7.47 + 6.89 + 2.71)
     - lower
   * - Wire length (sign-off)
     - 472,621 um
     - 
     - 471,789 um
     -

Setup, hold and cell count met their targets. Hold cells missed by 41,
the skew by 3.1 ps, and the power by 0.11 mW, all of it in the clock
network.

The tree-stage and routed databases of r19 are byte-equal to those of
trial t18h, which started from r16's placed database and ran the tree
stage at four threads, where r19 ran it at eight. So a clean build at a
fixed thread count repeated the trial through detailed route.

Hold cells
==========

The tree stage left 1,345 delay cells, global route added 276 and the ECO
1,370 (2,991 in all, one of them a slew repair buffer of the ECO). The ECO
found 1,547 endpoints inside its 12 ps margin. The classes at FF on the
final database (``make timing-causes``) are given below.

.. code-block:: text

   class                                cells   cts later   ends  skew med  bare med  bare slk   <0   <5  <10  <15
   from input port, to register D         364   228   136    398      30.8      25.3      -7.5  250  357  385  392
   macro fakeram_256x64 wd_in             774   600   174    518      23.5      76.6     -20.3  393  433  445  447
   register D, apart, launch gated        355   250   105    200      53.5      59.1       3.3   62  122  162  181
   register D, macro launch               151     9   142    151     104.0      88.3      99.4    0    0    0    0
   register SI, apart, both free          655   176   479    660      33.5      31.8       6.4   79  251  603  660
   register SI, apart, both gated         111    54    57    116      34.3      30.8       1.6   52   79  115  115
   register SI, sibling leaves            442     1   441    453      32.5      28.6      10.0    0    1  225  453
   register SI, same leaf                  50     0    50     50      32.3      26.0      11.2    0    0    2   50
   (ten classes of 1 to 27 cells left out)

Against r18, the gated-to-ungated class fell from 771 to 355 and the port
class from 551 to 364, as the fix intended, and the bank write data from
998 to 774. The scan links now hold 1,261 of the 2,991 cells. Of the
1,282 scan-input endpoints with a hold cell, 132 would miss hold without
their cells and 334 would fall under the 5 ps target (the last four
columns count endpoints whose slack less the cells' delay is under 0, 5,
10 and 15 ps). The other 948 got their cells for the ECO's 12 ps margin
alone, and none of the 503 same-leaf and sibling-leaf links would miss.

Clock power and the macro clock wires
=====================================

The 30 macro clock buffers stand at the drivers of their feed nets near
the centre of the block and each drives a wire to its macro. On the
final database the macro clock nets hold 3,007 um of wire, against 75 um
in release 1.0 (r16's database), where each buffer stood at its macro on
a nearby leaf. That is the largest change in the clock network, whose
wire grew from 23,544 um to 25,947 um, and whose power reads 0.12 mW
above release 1.0's.

A probe of the routed wires also found that two of these nets
(``macro_clock_net_17`` and ``_21``, the read clocks of
``u_alloc.g_count[0]`` and ``u_alloc.g_list[0]``) run 121 um and 110 um
on M2 and 35 um on M3, below the clock layers M4 to M7. The swap stage
read their pins at 358.9 ps and 361.9 ps of slew at SS, against 227 ps,
the largest slew that the macro's Liberty view is characterized for (its
``default_max_transition`` and the index of its clock pin tables).
Neither the flow's electrical report nor sign-off's electrical and clocks
checks lists these pins, and no own check measures the slew at macro
clock pins, so the weakness is recorded here and in ``signoff/pending``.

The cause is in global route. Its guides left 442 of the 1,379 clock
nets with more than 5 um on M1 to M3, the macro clock nets among them,
whatever ``set_routing_layers -clock M4-M7`` says. On every final database
since release 1.0, about 58% of the clock wire lies on M2 and M3
(13,739 of 23,544 um in r16, 14,815 of 25,947 um in r19), while the tree
stage estimates it on M5. With ``global_route -resistance_aware`` the same
tree left one clock net below M4, with no overflow.

Trials on r19's databases
=========================

Two changes were judged on r19's own databases at four threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r19
     - t19a (resistance-aware global route)
     - t19b (buffer at the nearest feed pin)
   * - Clock nets with guides below M4
     - 442
     - 1
     - not run
   * - Macro clock wire, placement estimate
     - 2,959 um
     - 2,963 um
     - 2,614 um
   * - Delay cells after the tree stage
     - 1,345
     - 1,345
     - 1,362
   * - Tree stage end, setup / hold
     - +10.99 / +1.82 ps
     - as r19
     - +13.10 / +0.40 ps
   * - Delay cells after global route
     - 1,621
     - 1,902
     - not run
   * - Global route end, setup / hold
     - -1.2 / -20.5 ps
     - +8.6 / -12.4 ps
     - not run
   * - Global route overflow
     - 0
     - 0
     - not run

t19b hung each macro clock buffer at the pin of its feed net nearest the
macro instead of at the net's driver. Feed nets near the root have their
pins near the root too, so the macro clock wire fell by only 12%, the tree
stage's hold got worse, and the change was not taken.

t19a routed the same tree with ``-resistance_aware``. The clock nets went
to M4 to M7 (the macro clock nets to M6 and M7), and global route gained
9.8 ps of setup and 8.1 ps of hold, at the cost of 281 more delay cells at
that stage. Its detailed route, at six threads beside the A1 sign-off,
was stopped by the out-of-memory killer at 28.9 GB in its second pass
(the first pass left 15,992 violations against r19's 19,120). It was
judged at global route and taken into the flow (``flow/groute.tcl``).

Routed again alone at eight threads, t19a ended with 0 violations. Its
clock wire on M2 and M3 fell from 14,801 um to 5,135 um of 26,016 um (the
rest of it reaches register pins), and on the macro clock nets from
1,073 um to 6 um. check-final on the routed database, before any ECO,
is given below against r19's routed database (trial t18h, equal to it).

.. code-block:: text

   PASS core_clk_skew     SS, 60.1 ps from the mean at most, limit 62.5 ps; skew 100.0 ps over 9448 registers, insertion delay 316.1 ps to 416.1 ps, mean 376.2 ps
   PASS macro_clock_slew  SS, 30 macro clock pins, worst 206.0 ps at u_alloc.g_count[0].u_count.u_macro/wclk, limit 227.0 ps; 0 over
   PASS clock_balance     SS, mean insertion delay cfg_clk 393.2 ps, core_clk 376.2 ps, +17.0 ps apart, limit 30 ps

The macro clock slew now passes, with 21 ps to spare. The core_clk tree
came out later and wider than on r19 (mean 376.2 ps against 365.8 ps,
skew 100.0 ps against 96.5 ps, registers 60.1 ps from the mean against
56.0 ps of the 62.5 ps limit), so the port-register skew that sign-off
limits has less room, and the ECO, the swaps and sign-off have not run on
it.

Not done
========

No ``--release`` ran, no views or picture of r19 were committed, and
release 1.1 was not built. The hold cells had two attempts (r18, r19), the
power two, and the skew three, and each is listed in ``signoff/pending``
with its best figure. The ECO's hold margin on scan links, which added
about 1,100 cells at links that did not miss, was not measured again on
r19's clocking.
