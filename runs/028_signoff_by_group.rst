Run 028: sign-off checks of the frozen RTL's layout
===================================================

The layout is that of run 026. From a clean clone of commit 6520e86, with the
stages up to routing taken from run 026 (their scripts differ from that run's
only in a comment), make ran the ECO stage, the final views and the hand-off
views again. The final DEF is byte for byte that of run 026.

Whole runs
----------

Two whole runs of the sign-off command with ``--record`` did not finish on
this machine, which has 47 GB of memory:

- With ``-j 3`` and the idle power check beside it, the kernel stopped the
  RTL reader of the ``rtl`` check for lack of memory (``yosys exited with
  -9``), and the run was stopped.
- With ``-j 2`` and nothing beside it, the command's own process grew to
  26.8 GB and the kernel stopped it 22 minutes in, while the ``rtl``,
  ``drc`` and ``grid`` checks ran.

The ``rtl`` check alone (``--only rtl -j 1``) reads the RTL in 16 minutes,
holds 28.9 GB in the command's own process while it compares the final
netlist with the RTL, and had run 63 minutes when the kernel stopped it as a
CI run started beside it. The other checks were then run by group, each with
its own output folder, so that no two large ones ran at once.

Results by group
----------------

=========================  =======================================  ==========
Checks                     Result                                   Source
=========================  =======================================  ==========
lock, design               pass                                     whole run
size, structure            pass (2 and 7 items)                     whole run
equiv, crossings           pass (6 and 8 items)                     same files, commit ba8c4ad
bench, coverage, mutants   pass: 16 runs, 99.71% lines, 99.45%      commit c527639
                           branches, 27 of 30 and 18 of 20
corners, parasitics        pass (11 and 3 items)                    timing group
slack                      pass, 36 of 36 items                     timing group
electrical                 pass, 13 of 13 items                     timing group
placement, grid            pass (4 and 7 items)                     layout group
lvs                        pass, 7 of 7 items                       layout group
rtl                        not finished (memory, see above)
=========================  =======================================  ==========

Slack in the sign-off command's timing, every figure an estimate since the
SRAMs have typical views only:

=======  ===========  ===========  ===========
Mode     Corner       Setup        Hold
=======  ===========  ===========  ===========
func     SS           +3.1 ps      +22.2 ps
func     TT           +120.0 ps    +18.6 ps
func     FF           +168.3 ps    +2.9 ps
shift    SS           +214.8 ps    +22.2 ps
shift    TT           +435.1 ps    +18.6 ps
shift    FF           +557.4 ps    +2.9 ps
=======  ===========  ===========  ===========

The router read hold at FF as +14.2 ps. The sign-off command reads +2.9 ps
on the scan input of ``buffer.passes.extra[79]`` from
``buffer.rows.hold[1][1226]``, two gated branches whose clocks arrive
55 ps apart at FF. The hold misses of run 024 (-3.0 ps) are gone.

The mutant check now catches the output stage that never reports itself
starving, since the workload run fails on any single CTU period over 4,000
cycles (4,028 and 4,018 cycles with the mutant). Five mutants survive. Three
change nothing at the ports for any legal input, as port traces of all
twelve bench runs showed on the mutated netlists:
``ilf_ctu_buffer.sv:321`` (a hold term for a unit that never waits in the
pass stage while the term differs), ``ilf_edge_scheduler.sv:316``
(``pass_running`` stuck at 1 only keeps the scheduler's clock gate open and
releases a free store again, which the RTL's own assertion reports but the
mutated netlist does not carry) and ``ilf_buf_sao.sv:881`` (it writes
sample position 42 of a chroma line, which no chroma read reaches). The
other two are those of run 019, ``ilf_sao.sv:161`` and
``ilf_luma_filter.sv:29``.

The project's own checks on this layout:

.. code-block:: text

   FIGURE idle_power_mw 4.8190
   FIGURE workload_power_mw 59.3996
   PASS: idle 4.819 mW is 8.11% of the workload's 59.400 mW, limit 15.0%

In place of the ``rtl`` check, the project's equivalence proof was run on the
final netlist against the RTL, with the job that proves the placed netlist.
It ended undecided after 25 minutes (exit 2, no relation found between the
registers), so nothing stands in for that check.

Not finished when this record was written, and so without a result: the
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks of the timing
group (their audit of the functional mode at SS had run 60 minutes), the
``routing``, ``macros``, ``power``, ``ir`` and ``drc`` checks of the layout
group (18 of the sampled DRC windows were done), the ``gatesim`` bench runs
on the netlists, the ``rtl`` check (above) and any whole run. The design is
therefore not signed off. The early check of the placed design in CI passes
the ``sdc``, ``constrained`` and ``exceptions`` items on the same
constraints.
