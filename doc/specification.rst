Keelson-ILF specification
=========================

Keelson-ILF is the deblocking and SAO stage of the 8K decoder. It takes
reconstructed 10-bit 4:2:0 samples and per-4x4 coding data from
reconstruction, applies the deblocking filter of ITU-T H.266, clause 8.8.3,
and sample adaptive offset, clause 8.8.4, and passes the final samples to the
adaptive loop filter. Its target is one 128x128 CTU in at most 4,000 cycles of
the 1.0 GHz core clock under any coding, which is 7680x4320 at 120 frames a
second. The block is one flat level in ASAP7, top module ``keelson_ilf``,
with 20 SRAMs placed around its logic. It was planned at about 50,000 cells,
and its first synthesis counted 86,189.

The working buffer has two unit workspaces and margin stores written by the
passes, and a pipeline runs the input, the passes and SAO of three units at
once. The RTL of this design takes 3,680 cycles a CTU on the workload run,
3,971 at the longest (run 019). The first design, with one workspace and
phases run one after another, took 8,884 (run 016).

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
     - ``ilf_ctu_buffer``, ``ilf_buf_input``, ``ilf_buf_pass``,
       ``ilf_buf_pack``, ``ilf_buf_above``, ``ilf_buf_sao``,
       ``ilf_edge_scheduler``
     - Input staging into tiles, the working buffer and its port schedule,
       the deblocking passes and their margin write-back, packed margin
       words, the above-row SRAM ports and gather register, SAO reading and
       the output queue, unit order and the three-stage pipeline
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
     - Chroma large and normal filters with their decisions, two four-line
       segments an operation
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
(1,1), with CTUs in picture raster order. Three units are in flight at a
time, each in one stage of a three-stage pipeline:

#. Input. The input stage assembles each 8x4 tile from four sample beats,
   joins it with the tile's edge attributes from the boundary-strength unit,
   and writes it into a unit workspace of the working buffer.
#. Passes. The pass engine runs the luma vertical, luma horizontal, chroma
   vertical and chroma horizontal passes over the unit. A pass reads cells,
   filters them and writes them back. The write-back also saves the margins
   that later units need, in the margin stores.
#. SAO. The output stage reads the unit's output region once, tile by tile,
   corrects eight samples a cycle, and sends them through an 8-deep queue
   whose head drives ``flt_data``, in the order that the interface document
   gives.

The working buffer holds two unit workspaces. While unit ``k`` is in its
passes in one workspace, the output stage reads unit ``k - 1`` from the other
one, and the input writes unit ``k + 1`` into the same workspace behind the
output stage's reads. A unit period is the time from the start of one unit's
passes to the start of the next unit's passes. The stages hand over as
follows:

=====================  =====================================================
Stage                  Starts when
=====================  =====================================================
Passes of unit ``k``   The input of unit ``k`` is complete and the passes of
                       unit ``k - 1`` have ended, with its packed and
                       above-row words written
SAO of unit ``k``      The passes of unit ``k`` have ended, their margin
                       words are written, and the SAO of unit ``k - 1`` has
                       read its last word
Input of unit ``k``    The SAO of unit ``k - 2`` has started. Each tile
                       waits until the output stage has read the word that it
                       replaces
=====================  =====================================================

The sample input needs 768 beats a unit and the output 768 beats, so both
streams run through nearly every unit period, and the passes of the unit in
between run beside them. Section Port schedule gives how the three share the
two ports of the working buffer.

A tile is stored in rows. The vertical pass filters along rows, and the
horizontal pass along columns, so a transpose mux between the SRAM output and
the window register turns the tile for the horizontal pass. "A Parallel
Hardware Architecture for H.264/AVC Deblocking Filter", section III.3, uses
the same reordering between its two filter directions.

Samples that a later unit or the CTU row below can still change, and samples
that a later unit's SAO reads as neighbours, are kept in the margin stores
of the working buffer or in spare words of the above-row SRAMs until their
last reader has read them. The output stage marks the last beat of each CTU
and of each picture. The CTU and picture completion that the registers report
take effect when the marked beat transfers.

Working buffer
--------------

The working buffer is two groups, A and B, of three 256x128 SRAMs each. A
group word is 384 bits and holds one tile: 8x4 samples in 320 bits, sample
``(c, r)`` at bits ``10*(8r+c)+9`` down to ``10*(8r+c)``, and 64 bits of edge
attributes. In a luma tile the attributes are four 16-bit segment records,
for the tile's left edge, its inner vertical edge and the two halves of its
top edge. In a chroma tile they are three pairs of 10-bit half-segment
records, for the left edge and the two halves of the top edge, each half
with its own bS, length and mapped chroma QP, and a bit that marks a top
edge on a CTU boundary. Tile
``(tx, ty)`` of a workspace lies in group ``(tx + ty) mod 2``, so its
horizontal and vertical neighbours lie in the other group. Each group makes
one access a cycle, so the buffer makes two accesses a cycle, each a read or
a write. The segmented single-port memories of "Hardware Design of High
Performance HEVC Deblocking Filter for UHD Videos", section III.3, avoid read
and write hazards in the same way.

