====================================================
Run r07: clock trees, scan order and macro clocks
====================================================

Commit 240a2e0 was taken through ``make cts THREADS=8``. It is the first
run with clock trees. The stage builds both trees with the 30 macro clock
pins taken off the net, hangs each pin on the nearest ungated register leaf,
delays cfg_clk at its root, reads the SDC again with propagated clocks and
repairs setup and hold with the SS and FF corners loaded.

Scan order and hold
===================

A first trial of the stage on the r06 placement met timing but needed
4,808 HB4 delay cells for hold, and the block grew to 57,347 standard
cells. The delay cells were sorted by the pin that they feed:

.. code-block:: text

   SDFHx1/SI        2077     scan shift paths
   NOR2x1/A         1070     write data in front of a macro pin
   MACRO/wd_in       760
   SDFHx1/D          186

Of the 2,092 shift paths that needed delay cells, 1,876 joined flops behind
different clock gates. The stitch ordered each chain by location only, so
it stepped between a gated branch and the free tree many times, and each
step met up to 120 ps of skew at the fast corner. The stitch now keeps the
flops of one gate together within each chain, in the order of the gate's
first flop along the chain's path. The chain lengths are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Location order
     - Grouped by gate
   * - HB4 delay cells
     - 4,808
     - 3,011
   * - Shift paths with delay cells (different gates)
     - 2,092 (1,876)
     - 344 (55)
   * - Standard cells after the tree
     - 57,347
     - 55,571
   * - Setup WNS at SS
     - +6.3 ps
     - +13.2 ps
   * - Hold WNS at FF
     - +2.5 ps
     - +0.7 ps

Bank clocks one level up
========================

The macro write data still takes about 1,800 delay cells, since the macro
inputs hold for 50 ps plus the 10% derate. The bank macros read with more
than 600 ps of setup slack, so a trial hung each bank's clock pin on the net
one level above its nearest leaf, to clock the bank earlier. Hold at the
bank inputs became worse, not better (-193.9 ps at
``g_bank[8].u_bank.u_table.u_macro/wd_in[11]`` before repair, against
-105.0 ps), and setup fell to +2.6 ps. The upper nets run across the block,
so the pin's branch and its 25 fF load delayed the bank clock. The trial
was dropped, and the banks stay on their nearest leaf.

Trees
=====

The cfg_clk tree is much smaller than core_clk's and reached its registers
earlier. Nine BUFx4 cells at its root bring the mean arrivals to within
4.6 ps at SS.

.. code-block:: text

   cfg_clk balance buffers: 9, core_clk minus cfg_clk at slow: 4.6 ps

   Clock core_clk
    504.22 source latency u_seq_cmd.u_descriptor.u_macro/rclk ^
   -254.23 target latency u_seq_cmd.u_grow.u_next_gate.u_gate/CLK ^

The widest spread is between a macro on a leaf and a clock gate's own clock
pin, which sits high in the tree by design. Skew at the registers alone is
measured by the project's clock check on the final database.

Before repair the worst setup path was the grow engine's clock-gate enable
(-144.1 ps), whose gate is clocked early, and 2,288 endpoints missed hold
(-105.0 ps worst, at a bank's write data). After repair:

.. code-block:: text

   start -> end            wns (ps)  < 100 ps  worst path
   seq_cmd -> top              13.2        27  u_seq_cmd.u_grow.pending_bank[50]$_DFFE_PP_/QN -> pop_request$_SDFF_PN0_/D
   lane -> lane                17.8         8  g_lane[2].u_lane.dispatch_valid$_SDFFE_PN0N_/QN -> g_lane[3].u_lane.lookup_page[6]$_DFFE_PN_/D
   seq_cmd -> seq_cmd          24.6        61  u_seq_cmd.u_descriptor.u_macro/rdata_out[1] -> u_seq_cmd.u_grow.u_next_gate.u_gate/ENA

The timing above uses placement parasitics. Nothing in this run was
checked by the sign-off command.
