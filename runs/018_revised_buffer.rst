Run 018: RTL of the revised working buffer
==========================================

The buffer's engines were rewritten to the revised specification: two unit
workspaces, a pass engine at ``LUMA_LINES`` = 8 that saves the margins as it
writes back, the packing stage, an output stage that reads each word once,
the above-row ports with their gather registers, and a scheduler that runs
the input, the passes and SAO of three units at once. The margin-move engine
``ilf_buf_copy`` is gone. The boundary-strength unit, the filters, SAO
arithmetic and control are unchanged. The RTL lies on the development branch
``buffer-v2`` (commit 042b6b9), and commit 4b9e0b1 of branch
``buffer-v2-landing`` merges it with the main line. It is not merged into the
main line, because its mutant check fails (section Mutants), so the main
line's RTL stays frozen at commit ba9d151.

Bench
-----

The twelve runs of the top-level testbench pass on the RTL, and so do the
``random`` run at seeds 3 to 42, 96 and 110 (seed 96 is one CTU wide and two
high), ``stalls`` at seeds 3 to 22, and ``sao``, ``slices`` and
``core_reset`` at seeds 3 to 6. The sign-off command's bench and coverage
checks gave:

.. code-block:: text

   FIGURE ctu_cycles 3574
   workload: longest CTU period 3799 cycles
   coverage           99.63% of lines, 99.05% of branches

==========================  =====================  =====================
Figure                      Run 016 (ba9d151)      This run
==========================  =====================  =====================
``ctu_cycles``, 384x384     8,884                  3,574
Longest CTU period          9,261                  3,799
Synthesized cells           88,104 (run 010)       210,050
Cell area                   13,130 um2             32,112 um2
Flops                       18,766                 47,962
==========================  =====================  =====================

The planning model had given 3,658 and 3,832. New unit benches check the
pass engine's walks access by access against the planning model (two
pictures, and a broken case that must fail), the output stage against
behavioural memories on ten pictures with random grants and sink stalls,
and the gather registers' above-row words. Nine assertion checks, among them
the write-back rule, one access per port, the run of empty cells and the
store allocation, each fire on a broken copy of the RTL. The four-state
reset simulation passes.

Synthesis and placement
-----------------------

.. code-block:: text

   floorplan: macros 48073.9 um2, cells 32111.5 um2
   floorplan: core 490.32 x 306.72 um, die 494.64 x 311.04 um
   setup_wns_ps -25.1
   setup_tns_ps -2125.9
   hold_wns_ps 21.8
   cells 257071
   check pass utilization: starting 53.32% (aim 53.0% +- 1), placed with taps and buffers 58.37%

The worst placed paths are those of the first design at eight lines: the
distance sums of the luma filter's first stage and the chroma filters'
large-filter stage. These lines come from the landing-check run of the
freeze commit. The same placement of commit 2bfe4d7, before the fix below,
read -96.2 ps (TNS -15.6 ns), so the placed slack of this design still
moves by tens of picoseconds from one synthesis to the next.

The equivalence step of the flow proved the placed netlist, scan stitched,
equal to the RTL. The first placement of this RTL, at an earlier commit with
the same structure, left the proof undecided, with 3,251 registers of the
netlist paired with none of the RTL. ``ilf_buf_pack`` still leaves bits 120
to 319 of its third row word undriven. They are written into the row store
and never read.

The RTL as synthesis reads it
-----------------------------

A first landing-check run of the merged branch failed the mutant check before
it drew a mutant. Its control run simulates the RTL as synthesis reads it,
and six runs (``edges``, ``sao``, ``slices``, ``stalls``, ``wide`` and
``workload``) failed there while all twelve passed on the RTL itself:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 744 s
   output beat 9596 mismatch: Cb (0, 62) expected 548 received 0

The gather registers and the pass engine's above-row write placed chroma rows
at ``480 * plane`` plus a constant in a 1,280-bit word. Synthesis turns such
a write into the data shifted by a negative amount, and the simulator of the
bench reads a negative shift wrongly, so chroma rows 62 and 63 of the CTU row
above were stored as zeros. The writes now loop over both planes at constant
offsets (commit 042b6b9), with a comment that gives the reason. With the fix
the six runs pass on the RTL as synthesis reads it, and the twelve pass on the
RTL.

Mutants
-------

A landing-check run on a clean clone of commit ccfdf51 of
``buffer-v2-landing``, with an empty home folder, passed the unit benches,
the bench, coverage, the flow through placement with its floorplan check and
the equivalence proof, and the early check, in 40 minutes. The mutant check
failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1265 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Six mutants survived: a constant bit of the luma beta table in
``ilf_edge_decision``, the SAO column split bit of ``ilf_sao`` that no legal
virtual boundary reaches, a constant bit of the pass engine's operand select,
the third gather word's use flag in ``ilf_buf_above`` stuck at 0, the reset
of the luma filter's output valid stuck at 0, and the constant bit in the last
stage of ``ilf_sync``. One control mutant survived too, in the pass engine's
plane loop of the fix above. Each needs a better test before the branch can
land, since the landing checks would fail on it.

What is open
------------

- Size. 210,050 synthesized cells are over the specification's planned size
  of 176,000, though within the sign-off command's 1.5 times. The pass engine
  (about 30,000 cells), the output stage (about 49,000, four times the first
  design's) and the packing stage (about 20,000) hold most of the growth, in
  wide registers and selects. A whole sign-off run of the first design needed
  most of this machine's 47 GB at 114,000 placed cells, and this design
  places 257,000.
- Timing. Placement is 25 ps short, and no clock tree, route or sign-off run
  has been made on this RTL. The layout, timing, power, IR and DRC figures in
  the README come from runs 012 and 013 on the RTL of commit ba9d151.
- Mutants, 24 of 30 against 85%, as above.
- The idle power, scan shift and hand-off views were not measured on this
  RTL.
