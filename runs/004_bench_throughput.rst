Run 004: testbench on the integrated RTL and the CTU period
===========================================================

Run 004 ran the eleven runs of the top-level testbench on the integrated RTL
at ``LUMA_LINES`` = 4 on 2026-12-20. The testbench was built with Verilator 5
(``--binary --timing``), as sign-off builds it, and each run was started
once with a clock period of 1 ns. All eleven runs end in ``BENCH PASS``. The
workload run filters a 512x256 picture of eight CTUs with the source always
valid and the sink always ready, and measured 8,823 cycles a CTU against the
target of 4,000. The throughput target is missed by a factor of 2.2.

Lines from the workload run:

.. code-block:: text

   FIGURE ctu_cycles 8823
   BENCH PASS

=====================================  ======
Run                                    Result
=====================================  ======
``workload``                           Pass
``random``, seeds 1 and 2              Pass
``edges``                              Pass
``slices``                             Pass
``sao``                                Pass
``wide``                               Pass
``core_reset``                         Pass
``apb_reset``                          Pass
``registers``                          Pass
``idle``                               Pass
=====================================  ======

Phases of a unit
----------------

The figures are averages per unit over the workload picture.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Phase
     - Working-buffer accesses
     - Cycles
   * - Input
     - 192 writes
     - Overlaps the previous unit's SAO, the two together 1,033 on average
   * - Copy-in
     - 108 (top unit) to 214 (bottom unit)
     - 99
   * - Above load, top units
     - 24 writes, and 3 reads of each above-row set
     - 63
   * - Passes
     - 1,344: luma vertical 288, luma horizontal 576, chroma vertical 160,
       chroma horizontal 320
     - 907
   * - Copy-out
     - 210 (top unit) or 116 (bottom unit)
     - 109
   * - Above store, bottom units
     - 28 reads, and 2 writes of each above-row set
     - 47
   * - SAO
     - About 1,430
     - About 1,000

Diagnosis
---------

The plan overlapped input, filtering and SAO over two unit slots under a
fixed slot schedule that reserved input and SAO slots. The RTL does not
implement that schedule. Its engines run in phases, and only the next unit's
input overlaps the current unit's SAO. The passes and the margin moves run
alone. Input with SAO, copy-in, the passes and copy-out add up to about 2,150
cycles a unit and 8,600 a CTU before the above-row transfers, close to the
measured 8,823.

The RTL also makes far more accesses than the plan counted. SAO reads the
tiles of rows ``y - 1`` to ``y + 1`` for every output row ``y``, and the
whole-tile margins are moved in and out of the workspace for every unit.

===============================  ==================  ===========================
Per unit, ``LUMA_LINES`` = 4     Plan                As built (run 004)
===============================  ==================  ===========================
Input writes                     192                 192
Luma passes                      864                 864
Chroma passes                    340                 480
SAO reads                        290                 About 1,430
Above-row transfers              24                  24 (top) or 28 (bottom)
Margin moves                     None                318 (top) or 330 (bottom)
Total                            1,710               About 3,300
Overlap                          Input and SAO in    Input with SAO only
                                 reserved slots
Cycles per CTU                   4,000 (target)      8,823
===============================  ==================  ===========================

A workload run at ``LUMA_LINES`` = 8, outside the numbered runs, gave 7,666
cycles a CTU, with the passes at 619 cycles a unit instead of 907. The
setting of 8 is over the cell ceiling (run 002) and does not reach the
target either.

The fix that would follow
-------------------------

Reaching 4,000 cycles needs a second unit workspace, so that the input and
SAO of one unit overlap the passes of the next, and an SAO that reads each
tile about once. The whole-tile margins fill 506 of the 512 words of the
working buffer, so a second workspace fits only with the plan's densely
packed margin words. This is a change of the architecture and needs the
same review as the plan.

The margin moves must shrink too. Counted from the table above, with a
second workspace and SAO at the plan's 290 reads, a unit still makes about
2,180 accesses, which keep the two ports busy for about 4,350 cycles a CTU
at ``LUMA_LINES`` = 4 and about 3,780 at 8. These are counts, not
measurements.

What failed or went unchecked
-----------------------------

The throughput target fails. The workload picture is 512x256, so half of its
CTUs load rows from above and the other half store them, and no CTU does
both. The write-back assertion and the port assertion of the RTL fired in
none of the runs. This run does not show them failing on a bad input. The
sign-off command's bench check, gate-level runs, coverage and mutants were
not part of this run. The figure at ``LUMA_LINES`` = 8 comes from a run that
is not recorded here. ``rec_ready`` and ``cdat_ready`` are combinational
from registers and the attribute valid, which is a risk to their port
budgets (run 001).
