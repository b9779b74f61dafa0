================================
Hongze-KVA Chip Integration
================================

.. sectnum::

Hongze-KVA is delivered to the chip as a hard block of 245.808 x 183.870 um
in ASAP7, with its signal pins on M5 along the south and north edges and its
supply on M9 straps across the whole block. Revision A0 is the level ``kva``,
and revision A1 is the level ``kva_a1``, a metal-only respin of A0 that keeps
the outline, every pin and the cell layers below V1. Both revisions are the
cell ``kva`` in every view, so an A1 view replaces the A0 view in the chip
without a change to the chip netlist. The behaviour at the ports and the
registers is given in the Hongze-KVA Interface Specification, and the
internal design in the Hongze-KVA Block Specification.

Figures that come from a run are those of run r15, the release run.

Outline and layers
==================

The origin is the lower-left corner of the die, and the core is inset by
2.16 um on every side. The use of each layer over the block is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Layers
     - Use inside the block
     - Chip routing over the block
   * - M1 to M7
     - Cell wiring and rails on M1 and M2, signal routing on M2 to M7,
       supply straps on M5 to M7, signal pins on M5
     - None
   * - M8, M9
     - Supply mesh, M9 straps are the supply pins
     - None, the bumps land on the M9 straps

The LEF view obstructs M1 to M9 over the full height and the core width
(2.16 to 243.648 um), so the chip routes no wire across the block and
reaches every pin from outside the die edge. Only the 2.16 um margins at the
west and east edges are free of obstruction.

Pins
====

Signal pins
-----------

There are 584 signal pins, 454 on the south edge and 130 on the north edge,
and none on the west or east edge. Every pin is a 0.024 x 0.5 um rectangle on
M5, centred on an M5 track and reaching the die edge. The groups of each edge
are given in the following table, west to east, with the centre of the first
and of the last pin of the group.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 25 25

   * - Edge
     - Group
     - Pins
     - First (x, um)
     - Last (x, um)
   * - South
     - Lane 0
     - 46
     - 3.180
     - 26.940
   * - South
     - Lane 1
     - 46
     - 27.468
     - 51.276
   * - South
     - Lane 2
     - 46
     - 51.804
     - 75.564
   * - South
     - Lane 3
     - 46
     - 76.140
     - 99.900
   * - South
     - Lane 4
     - 46
     - 100.428
     - 124.236
   * - South
     - Lane 5
     - 46
     - 124.764
     - 148.524
   * - South
     - Lane 6
     - 46
     - 149.052
     - 172.860
   * - South
     - Lane 7
     - 46
     - 173.388
     - 197.196
   * - South
     - ``seq_cmd_*``
     - 42
     - 197.724
     - 219.372
   * - South
     - ``seq_cpl_*``
     - 18
     - 219.900
     - 228.924
   * - South
     - ``copy_*``
     - 26
     - 229.452
     - 242.652
   * - North
     - AXI4-Lite
     - 106
     - 6.156
     - 114.924
   * - North
     - Clocks and resets
     - 4
     - 119.916
     - 125.916
   * - North
     - Scan and test
     - 20
     - 130.908
     - 239.628

South pins are spread evenly at 0.528 um (one pin in 0.576 um where the M5
track grid rounds), AXI4-Lite pins at about 1.0 um and scan pins at about
5.7 um. The order inside each group is given in the following table. Bit n
of a lane-indexed port belongs to lane n, and lane n's data bits are the
interface's bits ``[n*22 +: 22]`` of ``gather_req_data`` and ``[n*20 +: 20]``
of ``gather_rsp_data``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Order, west to east
   * - Lane n
     - ``gather_req_valid[n]``, ``gather_rsp_valid[n]``,
       ``gather_req_ready[n]``, ``gather_rsp_ready[n]``, then request bit 0,
       response bit 0, request bit 1, response bit 1 and so on to bit 19 of
       each, then request bits 20 and 21
   * - ``seq_cmd_*``
     - ``seq_cmd_valid``, ``seq_cmd_ready``, ``seq_cmd_data[0]`` to ``[39]``
   * - ``seq_cpl_*``
     - ``seq_cpl_valid``, ``seq_cpl_ready``, ``seq_cpl_data[0]`` to ``[15]``
   * - ``copy_*``
     - ``copy_valid``, ``copy_ready``, ``copy_data[0]`` to ``[23]``
   * - AXI4-Lite
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[0]`` to ``[11]``,
       ``axi_wvalid``, ``axi_wready``, ``axi_wdata[0]`` to ``[31]``,
       ``axi_wstrb[0]`` to ``[3]``, ``axi_bvalid``, ``axi_bready``,
       ``axi_bresp[0]``, ``[1]``, ``axi_arvalid``, ``axi_arready``,
       ``axi_araddr[0]`` to ``[11]``, ``axi_rvalid``, ``axi_rready``,
       ``axi_rdata[0]`` to ``[31]``, ``axi_rresp[0]``, ``[1]``
   * - Clocks and resets
     - ``core_rst_n`` (119.916), ``core_clk`` (121.884), ``cfg_clk``
       (123.900), ``cfg_rst_n`` (125.916)
   * - Scan and test
     - ``scan_en`` (130.908), ``test_mode`` (136.620), then ``scan_in[c]``
       and ``scan_out[c]`` for chains c = 0 to 8, from ``scan_in[0]`` at
       142.332 to ``scan_out[8]`` at 239.628

