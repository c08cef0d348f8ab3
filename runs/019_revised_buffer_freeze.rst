Run 019: revised working buffer, merged and frozen
==================================================

The development branch of run 018 did not survive the move to a new build
machine, so its RTL was written again from the specification and the
planning model, this time on the main line. The buffer's engines follow the
specification's module split: the pass engine ``ilf_buf_pass``, the packing
stage ``ilf_buf_pack``, the above-row ports ``ilf_buf_above``, the output
stage ``ilf_buf_sao``, the input ``ilf_buf_input``, the scheduler
``ilf_edge_scheduler`` and ``ilf_ctu_buffer``, which holds the SRAMs and the
working buffer's arbitration. ``ilf_buf_copy`` is gone. The filters, SAO
arithmetic, boundary strength and control are unchanged. The RTL is frozen
at commit 0671532.

Bench
-----

The twelve runs of the top-level testbench pass on the frozen RTL, and so do
``random`` and ``stalls`` at seeds 3 to 8, several pictures one CTU wide and
28 runs of seven picture sizes between 64x264 and 448x320 under random and
stall traffic. The workload run gives:

.. code-block:: text

   FIGURE ctu_cycles 3680
   workload: longest CTU period 3971 cycles, CTU 8

=========================  ===================  ====================
Figure                     Run 016 (ba9d151)    This run (0671532)
=========================  ===================  ====================
``ctu_cycles``, 384x384    8,884                3,680
Longest CTU period         9,261                3,971
Synthesized cells          88,104 (run 010)     187,715
Cell area                  13,130 um2           28,302 um2
Flops                      18,766               40,765
=========================  ===================  ====================

Three faults were found while the engines were put together, each fixed at
its cause:

- The packing stage, last in the specification's order of the free cycles,
  waited 20 cycles for a row-store word in a picture one CTU wide while the
  next word for the same register was due, and its assertion fired. It now
  comes first after the pass engine (review finding W16).
- The first integrated RTL gave 3,953 cycles a CTU and 4,201 at the longest.
  A probe of the stage times against the planning model showed the output
  stage setting the period: the last line of every tile row waited until the
  whole next tile row was read and placed, and during the luma passes those
  reads get few free cycles. The last line now leaves beat by beat as the
  next tile row is placed past each beat, and each stage hands over in the
  cycle a unit ends. That gave 3,712 and then 3,680.
- The strengthened ``edges`` run added a picture 64 samples wide. Its chroma
  rows 62 and 63 came out wrong: unit (0,1) of a CTU one unit wide rewrote
  the above-row words while the output stage of unit (0,0) still had to read
  them. A probe of the above-row ports showed the gather write of word 0 at
  cycle 34125 and the output stage's read at 34140. Such a unit now waits for
  those reads (review finding W17), and in 24 of 28 runs of other pictures
  one unit wide that failed before, none fails now.

Unit benches check the pass engine's walks access by access against the
planning model, the packing stage and the gather registers against the
words that the planning model places, the output stage against the
reference model's SAO on behavioural memories with random grants and sink
stalls, and the scheduler's unit order, stage starts and store choices
against the planning model. Each has a broken mode that must fail. The
four-state reset simulation passes.

Synthesis and placement
-----------------------

.. code-block:: text

   cells 187715
   cell_area_um2 28302.3
   floorplan: macros 48073.9 um2, cells 28302.3 um2, core 144106.0 um2
   floorplan: core 479.52 x 300.24 um, die 483.84 x 304.56 um
   setup_wns_ps -6.2
   setup_tns_ps -17.6
   hold_wns_ps 20.3
   cells 224094

The size is above the specification's planned 176,000 cells. The output
stage (34,852 cells, 11,504 flops), the luma filter array (40,851) and the
above-row ports (23,250) hold most of it (specification, Luma lines per
cycle). The placed design is within 5% of the period at SS.

The placed netlist, with its scan chains, was proved equal to the RTL.

Coverage and mutants
--------------------

The sign-off command's function checks on the frozen RTL, with the
strengthened bench:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   lines_percent 99.71, branches_percent 99.45
   mutants_percent 90.0, control_mutants_percent 85.0

The bench now checks the APB access and interrupt timing against bounds
that the interface document states, reaches every beta and tc table entry
at its decision threshold in a third ``edges`` picture, places virtual
boundaries at every legal distance, and resets the core at twelve points in
flight. With these, the beta-table bit and the one-stage synchronizer of
run 018 are caught. Six mutants survive:

- ``ilf_sao.sv:161``, ``column_split_by[11]`` stuck at 0. It compares a
  virtual boundary at distance 2 from a beat's first sample, and legal
  boundary positions, multiples of 8, give only distances 0, 1, 4, 5 and 8.
  No legal input reaches it.
- ``ilf_luma_filter.sv:29``, the reset of ``out_valid`` lost. The pass engine
  merges a filter result only while it runs, and the same reset stops it,
  so the mutant changes no output on this RTL. It stayed undecided in the
  command's proof.
- ``ilf_ctu_buffer.sv:321``, ``sao_unit.uy`` stuck at 0 in the test for
  unit (0,0) of a CTU one unit wide. Only the ``edges`` run's 64-wide
  picture reaches the hold. Read from the RTL, the stuck bit adds holds
  that cost cycles but change no sample.
- Control mutants in ``ilf_edge_scheduler.sv:316`` (``pass_running`` stuck
  at 1), ``ilf_buf_sao.sv:881`` (a placement compare of the next line stuck
  at 1) and ``ilf_buf_sao.sv:956`` (``output_starving`` stuck at 0). Read
  from the RTL, they move when work starts or how many empty cells the
  passes insert, not what leaves the block.

The last four need tests that check cycle counts or internal timing at the
ports, which the bench does not do yet. They are open.

Not run on this RTL: the gate-level bench runs, the idle power check and
the scan shift simulation, which need its final layout.
