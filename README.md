# Keelson-ILF

Keelson-ILF is the VVC deblocking and SAO CTU pipeline of an 8K decoder SoC,
in ASAP7 at 1.0 GHz. It takes reconstructed 10-bit 4:2:0 samples and per-4x4
coding data on two valid/ready streams, applies the deblocking filter and
sample adaptive offset of ITU-T H.266 to each 128x128 CTU through a banked
working buffer, and sends the final samples to the adaptive loop filter.
Control is on APB. It is one flat block of about 189,000 synthesized cells
and 20 SRAMs.

**The design is not signed off.** The RTL at commit a99a2a2 derives the
chroma QP of each side of an edge and the chroma attributes of each half of
a chroma segment as H.266 clause 8.8.3 does, gives lengths 1 to a subblock
edge four samples from a transform edge, and elaborates only at
`LUMA_LINES` = 8. Its workload run takes 3,680 cycles a CTU, the longest
3,971, against the target of 4,000, and the bench fails on any single period
within a picture over the target. Its layout (run 032) was judged by the
sign-off command group by group, since whole runs run out of this machine's
memory (run 028). Slack passes in both modes at every corner (+7.4 ps of
setup at SS, +8.1 ps of hold at FF), and so do the clock, SDC, constraint
and exception checks, which have a result on a layout for the first time,
routing, DRC, LVS, IR drop, power, the bench on the synthesized and final
netlists, and the other checks listed below. The clock insertion delay now
meets its target (346.2 ps at SS, skew 57.4 ps).
The command's comparison of the final netlist with the RTL (`rtl`) runs to
its end (65 minutes) and fails 30 registers, each a reader of four register
bits that it leaves unpaired, as on the previous layout (runs 030 and 032).
In its place the project proves the synthesized netlist equal to the RTL,
and the command proves the final netlist equal to the synthesized one. The
open items stand in `signoff/pending`.

![Layout](doc/images/layout.png)

The picture shows the final layout of run 032: the coding-data row store at
the north-west, the above-row SRAMs along the north and south edges, the
working-buffer SRAMs at the south-east, the M8 and M9 supply mesh, and the
M3 and M4 wiring over the logic, with the placement density in colour. The
core is 479.52 x 300.24 um. `make doc-picture` draws it from the final DEF.

## Targets and results