The positions follow from the locked outline and the pin placement of the
floorplan stage, and are those of the A0 database of run r10. The LEF view of
the release is the reference for the exact shapes.

Every input that the block reads drives exactly one buffer or hold delay
cell at the pin, except ``core_clk``, which drives two BUFx24 root buffers,
and every output is driven by one buffer. ``axi_awaddr[1:0]``,
``axi_araddr[1:0]``, ``axi_wdata[31:12]`` and ``axi_wstrb[3:2]`` are
connected to nothing inside the block, and ``axi_bresp[0]`` and
``axi_rresp[0]`` are always 0.

Supply pins
-----------

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the mesh, 2.0 um
wide and running north to south from y = 2.151 to 181.719 um. The straps of
one rail are 8 um apart, and the rails alternate every 4 um, 30 straps of
each. Their centres are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pin
     - Strap centres (x, um)
   * - ``VSS``
     - 4.904 to 236.904, every 8
   * - ``VDD``
     - 8.904 to 240.904, every 8

The straps cover every macro column up to both core edges (Hongze-KVA Block
Specification, section Power grid).

Clocks
======

The two clocks are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Clock
     - Functional
     - Scan shift
     - Pin (x, um)
     - Domain
   * - ``core_clk``
     - 1.25 ns, 800 MHz
     - 10 ns
     - 121.884
     - Lanes, banks, command unit, allocator, counters, chains 0 to 7
   * - ``cfg_clk``
     - 2.5 ns, 400 MHz
     - 10 ns
     - 123.900
     - AXI4-Lite slave, configuration registers, chain 8

The block's constraints define both clocks at their pins with the rising
edges at the same instant, so every rising edge of cfg_clk coincides with a
rising edge of core_clk at the pins, and every path between the domains is
an ordinary synchronous path of one core_clk period. The chip must deliver
both from one source, for example cfg_clk divided from core_clk and balanced
to it. The block was signed off with a clock uncertainty of 40 ps for setup
and 10 ps for hold on every path, the crossings included, so any skew
between the two pins at the chip counts against that uncertainty together
with jitter. In scan shift both clocks run at 100 MHz and stay
edge-aligned.

Inside the block, hold at FF has little slack beyond that uncertainty
(+0.4 ps in run r15 and +1.8 ps in run r16), on the write data of the bank
6 table macro. A chip flow that times the block flat with its own
extraction must check these paths again, since a few picoseconds of
difference in extraction or derate can turn them into misses.

Inside the block the cfg_clk tree is delayed at its root so that its mean
arrival at the registers lies within 30 ps of core_clk's at SS, and the two
pins therefore present about the same insertion delay. The mean insertion delay from
each pin to its registers is given in the following table. The chip's clock
tree must reach each clock pin this much earlier than its own registers, so
that the chip's registers and the block's see the same mean arrival, from
which the budgets of `Port budgets`_ count.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 358.4 ps
     - 264.2 ps
     - 212.3 ps
   * - ``cfg_clk``
     - 368.2 ps
     - 272.5 ps
     - 216.8 ps

The Liberty views carry the same insertion inside their arcs, since they
are written from the propagated trees.

Resets and test controls
========================

The resets and the static test controls are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Pin
     - Active
     - Requirement
   * - ``core_rst_n``
     - Low
     - Asserted asynchronously at any time, released at any time. The block
       releases it internally on the second core_clk edge through its own
       synchronizer. Minimum pulse 2 core_clk cycles (2.5 ns), with core_clk
       running.
   * - ``cfg_rst_n``
     - Low
     - As ``core_rst_n``, on cfg_clk. Minimum pulse 2 cfg_clk cycles
       (5.0 ns), with cfg_clk running, because ``LOW_THRESHOLD`` takes its
       reset value at a cfg_clk edge.
   * - ``test_mode``
     - High
     - Held low in functional operation. High in scan shift, where it holds
       both synchronized resets released.
   * - ``scan_en``
     - High
     - Held low in functional operation, high in scan shift.

