Keelson-ILF interface
=====================

Keelson-ILF takes reconstructed 10-bit 4:2:0 samples and per-4x4 coding data
of one picture at a time, applies the VVC deblocking filter and SAO, and sends
the final samples to the adaptive loop filter. This document gives what you
see at the ports and registers, with enough detail to write a testbench from
it. The filter arithmetic itself is given in the specification's chapter
"Filter arithmetic".

Ports
-----

===================  =====  ======  =====  ==========================================
Port                 Dir    Width   Clock  Function
===================  =====  ======  =====  ==========================================
``clk``              in     1              Core clock, 1.0 GHz
``rst_n``            in     1       async  Core reset, active low
``pclk``             in     1              APB clock, 100 MHz, asynchronous to ``clk``
``presetn``          in     1       async  APB reset, active low
``rec_valid``        in     1       clk    Sample beat valid
``rec_ready``        out    1       clk    Sample beat accepted
``rec_data``         in     80      clk    Eight 10-bit samples
``cdat_valid``       in     1       clk    Coding beat valid
``cdat_ready``       out    1       clk    Coding beat accepted
``cdat_data``        in     128     clk    Header or 4x4 record
``flt_valid``        out    1       clk    Output beat valid
``flt_ready``        in     1       clk    Output beat accepted
``flt_data``         out    80      clk    Eight 10-bit filtered samples
``psel``             in     1       pclk   APB select
``penable``          in     1       pclk   APB enable
``pwrite``           in     1       pclk   APB write
``paddr``            in     12      pclk   APB byte address
``pwdata``           in     32      pclk   APB write data
``prdata``           out    32      pclk   APB read data
``pready``           out    1       pclk   APB ready
``pslverr``          out    1       pclk   APB error
``irq``              out    1       pclk   Interrupt, active high level
``scan_en``          in     1              Scan shift enable
``test_mode``        in     1              Test mode, bypasses the reset synchronizers
``scan_in``          in     16             Scan chain inputs
``scan_out``         out    16             Scan chain outputs
===================  =====  ======  =====  ==========================================

All three streams follow the usual valid/ready rules. A beat transfers on a
rising edge of ``clk`` where valid and ready are both high. Once valid is
high, the sender must hold valid and data until the beat transfers, and valid
must not depend on ready. Keelson-ILF may lower ``rec_ready`` and
``cdat_ready`` in any cycle, and holds ``flt_valid`` and ``flt_data`` until
the beat transfers. Stalls on any stream change no sample value and no order.

The two input streams must be driven independently. The block joins each
tile with the coding data of its CTU, so it may stall the sample stream until
the coding stream has delivered that CTU's records, and the coding stream
until the samples of an earlier CTU have arrived. A source that finishes one
stream before it starts the other can therefore hang the block.

In a beat of eight samples, sample ``i`` (``i`` = 0 is the leftmost) is on
bits ``10*i+9`` down to ``10*i``.

Pictures
--------

A picture is ``W`` x ``H`` luma samples, with ``W`` and ``H`` multiples of 8,
64 <= ``W`` <= 7680 and 64 <= ``H`` <= 4320. Chroma planes are ``W/2`` x
``H/2``. The picture is divided into 128x128 CTUs in raster order, and each
CTU into four 64x64 units, processed in the order (0,0), (1,0), (0,1), (1,1).
A unit whose origin lies outside the picture is absent: it has no input and no
output. Only the parts of a unit inside the picture are transferred.

You set the picture size and the chroma tables over APB while the block is
idle, set ``CONTROL.ENABLE``, and then stream the CTUs of the picture. The
next picture may follow directly, with the same configuration.

Sample input
------------

For each CTU, and within it for each present unit, the samples arrive as 8x4
tiles: all luma tiles of the unit, then its Cb tiles, then its Cr tiles. Tile
rows go from top to bottom, tiles within a row from left to right, and the
four lines of a tile go as four beats from top to bottom.

========= ======================= ========================================
Plane     Tiles of a whole unit   Tiles of a unit cut by the picture edge
========= ======================= ========================================
Luma      8 x 16                  ``ceil(min(64, W-X)/8)`` x ``min(64, H-Y)/4``
Cb, Cr    4 x 8 each              ``ceil(min(32, W/2-X/2)/8)`` x ``min(32, H/2-Y/2)/4``
========= ======================= ========================================

