.. ====================================================================
.. design_review.rst   Review findings and the tests that cover them
.. ====================================================================

==================
RXW Design Review
==================

1 Findings
==========

The plan was reviewed against the requirements alone before design work, in
passes on ordinary operation, limits and mode changes, and budgets. A second
set of cases was later worked through the plan in the same way. Each finding
is listed in the table below with its failing case, severity, the fix that the
design carries and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 32-bit accumulator of raw PRB power wraps above -19 dBFS, so a strong
       interferer reads below the band mean and is missed.
     - high
     - PRB sum shifted right by 8 bits and added with saturation; slot length
       limited to 32 symbols. The longest full-scale slot reaches 3.22e9, so
       the saturation cannot act (plan section 4.4).
     - bench run ``detector`` (full-scale interferer over a slot, longest slot)
   * - R2
     - A window starting at ``P - W`` moves the FFT window by up to 112 samples
       when the ramp changes, a phase slope the compensator cannot undo.
     - high
     - The FFT window starts at ``P - 128`` for every ramp; the extension
       follows it.
     - bench run ``ramps`` (cyclic signal, ramps changing between symbols)
   * - R3
     - A ramp change between prefetch and launch splits a symbol between two
       ramps.
     - high
     - The ramp is latched at ``fe_start`` and travels with the symbol.
     - bench run ``ramps`` (ramp writes in every cycle of the prefetch interval)
   * - R4
     - Synchronously reset flip-flops behind closed clock gates keep their
       power-up values.
     - high
     - Reset forces every clock gate open.
     - four-state reset check; gate-level runs from random starts
   * - R5
     - An acknowledge already in the ``reg_clk`` synchronizer at a core reset
       returns cleared read data.
     - high
     - The core-side read-data register has no reset; no new access is
       accepted during reset.
     - bench run ``reset_min`` (core reset in every cycle of a transfer)
   * - R6
     - A core reset while a symbol is inside the FFT leaves the ramp record out
       of step, so later symbols use the wrong coefficients.
     - medium
     - A return that finds the record empty is dropped and counted; the FFT is
       reset with the block (integration notes).
     - bench run ``core_reset`` (FFT model keeps returning)
   * - R7
     - The plan read utilization as cells and macros over the core, not as the
       requirements' cells over the core less the macros.
     - high
     - The requirements' reading is tried first, with at most three macro
       arrangements judged at global route.
     - floorplan run records
   * - R8
     - 34 free-running macro clocks draw about 188 mW with sign-off's added
       power, against a grid sized for less.
     - medium
     - Each macro clock is gated by its own access; the grid is sized against
       sign-off's power figure.
     - sign-off power and drop: 100.5 mW and 1.40% on the first routed
       layout (run ``signoff_first``), 99.9 mW and 1.67% on the frozen one
       (run ``signoff_final``)
   * - R9
     - The detector's decision cannot reach the symbol right after the slot.
     - medium
     - The decision applies from the first ``fe_start`` after it, normally the
       second symbol after the slot.
     - bench run ``detector``
   * - R10
     - Q1.15 coefficients cannot hold a gain of 1.0.
     - medium
     - Q2.14 coefficients with a saturating output.
     - bench run ``compensator`` (ramp code 0 passes full scale unchanged)
   * - C1
     - Streams returned interleaved at full rate leave a stream's last two
       outputs with no ``ce`` cycle.
     - high
     - Each stream's tail is held with its own results and sent in free
       slots, its own next ``k`` = 0 and 1 slots first.
     - bench run ``compensator`` (staggered ends at full rate)
   * - C2
     - An asynchronous reset assertion reaches synchronous-reset flip-flops
       inside their setup window and can write a wrong register.
     - high
     - Two plain flip-flops after each reset synchronizer; all synchronous
       resets and clock-gate forcing come from them.
     - bench run ``reset_min`` (reset just before the edge that loads a write)
   * - C3
     - The outline can be frozen on the base netlist alone, leaving no room
       for the final revision.
     - high
     - The outline is frozen only once a draft of the final revision has been
       placed in it.
     - run ``final_draft_route``: the draft (86,176 cells, 55.0%) routes in
       the base outline with sign-off setup +7.3 ps and hold +0.2 ps
   * - C4
     - The detector's slot count is never aligned to the real slot after a
       core reset.
     - medium
     - The long flag rides in the ramp record; a long symbol's return starts
       a slot and discards a partial one.
     - bench run ``detector`` (core reset in mid-slot)
