Run 009: setup repair at placement
==================================

Run 006 placed the design at -100.6 ps of setup slack at SS, twice the
allowed -50 ps, because the placement stage repaired only slew, load and
fan-out. Its worst paths run from the luma operand registers of the pass
engine into the first stage of a luma line, through the sums of the long
filter's distance, about 28 cells deep and mostly LVT full adders:

.. code-block:: text

   Startpoint: buffer.passes.operation_p[17]$_DFF_P_
   Endpoint: buffer.passes.luma_filter.segment[0].line[0].filter.stage1_distance_p[21]$_DFF_P_
    133.40  133.40 ^ buffer.passes.operation_p[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     88.00  221.39 ^ rebuffer12863/Y (BUFx2_ASAP7_75t_L)
     ...
     32.21 1046.28 v _167629_/Y (XOR2x1_ASAP7_75t_L)
           -100.65   slack (VIOLATED)

The stage after the tree repaired these paths in run 006, so the RTL was
left as it is. The placement stage now repairs setup twice, on the placed
wires and then on the global routes, which read the same paths about 40 ps
slower than the placement's estimate. Both repairs size cells and swap
thresholds. They add no pipeline stage and do not change the function.

The first repair alone was tried on the netlist of run 006 and then on the
netlist of the new reset synchronizer (commit ba9d151), whose synthesis
estimate was 52 ps worse. The second repair was added after the second
trial. All figures are at SS, after the placement stage's global route.

==================================  ===========  ==========  ===========  =====
Placement stage                     Setup WNS    Setup TNS   Cell area    SLVT
==================================  ===========  ==========  ===========  =====
Run 006, no setup repair            -100.6 ps    -10,418 ps  15,523 um2   6.6%
Run 006 netlist, first repair       -12.7 ps     -20 ps      15,597 um2   7.9%
Commit ba9d151, first repair        -62.3 ps     -1,580 ps   15,446 um2   8.5%
Commit ba9d151, both repairs        -19.0 ps     -67 ps      15,537 um2   12.4%
==================================  ===========  ==========  ===========  =====

The last row is the placement of run 010. Global routing reported no
overflow in any trial. The tightest spot is 121% of what detailed routing
can fill, and 4.0% of the die is above 100%. The figures rest on the SRAMs'
typical-only views and are estimates.

The luma line's first stage stays the deepest logic in the design. A future
change of its pipeline would remove the need for threshold swaps there.
