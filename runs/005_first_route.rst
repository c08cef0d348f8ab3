Run 005: first pass to GDS
==========================

The clock tree, routing and finishing stages ran for the first time, on the
placed design of run 003. The purpose was to see where closure work lies, so
the RTL was left as it was at run 003.

=====================================  ====================  ====================
Figure                                 After the clock tree   After routing
=====================================  ====================  ====================
Setup WNS at SS, before repair         -173.7 ps              n/a
Setup WNS at SS, after repair          -0.4 ps                +26.2 ps
Hold WNS at SS / FF                    +26.0 / +12.8 ps       +25.9 / +7.2 ps
Clock spread at SS / FF                n/a                    165.6 / 98.1 ps
Latest clock arrival at SS             n/a                    351.8 ps
Router markers                         n/a                    0
Cells, standard-cell area              109,774, 15,922 um2    111,732, 16,291 um2
=====================================  ====================  ====================

Repair after the tree closed the setup miss that placement left, so the
filters' depth is not what limits the clock once the tree is built. The
clock spread of 165.6 ps at SS is twice the 80 ps target, and the latest
arrival of 351.8 ps is just over the 350 ps cap. The SRAM clock pins arrive
first (225 ps at SS), the flops of the boundary-strength unit last (342 ps).

Nothing was signed off on this layout, because its RTL was older than every
committed version. Run 006 repeated the flow on committed RTL.