A packed word holds 32 samples of a margin in one of three shapes: four
columns of 8 rows, two columns of 16 rows, or one row of 32 columns, at the
bit positions of a tile's samples in row-major order. Its attribute bits are
unused.

Address map
~~~~~~~~~~~

Each group has 256 words. Tile coordinates are relative to the unit, in tiles
of 8x4 samples, and within an area the tiles are numbered in row-major order.
The tile with index ``i`` lies at word ``base + (i >> 1)`` of its group. The
two tiles of a word address are neighbours in a row, so they always fall in
different groups.

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 26

   * - Area
     - Tiles
     - Words in each group
     - Holds
   * - Workspace ``s`` (0 or 1), luma
     - ``tx`` 0 to 7, ``ty`` 0 to 15
     - ``96s`` to ``96s + 63``
     - One unit
   * - Workspace ``s``, Cb then Cr
     - ``tx`` 0 to 3, ``ty`` 0 to 7
     - ``96s + 64`` to ``96s + 95``
     - One unit
   * - Edge stores ``E0``, ``E1``, ``E2``
     - 16 luma tiles each
     - 192 to 215
     - Right luma margin of a unit
   * - Row stores ``T0``, ``T1``
     - 35 words each
     - 216 to 250
     - Bottom margin of a top unit
   * - Spare
     -
     - 251 to 255
     -

Unit ``k``, counted in the order of processing from the first unit after
reset and across pictures, uses workspace ``k mod 2``. The pipeline runs on
from one picture into the next: the first unit of a picture waits for the
last units of the picture before under the same rules as any other unit.

Margins
~~~~~~~

A luma filter reads eight samples and changes at most seven on each side of
an edge. The edge at column 64 of a unit belongs to the unit to its right. It
reads columns 56 to 63 and changes 57 to 63, so the horizontal pass of
columns 56 to 63 waits for that unit as well, because a horizontal segment's
decision reads columns 0 and 3 of the segment. Column 55 is final after the
unit's own horizontal pass, but its SAO needs column 56, so the output of
columns 55 to 63 waits for the unit to the right, which also reads column 54
as a neighbour. The same reasoning gives rows 56 to 63 for the filters and
row 55 for SAO at the bottom of a top unit, and chroma columns 28 to 31 and
rows 28 to 31 for the filters, with columns 26 and 27 and row 27 for SAO.

Each unit leaves four kinds of margin behind. The right margin is needed by
the unit to its right. For a unit with ``ux`` = 0 that is the next unit, and
for ``ux`` = 1 it is the same unit row of the next CTU, three units later. The
bottom margin of a top unit is needed by the unit below, two units later.

.. list-table::
   :header-rows: 1
   :widths: 22 32 22 24

   * - Margin
     - Samples, relative to the unit
     - Kept in
     - Written by
   * - Right luma
     - Columns 56 to 63, rows 0 to 63, as 16 tiles with their attributes
     - An edge store
     - The vertical pass, as it writes back tile column 7
   * - Right chroma
     - Columns 28 to 31, rows 0 to 31, Cb and Cr, 8 packed words, with the
       records of the horizontal edges in those columns
     - A margin slot in spare words of the above-row SRAMs
     - The chroma vertical pass, as it writes back tile column 3
   * - SAO columns
     - Luma columns 54 and 55 from row -5 (top unit) or -8 (bottom unit) to
       row 63, chroma columns 26 and 27 from row -3 or -4 to row 31, 10
       packed words
     - The same slot
     - The horizontal passes, as they write back tile column 6 (luma) and
       3 (chroma)
   * - Bottom, top units only
     - Luma rows 56 to 63 of columns -8 to 55 as 16 tiles, luma row 55 of
       columns -10 to 55, chroma rows 28 to 31 of columns -4 to 27 and chroma
       row 27 of columns -6 to 27. At the picture's right edge the columns
       run to 63 (luma) and 31 (chroma)
     - Row store ``T[ux]``
     - The horizontal passes, as they write back the last cell of each
       strip, and the packing stage for columns -10 and -9 of row 55 (chroma
       -6 and -5 of row 27), which it reads once from the left neighbour's
       SAO columns

