Run 006: synthesis to GDS on committed RTL
==========================================

The whole flow ran from a clean checkout of commit fa3f93f, which holds the
shortened filter paths, the gearbox fix and the fixed APB crossing, in about
12 minutes on 8 threads.

====================================  =============================================
Stage                                 Result
====================================  =============================================
Synthesis                             88,699 cells, 13,175 um2, 18,840 flops,
                                      SLVT 8.3%, estimate -231.6 ps
Floorplan                             core 427.68 x 267.84 um (1.597:1), die
                                      432.0 x 272.16 um, starting utilization
                                      53.05%, 18,754 scan flops, 12 synchronizer
                                      stages kept off the chains
Placement                             setup -100.6 ps, TNS -10,418.5 ps, hold
                                      +34.1 ps, 102,327 cells, 15,523 um2,
                                      SLVT 6.6%, no overflow
Clock tree and repair                 setup -134.8 ps before repair, +8.0 ps after;
                                      hold +20.5 ps
Routing                               setup +7.3 ps at SS, hold +12.7 ps at SS and
                                      -0.8 ps at FF, 0 router markers
Clock at SS / FF                      arrivals 216.4 to 319.1 ps / 143.5 to
                                      213.9 ps, spread 102.7 / 70.5 ps
Final                                 122,228 cells, 17,341 um2
====================================  =============================================

Placement misses the target of -50 ps by 50 ps. The post-tree repair
closes setup at SS, so the placed figure was accepted for this pass. The
clock spread at SS is 22.7 ps over the 80 ps target, and the latest arrival
is 319.1 ps, inside the 350 ps cap.

The flow's own timing of shift mode showed -3,546.6 ps of setup on one path:
rst_n reaches the APB side's synchronizer of the core reset through the
test-mode bypass, and the crossing bound of 1 ns applied to it. The shift
constraints now bound that input by one shift period. This layout was made
with the old shift constraints, and run 007 judged it with the new ones.
