Run 011: whole sign-off run on run 010, stopped at the hold miss
================================================================

The sign-off command ran on the layout of run 010 (commit 81f3642) with
``--record`` and four cores. After 26 checks it had shown one miss, hold at
FF into an SRAM, which the ECO stage of run 012 then mended. The run was
stopped there, 79 minutes in, so that the whole run could start again on
the mended layout (run 013). The checks still to come were drc, routing,
rtl, mutants, levels, goals, faults and record.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 20 pin shapes on M9
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.004445 ns (at least 0), buffer.rows.gearbox[571]$_DFFE_PP_/QN
              to buffer.luma_above_2.ram/wd_in[59]; 4 of 41353 endpoints miss
         fail hold/shift/FF: -0.004445 ns, the same 4 endpoints

The three fixes of run 010 worked. The reset crossing passes. The static
drop is 2.31% on VDD (16.2 mV) and 2.16% on VSS, against 3.73% and 3.61% in
run 007, with the M8 and M9 mesh at half the pitch. The scan-input hold ends
of run 007 meet.

The four ends that miss are data inputs of ``luma_above_2``. The router's
timing put the worst at +11.1 ps. Sign-off's path, beside the router's:

=====================================  ============  ==========
At FF, ps                              Router        Sign-off
=====================================  ============  ==========
Launch clock at the register           163.8         163.2
Data arrival at ``wd_in[59]``          274.5         268.5
Capture clock at the SRAM              211.9         221.5
Slack                                  +11.1         -4.4
=====================================  ============  ==========

Sign-off's extraction puts the SRAM's clock chain (three ``BUFx12f`` cells
on long wires) about 10 ps later and the data path about 6 ps earlier. Other
ends of the same kind lie between the two readings, so the fix is a larger
hold margin at the SRAM inputs in the ECO stage, 25 ps instead of 10, which
282 ends needed in the router's timing.

Figures that the run also gave, all estimates on the SRAMs' typical-only
views: setup met at every corner and mode, bench 16 of 16, coverage 3 of 3,
gatesim 24 of 24, equiv 6 of 6, lvs, placement, grid, power, macros, clocks,
electrical, sdc, constrained and exceptions passed.
