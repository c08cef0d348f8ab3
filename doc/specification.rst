Keelson-ILF specification
=========================

Keelson-ILF is the deblocking and SAO stage of the 8K decoder. It takes
reconstructed 10-bit 4:2:0 samples and per-4x4 coding data from
reconstruction, applies the deblocking filter of ITU-T H.266, clause 8.8.3,
and sample adaptive offset, clause 8.8.4, and passes the final samples to the
adaptive loop filter. Its target is one 128x128 CTU in at most 4,000 cycles of
the 1.0 GHz core clock under any coding, which is 7680x4320 at 120 frames a
second. The RTL as built takes 8,823 cycles a CTU and misses this target.
Section Throughput gives the measurement and the cause. The block is one flat
level in ASAP7, top module ``keelson_ilf``, with 20 SRAMs placed around its
logic. It was planned at about 50,000 cells, and its first synthesis counted
86,189.

Two documents are part of this specification. "Keelson-ILF interface" gives
the ports, stream formats, output order, registers and resets. "Filter
arithmetic" gives the filter and SAO equations that the reference model and
the RTL follow. This document gives the architecture, its sizes and budgets,
and the physical plan. Figures measured on the design name the run that made
them, and the run records keep each run's details.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Modules
     - Function
   * - CTU buffer and edge scheduler
     - ``ilf_ctu_buffer``, ``ilf_buf_input``, ``ilf_buf_copy``,
       ``ilf_buf_above``, ``ilf_buf_pass``, ``ilf_buf_sao``,
       ``ilf_edge_scheduler``
     - Input staging into tiles, the working buffer, margin moves,
       above-row SRAM traffic, the deblocking passes, SAO windows and the
       output queue, unit order and the sequence of phases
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

In the hierarchy the filters sit inside the buffer. The pass engine
``buffer.passes`` holds the luma filter array and the chroma filter, and the
output stage ``buffer.output_stage`` holds ``ilf_sao``. The working-buffer and
above-row SRAMs are instances of the buffer (``buffer.work_a_0`` and so on),
and the three ``coding_above`` SRAMs belong to the boundary-strength unit.

SAO classifies each sample by edge class or band as described in "Hardware
Design of High-Performance SAO in HEVC Encoder for Ultra HD Video Processing
in Real Time", section II, and applies the offsets to eight samples in
parallel where that design's section III takes four.

Data flow
---------

Work proceeds in 64x64 units, four to a CTU, in the order (0,0), (1,0), (0,1),
(1,1), with CTUs in picture raster order. The edge scheduler takes each unit
through a fixed sequence of phases, and each phase is carried out by one
engine of the buffer:

#. Input. The input stage assembles each 8x4 tile from four sample beats,
   joins it with the tile's edge attributes from the boundary-strength unit,
   and writes it into the unit workspace of the working buffer.
#. Copy-in. The margin engine moves the left margin and the top margin into
   the workspace from the stores that the earlier units left behind.
#. Above load. A top unit below the first CTU row loads the rows of the CTU
   row above from the above-row SRAMs.
#. Passes. The pass engine runs the luma vertical, luma horizontal, chroma
   vertical and chroma horizontal passes. A pass reads tiles, filters them
   and writes them back.
#. Copy-out. The margin engine saves the parts of the workspace that a later
   unit needs.
#. Above store. A bottom unit above the last CTU row stores its bottom rows
   into the above-row SRAMs.
#. SAO. The output stage reads the unit's output region, corrects eight
   samples a cycle, and sends them through an 8-deep queue whose head drives
   ``flt_data``, in the order that the interface document gives.

The phases of one unit run one after another. Only the input of the next unit
overlaps the SAO of the current one. The next unit's input starts as soon as
the scheduler has started the SAO, and its copy-in waits until both have
finished. The input writes a tile row only after the output has read past it,
since output row ``y`` reads rows ``y - 1`` to ``y + 1``. When the input and
the output need the same group in one cycle, the input waits, and after three
cycles of waiting the output holds for it.

