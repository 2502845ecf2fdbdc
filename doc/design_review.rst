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

2 Base findings after the freeze
================================

Five findings on the frozen base were taken up after its sign-off. Each has
a directed test, listed in the table below with the same columns as the
table of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The detector's one-entry pending register per stream loses a PRB when
       the memory port holds it 9 cycles or more. With ``NPRB`` constant the
       worst stall found was 3 cycles, but after ``NPRB`` falls between slots
       a queued slot's sweep blocked it for 11 (fall from 264 to 12).
     - high
     - The detector no longer queues a slot that ends while the stream's
       previous slot is still being evaluated; that slot makes no decision
       (specification section 7.3). RTL change after the freeze.
     - bench run ``detector_corners`` (worst stall orders at ``NPRB`` = 1,
       falls to 1, 4 and 12)
   * - B2
     - A second slot end replaced a queued one, and the next slot wrote into
       a queued slot's words before its sweep read them.
     - high
     - As B1: no slot is queued.
     - bench run ``detector_corners`` (second short slot, three streams)
   * - B3
     - The specification did not say what a ``SLOT_LEN`` write in mid-slot
       does.
     - medium
     - ``SLOT_LEN`` is read for each symbol when its ``ce[0]`` leaves
       (specification section 7.2).
     - bench run ``detector_corners`` (4 to 6, 6 to 5, 5 to 2 below the
       count, 2 to 1)
   * - B4
     - ce slots with both parts at -32768 were not checked; their energy is
       2^31, one bit above the 31 bits the specification gave.
     - medium
     - The specification gives 32 bits (section 7.1); the RTL already kept
       32.
     - bench run ``detector_corners`` (all 12 subcarriers of a PRB at
       -32768)
   * - B5
     - Two detector lines were never reached: the blocked pick and the write
       that queued a sweep.
     - low
     - The queue is gone with B1. The blocked pick acts only when a stream's
       entry waits behind its own running sweep. No return order tried since
       reaches it, and it stays listed as uncovered.
     - coverage report of the bench

3 Final revision
================

The final revision's text (block exponent, its removal on return and the
pipeline that carries them) was reviewed against the requirements and the
plan alone, working through the exponent at each peak boundary, the window's
edges, core resets in mid-symbol and mid-return, ``fr_exp`` at 15 with
saturation, tails under a changed exponent and the start bound at the worst
arbiter wait. The findings are listed in the table below in the same form as
section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``fi = y >>> e`` lowers every sample by up to half a step on average;
       the FFT gathers that offset of the whole symbol on the DC subcarrier,
       20 to 28 dB below the mean subcarrier power in a numerical model.
     - high
     - The shift rounds to nearest with ties to even (specification section
       4.5).
     - bench run ``scaling`` (rounding at every exponent, ties both ways)
   * - F2
     - An exponent from the magnitude gives 5 for a lone -32768 and halves a
       symbol that fits -2048 to 2047 at 4; a front end that clips costs the
       symbol 6 dB.
     - medium
     - The exponent comes from the ones' complement level, so it is the
       least shift that brings the window into -2048 to 2047 (0 to 4).
     - bench run ``scaling`` (every boundary, -32768 on I alone and on Q
       alone)
   * - F3
     - A weight above 32768 carries a windowed sample beyond the range that
       the exponent sets (a[n] = 65535 gives 6141 at e = 0).
     - medium
     - None in the logic: the range is stated for weights of at most 32768
       (specification section 4.5), as the ramps of section 4.2 are.
     - specification section 4.5
   * - F4
     - The peak counts prefix samples ahead of ``S`` that never reach the
       FFT; a -32768 there over a window peak of 1500 gives e = 5 for 0.
     - medium
     - The peak covers the window alone, ``S`` to ``E``.
     - bench run ``scaling`` (large sample in the prefix ahead of ``S`` and
       just after ``E``)
   * - F5
     - Both parts at -32768 give a subcarrier energy of 2^31, one bit above
       the 31 bits stated in section 7.1; the final revision reaches it
       without saturation.
     - medium
     - See the base bench's check of ce slots with both parts at -32768.
     - bench run ``detector_corners``
   * - F6
     - The text does not say what ``fr_exp`` means, so no FFT model can be
       written against it.
     - medium
     - The FFT returns the exponent that restores its unscaled output's
       scale; a gain cannot be expressed (specification section 6.4).
     - specification section 6.4; bench run ``scaling``
   * - F7
     - A return symbol cut short by an early ``fr_start`` leaves its tail
       exponent stale.
     - medium
     - None in the logic: a return symbol is always whole, and one cut short
       is outside the specification (section 6.1).
     - specification section 6.1
   * - F8
     - A 16-bit compare of magnitudes up to 32768 lets +5 replace a peak of
       -32768.
     - medium
     - The ones' complement level of F2 fits 15 bits.
     - bench run ``scaling`` (-32768 followed by a small sample)
   * - F9
     - The compensation rounds the filter output before it scales it up, so
       the rounding step grows by ``2^e_r``.
     - low
     - Accepted and stated (specification section 6.4): the filter stays that
       of the base revision.
     - specification section 6.4
   * - F10
     - ``y[n]`` and ``y[k]`` name both the scaled and the unscaled values.
     - low
     - ``fi[n]`` and ``ce[k]`` name the values at the ports.
     - specification sections 4.3, 6.3 and 7.1
   * - F11
     - The ID register does not tell the revisions apart.
     - low
     - The revision field reads 2 in the final revision.
     - bench run ``registers`` on each revision
   * - F12
     - The draft's cost table gives the base's worst path as both +24.8 ps
       and +34.3 ps.
     - low
     - The draft's figures are replaced by those of the final revision's
       runs.
     - final revision README, section 4
   * - F13
     - The draft cites the start budget by a wrong section and gives
       utilization without the scan flops.
     - low
     - Both figures and the citation are corrected.
     - final revision README, section 4
