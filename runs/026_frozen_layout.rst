Run 026: layout of the frozen RTL
=================================

Run 025 stopped the frozen RTL (commit 0671532) at the gate before detailed
routing, with the enables of the boundary-strength unit's clock gates and
their copies missing by up to 50.4 ps. Those gates are of the larger sizes
that the tree builder picks, whose enable needs 107 ps of setup against
58 ps for the plain ``ICGx4``. Run 024 had given them the plain size in the
ECO stage, too late for the gate. The global route stage now gives the
plain size to every such gate whose enable misses on the global routes,
before its repair:

.. code-block:: text

   global route: boundary_strength.input_gate.gate ICGx6p67DC_ASAP7_75t_R to ICGx4, enable slack -64.3 ps
   global route: boundary_strength.skid_gate.gate ICGx8DC_ASAP7_75t_R to ICGx4, enable slack -72.2 ps
   global route: clone_1_boundary_strength_skid_gate_gate ICGx5p33DC_ASAP7_75t_R to ICGx4, enable slack -79.5 ps
   global route: repaired: setup_wns_slow_ps -15.1
   global route: repaired: hold_wns_fast_ps 5.3
   global route: done, ready for detailed routing

Ten gates changed size. The ECO stage also took the round that run 024 left
untried: it pads hold to 15 ps in the router's timing (25 ps at the SRAM
inputs), because sign-off read four ends between two gated branches up to
4 ps worse than the router in run 024, and it puts one to three buffers in
front of each SRAM clock pin that the extracted wires place more than 70 ps
before the latest register, since the SRAM chains set on the global routes
came out 20 to 36 ps faster once extracted. Thirteen of the twenty SRAMs
took such buffers.

.. code-block:: text

   route: routed: routed_setup_wns_slow_ps -36.0
   route: router_violations 0
   eco: buffer.chroma_above_0.ram clock at 271.7 ps, 306.9 ps wanted, 3 buffers in front
   eco: after: setup_wns_slow_ps -0.2
   eco: after: setup_tns_slow_ps -0.3
   eco: after: hold_wns_fast_ps 14.2
   eco: router_violations 0

======================================  ===============  ===============
Router's timing on extracted wires      Run 024          This run
======================================  ===============  ===============
Commit                                  a307c6f          0671532
Setup WNS, SS, func                     -1.1 ps          -0.2 ps
Setup TNS, SS, func                     -6.9 ps          -0.3 ps
Hold WNS, FF, func and shift            -1.0 ps          +14.2 ps
Setup WNS, SS, shift                    not recorded     +197.9 ps
Router violations                       0                0
Cells                                   244,610          271,479
Cell area                               36,146 um2       38,411 um2
``clk`` arrival at SS, early to late    273.1 to 411.9   262.6 to 376.9
``clk`` arrival at FF, early to late    185.5 to 277.9   174.3 to 257.7
======================================  ===============  ===============

The project's own checks on the final layout:

.. code-block:: text

   FIGURE clock_skew_clk_SS_ps 68.9
   FIGURE clock_insertion_clk_SS_ps 376.8
   clock clk: insertion delay 376.8 ps over the limit of 350.0 ps
   FIGURE clock_skew_clk_FF_ps 54.7
   FIGURE clock_insertion_clk_FF_ps 257.7
   PASS: hold buffers 3592.31 um2 of 38411.21 um2 of standard cells, 9.35%, limit under 10.0%
   PASS: SLVT share 23.04% (62560 of 271479 cells), limit 35.0%

The hold buffers are close to their limit, at 9.35% of the cell area
against 4.27% in run 024.

The delay buffers in front of the early SRAM clock pins bring the skew at SS
from 99.4 ps in run 024 to 68.9 ps, within the 80 ps limit. The insertion
delay at SS, 376.8 ps, still misses 350 ps. It is set by the register tree
itself, and no tree setting of run 020 brought it under 400 ps on the global
routes.

Not run on this layout: the sign-off command (its slack check took 89
minutes on run 024), the gate-level bench runs, the hand-off views and
IR drop. The idle power check was started and stopped unfinished, to leave
the machine to the landing checks.

The scan shift simulation of the final netlist passed:

.. code-block:: text

   scan: chain 15, 77 flops, inverting, 128 bits checked, 0 wrong
   PASS: every chain shifts 128 bits from scan_in to scan_out

It first failed to build, because the tree now uses nine clock-gate sizes
besides ``ICGx1`` and the simulation had a model of ``ICGx1`` alone. Models
of every size were added.
