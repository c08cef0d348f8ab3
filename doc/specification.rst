Keelson-ILF specification
=========================

Keelson-ILF is the deblocking and SAO stage of the 8K decoder. It takes
reconstructed 10-bit 4:2:0 samples and per-4x4 coding data from
reconstruction, applies the deblocking filter of ITU-T H.266, clause 8.8.3,
and sample adaptive offset, clause 8.8.4, and passes the final samples to the
adaptive loop filter. It filters one 128x128 CTU in at most 4,000 cycles of
the 1.0 GHz core clock under any coding, which is 7680x4320 at 120 frames a
second. The block is one flat level in ASAP7, top module ``keelson_ilf``, of
about 50,000 cells (an estimate until the first synthesis) with 20 SRAMs
placed around its logic.

Two documents are part of this specification. "Keelson-ILF interface" gives
the ports, stream formats, output order, registers and resets. "Filter
arithmetic" gives the filter and SAO equations that the reference model and
the RTL follow. This document gives the architecture, its sizes and budgets,
and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Modules
     - Function
   * - CTU buffer and edge scheduler
     - ``ilf_ctu_buffer``, ``ilf_edge_scheduler``
     - Input staging into tiles, the working buffer and its port schedule,
       above-row SRAM traffic, pass and edge order, hazard stalls, output
       order
   * - Boundary strength
     - ``ilf_boundary_strength``
     - Parses the coding stream and gives bS and the maximum filter lengths
       of every edge segment, from cbf, prediction mode, subblock edges,
       motion vectors and reference pictures
   * - Edge decisions
     - ``ilf_edge_decision``
     - beta and tc from the QP-indexed tables, and the long, strong and weak
       decisions of a four-line luma segment
   * - Luma filter array
     - ``ilf_luma_filter``, ``ilf_luma_line``
     - Long asymmetric filters of up to seven samples a side, strong and weak
       filters and clipping, on ``LUMA_LINES`` lines an operation
   * - Chroma filter
     - ``ilf_chroma_filter``
     - Chroma large and normal filters with their decisions, one four-line
       segment an operation
   * - SAO
     - ``ilf_sao``
     - Edge offsets in four directions and band offsets, eight samples a
       cycle
   * - Control
     - ``ilf_apb_bridge``, ``ilf_registers``
     - APB slave in the ``pclk`` domain, handshake into the core domain,
       configuration and status registers

The luma filter array holds ``LUMA_LINES`` copies of ``ilf_luma_line`` and
one ``ilf_edge_decision`` for each four-line segment. Clock gates,
synchronizers, reset synchronizers and SRAMs are used only through their
wrappers: ``ilf_clock_gate`` (the ASAP7 integrated clock gate), ``ilf_sync``,
``ilf_reset_sync``, ``ilf_sram_256x256``, ``ilf_sram_2048x39``,
``ilf_sram_64x256`` and ``ilf_sram_256x128``.

SAO classifies each sample by edge class or band as described in "Hardware
Design of High-Performance SAO in HEVC Encoder for Ultra HD Video Processing
in Real Time", section II, and applies the offsets to eight samples in
parallel where that design's section III takes four.

Data flow
---------

Work proceeds in 64x64 units, four to a CTU, in the order (0,0), (1,0), (0,1),
(1,1), with CTUs in picture raster order. The input stage assembles each 8x4
tile from four sample beats, joins it with the tile's edge attributes from the
boundary-strength unit, and writes it into the working buffer. Each plane of a
unit then goes through a vertical-edge pass and a horizontal-edge pass. A pass
reads tiles from the working buffer, filters them and writes them back. SAO
reads the unit's final samples, eight a cycle, and the output stage sends them
in the order that the interface document gives.

Input, filtering and SAO overlap as a wavefront. The filters follow the input
a tile row behind, and SAO follows the filters. Two unit slots let the input
of one unit overlap the passes and SAO of the unit before it.

A tile is stored in rows. The vertical pass filters along rows, and the
horizontal pass along columns, so a transpose mux between the SRAM output and
the window register turns the tile for the horizontal pass. "A Parallel
Hardware Architecture for H.264/AVC Deblocking Filter", section III.3, uses
the same reordering between its two filter directions.

