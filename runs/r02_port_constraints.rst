================================================
Run r02: port constraints against early sign-off
================================================

The first build through ``make flow-ci`` passed the flow's own checks and
was then read by ``signoff run signoff/kva.toml --early
build/kva/5_place.odb``.

Diagnosis
=========

The first SDC set a false path to ``scan_out`` in mode func and gave the scan
ports no delay there. OpenSTA's check_setup then counted 18 unconstrained
endpoints (the nine scan outputs and the nine first SI pins), and sign-off
found the false path void, because a port without an output delay carries no
path:

.. code-block:: text

   fail paths: 1 of 11 exceptions match no path in any mode: set_false_path at flow/constraints/kva_func.sdc:113
   fail input_delay/func: 9 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 4 more
   fail output_delay/shift: 258 outputs have no set_output_delay: axi_arready, axi_awready, axi_bresp[1], axi_bvalid, axi_rdata[0] and 253 more

Sign-off wants a delay on every port in every mode, and a driver and load on
every port, each backed by a ``[[timing.port]]`` entry. The specification's
table gives the link budgets for func and the scan budgets for shift only.

Fix
===

Both SDC files constrain every port. In func the scan ports carry 625 ps
against their chain's clock, in shift the links keep their func budgets
against the shift clocks, and every input is driven by BUFx2_ASAP7_75t_R and
every output loaded with 10 fF. The sign-off configuration needs the
matching ``[[timing.port]]`` entries for scan ports in func, links in shift,
and a driver for clocks, resets and test controls.

Results
=======

.. list-table::
   :header-rows: 1

   * - Early sign-off group
     - First SDC
     - Second SDC
   * - constrained
     - FAIL (18 ports without delay)
     - PASS
   * - exceptions
     - FAIL (void false path)
     - PASS
   * - sdc
     - FAIL
     - FAIL (entries missing in the configuration)
   * - placement (taps)
     - PASS
     - PASS

The sdc group stays failed until the configuration has the entries above.
