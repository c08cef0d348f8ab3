Keelson-ILF integration notes
=============================

Keelson-ILF is a flat hard block in ASAP7 that sits between reconstruction and
the adaptive loop filter. It runs on the 1.0 GHz decoder pipeline clock and
takes its configuration over APB at 100 MHz. The specification's target is
one 128x128 CTU in at most 4,000 core cycles, for each period within a
picture and for the mean over consecutive pictures. The workload run of the
testbench measures 3,680 cycles a CTU on average and 3,971 for the longest
CTU (run 032), about 130 pictures a second at 7680x4320. The layout of this
RTL (run 032) reaches GDS and the hand-off views, but it is not signed off.
Each figure below names the run that measured it. These notes give what you need to
place it in the SoC and time it. "Keelson-ILF interface" gives the ports,
stream formats, output order and registers, and "Keelson-ILF specification"
gives the design.

Outline and pins
----------------

The block is a 1.6:1 rectangle. Its size is set at synthesis as
(macro area + cell area) / 0.53, which gives a core of 479.52 x 300.24 um and
a die of 483.84 x 304.56 um for the frozen RTL (run 019). Signals are routed
on M1 to M7. M8 and M9 carry the power mesh at a pitch of 21.6 um, and the
supply pins ``VDD`` and ``VSS`` are its M9 straps. The LEF gives the final
outline and each pin's layer and position.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Ports
     - Side
     - Clock
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - West
     - ``clk``
   * - ``cdat_valid``, ``cdat_ready``, ``cdat_data``
     - West
     - ``clk``
   * - ``flt_valid``, ``flt_ready``, ``flt_data``
     - East
     - ``clk``
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``, ``irq``
     - South
     - ``pclk``
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - South
     - Clock and reset inputs
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - South
     - Both, in shift mode

Clocks
------

=========  =====================  =========  ========================================
Clock      Functional mode        Shift      Notes
=========  =====================  =========  ========================================
``clk``    1.0 GHz                100 MHz    Uncertainty 30 ps setup and 8 ps hold
``pclk``   100 MHz                100 MHz    Asynchronous to ``clk`` in every mode
=========  =====================  =========  ========================================

The block builds its own clock trees. From the ``clk`` pin to every flop and
SRAM clock pin, the target insertion delay is at most 350 ps, like the other
decoder blocks, and the target skew at most 80 ps, at every corner. The
layout of run 032 has 346.2 ps of insertion delay at SS and 234.6 ps at FF,
with a skew of 57.4 ps at SS and 41.2 ps at FF.
Balance the SoC tree to the block's measured insertion delay, which the
hand-off reports. The SRAM clock pins are clocked ahead of the flops that
drive them, on purpose, to help their hold.

``clk`` and ``pclk`` need no phase relation, but the ``clk`` period must not
exceed the ``pclk`` period. Every path between them passes a synchronizer or
a held register inside the block. Both clocks must run while their reset is
asserted, because the resets act on clock edges. In shift mode both run at
100 MHz with any phase between them, since no scan chain crosses from one
clock to the other.

Resets
------

===========  ========  =================  =========================================
Reset        Clock     Minimum low time   Effect
===========  ========  =================  =========================================
``rst_n``    ``clk``   8 ``clk`` cycles   Core domain: registers, processing and
                                          the picture in flight
``presetn``  ``pclk``  4 ``pclk`` cycles  APB side only, CTU processing continues
===========  ========  =================  =========================================

Both resets are active low and may be asserted and released at any time,
asynchronously to their clocks. Each passes a two-flop synchronizer of its own
clock on both edges, so the block acts on a change two to three cycles later.
Either reset may come while the other domain runs. "Keelson-ILF interface",
section Resets, gives what you see at the ports in each case. While the core
is in reset, ``rec_ready``, ``cdat_ready`` and ``flt_valid`` are 0, so no
stream transfer completes.

With ``test_mode`` at 1 the synchronizers are bypassed, and ``rst_n`` and
``presetn`` reach the flops directly, so that the tester controls them.

Streams
-------

The three streams follow the valid and ready rules of "Keelson-ILF
interface", section Ports. The sample input and the output each carry 3,072
beats a CTU and the coding input 1,026 beats. At the measured 3,680 cycles a
CTU (run 019) that keeps them busy in 83% and 28% of the cycles.

The block joins each sample tile with the coding data of its 4x4 blocks, so
the sample and coding streams of a CTU must progress together, and the block
may hold either input while it waits for the other. Drive the two inputs
independently, and never hold one back until the other has transferred,
because the block would then wait forever. Stalls of the source or the sink
change no value and no order. The throughput figure is measured with the
source always valid and the sink always ready.