Samples that a later unit or the CTU row below can still change stay in the
margins of the working buffer or in the above-row SRAMs until they are final.

Working buffer
--------------

The working buffer is two groups, A and B, of three 256x128 SRAMs each. A
group word is 384 bits and holds one tile: 8x4 samples in 320 bits, sample
``(c, r)`` at bits ``10*(8r+c)+9`` down to ``10*(8r+c)``, and 64 bits of edge
attributes. The attributes are four 16-bit segment records, for the tile's
left edge, its inner vertical edge and the two halves of its top edge. Tile
``(tx, ty)`` lies in group ``(tx + ty) mod 2``, so its horizontal and vertical
neighbours lie in the other group. Each group makes one access a cycle, so the
buffer makes two accesses a cycle, each a read or a write. The segmented
single-port memories of "Hardware Design of High Performance HEVC Deblocking
Filter for UHD Videos", section III.3, avoid read and write hazards in the
same way.

Two unit slots take 192 tiles each: the 128 luma, 32 Cb and 32 Cr tiles of a
whole unit. The margins keep what the unit to the right or below still needs
for deblocking and SAO:

=====================  ================  ================  =====
Margin                 Luma              Chroma            Words
=====================  ================  ================  =====
Top, per unit column   rows 55 to 63     rows 27 to 31     28
Left, per unit row     columns 54 to 63  columns 26 to 31  32
=====================  ================  ================  =====

The sizes follow from the reach of the filters. A luma filter reads eight
samples and changes at most seven on each side of an edge. The edge at row 64
of a unit belongs to the unit below. It reads rows 56 to 63 and can change
rows 57 to 63. Row 56 is final once the unit's own horizontal pass ends, but
its SAO needs row 57, so rows 56 to 63 leave with the unit below. That unit
also needs row 55 as the upper SAO neighbour of row 56, which makes 9 rows.

The edge at column 64 reads columns 56 to 63 and can change 57 to 63. A
horizontal edge segment is four columns wide and its decision reads columns 0
and 3 of the segment, so the horizontal pass of columns 56 to 63 must wait for
the next unit's vertical edge. Column 55 is final after the unit's horizontal
pass, but its SAO needs column 56. Columns 55 to 63 therefore leave with the
unit to the right, which also needs column 54 as the left SAO neighbour of
column 55. That makes 10 columns, one more than the rows, because the
segment of columns 56 to 59 holds back column 56, which the edge at column 64
only reads.

Chroma filters read four samples and change at most three on each side, on the
8-sample chroma grid. The same reasoning gives rows 28 to 31 and one SAO row,
which is 5 rows, and columns 28 to 31, column 27 and one SAO column, which is 6
columns.

The margins are packed densely, 32 samples to a word. A top margin holds 9
luma rows of 64 samples and 5 rows of 32 samples in each chroma plane, which
is 896 samples in 28 words. A left margin holds 10 luma columns of 64 samples
and 6 columns of 32 samples in each chroma plane, which is 1,024 samples in 32
words. The top margins of both unit columns and the left margins of both unit
rows take 120 words, so the buffer uses 384 + 120 = 504 of its 512 words. The
address map of slots and margins is given by the RTL and is not fixed here.

Rows kept across a CTU row
--------------------------

At a horizontal CTU boundary the luma P length is limited to 3 and the chroma
P length to 1 ("Filter arithmetic", luma edges and chroma edges). The edge at
the bottom of a CTU therefore reads luma rows 124 to 127 and changes rows 125
to 127, and reads chroma rows 62 and 63 and changes row 63. Only these rows
wait for the CTU below, together with one row above each as an SAO
neighbour: luma row 123 and chroma row 61. They leave with the CTU below.
When they are stored, luma rows 124 to 127 have been filtered by every edge
except the CTU boundary below them.

The above-row SRAMs hold these rows for a whole CTU row. Each of the two sets,
``luma_above`` and ``chroma_above``, has 256 words of 1,280 bits, one word
spread across its five SRAMs, and CTU column ``cx`` owns addresses ``4*cx`` to
``4*cx + 3``. The luma set holds luma rows 124 to 127. The chroma set holds Cb
and Cr rows 62 and 63, the chroma pre-SAO row 61 of both planes and the luma
pre-SAO row 123.

