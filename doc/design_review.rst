Design review
=============

The plan of Keelson-ILF was reviewed against the requirements before design
work began. Concrete cases were worked through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Only faults shown by
a failing case are kept. The plan was then corrected, and the specification
holds every fix. A second review of the corrected plan found five more faults,
S1 to S5. After the first workload run a count of the working buffer found
R10 to R12, and the revised working buffer was reviewed in the same way
(W1 to W15, at the end).

A fault is high when it gives wrong output or a hazard in normal operation,
or makes a target unreachable. It is medium when it needs a rarer setting or
coding to show, or puts a target at risk. Run names such as ``sao`` are those
of the top-level testbench, and run numbers are those of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A vertical edge on a tile boundary needs the next tile, which is read
       two cycles later. With a seven-cycle read-to-write depth the tile was
       written in ``t + 9``. The horizontal pass with long filters reached
       ``t + 10`` and then met a read on the same group in ``t + 11``.
     - High
     - A five-cycle depth, with the window and transpose mux before the
       capture register and the merge in the second filter stage. Tile pairs
       are read together in the horizontal pass, reads fall on even cycles and
       writes on odd ones. A tile is now written in ``t + 7``, as built for
       every cell of every pass.
     - The write-back assertion in the RTL, which checks that every tile a
       pass reads is written back seven cycles later, active in every run.
       None of the eleven runs of run 004 fired it
   * - R2
     - SAO edge offset on row 56 of unit (0,0). Row 57 is final only after
       the edge at row 64, so row 56 is corrected during unit (0,1) and needs
       row 55, which that unit's input had overwritten. Columns fail one
       column further, since column 55 waits for column 56 and needs column
       54.
     - High
     - Margins of 9 luma rows and 10 luma columns (5 and 6 in chroma). The
       plan packed them 32 samples to a word. As built they are kept as
       whole tiles in one unit workspace with two column stores and two row
       stores, 506 of the 512 words. The output regions are shifted by 9
       columns and 8 rows, with padded beats only at the picture's left and
       right edges.
     - ``sao``, ``random`` (seeds 1 and 2)
   * - R3
     - A picture two CTUs wide. CTU (0,1) wrote its bottom rows into
       above-row word 0 before CTU (1,1) had finished the last columns of CTU
       (0,0) with the old contents. ``sao_above`` entry 0 failed the same way.
     - High
     - Each above-row word is rewritten only after every unit of the CTU row
       that needs its old contents has read it. A top unit also reads the
       first word of the next CTU column, which that CTU rewrites in its unit
       (0,1). ``sao_above`` is written one CTU late. The word alignment was
       corrected again by S3.
     - ``wide``
   * - R4
     - CTU (cx, cy) in a slice with beta offset +6, and CTU (cx + 1, cy)
       starting a slice with -6. The last columns of the first CTU are
       filtered during the second, and were filtered with its header.
     - Medium
     - The scheduler keeps the previous CTU's header, and the left-margin
       strips use it.
     - ``slices``
   * - R5
     - After an odd number of APB accesses both toggles are 1. A core reset
       clears the acknowledge toggle, and on release the core sees a pending
       request and repeats the last write. An APB reset alone does the same
       with reset-valued address and data.
     - High
     - The first fix, toggles that follow the other side during a reset,
       failed as S1 shows. The four-phase handshake of S1 replaces it.
     - ``core_reset``, ``apb_reset``
   * - R6
     - ``rst_n`` falls in mid-CTU. The scheduler drops its enables at the
       first edge, the clock gates close, and a filter write stage and the
       SAO output register keep their state into the next picture. Registered
       ready and valid outputs could also complete a transfer into logic in
       reset.
     - High
     - The synchronized reset is ORed into every clock-gate enable,
       ``rst_n`` is held low for at least 8 cycles, and the handshake outputs
       are gated by the synchronized reset.
     - ``core_reset`` (reset in mid-CTU, then a whole picture against the
       model), and the testbench's check that no stream transfer completes
       while the core is in reset
   * - R7
     - ``LUMA_LINES`` = 6. An operation holds the first two lines of the
       second decision segment but not its line 3, which the decision reads.
       A 6-wide strip straddles the 8-wide tiles, so each access needs two
       tiles of one group.
     - Medium
     - ``LUMA_LINES`` is 8. The top level and the pass engine stop at
       elaboration on any other value.
     - Runs 001 and 002, the first synthesis at ``LUMA_LINES`` = 4 and 8,
       with 86,189 and 112,779 cells. The setting of 8 is over the
       100,000-cell ceiling, so ``LUMA_LINES`` is 4
   * - R8
     - The SRAMs need 50 ps of hold on every input. A clock offset that
       covers it alone is about 32 ps at FF, which grows to 55 to 70 ps at
       SS and leaves 10 to 25 ps of the 80 ps skew for the rest of the tree.
     - High
     - An offset of at most about 30 ps at SS, gated branches built and
       balanced together, and one or two hold buffers on each SRAM input,
       budgeted at about 4.5% of cell area.
     - The clock skew and insertion script over all flops and macro clock
       pins at SS and FF on the first clock-tree run, and the hold-buffer area
       script
   * - R9
     - Worst-case coding at ``LUMA_LINES`` = 4. Counted with the margins,
       the buffer needs 1,710 of 2,000 slots a unit (85%). The horizontal
       pass fills both ports for 288 cycles, so input and SAO starve unless
       they stall, and a stall inside a window broke the eight-cycle rule.
     - Medium
     - A fixed slot schedule with slots kept for input and SAO, which is not
       implemented. As built the engines run in phases, and each pass has
       both ports to itself, so no window stalls. Only the next unit's input
       overlaps the SAO. The specification keeps the phase table for each
       unit. The period target is missed, and the finding is open.
     - ``workload``, which gave ``FIGURE ctu_cycles`` 8,823 against 4,000 in
       run 004, and ``random`` (seeds 1 and 2, random stalls on all three
       streams), which pass
   * - R10
     - Unit (0,1) of CTU ``n`` with whole-row margins packed beside two
       workspaces. Live at once are the right margin of (1,0), waiting for
       the next CTU, the right margin of (1,1) of CTU ``n - 1``, still read
       by this unit's SAO in the next period, the new right margin of (0,1),
       and the bottom margins of (0,0) and (1,0): 3 x 32 + 2 x 28 = 152
       words against the 128 beside two workspaces. With one left store per
       unit row, (1,0) overwrote the words of (0,0) about 18 cycles into its
       walk while its deferred strip still needed them
     - High
     - Three edge stores for the luma right margins, assigned by unit, which
       the consumer's horizontal pass empties into its own tile column 7,
       and two row stores, at most 110 words. The right chroma margins and
       the SAO columns go to four slots in the spare words of the above-row
       SRAMs, in a fixed two-CTU sequence. The specification's lifetime
       table gives each margin's life in unit periods
     - The lifetime table of the specification, checked sample by sample by
       the planning model, and in the RTL an assertion that no margin word
       is written while a read of its old contents is due, with the workload
       run on a picture of three CTU rows and columns. Not yet covered: the
       RTL of this design does not exist yet
   * - R11
     - At 8 lines, band ``m`` of a horizontal strip read at ``t`` needs band
       ``m + 1`` read by ``t + 2`` or ``t + 3``, or its write-back falls
       past ``t + 8``. A strip of nine bands holds both ports on nearly every
       cycle, so one reserved input slot and one SAO slot in every four
       cycles leave no start cycle, and the passes wait for the streams:
       about 1,117 cycles a unit and 4,470 a CTU
     - High
     - No reserved slots. A line of cells runs back to back and never
       stalls, the pass engine inserts two empty cells between lines and
       more while the input's staging is full or the output stage has no
       tile read ahead, and the input, SAO and packing take the free cycles
       by priority, with four tiles of input staging and one tile row of SAO
       read-ahead
     - The port schedule of the specification and the cycle simulation of
       the planning model. In the RTL, the write-back and port assertions in
       every run and a run with random stalls on both input streams and the
       output. Not yet covered in RTL
   * - R12
     - The second count left out the deferred strips of the left neighbour
       (luma 36 accesses at 8 lines, 72 at 4, chroma 24) and read about 40
       SAO margin words in a bottom unit where about 60 are needed. The
       total at 8 lines was about 1,644 accesses a unit (82%), not 1,566
     - Medium
     - The count is taken from a per-cell walk list with the deferred
       strips, the first and last cells and the SAO margin reads, in the
       planning model, and the specification's access table comes from it.
       The chroma horizontal pass takes 8-column cells
     - The planning model's access table. The comparison with access
       counters of the workload run waits for the RTL
   * - S1
     - A reset of the APB domain alone. During the reset the request toggle
       follows the synchronized acknowledge, which lags the core's by the
       synchronizer delay. An access that completes as the reset starts makes
       the two differ, the core takes that as a new request and repeats the
       held access, and each answer starts the next for as long as the reset
       lasts.
     - High
     - A four-phase handshake whose request and acknowledge are levels that
       reset to 0. After its reset the APB side waits for the acknowledge to
       be low before the next access. A core leaving reset answers a request
       that is already high with an error.
     - ``apb_reset``, ``core_reset``
   * - S2
     - SAO was never told which slice, tile or virtual boundaries it must not
       cross. A sample beside a slice edge across which in-loop filtering is
       disabled took its edge-offset neighbour from the other slice.
     - High
     - Header flags ``sao_across_left``, ``sao_across_above_left``,
       ``sao_across_above`` and ``sao_across_above_right`` for each CTU, kept
       with the deferred SAO parameters, and the virtual-boundary registers
       ``VB_COUNT``, ``VB_X0`` to ``VB_X2`` and ``VB_Y0`` to ``VB_Y2``.
     - ``slices``
   * - S3
     - Above-row words started 9 luma columns left of the CTU. The segment of
       columns 116 to 119 then needed column 119, which lay in the next CTU's
       word.
     - High
     - A CTU's word holds the 128 luma (64 chroma) columns that its
       horizontal pass covers, from 8 luma (4 chroma) columns left of the
       CTU. The two deblocked columns left of the word that SAO of the
       deferred rows needs come from the previous CTU through the column
       store of unit row 0.
     - ``wide``
   * - S4
     - An asynchronous reset assertion could change the stream handshakes of
       running neighbours inside their setup window, which static timing does
       not show.
     - High
     - Both edges of ``rst_n`` and ``presetn`` pass plain two-flop
       synchronizers, and the port handshakes are gated from the
       synchronized reset.
     - The port checks of ``core_reset``, and the sign-off crossing check,
       which requires each raw reset to reach only its synchronizer
   * - S5
     - Every 8K picture ends with a CTU row of 96 luma lines, and the input
       format of a partial CTU was undefined.
     - High
     - Both streams carry only the tiles and records inside the picture, and
       their counts follow the configured size ("Keelson-ILF interface",
       sections Sample input and Coding input).
     - ``edges``

