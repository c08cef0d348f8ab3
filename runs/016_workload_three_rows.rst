Run 016: workload on three CTU rows, stall run and mutants
==========================================================

The workload picture of the testbench was 512x256, so half of its CTUs
loaded the rows of the CTU row above and the other half stored them, and no
CTU did both. It is now 384x384, nine CTUs in three rows and three columns,
with every 4x4 edge coded except in CTUs 2 and 5, which keep large blocks so
that the long filters cross a CTU-row edge, and with SAO on in every CTU. The
middle row both loads and stores rows. The run also prints the longest
period between two CTU completions.

A new run, ``stalls`` at seed 2, drives the random test's two pictures with
independent stall patterns on ``rec_valid``, ``cdat_valid`` and
``flt_ready``: stalls of 1 to about 400 cycles and runs of 1 to 300 cycles,
checked against the model. It fails unless each stream sees both single-cycle
gaps and stalls of 10 cycles or more, and the three streams stall together.
The sign-off command runs at most twelve bench runs, so ``stalls`` takes the
place of ``random`` at seed 2, with the same pictures. The ``apb_reset`` run
now ends with a core reset in test mode and an APB write in the first
``pclk`` cycle after ``rst_n`` rises.

The sign-off command's bench, coverage and mutant checks ran on the RTL of
commit ba9d151 with the testbench of commit 86acc3e:

.. code-block:: text

   FIGURE ctu_cycles 8884
   workload: longest CTU period 9261 cycles, CTU 5
   PASS  bench        16 of 16 items passed
   coverage           99.53% of lines, 98.72% of branches
   mutants            27 of 30 caught, control 20 of 20

==========================  =====================  =====================
Figure                      512x256 (run 004)      384x384 (this run)
==========================  =====================  =====================
``ctu_cycles``              8,823                  8,884
Longest CTU period          not measured           9,261 (CTU 5)
Mutants caught              26 of 30 (run 013)     27 of 30
==========================  =====================  =====================

The mutant of the reset bypass in ``ilf_reset_sync`` is now caught by the
``apb_reset`` run at a 27 ns core clock: with it the write after the test-mode
reset completes with ``pslverr`` at 1. Three mutants survive:

- ``ilf_sync.sv:21`` gives the APB request synchronizer one stage instead of
  two. Accesses then take 6 to 14 ``pclk`` cycles at a 27 ns core clock
  instead of 10 to 17, and the interface bounds the latency only from below,
  so every outcome is legal. A test would need a stated crossing latency.
- ``ilf_buf_pass.sv:257`` flips a position bit only while the pass engine
  flushes, when nothing reads, writes or filters, and the next start resets
  the position. No test of the ports can see it.
- ``ilf_sao.sv:161`` marks a virtual boundary two columns into the SAO
  window. Windows start at luma columns 0 or 7 modulo 8, and the interface
  requires virtual boundaries at multiples of 8, so no legal configuration
  reaches it. A picture with a boundary at column 20, outside the interface,
  kills it.

The sign-off command's gate-level check then ran the twelve runs on the
synthesized netlist and the final netlist of run 012, from three random
starts and from all ones, in 11 minutes:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 681 s

The workload's power activity and the idle ratio, which rest on the workload
run, were not measured again.