Figures come from the runs named in the Run column (`runs/README.rst`).
Timing and power figures rest on the SRAMs' typical-only views and are
estimates. Run 032 is the layout of the RTL at commit a99a2a2 and holds the
sign-off command's checks of that layout, run by group.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| CTU period, worst-case workload | at most 4,000 cycles | 3,680 cycles, longest 3,971 (384x384) | bench, 032 | met |
| Setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | +7.4 ps func, +153.9 ps shift | 032 | met |
| Hold at FF, func and shift | slack >= 0 | +8.1 ps | 032 | met |
| Placed setup at SS | within 5% of the period (-50 ps) | +11.6 ps | 032 | met |
| Clock skew over flops and macro clock pins | at most 80 ps | 57.4 ps at SS, 41.2 ps at FF | 032, own check | met |
| Clock insertion delay | at most 350 ps | 346.2 ps at SS, 234.6 ps at FF | 032, own check | met |
| Starting utilization, aspect ratio | 53%, 1.6:1 | 53.2%, 479.52 x 300.24 um | 032 | met |
| Electrical limits | specification | 13 of 13 items pass | 032 | met |
| Port budgets, constraints, clock checks | specification | clocks 16, sdc 21, constrained 19 and exceptions 3 items pass | 032 | met |
| Pin sides, macro orientation, layers, chains | plan | every item passes | 032, floorplan check | met |
| SLVT share of cells | at most 35% | 16.86% | 032, own check | met |
| Hold buffers | under 10% of cell area | 6.14% of cell area | 032, own check | met |
| Router violations | none | 0 | 032 | met |
| Placement, power grid, LVS, crossings | specification | every item passes | 032 | met |
| Static IR drop | at most 3% of each rail | 2.19% VDD, 2.22% VSS (15.6 mV) | 032 | met |
| DRC, macros | specification | no marker outside the rules that stock blocks break, on 304 of 1,519 windows; 19 of 19 macro items | 032 | met |
| Routing | LEF rules, no open or short | 0 rule violations, 0 opens, 0 shorts (6 of 6 items) | 032 | met |
| Workload power at TT | no limit | 210.4 mW, 152.4 of it in the SRAMs | 032 | estimate |
| Idle standard-cell power | at most 15% of workload | 7.30% with data inputs held (4.19 of 57.44 mW, run 032); 10.38% with random data on the idle inputs (5.96 mW, run 033) | 032, 033, own check | met |
| Scan shift through every chain | 16 chains | 16 of 16 shift 128 bits | 032, own check | met |
| No control output unknown after reset | four-state run | passes | 032, own check | met |
| Cells | about 50,000; specification's plan 176,000 | 189,011 synthesized | 032 | over the plan |
| Bench runs | all pass | 16 of 16 bench items on the RTL; 24 of 24 on the synthesized and final netlists | 032 | met |
| Final netlist against the RTL | proved | the command's comparison fails 30 registers, all readers of four bits it leaves unpaired, with or without those bits listed as retimed (runs 032, 033); the synthesized netlist proved equal to the RTL (`make equiv-synth`) and the final one to the synthesized (sign-off, 6 of 6 items) | 032, 033 | open, stand-in passes |
| Coverage | 90% of lines and branches | 99.72% of lines, 99.45% of branches | 032 | met |
| Mutants | 85% overall, 70% control | 26 of 30 (86.7%), control 18 of 20 (90%) | 032 | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `keelson_ilf` |
| `model/` | Reference model of deblocking and SAO over a whole picture |
| `tb/` | Top-level testbench, unit benches in `tb/unit/`, SRAM and clock-gate models |
| `tests/cases/` | Directed tests and bad inputs for the project's own checks |
| `constraints/` | SDC by mode: `func` and `shift` |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, finishing, hand-off and ECO scripts |
| `scripts/` | Landing checks, unit bench runner, floorplan and target checks |
| `signoff/` | Sign-off configuration, the specification's limits (locked) and the list of open items |
| `doc/` | Specification, interface, filter arithmetic, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

## Building

You need the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Yosys, OpenROAD, KLayout
and the sign-off command `signoff`, which judges the design and is a required
tool.

| Command | Result |
|---|---|
| `make ci` | The landing checks, the same as CI runs: unit benches, the sign-off function checks, the flow through placement with its checks and equivalence, and the early constraint check |
| `make unit` | Unit benches of the model and the RTL units |
| `make synth place` | Synthesis and placement in `build/` |
| `make cts route gds handoff` | Clock tree, routing, the ECO stage, GDS and the hand-off views in `build/handoff/` |
| `make signoff` | Everything to the hand-off views, the whole sign-off run, then the project's own target checks |
| `make check-bad-inputs` | Each own target check run on its bad input in `tests/cases/`, expected to fail |

The test command is `make ci`. It runs three chains of steps side by side.
The first builds and runs the unit benches, two at a time. The second runs
the sign-off function checks with coverage and mutants. The third runs the
flow through placement, and then the floorplan check with equivalence beside
the early check of the placed DEF. The unit benches and the flow use four
threads each, and sign-off sets its own. The lines of each step are printed
as they come, prefixed with the step's name, and a failed step fails the
run. Every step's log is printed whole at the end and kept in `build/ci/`.

On a clean clone of commit 7dd9cc7 with an empty home folder, the run passed
in 10.7 minutes (644 s) on this 15-core machine beside the sign-off
command's layout checks of run 032: unit benches 148 s, sign-off function
checks 587 s (the mutants take most of it), the flow 179 s, then the
floorplan check with equivalence 97 s beside the early check of the placed
DEF, 465 s. The sign-off function checks and the flow with its early check
are the two long chains.

Make `build/` a link to a folder outside the checkout if you want results to
survive a new clone. Each stage runs again when the content of its inputs
changes.

## Documents

- `doc/specification.rst`: the design, its budgets, floorplan and clocking
- `doc/interface.rst`: ports, stream formats, output order, registers, resets
- `doc/filter_rules.rst`: the filter arithmetic that the model and RTL follow
- `doc/design_review.rst`: review findings and their covering runs
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `tools/README.rst`: which tool runs each step, and their versions
