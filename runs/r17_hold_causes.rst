=====================================================
Run r17: causes of the hold cells, first recovery
=====================================================

Run r17 read where release 1.0's hold delay cells and setup losses come
from, and tried the first fixes on the stages that they point to. The
causes were read on run r16's final A0 database (built from the flow files
of release 1.0) with ``make timing-causes`` (``flow/timing_causes.tcl``),
one corner a session. Two trials followed: the ECO and swap stages on r16's
routed database (r17a), and the clock-tree stage with new macro clock feed
points, judged at global route (r17b). Neither trial was routed to the end
or signed off, so no figure below is a sign-off figure and release 1.0
stays the released state.

Hold cells by endpoint class
============================

The 5,908 hold cells of r16's final netlist (every one an HB4xp67) split
by the endpoint that they delay as given in the following table, at FF.
Skew is the capture minus the launch clock arrival as timed, and the bare
path is the shortest data path less the hold cells' own delay.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - Endpoint class
     - Cells
     - From tree stage
     - Skew median (ps)
     - Bare path (ps)
     - Slack now (ps)
   * - Scan input, launch and capture on one leaf
     - 1,396
     - 0
     - 30.3
     - 28.4
     - 57.7
   * - Scan input, sibling leaves
     - 1,368
     - 1
     - 29.7
     - 29.8
     - 57.6
   * - Scan input, further apart
     - 1,038
     - 260
     - 29.4 to 33.8
     - 30.9 to 32.2
     - 49.3 to 55.2
   * - Bank macro write data (wd_in)
     - 1,345
     - 1,112
     - 30.3
     - 66.0
     - 43.6
   * - Other macro inputs
     - 109
     - 74
     - 21.8 to 54.8
     - 57.4 to 107.4
     - 22.9 to 49.8
   * - Register D, apart in the tree
     - 357
     - 171
     - 32.5 to 41.0
     - 37.5 to 55.7
     - 28.1 to 48.5
   * - Register D from input ports
     - 291
     - 224
     - 28.0
     - 25.0
     - 27.0

The skew column includes the hold OCV, which is taken back by the
reconvergence credit on a shared leaf, so an ideal scan link has the
launching flop's clock-to-QN (30 ps at FF) less the scan-input hold time
(4.7 ps) and the 10 ps hold uncertainty, about 15 ps of slack with no
cell. The ECO repaired to 15 ps, which is that figure, so nearly every scan
link that was not exactly balanced got a cell. Over the scan classes the
ECO added about 3,540 cells, and the slack now is over 49 ps.

.. code-block:: text

   Startpoint: g_lane[3].u_lane.g_store[4].held[8]$_DFF_P_
   Endpoint:   g_lane[3].u_lane.g_store[4].held[10]$_DFF_P_   (SI)
    30.2  225.7 v g_lane[3].u_lane.g_store[4].held[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    10.0  239.1   clock uncertainty
   -31.2  207.9   clock reconvergence pessimism
     4.7  212.6   library hold time
    13.5   slack (MET)

Bank write data leaves a gated register through one NOR2 (bare path 58 to
66 ps). The table macros hold their inputs for 50 ps, and each was clocked
from a feed two levels above its nearest leaf, which landed it between
15.6 ps ahead and 23.9 ps behind the registers that launch into it. That
costs one cell on nearly every write-data pin. The setup slack at those
pins is about 880 ps.

Setup losses
============

The worst 50 setup paths at SS (r16, worst +3.5 ps) split near the root of
the core_clk tree, so 100 to 210 ps of each clock path is uncommon. The OCV
on that part costs 14 to 27 ps a path, and the nominal skew is within
6 ps. The registers on the free tree sit nine buffer levels below the port,
and those behind clock gates five to seven. Insertion delay at SS runs from
312.6 to 404.6 ps, and the skew over 9,448 registers is 92.0 ps. Of 111
clock gates, 3,333 registers sit behind them and 6,115 on the free tree.
The tree splits at the port itself: one buffer feeds every free register
and another every clock gate, so a path between a gated and a free
register gets no reconvergence credit at all. Over the 50 paths, OCV on
the uncommon part makes 78% of the clock loss and skew 22%.

Route noise
===========

The ECO routes every signal net again after its repair. Between r16's
routed database (before the ECO) and its final database, the hold slack of
endpoints that the ECO did not repair moved by a standard deviation of
3.6 ps (2.8 ps at register pins, 6.5 ps at macro pins), with 1% of
endpoints losing more than 8 ps. A fixed 15 ps margin covers that for
every endpoint and repairs 4,215 of them. The new margins (8 ps at
registers and 12 ps at macro pins) are the 5 ps kept at sign-off plus one
deviation, and the swap stage takes the tail.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Endpoints below the margin before the ECO (r16)
     - All
     - Scan input
   * - 5 ps
     - 251
     - 50
   * - 8 ps
     - 457
     - 197
   * - 10 ps
     - 739
     - 424
   * - 15 ps
     - 4,215
     - 3,570

Trial r17a: ECO margins and setup swaps
=======================================

The ECO stage with the new margins and the swap stage with its new setup
pass ran on r16's routed database at six threads (commit 325bcb0's flow
files). The swap stage first stopped on a format error in its new log line
(mended before the commit). The flow's own extraction then read:

