# Hongze-KVA

Hongze-KVA is the paged KV-cache block allocator and table walker of an
inference accelerator. Each copy owns a pool of 2,048 pages of 64 tokens and
maps 128 sequences of up to 128 logical blocks onto them. Eight translation
lanes turn gathers from the attention engine into page numbers, a
sequence-command unit appends, forks and releases sequences and issues
copy-on-write commands, and an allocator keeps the free list and the
reference counts. The block is one flat level, `kva`, in ASAP7 at 800 MHz,
with 23 SRAM macros. Revision A1 (`kva_a1`) will be a metal-only respin of
the routed A0 database.

![Routed and filled A0 database](doc/figures/kva_final.png)

The picture shows the filled A0 database of run r10, drawn from its
instance boxes: the sixteen table banks in two rows north of the lane
logic, the seven register files in two columns on the east side, the ports
along the south edge in lane order and the AXI4-Lite, clock and scan pins
on the north edge.

## Status

The design is **not signed off**. A0 is built from RTL through clock
trees, routing, an ECO, fill and GDS at full size, and `make signoff` has
run to its verdict, SIGNOFF FAIL (run r10, commit 52e9f35). Revision A1 has
not been built. The RTL is frozen at commit 1d84359.

The targets against the measured results are given in the following table.
Sign-off figures are on extracted parasitics, with 5% OCV and the
specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS 0.63 V 100 C, setup | 1.25 ns, WNS >= 0 | +8.6 ps | r10 sign-off |
| Hold at SS, TT and FF | >= 0 | -7.3 ps at FF on one macro write-data pin, so not met | r10 sign-off |
| Port registers near the mean arrival | 5% of the period | 42.6 ps | r10 sign-off |
| Clock-pin slew at TT | <= 60 ps | 87.6 ps on 12 pins of macro clock leaves, so not met | r10 sign-off |
| Data slew at SS | Liberty's 320 ps | 2 pins at up to 372 ps, so not met | r10 sign-off |
| cfg_clk balanced to core_clk | within 30 ps | 9.8 ps at SS | r10 sign-off |
| Clock skew over all registers | 60 ps (own) | core_clk 91.2 ps at SS, 69.3 ps at FF, so not met; cfg_clk passes | `make check-final` |
| Insertion delay at SS | | core_clk 307.6 to 398.7 ps, mean 352.6 ps | `make check-final` |
| Translations per cycle, conflict-free | >= 8 | 8.0 | bench `+test=workload` |
| Allocations per cycle | >= 1 | 1.0 | bench `+test=workload` |
| Releases per cycle | >= 1 | 1.0 | bench `+test=workload` |
| Translation latency without conflicts | <= 7 cycles | 6 | bench `+test=workload` |
| Instances, final netlist | about 48,000 | 55,837 standard cells (1,441 spare), so not met | r10 sign-off |
| Starting utilization | 47% | 47.4% | `make check-floorplan` |
| Final utilization, cells, taps and macros | | 50.2% | r10 sign-off |
| Aspect, long edge south | about 1.3:1 | 1.345 (241.49 x 179.55 um core) | `make check-final` |
| SLVT share of cells | <= 35% | 3.6% | `make check-final` |
| Static IR drop per rail | <= 3% | VDD 4.06%, VSS 8.27%, so not met | r10 sign-off |
| Power at the workload | | 124.9 mW, 108.1 mW of it macros | r10 sign-off |
| Signal layers / supply layers | M2-M7 / M8-M9 | signal wires on M2 to M7 (1.2 mm on M7), none on M1, M8, M9 | r10 sign-off, `make check-final` |
| Spare cells | 2-3% of cell area, 25 um | 2.24%, worst row site 22.5 um | `make check-spares` |
| DRC, LVS, routing | clean | clean (ASAP7 deck on 95 of 475 windows; no LVS deck, wiring traced) | r10 sign-off |
| Coverage, lines / branches | 90% / 90% | 99.9% / 98.9% | r10 sign-off |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | r10 sign-off |

