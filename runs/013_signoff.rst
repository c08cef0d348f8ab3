Run 013: whole sign-off run on run 012
======================================

The sign-off command ran every check on the layout of run 012 (commit
be6ca8b) with ``--record`` and four cores, in 146 minutes. It ended SIGNOFF
OPEN: 27 checks passed, the goals check is open on the CTU period, which
``signoff/pending`` lists, and six checks had nothing to judge. The run
wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  crossings    8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 247 of the die's 1232 windows; --seed draws others
         note: 127101 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1659 of 60344 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   OPEN  goals        0 of 1 items passed
         fail bench_ctu_cycles: 8823 (at most 4000) [open: ...]
   SIGNOFF OPEN keelson_ilf (not signed off): 27 passed; open: goals

=================================  ===============================  ==========
Figure                             Run 007                          Run 013
=================================  ===============================  ==========
Setup slack, SS, func              +20.9 ps                         +38.6 ps
Hold slack, FF, func and shift     -2.8 ps                          +7.6 ps
Static IR drop, VDD                3.73% (26.1 mV)                  2.31% (16.2 mV)
Static IR drop, VSS                3.61%                            2.16%
Reset crossing                     fail                             pass
Clock latency, registers, SS       271 ps                           267 ps
Clock skew, registers              42.4 ps                          45.4 ps
Clock slew at registers, TT        47.4 ps                          45.0 ps
Port skew                          21.5 ps                          21.1 ps
Power on the workload              172.0 mW                         172.0 mW
Placed cells                       122,228                          113,727
Cell area                          17,341 um2                       16,702 um2
Coverage, lines and branches       99.5%, 98.6%                     99.5%, 98.7%
Mutants, all and control           25 of 30, 20 of 20               26 of 30, 20 of 20
=================================  ===============================  ==========

Every timing, clock and power figure rests on the SRAMs' typical-only views
and is an estimate. Of the 172.0 mW, 152.5 mW is the SRAMs' stated power.

The project's own target checks on the same layout: ``clk`` skew 63.1 ps at
SS and 54.3 ps at FF over flops and SRAM clock pins, insertion 310.9 ps and
212.4 ps, SLVT 16.85% of cells, hold buffers 5.39% of the cell area, idle
power 11.26% of the workload's standard-cell power (2.18 of 19.35 mW, with
the stream inputs held in the idle window), every scan chain shifting 128
bits end to end, the floorplan and scan rules, and the four-state reset run.

What was not checked or is weak
-------------------------------

The DRC deck ran on a sample of 247 of 1,232 windows, which the command
draws. The other windows were not checked in this run. The LVS check traced
metal and vias to the cells' pins, because the kit has no LVS deck, and the
SRAMs are black boxes with no layout. Four mutants survived:

- ``rtl/ilf_sao.sv:161``, a column-split bit stuck at 0, which no picture of
  the bench reaches;
- ``rtl/ilf_reset_sync.sv:30``, ``test_mode`` stuck at 0 at the reset
  bypass's inverter, which only test mode exercises, and no bench run
  drives ``test_mode``;
- ``rtl/ilf_sync.sv:21``, a constant bit inverted in the synchronizer's
  last stage;
- ``rtl/ilf_buf_pass.sv:257``, a position bit inverted while the pass
  engine is not generating.

They need better tests. The second changes only when the core leaves a
reset in test mode: the bypass then keeps the reset for the two cycles of
the synchronizer after ``rst_n`` rises. A core reset clears
``CONTROL.ENABLE``, so no port shows those two cycles before an APB write
can enable the core again. Catching it needs a test-mode run that observes
the reset inside the block, which the top-level bench cannot do. The unit
bench ``reset_sync_tb``, added after this run, drives the synchronizer in
both modes. On a copy of ``ilf_reset_sync`` with this mutant it fails
("test mode, just after release: reset_out is 1, expected 0"). The sign-off
command's mutant check runs only the top-level bench, so its count of 26 of
30 stays. The run was made while other jobs shared the
machine, which slowed the DRC windows and the mutants.
