Runs
====

The table lists the numbered runs of the design in the order in which they
were made. ``signoff.csv`` holds the main figures of the last whole sign-off
run, written by the sign-off command's ``--record`` option in run 013, and
is not edited by hand. A run that decided something, or failed, has a record beside this
file with its lines, its diagnosis and what followed.

The SRAMs have abstract models with a typical view only, so every setup and
hold figure below is an estimate (est.). Area is the standard-cell area. The
20 SRAMs add 48,074 um2. The entry n/a means that the stage does not give
the figure.

RTL freeze
----------

The RTL was frozen at commit fa3f93f, the RTL of runs 006 and 007: every
bench run passed on it, coverage was 99.5% of lines and 98.6% of branches,
and the layout routed clean. A later change of the RTL needs a reason from a
report, a review or a failing test, recorded here with the run that shows
it. One change has been made since, for the reset crossing that run 007
failed: commit ba9d151 builds the reset synchronizer's test-mode bypass from
library cells, and the RTL is now frozen there. It synthesizes to 88,104
cells and 13,130 um2 (run 010), and the core stays at 427.68 x 267.84 um and
the die at 432.0 x 272.16 um. The CTU period (run 004) remains a known
reason for a later change.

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
