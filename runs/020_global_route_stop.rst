Run 020: global route stop of the revised buffer, and clock tree trials
=======================================================================

The flow of commit a307c6f placed the revised working buffer at +3.9 ps of
setup slack at SS, built the clock tree and then stopped at the gate before
detailed routing. This run repeated the global route stage on the same tree
and gave the same figures:

.. code-block:: text

   global route: routed: routed_setup_wns_slow_ps -125.8
   global route: routed: routed_hold_wns_fast_ps -31.8
   global route: repaired: setup_wns_slow_ps -69.1
   global route: clock_earliest_slow_ps 303.4
   global route: clock_latest_slow_ps 443.7
   Error: global_route.tcl, 73 global route: not ready for detailed routing: setup misses by 69.1 ps at the slow corner

Failing paths
-------------

The eight worst ends run from the input ``scan_en`` to the scan enables of
the APB bridge's ``pclk`` registers (``bridge.hold_wdata``, ``hold_addr``,
``req`` and the response gate). The layout flow leaves ``scan_en`` free with
an input delay of 400 ps on ``clk``, so the crossing bound of 1,000 ps from
``clk`` to ``pclk`` applied to it, counted from the mean ``clk`` arrival of
379 ps, through 15 inverters of the scan enable tree:

.. code-block:: text

   400.00  778.86 v input external delay
   ...
  1030.54   data arrival time
  1000.00 1000.00   max_delay
           -69.14   slack (VIOLATED)

In both modes of the sign-off command ``scan_en`` is a constant, so these
paths exist only in the flow's own timing. They are the flow's artifact,
not a design fault.

The next ends write ``luma_above_1`` and ``luma_above_2`` from
``buffer.passes.luma_filter.out_valid``, at -52.9 ps. The launching register
sees the clock at 424.0 ps and the SRAM at 344.3 ps, 80 ps earlier, where
the SRAM clock chains were set to lead the registers that drive an SRAM by
25 ps. The chains were tuned at the tree stage on placement estimates, and
the global routes slowed the ten-level register tree by about 40 ps and the
three-buffer chains by about 25. The data path holds twelve gates (the pass
engine's write-back merge, the above-row hold merge and the port select) and
three hold buffers of 183 ps in all.

Clock tree
----------

Of the 40,565 register clock pins, 40,424 lie behind one of 88 clock gates.
Each gate was placed once, by the placer, and the big ones clock registers
over most of the die: ``buffer.rows.gate`` 5,313 registers over 148 x 174 um,
``buffer.passes.gate`` 4,265 over 284 x 172 um. The tree reaches the gates
at 170 to 315 ps and runs 150 to 190 ps below them. The latest registers lie
in the middle of the core (x 120 to 300 um), not at its far corners, so
the insertion delay comes from the depth below the gates, not from the
distance to the ``clk`` pin.

The global routes also make every long clock net slower than the tree
builder's estimate. On the trunk nets of 130 to 200 um the routed wire has
about 45% more capacitance, and each such stage loses 10 to 13 ps. Over a
path of nine stages the registers arrive 35 ps later on average and up to
57 ps later than the placement estimate said.

Trials
------

Each trial built the tree on the placement of the previous commit, without
repair or SRAM chains, and routed it globally. The figure is the latest late
arrival at a register clock pin at SS.

=================================================  ==========  =============
Tree                                               Placement   Global route
=================================================  ==========  =============
Flow settings                                      374.5 ps    427.1 ps
Gate copies allowed                                351.0 ps    404.3 ps
Copies, root and buffers up to ``BUFx24``          358.8 ps    414.8 ps
Copies, buffers at most 80 um apart                377.8 ps    422.1 ps
Copies, half the levels with the wide rule         358.8 ps    418.1 ps
Copies, slew aim 40 ps                             357.1 ps    411.7 ps
Copies, gates copied by 60 um regions beforehand   352.2 ps    414.7 ps
Copies, clock nets bound to M4 and up              351.0 ps    400.4 ps
Copies, clock nets bound to 1.15 times their span  351.0 ps    401.7 ps
Own H-tree of ``BUFx24`` to 8 x 4 region taps      627.6 ps    700.8 ps
=================================================  ==========  =============

The gate copies are the only setting that gained, 23 ps. Copies are made
only where the tree builder may use the clock gate cells, which the flow
keeps out of synthesis and repair, so the tree stage now frees the gate's
own flavour for the tree alone. The own H-tree had nine ``BUFx24`` stages of
27 to 52 ps each from the port to the taps, and its regions' trees were
built one by one, so it was dropped. A trunk of fewer and wider levels may
still reach 350 ps, but it was not tried.
