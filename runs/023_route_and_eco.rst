Runs 023 and 024: detailed route and ECO stage of the revised buffer
====================================================================

Run 023 routed the global route of run 021 in detail and ran the ECO stage
and the final views as they stood. Run 024 ran the ECO stage again on the
same routed database with two fixes for the ends that run 023 left.

Run 023
-------

Detailed routing took 5.3 minutes on six threads and ended with no
violation. The extracted wires read setup at SS 8.8 ps better than the
global routes, and hold at FF missed on 994 functional ends and then on 26
shift ends, which the route stage padded with 968 and 28 hold buffers.

.. code-block:: text

   route: routed: routed_setup_wns_slow_ps -37.1
   route: worst functional hold -10.4 ps on the extracted wires
   route: worst hold in both modes -35.8 ps on the extracted wires
   route: hold_wns_fast_ps 1.2
   route: router_violations 0
   eco: after: setup_wns_slow_ps -31.3
   eco: after: setup_tns_slow_ps -1410.8

The ECO stage's setup repair stopped after resizing six cells, because the
tool judged that further steps cost more area than their gain was worth at
its default price of area for period. Of the 195 ends that missed, 183 were
the distance sums of the luma filter's first stage and the chroma filters'
large-filter stage, between -20 and -22 ps, through about twenty full adders.
The two worst were the enables of ``boundary_strength.input_gate`` and
``skid_gate`` from ``cdat_valid``, at -31.3 and -27.8 ps, and two more gates'
scan enables missed by 12.3 and 5.4 ps. Each of these four gates is a DC
size that the tree builder chose near the root. The writes of ``luma_above``
met, at +11.2 ps for the worst bit of ``luma_above_2``, since the global route
stage now brings the SRAM clocks back to 25 ps ahead of their drivers.

Run 024
-------

The ECO stage now gives each clock gate whose enable misses setup the plain
``ICGx4`` size, whose enable needs 58 ps of setup where the DC sizes need
107, and repairs setup with a higher price of area for period and with the
ends in reach closed as well. Both settings are tool options, kept with the
tool's other options.

.. code-block:: text

   eco: boundary_strength.input_gate.gate ICGx6p67DC_ASAP7_75t_R to ICGx4, enable slack -31.4 ps
   eco: boundary_strength.skid_gate.gate ICGx8DC_ASAP7_75t_R to ICGx4, enable slack -27.9 ps
   eco: buffer.passes.gate.gate ICGx8DC_ASAP7_75t_R to ICGx4, enable slack -12.3 ps
   eco: buffer.passes.luma_filter.stage1_gate.gate ICGx8DC_ASAP7_75t_R to ICGx4, enable slack -5.4 ps
   eco: after: setup_wns_slow_ps -1.1
   eco: after: setup_tns_slow_ps -6.9
   eco: after: hold_wns_fast_ps -1.0
   eco: router_violations 0

======================================  ================  ================
Router's timing on extracted wires      Run 023           Run 024
======================================  ================  ================
Setup WNS, SS, func                     -31.3 ps          -1.1 ps
Setup TNS, SS, func                     -1,410.8 ps       -6.9 ps
Hold WNS, FF, func and shift            +1.2 ps           -1.0 ps
Hold TNS, FF                            0                 -1.3 ps
Router violations                       0                 0
Cells                                   244,514           244,610
Cell area                               36,138 um2        36,146 um2
``clk`` arrival, SS (early to late)     273.1 to 407.2    273.1 to 411.9
``clk`` arrival, FF (early to late)     185.5 to 276.1    185.5 to 277.9
======================================  ================  ================

Checks on the final layout of run 024
-------------------------------------

The sign-off command's slack and electrical checks ran on the final layout,
with four jobs, in about 89 minutes. Its clocks, sdc and constrained checks
had not finished when this record was written.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002991 ns (at least 0), 4 of 85245 endpoints miss
         fail hold/shift/FF: -0.002991 ns (at least 0), 4 of 85263 endpoints miss

Its reports give:

.. code-block:: text

   func/SS setup   worst +0.0016 ns, none of 86,482 ends missed, 5 under 5 ps
   func/FF hold    worst -0.0030 ns, 4 of 85,245 ends missed, 104 under 5 ps
   shift/SS        setup +0.2079 ns, hold +0.0085 ns
   shift/TT        setup +0.4407 ns, hold +0.0030 ns
   func/SS, FF     no slew, capacitance, fanout, pulse width or skew fault

The four hold ends are registers of the luma filter's second stage and its
output, one full adder apart, clocked from two gated branches whose
arrivals at FF differ by 51 ps (0.2138 ns at the launching register against
0.2647 ns at the capturing one). The router's timing had put them at -1.0
to +3 ps.

===================================  ===============  =====================
Project check                        Limit            Result
===================================  ===============  =====================
``clk`` skew, SS                     80 ps            99.4 ps, missed
``clk`` insertion delay, SS          350 ps           411.9 ps, missed
``clk`` skew, FF                     80 ps            66.3 ps
``clk`` insertion delay, FF          350 ps           277.8 ps
Hold buffers                         under 10%        4.27% (19,140)
SLVT share                           35% of cells     19.35%
Floorplan and scan rules             plan             every item passes
Equivalence, placed netlist          proved           equivalent
===================================  ===============  =====================

At SS the registers arrive between 345.6 and 411.9 ps, 66.3 ps apart, and
the SRAM clock pins between 312.4 and 381.3 ps. The skew limit is missed
through the SRAMs: ``chroma_above_3`` arrives 58.6 ps before the mean
register and ``work_b_0`` and ``work_b_2`` about 42 ps before it, because
the extracted wires made their chains 20 to 36 ps faster than the global
routes on which they were set. The insertion delay is missed by the register
tree itself, as in run 020.

Not run on this layout: the sign-off command's other checks (among them
IR drop, DRC, LVS, the benches and crossings), the idle power check, the
scan shift simulation and the four-state run. The placed netlist was proved
equal to the RTL with ``scan_en`` held at 0. All timing and clock figures
rest on the SRAMs' typical-only views and are estimates.

Next
----

Two changes to the ECO stage follow from these checks and were written but
not run: a hold margin of 15 ps instead of 10 for every end (25 ps at the
SRAM inputs as before), and buffers in front of each SRAM clock pin that
the extraction puts more than 70 ps before the latest register. Closing the
insertion delay needs a different tree: an own trunk of few, wide levels to
the clock gate copies, which run 020's nine-level H-tree was not.
