Run 015: hand-off constraints without the sign-off procedure
============================================================

The hand-off stage copied the committed constraints, which count each port
budget from a register near the mean clock arrival. They find it through a
procedure of the sign-off installation, which the SoC does not have. The
stage now reads each mode's constraints on the final layout of run 012, one
corner a session, and writes them again with OpenSTA's ``write_sdc``. That
keeps the register as a reference pin:

.. code-block:: text

   set_input_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {buffer.passes.window[2][150]$_DFFE_PP_/CLK}] [get_ports {cdat_data[0]}]

The stage then replaces each reference pin with the register's clock
arrival at the corner. It adds the arrival to an input delay (late for a
maximum, early for a minimum) and subtracts it from an output delay (early
for a maximum, late for a minimum), and stops if a reference pin is left:

.. code-block:: text

   set_input_delay 842.0451 -clock [get_clocks {clk}] -max -add_delay [get_ports {cdat_data[0]}]
   handoff: slow func constraints written, 752 port delays resolved
   handoff: slow shift constraints written, 824 port delays resolved

=======  ===============  ===============  ================  ================
Corner   ``clk`` early    ``clk`` late     ``pclk`` early    ``pclk`` late
=======  ===============  ===============  ================  ================
SS       245.1 ps         292.0 ps         122.6 ps          148.0 ps
FF       157.7 ps         184.5 ps         71.7 ps           84.0 ps
=======  ===============  ===============  ================  ================

Each of the four files was read alone in a new session of the layout tool
on the final database and its parasitics, with no error or warning. The
worst slacks equal those of the committed constraints, read with the clock
tree marked built:

=============  =================  ================  ================  ===============
Mode, corner   Setup, committed   Setup, hand-off   Hold, committed   Hold, hand-off
=============  =================  ================  ================  ===============
func, SS       +27.63 ps          +27.63 ps         +19.66 ps         +19.66 ps
shift, SS      +148.71 ps         +148.71 ps        +19.66 ps         +19.66 ps
func, FF       +200.83 ps         +200.83 ps        +10.04 ps         +10.04 ps
shift, FF      +583.93 ps         +583.93 ps        +10.04 ps         +10.04 ps
=============  =================  ================  ================  ===============

These slacks use the flow's own parasitics, which read the worst setup path
11 ps tighter than sign-off's extraction (+38.6 ps in run 013). The
functional file at SS also read cleanly in openroad on the final DEF and in
sta on the hand-off netlist and parasitics, where ``check_setup`` reported
nothing.

The slack at every input port is the same within 0.6 ps. The slack at output
ports is smaller by up to 17.2 ps in functional mode at SS, 30.3 ps in shift
mode at SS and 13.3 ps at FF, in setup and hold alike. With a reference pin
the timer removes the pessimism of the clock path that an output's register
shares with the reference register, and a number can't carry that. A
register outside the block shares none of the block's tree, so the hand-off
figure is the one that applies in the SoC. The worst output port keeps
+68.5 ps of setup (functional mode, SS) and +15.3 ps of hold (shift mode,
FF).

A rerun of ``make handoff`` rebuilt only the hand-off stage, because the
stage's key covers its script and the two constraint files on top of the
final stage's key. The figures rest on the SRAMs' typical-only views and are
estimates.
