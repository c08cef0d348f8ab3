Design review
=============

The plan of Keelson-ILF was reviewed against the requirements before design
work began. Concrete cases were worked through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Only faults shown by
a failing case are kept. The plan was then corrected, and the specification
holds every fix. A second review of the corrected plan found five more faults,
S1 to S5. A later change of the architecture is reviewed in the same way.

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
     - ``LUMA_LINES`` is 4 or 8.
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
