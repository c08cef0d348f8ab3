Run 003: first placement
========================

Run 003 took the netlist of run 001 (``LUMA_LINES`` = 4) through the
floorplan, the scan swap, global placement and a global route estimate, and
then ran the floorplan check and the equivalence check on the placed
netlist. It ran on 2026-12-20 and its stages took about three minutes
together. The clocks are ideal and the SRAMs have a typical view only, so
every timing figure here is an estimate.

Outline
-------

The core is sized as (macro area + cell area) / 0.53 from the 48,074 um2 of
the SRAMs and the 12,700 um2 of cells of run 001.

==========================  ===================================================
Figure                      Run 003
==========================  ===================================================
Core                        427.68 x 267.84 um, 1.597:1
Die                         432.0 x 272.16 um
Starting utilization        53.05%
South pin gap               60.1 um
Scan                        18,004 flops swapped, chains 0 to 14 of 1,195 or
                            1,196 flops on ``clk``, chain 15 of 76 on ``pclk``,
                            10 synchronizer stages left off
==========================  ===================================================

The floorplan check passed on every item: utilization, aspect ratio, macro
placement and orientation, keep-outs, taps, pin sides, layers and chains.

Results
-------

Lines from the run:

.. code-block:: text

   check pass aspect: core 427.68 x 267.84 um, 1.597:1
   setup_wns_ps -140.7
   setup_tns_ps -16370.6
   hold_wns_ps 24.2
   cells 99360
   cell_area_um2 14965.2
   slvt_share_pct 6.9

==========================  ======================  ======================
Figure                      Synthesis, run 001      Placement, run 003
==========================  ======================  ======================
Cells                       86,189                  99,360
Cell area                   12,700 um2              14,965 um2
SLVT share of cells         9.8%                    6.9%
Setup WNS (est.)            -302 ps                 -140.7 ps
Setup TNS (est.)            not recorded            -16,370.6 ps
Hold WNS (est.)             n/a                     +24.2 ps
Global route overflow       n/a                     0
==========================  ======================  ======================

The global route estimate used 17.3% of the routing resources. Its worst
cell was filled to 123%, and 3.5% of the die lay above 100%. The equivalence
check proved the placed netlist equal to the RTL, with ``scan_en`` held at
0 and every unknown value of the RTL taken as free, because the RTL has
sources of unknown values.

Failing paths and diagnosis
---------------------------

Setup fails by 140.7 ps. The worst paths lie inside the luma filter lines:

- ``stage1_reference_q`` to ``stage2_value_q``. The second stage of the long
  filter subtracts the reference from the middle value, multiplies the
  difference by the weight of each position, shifts and adds it back, and
  then selects among the long, strong and weak results.
- ``operation_attr`` to ``stage1_middle``. The filter lengths in the pass
  engine's operation register select the terms of the ten-term middle sum in
  the first stage.

The filters have exactly three stages. One more would move the write-back
of a tile to an even cycle, where the pass reads ("Keelson-ILF
specification", section Pipeline and the eight-cycle rule). These two paths
must therefore be shortened inside the three stages, by moving work between
them or by a shallower form of the arithmetic. A placement of an earlier
state of the RTL, while it was still changing, gave -62 ps with 88,924
cells. Which paths changed between the two was not recorded.

What follows
------------

The next step is to shorten the luma filter paths before the clock tree is
built. The path from ``core_reset/held`` to ``rec_ready`` that run 001 flagged is to be
checked against its 450 ps budget once clocks are propagated.

What failed or went unchecked
-----------------------------

Setup fails. No clock tree, detailed route, DRC, IR drop or parasitic
extraction was run, and the timing rests on ideal clocks and typical-only
SRAM models. The strip widths of the floorplan (15, 10 and 6 um) are not
yet confirmed by a route, and almost no logic lands in the south-west corner,
where the plan puts the input staging.

The flow's checks were each seen to fail on a bad input: a
misspelled port in the constraints, missing output delays and reset input
delays, a macro turned R180, overlapping, outside the core or off the macro
grid, unconnected supply pins, each item of the floorplan check, and an
equivalence check of a netlist with one AND2 changed to an OR2.

The functional constraints hold ``test_mode`` at 0, and ``scan_en`` at 0
unless the Tcl variable ``scan_inputs_free`` is set. The flow and synthesis
set it, and sign-off does not. In functional mode the scan ports have zero delay on their chain's
clock, a maximum delay of 1,000 ps and a false path for hold, and the
crossings between ``clk`` and ``pclk`` are bounded at 1,000 ps.
