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
     - The decision applies from the first ``fe_start`` after it, which at
       ``NPRB`` 264 and full rate is the third symbol after the slot.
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
     - The queue is gone with B1. The blocked pick is reachable: it acts
       when a slot's sweep starts a few cycles after the stream's previous
       sweep has read its last word, so that the new sweep's M x T product
       waits for the previous decision while the next symbol's first PRB
       arrives. One case is NPRB falling from 264 to 1 with SLOT_LEN 1 and
       the short symbol returned 251 to 253 cycles after the long one. No
       bench run reaches it, and it stays listed as uncovered in the bench.
     - the detector-pick model check of one lane, which reaches the arm and
       fails on the RTL with the product's drain wait removed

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

4 ECO readiness
===============

The spare plan, the metal revision field and the metal-only ECO stage were
reviewed against the requirements and the plan alone, by reading the
scripts, synthesizing changed copies of the RTL, querying the final
revision's routed database and running the stage's own steps on copies. No
layout or sign-off run was part of the review. The findings are listed in
the table below in the same form as section 1. The trial and the class
cases are the stage's runs on the patches of ``tests/cases``
(``eco_trial``, ``eco_rounding``, ``eco_saturation``, ``eco_decision``,
``eco_register``, ``eco_overflow``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spare flip-flops' clock pins were left open: the tie loop took
       only pins of signal use, and the stage's search for free spares
       failed on the open pin.
     - high
     - Clock pins are tied with the other inputs.
     - sign-off structure check of both revisions; the trial's run
   * - E2
     - The stage rewired spares, tie nets and port buffers under
       dont_touch, which the layout tool refuses.
     - high
     - Cells and nets are freed while they are rewired and bound again
       afterwards.
     - the trial's run
   * - E3
     - The difference step was given no macro views and stopped on every
       patch.
     - high
     - The SRAM Liberty files are passed with the cells'.
     - the trial's run
   * - E4
     - Logic was reused from cells of the synthesized netlist that
       placement repair had removed from the layout.
     - high
     - Reuse is limited to instances of the released layout's DEF.
     - the trial's run
   * - E5
     - A change of the window shift's rounding needs about 52 spares a
       stream, more XOR2 and AND2 than the clusters near the fold logic
       hold. The plan's gate counts were estimates.
     - high
     - Clusters carry two XOR2, XNOR2 and AND2 each, and a kind that runs
       short is mapped around. The plan's table gives the stage's measured
       counts, and a class that does not fit is stated as beyond a
       metal-only change.
     - class cases; plan section 6.5
   * - E6
     - Patch cells that touch no released pin were all aimed at the mean
       of the whole patch, far from their neighbours.
     - medium
     - Cells are placed in order of known neighbours, each aimed at its
       released pins and the spares already chosen for its neighbours.
     - the trial's spare distances (run record)
   * - E7
     - An ``assign`` of the patch (a changed point fed by an existing
       signal) was dropped when the patch was rewritten as logic.
     - medium
     - Assignments pass through to the mapped patch and become plain
       connections.
     - case ``eco_assign`` (``make eco-assign-case``)
   * - E8
     - No spare gives logic 0, so a patch with a constant or a lowered tie
       stops.
     - medium
     - Each cluster holds a free low tie.
     - case ``eco_tie`` (``make eco-tie-case``)
   * - E9
     - The metal revision's code after a change, and the ID then read, were
       not specified.
     - medium
     - Specification section 9.2 gives the code (0, 1, 3, 7, 15) and the ID
       of each step.
     - the trial's equivalence to its changed RTL, which reads 0x52585712
   * - E10
     - The trial's configuration named the final revision's RTL and ran few
       checks.
     - medium
     - The trial has a design file of its own and runs frozen, equiv,
       structure, placement, routing, antenna, decks, parasitics, slack,
       electrical, clocks and constrained.
     - the trial's sign-off run
   * - E11
     - A patch output that replaces a hold-buffered connection can lose
       its hold fix, and the stage reported slack without acting on it.
     - medium
     - The stage fails when the changed layout misses setup or hold. There
       are no delay cells among the spares; a BUFx2 serves.
     - the trial's run (before and after at both corners)
   * - E12
     - The difference step judges unchanged logic on random patterns, so a
       changed compare against a wide constant can be missed.
     - medium
     - Two pattern sets of 8,192 with biased bit probabilities. The
       project's equivalence checker did not decide the patched netlist
       against the changed RTL (inconclusive after 14.5 minutes), so the
       proof rests on the trial's sign-off equivalence, which fails such a
       miss after routing.
     - open: a miss costs a routing run and is caught at sign-off
   * - E13
     - Nets that the router rerouted without being rewired went unseen.
     - low
     - The stage lists them by layer beside the rewired ones.
     - the trial's run record
   * - E14
     - A patch could load an input port that has no port buffer.
     - low
     - The stage stops on such a port.
     - case ``eco_port`` (``make eco-port-case``)
   * - E15
     - The released copy was not compared with the release.
     - low
     - The stage records whether the released GDS equals the manifest's.
     - the trial's run record
   * - E16
     - A new register's clock is taken from a named register of the same
       clock net, which may stand far from the spare.
     - low
     - Not changed.
     - open
   * - E17
     - The spare-reach check bounds the distance to one spare of each kind,
       not the number free near a unit.
     - low
     - Not changed.
     - open

The cases of single findings (``eco_assign``, ``eco_tie``, ``eco_port``)
found the further defects listed in the table below when they were first
run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E18
     - The port lookup of the stage lacked a bracket, so any patch that reads
       an input port failed with a script error, and the fix of E14 was
       never reached.
     - medium
     - The bracket is in place.
     - case ``eco_port`` (``make eco-port-case``)
   * - E19
     - Synthesis of the patch mapped each plain connection onto a buffer, so
       a change of 64 straight connections asked for 64 BUFx2 spares and
       stopped.
     - medium
     - The patch's synthesis keeps assigns, and BUFx2 is never given up.
     - case ``eco_assign`` (``make eco-assign-case``)
   * - E20
     - A change that leaves released registers without loads fails the
       trial's sign-off equivalence, since synthesis removes them and the
       layout keeps them (a first form of the low-tie case).
     - medium
     - Not changed.
     - open
   * - E21
     - The low-tie case's proof holds ``scan_en`` at 0, where the changed
       test enables read 0 before and after, so it cannot see the change.
     - low
     - The case's target checks that every changed pin is on the tie's
       routed net.
     - case ``eco_tie`` (``make eco-tie-case``)