The word of CTU column ``cx`` holds the columns that the horizontal pass of
that CTU covers. With ``X = 128*cx`` and ``Xc = 64*cx``, these are luma
columns ``X - 8`` to ``X + 119`` and chroma columns ``Xc - 4`` to
``Xc + 59``. A CTU's horizontal pass cannot cover its own last eight luma
columns, which wait for the next CTU's vertical edge, and it covers the
previous CTU's last eight instead. Aligned this way, no word splits a
four-column segment. A CTU reads the deferred rows of its word during its
horizontal pass and then overwrites the word with its own bottom rows, and no
other CTU reads the word in between.

SAO of the deferred rows runs one column behind their horizontal pass, from
luma column ``X - 9`` to ``X + 118`` and chroma column ``Xc - 5`` to
``Xc + 58``. Column ``X - 9`` needs its left neighbour ``X - 10``, and both
lie in the previous CTU's word, which that CTU has already overwritten. Each
CTU therefore keeps the last two deblocked columns of its deferred rows in
registers for the next CTU: luma columns ``X + 118`` and ``X + 119`` of rows
123 to 127, and chroma columns ``Xc + 58`` and ``Xc + 59`` of rows 61 to 63 in
both planes, 22 samples in all.

At the left picture edge the first eight luma positions of the word (four in
chroma) are unused. At the right edge the last CTU of a row also covers its
own last columns and writes them into the next word. A 7,680-sample row of 60
CTUs therefore uses 61 words, 244 of the 256 addresses.

``coding_above`` keeps, for each 4x4 block of the bottom 4x4 row of the CTU
row above, the 117 bits of its record that the CTU-boundary edge needs from
the P side (1,920 entries at 7,680 samples). Its spare 128 entries hold the
P-side records of the current CTU's left column and inner unit boundaries.

``sao_above`` keeps the SAO parameters and the four ``sao_across`` flags of
each CTU of the row above. The deferred rows that a CTU finishes start one
column inside the CTU to its left, so the next CTU still needs the old entry.
Each entry is therefore written one CTU late, from registers, after the next
CTU has read it. For the same reason the scheduler keeps the previous CTU's
header (deblocking offsets, disable flag, SAO parameters and ``sao_across``
flags) beside the current one, and the left-margin strips use it. An edge
takes its offsets and disable flag from the CTU that holds its Q side, and a
sample takes its SAO parameters from its own CTU.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 22 34

   * - Instances
     - SRAM
     - Words
     - Contents
   * - ``luma_above_0`` to ``_4``
     - fakeram7_256x256
     - 256 x 1,280 bits across five
     - Luma rows 124 to 127 of the CTU row above
   * - ``chroma_above_0`` to ``_4``
     - fakeram7_256x256
     - 256 x 1,280 bits across five
     - Cb and Cr rows 62 and 63, chroma row 61 and luma row 123 before SAO
   * - ``coding_above_0`` to ``_2``
     - fakeram7_2048x39
     - 2,048 x 117 bits across three
     - P-side coding data of the CTU row above, the left column and the
       inner unit boundaries
   * - ``sao_above``
     - fakeram7_64x256
     - 64 x 256 bits
     - SAO parameters and ``sao_across`` flags of the CTU row above
   * - ``work_a_0`` to ``_2``, ``work_b_0`` to ``_2``
     - fakeram_256x128
     - two groups of 256 x 384 bits
     - Working buffer: two unit slots and the margins

Every SRAM read is captured in a register in the cycle after the read. The
path from the SRAM output to that register holds at most eight gate levels,
and only the working buffer uses them, for its window and transpose mux. The
SRAMs are the kit's abstract models with a typical view only (0.7 V, 25 C),
with 218 ps from clock to read data and 50 ps of setup and hold on every
input. Every timing figure that rests on them is an estimate.

Pipeline and the eight-cycle rule
---------------------------------

