Run 021: scan enable on pclk, clock gate copies and SRAM clocks on the global routes
====================================================================================

Run 020 stopped at the gate before detailed routing on three causes. This
run took one fix for each into the flow and ran it from synthesis to the
global route.

Changes
-------

- Functional constraints, in the branch that the layout flow reads with
  ``scan_en`` free: ``scan_en`` gets a second input delay on ``pclk`` at 40%
  of its period, and its ``clk`` timing into the ``pclk`` domain is cut, as
  is its ``pclk`` timing into the ``clk`` domain. ``scan_en`` changes only
  while both clocks shift at 100 MHz, so it is no crossing, and the crossing
  bound had held its whole buffer tree to one core period. The branch is
  not read by the sign-off command, whose modes hold ``scan_en`` constant.
  Synthesis reads the same file, so every stage ran again.
- The tree stage frees the RVT clock gate cells for the tree builder alone
  and lets it copy gates (an option kept in ``tools/``).
- The global route stage brings each SRAM clock chain back to 25 ps ahead of
  the registers that drive the SRAM, as the global routes time them, before
  its repair. It takes up the chains that the tree stage built.
- The route and ECO stages use six threads instead of eight.

Results
-------

.. code-block:: text

   synth: cells 186644, cell_area_um2 28146.0, slvt_cells 16693 8.9%
   place: setup_wns_ps -17.1, setup_tns_ps -376.5, hold_wns_ps 18.5, cells 222150
   check pass utilization: starting 52.94% (aim 53.0% +- 1), placed with taps and buffers 57.32%
   cts: 245 copies of clock gates made by the tree
   global route: sram clocks: sram_setup_wns_slow_ps -110.9
   global route: repaired: setup_wns_slow_ps -45.9
   global route: repaired: hold_wns_fast_ps 1.7
   global route: overflow_markers 0
   global route: done, ready for detailed routing

===============================  ===================  ===================
At global route, after repair    Run 020              Run 021
===============================  ===================  ===================
Setup WNS, SS                    -69.1 ps             -45.9 ps
Setup TNS, SS                    -1,240.6 ps          -3,262.1 ps
Hold WNS, FF                     +2.4 ps              +1.7 ps
Overflow                         0                    0
Cells                            257,102              243,177
Cell area                        36,825 um2           36,033 um2
``clk`` arrival, SS              303.4 to 443.7 ps    296.2 to 429.8 ps
``clk`` arrival, FF              193.8 to 294.7 ps    196.6 to 293.6 ps
Clock gates                      89                   334
Hold buffers                     not measured         3.96% of cell area
SLVT share                       not measured         19.38%
===============================  ===================  ===================

The arrivals are the earliest early and latest late arrival over register
and SRAM clock pins, with the 5% derates. The SRAM chains came within
25.8 ps of their targets in four rounds. The floorplan check passed on the
new placement. The placed netlist was not proved equal to the RTL again.

The scan enable paths to ``pclk`` are gone from the reports. The worst ends
are now the enables of two clock gates near the root, at -45.9 ps from
``cdat_valid`` and -27.1 ps from ``scan_en``, then luma and chroma filter
paths at -28 ps. The tree builder sized the copies up to ``ICGx8DC``, whose
enable needs 107 ps of setup, where the plain sizes need 58 ps. The gates
near the root also see the clock about 160 ps before the mean register
arrival from which the input budgets count.

Run 022: plain gate sizes only
------------------------------

Run 022 repeated the tree and global route stages with only ``ICGx1`` to
``ICGx4`` free for the tree builder. It made 415 copies, and the tree came
out later:

.. code-block:: text

   global route: sram clocks: sram_setup_wns_slow_ps -209.9
   global route: repaired: setup_wns_slow_ps -42.8
   global route: repaired: setup_tns_slow_ps -6138.6
   global route: clock_latest_slow_ps 488.7
   sram clock: routed round 3 built 10 chains, 71.7 ps from target at worst

The latest register arrived 59 ps later than in run 021, the SRAM chains
did not settle, and TNS doubled, so the change was taken back and detailed
routing went on from run 021's global route (run 023). That global route was
put back from a copy, since the stage runs gave the same results for the same
inputs in runs 020 and 021.
