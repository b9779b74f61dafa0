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

![Placed A0 database](doc/figures/kva_place.png)

The picture shows the placed database of run r06: the sixteen table banks in
two rows north of the lane logic, the seven register files in two columns on
the east side, and the ports along the south edge in lane order.

## Status

The design is **not signed off**. The A0 RTL, testbench, Murphi models and
flow through placement exist. Clock trees, routing, GDS, the full sign-off
run and revision A1 have not been built. The figures below come from commit
929960b and name the run behind each.

The targets against the measured results are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS 0.63 V 100 C, setup | 1.25 ns, WNS >= 0 | +23.7 ps, TNS 0 (placed, ideal clocks) | r06 |
| Hold at FF | >= 0 | not run (needs clock trees) | |
| Translations per cycle, conflict-free | >= 8 | 8.0 | bench `+test=workload` |
| Allocations per cycle | >= 1 | 1.0 | bench `+test=workload` |
| Releases per cycle | >= 1 | 1.0 | bench `+test=workload` |
| Translation latency without conflicts | <= 7 cycles | 6 | bench `+test=workload` |
| Instances, final netlist | about 48,000 | 51,300 standard cells after placement, 1,441 of them spare (clock trees to come), so not met | r06 |
| Starting utilization | 47% | 47.4% | r06 |
| Aspect, long edge south | about 1.3:1 | 1.345 (241.5 x 179.6 um core) | r06 |
| SLVT share of cells | <= 35% | 3.8% | r06 |
| Static IR drop per rail | <= 3% | not run | |
| Signal layers / supply layers | M2-M7 / M8-M9 | settings held by `make check-floorplan`, no routing yet | r06 |
| Spare cells | 2-3% of cell area, 25 um | 2.43%, worst row site 22.6 um | r06, `make check-spares` |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | `signoff run --only mutants` |

Every miss is listed with its reason in `signoff/pending`. Two stand
open. The instance count is above the requirement's figure with
`CACHE_ENTRIES` at its lowest value. The locked limits give a planned size of 96,000 cells, twice
the requirement's 48,000 instances, and the project's own count holds the
design to the requirement. The RTL is not frozen. Six drawn mutants still
survive the bench: a stale page bit in an invalid table entry and an
inverted free-list write clock, both thought unobservable at the ports but
not proved so, and four in the grow engine's write buffer, parked vector,
park flag and completion grant, which need directed tests.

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
| `make floorplan` | Outline, macros and pins |
| `make pdn` | Power grid to M9 |
| `make place` | Placement, scan stitch, repair, reports and picture |
| `make flow-ci` | All of the above and the floorplan check, as CI runs it |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make check-scan` | Shift simulation through all nine chains of the placed netlist |
| `make check-xprop` | Four-state reset simulation, every control output known |
| `make check-spares` | Spare area, coverage and clock leaves; writes the spare-cell map |
| `make model` | Murphi models (outside CI) |

`.ci/run` runs the test command, `make flow-ci`, `signoff run --early` on the
placed database and the scan, four-state and spare checks.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Hongze-KVA Block Specification |
| `doc/interface.rst` | Hongze-KVA Interface Specification: ports, fields, registers, resets |
| `doc/protocol_models.rst` | Hongze-KVA Protocol Models |
| `doc/design_review.rst` | Hongze-KVA Design Review |
| `runs/` | Run table and records |
