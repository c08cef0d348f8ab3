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
mutant check pass. Its layout reaches GDS with -0.2 ps of setup at SS and
+14.2 ps of hold at FF in the router's timing, and skew within its limit,
but the clock insertion delay at SS is 376.8 ps against 350 (run 026). No
sign-off run has been made on that layout yet. The open items stand in
`signoff/pending`.

![Layout](doc/images/layout.png)

The picture shows the final layout of run 026: the coding-data row store at
the north-west, the above-row SRAMs along the north and south edges, the
working-buffer SRAMs at the south-east, the M8 and M9 supply mesh, and the
M3 and M4 wiring over the logic, with the placement density in colour. The
core is 479.52 x 300.24 um. `make doc-picture` draws it from the final DEF.

## Targets and results

Figures come from the runs named in the Run column (`runs/README.rst`).
Timing and power figures rest on the SRAMs' typical-only views and are
estimates. Run 026 is the layout of the frozen RTL. Run 024 is the layout
of commit a307c6f, before the last two RTL fixes, and is the latest layout
that the sign-off command's slack and electrical checks have read.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| CTU period, worst-case workload | at most 4,000 cycles | 3,680 cycles, longest 3,971 (384x384) | bench, 019 | met |
| Setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | -0.2 ps func, +197.9 ps shift (router); +1.6 ps func in sign-off on run 024 | 026, 024 | not signed off |
| Hold at FF, func and shift | slack >= 0 | +14.2 ps (router); -3.0 ps on 4 ends in sign-off on run 024 | 026, 024 | not signed off |
| Placed setup at SS | within 5% of the period (-50 ps) | -6.2 ps | 019 | met |
| Clock skew over flops and macro clock pins | at most 80 ps | 68.9 ps at SS, 54.7 ps at FF | 026, own check | met |
| Clock insertion delay | at most 350 ps | 376.8 ps at SS, 257.7 ps at FF | 026, own check | missed at SS |
| Starting utilization, aspect ratio | 53%, 1.6:1 | 52.96%, 479.52 x 300.24 um | 019 | met |
| Electrical limits | specification | 13 of 13 electrical items pass | 024 | met on run 024 |
| Port budgets, constraints, clock checks | specification | not finished on run 024, not run on 026 | | open |
| Pin sides, macro orientation, layers, chains | plan | every item passes | 019, floorplan check | met |
| SLVT share of cells | at most 35% | 23.04% | 026, own check | met |
| Hold buffers | under 10% of cell area | 9.35% of cell area | 026, own check | met |
| Router violations | none | 0 | 026 | met |
| Static IR drop, DRC, LVS, crossings | specification | not run on the revised design | | open |
| Idle standard-cell power | at most 15% of workload | not measured on the revised design (first design 11.13%, run 017) | | open |
| Scan shift through every chain | 16 chains | 16 of 16 shift 128 bits | 026, own check | met |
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
flow through placement, and then the floorplan check with equivalence beside
the early check of the placed DEF. The unit benches and the flow use four
threads each, and sign-off sets its own. The lines of each step are printed
as they come, prefixed with the step's name, and a failed step fails the
run. Every step's log is printed whole at the end and kept in `build/ci/`.

On a clean clone of commit 7e8369d with an empty home folder, the run passed
in 25.5 minutes on this 15-core machine, which ran the sign-off command's
timing checks and the idle power check beside it: unit benches 5 minutes,
sign-off function checks 15 (the mutants take most of it), the flow 8, then
the floorplan check with equivalence 7 and the early check 18. The early
check of the placed DEF sets the length of the run, so the run is still
longer than the 20 minutes aimed at.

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