The plan let input, filtering and SAO overlap as a wavefront over two unit
slots, under a fixed slot schedule with reserved input and SAO slots. That
schedule is not implemented. Section Throughput gives what the phases cost.

A tile is stored in rows. The vertical pass filters along rows, and the
horizontal pass along columns, so a transpose mux between the SRAM output and
the window register turns the tile for the horizontal pass. "A Parallel
Hardware Architecture for H.264/AVC Deblocking Filter", section III.3, uses
the same reordering between its two filter directions.

Samples that a later unit or the CTU row below can still change stay in the
column and row stores of the working buffer, or in the above-row SRAMs, until
they are final. The output stage marks the last beat of each CTU and of each
picture. The CTU and picture completion that the registers report take effect
when the marked beat transfers.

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

Margins
~~~~~~~

Each unit needs samples of its left and upper neighbours for deblocking and
SAO. The sizes follow from the reach of the filters. A luma filter reads
eight samples and changes at most seven on each side of an edge. The edge at
row 64 of a unit belongs to the unit below. It reads rows 56 to 63 and can
change rows 57 to 63. Row 56 is final once the unit's own horizontal pass
ends, but its SAO needs row 57, so rows 56 to 63 leave with the unit below.
That unit also needs row 55 as the upper SAO neighbour of row 56, which makes
9 rows.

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

The RTL keeps the margins as whole tiles, which rounds them up:

=======  ===================  ===================  ================================
Plane    Margin needed        Margin kept          Tiles
=======  ===================  ===================  ================================
Luma     10 columns, 9 rows   16 columns, 12 rows  ``tx`` -2 to -1, ``ty`` -3 to -1
Chroma   6 columns, 5 rows    8 columns, 8 rows    ``tx`` -1, ``ty`` -2 to -1
=======  ===================  ===================  ================================

Address map
~~~~~~~~~~~

The buffer holds one unit workspace, two column stores and two row stores.
Tile coordinates are relative to the unit, in tiles of 8x4 samples. Within
each area the tiles are numbered in row-major order, and the tile with index
``i`` lies at word ``base + (i >> 1)`` of its group. The two tiles of a word
address, indices ``2m`` and ``2m + 1``, are neighbours in a row or, in rows of
odd length, lie across a row end, so they always fall in different groups.
Each group uses 253 of its 256 words, 506 of the 512 in all.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Area
     - ``tx``
     - ``ty``
     - Words in each group
   * - Workspace, luma
     - -2 to 7
     - -3 to 15
     - 0 to 94
   * - Workspace, chroma, Cb then Cr
     - -1 to 3
     - -2 to 7
     - 95 to 144
   * - Column store ``CS[uy]``, luma
     - 6 to 7
     - -3 to 15
     - 145 to 163, plus 29 for ``uy`` = 1
   * - Column store ``CS[uy]``, chroma
     - 3
     - -2 to 7
     - 164 to 173, plus 29 for ``uy`` = 1
   * - Row store ``RS[ux]``, luma
     - -2 to 7
     - 13 to 15
     - 203 to 217, plus 25 for ``ux`` = 1
   * - Row store ``RS[ux]``, chroma
     - -1 to 3
     - 6 to 7
     - 218 to 227, plus 25 for ``ux`` = 1

The stores keep workspace coordinates. ``CS[uy]`` carries the right-hand
tile columns of a unit in unit row ``uy`` to the left margin of the next CTU's
unit in the same row. ``RS[ux]`` carries the bottom tile rows of the top unit
``(ux, 0)`` to the top margin of the bottom unit ``(ux, 1)``.

Copy-in fills the left margin from ``CS[uy]``. It fills the top margin from
``RS[ux]`` for a bottom unit, and from the above-row SRAMs for a top unit. The
above-left corner of a bottom unit comes from both stores: luma tile column
-2 from ``CS[1]`` and column -1 from ``RS[ux]``, and the chroma tile at ``tx``
= -1 is merged from the left half in ``CS[1]`` and the right half in
``RS[ux]``. Copy-out writes workspace tile columns 6 and 7 (chroma 3) into
``CS[uy]``, and for a top unit tile rows 13 to 15 (chroma 6 and 7) into
``RS[ux]``. The margin engine moves one tile a cycle.

