# Keelson-ILF

Keelson-ILF is the VVC deblocking and SAO CTU pipeline of an 8K decoder SoC,
in ASAP7 at 1.0 GHz. It takes reconstructed 10-bit 4:2:0 samples and per-4x4
coding data on two valid/ready streams, applies the deblocking filter and
sample adaptive offset of ITU-T H.266 to each 128x128 CTU through a banked
working buffer, and sends the final samples to the adaptive loop filter.
Control is on APB. It is one flat block of about 89,000 synthesized cells and
20 SRAMs.

**The design is not signed off.** The first whole sign-off run (run 007)
ended SIGNOFF FAIL with 22 checks passed; its misses stand in
`signoff/pending`. The largest is the CTU period, 8,823 cycles against the
target of 4,000, because the working buffer runs its passes one after
another. The later clock-tree settings in the flow have not had a whole run
yet.

![Routed layout](doc/images/layout.png)

The picture shows run 006 after routing: the coding-data row store at the
north-west, the above-row SRAMs along the north and south edges, the
working-buffer SRAMs at the south-east, and the M4 and M7 wiring over the
logic. The core is 427.68 x 267.84 um.

## Targets and results

Figures come from the runs named in the Run column (`runs/README.rst`).
"Later layout" is the flow at the current commit, measured by the project's
own checks after run 007. Timing and power figures rest on the SRAMs'
typical-only views and are estimates.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| CTU period, worst-case workload | at most 4,000 cycles | 8,823 cycles | bench, run 004 | missed |
| Setup at SS 0.63 V 100 C, 5% OCV, func and shift | slack >= 0 | +20.9 ps | 007 | met |
| Hold at FF, func and shift | slack >= 0 | -2.8 ps on 6 scan-input ends | 007 | missed |
| Clock skew over flops and macro clock pins | at most 80 ps | 67.4 ps at SS, 48.5 ps at FF | 006, own check | met |
| Clock insertion delay | at most 350 ps | 319.1 ps at SS, 213.9 ps at FF | 006, own check | met |
| Starting utilization, aspect ratio | 53%, 1.6:1 | 53.05%, 427.68 x 267.84 um (1.597:1) | 006 | met |
| Port budgets, electrical limits, crossings bounded | specification | sdc, electrical, constrained pass; reset crossing fails | 007 | one item open |
| Pin sides, macro orientation, layers | plan | every item passes | 006, floorplan check | met |
| SLVT share of cells | at most 35% | 12.53% of placed cells | 006, own check | met |
| Hold buffers | under 10% of cell area | 7.65% of cell area | 006, own check | met |
| Static IR drop per rail | at most 3% | 3.73% VDD, 3.61% VSS | 007 | missed |
| Idle standard-cell power | at most 15% of workload | 19.47% (3.74 of 19.21 mW) | later layout | missed |
| Cells | about 50,000 (ceiling 100,000) | 88,699 synthesized | 006 | under the ceiling |
| Bench runs, gate-level runs | all pass | 12 of 12 on RTL, synthesized and final netlists | 007 | met |
| Final netlist against the RTL | proved | equiv and rtl pass (rtl repeated alone) | 007, 008 | met |
| Coverage | 90% of lines and branches | 99.5%, 98.6% | 007 | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 20 of 20, after the wide run grew; 25 of 30 in run 007 | 008 | met |
| Router violations, DRC, LVS | none | 0, 0, clean | 007 | met |

The RTL is frozen at commit fa3f93f (see `runs/README.rst`): 88,699
synthesized cells and 13,175 um2, a core of 427.68 x 267.84 um and a die of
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
| `make cts route gds handoff` | Clock tree, routing, GDS and the hand-off views in `build/handoff/` |
| `make signoff` | Everything to the hand-off views, the whole sign-off run, then the project's own target checks |
| `make check-bad-inputs` | Each own target check run on its bad input in `tests/cases/`, expected to fail |

The test command is `make ci`. On commit dace70e it passed its four steps
in 31 minutes on this 15-core machine, 13 of them in the mutant check. Make `build/` a link to a folder outside the
checkout if you want results to survive a new clone. Each stage runs again
when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its budgets, floorplan and clocking
- `doc/interface.rst`: ports, stream formats, output order, registers, resets
- `doc/filter_rules.rst`: the filter arithmetic that the model and RTL follow
- `doc/design_review.rst`: review findings and their covering runs
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `tools/README.rst`: which tool runs each step, and their versions
