Run 033: the layout of run 032 rebuilt on a new machine, idle power with random data, and the RTL comparison with the unpaired bits listed as retimed
=====================================================================================================================================================

The machine that held the build of run 032 was replaced, and its build
folder was lost with it. This run rebuilds the layout from the committed
files of commit a411bd0, checks that it is the layout of run 032, and runs
the two items that run 032 left without a result or with a trial pending:
the idle check with random data on the idle inputs, and the sign-off
command's RTL comparison with a narrower ``[[retimed]]`` entry.

The rebuild
-----------

``make handoff`` ran every stage from synthesis to the hand-off views in 21
minutes. Each figure that run 032 recorded came out the same:

======================================  ===============  ===============
Stage figure                            Run 032          This run
======================================  ===============  ===============
Synthesized cells                       189,011          189,011
Placed setup WNS, SS                    +11.6 ps         +11.6 ps
Global-route setup WNS, SS, repaired    -12.3 ps         -12.3 ps
Routed setup WNS, SS                    -111.5 ps        -111.5 ps
Final cells                             250,757          250,757
Final cell area                         36,828 um2       36,828 um2
``clk`` arrival at SS, early to late    250.6 to 346.3   250.6 to 346.3
``clk`` arrival at FF, early to late    166.7 to 234.1   166.7 to 234.1
======================================  ===============  ===============

The flow repeats at a fixed thread count, so the sign-off results of run
032 hold for this build. They were not run again here.

Idle power with random data
---------------------------

``make idle-power`` ran on the final layout with ``IDLE_INPUTS=random``,
which gives the activity testbench ``+idle_inputs=random``: the two streams
carry random data with valid low through the idle window. Both netlist runs
matched the RTL runs cycle for cycle (60 s and 859 s), and every pin was
annotated:

.. code-block:: text

   power: idle, standard cells 5.964 mW (sequential 0.343, combinational 2.422, clock 3.199), macros 56.378 mW
   power: workload, standard cells 57.437 mW (sequential 23.563, combinational 21.719, clock 12.155), macros 56.471 mW
   PASS: idle 5.964 mW is 10.38% of the workload's 57.437 mW, limit 15.0%

With the data held still, run 032 gave 7.30% (4.19 mW). Both cases meet
the specification's limit of 15%. The SRAM figures rest on the kit's
typical-only abstract views and are estimates; the limit is on standard
cells.

The ``rtl`` check with the unpaired bits' registers listed as retimed
---------------------------------------------------------------------

Run 030 listed the four unpaired RTL bits by name, and run 031 the
scheduler and the pass engine as whole modules. This run named the two
registers that hold the bits, with wildcards, in a copy of the
configuration outside the tree:

.. code-block:: toml

   [[retimed]]
   registers = ["scheduler.units*", "buffer.passes.window_cell*"]

The check ran with one core, with only the idle check beside it, in 3,821 s and
at most 28 GB. Its result is that of run 032:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 3821 s
     fail registers: 30 of 41638 registers' next states differ from the RTL:
       scheduler.row_column[0], scheduler.row_column[1], buffer.output_stage.unit[3],
       buffer.packing.row_store, buffer.passes.issued[32] and 25 more
     error macros: 7 of 3928 macro inputs are undecided, with differences elsewhere:
       buffer.chroma_above_4.ram/addr_in[3], ...
     note: 4 registers of the RTL have no partner: buffer.passes.window_cell[3],
       scheduler.units[157], scheduler.units[80], scheduler.units[3]
     note: 3 registers of the final netlist have no partner:
       scheduler.units[0][3], scheduler.units[1][3], scheduler.units[2][3]

The entry leaves the same four RTL bits without a partner and changes none
of the 30 failing registers, so it was not kept. The undecided SRAM inputs
are 7 here against 3 in run 032 and 24 in run 030: address bit 3 of five
chroma above-row SRAMs and two of their data bits. The
``signoff/pending`` row names all three entries tried, and ``make
equiv-synth`` still stands in.

Not run
-------

No other sign-off group was run on this build, and no whole run of the
command, which does not fit this machine's memory or a session's time. The
design is therefore not signed off.
