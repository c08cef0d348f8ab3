Run 032: layout and sign-off of the RTL with the H.266 chroma and subblock rules
================================================================================

Commit a99a2a2 changes four rules of the edge attributes to those of H.266
clause 8.8.3: the chroma QP of an edge is mapped on each side and then
averaged, each half of a chroma segment takes its own block's attributes, an
inner subblock edge four samples from a transform edge gets lengths 1, and
``LUMA_LINES`` stops at elaboration on any value but 8. The layout was made
again from synthesis with ``make handoff``, four threads for the layout
stages and six for routing, and judged by the sign-off command group by
group, each group with its own output folder.

Layout
------

The first attempt stopped at the gate before detailed routing. The
``rec_ready`` port missed its budget by 55.7 ps, on a path from the
coding-attribute queue's read pointer through its pointer compare to the
sample input's ready. The queue now registers its valid flag (commit
a99a2a2), and the second attempt passed the gate at -12.3 ps.

Detailed routing then left reads of ``luma_above_1`` at -111.5 ps: the SRAM
output ``rd_out[233]`` took 390 ps to its first gate over a long wire, and
the ECO stage's timing repair, which inserts no buffer on a macro's output
net, ended at -28.7 ps. The ECO stage now puts a ``BUFx12f`` beside each
SRAM output whose path misses setup (commit 7dd9cc7). Three outputs took
one:

.. code-block:: text

   route: routed: routed_setup_wns_slow_ps -111.5
   eco: 3 SRAM outputs buffered
   eco: after: setup_wns_slow_ps -6.8
   eco: after: setup_tns_slow_ps -22.0
   eco: after: hold_wns_fast_ps 12.0
   eco: router_violations 0

The router's last misses are two output ports of the output stage
(``flt_data[5]``, -6.8 ps) and the fanout of one pass-engine register into
the luma filter (-2.8 ps). The sign-off command's timing reads +7.4 ps of
setup at SS on the same layout (below).

======================================  ===============  ===============
Stage figure                            Run 026          This run
======================================  ===============  ===============
Commit                                  0671532          7dd9cc7
Synthesized cells                       187,715          189,011
Placed setup WNS, SS                    -6.2 ps          +11.6 ps
Setup WNS, SS, after global route       -15.1 ps         -12.3 ps
Setup WNS, SS, routed                   -36.0 ps         -111.5 ps
Setup WNS, SS, func, after the ECO      -0.2 ps          -6.8 ps
Setup TNS, SS, func, after the ECO      -0.3 ps          -22.0 ps
Hold WNS, FF, func and shift            +14.2 ps         +12.0 ps
Setup WNS, SS, shift                    +197.9 ps        +137.7 ps
Router violations                       0                0
Final cells                             271,479          250,757
Final cell area                         38,411 um2       36,828 um2
``clk`` arrival at SS, early to late    262.6 to 376.9   250.6 to 346.3
``clk`` arrival at FF, early to late    174.3 to 257.7   166.7 to 234.1
======================================  ===============  ===============

The clock tree came out shorter than in run 026, with 41,370 flops and 20
SRAM clock pins. The project's clock check now passes at both corners, so
the insertion-delay row of ``signoff/pending`` goes:

.. code-block:: text

   clock clk: 41370 flops, 20 macro pins, arrival 288.8 to 346.2 ps (flops 298.7 to 346.2, macros 288.8 to 338.2)
   FIGURE clock_skew_clk_SS_ps 57.4
   FIGURE clock_insertion_clk_SS_ps 346.2
   PASS: skew within 80.0 ps and insertion within 350.0 ps for every clock at SS
   FIGURE clock_skew_clk_FF_ps 41.2
   FIGURE clock_insertion_clk_FF_ps 234.6

Function
--------

The three new cases of the ``edges`` bench run each fail on the RTL of
commit 7037ebe and pass on a99a2a2. On the old RTL the first mismatches
were:

.. code-block:: text

   chroma_qp      output beat 392 mismatch: Cb (7, 0) expected 313 received 314
   chroma_halves  output beat 456 mismatch: Cb (5, 2) expected 560 received 559
   subblock       output beat 0 mismatch: Y (6, 0) expected 295 received 297

The first is the pinned edge of ``qp_c`` 20 and 50, where the old rule gave
tc 14 from QpC 33 and the new one tc 13 from QpC 32. The unit benches'
elaboration check fails on the old RTL, where ``LUMA_LINES`` = 4
elaborates, and passes now.

The bench stays at twelve runs, the command's limit, so the three cases run
at the end of the ``edges`` run. Each can also be run alone as
``+test=chroma_qp``, ``+test=chroma_halves`` or ``+test=subblock``.

