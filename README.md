# Hongze-KVA

Hongze-KVA is the paged KV-cache block allocator and table walker of an
inference accelerator. Each copy owns a pool of 2,048 pages of 64 tokens and
maps 128 sequences of up to 128 logical blocks onto them. Eight translation
lanes turn gathers from the attention engine into page numbers, a
sequence-command unit appends, forks and releases sequences and issues
copy-on-write commands, and an allocator keeps the free list and the
reference counts. The block is one flat level, `kva` (revision A0), in
ASAP7 at 800 MHz, with 23 SRAM macros. Revision A1, `kva_a1`, is a
metal-only respin of the routed A0 database that refuses new-sequence
allocations while the pool is low and saturates overflowing reference
counts.

![Routed A0 database, run r21](doc/figures/kva_final.png)

The picture is drawn by `make picture` from the final A0 database of run
r21, which run r22 repeated exactly. The left half gives the placement density, the right half the signal
wiring on M2 to M7. The sixteen table banks sit in two rows north of the
lane logic, the seven register files in two columns on the east side, the
gather, sequence and copy ports along the south edge in lane order, and the
AXI4-Lite, clock and scan pins on the north edge.

## Status

Release 1.0 is **signed off** at both revisions. **Release 1.0 is commit aaafa78**,
which run r15 built. Run r15 rebuilt A0 from an empty build folder in
a fresh clone and built A1 on it with `make signoff-kva` and `make
signoff-kva_a1`, the two halves of `make signoff`. It gave SIGNOFF PASS
at `kva` and at `kva_a1`, every own check passed on each final database
(`check-floorplan`, `check-final`, `check-spares`, `check-scan`,
`check-xprop`, `check-properties`, and on A1 `check-properties-a1` and
`check-xor`), and `signoff run signoff/NAME.toml --release` then passed at
both levels against the figures that the run recorded in
`runs/signoff.csv` at that commit (the file now holds run r22's figures). A0's stages through the views were built at commit
94fd3e5, whose A0 flow files are those of aaafa78, so make rebuilt none of
them at aaafa78 (see the run record).

The layout XOR of A1 against A0 shows no difference on any of the 41
layers below V1. Every pin that changes net in A1 keeps its A0 V1 via,
and the only new V1 vias are the 25 on spare gate outputs that A0 left
open, which drive the ECO's own nets. The frozen M1 item of A1's sign-off
excepts those nets with its reason, since the requirements let V1 change.
Runs r13 (A0) and r14 (A1 on r13's A0) signed off each level before the
release run. Run r16 repeated `make signoff` and `--release` on a newly
installed machine from an empty build folder, at commit b441ea4, whose
flow files are those of aaafa78, and both levels passed again with every
own check. Its figures equal those of r13 and r14 (setup +3.5 ps, hold
+1.8 ps at FF), while r15's route differs from theirs for a reason that
was not found. Both runs lie within the record check's tolerance of each
other, as checked on A0 (see the run record).

Main has changed since release 1.0. Its RTL mends three faults (commit
ed1802e): a fenced retry that met a busy engine lost its turn, a release's
completion could leave ahead of the CANCELLED of its parked command, and
the configuration reset reached registers that the core reads between
cfg_clk edges. The functional constraints now time each reset pin through
its synchronizer to the handshake outputs (commit cd79f81), and the
documents close the ports from the first edge at least 2.5 ns after a
reset pin falls. The bench has tests that fail on the RTL before the mend,
CI runs the A1 bench, and `make check-reset-paths` shows the reset fault,
which no simulation can.

At main, A0 and A1 are **signed off**. Run r22
(`runs/r22_held_patches.rst`) built both levels from an empty build
folder on a new machine, A0's stages at commit 7bda842 (whose A0 inputs are
those of 2457698) and A1 at commit 04ffdf8, and signed off with the
pending list of commit e88ee5b. A0 repeated run r21 exactly and gave
SIGNOFF PASS with every own check: setup +14.5 ps at SS, hold +10.2 ps at
FF, 90.9 ps of core_clk skew and the frozen outline (45,196.7 um2). A1
used 12 and 27 spare cells and none for hold, and gave SIGNOFF PASS with
every own check, the layout XOR with no difference below V1.

The A1 route holds every other net's wiring as fixed shapes. It used to
leave out the router's patches of those nets, so neither the router nor
the A1 corner pass saw them; this caused run r21's two M2 corner faults.
It now holds them (commit 2547ce6). The first A1 build of r22 then showed
four M3 corner faults between line ends on neighbouring tracks that stop
at the same coordinate, which the corner pass read as clear. The pass now
counts them (commit 04ffdf8), and the second A1 build had no routing
fault. The corner pass covers M2 and M3 only, and leaves faults above M3
to sign-off's route check, which found one on M4 in a build of run r20.

The previous build of the mended RTL, run r20 (`runs/r20_mended_rtl.rst`),
missed the die area, because the floorplan sized the outline from the
synthesized area, which had grown by two rows. The floorplan now keeps the
outline frozen at RTL freeze (core 241.488 x 179.55 um). On r20's A0, A1
missed the slew of the grant net, which one spare gate drove to a load 155
um from the others. That load is now reached through two pairs of spare
inverters (trial t21a). The A1 route also sends a held net that the router
leaves a violation against into its next pass (commit 6318708). Every
ECO script and patch in the tree serves the new layout, so none is kept
outside the build. Release 1.0's versions of them run at commit aaafa78.

Release 1.0's flow was followed by a recovery of hold cells, clock skew and
clock power (runs r18 and r19, `runs/r19_clean_build.rst`). Of its targets,
r22 meets the skew (90.9 ps against 93.6 ps, where r20 reached 47.7 ps),
and misses the hold delay cells (4,073 against at most 2,950) and the power
outside the macros (17.08 mW against 16.95 mW). The open items are listed in
`signoff/pending`. `make timing-causes` writes the hold cell and setup loss
breakdown of a final database.

A rebuild of release 1.0 does not repeat exactly. Cell mirroring broke
ties in an order set by memory addresses, so clean builds of aaafa78 land
on one of at least two layouts (r13 and r16 against r15). Mirroring now
runs in a process of its own, and two clean builds at main were byte-equal
through global route on one machine, and a third through placement. Run
r19's tree-stage and routed databases were byte-equal to those of a trial
on r16's placement, whose tree stage ran at four threads instead of eight.
A different memory allocator in the tool's process was seen to pick other
ties.

The targets against the measured results are given in the following table.
Sign-off figures are on extracted parasitics at the SS, TT and FF corners,
with 5% OCV and the specification's uncertainty. Figures of the macros rest
on the kit's typical-only placeholder views and are estimates.

| Target | Limit | A0 (`kva`) | A1 (`kva_a1`) |
|---|---|---|---|
| Setup WNS at SS, func / shift | >= 0 | +14.5 ps / +1,238.5 ps | +14.5 ps / +1,238.5 ps |
| Hold WNS at SS, TT and FF | >= 0 | +10.2 ps (FF) | +10.2 ps (FF) |
| Port registers from the mean arrival | 5% of the period | 42.3 ps | 42.3 ps |
| Clock-pin slew at TT | <= 60 ps | 24.8 ps | 24.8 ps |
| Data slew at SS | Liberty's 320 ps | met, no pin over | met, no pin over |
| cfg_clk mean arrival against core_clk | within 30 ps | -7.5 ps at SS, -2.2 ps at FF | -7.4 ps at SS |
| Every register from its clock's mean arrival (own) | 5% of the period | core_clk 48.6 ps, cfg_clk 11.0 ps at SS | core_clk 48.6 ps, cfg_clk 11.1 ps at SS |
| Global skew and insertion at SS (own, reported) | | core_clk 90.9 ps, 328.2 to 419.1 ps | core_clk 90.9 ps, 328.2 to 419.1 ps |
| Free-list loop setup slack at SS | >= 100 ps | 373.6 ps (flow report) | A1 grant paths 150.9 ps and more |
| Translations per cycle, conflict-free | >= 8 | 8.0 | 8.0 |
| Allocations and releases per cycle | >= 1 each | 1.0 and 1.0 | 1.0 and 1.0 |
| Translation latency without conflicts | <= 7 cycles | 6 | 6 |
| Instances, synthesized | about 48,000 | 49,385 | 49,677 (patched RTL, for equivalence only) |
| Standard cells, final netlist | | 57,193 | 57,193 |
| Die area | <= 45,200 um2 | 45,196.7 um2 (245.81 x 183.87 um) | same outline |
| Starting / final utilization | 47% / | 47.2% / 50.2% | 50.2% |
| Aspect, long edge south | about 1.3:1 | 1.345 | same |
| SLVT share of cells | <= 35% | 3.7% | same cells |
| Static IR drop per rail | <= 3% | 2.22% (15.5 mV) | 2.22% (15.5 mV) |
| Power at the workload | | 125.2 mW, 108.1 mW of it macros (estimate) | 125.2 mW |
| Signal / supply layers | M2-M7 / M8-M9 | met, no signal wire on M1, M8 or M9 | met |
| Spare cells | 2-3% of cell area, 25 um | 2.20%, worst row site 22.6 um | 39 used |
| Spare gates per A1 change | <= 30 | | 12 and 27, none for hold |
| Cells added, removed, moved, resized by A1 | 0 | | 0 |
| Layout XOR below V1, A1 against A0 | 0 | | 0 on all 41 layers |
| Equivalence to the RTL | proved | passes | passes against the patched RTL |
| DRC, LVS, routing | clean | clean | clean |
| Coverage, lines / branches | 90% / 90% | 100% / 99.8% | passes |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | passes |

Every figure is from run r22's sign-off or own checks (A0 stages at commit
7bda842, A1 at commit 04ffdf8), except the loop and grant slacks, which are
from the flow's final report and the A1 ECO's report of the same run.
Release 1.0's figures (run r15) are in its run record,
`runs/r15_release.rst`.

