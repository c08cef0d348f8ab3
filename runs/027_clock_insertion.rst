Run 027: clock insertion delay
==============================

The layout of run 026 meets skew (68.9 ps at SS) but reads 376.8 ps of
insertion delay at SS against 350 ps. Read from its extracted clock paths,
half of the registers are clocked later than 333.8 ps, so the whole tree is
late, not a few branches:

.. code-block:: text

   quantile 0.001: 359.4
   quantile 0.01: 355.2
   quantile 0.5: 333.8
   quantile 0.9: 320.8

The latest register, ``boundary_strength.s3_column[1]``, sits behind
``boundary_strength.stage_gate``, whose 107 registers spread over
295 x 48 um and which the tree builder had not copied. From the ``clk`` port
three tree levels of 36 to 56 ps each reach the gate at 181 to 227 ps, and
four more levels below it take 150 ps. The big gates of the working buffer
show the same pattern. ``buffer.rows.gate`` has 5,434 registers over
193 x 157 um, and ``buffer.passes.gate`` has 4,265 over 380 x 144 um. Their
registers arrive 130 to 190 ps after the gate.

Two changes were tried on copies of the flow, each from the placed database
of run 026 at commit 6520e86.

Clock gates copied by register group
------------------------------------

Before the tree was built, each clock gate was copied once for each group
of its registers that fits in a square of a given side. The groups came from
halving the registers along the longer side of their bounding box. The
copies shared the gate's clock, enable and test enable nets, and the tree
builder then copied and sized gates as before.

===============================  ==========  ==========  ==========
Latest ``clk`` arrival at SS     Run 026     60 um       100 um
===============================  ==========  ==========  ==========
Gates copied, copies made        none        34, 229     30, 101
Gates after the tree             334         1,439       730
After the tree, placement        326.5 ps    314.2 ps    323.9 ps
Global routes                    422.5 ps    419.4 ps    411.3 ps
Routed, extracted                376.9 ps    382.7 ps    not routed
Final, extracted                 376.9 ps    382.6 ps    not routed
===============================  ==========  ==========  ==========

At 60 um the median register moved from 333.8 to 321.3 ps, but the latest
ones did not. The copies of ``boundary_strength.g_fifo[3].entry_gate`` came
last at 382.7 ps. Its 64 registers lie along a 383 um row, and the split
stops at groups of 16. The trunk from the port to the gates still had four
levels and took 200 ps. The layout met timing in the router (setup -0.8 ps at SS, hold
+10.3 ps at FF, 253,822 cells), so only the insertion delay decided against
it.

Trunk on M6 and M7
------------------

M6 and M7 have 11.9 and 12.5 ohm/um against 19.3 on M5 in the kit's wire
values. With the trunk rule and the clock layer range moved to M6 and M7,
and the gates copied by 60 um groups, the tree came out later:

.. code-block:: text

   cts: clock_latest_slow_ps 320.7
   eco: clock_latest_slow_ps 426.6
   eco: after: setup_wns_slow_ps -60.3

Its cause was not analysed further.

Result
------

Neither change brings the insertion delay under 350 ps. Together with the
tree settings of run 020 and the gate copies of run 021, these are four
attempts. The layout of run 026 stays the design's layout, with 376.8 ps at
SS in signoff/pending. The scripts of the two trials are not kept in the
flow.

Not tried: a hand-built trunk (an H-tree from the south pin to fixed taps),
which the tree builder would then have to balance below its taps, and a
clock pin further north, which the requirements' pin plan does not allow.
