Run 014: idle power with random data on the idle inputs
=======================================================

The idle figure of run 013, 11.26% of the workload's standard-cell power, was
measured with the stream sources holding ``rec_data`` and ``cdat_data``
still while ``rec_valid`` and ``cdat_valid`` are 0, as commit d1a90a2 made
the testbench do. The only figure with random data on those inputs, 19.47%
(3.74 of 19.21 mW), came from the layout of the flow after run 007, which had
no run of its own and is not the current layout.

The activity testbench now takes ``+idle_inputs=held``, its default, or
``+idle_inputs=random``. With random, the sources go on drawing random data
with valid at 0 through the idle window, as they did before commit d1a90a2.
The idle check passes the setting on from ``IDLE_INPUTS`` and keeps held.
The run measured both windows again on the final netlist and parasitics of
run 012 with ``IDLE_INPUTS=random``, in 35 minutes on four threads:

.. code-block:: text

   power: stream inputs random in the idle window
   power: idle window 5999 to 8498.500 ns, workload window 330.500 to 71838.700 ns, last output beat at 71300.500 ns
   power: idle, standard cells 3.993 mW (sequential 0.246, combinational 2.061, clock 1.686), macros 56.378 mW
   power: workload, standard cells 19.352 mW (sequential 7.392, combinational 7.625, clock 4.336), macros 56.446 mW
   FAIL: idle 3.993 mW is 20.63% of the workload's 19.352 mW, limit 15.0%

======================  =====================  =======================
Idle cell power         Data held (run 013)    Random data (run 014)
======================  =====================  =======================
Sequential              0.178 mW               0.246 mW
Combinational           0.316 mW               2.061 mW
Clock                   1.686 mW               1.686 mW
All standard cells      2.180 mW               3.993 mW
Share of 19.352 mW      11.26%                 20.63%
======================  =====================  =======================

The workload figure is the same in both runs, since the setting acts only in
the idle window. The clock power is the same too, because the clock gates
stay closed. The 1.8 mW more comes from the port buffers, the hold buffers
and the logic ahead of the first registers of the 208 data inputs, which
switch with the data whether or not valid is 1.

The specification's idle limit of 15% is therefore met only while the
sources hold their data still with valid at 0. The integration notes state
that condition and give both figures. The design was not changed.

The figures rest on the SRAMs' typical-only views and are estimates. One
seed was run. The 19.47% of the earlier layout and the 20.63% here are not
comparable, because the layout, the cell count and the hold buffers changed
between them.