Either reset may be asserted while the other domain is in a transfer. The
core-domain ports stay closed after ``core_rst_n`` rises until
initialization ends, within 300 core_clk cycles, and ``STATUS.ready`` shows
the end of it. The reset pins are timed inside the block, with no hold
check. Each reaches its synchronizer and every synchronous reset within one
period of its clock, and every handshake output of its domain within 2.5 ns
less that port's budget, so the output is low at the chip's registers at the
first edge at least 2.5 ns after the fall. A reset pin may fall at any time
against its clock and rise at any time, since its synchronizer releases on
the clock. The chip must treat a transfer at an edge less than 2.5 ns after
the fall as possible, and must hold the pin low for its minimum pulse
width.

Only the functional and the shift modes are timed. Capture with
``test_mode`` high and ``scan_en`` low is not among the signed-off modes.
The nine chains have the lengths 1,178, 1,178, 1,179, 1,178, 1,178, 1,179, 1,178, 1,179 and 94 flops, chains 0 to 7
on core_clk and chain 8 on cfg_clk. ``scan_out`` is low in functional
operation.

Port budgets
============

A budget is the share of the clock period that belongs to the chip. For an
input it is the time from the clock edge, taken at the mean arrival at the
block's registers, to the pin. For an output it is the time that the chip
needs from the pin to its capturing edge. The minimum delay is 0 in every
budget, so an input may change at the clock edge and an output holds its
value past it. The budgets in functional operation are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 17 17

   * - Ports
     - Clock
     - Period (ns)
     - Input (ns)
     - Output (ns)
   * - ``gather_req_*``
     - core_clk
     - 1.25
     - 0.500
     - 0.500
   * - ``gather_rsp_*``
     - core_clk
     - 1.25
     - 0.550
     - 0.550
   * - ``seq_cmd_*``, ``seq_cpl_*``
     - core_clk
     - 1.25
     - 0.625
     - 0.625
   * - ``copy_*``
     - core_clk
     - 1.25
     - 0.600
     - 0.600
   * - ``axi_*``
     - cfg_clk
     - 2.5
     - 1.100
     - 1.100
   * - ``scan_in[0:7]``, ``scan_out[0:7]``
     - core_clk
     - 1.25
     - 0.625
     - 0.625
   * - ``scan_in[8]``, ``scan_out[8]``
     - cfg_clk
     - 2.5
     - 0.625
     - 0.625

In scan shift the scan ports have 4.0 ns of the 10 ns period, and the other
ports keep their functional budgets against the shift clocks. The block was signed
off with every input driven by a ``BUFx2_ASAP7_75t_R`` and every output
loaded with 10 fF. The Liberty views table their arcs over input slew and
output load, so the chip times its own drivers and loads from them.

Power
=====

The block has one supply domain, VDD and VSS, at 0.70 V nominal, and no
power switch, level shifter or isolation. The corners are given in
`Views`_. The feed assumed for the sign-off drop is a bump pad of about
16 um over the M9 straps, in columns 40 um apart for each rail and 20 um
apart between the rails, with the VSS pads half a pitch (20 um) north of
the VDD pads. The pad centres are given in
the following table. Each pad is modelled as three feed points 6 um apart
along the strap under it.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Rail
     - On the straps at x (um)
     - Pad centres at y (um)
   * - ``VDD``
     - 16.904 to 216.904, every 40
     - 11.935 to 171.935, every 40
   * - ``VSS``
     - 36.904 to 236.904, every 40
     - 31.935 to 151.935, every 40

The chip's bump map must place a pad of each rail at least this densely
over the block, or the block's drop must be analysed again with the chip's
own feed. The whole static drop budget of 3% of the supply belongs to the
block, measured from these feed points, so the chip's drop to the bumps
comes on top of it. The power at the workload at TT is 125.0 mW, of which
108.1 mW is macros, and the static drop is 2.22% (15.5 mV) on VDD and
1.60% (11.2 mV) on VSS (run r15).

The macro power is the specification's 2.0 mW per ``fakeram_256x64`` and
1.2 mW per ``fakeregfile_128x64`` added to the internal power of the kit's
placeholder macro Liberty, so it is an estimate, not a characterized figure.

Revision A1
===========

