Runs
====

The table lists the numbered runs of the design in the order in which they
were made. A run that decided something, or failed, has a record beside this
file with its lines, its diagnosis and what followed.

The SRAMs have abstract models with a typical view only, so every setup and
hold figure below is an estimate (est.). Area is the standard-cell area. The
20 SRAMs add 48,074 um2. The entry n/a means that the stage does not give
the figure.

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
