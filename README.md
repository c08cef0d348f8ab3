# Keelson-ILF

Keelson-ILF is the VVC deblocking and SAO CTU pipeline of an 8K decoder SoC,
in ASAP7 at 1.0 GHz. It takes reconstructed 10-bit 4:2:0 samples and per-4x4
coding data on two valid/ready streams, applies the deblocking filter and
sample adaptive offset of ITU-T H.266 to each 128x128 CTU through a banked
working buffer, and sends the final samples to the adaptive loop filter.
Control is on APB. It is one flat block of about 88,000 synthesized cells and
20 SRAMs.

**The design is not signed off.** The whole sign-off run on the current
layout (run 013) ended SIGNOFF OPEN: 27 checks pass and one is open, the CTU
period, because the working buffer runs its passes one after another. The
workload run on a picture of three CTU rows and columns gives 8,884 cycles a
CTU against the target of 4,000 (run 016). That miss stands in
`signoff/pending`. The project's own target checks pass on the same layout.
The specification (`doc/specification.rst`) now describes a revised working
buffer with two unit workspaces and a three-stage pipeline, reviewed in
`doc/design_review.rst` (W1 to W15), whose planning model
(`scripts/buffer_plan.py`) gives about 3,650 cycles a CTU. Its RTL lies on
the development branch `buffer-v2` (run 018): all twelve bench runs pass and
the workload takes 3,574 cycles a CTU, but it synthesizes to 210,050 cells,
over the specification's planned 176,000, and its mutant check catches 24 of
30 against 85%, so it is not merged.

![Routed layout](doc/images/layout.png)

The picture shows the final layout of run 012: the coding-data row store at
the north-west, the above-row SRAMs along the north and south edges, the
working-buffer SRAMs at the south-east, the M8 and M9 supply mesh, and the
M3 and M4 wiring over the logic. The core is 427.68 x 267.84 um. `make
doc-picture` draws it from the final DEF.

## Targets and results

Figures come from the runs named in the Run column (`runs/README.rst`).
Timing and power figures rest on the SRAMs' typical-only views and are
estimates.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| CTU period, worst-case workload | at most 4,000 cycles | 8,884 cycles, longest 9,261 (384x384) | bench, 016 | missed |
| Setup at SS 0.63 V 100 C, 5% OCV, func and shift | slack >= 0 | +38.6 ps func, +170.4 ps shift | 013 | met |
| Hold at FF, func and shift | slack >= 0 | +7.6 ps in both modes | 013 | met |
| Placed setup at SS | within 5% of the period (-50 ps) | -19.0 ps, no overflow | 009, 010 | met |
| Clock skew over flops and macro clock pins | at most 80 ps | 63.1 ps at SS, 54.3 ps at FF | 012, own check | met |
| Clock insertion delay | at most 350 ps | 310.9 ps at SS, 212.4 ps at FF | 012, own check | met |
| Starting utilization, aspect ratio | 53%, 1.6:1 | 53.43%, 427.68 x 267.84 um (1.597:1) | 010 | met |
| Port budgets, electrical limits, crossings | specification | sdc, electrical, constrained, crossings pass | 013 | met |
| Pin sides, macro orientation, layers, chains | plan | every item passes | 010, floorplan check | met |
| SLVT share of cells | at most 35% | 16.85% of placed cells | 012, own check | met |
| Hold buffers | under 10% of cell area | 5.39% of cell area | 012, own check | met |
| Static IR drop per rail | at most 3% | 2.31% VDD (16.2 mV), 2.16% VSS | 013 | met |
| Idle standard-cell power | at most 15% of workload | 11.13% (2.18 of 19.59 mW), stream inputs held | 017, own check | met |
| Scan shift through every chain | 16 chains | 16 of 16 shift 128 bits | 012, own check | met |
| No control output unknown after reset | four-state run | passes | RTL, own check | met |
| Cells | about 50,000 (ceiling 100,000) | 88,104 synthesized | 010 | under the ceiling |
| Bench runs, gate-level runs | all pass | 12 of 12 on RTL, synthesized and final netlists | 016 | met |
| Final netlist against the RTL | proved | equiv passes, and rtl passes with 1,659 of 60,344 points on 20,000 random cycles | 013 | met |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.7% of branches | 016 | met |
| Mutants | 85% overall | 27 of 30 (90.0%), control 100% | 016 | met |
| Router violations, DRC, LVS | none | 0 router markers, 0 DRC faults in the 247 of 1,232 windows that the deck ran on, LVS clean | 013 | met |

The RTL is frozen at commit ba9d151 (see `runs/README.rst`): 88,104
synthesized cells and 13,130 um2, a core of 427.68 x 267.84 um and a die of
432.0 x 272.16 um.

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
flow through placement with the floorplan check and equivalence, and then
the early check of the placed DEF. The unit benches and the flow use four
threads each, and sign-off sets its own. The lines of each step are printed
as they come, prefixed with the step's name, and a failed step fails the
run. Every step's log is printed whole at the end and kept in `build/ci/`.

On a clean clone of commit 110acf1 with an empty home folder the run passed
in 19 minutes on this 15-core machine, with other layout and simulation runs
sharing it. A second clean run, of commit b685240 with the 384x384 workload
and the stall run in the bench, passed in 17 minutes on a machine that ran
little else: unit benches 3 minutes, flow 5, early check 9, and sign-off
function checks 17. The mutants take nearly all of the function checks' time
and set the length of the run.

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
