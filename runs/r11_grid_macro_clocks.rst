======================================================
Run r11: grid to the core edges and macro clock buffers
======================================================

Run r11 took the flow of commit 1155db2 from synthesis through
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (the ECO stage at six
threads, after a first ECO at eight was stopped by the machine's memory
limit). It changed four things against r10.

Power grid. The drop map of r10 put the worst drop on the east
register-file column, beyond the last VSS strap on M7 and M9, and 13 to
18 mV over the bank array. The register files draw about 20 W/mm2, so the
M6 runs between M7 straps 20 um apart cost most of the rest. The new grid
has M7 straps every 5.2 um (0.288 um), and M8 and M9 straps of 2 um (the
deck's widest) every 4 um, each layer spread to within 2 um of both core
edges. The bump model follows the M9 straps in twelve columns 20 um apart,
alternating between the rails, so that each rail's pads stay 40 um apart
and one column lies over the east register files (``flow/bumps.py``). On
r10's routed database with the grid rebuilt, sign-off's ``ir`` check read
2.22% and 1.59%, and r11 reads the same.

Macro clocks. The 30 macro clock pins had shared register leaves. Each now
gets a buffer of its own, fed two tree levels above its nearest leaf. A
BUFx4 one level up was tried first and clocked the macros 28 to 77 ps after
the mean register arrival at SS, because it takes 100 ps to drive the 25 fF
of a macro clock pin. The BUFx12 two levels up lands them between -20 and
+41 ps.

Repair and extraction. Repair keeps a 20% slew margin, the ECO keeps a
15 ps hold margin, and every extraction of the flow now takes the cut
resistances of the platform's RC script, which the technology LEF leaves
at zero, as sign-off does.

Final check. Its clock item holds every register within 5% of the period
of its clock's mean arrival, the bound that sign-off puts on port
registers (derivation in the specification), in place of a 60 ps skew
limit without a derivation.

The verdict was SIGNOFF FAIL, with ``ir`` and ``clocks`` failing only on
pending rows that had nothing left to cover, and:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst g_lane[4].u_lane.cache_key[6]$_DFF_P_/SI 0.3219 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed
           fail hold/func/FF: -0.017782 ns (at least 0), bank_ret_data[391]$_DFF_P_/QN to g_bank[6].u_bank.u_table.u_macro/wd_in[7]; 3 of 21031 endpoints miss
   FAIL  faults       11 of 13 items passed
           fail cfg_leaf_delay: the command exited with 0 and did not print 'FAIL cfg_clk_skew'

The ECO found 4,139 endpoints within its 15 ps hold margin, inserted 3,947
delay cells and then routed every signal net again. The new routes moved
hold by up to 33 ps, which left the three endpoints above. The planted
cfg_clk fault (a leaf buffer swapped for a delay cell) kept its registers
within the new 125 ps bound, so it now puts three delay cells in front of
one register, and the check was seen to print ``FAIL cfg_clk_skew`` at
141 ps with two of them.

The macro report of each stage gives the effect of the macro clock buffers.
The following table compares the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup WNS, SS (sign-off)
     - +8.6 ps
     - +2.3 ps
   * - Hold WNS, FF (sign-off)
     - -7.3 ps, 1 endpoint
     - -17.8 ps, 3 endpoints
   * - Clock-pin slew, TT
     - 87.6 ps
     - 33.2 ps
   * - Data pins over 320 ps, SS
     - 2
     - 1 (321.9 ps)
   * - IR drop VDD / VSS
     - 4.06% / 8.27%
     - 2.22% / 1.60%
   * - Port registers from the mean arrival
     - 42.6 ps
     - 43.7 ps
   * - Hold cells after the tree (flow)
     - not recorded
     - 1,841 (2,648 with the BUFx4 one level up)
   * - Hold cells at macro inputs, final
     - 552
     - 187
   * - Setup into / out of the macros, SS (flow)
     - +106.1 / +36.2 ps
     - +195.9 / +59.7 ps
   * - Free-list loop setup slack, SS (flow)
     - +316.6 ps
     - +315.6 ps
   * - Hold cells, final (all)
     - 2,808
     - 5,882
   * - Standard cells, final
     - 55,837
     - 58,954

The r10 macro figures were read from r10's final database with the same
report script. The hold cells of r11 are mostly the ECO's, from its 15 ps
margin.

The drop map (``python3 flow/ir_map.py`` on sign-off's ``ir`` folder) gives
the worst drop in mV per 20 um tile. The worst regions are the two east
columns of register files:

.. code-block:: text

   VDD: worst 15.5 mV, 2.22% of 0.7 V, at u_alloc.g_count[1].u_count.u_macro (239.5, 119.2) um
   VSS: worst 11.2 mV, 1.60% of 0.7 V, at u_alloc.g_list[0].u_list.u_macro (219.0, 152.6) um
     y \ x  ...   180   200   220   240       (VDD)
       140        7.6  10.2  15.1     -
       100        7.4   9.9  15.5     -
        80        3.8   9.6  14.9     -

The own checks ``check-floorplan``, ``check-final``, ``check-spares``
(2.14%, worst row site 22.5 um), ``check-scan``, ``check-xprop`` and
``check-properties`` pass on the final database.

Run r12 tried a hold round on r11's routed ECO database: repair on the
routed wires (255 endpoints within 15 ps, WNS -17.8 ps to +15.0 ps in the
repair's own view), the touched 510 nets unrouted and an incremental
detailed route. The router's first pass ended with 1,998,234 violations at
33 GB and the stage stopped on a port net (``checkConnectivity break, net
gather_req_data[9]``, then a crash), as the ECO's incremental route did in
r10. The stage was taken out. The three hold endpoints and the slew pin
stay in the pending list.