Every working-buffer sample that a filter pass reads must be written back
within 8 cycles of its read, because the horizontal pass reads again what the
vertical pass has just written, and a pass must not run ahead of unfiltered
neighbours. An assertion in the RTL checks this for every tile that a filter
pass reads, in every testbench run.

One operation takes five cycles from read to write. With the read issued in
cycle ``t``:

=========  ======================================================
Cycle      Step
=========  ======================================================
``t``      Read issued to the SRAM
``t+1``    Read data through the window and transpose mux
``t+2``    Window register holds the tile, decisions
``t+3``    First filter stage
``t+4``    Second filter stage and merge into the window
``t+5``    Write issued
=========  ======================================================

An operation whose samples are all in the window in cycle ``c`` therefore
writes in ``c + 3``. The filter units take one operation a cycle, with a
latency of three cycles.

Vertical pass
~~~~~~~~~~~~~

At ``LUMA_LINES`` = 4 the scheduler walks a luma tile row from left to right
and reads one tile every second cycle. Tile ``k`` is read in ``t`` and tile
``k + 1`` in ``t + 2``. Three operations touch tile ``k``: its left edge,
whose decision is in ``t + 2`` (tile ``k - 1`` is already in the window), its
inner edge in ``t + 3``, and the left edge of tile ``k + 1`` in ``t + 4``, the
first cycle in which tile ``k + 1`` is in the window. The last of them writes
in ``t + 7``, which is less than ``t + 8``. The filter takes one operation in
every cycle.

At ``LUMA_LINES`` = 8 one operation spans two tile rows, so the vertical pass
reads the two tiles of an 8-row band together, one from each group, and
walks the band from left to right. The timing above holds unchanged.

Horizontal pass
~~~~~~~~~~~~~~~

The scheduler walks a luma strip ``LUMA_LINES`` columns wide down the unit.
It reads the two tiles of each 8-row band in one cycle, one from each group,
and a band every second cycle. Band ``j`` is read in ``t``. The edge at its
top has its decision in ``t + 2``, the edge between its two tiles in
``t + 3``, and the edge at the top of band ``j + 1`` in ``t + 4``. Both tiles
are written in ``t + 7``. A luma filter reaches at most eight rows to each
side of its edge, so the edge at the top of band ``j`` touches no band but
``j - 1`` and ``j``. At ``LUMA_LINES`` = 4 each tile is read and written
twice, once for each 4-column half, and the half that is not filtered is
written back unchanged.

Chroma passes
~~~~~~~~~~~~~

Chroma edges lie on the 8-sample chroma grid, so every chroma tile is touched
by two operations in each pass. In the vertical pass these are its left edge,
in ``t + 2``, and the left edge of the next tile, in ``t + 4``, so the tile is
written in ``t + 7``. In the horizontal pass the two tiles on either side of an
edge are read together, one from each group, and the edge's two four-column
segments are the two operations, in ``t + 2`` and ``t + 3``. Both tiles are
written in ``t + 6``.

Port rules
~~~~~~~~~~

Reads fall on even cycles of a window and writes on odd cycles, so a window
never meets itself on a port. A window starts only when every slot that it
needs is free and none of its tiles has a write in flight, so a window never
stalls once it has started and the bounds above hold under any stall of the
streams. The schedule keeps slots for input writes and SAO reads.

Port budget per unit
--------------------

Each unit has 1,000 cycles of the CTU's 4,000, which is 2,000 slots on the two
group ports. Under worst-case coding, margins included, a unit needs:

==========================================  ==============  ==============
Traffic per unit                            LUMA_LINES = 4  LUMA_LINES = 8
==========================================  ==============  ==============
Input writes                                192             192
Luma vertical pass                          288             288
Luma horizontal pass                        576             288
Chroma, both passes                         340             340
SAO reads                                   290             290
Above-row transfers                         24              24
Total                                       1,710 (85%)     1,422 (71%)
==========================================  ==============  ==============

