Run 029: the remaining sign-off checks of the frozen RTL's layout
=================================================================

The layout is that of run 026, the same files that run 028 judged: the
build of a clean clone of commit 6520e86, with the clone moved to commit
39e8368 before these runs (the commits between change documents, CI and the
bench's limit on single CTU periods, not the flow). Each
group ran with its own output folder, as in run 028. The ``rtl`` check ran
with the ``drc`` check beside it, and for its first 40 minutes the start of
other runs that were then stopped to leave it memory; the others ran two to
four at a time once it had ended. A first attempt of the same runs stopped after 30
minutes when the disk filled; the runs were started again after old build
folders were removed, and the figures below are those of the second attempt.

Results
-------

=============================  =============================================  ==========
Checks                         Result                                         Time
=============================  =============================================  ==========
rtl                            open: 4 of 6 items pass (see below)            6,115 s
drc                            pass: no marker of a rule that stock blocks    5,496 s
                               keep, on 304 of the die's 1,519 windows; the
                               GDS holds every wire, via, pin and cell of
                               the database
gatesim                        pass: 24 of 24 items, the twelve bench runs    3,064 s
                               on the synthesized and the final netlist,
                               each from three random starts and all ones
bench, goals                   pass: 16 of 16 items; ``bench_ctu_cycles``     236 s
                               3,680 against at most 4,000
power                          pass, 4 of 4 items: 212.1 mW on the workload   3,219 s
                               at TT, 152.4 of it in the SRAMs (estimates)
ir                             pass: 2.08% on VDD, 2.10% on VSS (14.7 mV),    4,413 s
                               against at most 3% (estimates)
macros                         pass, 19 of 19 items                           6,402 s
routing                        error: 5 of 6 items pass, the rules item did   6,393 s
                               not finish (see below)
lock                           pass, 2 of 2 items
frozen, rebuilt, levels,       not applicable: nothing is frozen, no view
faults                         is rebuilt, no macro is a hardened block, no
                               fault is listed
record                         not judged: it needs the figures of a whole
                               run
=============================  =============================================  ==========

The ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks ran as
one group with two cores. Its six timing sessions (both modes at SS, TT and
FF) took 2 hours; its audit of the functional mode at SS had started when
this record was written, so these four checks have no result yet.

The ``routing`` check
---------------------

Opens (none of 289,170 signal nets), shorts (none), wires outside the die
and the layer limits pass. The rules item runs the router's own rule check
of the technology LEF, strip by strip, on wires read back from a DEF. On one
strip the kernel stopped that process for lack of memory (exit -9) when a CI
run started beside it, so the item ended as an error after 6,393 s. The
twelve strip reports it had written hold 578 markers:

.. code-block:: text

   348 Lef58EolKeepOut      by layer: M1 11, M2 82, M3 311, M4 38,
    81 Metal Spacing                  M5 105, M6 30, M7 1
    52 Min Width
    50 Lef58SpacingEndOfLine
    47 Corner Spacing

The router reported no violation at the end of routing and of the ECO stage
(run 026), and the KLayout deck of the ``drc`` check found nothing in its 304
windows outside the rules that stock blocks break. One of the minimum-width markers lies on an
M5 piece 24 nm wide where a V4 and a V5 land, at (98.89, 99.97); one of the
spacing markers lies in the 18 nm between a clock net's V5 and V6 landings
on M6, at (12.52, 83.15). On M6 the marker's box lies inside a wire
of the same net, which the DEF that the check reads gives as a tapered
segment from 12.49 to 12.56 um. Which count is right was not established in this run, and
the layout was not changed. ``signoff/pending`` lists the item as open.

Idle power with random data
---------------------------

The idle check was run once more on the final layout with the activity
testbench's ``+idle_inputs=random``, which gives the two streams random
data with valid low through the idle window:

.. code-block:: text

   FIGURE idle_power_pct 10.99
   PASS: idle 6.526 mW is 10.99% of the workload's 59.400 mW, limit 15.0%

With the data held still, run 028 gave 8.11% (4.82 mW). Both meet the
specification's limit of 15%.

The ``rtl`` check
-----------------

Alone beside the ``drc`` check, the comparison of the final netlist with
the RTL ran to its end in 102 minutes, with 28 GB in the command's own
process. It passes four items and fails two:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 6115 s
           fail registers: 30 of 40984 registers' next states differ from the RTL:
                scheduler.row_column[0], scheduler.row_column[1],
                buffer.output_stage.unit[3], buffer.packing.row_store,
                buffer.passes.issued[32] and 25 more
           error macros: 24 of 3928 macro inputs are undecided, with
                differences elsewhere: buffer.work_b_2.ram/addr_in[0], ...
           note: 4 registers of the RTL have no partner: buffer.passes.window_cell[3],
                scheduler.units[157], scheduler.units[80], scheduler.units[3]
           note: 3 registers of the final netlist have no partner:
                scheduler.units[0][3], scheduler.units[1][3], scheduler.units[2][3]

The passed items are the ports, all 118 outputs, and the clocks, edges,
resets and sets of all 40,778 registers. The registers without a partner
are the ``row_store`` field (bit 3 of ``unit_t``) of the scheduler's three
unit registers, which the final netlist holds under the names
``scheduler.units[0][3]`` to ``[2][3]`` and the check's RTL reader names by
their flat index, and ``buffer.passes.window_cell[3]``, which the netlist
does not hold. Among the 30 registers that it calls different are readers
of that field (``scheduler.row_busy`` and ``row_column``, which line 285 of
``ilf_edge_scheduler.sv`` reads with the unit's ``row_store``, and
``buffer.packing.row_store``) and the field's copy in the output stage
(``buffer.output_stage.unit[3]``). The other 25 were not traced.

The project's proof of the synthesized netlist against the RTL reports a
second point where the two can differ without a fault: the scheduler reads
its three-entry unit and header arrays with two-bit slot numbers (lines 210
to 223), so that the RTL gives an unknown value at slot 3. No reachable
state holds slot 3: each slot register is reset to 0 or 2 and steps
0, 1, 2, 0 (lines 326 to 364). The proof takes such values as free; whether
the sign-off check does was not found out. The RTL is frozen, so the reads
were not changed.

In the check's place, ``make equiv-synth`` proves the synthesized netlist
equal to the RTL with the project's equivalence job, the one that proves
the placed netlist in CI. It took 4 minutes and ended with the verdict
equivalent (exit 0), with ``scan_en`` held at 0, the registers matched by
the prover rather than by name, the RTL's unknown values free, and the 20
SRAMs compared at their pins.

With the sign-off ``equiv`` check, which proves the final netlist equal to
the synthesized one (run 028, on these files), this links the final netlist
to the RTL by proof. The ``rtl`` row of ``signoff/pending`` says so. The
project's direct proof of the final netlist against the RTL ended undecided
in run 028.
