=========================================
Run r04: committed RTL through placement
=========================================

The RTL of commit 7d4e616, exported into a clean folder with the flow, was
taken through ``make flow-ci`` twice: once as in r02, and once more with the
tie fan-out repair, which redid only the placement stage because no other
stage's inputs had changed. The second build took 7 min 53 s, the first
from synthesis 8 min 9 s.

Timing
======

Setup is met at SS with ideal clocks, and no endpoint is within 20 ps of
failing. The nearest paths by unit:

.. code-block:: text

   start -> end            wns (ps)  < 100 ps  worst path
   top -> seq_cmd              21.3        82  bank_cmd_bank[2]$_DFFE_PP_/QN -> u_seq_cmd.grow_descriptor_data[37]$_SDFFCE_PN0P_/D
   seq_cmd -> seq_cmd          37.3        92  u_seq_cmd.u_release.return_read[0]$_SDFFE_PN0P_/QN -> u_seq_cmd.u_release.walk_mask[0]$_SDFFE_PN0P_/D
   lane -> lane                56.0        66  g_lane[1].u_lane.dispatch_valid$_SDFFE_PN0N_/QN -> g_lane[5].u_lane.dispatch_page[1]$_DFFE_PN_/D
   cfg -> cfg                  60.5        21  u_cfg.counter_clear_seen$_SDFF_PN0_/QN -> u_cfg.counter[287]$_SDFF_PN0_/D

Registers named "top" are those that synthesis names after the net they
drive between units (``bank_cmd_bank`` is the command unit's bank select,
``dispatch_bank`` a lane's dispatch register). The lane-to-lane path runs
through a bank arbiter's grant.

Instance growth
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Cell area (um2)
   * - Synthesis (without the 23 macros)
     - 45,840
     - 5,937
   * - Scan swap
     - 45,840
     - 6,873
   * - Placement with repair and ties (no taps)
     - 46,442
     - 6,961

Placement with repair added 1.3%. The clock trees, hold repair on about
2,200 macro inputs and scan hold repair are still to come.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
   * - Setup WNS / TNS at SS
     - +21.3 ps / 0
   * - Hold WNS, ideal clocks
     - -8.3 ps
   * - Global route overflow (M2 to M7)
     - 0, 13.9% of the resources used, 28% on M3
   * - Utilization at floorplan, after placement
     - 47.4%, 48%
   * - Core, aspect
     - 241.5 x 176.9 um, 1.365
   * - SLVT share, synthesis and placement
     - 7.5%, 3.7%
   * - Scan chains
     - 8 x 1,134 or 1,135 on core_clk, 1 x 85 on cfg_clk
   * - Max-slew violations
     - 1 (an SI pin of u_cfg, 324 ps against 320)

Not run: clock trees, hold at the fast corner, routing, DRC and the whole
sign-off. The macro timing rests on typical-only Liberty, so every figure
through a macro is an estimate.