The consumer reads each margin as the first cells of its walks, and its
output stage reads what it outputs from it. The right luma margin then moves:
the consumer's horizontal pass writes the deferred strip back into the
consumer's own tile column 7, whose words its vertical pass has already
emptied into a new edge store. The edge store is therefore free once the
consumer's horizontal pass has ended, and the consumer's output stage reads
columns 56 to 63 of its left neighbour from its own workspace. Nothing else
moves, and no engine copies a margin.

A unit at the picture's right edge keeps its own tile column 7, so its
deferred strip goes elsewhere: a unit with ``ux`` = 1 writes it into its own
edge store, which it does not need at the edge, and a unit with ``ux`` = 0
leaves it in the left neighbour's edge store, whose next writer comes two
periods after the unit's SAO.

The slot of the right chroma margin has five words of 1,280 bits, four packed
words a word. Word 0 holds the Cb and Cr packed words of rows 0 to 15, and
word 1 those of rows 16 to 31. Words 2 to 4 hold the SAO columns, luma first,
and the 21-bit records of the eight chroma edges, in 24-bit slots, in the
spare quarter of word 4. The packing stage writes a slot word by reading it, merging its part and
writing it back, since the SRAMs have no write mask. It writes the records
last in the unit, and the consumer's deferred chroma strip reads them in the
cycle before its first cell of rows. The packing stage also reads the corner
samples of the row store from the left neighbour's slot at the start of the
unit.

Lifetimes
~~~~~~~~~

A margin is live from the unit period in which its producer's passes write it
to the unit period in which its last reader reads it. Counted in unit periods
``p`` from the producer's own:

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Margin
     - ``ux``
     - Last reader
     - Live
   * - Right luma, edge store
     - 0
     - Horizontal pass of unit ``p + 1``
     - ``p`` to ``p + 1``
   * - Right luma, edge store
     - 1
     - Horizontal pass of unit ``p + 3``
     - ``p`` to ``p + 3``
   * - Right chroma and SAO columns
     - 0
     - SAO of unit ``p + 1``
     - ``p`` to ``p + 2``
   * - Right chroma and SAO columns
     - 1
     - SAO of unit ``p + 3``
     - ``p`` to ``p + 4``
   * - Bottom, row store
     - 0 or 1
     - SAO of unit ``p + 2``
     - ``p`` to ``p + 3``

The right chroma margin and the SAO columns take four slots in the spare
words of the above-row SRAMs. Every store (``E0`` to ``E2``, ``T0``, ``T1``
and the four slots) has a busy flag, which its producer's passes set and its
last reader clears, the SAO included. A producer takes the first free store
of its kind, and its passes start only when one of each kind that they will
write is free. A CTU at the right or bottom picture edge can have two units
or one, so the next producer of a kind can come earlier than the lifetimes
above suggest, and the flags then hold its passes for part of a period. A row
store holds 35 words, of which the right edge uses 33.

On the 384x384 workload picture, and on pictures of 128x128, 128x384,
384x128 and 320x224, the planning model ``scripts/buffer_plan.py`` follows
every sample through these stores. It finds each read in the store and
version that the walks below name, and no word overwritten while a read of
its old contents is due. Its peaks of live margin words are:

================================  ==========  ===========================
Store                             Peak        Room
================================  ==========  ===========================
Edge stores                       48 words    3 stores of 16
Row stores                        64 words    2 stores of 35
Working buffer, in all            110 words   128 beside the workspaces
Margin slots, each above-row set  10 words    15 spare addresses
================================  ==========  ===========================

An assertion checks, for every margin word of the working buffer and of the
above-row spare slots, that the word is not written while a read of its old
contents is still due. It is active in every testbench run.

At the picture's right edge a unit has no right neighbour. It keeps its last
columns in its workspace, its horizontal pass runs to the edge with a ninth
luma strip, and it writes no right margin. A unit of the last unit row
writes no bottom margin. At the left picture edge a unit reads no right margin, and at the top of the picture
no row of the CTU row above.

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
``10*(8r+c)+9`` down to ``10*(8r+c)`` of the chunk.

Access by the passes and SAO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass engine and the output stage use the above-row sets directly, with no
copy into the working buffer. Each set makes one access a cycle, beside the
working buffer's two.

- The first cell of each luma strip of a top unit is a single tile, rows 124
  to 127 of the CTU row above, read from ``luma_above``. In the same cycle
  the pass reads luma row 123 of the same columns from ``chroma_above``,
  because the SAO columns of a top unit begin at row 123. The cell is
  written back seven cycles later, with the rest of the word from a hold
  register that keeps the word as read and takes in each write-back. A
  later cell of the same word takes the other parts of the word from the
  hold register, so that one cell's write cannot undo another's.