``(X, Y)`` is the luma origin of the unit. Where ``W/2`` is not a multiple of
8, the last chroma tile of each row lies partly outside the picture. It is
sent whole, and the samples outside the picture are ignored. A whole CTU takes
3,072 beats.

Coding input
------------

Each CTU's coding data starts with two header beats, followed by one record
for each 4x4 luma block inside the picture. Records go unit by unit, in the
unit order above, and in raster order within a unit (16 records a row for a
whole unit).

Header beat 0
~~~~~~~~~~~~~

=======  ===========================  ===========================================
Bits     Field                        Meaning
=======  ===========================  ===========================================
7:0      ``ctu_x``                    CTU column
15:8     ``ctu_y``                    CTU row
16       ``end_of_row``               Last CTU of its CTU row
17       ``end_of_picture``           Last CTU of the picture
18       ``deblock_disable``          Edges whose Q side lies in this CTU are not filtered
23:19    ``luma_beta_offset_div2``    Two's complement, -12 to 12
28:24    ``luma_tc_offset_div2``      Two's complement, -12 to 12
33:29    ``cb_beta_offset_div2``
38:34    ``cb_tc_offset_div2``
43:39    ``cr_beta_offset_div2``
48:44    ``cr_tc_offset_div2``
49       ``sao_across_left``          SAO may use samples across the left CTU edge
50       ``sao_across_above_left``    SAO may use samples of the above-left CTU
51       ``sao_across_above``         SAO may use samples across the top CTU edge
52       ``sao_across_above_right``   SAO may use samples of the above-right CTU
127:53   reserved                     Zero
=======  ===========================  ===========================================

The four ``sao_across`` flags describe the boundary between this CTU and an
earlier neighbour, and hold in both directions. A sample in this CTU and its
SAO neighbour in the CTU to the left are used together only if this CTU's
``sao_across_left`` is 1, and the same rule joins a sample in the CTU to the
right with its neighbour here through that CTU's flag. The parser clears a
flag where the neighbour is in another slice, tile or subpicture across which
in-loop filtering is disabled.

Header beat 1
~~~~~~~~~~~~~

=======  ========================================
Bits     Field
=======  ========================================
30:0     SAO parameters of luma
61:31    SAO parameters of Cb
92:62    SAO parameters of Cr
127:93   reserved, zero
=======  ========================================

Each 31-bit SAO parameter set is laid out as follows.

=======  ===============  =================================================
Bits     Field            Meaning
=======  ===============  =================================================
1:0      ``type``         0 and 3: not applied, 1: band offset, 2: edge offset
6:2      ``position``     Band position (band offset) or, in bits 3:2, edge class.
                          For edge offset, bits 6:4 are ignored.
12:7     ``offset0``      Two's complement, -31 to 31
18:13    ``offset1``
24:19    ``offset2``
30:25    ``offset3``
=======  ===============  =================================================

Edge classes are 0 (horizontal), 1 (vertical), 2 (135 degrees, neighbours
above-left and below-right) and 3 (45 degrees, neighbours above-right and
below-left). For edge offset, ``offset0`` to ``offset3`` apply to categories 1
to 4. For band offset, ``offsetk`` applies to band ``(position + k) mod 32``
of the sample value shifted right by 5.

4x4 record
~~~~~~~~~~