The plan packed the margins densely, 32 samples to a word, beside two unit
slots, in 504 of the 512 words. With whole tiles, one workspace and the
stores fill 506 words, so the RTL has no room for a second unit workspace.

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

The words of CTU column ``cx`` hold the columns that the horizontal pass of
that CTU covers. With ``X = 128*cx`` and ``Xc = 64*cx``, these are luma
columns ``X - 8`` to ``X + 119`` and chroma columns ``Xc - 4`` to
``Xc + 59``. A CTU's horizontal pass cannot cover its own last eight luma
columns, which wait for the next CTU's vertical edge, and it covers the
previous CTU's last eight instead. Aligned this way, no word splits a
four-column segment.

Word layout
~~~~~~~~~~~

Word ``k`` (0 to 3) of CTU column ``cx`` lies at address ``4*cx + k`` in both
sets and covers 32 luma or 16 chroma columns. In the luma set, SRAM ``m``
(``luma_above_m``) holds bits ``256m+255`` down to ``256m``, and the chroma
set is split in the same way.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Set
     - Bits
     - Contents
   * - ``luma_above``
     - ``320i+319:320i``, ``i`` = 0 to 3
     - Tile ``j = 4k + i`` of rows 124 to 127, luma columns ``X - 8 + 8j``
       to ``X - 1 + 8j``, in the layout of a working-buffer tile
   * - ``chroma_above``
     - ``479:0``
     - Cb chunks ``2k`` and ``2k + 1``, 240 bits each
   * - ``chroma_above``
     - ``959:480``
     - Cr chunks ``2k`` and ``2k + 1``
   * - ``chroma_above``
     - ``1279:960``
     - Luma row 123 in four 8-sample segments, segment ``i`` over the same
       columns as tile ``j = 4k + i``

Chroma chunk ``n`` covers chroma columns ``Xc - 4 + 8n`` to ``Xc + 3 + 8n``
of rows 61 to 63, with column ``c`` of row ``61 + r`` at bits
``10*(8r+c)+9`` down to ``10*(8r+c)`` of the chunk. A chunk straddles two
working-buffer chroma tiles, so the above-row engine turns each word through a
1,280-bit gearbox and carries half a chunk from one word to the next.

A top unit ``(ux, 0)`` reads words ``4*cx + 2*ux`` to ``4*cx + 2*ux + 2``,
three reads of each set. Unit ``(0, 1)`` writes words ``k`` = 0 and 1, and
unit ``(1, 1)`` writes ``k`` = 2 and 3. The bottom unit at the right picture
edge also writes the word after its last one, which holds the picture's last
columns, so the highest address in use is 240, at a width of 7,680 samples.

The third word that a top unit ``(1, 0)`` reads is word 0 of the next CTU
column. Unit ``(0, 0)`` of that CTU reads it as well, and only its unit
``(0, 1)`` rewrites it, after both reads. No word is therefore overwritten
while a CTU of the row still needs its old contents.

SAO of the deferred rows runs one column behind their horizontal pass, from
luma column ``X - 9`` to ``X + 118`` and chroma column ``Xc - 5`` to
``Xc + 58``. Column ``X - 9`` needs its left neighbour ``X - 10``, and both
lie in the previous CTU's words, which that CTU has already overwritten. The
column store ``CS[0]`` carries them: the previous CTU's unit ``(1, 0)``
loaded its copy of the rows above into tile rows -2 and -1 of its workspace,
and copy-out saved tile columns 6 and 7 of those rows with the rest. The
plan's registers for these 22 samples are not needed.

At the left picture edge the first eight luma positions of word 0 (four in
chroma) are unused.

Coding data and SAO parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``coding_above`` keeps, for each 4x4 block of the bottom 4x4 row of the CTU
row above, the 117 bits of its record that the CTU-boundary edge needs from
the P side (1,920 entries at 7,680 samples). Its spare 128 entries hold the
P-side records of the current CTU's left column and inner unit boundaries.