- The first cell of each chroma strip of a top unit is a single tile, rows
  60 to 63 of which rows 61 to 63 are kept. An 8-column cell at an odd tile
  column straddles two chunks of two words, so it takes two reads, in the
  cycle before the cell's read and in its read cycle, and two writes, in
  the write-back cycle and the one after it.
- The output stage reads rows 123 to 127 and chroma rows 61 to 63 of the
  region of a top unit from both sets, once each, but only in the columns
  of its own unit column. It takes columns -10 and -9 of those rows from the
  left neighbour's SAO columns, because unit ``(0, 1)`` can rewrite word
  ``4*cx + 1`` while unit ``(1, 0)`` is still in its SAO.
- The bottom units write their rows for the CTU row below as their
  horizontal passes write back the last cell of each strip. Three 1,280-bit
  gather registers collect the words, one for ``luma_above`` and two for
  ``chroma_above``, whose chunks are 4 columns off the strips, and each word
  is written once it is complete. Luma row 123 waits in the chroma gather
  registers for the chroma pass. At the right picture edge a third chroma
  word is open at once, and the last one is written by read, merge and
  write.
- The pass engine's reads of the sets go to two 1,280-bit hold registers,
  shared by both sets. Each read loads its register in the cycle after the
  read, and each write of the pass merges its samples into the register and
  writes the merged word. A top unit's first luma cell uses both, for the
  ``luma_above`` word and for row 123 from ``chroma_above``. Only top units
  and the chroma passes use the second, so it also serves as the luma gather
  register of a bottom unit, and the buffer holds four 1,280-bit registers in
  all.
- The right chroma margins and the SAO columns occupy four slots of five
  words each at addresses 241 to 250 of both sets, slots 0 and 1 in
  ``luma_above`` and slots 2 and 3 in ``chroma_above``. A slot word holds four
  packed words.

The pass engine has the sets' ports on the cycles of its cells, and every
other access takes a free cycle. Reads and writes of the margin slots and
the gather writes wait in short queues for one.

A top unit ``(ux, 0)`` reads luma words ``4*cx + 2*ux`` and
``4*cx + 2*ux + 1``, and chroma words ``4*cx + 2*ux`` to ``4*cx + 2*ux + 2``. Unit ``(0, 1)`` writes words ``k`` = 0 and 1, and
unit ``(1, 1)`` writes ``k`` = 2 and 3. The bottom unit at the right picture
edge also writes the word after its last one, which holds the picture's last
columns, so the highest address in use by the rows is 240, at a width of
7,680 samples. Addresses 241 to 250 hold the margin slots, and 251 to 255 are
spare.

The third chroma word that a top unit ``(1, 0)`` reads is word 0 of the next
CTU column. Unit ``(0, 0)`` of that CTU reads it as well, and only its unit
``(0, 1)`` rewrites it, after both reads. In a CTU two units wide no word is
therefore overwritten while a CTU of the row still needs its old contents.

In a CTU one unit wide, below the first CTU row, unit ``(0, 1)`` follows
unit ``(0, 0)`` directly and rewrites words ``4*cx`` to ``4*cx + 2`` of both
sets while the output stage of ``(0, 0)`` still reads them. Its passes
therefore start only once that output stage has read the ``luma_above`` words
and luma row 123, in its first luma tile rows. Its chroma gather words and
the Cb and Cr parts of its right-edge word wait in their registers until that
output stage has read its Cr rows 61 to 63, and the Cr part has a register
of its own.

SAO of the deferred rows runs one column behind their horizontal pass, from
luma column ``X - 9`` to ``X + 118`` and chroma column ``Xc - 5`` to
``Xc + 58``. Column ``X - 9`` needs its left neighbour ``X - 10``, and both
lie in the previous CTU's words, which that CTU has already overwritten. The
SAO columns of the previous CTU's unit ``(1, 0)`` carry them: its luma strip
of columns 48 to 55 read rows 123 to 127 from both sets as its first cell,
and the write-back packed columns 54 and 55 of those rows with the rest.

At the left picture edge the first eight luma positions of word 0 (four in
chroma) are unused.

