Run 010: synthesis to GDS with the new reset bypass, grid and hold margin
========================================================================

The whole flow ran on commit 2a350d5 from synthesis to the GDS in about 12
minutes, with four threads up to global routing and eight in routing and the
ECO stage. Synthesis and the floorplan came from a build of the same inputs
a few minutes earlier. The commit changes four things after run 007:

- ``ilf_reset_sync`` builds its test-mode bypass from an AO22 and two
  inverters of the library, so that synthesis cannot add the consensus term
  through which the crossing check traced ``rst_n`` in run 007.
- Placement repairs setup on the placed wires and on the global routes
  (run 009).
- The M8 and M9 supply mesh has a pitch of 21.6 um instead of 43.2 um.
- Routing pads hold ends under 10 ps in both modes, and the ECO stage runs
  between routing and the final views.

Before the flow, the bypass was tried by hand on the final layout of run
006: its OA222 was replaced by an AO22 in a copy of the DEF, and the
crossing check of the sign-off command passed 8 of 8 items on it, where the
unchanged layout failed reset/rst_n. The flow's layout of this run passed
the same check on its own.

==============================  ===============================================
Stage                           Result
==============================  ===============================================
Synthesis                       88,104 cells, 13,130 um2, 18,840 flops, SLVT
                                9.9%, estimate -283.8 ps
Floorplan                       core 427.68 x 267.84 um, die 432.0 x 272.16
                                um, starting utilization 53.43%, 18,754 scan
                                flops, 12 synchronizer stages off the chains
Placement                       setup -19.0 ps, TNS -66.5 ps, hold +30.8 ps,
                                101,141 cells, no overflow
Clock tree and repair           setup +1.3 ps, hold +5.5 ps at FF
Global route and repair         setup +14.9 ps, hold +5.1 ps at FF, no
                                overflow, no antenna fault
Routing                         functional hold -2.5 ps before padding, and
                                after it setup +27.6 ps at SS, hold +10.1 ps
                                at FF in both modes, 0 router markers
ECO stage                       no end under its margins, no cell changed
Final                           113,400 cells, 16,676 um2
==============================  ===============================================

The project's own checks on the final layout:

==============================  ====================  =========================
Check                           Limit                 Result
==============================  ====================  =========================
``clk`` skew, flops and SRAMs   80 ps                 63.1 ps SS, 54.3 ps FF
``clk`` insertion delay         350 ps                310.9 ps SS, 212.4 ps FF
SLVT share                      35% of cells          16.90%
Hold buffers                    under 10% of area     5.25% (10,612 buffers)
Floorplan and scan rules        plan                  every item passes
Equivalence, placed netlist     proved                equivalent
==============================  ====================  =========================

All timing and clock figures rest on the SRAMs' typical-only views and are
estimates. The latest SRAM clock pin at SS arrives at 301.5 ps and the
earliest at 247.8 ps, against 272.0 to 310.9 ps over the flops.
