Run 007: first whole sign-off run
=================================

The sign-off command ran every check on the layout of run 006 (commit
fa3f93f, with the shift constraints and the sign-off configuration of commit
4ae0c1c) in 77 minutes on 8 cores. It ended SIGNOFF FAIL: 22 checks passed,
7 failed, and 5 had nothing to judge. The layout itself is clean: placement,
routing, DRC, LVS, the power grid and the macros all pass.

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002844 ns, buffer.output_stage.span_mark[1]/QN to
              boundary_strength.shift_reg[13][25]/SI; 6 of 41353 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.7251 % (at most 3), 26.1 mV at buffer.work_b_2.ram
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  crossings    7 of 8 items passed
         fail reset/rst_n: rst_n reaches boundary_strength.capture_gate.gate.ENA ...
   ERROR rtl          read_slang: yosys exited with -9
   FAIL  goals        fail bench_ctu_cycles: 8823 (at most 4000)
   ERROR record       runs/signoff.csv has no row for keelson_ilf

==========================  ================================================
Figure                      Value
==========================  ================================================
Setup slack at SS, func     +20.9 ps (est.)
Hold slack at FF            -2.8 ps (est.), 6 endpoints, scan inputs
Clock latency, registers    271 ps at SS; skew 42.4 ps over registers only
Clock slew at registers     47.4 ps at the typical corner (limit 60)
Port skew                   21.5 ps
Power on the workload       172.0 mW, of which 152.6 mW in the SRAMs (est.)
Static IR drop              3.73% (26.1 mV)
Coverage                    99.5% of lines, 98.6% of branches
Mutants                     25 of 30 over all modules, 20 of 20 in control
Utilization after routing   57.4%, 122,228 placed cells, 17,341 um2
==========================  ================================================

The rtl check was killed by the kernel for memory while other runs shared
the machine, so it gave no verdict. Repeated alone on the same layout (run
008), it passed 7 of 7 items in 41 minutes; 1,667 of 60,344 compare points
rest on 20,000 random cycles rather than a proof.

The hold miss is 2.8 ps on six scan-input paths at FF, which the flow's own
timing put at -0.8 ps. Padding those ends is what the ECO stage is for; it
has not been run on this layout.

The IR drop peaks at the south-east working-buffer SRAMs, furthest from the
M9 straps that the grid is fed from. Denser M8 and M9 straps over that end,
or a feed nearer to it, are the fix to try.

The reset crossing fails because the search follows rst_n through the reset
synchronizer's test-mode bypass, an AO32 gate whose first term test_mode =
0 disables. Case analysis holds test_mode at 0 in this mode. The bypass
needs a form that the search reads as constant, for example a kit
multiplexer cell in the wrapper.

Five mutants survived: a stuck address bit of coding_above_0 that no picture
under 1,024 samples wide reaches, a virtual-boundary comparison at a distance
that the interface never allows, a reset of the luma filter's valid bit, one
constant bit of a synchronizer's stage index and one term of a margin-copy
busy flag. The bench's wide run has since grown to 2,368 samples, which
catches the first: run 008 caught 26 of 30 (86.7%) and 20 of 20.

The project's own checks on the same layout, run after it: skew over flops
and macro clock pins 67.4 ps at SS and 48.5 ps at FF, insertion 319.1 ps and
213.9 ps, SLVT 12.53% of placed cells, hold buffers 7.65% of cell area, all
within their limits. The flow's own skew report of 102.7 ps mixes early and
late derates, so the project's check replaces it. The ECO stage was not
run.