Coding data and SAO parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``coding_above`` keeps, for each 4x4 block of the bottom 4x4 row of the CTU
row above, the 115 bits of its record that the CTU-boundary edge needs from
the P side, with the chroma QPs already mapped through both tables (1,920
entries at 7,680 samples). Its spare 128 entries hold the P-side records of
the current CTU's left column and inner unit boundaries, and the chroma
attributes of each chroma tile, six half segments in 115 bits.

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
reason the scheduler keeps whole headers (deblocking offsets, disable flag,
SAO parameters and ``sao_across`` flags) of earlier CTUs. Three units are in
flight, and the output stage of unit (0,1) still outputs columns of the CTU
two before the newest header, so the scheduler keeps the headers of the last
three CTUs, and each unit in flight carries the index of its own CTU's header
and its left CTU's. The left-margin strips use the left CTU's header. An edge takes its offsets and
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
     - Luma rows 124 to 127 of the CTU row above, margin slots 0 and 1
   * - ``chroma_above_0`` to ``_4``
     - fakeram7_256x256
     - 256 x 1,280 bits across five
     - Cb and Cr rows 62 and 63, chroma row 61 and luma row 123 before SAO,
       margin slots 2 and 3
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
     - Working buffer: two unit workspaces, three edge stores and two row
       stores

Every SRAM read is captured in a register in the cycle after the read. The
path from the SRAM output to that register holds at most eight gate levels.
The pass engine's capture register takes the working buffer's groups and a
tile of either above-row set through one source select, the group swap and
the transpose mux, and the output stage's capture register through a source
select and a shift.
The SRAMs are the kit's abstract models with a typical view only (0.7 V,
25 C), with 218 ps from clock to read data and 50 ps of setup and hold on
every input. Every timing figure that rests on them is an estimate.

Pipeline and the eight-cycle rule
---------------------------------

Every working-buffer sample that a filter pass reads must be written back
within 8 cycles of its read, because the horizontal pass reads again what the
vertical pass has just written, and a pass must not run ahead of unfiltered
neighbours.

A pass walks the unit in lines of cells. A line is a row band for the
vertical passes and a column strip for the horizontal ones. A cell is 8
samples along the walk on 8 lines for luma, or on four lines for chroma, and
is one tile, a pair of tiles, one from each group, or one packed word. The
first cell of a line lies in a margin. It has no operation of its own and
holds the P side of the unit's first edge. The pass reads one cell every
second cycle. The boundary operation of a cell filters the edge between the
cell and the one before it, and in luma an inner operation filters the edge
inside the cell. With cell ``n`` read in cycle ``2n``:

======================  ==========================================================
Cycle                   Step
======================  ==========================================================
``2n``                  Cell ``n`` read from its group, groups or above-row set
``2n+1``                Read data through the source select, group swap and
                        transpose, captured in the window at the end of the cycle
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
pass never meets itself on a port. The merge takes sample ``i`` of a side
from the filter only when ``i`` is below that side's filter length, so an
operation at bS 0 changes nothing. One filter stage more would move the
write-back to cycle ``2n+8``, an even cycle, where the pass reads, and the
next odd cycle is past the rule, so the filters must fit their work into three
stages.

The write-back of cell ``n`` needs the boundary operation of cell ``n + 1``,
so the cells of a line are read back to back and a line never stalls once it
has started. Between lines the pass engine inserts empty cells, which leave
both ports free on their read and write cycles. It inserts two after every
line, and three after a line of fewer than three cells, whose write-back to
an above-row word would otherwise meet the next line's first read. It inserts more only while the input's staging is full and its oldest
tile's word is already released, or while the output stage has a word that
it may read now and none read ahead. Neither condition can wait on the
passes. The planning model saw at most 8 empty cells in a row with the
streams always ready and 13 with stalls, and an assertion checks that no
more than 16 follow each other. Whatever the streams do, a line
therefore keeps the timing above. The next line over the same tiles reaches them at
least five cells later, after their write-back.

An assertion in the pass engine checks, on both groups and both above-row
sets, that every word a pass reads is written back seven cycles later, to the
target that the table of first and last cells gives. Both words of a two-word
chroma first cell, read in the cycle before the cell's read and in its read
cycle, are written back in the write-back cycle and the one after it, eight
cycles after their reads. A second assertion in
``ilf_ctu_buffer`` checks that at most one engine drives each port in a cycle.
Both are active in every testbench run, and both are cleared while the core
is in reset, since a reset ends reads that are never written back.

Walks
~~~~~

``LUMA_LINES`` is 8. Luma cells are pairs of tiles, and chroma cells of the
horizontal pass are pairs of tiles 8 columns wide. The chroma filter
therefore takes two four-line segments an operation, with a decision for
each.

======================  =======================  ===============================
Pass                    Cells                    Lines
======================  =======================  ===============================
Luma vertical           Tile pair, 8 rows        Each 8-row band, ``tx`` = -1
                                                 to 7
