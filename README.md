# Keelson-ILF

Keelson-ILF is the VVC deblocking and SAO CTU pipeline of an 8K decoder SoC,
in ASAP7 at 1.0 GHz. It takes reconstructed 10-bit 4:2:0 samples and per-4x4
coding data on two valid/ready streams, applies the deblocking filter and
sample adaptive offset of ITU-T H.266 to each 128x128 CTU through a banked
working buffer, and sends the final samples to the adaptive loop filter.
Control is on APB. It is one flat block of about 188,000 synthesized cells
and 20 SRAMs.

**The design is not signed off.** The RTL of the revised working buffer, with
two unit workspaces and the input, passes and SAO of three units in flight,
is frozen at commit 0671532 (run 019). Its workload run takes 3,680 cycles a
CTU, against the target of 4,000, and all twelve bench runs, coverage and the
mutant check pass. Its layout is not closed: the flow of the frozen RTL
stopped at the gate before detailed routing, 0.4 ps beyond the flow's own
limit of 5% of the period (run 025). The closest layout, of commit a307c6f
before the last two RTL fixes (run 024), meets setup at SS but misses hold
at FF by 3 ps on four ends and the clock targets at SS (skew 99.4 ps,
insertion 411.9 ps). No whole sign-off run has been made on the revised
design, and the open items stand in `signoff/pending`.

![Layout](doc/images/layout.png)

The picture shows the final layout of run 024: the coding-data row store at
the north-west, the above-row SRAMs along the north and south edges, the
working-buffer SRAMs at the south-east, the M8 and M9 supply mesh, and the
M3 and M4 wiring over the logic, with the placement density in colour. The
core is 479.52 x 300.24 um. `make doc-picture` draws it from the final DEF.

## Targets and results

Figures come from the runs named in the Run column (`runs/README.rst`).
Timing and power figures rest on the SRAMs' typical-only views and are
estimates. Layout figures of run 024 come from commit a307c6f, whose RTL
differs from the frozen one in the output stage's line handling, the
scheduler's hand-over and the hold of a CTU one unit wide.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| CTU period, worst-case workload | at most 4,000 cycles | 3,680 cycles, longest 3,971 (384x384) | bench, 019 | met |
| Setup at SS 0.63 V 100 C, 5% OCV, func and shift | slack >= 0 | +1.6 ps func, +207.9 ps shift | 024 | met on run 024 |
| Hold at FF, func and shift | slack >= 0 | -3.0 ps on 4 ends func, +8.5 ps shift | 024 | missed |
| Placed setup at SS | within 5% of the period (-50 ps) | -6.2 ps, frozen RTL | 019 | met |
| Setup at the gate before detailed routing | within 5% of the period | -50.4 ps, frozen RTL | 025 | missed |
| Clock skew over flops and macro clock pins | at most 80 ps | 99.4 ps at SS, 66.3 ps at FF | 024, own check | missed |
| Clock insertion delay | at most 350 ps | 411.9 ps at SS, 277.8 ps at FF | 024, own check | missed |
| Starting utilization, aspect ratio | 53%, 1.6:1 | 52.96%, 479.52 x 300.24 um | 019 | met |
| Electrical limits, port budgets | specification | no slew, capacitance or fanout fault; sdc and constrained checks | 024 | met on run 024 |
| Pin sides, macro orientation, layers, chains | plan | every item passes | 019, floorplan check | met |
| SLVT share of cells | at most 35% | 19.35% | 024, own check | met |
| Hold buffers | under 10% of cell area | 4.27% of cell area | 024, own check | met |
| Static IR drop, DRC, LVS, crossings | specification | not run on the revised design | | open |
| Idle standard-cell power | at most 15% of workload | not run on the revised design (first design 11.13%, run 017) | | open |
| Scan shift through every chain | 16 chains | not run on the revised design | | open |
| No control output unknown after reset | four-state run | passes, frozen RTL | 019, own check | met |
| Cells | about 50,000; specification's plan 176,000 | 187,715 synthesized | 019 | over the plan |
| Bench runs | all pass | 12 of 12 on the RTL; netlists not simulated | 019 | met on RTL |
| Placed netlist against the RTL | proved | equivalent | 019 | met |
| Coverage | 90% of lines and branches | 99.71% of lines, 99.45% of branches | 019 | met |
| Mutants | 85% overall, 70% control | 27 of 30 (90%), control 17 of 20 (85%) | 019 | met |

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