``sao_above`` keeps the SAO parameters and the four ``sao_across`` flags of
each CTU of the row above. Entry ``cx`` holds the three 31-bit parameter sets
in bits 92 to 0, as in header beat 1, and the flags in bits 96 to 93, with
``sao_across_left`` in bit 93 and ``sao_across_above_right`` in bit 96. The
remaining bits are zero.

The deferred rows that a CTU finishes start one column inside the CTU to its
left, so the next CTU still needs the old entry. When a CTU's header arrives,
the scheduler reads entry ``cx``, the parameters of the CTU above, and then
writes the previous CTU's entry from its kept header. The parameters read for
the previous CTU become the above-left ones. In a picture one CTU wide the
CTU above is the previous CTU, whose entry is written only in that cycle, so
the scheduler takes its parameters from the kept header instead. For the same
reason the scheduler keeps the previous CTU's whole header (deblocking
offsets, disable flag, SAO parameters and ``sao_across`` flags) beside the
current one, and the left-margin strips use it. An edge takes its offsets and
disable flag from the CTU that holds its Q side, and a sample takes its SAO
parameters from its own CTU.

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
     - Working buffer: the unit workspace, two column stores and two row
       stores

Every SRAM read is captured in a register in the cycle after the read. The
path from the SRAM output to that register holds at most eight gate levels,
and only the working buffer uses them, for its group swap and transpose mux.
The SRAMs are the kit's abstract models with a typical view only (0.7 V,
25 C), with 218 ps from clock to read data and 50 ps of setup and hold on
every input. Every timing figure that rests on them is an estimate.

Pipeline and the eight-cycle rule
---------------------------------

Every working-buffer sample that a filter pass reads must be written back
within 8 cycles of its read, because the horizontal pass reads again what the
vertical pass has just written, and a pass must not run ahead of unfiltered
neighbours.

A pass walks the workspace in cells. A cell is 8 samples along the walk on
``LUMA_LINES`` lines for luma, or on four lines for chroma, and is one tile
or a pair of tiles, one from each group. The pass reads one cell every second
cycle. The boundary operation of a cell filters the edge between the cell
and the one before it, and in luma an inner operation filters the edge inside
the cell. With cell ``n`` read in cycle ``2n``:

======================  ==========================================================
Cycle                   Step
======================  ==========================================================
``2n``                  Cell ``n`` read from its group or groups
``2n+1``                Read data through the group swap and transpose, captured
                        in the window at the end of the cycle
``2n+2`` to ``2n+4``    Boundary operation of cell ``n``, registered from the
                        capture, in the filter
``2n+3`` to ``2n+5``    Inner operation of luma cell ``n``, registered from
                        the window at ``2n+2``, in the filter
``2n+4`` to ``2n+6``    Boundary operation of cell ``n + 1``, which also
                        changes cell ``n``
``2n+7``                Results merged into cell ``n``, cell ``n`` written back
======================  ==========================================================

Each operation starts from registers, and the filters have a latency of three
cycles. A tile is therefore written back seven cycles after its read, one
cycle inside the rule. Reads fall on even cycles and writes on odd ones, so a
pass never meets itself on a port. The next walk over the same tiles reaches
them at least five cells later, so no tile is read again within 10 cycles,
after its write-back. The merge takes sample ``i`` of a side from the filter
only when ``i`` is below that side's filter length, so an operation at bS 0
changes nothing.

An assertion in ``ilf_buf_pass`` checks, on both groups, that every tile a
pass reads is written back to the same word seven cycles later. A second
assertion in ``ilf_ctu_buffer`` checks that at most one engine drives each
group's port in a cycle. Both are active in every testbench run.

One filter stage more would move the write-back to cycle ``2n+8``, an even
cycle, where the pass reads, and the next odd cycle is past the rule. With the
walk as built, the filters must therefore fit their work into three stages.

Walks
~~~~~