Luma horizontal         Tile pair, 8 columns     Strips ``tx`` = -1 to 6, each
                                                 from tile rows -2 and -1 to 14
                                                 and 15
Chroma vertical         One tile                 Each tile row, ``tx`` = -1 to
                                                 3, Cb then Cr
Chroma horizontal       Tile pair, 8 columns,    Strips ``tx`` = 0 to 3, each
                        or one packed word of    from tile rows -2 and -1 to 6
                        4 columns                and 7, then the deferred strip
                                                 of columns -4 to -1, Cb then Cr
======================  =======================  ===============================

The strips of ``tx`` = -1 (luma) and the 4-column chroma strip are the left
neighbour's deferred columns. The strips end at column 55 (luma) and 27
(chroma), or at the picture's right edge, because the columns after them wait
for the next unit's vertical edge. Where a chroma strip of ``tx`` = 3 covers
columns 24 to 31, only columns 24 to 27 are filtered and the rest are written
back unchanged. A chroma strip whose last tile row has no partner, in a unit
whose chroma height is not a multiple of 8, ends with a one-tile cell. The sources of the first and last cells follow the margins:

=============================  =====================================  =====================================
Cell                           Read from                              Written back to
=============================  =====================================  =====================================
Luma vertical, ``tx`` = -1     The left neighbour's edge store        The same edge store
Luma vertical, ``tx`` = 7      Workspace                              The unit's own edge store
Luma strip -1, rows 0 to 63    The left neighbour's edge store        The unit's own tile column 7
Luma first cell, top unit      ``luma_above``, rows 124 to 127,       The same words
                               and row 123 from ``chroma_above``
Luma first cell, bottom unit   Row store ``T[ux]``                    The same row store
Luma last cell, top unit       Workspace                              Row store ``T[ux]``
Chroma vertical, ``tx`` = -1   The left neighbour's margin slot       The same slot
Chroma first cell, top unit    ``chroma_above``, one or two words     The same words
Chroma first cell, bottom      Row store ``T[ux]``                    The same row store
unit
Chroma deferred strip          The left neighbour's margin slot       The same slot
=============================  =====================================  =====================================

A packing stage beside the write-back collects the packed margin words, the
SAO columns and the right chroma margin, from the cells as they are written
back, and writes each word once it is complete, on a free cycle of its
memory.

Port schedule
-------------

The pass engine has the ports on the cycles of its cells. The input, the
output stage and the packing stage take the cycles that it leaves free, on
the group or set that they need, in this order of priority: the packing
stage, the input when its staging is full, the output stage, and the input.
The packing stage comes first because it holds only a few partly filled
words. Behind both streams it waited 20 cycles for a row-store word in a
picture one CTU wide, while the next words of the same registers were due.
The input stages four tiles, and the output stage reads up to one tile row
ahead of its output. A line of 9 pair cells holds both ports of the working
buffer for at most 12 cycles in a row, which four staged tiles cover at one
sample beat a cycle.

The table gives the working-buffer accesses of one unit inside the picture,
at ``LUMA_LINES`` = 8, counted by the planning model from its walk list of the
384x384 picture, for a top unit, (1,0) of CTU (0,1), and a bottom unit, (1,1)
of CTU (0,0). Accesses to the above-row sets do not use the working buffer's
ports, and the last row gives them apart.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Activity, per unit
     - Top unit
     - Bottom unit
     - Cycles of the pass
   * - Input writes
     - 192
     - 192
     -
   * - Luma vertical pass, 72 pair cells and 8 lines
     - 288
     - 288
     - 176
   * - Luma horizontal pass, 72 pair cells and 8 lines
     - 256
     - 288
     - 176
   * - Chroma vertical pass, 80 tiles and 16 lines
     - 128
     - 128
     - 224
   * - Chroma horizontal pass, 40 tile cells, 10 packed words, 10 lines
     - 128
     - 148
     - 140
   * - Packed margin words
     - 7
     - 0
     -
   * - SAO reads
     - 186
     - 225
     -
   * - Total, and share of 1,810 slots in 905 cycles
     - 1,185 (65%)
     - 1,269 (70%)
     - 716
   * - Above-row set accesses, both sets
     - 156
     - 98
     -

The pass cycles include two empty cells after every line. The passes take
716 cycles a unit, and the input and the output each need 768 beats, so the
streams set the unit period and the passes run inside it. The planning
model's cycle simulation of the 384x384 picture, with the source always valid
and the sink always ready, gives unit periods of 822 to 931 cycles, 905 on
average. The period is set by contention during the luma passes, which hold
both groups on most cycles: there the input loses about 135 cycles a unit to
a full staging and the output about 115.

SAO reading
~~~~~~~~~~~

