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

Run ``release_1_1d`` repeated the trial within ``make signoff`` on the
release layout of 1285ce2, which differs from 58fad3e's by five supply vias
beside lane 0's weight macro. It gave the same patch of 51 cells, the same
spares and high tie, 364 nets rerouted, and the same slack at every corner,
and its sign-off passed the same 13 checks. The figures below are those of
release_1_1b, which these equal.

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

7 Cases of single findings
==========================

Three further patches of ``tests/cases`` each exercise one finding of the
design review (items E7, E8 and E14). Each was run by its make target in a
folder of its own, on a copy of the final revision's release 1.1 layout
whose GDS the stage found equal to the manifest's, in the checkout of
787dd7e with the changes that this section describes. The cases that must
pass were judged by the trial's configuration with lock, frozen and equiv
only. Routing, DRC, LVS and the timing checks were not run on them. The
results are given in the table below. The low-tie case's run time is that of
a second run in its folder, which copied no released layout.

==============================  =====================  =====================  ==============
Item                            eco_assign (E7)        eco_tie (E8)           eco_port (E14)
==============================  =====================  =====================  ==============
changed points                  64 registers           2 clock gates          70 clock gates
patch                           64 plain connections   1 TIELOx1              1 OR2x2
spares used                     none                   1 TIELOx1 at 17.0 um   none, stopped
pins rewired                    64 register inputs     2 test enables         --
nets touched, and rerouted      128, and 4             3, and 6               --
setup WNS of the stage, ps      15.6 before and after  15.6, then 15.5        --
hold WNS of the stage, ps       8.3 before and after   8.3 before and after   --
fill cells                      33,250 before, after   33,250 before, after   --
sign-off lock, frozen, equiv    passed                 passed                 not run
run time of the target          367 s                  435 s                  78 s
==============================  =====================  =====================  ==============

7.1 Plain connection
--------------------

``eco_assign.patch`` lets the weight read register of each lane's window
engine load on every cycle, without its enable, because the streams and the
register port take it only in the cycle after their own access. Each of its
64 bits is then fed straight by an output of the lane's weight memory. The
difference step found exactly these 64 registers changed, and the patch held
no cell. In the first run synthesis mapped each plain connection onto a
buffer. The stage asked for 64 BUFx2 spares, the region ran short of them,
and the mapping without BUFx2 then failed, since synthesis needs a buffer.
Synthesis of the patch now writes an assign in place of such a buffer
(``tools/eco_map.tcl``), and BUFx2 is kept among the kinds that are never
given up. The trial's patch maps to the same netlist, byte for byte, with and
without the change. The run's result lines::

    eco: patch of 0 cells, 64 plain connections
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  frozen       9 of 9 items passed, 195 s

The frozen check counted 132 nets rerouted and no cell added, removed, moved
or resized.

7.2 Spare low tie
-----------------

``eco_tie.patch`` ties the test enable of each lane's weight-memory clock
gate low, so that scan shift never clocks the weight memory and a scan test
leaves the programmed weights in place. The two gates' test-enable pins
became constant 0, and the patch held one TIELOx1, which the stage placed on
``spare_031_tielo0``, 17.0 um from the mean of the two pins. The pins stand
72 um apart, and one tie serves both, since the stage gives all points of
one constant a single tie. The check of the tie's net was added after that
run, and the target was run once more with the stage's outputs unchanged
(219 s), which gave the lines below. The routed net of the tie carries both
pins::

    - eco_out_0 ( spare_031_tielo0 L ) ( g_lane\[0\].u_forward.u_weight.u_gate.u_icg SE )
      ( g_lane\[1\].u_forward.u_weight.u_gate.u_icg SE ) + USE SIGNAL
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  frozen       9 of 9 items passed, 211 s

The proof holds ``scan_en`` at 0, where both test enables read 0 before and
after the change, so it cannot see this change. The target therefore also
checks that every changed pin is on the tie's net in the routed layout. The
frozen check counted one cell added and 9 nets rerouted. What the added cell
stands for was not traced.

A first form of the case took the top bit of ``fi_exp`` as 0. The stage ran
to a GDS with a spare low tie (14.7 um), but sign-off's equivalence failed.
Synthesis removed the eight launch and select registers of that bit, which
had no loads left, while the layout keeps them, and the next states of the
six launch registers were left undecided::

    ERROR equiv        5 of 6 items passed, 193 s
            error registers: 6 of 19004 registers' next states are undecided: g_lane[0].u_forward.
            u_window.g_stream[0].u_stream.launch_exponent[3], ...

A change that leaves registers without loads therefore cannot pass the
trial's sign-off as the stage stands. This is not mended.

7.3 Input port without a port buffer
------------------------------------

``eco_port.patch`` holds every clock gate open in test mode as well as in
shift, so that a capture cycle clocks every register. One OR2 of ``scan_en``
and ``test_mode`` then drives the test enables of the 70 clock gates. In the
first run the stage failed with a script error in its port lookup, where a
bracket was missing, and any patch that reads an input port would have met
it. With the bracket in place the stage stopped before any change::

    ECO STOP: input port test_mode has no port buffer of its own, and the patch would load the pin directly