Every miss is listed with its figure and cause in `signoff/pending`. The
drop exceeds its limit on both rails. The east register-file column lies
beyond the last VSS strap on M7 and M9, and the sign-off power adds the
specification's 2.0 mW and 1.2 mW per macro to the internal power that the
kit's placeholder macro Liberty states, so the macros count 108 mW against
the specification's 40.4 mW. One macro write-data pin misses hold by
7.3 ps, and the clock pins that share a leaf with macro clock pins are over
the slew limit. The instance count is above the requirement's figure with
`CACHE_ENTRIES` at its lowest value, mostly from about 3,100 hold delay
cells, 1,441 spare cells, the clock trees and 553 port buffers. The locked
limits give a planned size of 96,000 cells, twice the requirement's 48,000
instances, and the project's own count holds the design to the requirement.
The final check finds 91.2 ps of core_clk skew over all registers at SS
against its own 60 ps, from a lane cache flop behind its clock gate to a
configuration counter. While that item fails on the clean database, the two
faults planted for the final check's layer and cfg_clk items cannot be told
apart by its exit status, although each prints its FAIL line.

The kit has no layout for either macro, so both are empty cells in the GDS,
and sign-off's DRC and LVS take them as their LEF pins.

Two drawn mutants survive the bench: a stale page bit in an invalid table
entry and an inverted free-list write clock. Both are thought unobservable
at the ports, with the reasons in `signoff/kva.toml`, but neither is
proved so. Coverage misses three branches that are thought unreachable (a
bank age held at its limit, an always-ready count port, a grow-engine state
that is never a next state) and two that the bench does not hit, in which
the copy-on-write engine loses a same-cycle request to the release engine.

The bank merges a written table entry under constant selects. The shorter
variable part-select form is netlisted by Yosys as a read from a negative
offset, which the Verilator simulation inside the mutants check returns as
zero, so that check failed on correct RTL. The two forms are proved equal.

## Requirements

The project needs the installed `signoff` command (version 1.6 or later),
which is the project's sign-off, and Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Use

The test command, which CI runs on every landing, is

    signoff run signoff/kva.toml --only lock,design,bench,coverage,mutants

The build is driven by make. Each stage writes its own database under
`build/kva` and is redone only when the content of its inputs changes.

| Target | Does |
|---|---|
| `make synth` | Yosys synthesis at the slow corner |
| `make scan` | Scan flop swap |
| `make floorplan` | Outline, macros on the M4 track grid, pins |
| `make pdn` | Power grid to M9 |
| `make place` | Placement, spares, scan stitch, port buffers, repair, reports and picture |
| `make cts` | Clock trees, macro clock pins on register leaves, cfg_clk balance, repair at SS and FF |
| `make groute` | Global route and repair |
| `make route` | Detailed route |
| `make eco` | Repair on extracted parasitics, cfg_clk balance, macro clock leaves, route again |
| `make final` | Fill, final database and DEF |
| `make gds` | GDS with the kit's cell layouts, checked against the DEF |
| `make views` | Netlist, LEF, SPEF, Liberty (one corner a session) and SDC of each mode |
| `make signoff` | All of the above, the sign-off command and every own check |
| `make flow-ci` | Through placement and the floorplan check, as CI runs it |
| `make check-floorplan` | Floorplan and scan targets on the floorplan and placed databases |
| `make check-final` | Final utilization, outline, SLVT share, layers, clock skew, insertion and balance |
| `make check-scan` | Shift simulation through all nine chains |
| `make check-xprop` | Four-state reset simulation, every control output known |
| `make check-spares` | Spare area, coverage and clock leaves; writes the spare-cell map |
| `make model` | Murphi models (outside CI) |

The scan, four-state, spare and final checks read the database that `FINAL`
names, by default `build/kva/8_final.odb`. `make signoff` runs
`signoff run signoff/kva.toml` with every check, both modes and the slow,
typical and fast corners on extracted parasitics, and then the own checks.
It takes about two hours from a clean checkout at eight threads, most of it
in the two detailed routes. `make signoff SIGNOFF_ARGS=--record` also
renews `runs/signoff.csv`, against which later runs compare their figures. `.ci/run` runs the test command, `make flow-ci`,
`signoff run --early` on the placed database and the scan, four-state and
spare checks on the placed database (`FINAL=build/kva/5_place.odb`).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Hongze-KVA Block Specification |
| `doc/interface.rst` | Hongze-KVA Interface Specification: ports, fields, registers, resets |
| `doc/protocol_models.rst` | Hongze-KVA Protocol Models |
| `doc/design_review.rst` | Hongze-KVA Design Review |
| `runs/` | Run table and records |