=========  ===================  ===================================================
Bits       Field                Meaning
=========  ===================  ===================================================
5:0        ``qp_y``             QpY of the coding unit that covers the block
11:6       ``qp_c``             QpY of the coding unit that covers the co-located chroma block (equal to ``qp_y`` without a dual tree)
13:12      ``pred_mode``        0 inter, 1 intra, 2 IBC, 3 treated as intra
14         ``ciip``             Combined inter and intra prediction
15         ``cbf_y``            The luma transform block has non-zero coefficients
16         ``cbf_cb``           The Cb transform block has non-zero coefficients (set for joint Cb-Cr too)
17         ``cbf_cr``           The Cr transform block has non-zero coefficients (set for joint Cb-Cr too)
18         ``tb_edge_left``     The left side of the block is a luma transform or coding block edge
19         ``tb_edge_top``      The top side is a luma transform or coding block edge
20         ``sb_edge_left``     The left side is an inner 8x8 prediction subblock edge
21         ``sb_edge_top``      The top side is an inner 8x8 prediction subblock edge
22         ``sb_cu``            The coding unit is predicted in 8x8 subblocks (affine or SbTMVP)
23         ``sb_near_left``     The inner subblock edge on the left side lies 8 samples from a coding unit or transform block edge
24         ``sb_near_top``      The same for the top side
27:25      ``tb_w_log2``        Log2 of the luma transform block width, 2 to 6
30:28      ``tb_h_log2``        Log2 of the luma transform block height, 2 to 6
31         ``ctb_edge_left``    The left side is a chroma transform or coding block edge
32         ``ctb_edge_top``     The top side is a chroma transform or coding block edge
35:33      ``ctb_w_log2``       Log2 of the chroma transform block width in chroma samples, 1 to 5
38:36      ``ctb_h_log2``       Log2 of the chroma transform block height in chroma samples, 1 to 5
39         ``no_filter_left``   The left side must not be filtered (slice, tile or subpicture edge with filtering across disabled, or a virtual boundary)
40         ``no_filter_top``    The same for the top side
41         ``pred_l0``          List 0 is used (the block vector for IBC)
42         ``pred_l1``          List 1 is used
46:43      ``ref_l0``           Identifier of the list 0 reference picture
50:47      ``ref_l1``           Identifier of the list 1 reference picture
68:51      ``mv_l0_x``          Two's complement, 1/16 sample
86:69      ``mv_l0_y``
104:87     ``mv_l1_x``
122:105    ``mv_l1_y``
123        ``sb_tb4_left``      The inner subblock edge on the left side lies 4 samples from a transform block edge
124        ``sb_tb4_top``       The same for the top side
127:125    reserved             Zero
=========  ===================  ===================================================

Two references are the same picture exactly when their identifiers are equal
and both lists that carry them are used. QP values are 0 to 63, so a stream
with a negative QpY (possible at 10 bits down to -12) is not supported, and
the record has no intra BDPCM flag, so the rule of H.266 that sets the
boundary strength to 0 between two intra BDPCM blocks is not applied. Both
are limits of this version. Edge flags on the picture's left
column and top row are ignored, since picture edges are never filtered.
``ctb_edge_left`` is read only where the luma ``x`` is a multiple of 16, and
``ctb_edge_top`` only where ``y`` is a multiple of 16.

Output
------

The output leaves in regions, one for each unit processed, in the order in
which the units are processed. A unit's region holds the samples that became
final with that unit. For each unit, the luma region leaves first, then the
Cb region, then the Cr region. Within a region, rows leave from top to
bottom, and each row leaves in beats of eight samples from the region's left
edge. Where a row's width is not a multiple of 8, its last beat ends with
zero samples.

For a unit with luma origin ``(X, Y)`` and vertical position ``uy`` (0 or 1)
in its CTU, the luma region is the rectangle from ``x0`` to ``x1 - 1`` and
from ``y0`` to ``y1 - 1``:

======  ===========================================================
Bound   Value
======  ===========================================================
``x0``  0 if ``X`` = 0, else ``X - 9``
``x1``  ``W`` if ``X + 64 >= W``, else ``X + 55``
``y0``  0 if ``Y`` = 0, else ``Y - 4`` if ``uy`` = 0, else ``Y - 8``
``y1``  ``H`` if ``Y + 64 >= H``, else ``Y + 56`` if ``uy`` = 0, else ``Y + 60``
======  ===========================================================

Each chroma region follows the same rule in chroma samples, with
``(Xc, Yc) = (X/2, Y/2)``:

======  ===========================================================
Bound   Value
======  ===========================================================
``x0``  0 if ``Xc`` = 0, else ``Xc - 5``
``x1``  ``W/2`` if ``Xc + 32 >= W/2``, else ``Xc + 27``
``y0``  0 if ``Yc`` = 0, else ``Yc - 2`` if ``uy`` = 0, else ``Yc - 4``
``y1``  ``H/2`` if ``Yc + 32 >= H/2``, else ``Yc + 28`` if ``uy`` = 0, else ``Yc + 30``
======  ===========================================================

