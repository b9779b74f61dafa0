=======================================
Run r10: ECO and the first make signoff
=======================================

Commit 52e9f35 was taken through ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on the routed database of r09. The ECO stage
extracted the routed wires once and read the SPEF at both corners, then:

.. code-block:: text

   eco: cfg_clk minus core_clk at SS 38.9 ps
   eco: 2 balance buffers removed, cfg_clk minus core_clk at SS -11.0 ps
   eco: 20 macro clock leaf drivers upsized
   [INFO RSZ-0046] Found 231 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 111 hold buffers.
   eco: 1000 nets rerouted

Every signal net was routed again on the updated guides, and detailed
routing again ended with no violations. The verdict is SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst g_bank[10].u_bank.u_word_gate.u_gate/ENA 0.3723 ns (at most 0.32)
   FAIL  slack        43 of 45 items passed
           fail hold/func/FF: -0.007314 ns (at least 0), bank_ret_data[950]$_DFF_P_/QN to g_bank[14].u_bank.u_table.u_macro/wd_in[54]; 1 of 21031 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 87.64 ps (at most 60), u_alloc.entry_forwarded[3]$_SDFFE_PP0P_/CLK; 12 of 9549 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.0609 % (at most 3), 28.4 mV at clkbuf_leaf_139_core_clk_regs (231.93, 164.43)
           fail drop/VSS: 8.2657 % (at most 3), 57.9 mV at u_alloc.g_count[0].u_count.u_macro (239.458, 152.64)
   FAIL  faults       5 of 9 items passed
   SIGNOFF FAIL kva (not signed off): 24 passed; failed: ir, slack, clocks, electrical, faults

The following table compares the sign-off figures before and after the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09, before the ECO
     - r10, after the ECO
   * - Setup WNS, SS
     - +16.2 ps
     - +8.6 ps
   * - Hold WNS, FF
     - -15.2 ps, 170 endpoints
     - -7.3 ps, 1 endpoint
   * - Clock-pin slew, TT
     - 106.4 ps, 13 pins
     - 87.6 ps, 12 pins
   * - Data slew over the limit, SS
     - 4 pins
     - 2 pins
   * - cfg_clk minus core_clk mean arrival, SS
     - +38.9 ps
     - -9.8 ps
   * - Port registers from the mean arrival
     - 43.0 ps
     - 42.6 ps
   * - IR drop VDD / VSS
     - 3.89% / 8.26%
     - 4.06% / 8.27%
   * - Standard cells
     - 55,727
     - 55,837

The own checks: ``check-spares``, ``check-scan`` and ``check-xprop`` pass on
the final database. ``check-final`` fails its core_clk skew item (91.2 ps at
SS, 69.3 ps at FF, limit 60 ps) and passes the rest. ``check-floorplan``
failed ``macro_legal``, since it still required macros on the row grid,
which the track fix of r08 gives up. It now requires the macro's M4 pins on
the tracks, passes, and fails on a bank raised by 6 nm (fault
``macro_off_track``).

Four fault items failed. ``scan_enable_open`` looked for the first flop on
the ``scan_in[3]`` net, which now reaches only the port buffer, so the fault
changed nothing; it now follows the buffer. ``bank_turned`` failed without
its fault because of the ``macro_legal`` item above. The two
``check-final`` faults cannot be told apart while the clean database fails
that check on its skew item.

Not mended in this run, each in the pending list: the drop on both rails
(r09), one macro write-data hold endpoint that the ECO's own extraction saw
as met within its margin, twelve clock pins on leaves shared with macro
clock pins, and two data pins over the slew limit.
