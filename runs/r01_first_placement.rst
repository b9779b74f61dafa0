=====================================
Run r01: first placement at full size
=====================================

The first synthesis of every unit was taken through scan, floorplan, power
grid and placement with the flow scripts run by hand, to size the outline
and to try the scan stitch on the real netlist.

Outline
=======

Synthesis gave 45,388 cells, of which 9,099 flops, and 5,883 um2 of
standard cells. The scan swap added 9,099 x 0.0729 um2, so the floorplan
script found 6,815 um2 of cells and 13,202 um2 of macros:

.. code-block:: text

   floorplan: 235.30 um at aspect 1.30 is narrower than the macros' 241.48 um
   floorplan: cells 6814.6 um2, macros 13202.1 um2, core 241.488 x 176.310 um, aspect 1.370

At 47% and 1.3:1 the core is 235.3 um wide, and the bank array with its five
channels and the two register-file columns needs 241.5 um (the plan's
estimate of 8,000 um2 of cells gave 242 um). The floorplan script now widens
a rectangle that is too narrow for the macros at the same area, so the
utilization holds at 47% and the aspect ratio gives way. Here it came to
1.37, inside the floorplan check's tolerance of 1.3 +/- 0.1. The choice
between this and a core at 1.3:1 with about 45% utilization belongs to the
specification.

Scan stitch
===========

The floorplan check traced 9,011 of 9,099 scan flops in the chains. Timing
driven global placement had already resized 88 of them to SDFHx2 or SDFHx3,
and the stitch script picked flops by the exact SDFHx1 name. It now takes
every SDFH master.

The scan enable net drove 9,099 SE pins unbuffered, with a slew of 121 ns.
The SDC holds scan_en and test_mode by case analysis, and repair_design
leaves a constant net alone. The placement script now removes that case
analysis before repair and reads the SDC again for the reports.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
   * - Setup WNS at SS, ideal clocks
     - +8.8 ps
   * - Hold WNS, ideal clocks
     - -8.4 ps
   * - Global route overflow
     - 0
   * - Standard cells after repair (no taps)
     - 45,416
   * - SLVT share
     - 3.9%

Not checked in this run: early sign-off, hold at the fast corner, and any
stage after placement.