The regions of a picture cover it exactly once. The last nine luma columns
and eight luma rows of a unit (five and four in chroma) leave with the unit to
the right or below, and the last four luma and two chroma rows of a CTU leave
with the CTU below. Everything that is left over leaves with the last unit
of the picture's last row and column.

Registers
---------

Registers are 32 bits wide at word addresses; ``paddr[1:0]`` is ignored.
Every register is in the ``clk`` domain. Bits that no field names read as 0,
and writes to them are ignored.

=======  ======================  ====  ============  ===================================
Offset   Name                    Type  Reset         Fields
=======  ======================  ====  ============  ===================================
0x000    ``ID``                  RO    0x494C4601    Identifier
0x004    ``CONTROL``             RW    0             0: ``ENABLE``, the streams are accepted
0x008    ``STATUS``              RO    0             0: ``BUSY``, a picture is in flight
0x00C    ``IRQ_STATUS``          W1C   0             0: ``PICTURE_DONE``, 1: ``HEADER_MISMATCH``
0x010    ``IRQ_ENABLE``          RW    0             Same bits as ``IRQ_STATUS``
0x014    ``PIC_SIZE``            RW    0x00400040    12:0 width, 28:16 height, in luma samples
0x018    ``CHROMA_QP_OFFSET``    RW    0             4:0 Cb offset, 12:8 Cr offset, two's complement
0x01C    ``VB_COUNT``            RW    0             1:0 vertical boundaries, 5:4 horizontal boundaries, 0 to 3 each
0x020    ``VB_X0``               RW    0             12:0 luma x of a vertical virtual boundary
0x024    ``VB_X1``               RW    0
0x028    ``VB_X2``               RW    0
0x02C    ``VB_Y0``               RW    0             12:0 luma y of a horizontal virtual boundary
0x030    ``VB_Y1``               RW    0
0x034    ``VB_Y2``               RW    0
0x038    ``CTU_COUNT``           RO    0             CTUs of the picture being output whose
                                                     output is complete. It keeps the last
                                                     picture's count until the first CTU of
                                                     the next picture completes.
0x03C    ``PICTURE_COUNT``       RO    0             Pictures completed since reset, wrapping
0x100    ``CB_QP_TABLE[0..15]``  RW    identity      Four entries a word
0x140    ``CR_QP_TABLE[0..15]``  RW    identity      Four entries a word
=======  ======================  ====  ============  ===================================

Entry ``i`` of a chroma QP table is the chroma QP of a coding unit whose
``qp_c`` is ``i`` (0 to 63), before the plane's ``CHROMA_QP_OFFSET`` is
added. It lies in bits ``8*(i mod 4)+6`` down to ``8*(i mod 4)`` of
the word at offset ``4*(i/4)``, as a 7-bit two's complement value from -12 to
63. Its reset value is ``i``.

``BUSY`` is 1 while any picture is in flight, from the first coding beat of
a picture until the last output beat of the last picture accepted.
``HEADER_MISMATCH`` is set when a header's ``ctu_x``, ``ctu_y``,
``end_of_row`` or ``end_of_picture`` differs from the position that the
configured picture size gives. It is set before the first output beat of the
CTU whose header differs. The block then goes on with the position that it
computed. ``irq`` is high while any bit of
``IRQ_STATUS`` with its enable set is 1, and follows it within two ``clk``
cycles and four ``pclk`` cycles.

Positions of virtual boundaries are multiples of 8. SAO uses no neighbour on
the other side of a virtual boundary, and deblocking learns of them through
the records.

Access rules
------------

Each access crosses into the ``clk`` domain and back, and its request and
its acknowledge each pass a two-stage synchronizer. With ``Tclk`` and
``Tpclk`` the two clock periods, an access that meets no reset behaves as
follows:

=====================================  =========================================
Figure                                 ``pclk`` cycles
=====================================  =========================================
Access phase, at least                 ``4 + floor(2 * Tclk / Tpclk)``, four at
                                       the nominal clocks