Review of the design as built
-----------------------------

The RTL departs from the corrected plan in six ways: one unit workspace
instead of two unit slots, engines that run in phases instead of the slot
schedule, margins kept as whole tiles, above-row words aligned to the
horizontal pass, a four-phase APB crossing, and reset synchronizers for both
edges. These were reviewed against the requirements, the specification and the
interface in the same way. The sizes of the address map, the above-row word
alignment, the margin moves and the port counts of the throughput estimate
were recomputed and agree with the specification. The working-buffer and
above-row hazards were also exercised by the ``random`` run at seeds 3 to 60,
which cover widths of 136 to 320 and heights of 64 to 192 with partial units
at the right and bottom edges, and with ``sao``, ``slices``, ``wide``,
``edges``, ``core_reset`` and ``apb_reset`` at seeds 1 to 12. All of those
runs pass. The faults that a case showed are B1 and B2, both in the APB
crossing. B3 was found by the sign-off command's crossing check on the
layout, not by a case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A read of ``ID`` that the core has answered, and a core reset 0 to
       30 ``clk`` cycles after the answer. The interface says that the
       access then completes normally, at the latest two ``pclk`` cycles
       into the reset. The reset clears the held response and the
       acknowledge while the request is still high. At delays of 5 to 24
       cycles the access completed 12.8 to 31.8 ns after ``rst_n`` fell with
       ``pslverr`` = 1 and ``prdata`` = 0. At 0 to 4 cycles it completed
       after the release, also with ``pslverr`` = 1. Only delays of 25 to 30
       cycles gave the normal outcome. Because the response changes while
       the ``pclk`` side may be sampling it, ``prdata`` and ``pslverr`` can
       also be captured in mid-change. The ``core_reset`` run at a 3.3 ns
       clock period fails on the same access, which completes during the
       reset with ``pslverr`` = 1
     - Medium
     - Keep an answered access through the core reset. The response
       registers take no reset, and a request that is refused after the
       reset loads the error into them. The acknowledge is cleared by the
       reset only while the synchronized request is low. The
       ``core_reset`` run expects ``pslverr`` = 1 for its write in flight
       whenever that write completes, and must then follow the interface
     - Fixed as proposed. The ``core_reset`` run sweeps the reset over 31
       points of an answered read, and the directed test
       ``apb_core_reset_tb`` passes all 31 delays
   * - B2
     - An APB reset with an access in flight, and a ``clk`` slower than
       ``pclk``. The reset lowers the request before the core has answered.
       The APB side sees the acknowledge low, starts the next access and
       raises the request again while the first request is still passing
       the core's synchronizer. With a 23 ns ``clk`` period, and again at
       27 ns, the read of ``PIC_SIZE`` in the first cycle after the reset
       returned the ``ID`` value of the abandoned read. With 30 ns, the
       write of 3 to ``IRQ_ENABLE`` after the reset was lost, and the
       register kept the abandoned write's 1. Both outcomes show that the
       core performed the abandoned access once, and that the new access
       completed with its answer without being performed. The run passes at
       periods of 11, 15, 17, 20 and 40 ns. At the nominal 1 ns the core
       answers within a few cycles, long before a reset of at least four
       ``pclk`` cycles ends, so the fault needs the slower clock
     - Medium
     - Keep a raised request high through the APB reset until the
       acknowledge is seen, so that the open handshake closes before the
       next one starts. The interface gives no slowest ``clk`` for the
       crossing, and it should state one. At a 27 ns period the
       ``registers`` run also misses the interface's limit of four ``pclk``
       cycles from ``IRQ_STATUS`` to ``irq``
     - Fixed as proposed. The run ``apb_reset`` with ``+core_period_ns=27``
       covers it, and the APB unit bench repeats it at clock periods of
       0.7 to 40 ns
   * - B3
     - Functional mode, ``test_mode`` held at 0. Synthesis mapped the reset
       synchronizer's bypass select to an OA222 whose third term, the
       consensus of the other two, joins the raw ``rst_n`` with the
       synchronized reset. With ``test_mode`` at 0 that term still passes
       ``rst_n``, so the structure lets the raw reset reach 2,908 ends
       beside the synchronizer, clock-gate enables among them. Logically the
       term never changes the output, and the bench runs pass, but the
       crossing check of run 007 failed on it
     - Low
     - Build the select from library cells in ``ilf_reset_sync``: an AO22
       whose bypass term ``test_mode`` = 0 closes, and two inverters
     - Fixed. The crossing check passes in runs 011 and 013