The RTL was frozen at commit 1d84359 and has changed once since, at
commit ed1802e, to mend three faults: a fenced retry that met a busy
engine lost its turn, a release's completion could leave ahead of the
CANCELLED of its parked command, and the configuration reset reached
registers that the core reads between cfg_clk edges. The requirement's size of about
48,000 instances is taken as the synthesized count (48,898 standard cells
at `CACHE_ENTRIES` = 4, its lowest value, at the freeze). The final count and where its
cells come from are given in the Hongze-KVA Block Specification, section
Instance count. Nothing is added or removed to meet either figure.

Two drawn mutants survive the bench: a stale page bit in an invalid table
entry and an inverted free-list write clock. Each rests on a property of
the design that `make check-properties` asserts on every bench run (a
free-list word read in the cycle that it is written is replaced by the
forwarded push, and an invalid entry's page bits reach no response, count
update or fork copy). Both assertions hold on every run. Neither property
is proved formally. Coverage misses one branch that no input reaches (the
refusal arm in the copy-on-write pop state of the grow engine, which cannot
be excluded by its text without also excluding a reached branch), and four
branches are excluded with their reasons in `signoff/kva.toml`.

The kit has no layout for either macro, so both are empty cells in the GDS,
and sign-off's DRC and LVS take them as their LEF pins.

