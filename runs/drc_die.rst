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
well and failed when the disk filled (section 4); they add nothing to the
table.

2 Own check of the whole die
============================

``make drc-die`` (and ``make final-drc-die``) runs the flow's own KLayout
deck for the platform on the whole GDS, in the deck's stock hierarchical
mode, with its metal and via rules of M1 to M9 and V1 to V9 alone (152 of
its 266 rule statements). A marker counts against the release when its rule
is not among those that sign-off's run of the same layout lists as stock
markers in its ``violations.txt``, since that run passed and judges every
other rule. Before the die, the check runs the deck on a small GDS with an
M3 wire 10 nm wide (``tests/cases/drc_die_narrow_m3.py``), which must fail
on ``M3.W.1``. The check does not judge a further marker of a stock rule, as
sign-off does not either. The rules are dealt out to copies of the deck that
run side by side (``DRC_PARTS``, four in the runs below), each with every
layer definition.

The rules of the layers below M1 and of V0 (114 statements) stay with
sign-off's draws. Those layers are drawn in the kit's cells alone, which
sign-off's LVS holds to the library's layouts, so a marker there can come
only from two cells that abut. They are what made the whole deck too slow,
as follows:

* The whole deck in one session with four threads ran most steps on one
  core. The latch-up rule ``ACTIVE.LUP.1``, which sizes every device by
  30 um, ran for 45 minutes without ending.
* Without the latch-up rule, the gate-cut extension ``GCUT.GATE.EX.1`` ran
  for over 24 minutes without ending, from 41 minutes into the run, about
  a quarter of the way through the deck.
* Dealt out to six copies, the same rule and the LIG-to-gate spacing
  ``LIG.LISD.S.9B`` each held one copy for over 15 minutes, while the other
  copies had reached about a quarter of their rules after 34 minutes.
* The deck's flat tiled mode, tried on a 20 um square, stalled on the gate
  rule that sizes every gate by 1 mm.

Both revisions' six copies had run at once, and twelve sessions took 44 GB
of the machine's 47 GB within 18 minutes, so the final revision's run was
stopped and the base's went on alone until the scope was narrowed. Taps
stand at most 49.9 um apart in every row of both revisions and at both ends
of each row (measured on the routed DEFs), so no device lies more than 25 um
from one, within the latch-up rule's 30 um.

3 Results
=========

The case failed as it must in each run of the target, on both revisions and
in every form of the deck::

    FAIL   M3.W.1                  1
    FAIL  markers in 1 rules that sign-off's run of this layout did not list as stock: M3.W.1
    drc-die: the case failed as it must

The runs of the whole die are given in the table below. None came to an
end, so there is no whole-die result for either revision.

==============================  ========  ======================  =========================
Form of the deck                Copies    Run                     Where it was stopped
==============================  ========  ======================  =========================
every rule, four threads        1         11:27, base, by hand    17 minutes in, restarted
                                                                  as the target
every rule                      1         11:44, both             ACTIVE.LUP.1, 68 minutes
without the latch-up rule       1         12:52, both             GCUT.GATE.EX.1, 65 minutes
without the latch-up rule       6         13:58, both             final at 19 minutes for
                                                                  memory; base at 34 minutes
metal and via rules             4         14:35, both             M2 rules at 35 minutes,
                                                                  3 to 5 of 38 rules a copy
==============================  ========  ======================  =========================

The first run by hand was of the same deck as the target's first form,
and was started again through the target. The metal and via form spent 6
minutes on the layer definitions and about 9 minutes on each M1 rule, and
was stopped at 15:10 so that continuous integration could run on the
machine. At that pace a copy of four needs two hours or more. The next run
of ``make drc-die`` should have the machine to itself, with more copies if
memory allows (about 4 GB each).

4 Failures along the way
========================

The stopped draws of seeds 2 to 25 kept their layouts and window files, 40
GB in all, and filled the disk at about 11:30, so seeds 20 to 25 failed.
The first attempt at the release's one-command run (run ``release_1_1c``,
``runs/release_1_1.rst``) was running at the time, and 10 of its base checks
and 7 of its final checks ended in errors or failures. It was stopped and
started again once space was freed.
