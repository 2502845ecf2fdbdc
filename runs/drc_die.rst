.. ====================================================================
.. drc_die.rst   DRC of the whole die in release 1.1
.. ====================================================================

===================================
DRC of the whole die in release 1.1
===================================

1 Sign-off's draws
==================

Sign-off's DRC runs its deck on 149 of the die's 744 windows of 10 um, drawn
with a weight that favours windows with many wires, and ``--seed N`` draws
another set. Seed 0 is the draw of the release runs (release_1_1b). The
other seeds were drawn on the working build of 4304be7, whose GDS files
equal the release's (base 31643214..., final dab3f0a4...). Seeds 0 and 1
ran the deck to the end on both revisions and found no marker outside the
classes that stock blocks break (README, section 3). Seeds 2 to 19 were run
only until sign-off had written its window files, and were then stopped, so
the deck did not run on their windows. The windows were read from the files
with the window count of ``scripts/drc_windows.py``. The windows covered
together after each draw are given in the table below.

=====  ==============  ===============
Seeds  Base windows    Final windows
=====  ==============  ===============
0      149             148
0-1    206             207
0-4    289             291
0-9    354             354
0-14   412             412
0-19   442 (59.4%)     439 (59.0%)
=====  ==============  ===============

The last five draws added 6 to 12 windows each. Of the base's windows, 171
were drawn in 10 or more of the 20 draws, 146 in exactly one, and 302 in
none; the final revision gives 172, 140 and 305. The windows that are never
drawn are those with few wires, so further seeds cannot cover the die in any
number of runs that the machine can make. Seeds 20 to 25 were started as
well and failed when the disk filled (section 5); they add nothing to the
table.

The draw was tried again with the same sign-off version (1.6d) at the start
of run ``drc_die_flat``: seeds 0 and 1 on the working build wrote window files
of the same 149 and 148 windows as their first runs (``scripts/drc_windows.py``
reads 0 windows not drawn before), and were stopped once the files were
written.

2 Own check of the whole die
============================

``make drc-die`` (and ``make final-drc-die``) runs the flow's own KLayout
deck for the platform on the whole GDS, with its metal and via rules of M1
to M9 and V1 to V9 alone (152 of its 266 rule statements). A marker counts
against the layout when its rule is not among those that sign-off's runs of
the same layout list as stock markers in their ``violations.txt``, since
those runs passed and judge every other rule. Before the die, the check runs
the deck on a small GDS with an M3 wire 10 nm wide
(``tests/cases/drc_die_narrow_m3.py``), which must fail on ``M3.W.1``. The
check does not judge a further marker of a stock rule, as sign-off does not
either.

The deck runs flat, in tiles of 40 um with its own border of 1 um, on 7
threads (``DRC_TILE``, ``DRC_THREADS``). Every metal and via rule looks at
most 1 um beyond a shape, so each tile holds the whole context of its
markers. A marker on a tile line can be counted twice, which changes no
verdict, since the check judges rules and not counts.

The rules of the layers below M1 and of V0 (114 statements) stay with
sign-off's draws. Those layers are drawn in the kit's cells alone, which
sign-off's LVS holds to the library's layouts, so a marker there can come
only from two cells that abut. Over the whole die single rules of theirs ran
for half an hour and more on one core without ending (section 4). Taps stand
at most 49.9 um apart in every row of both revisions and at both ends of
each row (measured on the routed DEFs), so no device lies more than 25 um
from one, within the latch-up rule's 30 um.

3 Results
=========

The case failed as it must in each run of the target, on both revisions and
in every form of the deck::

    FAIL   M3.W.1                  1
    FAIL  markers in 1 rules that sign-off's run of this layout did not list as stock: M3.W.1
    drc-die: the case failed as it must

3.1 Run drc_die_flat (58fad3e's layouts)
----------------------------------------

The flat form ran on the working build of 4304be7, whose GDS equals the
release candidate 58fad3e's, on both revisions side by side, and ended in 28
minutes. The stock lists were those of seeds 0 and 1. It failed on both
revisions with one rule beyond the stock ones::

    reports 1, rules run 148, markers 328200 in 12 rules
    stock  M1.S.2              19226
    FAIL   M4.S.2                 10
    stock  M4.S.5               7966
    ...
    FAIL  markers in 1 rules that sign-off's run of this layout did not list as stock: M4.S.2

Sign-off does not count ``M4.S.2`` (40 nm between M4 line ends) among the
rules that stock blocks break, so either layout would fail its DRC on a
draw that held one of these places. The places lie in the die's last column
of windows (x above 292.75 um). Seed 1 drew the window just west of two of
them, whose own shapes end at about x = 292.95 um. The ten markers are five places on each
revision, the same on both, all at x = 293.08 to 293.12 um and y = 87.3,
97.3, 105.7, 114.9 and 123.4 um, on the pin edge of lane 0's weight macro
(``fakeram7_256x32``, placed at 293.058 um, flipped). The macro's signal pins
run 24 nm into it on M4, and its VDD stripes begin 48 nm in. The M5 strap at
x = 293.172 um lands on those stripes with a two-cut M4 to M5 via whose M4
begins 62 nm into the macro, so it stands 38 nm from the end of the wire
that the router lays on the pin beside it, and overlaps it by 12 nm in y.
The router passes the layout, since the technology LEF does not give it the
rule. On lane 1's weight macro, placed unflipped, no via overlaps a pin.

The floorplan now leaves out every M4 to M5 supply via whose M4 lies less
than 40 nm from a macro's signal pin with an overlap (``flow/grid.tcl``,
commit 1285ce2). That removes these five vias and no other. Each of the five
VDD stripes keeps its vias on the next VDD strap, 5.4 um further in. The
routed DEFs of both revisions then differ from 58fad3e's by these five via
lines alone, so timing, routing and every other figure stand as they were.

