Run 025: frozen RTL to global route
===================================

The frozen RTL of run 019 (commit 0671532) went through synthesis,
placement, the clock tree and global route with the flow settings of runs
021 to 024, which had closed setup on commit a307c6f. The gate before
detailed routing stopped it:

.. code-block:: text

   global route: repaired: setup_wns_slow_ps -50.4
   global route: repaired: setup_tns_slow_ps -6566.2
   global route: repaired: hold_wns_fast_ps 3.6
   global route: overflow_markers 0
   Error: global_route.tcl, 85 global route: not ready for detailed routing: setup misses by 50.4 ps at the slow corner

The worst ends are the enables of the boundary-strength unit's input clock
gate and its copies, from the port ``cdat_valid``, whose input delay is
550 ps:

.. code-block:: text

   cdat_valid  clone_1_boundary_strength_input_gate_gate  -50.37
   cdat_valid  boundary_strength.input_gate.gate          -49.97
   cdat_valid  clone_2_boundary_strength_input_gate_gate  -49.70
   luma filter decision to line output register          -45.83
   chroma filter stage 1 to large-filter step             -40.72

The same ends read -45.9 ps on commit a307c6f (run 021), where the ECO
stage's plain ``ICGx4`` size took them to met (run 024). Here they miss the
gate by 0.4 ps. The clock arrivals at SS span 278.3 to 422.5 ps on the global
routes, against 273.1 to 411.9 ps in run 024, so the insertion and skew
misses of run 024 stand here too.

=====================================  ===============  ===============
Figure                                 Run 021          This run
=====================================  ===============  ===============
Commit                                 a307c6f          0671532
Setup WNS at SS after repair           -45.9 ps         -50.4 ps
Setup TNS at SS after repair           -3,262 ps        -6,566 ps
Hold WNS at FF after repair            +1.7 ps          +3.6 ps
Overflow                               0                0
Cells                                  not recorded     263,397
=====================================  ===============  ===============

Detailed routing, the ECO stage, the final views and the sign-off checks
were not run on the frozen RTL. The clock gates' enables from the coding
port need their own fix ahead of the ECO stage: a plain gate size from the
tree onward, or a gate placed at the west edge beside the port.