## Requirements

The project needs the installed `signoff` command (version 1.6 or later),
which is the project's sign-off, and Yosys with `read_slang`, OpenROAD,
KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog,
`patch` and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Use

The test command, which CI runs on every landing, is

    signoff run signoff/kva.toml --only lock,design,bench,coverage,mutants

The build is driven by make. Each stage writes its own database under
`build/kva` and is redone only when the content of its inputs changes.
The ECO stage runs at six threads (`ECO_THREADS`), since its route needs
about 28 GB.

| Target | Does |
|---|---|
| `make synth` | Yosys synthesis at the slow corner |
| `make scan` | Scan flop swap |
| `make floorplan` | Outline, macros on the M4 track grid, pins |
| `make pdn` | Power grid to M9 |
| `make place` | Placement, spares, scan stitch, port buffers, repair, reports and picture |
| `make cts` | Clock trees, a buffer per macro clock pin and its feed point, cfg_clk balance, repair at SS and FF |
| `make groute` | Global route and repair |
| `make route` | Detailed route |
| `make eco` | Repair on extracted parasitics with hold margins of 12 ps (registers) and 20 ps (macro pins), cfg_clk balance, route again |
| `make swap` | Threshold swaps for setup under 12 ps and the last hold and slew misses, written as a list |
| `make final` | Swaps applied, fill, final database and DEF |
| `make gds` | GDS with the kit's cell layouts, checked against the DEF |
| `make views` | Netlist, LEF, SPEF and Liberty (slow, typical, fast, one corner a session), SDC of each mode, spare-cell map |
| `make picture` | Placement density and wiring picture of the final database |
| `make signoff` | Both levels: `signoff-kva`, then `signoff-kva_a1` |
| `make signoff-kva` | A0 to GDS and views, the sign-off command and every own check |
| `make signoff-kva_a1` | A1 from A0's final database, its views, the A1 sign-off, the own checks on A1, the A1 properties, the A1 reset paths and the layout XOR |
| `make a1-sources` | A1 sources: a copy of the RTL, bench, model and interface document with `eco/kva_a1_*.patch` applied |
| `make a1-synth` | Synthesis of the patched RTL, for the A1 equivalence check |
| `make a1-eco` / `make a1-gds` | The metal-only ECO on A0's final database (edit from the spares, route of the changed nets with every other wire held, corner-spacing check and mend, splice), and its GDS |
| `make flow-ci` | Through placement and the floorplan check, as CI runs it |
| `make timing-causes` | Hold cells by endpoint class at FF, the setup loss of the worst paths and the clock tree at SS, on the final database |
| `make check-floorplan` | Floorplan and scan targets on the floorplan and placed databases |
| `make check-final` | Final utilization, outline, SLVT share, layers, clock arrival, insertion and balance, macro clock slew |
| `make check-scan` | Shift simulation through all nine chains |
| `make check-xprop` | Four-state reset simulation, every control output known |
| `make check-spares` | Spare area, coverage and clock leaves; writes the spare-cell map |
| `make check-properties` | Every bench run with the internal assertions bound in |
| `make check-properties-a1` | The same on every A1 bench run |
| `make check-reset-paths` | No synchronized reset in the data, enable or synchronous reset of a register that the other clock domain reads, on the RTL |
| `make check-reset-paths-a1` | The same on the patched A1 RTL |
| `make check-xor` | Every GDS layer below V1 of A1 against A0 |
| `make model` | Murphi models (outside CI) |

