Runs 001 and 002: first synthesis at both luma widths
=====================================================

Review item R7 ("Design review") limits ``LUMA_LINES`` to 4 or 8 and leaves
the choice to the first synthesis. Runs 001 and 002 synthesized the whole
integrated design on 2026-12-20, with ``LUMA_LINES`` = 4 and 8, its 20 SRAMs
as macros and the functional constraints. The slack is an estimate, with
ideal clocks, no placement and SRAMs that have a typical view only.

Lines from the two runs:

.. code-block:: text

   top keelson_ilf
   parameters {}
   cells 86189
   cell_area_um2 12699.8
   sequential 18088
   macros 20
   worst_slack_ps -302.2

   parameters {LUMA_LINES=8}
   cells 112779
   cell_area_um2 16287.0
   worst_slack_ps -333.6

Results
-------

==========================  ===============================  ===============================
Figure                      Run 001, ``LUMA_LINES`` = 4      Run 002, ``LUMA_LINES`` = 8
==========================  ===============================  ===============================
Cells                       86,189                           112,779
Cell area                   12,700 um2                       16,287 um2
SRAMs                       20                               20
SLVT share of cells         9.8%                             11.8%
Worst setup slack (est.)    -302 ps                          -334 ps
Run time                    30 s                             38 s
==========================  ===============================  ===============================

Run 001 has 18,088 registers.

Decision
--------

The setting of 8 adds 26,590 cells (31%) and 3,587 um2 of cells, and takes
the design over the 100,000-cell ceiling on its planned size, twice the
50,000-cell estimate. ``LUMA_LINES`` is therefore 4, and the flow goes on
from run 001. This gives review item R7 its covering run.

The setting of 8 would have shortened the passes of a unit from 907 to 619
cycles. A workload run at 8 gave 7,666 cycles a CTU against 8,823 at 4
(run 004). Neither setting reaches the 4,000-cycle target with the RTL as
built, so the throughput does not decide between them.

What failed or went unchecked
-----------------------------

Both runs miss setup by the estimate, by 302 and 334 ps. Run 003 shows where
the worst paths lie after placement. The synthesis also flagged the path
from the core reset synchronizer's output stage (``core_reset/held``) to
``rec_ready`` against the 450 ps output budget. ``rec_ready`` and
``cdat_ready`` are combinational from registers and from the attribute valid
of the boundary-strength unit, which puts both port budgets at risk.

Run 002 was not placed and not checked for equivalence. A separate synthesis
of the full design, outside the numbered runs, counted 88,274 cells at 4 and
115,245 at 8. Its difference from runs 001 and 002 has not been traced. It
leads to the same choice.
