Runs
====

The table lists the numbered runs of the design in the order in which they
were made. ``signoff.csv`` holds the main figures of the last whole sign-off
run, written by the sign-off command's ``--record`` option in run 013 on the
first design, and is not edited by hand. No whole run has finished on the
RTL since (run 028). A run that decided something, or failed, has a record beside this
file with its lines, its diagnosis and what followed.

The SRAMs have abstract models with a typical view only, so every setup and
hold figure below is an estimate (est.). Area is the standard-cell area. The
20 SRAMs add 48,074 um2. The entry n/a means that the stage does not give
the figure.

RTL freeze
----------

The RTL was first frozen at commit fa3f93f and then at ba9d151, for the reset
crossing of run 007. The CTU period of runs 004 and 013, 8,823 cycles against
4,000, reopened it: the working buffer was rebuilt with two unit workspaces
to the revised specification (run 018, whose branch was lost, and run 019).
The RTL is now frozen at commit 0671532. Every bench run passes on it, with
3,680 cycles a CTU, coverage is 99.71% of lines and 99.45% of branches, and
27 of 30 mutants and 17 of 20 control mutants are caught. It synthesizes to
187,715 cells and 28,302 um2, which gives a core of 479.52 x 300.24 um and a
die of 483.84 x 304.56 um. A later change of the RTL needs a reason from a
report, a review or a failing test, recorded here with the run that shows
it.

Commit a99a2a2 changed the RTL for four rules of the edge attributes that
differed from H.266 clause 8.8.3, each shown by a bench case that fails on
commit 0671532's RTL (run 032): the chroma QP of each side, the chroma
attributes of each half segment, subblock lengths next to a transform edge,
and ``LUMA_LINES`` at 4. It also registers the coding-attribute queue's
valid flag for the timing of ``rec_ready``. Every bench run passes on it,
with 3,680 cycles a CTU, coverage is 99.72% of lines and 99.45% of branches,
and 26 of 30 mutants and 18 of 20 control mutants are caught. It synthesizes
to 189,011 cells and 28,553 um2 in the same core.

Table of runs
-------------