Port budgets
------------

The budgets below are the delays outside the block, from the mean clock
arrival at the block's registers. Minimum delays are 0. Each port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

========================================================  ===========  ============
Ports                                                     Input delay  Output delay
========================================================  ===========  ============
``rec_valid``, ``rec_data``                               400 ps
``rec_ready``                                                          450 ps
``cdat_valid``, ``cdat_data``                             550 ps
``cdat_ready``                                                         450 ps
``flt_ready``                                             400 ps
``flt_valid``, ``flt_data``                                            450 ps
``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``  4.0 ns
``prdata``, ``pready``, ``pslverr``, ``irq``                           4.0 ns
Every port in shift mode                                  4.0 ns       4.0 ns
========================================================  ===========  ============

The coding input has 550 ps because the parser is across the die. In
functional mode ``scan_en`` and ``test_mode`` are held at 0.

APB access timing
-----------------

The APB slave has ``pready`` and ``pslverr``. Every access crosses into the
``clk`` domain and back, so its access phase takes at least
``4 + floor(2 * Tclk / Tpclk)`` ``pclk`` cycles, with ``Tclk`` and ``Tpclk``
the two clock periods, which is four at the nominal clocks. The exact count
depends on the phase of the two clocks. ``prdata`` and ``pslverr`` are valid
in the cycle in which ``pready`` is 1. After an APB reset the first access
may take a few cycles more, because the core first finishes any access that
was under way. An access whose request is taken more than one ``clk`` cycle
before ``rst_n`` rises ends with ``pslverr`` = 1 after the core leaves reset,
and has no effect, unless the core answered it before the reset took effect.
One whose request is taken more than one ``clk`` cycle after the rise
completes normally. "Keelson-ILF interface", section Resets, gives every
case. ``irq`` is a level in the ``pclk`` domain and follows ``IRQ_STATUS``
within two ``clk`` cycles and four ``pclk`` cycles.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at the kit's nominal 0.7 V,
and is timed down to 0.63 V at SS. Its static IR drop must stay within 3% of
each rail, measured from its own M9 straps. The SoC grid's drop down to
those straps adds to it, so the SoC budget must leave room for both. The IR
budget takes these SRAM powers from the requirement:

.. list-table::
   :header-rows: 1
   :widths: 46 24 12 18

   * - Instances
     - SRAM
     - mW each
     - mW in all
   * - ``luma_above_0`` to ``_4``, ``chroma_above_0`` to ``_4``
     - fakeram7_256x256
     - 6
     - 60
   * - ``coding_above_0`` to ``_2``
     - fakeram7_2048x39
     - 5
     - 15
   * - ``work_a_0`` to ``_2``, ``work_b_0`` to ``_2``
     - fakeram_256x128
     - 3
     - 18
   * - ``sao_above``
     - fakeram7_64x256
     - 2
     - 2
   * - All 20
     -
     -
     - 95

The standard-cell power comes from the workload run of the testbench. The
idle figure comes from its idle run, over the window between the printed
``idle_start_ns`` and ``idle_end_ns``, with the clock running and no CTU in
flight. In that window ``rec_valid`` and ``cdat_valid`` are 0. The idle
standard-cell power must be at most 15% of the workload figure.

The idle figure holds only if the sources keep ``rec_data`` and
``cdat_data`` still while ``rec_valid`` and ``cdat_valid`` are 0, as an idle
reconstruction stage and parser do when they leave their outputs as they
are. Data that changes on idle inputs switches the input buffers and hold
buffers of the 208 data inputs, and the logic ahead of their first
registers, before any register can ignore it. The table gives both cases
on the current final layout and on the first design's layout.

