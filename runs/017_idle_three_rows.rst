Run 017: idle power against the 384x384 workload
================================================

The idle check divides the idle window's standard-cell power by the
workload's, and the workload run changed in run 016 to a 384x384 picture of
three CTU rows and columns. The check ran again on the final netlist and
parasitics of run 012 with the testbench of commit 86acc3e and the stream
inputs held in the idle window, its default:

.. code-block:: text

   power: idle, standard cells 2.180 mW (sequential 0.178, combinational 0.316, clock 1.686), macros 56.378 mW
   power: workload, standard cells 19.587 mW (sequential 7.441, combinational 7.806, clock 4.340), macros 56.446 mW
   PASS: idle 2.180 mW is 11.13% of the workload's 19.587 mW, limit 15.0%

=========================  =================  =================
Figure                     Run 013 (512x256)  Run 017 (384x384)
=========================  =================  =================
Workload, standard cells   19.352 mW          19.587 mW
Idle, standard cells       2.180 mW           2.180 mW
Idle share                 11.26%             11.13%
=========================  =================  =================

The idle window is the same in both runs, so only the workload figure moved.
The run with random data on the idle inputs (run 014) was not repeated
against the new workload.