To add a run, append a row with the next number and, where the run decided
something, a record named after its number and subject.

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 9 10 8 8 6 9 10

   * - Run
     - Date
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - 2026-12-20
     - Synthesis, ``LUMA_LINES`` = 4, 86,189 cells
     - -302 ps (est.)
     - not recorded
     - n/a
     - n/a
     - n/a
     - 12,700 um2
     - `001_first_synthesis.rst <001_first_synthesis.rst>`__
   * - 002
     - 2026-12-20
     - Synthesis, ``LUMA_LINES`` = 8, 112,779 cells
     - -334 ps (est.)
     - not recorded
     - n/a
     - n/a
     - n/a
     - 16,287 um2
     - `001_first_synthesis.rst <001_first_synthesis.rst>`__
   * - 003
     - 2026-12-20
     - Global placement with a global route estimate, ``LUMA_LINES`` = 4,
       99,360 cells
     - -140.7 ps (est.)
     - -16,370.6 ps (est.)
     - +24.2 ps (est.)
     - 0
     - not run
     - 14,965 um2
     - `003_first_placement.rst <003_first_placement.rst>`__
   * - 004
     - 2026-12-20
     - RTL testbench, 11 of 11 runs pass, ``ctu_cycles`` 8,823 against
       4,000
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `004_bench_throughput.rst <004_bench_throughput.rst>`__
   * - 005
     - 2026-12-20
     - Clock tree, routing and GDS, first pass, on the RTL of run 003
     - +26.2 ps (est.)
     - 0 (est.)
     - +7.2 ps at FF (est.)
     - 0
     - 0 router markers
     - 16,291 um2
     - `005_first_route.rst <005_first_route.rst>`__
   * - 006
     - 2026-12-20
     - Synthesis to GDS and hand-off views on commit fa3f93f
     - +7.3 ps (est.)
     - 0 (est.)
     - -0.8 ps at FF (est.)
     - 0
     - 0 router markers
     - 17,341 um2
     - `006_final_flow.rst <006_final_flow.rst>`__
   * - 007
     - 2026-12-20
     - Whole sign-off run on run 006
     - see record
     - see record
     - -2.8 ps at FF (est.)
     - n/a
     - see record
     - n/a
     - `007_signoff.rst <007_signoff.rst>`__
   * - 008
     - 2026-12-20
     - Sign-off rtl check alone on run 006, and mutants with the widened
       wide run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `007_signoff.rst <007_signoff.rst>`__
   * - 009
     - 2026-12-20
     - Placement with setup repair on the placed wires and the global
       routes
     - -19.0 ps (est.)
     - -66.5 ps (est.)
     - +30.8 ps (est.)
     - 0
     - n/a
     - 15,537 um2
     - `009_placement_repair.rst <009_placement_repair.rst>`__
   * - 010
     - 2026-12-20
     - Synthesis to GDS on commit 2a350d5: library-cell reset bypass,
       M8 and M9 mesh at 21.6 um, hold margin of 10 ps
     - +27.6 ps (est.)
     - 0 (est.)
     - +10.1 ps at FF (est.)
     - 0
     - 0 router markers
     - 16,676 um2
     - `010_flow.rst <010_flow.rst>`__
   * - 011
     - 2026-12-20
     - Whole sign-off run on run 010, stopped after 26 checks
     - see record
     - see record
     - -4.4 ps at FF (est.)
     - n/a
     - n/a
     - n/a
     - `011_signoff_partial.rst <011_signoff_partial.rst>`__
   * - 012
     - 2026-12-20
     - ECO stage on run 010 with a 25 ps SRAM hold margin, and sign-off's
       slack check
     - +38.6 ps (est.)
     - 0 (est.)
     - +7.6 ps at FF (est.)
     - n/a
     - 0 router markers
     - 16,702 um2
     - `012_sram_hold_eco.rst <012_sram_hold_eco.rst>`__
   * - 013
     - 2026-12-21
     - Whole sign-off run on run 012: SIGNOFF OPEN, 27 checks pass, the
       CTU period open
     - +38.6 ps (est.)
     - 0 (est.)
     - +7.6 ps at FF (est.)
     - n/a
     - 0 router markers, 0 DRC faults in 247 of 1,232 windows
     - 16,702 um2
     - `013_signoff.rst <013_signoff.rst>`__
   * - 014
     - 2026-12-21
     - Idle power check on run 012 with random data on the idle stream
       inputs: 20.63% against 15%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `014_idle_inputs.rst <014_idle_inputs.rst>`__
   * - 015
     - 2026-12-21
     - Hand-off views of run 012, with the constraints of each mode and
       corner written with numbers
     - +27.6 ps (est.)
     - 0 (est.)
     - +10.0 ps at FF (est.)
     - n/a
     - n/a
     - 16,702 um2
     - `015_handoff_constraints.rst <015_handoff_constraints.rst>`__
   * - 016
     - 2026-12-21
     - Testbench with the 384x384 workload and the stall run on the RTL of
       ba9d151: 8,884 cycles a CTU, longest 9,261, mutants 27 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `016_workload_three_rows.rst <016_workload_three_rows.rst>`__
   * - 017
     - 2026-12-21
     - Idle power check on run 012 against the 384x384 workload: 11.13%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `017_idle_three_rows.rst <017_idle_three_rows.rst>`__
   * - 018
     - 2026-12-21
     - RTL of the revised working buffer on branch ``buffer-v2``, not
       merged: 3,574 cycles a CTU; 210,050 cells; placed; mutants 24 of 30
     - -25.1 ps (est.)
     - -2,126 ps (est.)
     - +21.8 ps at SS (est.)
     - not measured
     - n/a
     - 39,238 um2 placed
     - `018_revised_buffer.rst <018_revised_buffer.rst>`__
   * - 019
     - 2026-12-21
     - RTL of the revised working buffer, merged and frozen at 0671532:
       3,680 cycles a CTU, 187,715 cells, placed
     - -6.2 ps (est.)
     - -17.6 ps (est.)
     - +20.3 ps at SS (est.)
     - n/a
     - n/a
     - 28,302 um2
     - `019_revised_buffer_freeze.rst <019_revised_buffer_freeze.rst>`__
   * - 020
     - 2026-12-21
     - Global route of commit a307c6f, stopped at the gate before
       detailed routing; clock tree trials
     - -69.1 ps (est.)
     - -1,241 ps (est.)
     - +2.4 ps at FF (est.)
     - 0
     - n/a
     - 36,825 um2
     - `020_global_route_stop.rst <020_global_route_stop.rst>`__
   * - 021
     - 2026-12-21
     - Synthesis to global route: ``scan_en`` on ``pclk``, clock gate
       copies, SRAM clocks on the global routes
     - -45.9 ps (est.)
     - -3,262 ps (est.)
     - +1.7 ps at FF (est.)
     - 0
     - n/a
     - 36,033 um2
     - `021_clock_gate_copies.rst <021_clock_gate_copies.rst>`__
   * - 022
     - 2026-12-21
     - Clock tree and global route with plain gate sizes only, taken back
     - -42.8 ps (est.)
     - -6,139 ps (est.)
     - +2.9 ps at FF (est.)
     - 0
     - n/a
     - 37,544 um2
     - `021_clock_gate_copies.rst <021_clock_gate_copies.rst>`__
   * - 023
     - 2026-12-21
     - Detailed route, ECO stage and GDS on run 021
     - -31.3 ps (est.)
     - -1,411 ps (est.)
     - +1.2 ps at FF (est.)
     - 0
     - 0 router markers
     - 36,138 um2
     - `023_route_and_eco.rst <023_route_and_eco.rst>`__
   * - 024
     - 2026-12-21
     - ECO stage with plain gates for enables that miss and a higher price
       of area, and GDS
     - -1.1 ps (est.)
     - -6.9 ps (est.)
     - -1.0 ps at FF (est.)
     - 0
     - 0 router markers
     - 36,146 um2
     - `023_route_and_eco.rst <023_route_and_eco.rst>`__
   * - 025
     - 2026-12-21
     - Frozen RTL to global route, stopped at the gate before detailed
       routing
     - -50.4 ps (est.)
     - -6,566 ps (est.)
     - +3.6 ps at FF (est.)
     - 0
     - n/a
     - 37,650 um2
     - `025_frozen_global_route.rst <025_frozen_global_route.rst>`__
   * - 026
     - 2026-12-21
     - Frozen RTL to GDS: plain clock-gate sizes at global route, hold pad
       to 15 ps and SRAM clock delays in the ECO stage
     - -0.2 ps (est.)
     - -0.3 ps (est.)
     - +14.2 ps at FF (est.)
     - 0
     - 0 router markers
     - 38,411 um2
     - `026_frozen_layout.rst <026_frozen_layout.rst>`__
   * - 027
     - 2026-12-21
     - Clock gates copied by 60 and 100 um register groups, and the trunk
       on M6 and M7, from the placed database of run 026: insertion delay
       382.6 and 426.6 ps at SS, no gain (figures of the 60 um copies)
     - -0.8 ps (est.)
     - -0.9 ps (est.)
     - +10.3 ps at FF (est.)
     - 0
     - 0 router markers
     - 37,226 um2
     - `027_clock_insertion.rst <027_clock_insertion.rst>`__
   * - 028
     - 2026-12-21
     - Sign-off command's checks of the layout of run 026, by group, since
       whole runs ran out of memory: slack, electrical, LVS, grid and the
       rest pass, the RTL comparison did not finish
     - +3.1 ps (est.)
     - 0 ps (est.)
     - +2.9 ps at FF (est.)
     - 0
     - see record
     - 38,411 um2
     - `028_signoff_by_group.rst <028_signoff_by_group.rst>`__
   * - 029
     - 2026-12-22
     - The remaining sign-off checks of the layout of run 026, by group:
       DRC, gatesim, IR drop, power and macros pass; the RTL comparison
       ends and fails 30 registers behind a field it leaves unpaired, and
       the synthesized netlist is proved equal to the RTL in its place; the
       routing rule check stopped for memory after 578 markers
     - +3.1 ps (est.)
     - 0 ps (est.)
     - +2.9 ps at FF (est.)
     - 0
     - see record
     - 38,411 um2
     - `029_signoff_remaining.rst <029_signoff_remaining.rst>`__
   * - 030
     - 2026-12-22
     - The routing check of the layout of run 026 runs to its end and
       passes; the RTL comparison gives the result of run 029, with all 30
       failing registers traced to four unpaired bits; the constraint
       checks run again after a memory stop
     - +3.1 ps (est.)
     - 0 ps (est.)
     - +2.9 ps at FF (est.)
     - 0
     - see record
     - 38,411 um2
     - `030_signoff_routing_rtl.rst <030_signoff_routing_rtl.rst>`__
   * - 031
     - 2026-12-22
     - The layout of run 026 rebuilt from the committed files on a new
       machine, with every stage figure the same; CI on a clean clone in
       673 s; the RTL comparison with the scheduler and the pass engine
       listed as retimed fails 8,080 registers, and the entry is not kept
     - -0.2 ps (est.)
     - -0.3 ps (est.)
     - +14.2 ps at FF (est.)
     - 0
     - not run
     - 38,411 um2
     - `031_rebuild_rtl_retimed.rst <031_rebuild_rtl_retimed.rst>`__
   * - 032
     - 2026-12-23
     - The RTL with the H.266 chroma QP, chroma half and subblock rules
       laid out from synthesis and judged by the sign-off command group by
       group: every check but ``rtl`` (a 'tool:' row) passes, the clock and
       constraint checks for the first time, and the clock insertion delay
       meets 350 ps
     - +7.4 ps (est.)
     - 0 ps (est.)
     - +8.1 ps at FF (est.)
     - 0
     - 0 (304 windows)
     - 36,828 um2
     - `032_h266_rules_layout.rst <032_h266_rules_layout.rst>`__
   * - 033
     - 2026-12-23
     - The layout of run 032 rebuilt on a new machine with every stage
       figure the same; idle power with random data on the idle inputs is
       10.38%, which meets 15%; the RTL comparison with the unpaired bits'
       registers listed as retimed gives run 032's result, and the entry is
       not kept
     - +7.4 ps (est.)
     - 0 ps (est.)
     - +8.1 ps at FF (est.)
     - 0
     - not run
     - 36,828 um2
     - `033_rebuild_idle_rtl.rst <033_rebuild_idle_rtl.rst>`__