=====================================  ================  ===============  ==============  =====
Data inputs while valid is 0           Design            Idle cell power  Share           Run
=====================================  ================  ===============  ==============  =====
Held still (the idle check's setting)  Current layout    4.19 mW          7.30%, met      032
Random data every cycle                Current layout    5.96 mW          10.38%, met     033
Held still (the idle check's setting)  First design      2.18 mW          11.26%, met     013
Random data every cycle                First design      3.99 mW          20.63%, missed  014
=====================================  ================  ===============  ==============  =====

The current layout's workload figure is 57.44 mW of standard-cell power,
against 19.35 mW for the first design, which filtered a CTU in 8,823 cycles.

The current layout meets the specification's idle limit in both cases. The
first design met it only with the data held.
The activity testbench chooses the case with ``+idle_inputs=held``, its
default, or ``+idle_inputs=random``.

The SRAMs are the kit's abstract models with a typical view only, so every
power and timing figure that involves them is an estimate.

Figures
-------

The figures below come from the runs recorded in ``runs/``. Timing and power
rest on the SRAMs' typical-only views and are estimates.

=================================  ==================================  ===================================
Figure                             Target or estimate                  Measured
=================================  ==================================  ===================================
Cells                              About 50,000 (estimate)             189,011 synthesized (run 032)
Core outline                       53% at 1.6:1                        479.52 x 300.24 um (run 032)
Cycles per CTU, worst-case coding  4,000 or fewer                      3,680, longest 3,971 (run 032)
``clk`` insertion delay            350 ps or less, every corner        346.2 ps at SS (run 032)
Clock skew, flops and SRAM pins    80 ps or less, every corner         57.4 ps at SS (run 032)
Cell power, workload               No limit                            57.4 mW (run 032)
Idle cell power, data held         15% of the workload figure or less  7.30%, 4.19 of 57.44 mW (run 032)
Idle cell power, random data       15% of the workload figure or less  10.38%, 5.96 of 57.44 mW (run 033)
Static IR drop                     3% of each rail or less             2.19% VDD, 2.22% VSS (run 032)
=================================  ==================================  ===================================

Hand-off views
--------------

``make handoff`` builds the views from the final routed design and puts them
in ``build/handoff/``. The clock arrival and the idle figure come from the
target checks ``make check-clock`` and ``make idle-power``, which put them in
``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - View
     - File
     - Content
   * - Layout
     - ``keelson_ilf.gds``
     - The routed block with its standard cells. The SRAMs are abstract
       models with no layout, so their cells are empty and the SoC must merge
       the layouts of the real SRAMs.
   * - Abstract
     - ``keelson_ilf.lef``
     - Outline, pins, obstructions and supply straps
   * - Timing
     - ``keelson_ilf_slow.lib``, ``keelson_ilf_fast.lib``
     - Timing models of functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C), each written with only its own corner loaded
   * - Netlist
     - ``keelson_ilf.v``
     - The final netlist, with scan chains and clock trees
   * - Parasitics
     - ``keelson_ilf.spef``
     - Extracted from the final layout. The kit has one set of extraction
       rules, so one file serves both corners.
   * - Constraints
     - ``keelson_ilf_func_slow.sdc``, ``keelson_ilf_func_fast.sdc``,
       ``keelson_ilf_shift_slow.sdc``, ``keelson_ilf_shift_fast.sdc``
     - The constraints of each mode at SS and at FF, which read alone, with
       every port delay given as a number. The next section says how they
       are made.
   * - Clock arrival
     - ``clock/macro_clock_arrival_SS.txt``, ``_FF.txt``, and the check's
       log
     - Arrival of ``clk`` at every SRAM clock pin and its offset from the
       mean flop arrival. The log gives the least and greatest arrival over
       the flops.
   * - Idle power
     - ``power/power.log``, ``power/idle.saif``
     - Standard-cell power over the idle window beside the workload figure,
       and the switching activity of that window on the final netlist

Hand-off constraints
--------------------

The block's own constraints count each port budget from the clock arrival at
one register near the mean arrival of its clock. A procedure of the sign-off
installation picks that register on the layout, and the SoC has no such
procedure. ``make handoff`` therefore reads the constraints of each mode on
the final layout, with the clock trees built and one corner loaded, and
writes them out again with OpenSTA's ``write_sdc``. It then replaces each
reference to the chosen register with that register's clock arrival at the
corner, so that every port delay counts from the clock edge at the ``clk``
or ``pclk`` pin:

- an input delay is the budget plus the arrival, the late one for a maximum
  delay and the early one for a minimum delay;
- an output delay is the budget less the arrival, the early one for a
  maximum delay and the late one for a minimum delay.

The arrival differs by corner, so each corner has its own file. On the
layout of run 012, ``clk`` arrived at its register at 245.1 ps early and
292.0 ps late at SS, and at 157.7 ps and 184.5 ps at FF (run 015). At SS the
maximum input delay of ``cdat_data`` is thus 842.0 ps and the maximum output
delay of ``flt_data`` 204.9 ps.

Each file was read alone in a new session on the final layout of run 012,
with no error and no warning, and gave the same worst setup and hold slack
as the block's own constraints in both modes at both corners (run 015). The
slack at an output port is up to 17 ps smaller in functional mode and up to
30 ps smaller in shift mode. The reason is that the timer removes the
pessimism of the clock path that an output's register shares with the
chosen register, and a number can't carry that credit. A register outside
the block shares none of the block's clock tree, so the smaller slack is the
one that applies in the SoC.