Review of the working-buffer revision
-------------------------------------

The revision of the working buffer (two workspaces, margin stores written by
the passes, a three-stage pipeline and direct use of the above-row SRAMs) was
given with the requirements alone to a reviewer who had no part in it. The
review worked the unit order, picture edges, resets and stalls through the
specification and recomputed its counts. It found the rows below. The
specification holds every fix. The RTL of the revision lies on the
development branch ``buffer-v2`` and is not merged (run 018). There the
twelve bench runs named in the last column pass, and the assertions named
there are active in every run and each fires once on a broken copy. The
cases named in the last column that are not runs of the bench (a picture
whose last CTU column is 64 wide or less, two pictures of odd unit counts
back to back, a height of 8 modulo 16) have not been checked to be among the
pictures that the ``random`` seeds draw, and only the planning model is known
to cover them. On the main line the tests are owed. The
planning model, which follows every sample through the stores, found W14 and
W15 and runs clean with every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The first unit of a picture. No unit is in SAO, so the output stage
       has no tile read ahead, and the rule "insert empty cells while the
       output stage has no tile read ahead" holds the passes of unit 0 for
       ever. The same happens when an input stall delays the passes until
       the SAO of the unit before has read its last word
     - High
     - Extra empty cells only while the input's staging is full and its
       oldest tile's word is released, or while the output stage has a word
       that it may read now and none read ahead. The first form of this fix
       let 17 empty cells follow each other in the planning model. An
       assertion bounds a run of empty cells at 16
     - The first unit of every bench run, the run with random stalls, and
       the assertion
   * - W2
     - The deferred chroma strip of unit (1,0) reads four packed words of
       one above-row word back to back and writes the whole word back after
       each. The write of the second cell carries the first cell's rows as
       read, before its write-back, so only the last cell's filtering
       survives
     - High
     - A hold register in the pass engine keeps the word as read, takes in
       each write-back, and supplies the rest of the word to every later
       write-back of the same word. The packing stage writes slot words by
       read, merge and write
     - The ``sao`` and ``random`` runs compared with the model, with chroma
       edges in columns 28 to 31
   * - W3
     - The deferred chroma strip of (1,0) filters the horizontal edges in
       columns 28 to 31 of (0,0). Their records lie in (0,0)'s chroma tiles
       of column 3, which the input of (0,1) is overwriting, and packed
       words carry no records
     - High
     - The chroma vertical pass writes the eight half-records with the
       right chroma margin into the slot
     - As W2
   * - W4
     - A picture 7,680 wide, unit (1,0) of the last CTU column. It keeps its
       own tile column 7, and its deferred strip was written into the same
       words. The row store had room for 16 luma tiles where nine strips
       leave 18, and for 32 chroma columns where 36 are needed
     - High
     - At the right edge a unit with ``ux`` = 1 writes its deferred strip
       into its own edge store, and one with ``ux`` = 0 leaves it in its
       left neighbour's. Row stores of 35 words
     - The ``edges`` and ``wide`` runs, and a picture whose width is a
       multiple of 128
   * - W5
     - A picture whose last CTU column is at most 64 wide (832x480). The CTU
       has only units (0,0) and (0,1), so the next CTU's (0,0) writes
       ``T0`` while the SAO of (0,1) still reads it. With 704x576 a margin
       slot fails the same way
     - High
     - A busy flag on every store, set by its producer and cleared by its
       last reader, SAO included. A unit's passes start only when every
       store they will write is free
     - A run on a picture whose last CTU column is 64 wide or less, and the
       margin-word assertion
   * - W6
     - Unit (0,1) of CTU column 1 or later. Its first output sample at
       ``(X - 9, Y + 56)`` needs row 55 of columns 54 and 55 of the left
       CTU's (1,0) as SAO neighbours. No pass of (0,0) writes them into
       ``T0``, and every other copy has been overwritten
     - High
     - The packing stage of a top unit reads them once from the left
       neighbour's SAO columns and packs them into the row store, and the
       same for chroma row 27
     - The ``sao`` run with edge offsets in every CTU
   * - W7
     - With the sink stalled, unit (0,1) rewrites above-row word
       ``4*cx + 1`` while unit (1,0) has still to output its first rows,
       which need row 123 in columns ``X + 54`` and ``X + 55``
     - High
     - The SAO columns of every top unit begin at row 123, and a top unit's
       output stage takes columns -10 and -9 of the rows above from its left
       neighbour's SAO columns only
     - The run with random stalls on ``flt_ready``
   * - W8
     - A picture 3,840 wide. The SAO of unit (0,1) of CTU ``c + 1`` outputs
       columns of CTU ``c`` and needs its SAO parameters, but the header of
       ``c + 2`` is already in, and only two headers were kept
     - High
     - The scheduler keeps three headers, and each unit in flight carries
       the index of its own and its left CTU's header
     - The ``slices`` run with different parameters in every CTU
   * - W9
     - A 176x144 picture (9 units) followed by another picture. The first
       unit of the second picture restarted at workspace 0, which the last
       unit of the first picture still held in its passes
     - High
     - The unit count and the stage rules run on across pictures
     - A bench run with two pictures of odd unit counts back to back
   * - W10
     - Unit (0,1) of CTU column 1 or later. Luma row 123 waits about 300
       cycles for the chroma pass, and two chroma words are incomplete at
       once, which one 1,280-bit gather register cannot hold
     - High
     - Three gather registers of 1,280 bits and the pass engine's hold
       register, counted in the cell estimate
     - The ``edges`` run and every run across a CTU row
   * - W11
     - The write-back assertion as stated fails on correct behaviour: tile
       column 7 goes to an edge store, the deferred strip to tile column 7,
       the last cells of a top unit to the row store, and a two-word chroma
       first cell writes its second word eight cycles after the read. A
       mid-traffic core reset leaves reads without a write-back
     - Low
     - The assertion follows the table of first and last cells, allows eight
       cycles for the second word, and is cleared in reset
     - Each assertion seen to fire once on a broken copy
   * - W12
     - Counts: the chroma horizontal pass is 50 cells and 100 cycles, not
       84. The row store's chroma layout was not stated. A top unit reads two
       luma words of the row above, not three
     - Low
     - Counts corrected from the planning model's walk list
     - The planning model, and the access counters of the workload run
   * - W13
     - The chroma filter was specified at one four-line segment an
       operation, but the horizontal walk takes 8-column cells, one every
       second cycle
     - Low
     - The chroma filter takes two segments an operation
     - The chroma unit bench at two segments
   * - W14
     - A picture 184 lines high, whose chroma height is 8 modulo 16. The
       chroma horizontal strips walk pairs of tile rows, so the edge at
       chroma row 88 was never filtered (32 segments)
     - High
     - A strip whose last tile row has no partner ends with a one-tile cell
     - The planning model on 128x184, and a bench picture with a height of
       8 modulo 16
   * - W15
     - The SAO columns of a bottom unit were to start at row -9, but no cell
       of the bottom unit holds row -9
     - Low
     - They start at row -8 (chroma -4), and the row store's corner words
       serve row -9
     - The planning model
   * - W16
     - A picture 128x384, one CTU wide. The pass engine held both groups
       for 17 cycles, and the full input staging and the output stage then
       took every free cycle, so a row-store word of the packing stage
       waited 20 cycles while the next word for the same register was due
     - High
     - The packing stage takes the free cycles of a group ahead of the
       input and the output stage
     - The packing stage's assertion in every bench run, and the
       ``stalls`` run
   * - W17
     - A picture 64 samples wide, three CTU rows. Unit (0,1) of a CTU one
       unit wide starts its passes while the output stage of unit (0,0)
       still reads the rows of the CTU row above, and its gather writes
       replaced chroma rows 62 and 63 before they were read. The rule that
       no word is overwritten held only for CTUs two units wide
     - High
     - Such a unit (0,1) starts its passes once that output stage has read
       the luma rows above, and holds its chroma gather words and right-edge
       parts until it has read the chroma rows. A unit's passes end only
       when its packed and above-row words are written
     - The ``edges`` run's 64x512 picture