.. code-block:: text

   [INFO RSZ-0046] Found 533 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 410 hold buffers.
   eco: 2057 nets rerouted
   worst slack max 9.0        (after the ECO route)
   worst slack min -16.0
   swap: 1 cells sped up for setup, 260 slowed for hold, 2 drivers sped up for slew
   swap: 12 clock drivers swapped for hold
   worst slack max 16.3       (after the swaps)
   worst slack min 3.2

Four hold endpoints had no data cell left to slow, and the clock swaps
took the worst to +3.2 ps, short of the 5 ps target. The final stage, the
GDS and sign-off were not run on this trial.

Trial r17b: macro clock feed points
===================================

The clock-tree stage now moves each macro clock buffer up the tree to the
feed that gives the macro the best worst hold slack at FF while every setup
slack at its pins keeps 40 ps at SS. A first version that traded setup
below the reserve for hold was stopped at the tree stage. A version that
tried the feeds one macro at a time needed half a minute per estimate and
was replaced by one that tries all buffers at each level together (seven
estimates). The stage ran on r16's placed database at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - r16
     - r17b
   * - Hold insertions reported by the tree stage (RSZ-0032)
     - 1,843
     - 406
   * - Tree stage end, setup / hold (placement estimate)
     - +13.6 / +2.9 ps
     - +0.6 / -2.2 ps
   * - Global route before repair, setup / hold
     - -37.9 / -9.3 ps
     - -49.8 / -10.6 ps
   * - Global route end, setup / hold
     - -6.0 / -21.0 ps
     - -1.2 / -21.6 ps

The tree stage's RSZ-0032 line counts insertion points, and one point can
take a chain of delay cells. In r16 the two agreed, since a point took one
cell. In run r18, with the same feed search, the tree stage reported 332
insertions and its database held 2,299 delay cells, so the 406 above (and
the 410 of trial r17a) are not cell counts and did not show the saving
that they seemed to.

Twenty-four of the 30 macro clock buffers moved up by one to six levels
(the register files of the allocator to the root branch, most banks by
three). Six kept their first feed, among them the descriptor macro, whose
setup slack is already below the reserve. At global route the macro address pins read 6.2 and
7.5 ps of setup (lane to bank, top to bank), so the 40 ps reserve did not
hold from the placement estimate to the routed estimate, and those paths
are the ones to watch in the route. The worst setup path at global route
is in the command unit (busy_sequence to the grow engine's clock gate
enable).

Repeatable builds
=================

A clean build at eight threads and r16's database were byte-equal through
the floorplan and power grid, and the placed databases differed in the
orientation of three cells. The log differs first at the mirroring step:

.. code-block:: text

   [INFO DPL-0020] Mirrored 19793 instances     (clean build)
   [INFO DPL-0020] Mirrored 19794 instances     (r16)

Four place runs from one input gave three outcomes, with the database
before mirroring byte-equal. optimize_mirroring breaks ties between equal
wire lengths in an order set by object addresses, which the threaded steps
before it leave different from run to run. Run on the legal database in
a new process, thirty times, it gave one outcome. From r16's tree database
global route repeated exactly (-6.0 ps), and from a tree database with the
other tie it read -5.8 ps, the figure of r13's rebuilt tree, so the two
layout families of r13/r16 and r15 start at these ties. Mirroring now runs
in a process of its own (commit 55dd994), and two clean builds with it
were byte-equal through global route (-5.8 ps setup, -21.0 ps hold). A
third clean build, the CI run of ``.ci/run`` with ``HOME`` unset on other
cores, gave a placed database byte-equal to theirs (9 steps passed). The
result still depends on the memory allocator of the tool's process, and a
different allocator picked other ties in a trial.

Shift-mode timing at gated registers
====================================

A session of the cause script that read the shift-mode SDC (``scan_en``
and ``test_mode`` at 1) found the clock stopped at the 115 clock gates
whose SE pin ``scan_en`` drives, which left 3,394 of the 9,521 scan-input
pins untimed. OpenSTA passes no rising edge through an ICG cell whose ENA
or SE input is held at 1, so a plain session of the flow cannot time those
registers in shift mode. Sign-off times them: its shift-mode report of run
r16 at FF holds a setup and a hold slack for every one of the 9,521
scan-input pins (the worst hold 11.0 ps, a spare flop's link into bank 9).

.. code-block:: text

   $ grep /SI timing/shift/FF/sta.tsv | cut -f3 | sort | uniq -c
      9521 hold
      9521 setup

The flow's own stages time shift paths with ``scan_en`` and ``test_mode``
left free, so the hold repair sees every scan link.

Not done
========

The tree of the free registers (nine levels, the split near the root) was
not changed, and the gated branches were not rebalanced. The macro feed
change alters the clock plan and has not been through a review. No trial
was routed to the end, A1 was not built on any of them, and sign-off did
not run. Release 1.1 is not built.
