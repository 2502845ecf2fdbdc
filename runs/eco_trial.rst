.. ====================================================================
.. eco_trial.rst   Metal-only ECO trial on the final revision
.. ====================================================================

==========================================
Metal-only ECO trial on the final revision
==========================================

1 Run
=====

The trial change (``tests/cases/eco_trial.patch``) moves the block exponent's
reference point one bit up in the window engines, so that a peak of 4096 to
8191 gives 1 where it gave 2, and sets the metal revision field of ``ID`` to
1. It is a test input of the stage, not a shipped revision. ``make
trial-signoff`` in run ``release_1_1b`` applied it to a copy of the final
revision's 1.1 build in the clean checkout of 58fad3e, and judged the result
with ``signoff/rxw_trial.toml``. The trial's first sign-off in that run was
stopped by the kernel for want of memory after the stage had run; ``make
trial-signoff`` was run again in the same clone, with the stage's outputs
unchanged, and its sign-off ran to the end. The trial on c27eb79's layout
(run ``release_1_1``) gave the same patch and spares; its figures are in
section 4.

2 Stage
=======

The difference step found the 18 exponent registers of the six window
engines changed and the tie of metal revision bit 0 changed from low to high,
among 37,948 register inputs compared. The patch held 27 cells of the
resynthesized netlist and reused 43 outputs of released cells whose logic
the layout still holds. Mapped onto the spare kinds it took 51 spares. The
tie's net moved onto a spare high tie. The spares used are given by kind in
the table below.

=========  =====
Kind       Used
=========  =====
NAND2x1    19
AND2x2     11
OAI21x1    10
AOI22x1    4
NOR2x1     4
INVx2      2
AOI21x1    1
TIEHIx1    1
=========  =====

The farthest spare stood 25.9 um from the mean of the pins it joins. 18
register inputs were rewired and 154 nets touched, whose wires were removed
and routed again. The router also rerouted 210 nets that the change did not
rewire. The stage's own figures, before and after, are given below; its
fill count was 33,250 cells before and after::

                         before      after
    setup_wns_ps           15.6        9.3
    hold_wns_ps             8.3        8.3

The stage's setup figure comes from its own extraction of the changed
layout, which sign-off's does not repeat: sign-off reads the changed
layout 0.7 ps better than the released one at SS (section 3).

Wiring changed on M1 to M7 (``layers.txt`` of the trial's build)::

    nets: 313 changed, 51 added, 0 removed
      210 of them were not rewired by the change and were rerouted by the router
      M1     206 nets
      M2     306 nets
      M3     318 nets
      M4     250 nets
      M5     188 nets
      M6     133 nets
      M7     54 nets
    specialnets: 0 changed, 0 added, 0 removed

3 Sign-off
==========

The trial's configuration ran lock, frozen, equiv, structure, placement,
routing, antenna, drc, lvs, parasitics, slack, electrical, clocks and
constrained. Every one passed, antenna having nothing to judge on ASAP7::

    SIGNOFF PARTIAL rxw_trial (not signed off): 13 passed; not applicable: antenna; not run: design,
    bench, coverage, mutants, gatesim, size, rtl, crossings, macros, grid, power, ir, corners, sdc,
    exceptions, rebuilt, levels, goals, faults, record

The frozen check found 0 changes in each of its nine items: base layers,
pins, pin order, ports, outline and V7, M8, V8 and M9. Its figures count
364 nets rerouted, and one cell added and one removed, with no cell moved or
resized, while its base layers item finds no change; what the added and
removed cell stand for was not traced.
Timing before the change (the final revision's whole run of release_1_1b)
and after it is given in the table below, in ps.

=========  ==============  ==============  ==============  ==============
Corner     Setup before    Setup after     Hold before     Hold after
=========  ==============  ==============  ==============  ==============
SS         +14.1           +14.8           +25.4           +25.4
TT         +74.2           +73.7           +14.3           +14.3
FF         +105.1          +105.0          +7.7            +7.7
=========  ==============  ==============  ==============  ==============

The case of ``tests/cases/eco_overflow.patch``, one bit more into the
compensator's shifter, stopped the stage as it must in the same run::

    ECO STOP: patch cell _0770_ needs a free NAND2x1_ASAP7_75t_L within 40 um of (26.1, 124.2) um,
    and the region has none left (88 free on the whole die); the change needs more spares of this
    kind than the region holds

4 Trial on the first candidate
==============================

On c27eb79's layout (run ``release_1_1``) the same patch took the same 51
spares and high tie. The farthest spare stood 26.2 um away, and the router
rerouted 180 nets beyond the 154 touched. Its sign-off passed the same 13
checks, with setup at SS going from +12.8 to +12.4 ps and hold unchanged
(+7.4 ps at FF).

5 What the stage could not hold
===============================

The router does not keep the wires of nets next to the touched ones: 210
other nets were rerouted, on every signal layer. Cells, fill, pins, the
supply nets and M8 and M9 are unchanged, which sign-off's frozen check and
the wiring comparison both show.

6 First trial
=============

The first trial on c27eb79's layout took 48 spares and failed sign-off's
equivalence on one register, ``g_lane[1].u_forward.u_window.g_stream[1].
u_stream.exponent[2]``. Its patch reused an inverter of the synthesized
netlist that layout repair had put behind an inverter of its own, so that
it computed the opposite value in the layout. Reuse is now limited to cells
whose inputs the layout still takes from the same drivers (design review
item E4).