`LEVEL=kva_a1` makes `gds`, `views` and `picture` work on A1's build in
`build/kva_a1`. The scan, four-state, spare and final checks read the
database that `FINAL` names, by default `build/kva/8_final.odb`.
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`, against
which later runs compare their figures. A0 takes about two hours from a
clean checkout at eight threads, most of it in the two detailed routes.
`.ci/run` runs the test command, `make check-properties`,
`make check-reset-paths`, the A1 bench (`make check-properties-a1` and
`signoff run signoff/kva_a1.toml --only bench` on the sources of `make
a1-sources`), `make flow-ci`, `make check-reset-paths-a1`, `signoff run
--early` on the placed A0 database and on the synthesized A1 netlist, and
the scan, four-state and spare checks on the placed database
(`FINAL=build/kva/5_place.odb`).

`make check-reset-paths` is a structural check, since no simulation shows a
reset that falls in a setup window. It reads the RTL of the design
description with Yosys, flat and at gate level, with the kit cells and
macros as blackboxes. It takes every register and clock gate of one clock
whose output reaches a register of the other clock through logic alone,
the gates counting for the registers that they clock. The check fails when
the output of a `kva_sync` reaches the data, enable or synchronous reset of
any of them through logic alone. That reset asserts at any point of the
cycle, so such a register must take it through ordinary flops of its own
clock first. Asynchronous clear and set pins are not judged. Each offending
register is printed with its clock, its synchronizer and a register of the
other clock that it feeds, and the last line is `RESET PATHS PASS` or
`RESET PATHS FAIL`. A netlist that cannot be read, an unknown cell or a
clock that cannot be traced to its port fails the check. The check does not
see logic masking, so a path that no input state can open still counts.

The configuration read response (`axi_rdata`) samples core_clk registers
that take the synchronized core reset as a synchronous reset (the counters,
the exhausted and overflow flags, the free count, the low flag and the
initialization flags behind `STATUS.ready`). The response keeps nothing, so
these crossings are listed by the check and not judged. A read whose data
is taken at the core_clk edge where a core reset asserts can return a
mixture of old and reset values, and a bit of it can be metastable at that
edge. This is a known weakness, stated in the Interface Specification
(Resets and initialization).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Hongze-KVA Block Specification |
| `doc/interface.rst` | Hongze-KVA Interface Specification: ports, fields, registers, resets |
| `doc/integration.rst` | Hongze-KVA Chip Integration: views, pins, clocks, power, A1 changes |
| `doc/protocol_models.rst` | Hongze-KVA Protocol Models |
| `doc/design_review.rst` | Hongze-KVA Design Review |
| `runs/` | Run table and records |