======================  =================  ====================================
Pass                    Cell               Walk
======================  =================  ====================================
Luma vertical, 4 lines  One tile           Along each tile row, ``tx`` = -1
                                           to 7
Luma vertical, 8 lines  Tile pair, 8 rows  Along each 8-row band, ``tx`` = -1
                                           to 7
Luma horizontal         Tile pair, 8 rows  Down a strip of ``LUMA_LINES``
                                           columns, from tile rows -2 and -1
                                           to 14 and 15
Chroma vertical         One tile           Along each tile row, ``tx`` = -1
                                           to 3, Cb then Cr
Chroma horizontal       Tile pair, 8 rows  Down a 4-column strip, from tile
                                           rows -2 and -1 to 6 and 7, Cb then
                                           Cr
======================  =================  ====================================

The first cell of each walk lies in the margin. It has no operation of its
own and holds the P side of the unit's first edge. The luma horizontal strips
start 8 columns left of the unit when it has a left neighbour and end at
column 55, or at the picture's right edge, because columns 56 to 63 wait for
the next unit's vertical edge. At ``LUMA_LINES`` = 4 each tile pair is therefore read and
written twice in the horizontal pass, once for each 4-column half, and the
half that is not filtered is written back unchanged. The chroma horizontal
strips start 4 chroma columns left of the unit when it has a left neighbour
and end at chroma column 27.

The passes have both ports to themselves for their whole phase, so they never
stall, and the bounds above hold under any stall of the streams.

Unit phases
-----------

The table gives each phase of a unit with its working-buffer accesses and its
cycles. The figures are averages per unit over the workload picture, 512x256
samples or eight CTUs, at ``LUMA_LINES`` = 4, on the RTL that run 004
measured. The plan's fixed slot schedule with reserved input and SAO slots is
not implemented, and this table replaces its port budget.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Phase
     - Working-buffer accesses
     - Cycles
   * - Input
     - 192 writes
     - Overlaps the previous unit's SAO, the two together 1,033 on average
   * - Copy-in
     - 108 (top unit) to 214 (bottom unit)
     - 99
   * - Above load, top units
     - 24 writes, and 3 reads of each above-row set
     - 63
   * - Passes
     - 1,344: luma vertical 288, luma horizontal 576, chroma vertical 160,
       chroma horizontal 320
     - 907
   * - Copy-out
     - 210 (top unit) or 116 (bottom unit)
     - 109
   * - Above store, bottom units
     - 28 reads, and 2 writes of each above-row set
     - 47
   * - SAO
     - About 1,430
     - About 1,000

The pass counts follow from the walks. The luma vertical pass takes 144 cells
of one tile, the luma horizontal pass 144 cells of two tiles (16 strips of 9
cells), and each chroma pass 80 cells. The tiles of a cell are read once and
written once, and each cell takes two cycles, so the passes take 896 cycles and a
short flush. At ``LUMA_LINES`` = 8 the luma passes take 72 cells each and
the passes need 1,056 accesses in 619 cycles. SAO reads the tiles that hold
rows ``y - 1`` to ``y + 1`` for every output row ``y``, so it reads most
tiles several times.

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

The workload run of the testbench measures the period with the source always
valid and the sink always ready, and SAO on in every CTU. It prints
``FIGURE ctu_cycles N``, the mean number of cycles between the completion of
consecutive CTUs, over the CTUs after the first. The target is 4,000 or
less.

The RTL as built misses the target. The workload run gave 8,823 cycles a CTU
at ``LUMA_LINES`` = 4 (run 004), and a workload run at ``LUMA_LINES`` = 8
gave 7,666. The phases of a unit run one after another, and only the next
unit's input overlaps the current unit's SAO. Input with SAO, copy-in, the
passes and copy-out add up to about 2,150 cycles a unit and 8,600 a CTU
before the above-row transfers, close to the measured 8,823. The passes and
SAO walk every cell whatever the coding, so the period depends little on the
coding.