A1 changes the logic on V1 and above only, from A0's spare cells, and every
layer below V1 equals A0's. ``make check-xor`` compares the two GDS files
flat on every layer below V1, with the layer numbers taken from the kit's
layer map, and fails on any difference. The differences that the chip sees
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - A0 (``kva``)
     - A1 (``kva_a1``)
   * - Outline, pins, layers, supply
     - As above
     - Unchanged
   * - Ports and fields
     - As in the Interface Specification
     - Unchanged
   * - ``ID``
     - 0x4B564130
     - Unchanged, so software cannot tell the revisions apart by it
   * - ``STATUS`` bit 3
     - Reserved, reads 0
     - Count saturation flag, sticky, cleared by writing 1. Set when a fork
       increment would take a page past 256 references, which keeps it at
       256.
   * - Append to a sequence of length 0 while ``STATUS.low`` is set
     - Takes a page as usual
     - Parks without taking a page, like any refused append, and sets
       ``STATUS.exhausted``. Its sequence answers BUSY, except to a release,
       which cancels it. It is retried whenever the grow engine is idle and
       a page is available, and each retry that parks again counts in
       ``REFUSALS``.
   * - Appends and copies of running sequences while ``STATUS.low`` is set
     - Go on
     - Go on
   * - Views
     - ``kva`` files
     - ``kva_a1`` files, cell ``kva``
   * - Spare cells
     - All free
     - Those that the ECO took are marked used in the spare-cell map

In A1 a new sequence cannot start while the free pages are below
``LOW_THRESHOLD``, so host software that starts sequences must release
pages or lower ``LOW_THRESHOLD`` to let a parked new-sequence append go on.
A page holds at most 128 references through the ports, so ``STATUS`` bit 3
is not set in normal use.

Views
=====

Every view is written from the final database of its revision, one session
a view and each timing view in a session of its own corner, because with
several corners loaded the fast view would get the slow clock-to-output.
``make views`` writes the A0 views from ``build/kva``, and
``make views LEVEL=kva_a1`` the A1 views from ``build/kva_a1`` (or the folder
that ``A1_BUILD`` names) into the revision's ``views`` folder. The views are
given in the following table, with ``L`` standing for ``kva`` or ``kva_a1``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content and making
   * - ``L.v``
     - Netlist of cell ``kva``, without fill, decap and tap cells
   * - ``L.lef``
     - Abstract with pins and the obstructions of `Outline and layers`_
   * - ``L_slow.spef``, ``L_typical.spef``, ``L_fast.spef``
     - Parasitics extracted from the routed wires. The kit has one
       extraction rule set, so the three files carry the same parasitics.
   * - ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``
     - Timing model of the functional mode, library ``L_CORNER``, cell
       ``kva``, from the extracted parasitics and the functional
       constraints with the port driving cell left out, since the model
       would otherwise count it into every arc, clock pins included
   * - ``L_func.sdc``, ``L_shift.sdc``
     - Constraints of each mode as the timer writes them after the tree,
       with the reference registers of the port budgets named, so that they
       stand without the sign-off helper scripts
   * - ``L_spares.txt``
     - Spare-cell map: cluster, cell, master, position and whether the cell
       is free or used. A spare is free while its inputs, other than clock
       and scan, are on its cluster's tie net and its output drives nothing
       outside the cluster. A spare flop is judged by its inputs alone,
       since its output runs on in its scan chain.
   * - ``8_final.gds``
     - Layout (``make gds``, ``make gds LEVEL=kva_a1``), the macros as
       empty cells

The corners of the timing views are given in the following table. They are
the kit's NLDM libraries of each corner in every threshold flavor.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - View
     - Kit corner
     - Supply
     - Temperature
     - Use
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
     - Setup
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
     - Nominal figures, clock slew
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C
     - Hold

The 23 SRAM macros have Liberty at the typical corner only, and the
block's constraints time them at every corner with a 10% derate on their
arcs. The macro models are the kit's placeholders, so every delay through a
macro in any of the three views is an estimate, and so is every power
figure of the macros. The Liberty views model the functional mode only, so
the chip times scan shift flat, from ``L.v``, the SPEF and
``L_shift.sdc``.

The kit has no layout for either macro, so both are empty cells in the GDS,
and the chip's merge must allow ``fakeram_256x64`` and
``fakeregfile_128x64`` to stay empty or take their layouts from the
memory supplier. The block's DRC and LVS took the macros as their LEF pins.

``make picture`` (or ``make picture LEVEL=kva_a1``) draws the placement
density beside the signal wiring on M2 to M7, with macros and pins in both,
into the revision's ``reports`` folder.