Mutants: 26 of 30 are caught (86.7%) and 18 of 20 in control logic. Five of
the six survivors are those of run 028. The new one,
``ilf_chroma_filter.sv:160``, holds bit 7 of the 9-bit tc index sum at 0. The
sum lies between -44 and 95 before the clip to 0..65, so bit 7 is 0 for
every value at or above 0, and a negative sum keeps bit 8 and stays
negative. The mutant changes no clipped index, so no test can catch it.

Sign-off
--------

The groups ran two to four at a time. A first attempt of the timing checks
lost its functional SS session when memory ran short beside the ``rtl``
check and was started again. A first attempt of ``drc`` and ``lvs``
stopped after two of its DRC windows and wrote no report, at a time when
memory was short. The figures below are those of the second attempts.

=======================  ============================================================  =============
Checks                   Result                                                        Time
=======================  ============================================================  =============
lock, design, size       pass (2, 14 and 2 items)                                      up to 48 s
structure, crossings     pass (7 and 8 items)                                          up to 266 s
bench, goals             pass: 16 of 16 items; ``bench_ctu_cycles`` 3,680 against at   316 s
                         most 4,000
coverage                 pass: 99.72% of lines, 99.45% of branches                     320 s
mutants                  pass: 26 of 30, control 18 of 20                              1,013 s
slack, corners           pass: 36 and 11 items                                         2,081 s
parasitics, electrical   pass: 3 and 13 items                                          2,076 s
clocks, sdc              pass: 16 and 21 items                                         5,978 s
constrained, exceptions  pass: 19 and 3 items                                          5,978 s
placement, grid, macros  pass: 4, 7 and 19 items                                       up to 1,561 s
routing                  pass: 6 of 6 items, no rule violation, open or short          2,592 s
antenna                  not applicable: the kit has no antenna rules
equiv                    pass: 6 of 6 items                                            454 s
gatesim                  pass: 24 of 24 items                                          2,580 s
power                    pass: 210.4 mW on the workload at TT, 152.4 of it in the      3,069 s
                         SRAMs (estimates)
ir                       pass: 2.19% on VDD, 2.22% on VSS, 15.6 mV (estimates)         3,669 s
drc                      pass: no marker of a rule that stock blocks keep, on 304 of         1,992 s
                         the die's 1,519 windows
lvs                      pass: 7 of 7 items                                            429 s
rtl                      open: 4 of 6 items pass (below)                               3,893 s
=======================  ============================================================  =============

Slack in the sign-off command's timing, every figure an estimate since the
SRAMs have typical views only:

=======  ===========  ===========  ===========
Mode     Corner       Setup        Hold
=======  ===========  ===========  ===========
func     SS           +7.4 ps      +27.4 ps
func     TT           +119.8 ps    +20.3 ps
func     FF           +173.5 ps    +8.1 ps
shift    SS           +153.9 ps    +27.4 ps
shift    TT           +403.5 ps    +20.3 ps
shift    FF           +539.3 ps    +8.1 ps
=======  ===========  ===========  ===========

The clock, SDC, constraint and exception checks had no result on the layout
of run 026, whose two attempts did not reach the end of their one-thread
audits. Here both audits ended, the functional one at SS in about half an
hour, and all four checks pass.

The ``rtl`` check gives the result of run 030 on the new layout: it leaves
the row_store bit of the scheduler's unit registers and
``buffer.passes.window_cell[3]`` unpaired and fails the same 30 readers of
them, and leaves 3 SRAM inputs undecided (24 in run 030). Neither the
scheduler nor the pass engine's cell pipeline changed in this RTL. The row
of ``signoff/pending`` stays a 'tool:' row, and ``make equiv-synth`` stands
in. It proves the new synthesized netlist equal to the RTL, ending with
the verdict equivalent (exit 0).

The project's own checks on the final layout:

.. code-block:: text

   PASS: SLVT share 16.86% (42280 of 250757 cells), limit 35.0%
   PASS: hold buffers 2261.72 um2 of 36827.48 um2 of standard cells, 6.14%, limit under 10.0%
   PASS: every chain shifts 128 bits from scan_in to scan_out
   PASS: no control output unknown after reset
   PASS: idle 4.192 mW is 7.30% of the workload's 57.437 mW, limit 15.0%
   PASS: every item (floorplan check)

Not run on this layout: the idle check with random data on the streams
(two attempts were stopped to leave memory to other checks), the
``record`` check, which needs a whole run, and any whole run of the command,
which does not fit this machine's memory. The design is therefore not
signed off.