Reaching 4,000 cycles needs a second unit workspace, so that the input and
SAO of one unit overlap the passes of the next, and an SAO that reads each
tile about once. The whole-tile margins fill 506 of the 512 words, so a
second workspace fits only with the plan's densely packed margin words.
Even with both changes, and SAO at the plan's 290 reads a unit, the
accesses in the table keep the two ports busy for about 1,090 cycles a unit
at ``LUMA_LINES`` = 4, about 4,350 cycles a CTU, because the margin moves
add about 325 accesses a unit. At ``LUMA_LINES`` = 8 the same count is about
3,780 cycles a CTU. At 4 the margin moves must therefore shrink as well.
These are counts from the table, not measurements.

Luma lines per cycle
--------------------

``LUMA_LINES`` is the one sizing parameter, the number of luma lines that the
filter array takes in one operation. It is 4 or 8. Values from 5 to 7 are not
used. A luma decision holds for a four-line segment and reads lines 0 and 3,
so an operation of 5 to 7 lines splits a segment from the lines that decide
it. A strip of 5 to 7 columns also straddles the 8-wide tiles, so that each
access needs two tiles of one group.

The first synthesis of the whole design decided the setting:

================  ================  ================
Figure            LUMA_LINES = 4    LUMA_LINES = 8
================  ================  ================
Cells             86,189            112,779
Cell area (um2)   12,700            16,287
SLVT share        9.8%              11.8%
Passes per unit   907 cycles        619 cycles
Workload period   8,823 cycles      7,666 cycles
================  ================  ================

The cell figures come from runs 001 and 002, and the cycle figures from
workload runs at each setting, run 004 at 4. ``LUMA_LINES`` is 4, because at
8 the design is over the 100,000-cell ceiling on its planned size, twice the
50,000-cell estimate. The setting of 8 shortens the passes, but neither
setting reaches the 4,000-cycle target with the phases as built.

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
floorplan and stitched by location after a first global placement. In the
first placement (run 003) 18,004 flops were swapped, chains 0 to 14 hold
1,195 or 1,196 flops each, chain 15 holds 76, and the 10 synchronizer stages
stay off the chains. ``test_mode`` bypasses the reset synchronizers, and
every clock gate's test enable is ``scan_en``. The bypass select in
``ilf_reset_sync`` is an AO22 cell with two inverters, instantiated from the
library. Synthesis mapped the same select written in RTL to an OA222 with a
consensus term, through which the raw reset still reached the logic with
``test_mode`` at 0 (run 007), so the crossing check could not prove that the
reset passes only the synchronizer.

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

The plan assumed about 6,000 um2 of cells, which gave a core of about
404 x 252 um. The first synthesis (run 001) gave ``Ac`` = 12,700 um2, so
``A`` is about 114,700 um2. The first placement (run 003) measured:

==========================  ==========================
Figure                      Run 003
==========================  ==========================
Core                        427.68 x 267.84 um
Aspect ratio                1.597:1
Die                         432.0 x 272.16 um
Starting utilization        53.05%
South pin gap               60.1 um
==========================  ==========================

The outline follows the cell area of the synthesized netlist and changes
with the RTL.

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
are first estimates. The global route estimate of run 003 had no overflow,
but no route has yet confirmed the widths. In that placement almost no logic
landed in the south-west corner, where the plan puts the input staging.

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

The standard-cell rails are on M1 and M2, with straps on M5 to M7 and via
stacks up to a mesh on M8 and M9 at a pitch of 21.6 um. A macro grid from M5
lands on each SRAM's M4 supply stripes. The block's supply pins are its M9
straps, 20 for each rail.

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
column 15 mW. The standard cells add 19.4 mW on the workload run (run 013).
With a mesh pitch of 43.2 um the working-buffer SRAMs at the east edge lay
about 25 um from the nearest M9 strap and dropped 3.7% (run 007). At 21.6 um
the worst drop is 2.31% on VDD and 2.16% on VSS (run 013). The M9 straps are the block's supply pins and are fed along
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
     - At most 15% of the workload figure, with the stream inputs held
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