The output stage reads each word of a region once and keeps what it still
needs in registers. It reads the region in tile rows and reads the next tile
row while it sends the current one. It keeps:

- the next tile row, four lines of 74 samples;
- the current tile row, four lines of 74, which move up by one at each
  output row;
- the row above the output row, one line of 74. The row above the region
  enters through the first tile row, and the row below it arrives as the
  next tile row;
- the left neighbour's SAO columns (one slot word) and right chroma margin (one
  plane's half of a slot word);
- one 1,280-bit capture register.

The lines are 74 samples wide because a luma region at the right picture edge
runs from column -9 to 63 and needs column -10. A line keeps its samples on
the region's beat grid, so beat ``b`` of a row takes columns ``8b`` to
``8b + 9`` of three lines. Each word is captured in the cycle after its read
through a select of its memory, two to three gates behind the SRAM, and is
then placed one tile column a cycle. The samples come from the unit's own
workspace, from the edge columns that the unit's horizontal pass has moved
into tile column 7, from the row store, from the SAO columns and right chroma
margin of the left neighbour, and, for a top unit, from the above-row sets.
The left neighbour's slot words are read when a region starts and again
where the next slot word starts (luma row 48, chroma row 16). The output
stage makes 186 reads of the working buffer for a top unit and 225 for a
bottom unit.

The last line of a tile row needs the first line of the next tile row as its
lower neighbour. Its beats leave one by one as the next tile row is placed:
beat ``b`` leaves once the next tile row holds column ``8b + 9``. A stage
hands its workspace on once it has captured and placed the unit's last word,
while its last tile row is still leaving. The scheduler starts each stage's
next unit in the cycle in which the previous unit ends.

The input refills a word only once the output stage no longer needs it. The
output stage releases a tile row of its workspace when it has read it, and the
words that the unit's passes emptied into margin stores at once.

Throughput
----------

===================================================================  ======
Activity per CTU, at one beat or one operation a cycle               Cycles
===================================================================  ======
Sample input, 80 bits a beat (16,384 luma and 8,192 chroma samples)  3,072
Coding input, 128 bits a beat (1,024 records and two header beats)   1,026
Luma filter operations, every 4x4 edge coded, LUMA_LINES = 8         1,024
Chroma filter operations                                             512
SAO and output, 8 samples a cycle                                    3,072
Target                                                               4,000
===================================================================  ======

The workload run of the testbench measures the period with the source always
valid and the sink always ready, and SAO on in every CTU, on a picture of at
least three CTU rows and three CTU columns, so that CTUs inside it both load
and store the rows of the CTU row above. It prints ``FIGURE ctu_cycles N``,
the mean number of cycles between the completion of consecutive CTUs, over
the CTUs after the first, and the longest single period. The target is 4,000
or less for each single period within a picture and for the mean over
consecutive pictures. The period of the last CTU of a picture that the next
picture follows directly is not bound by the single-period target. The run
fails on a longer period.

The planning model's cycle simulation of the 384x384 picture gives 3,658
cycles a CTU on average over the eight CTUs after the first, and 3,832 at the
longest. With the sink ready 80% of the time and the source valid 90% it
gives 4,163, since the output alone then needs 3,840. The RTL's workload run
gives 3,680 cycles a CTU on average and 3,971 at the longest (run 019). The
output stage sets the period: the stages wait on its reads of each unit,
which get few free cycles during the luma passes.

Luma lines per cycle
--------------------

``LUMA_LINES`` is the number of luma lines that the filter array takes in
one operation, and 8 is its only value. The pass engine's cells are eight
lines, so the top level and the pass engine stop at elaboration on any other
value. The luma filter array alone also works at 4 lines, as its unit bench
shows. Values from 5 to 7 are not used in any case. A luma decision holds for a four-line segment and reads lines 0 and 3,
so an operation of 5 to 7 lines splits a segment from the lines that decide
it. A strip of 5 to 7 columns also straddles the 8-wide tiles, so that each
access needs two tiles of one group.

At 4 lines the horizontal pass reads and writes every tile pair twice, once
for each 4-column half, and a wider cell does not help: an 8-column cell
needs four operations, and the next cell's boundary operations end 10
cycles after the read, past the eight-cycle rule. The passes then need about
2,000 of the 2,000 slots of a 1,000-cycle unit. At 8 lines they need about
1,000, so ``LUMA_LINES`` is 8. The first synthesis of the whole design at
each setting gave:

================  ================  ================
Figure            LUMA_LINES = 4    LUMA_LINES = 8
================  ================  ================
Cells             86,189            112,779
Cell area (um2)   12,700            16,287
SLVT share        9.8%              11.8%
================  ================  ================