The luma counts follow from the tiles. The vertical pass reads and writes the
128 luma tiles of the unit and the 16 tiles of the left margin once, which is
288 accesses. The horizontal pass covers 8 tile columns (the margin's and the
unit's first seven) over 16 tile rows and the two tile rows of the top margin,
144 tiles, read and written once for each strip across them. The chroma, SAO
and above-row counts are budgets that the slot schedule must meet. The exact
slot schedule is given by the RTL and is added to this document from it.

The horizontal pass at ``LUMA_LINES`` = 4 fills both ports for 288 cycles.
Input and SAO must then wait, which is why their slots are reserved.

Throughput
----------

===================================================================  ======
Activity per CTU, at one beat or one operation a cycle               Cycles
===================================================================  ======
Sample input, 80 bits a beat (16,384 luma and 8,192 chroma samples)  3,072
Coding input, 128 bits a beat (1,024 records and two header beats)   1,026
Luma filter operations, every 4x4 edge coded, LUMA_LINES = 4         2,048
Chroma filter operations                                             512
SAO and output, 8 samples a cycle                                    3,072
Target                                                               4,000
===================================================================  ======

The working-buffer ports, not the streams, set the period. At 1,710 accesses
a unit and two ports, the floor is 3,420 cycles a CTU, which leaves 580
cycles for filling, draining and the work at CTU row boundaries. At
``LUMA_LINES`` = 8 the floor is 2,844 cycles.

The workload run of the testbench measures the period under worst-case coding
(every 4x4 edge coded, bS = 2, long filters where they are allowed, SAO on in
every plane of every CTU) with the source always valid and the sink always
ready. It prints ``FIGURE ctu_cycles N``, the mean number of cycles per CTU
over the CTUs after the first, which must be 4,000 or less. The figure is not
yet measured.

Luma lines per cycle
--------------------

``LUMA_LINES`` is the one sizing parameter, the number of luma lines that the
filter array takes in one operation. It is 4, and may be set to 8 after the
first synthesis, whichever brings the design nearer 50,000 cells. Both
settings must meet the CTU figure. Values from 5 to 7 are not used. A luma
decision holds for a four-line segment and reads lines 0 and 3, so an
operation of 5 to 7 lines splits a segment from the lines that decide it. A
strip of 5 to 7 columns also straddles the 8-wide tiles, so that each access
needs two tiles of one group.

Clocks
------

=========  =========================================  ========  ======================
Clock      Functional mode                            Shift     Domain
=========  =========================================  ========  ======================
``clk``    1.0 GHz, uncertainty 30 ps setup, 8 ps     100 MHz   Filters, buffer,
           hold                                                 registers
``pclk``   100 MHz, asynchronous to ``clk``,          100 MHz   APB slave
           uncertainty 30 ps setup, 8 ps hold
=========  =========================================  ========  ======================

Every configuration and status register lies in the ``clk`` domain. Besides
the two resets, the only crossings are the APB request and acknowledge, the
held address, direction, write data and response, and the interrupt level.

APB crossing
~~~~~~~~~~~~

An APB access crosses into the core by a four-phase handshake. The APB side
holds the address, direction and write data in registers without a reset and
raises the request. The core synchronizes the request, performs the access,
holds its response and raises the acknowledge. The APB side synchronizes the
acknowledge, completes the access with ``pready``, and lowers the request. The
core then lowers the acknowledge, and the APB side raises no new request until
it has seen the acknowledge low. The held values stay unchanged while the
request is high. Request and acknowledge are levels that reset to 0.

A reset of one side alone cannot make a false access. After an APB reset the
request is low, and the APB side waits for the acknowledge to be low before
it starts the next access, so an access that the core was serving finishes
first. A request that is already high when the core leaves reset is answered
with an error and performs nothing, because it was started before or during
the core reset. "Keelson-ILF interface", section Resets, gives what you see
at the ports in each case.

Resets
~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain, each through
its own ``ilf_reset_sync``. Both reset synchronizers are plain two-flop
synchronizers of both edges, so assertion and release both reach the logic
two to three cycles after the port changes, on a clock edge. An asynchronous
assertion could change the stream handshakes in the setup window of a running
neighbour, which static timing does not show. Core flops use the synchronized
reset synchronously, since no ASAP7 scan flop has an asynchronous reset.

The synchronized reset is ORed into every clock-gate enable, so that gated
flops see the reset. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
``presetn`` for at least 4 ``pclk`` cycles, with the clocks running.
``rec_ready``, ``cdat_ready`` and ``flt_valid`` are gated by the synchronized
core reset, so that no stream transfer completes into logic in reset. A reset
of the APB domain alone leaves CTU processing running.

Modes and scan
~~~~~~~~~~~~~~

========  ===========  =============  =================================
Mode      ``scan_en``  ``test_mode``  Use
========  ===========  =============  =================================
func      0            0              Functional operation
shift     1            1              Scan shift at 100 MHz on both clocks
========  ===========  =============  =================================

Scan is full. Every flop except the synchronizer stages is on one of 16
chains, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, so no chain
crosses between the clocks. The flops are swapped for scan flops after the
floorplan and stitched by location after a first global placement.
``test_mode`` bypasses the reset synchronizers, and every clock gate's test
enable is ``scan_en``.

Floorplan
---------

The core is a 1.6:1 rectangle at 53% starting utilization, sized at the first
synthesis from the macro area ``Am`` and the standard-cell area ``Ac`` of the
synthesized netlist:

.. code-block:: text

   A = (Am + Ac) / 0.53
   width  = sqrt(1.6 * A)
   height = sqrt(A / 1.6)

================  =====  ================  ==========  ===========
SRAM              Count  Size (um)         Area (um2)  Total (um2)
================  =====  ================  ==========  ===========
fakeram7_256x256  10     33.25 x 84.0      2,793.0     27,930.0
fakeram7_2048x39  3      20.33 x 166.6     3,387.0     10,160.9
fakeram7_64x256   1      33.25 x 46.8      1,556.1     1,556.1
fakeram_256x128   6      16.72 x 84.0      1,404.5     8,426.9
Total             20                                   48,074
================  =====  ================  ==========  ===========

With the planning estimate of about 6,000 um2 of cells, ``A`` is about
102,000 um2 and the core about 404 x 252 um. The measured figure comes from
the first synthesis and replaces this estimate.

Every SRAM has all its signal pins on one long edge, on M4. Each macro is
placed R0 or MY so that its pins face a strip of logic shared with its
neighbour, and that strip holds the macro's capture registers and write
drivers. A strip is about 15 um wide for a pair of 256x256 SRAMs, 10 um for a
pair of 256x128 and 6 um for a pair of 2048x39. M5 to M7 route over the
macros, which block M1 to M4.

.. code-block:: text

    north +-------------------------------------------------------------------+
          | coding_above | luma_above_0..4, sao_above, chroma_above_0          | 84 um
          | 0..2         |                                                    |
    west  | (166.6 um)   | boundary strength | decisions, luma   | SAO and    | 84 um  east
    rec_* |              | above-row gearbox | and chroma filters| output     |        flt_*
    cdat_*|--------------+---------------------------------------+------------|
          | input        | chroma_above_1..4 | work_a_0..2, work_b_0..2        | 84 um
          | staging      |                                                    |
    south +-------------------------------------------------------------------+
                      clk, rst_n, pclk, presetn, APB, irq, scan, test_mode

The data runs from west to east. The input is staged in the south-west corner
and written into both working-buffer groups, which lie below the filters. SAO
and the output stage sit at the east end beside the output pins. The
above-row sets exchange 1,280-bit words with the logic through a gearbox in
the middle band. Signals use M1 to M7 and supply M8 and M9. The strip widths
are first estimates and are confirmed at the first global route.

Clock tree
----------

``clk`` enters at the south pin gap and drives a balanced trunk on M5 to M7,
routed at double width and double spacing. The trunk feeds the first-level
clock gates: one for each unit and pipeline stage and one for each SRAM
capture group. These gates sit near the trunk's taps, so that with no CTU in
flight almost every flop is stopped at the root. Clock gating by pipeline
stage follows "Hardware Design of High Performance HEVC Deblocking Filter for
UHD Videos", section III.1. The gated branches are built and balanced
together below their gates, to one target, because branches balanced one at a
time do not match each other.

The 20 SRAM clock pins hang on the register tree. The SRAMs need 50 ps of hold
on every input at every corner, so their clock pins are clocked up to about
30 ps (at SS) ahead of the flops that drive them. A larger offset would cover
the hold alone, but it grows to 55 to 70 ps at SS and leaves too little of the
skew budget for the rest of the tree. One or two hold buffers on each SRAM
input take the rest of the hold. The SRAMs have about 3,900 driven inputs
(write data, address and enables). One small buffer on each is 230 to 290
um2, about 4.5% of the estimated cell area, which leaves about half of the
10% hold-buffer limit for scan and other paths. A second buffer on every
input would use nearly all of it, so it is kept for the inputs that need it.

Skew over all flops and macro clock pins must stay within 80 ps, and
insertion delay within 350 ps, at every corner. The project's clock script
reads both from the routed design and reports the clock arrival at every macro
pin for the hand-off.

Power grid
----------

The standard-cell rails are on M1 and M2, with via stacks up to a mesh on M8
and M9. A macro grid from M5 lands on each SRAM's M4 supply stripes. The
block's supply pins are its M9 straps.

Static IR drop must stay within 3% of each rail, VDD and VSS alike. At the
SS supply of 0.63 V that is 18.9 mV. The sign-off analysis takes the typical
corner's 0.7 V, where 3% is 21 mV, so the grid is designed to the smaller
figure. The macro powers are fixed by the requirement:

================  =====  ========  ==========  =================
SRAM              Count  mW each   mW total    mA each at 0.63 V
================  =====  ========  ==========  =================
fakeram7_256x256  10     6         60          9.5
fakeram7_2048x39  3      5         15          7.9
fakeram_256x128   6      3         18          4.8
fakeram7_64x256   1      2         2           3.2
Total             20               95          150.8 in all
================  =====  ========  ==========  =================

The north row of macros draws 38 mW, the south row 42 mW and the coding-data
column 15 mW. The standard cells add the power of the workload run, which is
not yet measured. The M9 straps are the block's supply pins and are fed along
their whole length, so most current flows straight down the via stacks, and
the drop that remains is set by the macro grids and by the rails between
straps. In the SoC the drop of its own grid down to these straps adds to the
block's, so the 3% is the block's share.

Targets and who measures them
-----------------------------

The sign-off command judges function, equivalence, clock-domain crossings,
timing in both modes at SS and FF with 5% OCV, electrical limits, layout, IR
drop, DRC and LVS, and the throughput goal. The project's own scripts measure
the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Target
     - Value
     - Measured by
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
     - Sign-off timing, both modes
   * - Hold
     - Closes at FF (0.77 V, 0 C) and at SS
     - Sign-off timing, both modes
   * - Port budgets
     - Inputs 400 ps (samples) and 550 ps (coding), outputs 450 ps, APB 40%
       of 10 ns
     - Sign-off timing
   * - Throughput
     - 4,000 cycles per CTU or fewer
     - Workload run, ``FIGURE ctu_cycles``
   * - Outline and starting utilization
     - 1.6:1, 53%
     - Floorplan check script
   * - Pin sides, macro orientation, keep-outs, layers
     - As in Floorplan
     - Floorplan check script
   * - Static IR drop
     - 3% per rail
     - Sign-off IR analysis
   * - SLVT share
     - At most 35% of cells
     - Threshold-voltage count script
   * - Clock skew
     - 80 ps over flops and macro clock pins, every corner
     - Clock script
   * - Insertion delay
     - 350 ps at most, every corner
     - Clock script
   * - Hold buffers
     - Under 10% of cell area
     - Hold-buffer area script
   * - Idle standard-cell power
     - At most 15% of the workload figure
     - Idle power script, on the idle run
   * - Scan
     - 16 chains shift end to end
     - Scan shift simulation
   * - Reset
     - No control output unknown after reset
     - Four-state reset simulation

References
----------

- ITU-T H.266, Versatile video coding, clause 8.8.3 (deblocking filter
  process) and clause 8.8.4 (sample adaptive offset process).
- A Parallel Hardware Architecture for H.264/AVC Deblocking Filter,
  section III.3.
- Hardware Design of High Performance HEVC Deblocking Filter for UHD Videos,
  sections III.1 and III.3.
- Hardware Design of High-Performance SAO in HEVC Encoder for Ultra HD Video
  Processing in Real Time, sections II and III.