3.2 Run drc_die_fix (1285ce2's layouts)
---------------------------------------

The flat form ran again on the working build of 1285ce2, whose GDS files
equal those of the release run ``release_1_1d`` (base 91244f3f..., final
b6397e38...), with 4 threads a revision beside that run's ``make signoff``,
and ended in 59 minutes. Both revisions passed. The stock lists were first
those of the earlier layouts' seeds 0 and 1, and the reports were then judged
again with the stock lists of ``release_1_1d``'s own runs, which gave the same
verdict. The base's summary reads::

    reports 1, rules run 148, markers 328170 in 11 rules
    stock  M1.S.2              19226
    stock  M4.S.3                 80
    stock  M4.S.4                 50
    stock  M4.S.5               7966
    stock  M5.S.5               2584
    stock  V1.S.4                 72
    stock  V2.M3.AUX.2         13470
    stock  V4.M5.AUX.2         69968
    stock  V5.M6.AUX.2         56778
    stock  V6.M7.AUX.2         67424
    stock  V7.M8.AUX.2         90552
    PASS  every marker is in a rule that sign-off's run of this layout lists as stock (16 rules)

The final revision's reads 333,809 markers in the same 11 rules, and PASS.
On each revision the markers fell by 30: the 10 of ``M4.S.2``, 10 of the
stock M4 to M5 supply via class (``V4.M5.AUX.2``) and 10 of the stock M4
line-end class ``M4.S.3``. The five vias are the only difference between the
layouts. The metal and via rules of M1 to M9 and V1 to V9 are therefore met
on the whole die of both revisions, as far as sign-off's stock classes go.
The layers below M1 and V0 stay with sign-off's draws.

4 Earlier forms of the check
============================

The deck's stock hierarchical mode was tried first, and none of its runs
came to an end. The full deck in one session ran most steps on one core,
and the latch-up rule ``ACTIVE.LUP.1``, which sizes every device by 30 um,
ran for 45 minutes without ending. Without it, the gate-cut extension
``GCUT.GATE.EX.1`` ran for over 24 minutes without ending. Dealt out to six
copies, the same rule and the LIG-to-gate spacing ``LIG.LISD.S.9B`` each
held one copy for over 15 minutes. The flat tiled mode of the full deck,
tried on a 20 um square, stalled on the gate rule that sizes every gate by
1 mm. Twelve hierarchical copies took 44 GB of the machine's 47 GB within 18
minutes.

With the metal and via rules alone, four hierarchical copies a revision
spent 6 minutes on the layer definitions and 10 to 15 minutes on each M1
spacing rule (``M1.S.4-5`` took 870 s), and had done 1 or 2 of each copy's
38 rules after 35 minutes. The flat tiled form took 28 minutes for all 152.

==============================  ========  ======================  =========================
Form of the deck                Copies    Run                     Where it was stopped
==============================  ========  ======================  =========================
every rule, four threads        1         base, by hand           17 minutes in, restarted
                                                                  as the target
every rule                      1         both                    ACTIVE.LUP.1, 68 minutes
without the latch-up rule       1         both                    GCUT.GATE.EX.1, 65 minutes
without the latch-up rule       6         both                    final at 19 minutes for
                                                                  memory; base at 34 minutes
metal and via rules             4         both                    M2 rules at 35 minutes,
                                                                  3 to 5 of 38 rules a copy
metal and via rules             4         both, again             1 or 2 of 38 rules at
                                                                  35 minutes, for the flat form
metal and via rules, flat       1         drc_die_flat            ended at 28 minutes
==============================  ========  ======================  =========================

5 Failures along the way
========================

The stopped draws of seeds 2 to 25 kept their layouts and window files, 40
GB in all, and filled the disk, so seeds 20 to 25 failed. The first attempt
at the release's one-command run (run ``release_1_1c``,
``runs/release_1_1.rst``) was running at the time, and 10 of its base checks
and 7 of its final checks ended in errors or failures. It was stopped and
started again once space was freed.
