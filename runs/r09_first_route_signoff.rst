==================================================
Run r09: first routed database and its sign-off
==================================================

Commit e5bbb58 was taken through ``make route THREADS=8``. The macros now
have their pins on the M4 tracks (r08), and every switching port has its own
buffer. Detailed routing converged in 39 minutes to no violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18857.     (first pass)
   [INFO DRT-0199]   Number of violations = 2521.
   [INFO DRT-0199]   Number of violations = 1691.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:55:15, elapsed time = 00:39:12, memory = 23128.80 (MB), peak = 26829.53 (MB)

Sign-off before the ECO
=======================

The routed database was filled (``final.tcl``), streamed and signed off
with every check that reads the layout, before any ECO, in a build folder of
its own (``signoff run signoff/kva.toml -D build=...``). Lock, design, bench,
coverage and mutants had passed on the same RTL the same day, and faults and
record were left out.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst g_bank[10].u_bank.u_word_gate.u_gate/ENA 0.4144 ns (at most 0.32)
   FAIL  slack        39 of 45 items passed
           fail hold/func/FF: -0.015188 ns (at least 0), seq_cmd_data[4] to u_seq_cmd.entry[84]$_DFF_P_/D; 170 of 21031 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 106.36 ps (at most 60), u_alloc.entry_forwarded[2]$_SDFFE_PP0P_/CLK; 13 of 9549 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.8916 % (at most 3), 27.2 mV at clkbuf_leaf_139_core_clk_regs (231.552, 164.43)
           fail drop/VSS: 8.2614 % (at most 3), 57.8 mV at u_alloc.g_count[0].u_count.u_macro (239.458, 152.64)
   PASS  placement, size, grid, macros, crossings, equiv, parasitics, corners,
         lvs, gatesim, power, constrained, exceptions, sdc, rtl, routing, drc
   figures: setup_slack_ns=0.016173 hold_slack_ns=-0.015188 power_mw=124.81 port_skew_ns=0.043

The structure items were the AXI byte-offset address bits, the upper write
data and strobes, and bit 0 of both responses, which the register map never
uses. They are now listed with their reasons.

Causes and fixes
================

The ECO stage had read two process corners in one extraction session and
saw cfg_clk 127 ps late and -84 ps of hold, where sign-off, with one SPEF
read at every corner, saw 38.9 ps and -15.2 ps. A first ECO on that view
removed five balance buffers and crashed in the incremental detailed route
(``checkConnectivity break, net gather_req_data[9]``). The ECO now extracts
once and reads the SPEF at both corners, removes two balance buffers
(cfg_clk 11.0 ps early at SS afterwards), doubles the 20 leaf drivers that
also drive a macro clock pin (the worst clock-slew miss is on a leaf with
ten registers and the four clock pins of two register files, 100 fF),
runs ``repair_design`` for the four slew misses, repairs hold (111 delay
cells) and routes every signal net again on the updated guides.

The drop is not mended by the ECO. Two causes were found in the reports:

* The east register-file column (x = 235 to 244 um) lies beyond the last
  VSS strap on M7 (x = 234 um) and M9 (x = 212 um), so its VSS current runs
  along the thin M6 straps. The worst VSS point is a reference-count macro
  in that column. The fix is a VSS strap on M7 and on M9 over that column,
  in the power-grid stage.
* The macro power is 108.1 mW of the 124.8 mW total. Sign-off adds the
  specification's 2.0 mW and 1.2 mW per macro to the internal power that
  the kit's placeholder Liberty of each macro states, so the macros count
  about 68 mW more than the specification's 40.4 mW.