The cell figures come from runs 001 and 002 on the first design. The
specification's ceiling on the planned size is 176,000 cells, twice the
88,000 that synthesis measured at 4 lines (88,104 in run 010).

The first table gives where the cells go in the design as built, from the
synthesized netlist of the RTL frozen in run 019. The second gives the first
design, from the synthesized netlists at each setting. The netlist is flat and names only flops, clock
gates and SRAMs by their hierarchy, so ``scripts/unit_cells.py`` assigns each
other cell to the unit whose named cells its logic cone reaches. The split is
therefore an estimate, and only the totals come straight from the netlists.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit, revised working buffer, ``LUMA_LINES`` = 8
     - Cells
     - Flops
     - Area (um2)
   * - Boundary strength
     - 8,594
     - 3,054
     - 1,366.9
   * - Edge decisions
     - 4,707
     - 628
     - 649.4
   * - Luma filter array
     - 40,851
     - 5,978
     - 6,010.1
   * - Chroma filters (two)
     - 17,324
     - 3,214
     - 2,634.7
   * - SAO
     - 3,549
     - 248
     - 434.1
   * - Input staging
     - 4,903
     - 1,615
     - 766.5
   * - Packing stage
     - 9,018
     - 2,621
     - 1,439.0
   * - Above-row ports, hold and gather registers
     - 23,250
     - 5,434
     - 3,316.9
   * - Pass engine control
     - 20,025
     - 4,285
     - 2,936.3
   * - Output stage control and line registers
     - 34,852
     - 11,504
     - 5,756.2
   * - Edge scheduler
     - 3,728
     - 994
     - 566.8
   * - Port merge and SRAM selects
     - 11,619
     - 3
     - 1,588.5
   * - APB bridge and registers
     - 2,130
     - 1,175
     - 449.0
   * - Wrappers, synchronizers, top level and shared logic
     - 3,165
     - 12
     - 387.8
   * - Total
     - 187,715
     - 40,765
     - 28,302.3

The buffer's registers set most of the growth. The output stage keeps nine
lines of 74 samples, a 1,280-bit capture register and a slot word and a half
(11,504 flops), and the above-row ports keep four 1,280-bit registers. The
synthesized size is above the planned 176,000 cells, and the sign-off size
check allows up to 1.5 times the plan.


.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Cells, 4 lines
     - Flops, 4 lines
     - Cells, 8 lines
     - Flops, 8 lines
   * - Boundary strength
     - 8,582
     - 3,054
     - 8,585
     - 3,054
   * - Edge decisions
     - 2,413
     - 314
     - 5,980
     - 538
   * - Luma filter array
     - 20,647
     - 2,998
     - 38,382
     - 4,920
   * - Chroma filter
     - 8,707
     - 1,616
     - 9,232
     - 1,462
   * - SAO
     - 3,633
     - 248
     - 3,688
     - 248
   * - Input staging
     - 2,258
     - 650
     - 2,207
     - 650
   * - Margin moves
     - 2,863
     - 669
     - 2,595
     - 669
   * - Above-row engine
     - 8,967
     - 1,965
     - 9,112
     - 1,965
   * - Pass engine control
     - 12,410
     - 3,092
     - 14,842
     - 3,752
   * - SAO output stage control
     - 8,260
     - 2,162
     - 8,230
     - 2,162
   * - Edge scheduler
     - 2,624
     - 811
     - 2,625
     - 811
   * - Port merge of the working buffer
     - 3,338
     - 0
     - 3,419
     - 0
   * - APB bridge and registers
     - 2,134
     - 1,175
     - 2,142
     - 1,174
   * - Wrappers, synchronizers, top level and shared logic
     - 1,268
     - 12
     - 1,740
     - 10
   * - Total
     - 88,104
     - 18,766
     - 112,779
     - 21,415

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
with the RTL. The RTL frozen in run 019 synthesizes to 28,302 um2 of cells,
which gives a core of 479.52 x 300.24 um (1.597:1, 52.96% at the start) and a
die of 483.84 x 304.56 um.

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

In the revised design about 40,400 of the 40,765 flops sit behind 88 gates,
some of whose registers spread over 284 x 172 um. The tree builder therefore
copies a gate near each group of its registers, which gave 334 gates and
about 23 ps less insertion delay (runs 020 and 021). A copy lies further
from the root than its original, so more of the tree toggles with no CTU in
flight. The gates whose enables come straight from a port or miss setup on
the global routes take the plain ``ICGx4`` size, whose enable needs 58 ps of
setup against 107 ps for the larger sizes that the tree builder picks.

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

