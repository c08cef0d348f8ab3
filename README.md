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
CTU, the longest 3,971, against the target of 4,000, and the bench fails on
any single period within a picture over the target. Its layout (run 026)
was judged by the sign-off command group by group (runs 028 and 029), since whole runs ran
out of this machine's memory (run 028). Slack passes in both modes at every
corner (+3.1 ps of setup at SS, +2.9 ps of hold at FF), and so do DRC, LVS,
IR drop, power, the bench on the synthesized and final netlists, and the
other checks listed below.
The routing check passes in full: no rule violation, open or short (run
030). The clock, SDC, constraint and exception checks have no result on the
layout: they need about three hours, most of it in two one-thread audits,
and neither attempt (runs 030 and 031) reached its end. The layout rebuilds
from the committed files with every stage figure of run 026 (run 031).
The command's comparison of the final netlist with the RTL (`rtl`) runs to
its end (59 to 102 minutes) and fails 30 registers, each a reader of four
register bits that it leaves unpaired (run 030); listing the modules that
hold those bits as retimed made it fail 8,080 (run 031). In its place the
project proves the synthesized netlist equal to the RTL, and the command
proves the final netlist equal to the synthesized one. The clock insertion
delay at SS is 376.8 ps against 350 after four attempts (runs 020, 021 and
027). The open items stand in `signoff/pending`.

![Layout](doc/images/layout.png)

The picture shows the final layout of run 026: the coding-data row store at
the north-west, the above-row SRAMs along the north and south edges, the
working-buffer SRAMs at the south-east, the M8 and M9 supply mesh, and the
M3 and M4 wiring over the logic, with the placement density in colour. The
core is 479.52 x 300.24 um. `make doc-picture` draws it from the final DEF.

## Targets and results

Figures come from the runs named in the Run column (`runs/README.rst`).
Timing and power figures rest on the SRAMs' typical-only views and are
estimates. Run 026 is the layout of the frozen RTL, and runs 028 to 031 hold
the sign-off command's checks of that layout, run by group.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| CTU period, worst-case workload | at most 4,000 cycles | 3,680 cycles, longest 3,971 (384x384) | bench, 019 | met |
| Setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 | +3.1 ps func, +214.8 ps shift | 028 | met |
| Hold at FF, func and shift | slack >= 0 | +2.9 ps | 028 | met |
| Placed setup at SS | within 5% of the period (-50 ps) | -6.2 ps | 019 | met |
| Clock skew over flops and macro clock pins | at most 80 ps | 68.9 ps at SS, 54.7 ps at FF | 026, own check | met |
| Clock insertion delay | at most 350 ps | 376.8 ps at SS, 257.7 ps at FF | 026, 027, own check | missed at SS after four attempts |
| Starting utilization, aspect ratio | 53%, 1.6:1 | 52.96%, 479.52 x 300.24 um | 019 | met |
| Electrical limits | specification | 13 of 13 items pass | 028 | met |
| Port budgets, constraints, clock checks | specification | no result on the layout: two attempts did not reach their end; the early check of the placed design passes its constraint items | 030, 031, CI | open |
| Pin sides, macro orientation, layers, chains | plan | every item passes | 019, floorplan check | met |
| SLVT share of cells | at most 35% | 23.04% | 026, own check | met |
| Hold buffers | under 10% of cell area | 9.35% of cell area | 026, own check | met |
| Router violations | none | 0 | 026 | met |
| Placement, power grid, LVS, crossings | specification | every item passes | 028 | met |
| Static IR drop | at most 3% of each rail | 2.08% VDD, 2.10% VSS | 029 | met |
| DRC, macros | specification | no marker outside the rules that stock blocks break, on 304 of 1,519 windows; 19 of 19 macro items | 029 | met |
| Routing | LEF rules, no open or short | 0 rule violations, 0 opens in 289,170 signal nets, 0 shorts | 030 | met |
| Workload power at TT | no limit | 212.1 mW, 152.4 of it in the SRAMs | 029 | estimate |
| Idle standard-cell power | at most 15% of workload | 8.11% with data inputs held (4.82 of 59.40 mW), 10.99% with random data (6.53 mW) | 028, 029, own check | met |
| Scan shift through every chain | 16 chains | 16 of 16 shift 128 bits | 026, own check | met |
| No control output unknown after reset | four-state run | passes, frozen RTL | 019, own check | met |
| Cells | about 50,000; specification's plan 176,000 | 187,715 synthesized | 019 | over the plan |
| Bench runs | all pass | 16 of 16 bench items on the RTL; 24 of 24 on the synthesized and final netlists | 029 | met |
| Final netlist against the RTL | proved | the command's comparison fails 30 registers, all readers of four bits it leaves unpaired (8,080 with their modules listed as retimed); the synthesized netlist proved equal to the RTL (`make equiv-synth`) and the final one to the synthesized (sign-off) | 030, 031, 029, 028 | open, stand-in passes |
| Coverage | 90% of lines and branches | 99.71% of lines, 99.45% of branches | 028 | met |
| Mutants | 85% overall, 70% control | 27 of 30 (90%), control 18 of 20 (90%) | 028 | met |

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

On a clean clone of commit 045c16b with an empty home folder, the run passed
in 11.2 minutes (673 s) on this 15-core machine beside the layout rebuild
of run 031: unit benches 141 s, sign-off function checks 558 s (the mutants
take most of it), the flow 183 s, then the floorplan check with equivalence
189 s beside the early check of the placed DEF, 490 s. The sign-off function
checks and the flow with its early check are the two long chains. On a clean
clone of commit 403843b, beside the sign-off command's timing checks, the
same run took 22.8 minutes.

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