Request taken, at the latest           ``3 + floor(4 * Tclk / Tpclk)`` after the
                                       previous access completed, or at the end
                                       of the setup phase if that is later
Access complete, at the latest         ``5 + floor(4 * Tclk / Tpclk)`` after its
                                       request is taken
First request after an APB reset       Taken at the latest
                                       ``7 + 2 * floor(4 * Tclk / Tpclk)`` after
                                       ``presetn`` rises, seven at the nominal
                                       clocks, or at the end of the setup phase
                                       if that is later
=====================================  =========================================

A write changes a register no earlier than two ``clk`` cycles after the end
of its setup phase. ``irq`` changes on a rising edge of ``pclk``, no earlier
than the second one after the ``clk`` edge at which ``IRQ_STATUS`` or
``IRQ_ENABLE`` changes. ``PICTURE_DONE`` is set, and ``BUSY`` cleared, at the
``clk`` edge after the one at which the last output beat transfers.

================================================  =================================================
Case                                              Outcome
================================================  =================================================
Read or write of an unmapped offset               Read data 0, ``pslverr`` = 1, nothing written
Write to ``ID``, ``STATUS``, the counters         ``pslverr`` = 1, nothing written
Write to ``PIC_SIZE``, ``CHROMA_QP_OFFSET``,      ``pslverr`` = 1, nothing written, while ``BUSY``
``VB_*`` or a table while ``BUSY`` is 1
Write to ``CONTROL`` while ``BUSY`` is 1          Written. Clearing ``ENABLE`` stops new input
                                                  beats. The regions of every unit whose input
                                                  is complete still leave, and the rest of the
                                                  picture waits, with ``BUSY`` at 1, until
                                                  ``ENABLE`` is set again.
``IRQ_STATUS`` write and a new event in the       The event wins: the bit stays set
same cycle
================================================  =================================================

Resets
------

Each reset is synchronized to its own clock on both edges, so the block acts
on it two to three cycles after the port changes. ``rst_n`` must stay low for
at least 8 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles.
Either reset may come while the other domain runs.

A core reset (``rst_n``) returns every register and all processing to the
reset state, and discards the picture in flight. While the core is in reset,
``rec_ready``, ``cdat_ready`` and ``flt_valid`` are 0, so no transfer
completes, and no APB access completes, except one that the core answered
before the reset took effect. After the reset, ``ENABLE`` is 0, so the
streams stay stalled until you set it, and the next coding beat must be the
first header of a new picture. An APB access whose request is taken more
than one ``clk`` cycle before ``rst_n`` rises ends with ``pslverr`` = 1 after
the core leaves reset, and has no effect. One whose request is taken more
than one ``clk`` cycle after the rise completes normally, and within that
cycle either can happen. The request is taken at the end of the setup phase,
or later as the access rules give. An access already in flight when the
core reset comes also ends with ``pslverr`` = 1, unless the core had answered
it before the reset took effect. It then completes normally, within four
``pclk`` cycles after the reset takes effect, and its write was performed
before the registers were reset.

An APB reset (``presetn``) returns the APB side of the block to its reset
state and leaves CTU processing and every register unchanged. An access in
flight is abandoned. It may or may not have been performed. After the APB
reset, the first access completes once the core has finished any access that
was under way, so its request may be taken later than usual, as the access
rules give.
``irq`` is 0 during the APB reset and follows the registers again after it.

The crossing uses a four-phase request and acknowledge pair. A request that
is high when the APB reset comes stays high until the core acknowledges it or
is itself in reset, and the APB side raises the next request only once it
sees the acknowledge low. A core reset clears the acknowledge only once the
request has fallen. The address, direction and write data are held in
registers of the APB side without a reset, and stay unchanged while the
request is high. The ``clk`` period must not exceed the ``pclk`` period.

Test
----

In functional operation ``scan_en`` and ``test_mode`` are 0. For scan shift,
both are 1: every flip-flop but the synchronizer stages shifts on one of 16
chains, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, each from
``scan_in[i]`` to ``scan_out[i]``. Every clock gate is open while
``scan_en`` is 1. ``scan_out`` is 0 in the RTL, and the chains are joined
during layout.
