Run 012: ECO stage with a larger SRAM hold margin
=================================================

Run 011 found four SRAM data inputs at -4.4 ps of hold at FF. Commit be6ca8b
raises the hold uncertainty on the 20 SRAM clock pins from 8 to 23 ps in the
ECO stage, for its hold repair alone, and repairs to a margin of 10 ps. In
the router's timing every SRAM input then has at least 25 ps of hold, 15 ps
more than the other ends. The stage ran on the routed database of run 010
and reran its own detailed route and the final views.

==========================  ===========  ============
Figure                      Run 010      Run 012
==========================  ===========  ============
SRAM ends padded            n/a          282
Cells                       113,400      113,727
Cell area                   16,676 um2   16,702 um2
Router violations           0            0
Router's hold at FF         +10.1 ps     +10.0 ps
Sign-off setup, worst       n/a          +38.6 ps
Sign-off hold, worst        -4.4 ps      +7.6 ps
==========================  ===========  ============

The sign-off figures of run 012 come from its slack check alone, run with
``--only slack`` (36 of 36 items passed, 24 minutes on two cores). They rest
on the SRAMs' typical-only views and are estimates. The whole run on this
layout is run 013.
