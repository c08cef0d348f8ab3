Run 031: the layout of run 026 rebuilt on a new machine, and the RTL comparison with whole modules listed as retimed
=====================================================================================================================

The machine that held the builds of runs 026 to 030 was replaced, and its
build folders were lost with it. This run rebuilds the layout from the
committed files of commit 045c16b, checks that it is the layout of run 026,
times CI on a clean clone, and runs the sign-off command's RTL comparison
with a second kind of ``[[retimed]]`` entry.

The rebuild
-----------

``make handoff`` ran every stage from synthesis to the hand-off views in 27
minutes, four threads for the layout stages and six for routing. Each figure
that run 026 recorded came out the same:

======================================  ===============  ===============
Stage figure                            Run 026          This run
======================================  ===============  ===============
Synthesized cells                       187,715          187,715
Placed setup WNS, SS                    -6.2 ps          -6.2 ps
Setup WNS, SS, func, after the ECO      -0.2 ps          -0.2 ps
Setup TNS, SS, func, after the ECO      -0.3 ps          -0.3 ps
Hold WNS, FF, func and shift            +14.2 ps         +14.2 ps
Setup WNS, SS, shift                    +197.9 ps        +197.9 ps
Router violations                       0                0
Final cells                             271,479          271,479
Final cell area                         38,411 um2       38,411 um2
``clk`` arrival at SS, early to late    262.6 to 376.9   262.6 to 376.9
``clk`` arrival at FF, early to late    174.3 to 257.7   174.3 to 257.7
======================================  ===============  ===============

The flow repeats at a fixed thread count, so the sign-off results of runs
028 to 030 hold for this build too. They were not run again here, except
for the two groups below.

CI on a clean clone
-------------------

A clean clone of commit 045c16b ran ``.ci/run`` with an empty home folder
while the rebuild above used four to six cores beside it, and passed 5 of 5
steps in 673 s:

.. code-block:: text

   ci: step unit passed in 141 s
   ci: step signoff-function passed in 558 s
   ci: step flow passed in 183 s
   ci: step flow-checks passed in 189 s
   ci: step signoff-early passed in 490 s
   ci: all steps took 673 s

The same run on commit 403843b took 22.8 minutes beside the sign-off
command's timing sessions, which load the machine far more than the
rebuild.

The ``rtl`` check with whole modules listed as retimed
------------------------------------------------------

The command's help gives ``[[retimed]]`` entries that name a module with a
wildcard (``u_mul.*``), so that what the listed registers feed rests on the
random runs. Run 030 had named the four unpaired RTL bits, with brackets,
and nothing changed. This run named the two modules that hold them:

.. code-block:: toml

   [[retimed]]
   registers = ["scheduler.*", "buffer.passes.*"]

The check ran beside the clock and SDC checks below, in 3,512 s and at most
28 GB, and the result is far worse
than without the entry:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 3512 s
     fail registers: 8080 of 27887 registers' next states differ from the RTL:
       buffer.rows.capture_entry, buffer.output_stage.above_read[0], ...
     fail macros: 3488 of 3928 macro inputs differ from the RTL:
       buffer.work_b_2.ram/addr_in[0], ...
     note: 13669 registers of the RTL have no partner:
       buffer.passes.usage[10][3], ...
     note: 13668 registers of the final netlist have no partner:
       buffer.passes.attrs[0][0], ...

Every register of the two modules is taken out of the pairing, so that each
reader of them, in the row stores (5,398 of the failing registers), the
packing stage (2,568) and the output stage (108), has unpaired inputs and
fails; the SRAM inputs fed by the pass engine fail with them. The entry
makes the check weaker and its result worse, so it was not kept. The
``rtl`` row of ``signoff/pending`` names both entries that were tried; the
stand-in, ``make equiv-synth`` (run 029), is unchanged.

The clock and SDC checks
------------------------

The ``clocks`` and ``sdc`` checks ran as one group with three cores, beside
the RTL comparison, from 15:20. The six timing sessions (both modes at SS,
TT and FF) took 12 to 15 minutes each, three at a time, and ended at 16:34.
The group then started the audit of the functional mode at SS, one thread,
which took about an hour in run 030 and is followed there by the audit of
the scan-shift mode at SS, about as long again. So these two checks alone
need about three hours on this layout, and the run was still in the first
audit when the session's time for runs ran out; it gave no result. The
``constrained`` and ``exceptions`` checks were not run. None of the four
has a result on the layout of run 026; the early check of the placed DEF,
which CI runs, passes its constraint items.
