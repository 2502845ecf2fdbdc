.. ====================================================================
.. release_1_1.rst   Release 1.1 of both revisions
.. ====================================================================

=============================
Release 1.1 of both revisions
=============================

Release 1.1 is built from commit 1285ce2 (run ``release_1_1d``). Two
candidates came before it. The first, commit c27eb79 (run ``release_1_1``),
passed sign-off on both revisions, but its base missed the project's own
clock report; bounding the clock trees' wires at 80 um mended it
(``runs/base_clock_slew_1_1.rst``). The second, commit 58fad3e (runs
``release_1_1b`` and ``release_1_1c``), passed sign-off and ``--release`` on
both revisions, but the own DRC of the whole die then found ``M4.S.2`` broken
at five places of each revision beside lane 0's weight macro
(``runs/drc_die.rst``). Release 1.1's one change from 58fad3e leaves the five
supply vias at those places out, and its routed DEFs differ from 58fad3e's by
those five via lines alone.

1 Run release_1_1d (1285ce2, the release)
=========================================

The run was made in a fresh clone of commit 1285ce2, with the build folder
empty and an empty home folder, and the machine's environment otherwise as
it stands. The steps were as follows:

1. ``make signoff SIGNOFF_ARGS="--record -j 6"``, as one command.
2. ``signoff run --release`` on each configuration, in the same clone, with
   outputs of their own, once step 1 had ended.
3. ``make manifest VIEWS_COMMIT=1285ce2`` in the clone.

A first attempt of step 1 in the same clone rebuilt both revisions and
passed both whole recorded sign-off runs, but the trial's sign-off was
stopped by the kernel for want of memory: the two ``--release`` runs had
been started beside it, three sign-off runs at once. Both ``--release`` runs
were stopped, and step 1 was run again in the same clone with nothing else on
the machine. The build was then up to date, so make rebuilt nothing. It ran
for 69 minutes and ended with exit status 0::

    SIGNOFF PASS rxw: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rxw_final: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PARTIAL rxw_trial (not signed off): 13 passed; not applicable: antenna
    check-grid: the moved strap failed as it must
    detector-pick: the edited detector failed as it must
    eco-overflow-case: the stage stopped as it must
    eco-assign-case: the plain connections reached the layout, which equals the changed RTL
    eco-tie-case: the constant took a spare low tie, and the layout equals the changed RTL
    eco-port-case: the stage stopped as it must

Every own check of both revisions passed, and each one's broken case failed
as it must. The grid check found all 85,439 supply shapes equal, five fewer
than on 58fad3e. The figures that sign-off recorded in ``runs/signoff.csv``
equal those of 58fad3e to the last digit, and so do the own checks'
(section 3): setup +14.1 ps on both revisions at SS, hold +3.8 ps on the
base and +7.7 ps on the final revision at FF, power 102.9 and 104.6 mW, drop
1.80% and 1.62%, clock-tree pins 56.5 and 55.6 ps, spares within 35.2 and
31.4 um. The bench took 19.6 s on the base and 23.1 s on the final revision,
as sign-off timed them on the otherwise idle machine. The trial used 51
spares and 1 high tie, and the router rerouted 364 nets in all; its setup
slack at SS went from +14.1 to +14.8 ps, and hold was unchanged.

Step 2 then ran the two ``--release`` runs side by side, with nothing else
on the machine::

    SIGNOFF PASS rxw: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rxw_final: 31 passed; not applicable: antenna, levels, faults

Step 3 changed only the two GDS lines of ``views/MANIFEST.txt`` and its
commit; LEF, Liberty, SPEF, SDC, netlists and pin order are byte-identical to
58fad3e's, and the committed small views equal the rebuilt ones (sign-off's
``rebuilt``). The trial's stage compares the GDS that it starts from with the
committed manifest, and recorded that they differ, since 58fad3e's manifest
was still committed when it ran; the new manifest lists the GDS that it
started from (b6397e38...).

The GDS files of the clone equal those of the working build of 1285ce2 (base
91244f3f..., final b6397e38...). The own DRC of the whole die passed on both
revisions on those files (run ``drc_die_fix``, ``runs/drc_die.rst``).

2 Run release_1_1b (58fad3e, the second candidate)
==================================================

The run was made in a fresh clone of commit 58fad3e, with the build folder
empty and an empty home folder. The steps were as follows:

1. ``make signoff SIGNOFF_ARGS="--record -j 6"`` rebuilt both revisions
   from the RTL to GDS and their hand-off views. It ran every own check of
   both revisions, then the whole sign-off of both configurations side by
   side, then the grid check, the detector-pick check, the metal-only ECO
   trial with its sign-off, and the overflow case.
2. ``signoff run --release`` on each configuration, in the same clone, with
   outputs of their own. These were started while step 1's sign-off runs
   were still running.
3. ``make manifest VIEWS_COMMIT=58fad3e`` in the clone, and the recorded
   figures committed (7ac6888).

Four sign-off runs on the machine at once were more than its 47 GB of
memory could hold, and the kernel stopped three of them:

* the base's whole recorded run of step 1, after its crossings check;
* the trial's sign-off of step 1, after its ECO stage had run to the GDS;
* the base's first ``--release`` run.

The final revision's whole recorded run, its ``--release`` run, and every
other part of step 1 ran to their end. The rest was then run in the same
clone, one or two sign-off runs at a time:

* ``signoff run signoff/rxw.toml --record --only power`` renewed the base's
  power figure in the record. The base's other recorded figures stay those
  of c27eb79, and ``--release`` compares them within 2%.
* The base's ``--release`` was run again.
* ``make trial-signoff`` was run again, which repeated the ECO stage and
  its sign-off.

The base's sign-off therefore rests on its ``--release`` run, which runs
every check of the whole run and adds the release bars.

3 Results of release_1_1b
=========================

The verdicts are given below::

    SIGNOFF PASS rxw_final: 30 passed; not applicable: antenna, levels, faults, record   (whole run, --record)
    SIGNOFF PASS rxw_final: 31 passed; not applicable: antenna, levels, faults   (--release)
    SIGNOFF PASS rxw: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

Every own check of ``make signoff`` passed on both revisions. Each one's
broken case failed as it must. The results are given in the table below.

=================  ==========================================  ==========================================
Check              Base                                        Final
=================  ==========================================  ==========================================
check-floorplan    53.9% / 84.2%, 16 chains                    55.2% / 84.7%, 16 chains
scan-shift         all 16 chains after 1,611 shifts            all 16 chains
four-state         control outputs known after reset           control outputs known after reset
vt-share           SLVT 11.63% of 98,739 routed cells          SLVT 9.44% of 101,170 routed cells
clock-report       tree pins 56.5 ps at worst (SS)             tree pins 55.6 ps at worst (SS)
spare-reach        every kind within 35.2 um, bound 40 um      every kind within 31.4 um, bound 40 um
check-grid         --                                          85,444 supply shapes equal
detector-pick      the blocked pick reached (one lane)         --
eco-overflow-case  --                                          the stage stopped before any change
=================  ==========================================  ==========================================

The main sign-off figures are given in the table below, beside those of
release 1.0 and of the first candidate. The final's figures of 58fad3e come
from its whole run, and the base's from its ``--release`` run, which its
whole run of release_1_1c repeated (section 4).

============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                        Base 1.0    Base        Base 1.1    Final 1.0   Final       Final 1.1
                                          c27eb79                             c27eb79
============================  ==========  ==========  ==========  ==========  ==========  ==========
setup slack, SS               +17.1 ps    +8.0 ps     +14.1 ps    +19.6 ps    +12.8 ps    +14.1 ps
hold slack, worst corner      +3.2 ps     +2.7 ps     +3.8 ps     +9.1 ps     +7.4 ps     +7.7 ps
power at the workload         100.5 mW    101.0 mW    102.9 mW    102.1 mW    102.3 mW    104.6 mW
clock power                   --          10.7 mW     10.4 mW     --          11.0 mW     11.2 mW
static drop, worst rail       1.69%       1.58%       1.80%       1.84%       1.71%       1.62%
coverage, lines / branches    100/99.5%   100/99.5%   100/99.5%   100/99.6%   100/99.6%   100/99.6%
mutants caught                28 / 18     28 / 18     28 / 18     29 / 17     29 / 17     29 / 17
synthesized cells             83,904      83,732      83,732      86,481      86,609      86,609
placed cells                  95,924      99,351      98,739      99,421      102,471     101,170
============================  ==========  ==========  ==========  ==========  ==========  ==========

The placed cells of 1.1 hold 1,472 spare cells and ties. The routed DEFs
and GDS files of both revisions had the same SHA-256 sums in the clone and
in the working build of 4304be7, made at seven and at eight threads (GDS:
base 31643214..., final dab3f0a4...). The trial's results are in
``runs/eco_trial.rst``.

The bench took 32.6 s on the base and 38.9 s on the final revision,
as sign-off timed them in these runs, on a loaded machine. The bench is
also the power workload: its shortening (``runs/bench_time.rst``) took the
workload from 78.1 to 71.3 us with less idle time, which accounts for the
rise in power over c27eb79, while the clock trees' power changed by -0.3 mW
on the base and +0.2 mW on the final revision. The base's power figure
comes from the recorded run of its power check alone.

4 Run release_1_1c (58fad3e, make signoff again)
================================================

``make signoff SIGNOFF_ARGS="--record -j 6"`` was run once more in the clone
of release_1_1b, with an empty home folder, so that the base's whole recorded
run would come from the release commit. The build was up to date, so make
rebuilt nothing, and every own check, both whole recorded sign-off runs, the
grid check, the detector-pick check, the trial's sign-off and the overflow
case ran again. Two sign-off runs were on the machine at a time.

The first attempt was spoiled when the disk filled at about 11:30 from
stopped DRC draws (``runs/drc_die.rst``). Ten checks of the base's run and
seven of the final's ended in errors or failures, and it was stopped. The
second attempt ran from 11:38 to 13:15 with the environment cut down to the
home folder, the search path, the locale and the Python path. That left out
the machine's ``FLOW_HOME``, which the floorplan check and the clock report
read, and both failed on each revision for that reason alone. The results
of the second attempt are given below::

    SIGNOFF PASS rxw: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rxw_final: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PARTIAL rxw_trial (not signed off): 13 passed; not applicable: antenna
    FAIL  supply shapes: 1 of 85444 missing, 1 added        (check-grid's moved strap, as it must)
    check-grid: the moved strap failed as it must
    eco-overflow-case: the stage stopped as it must

Every other own check passed on both revisions, and each one's broken case
failed as it must. The floorplan check and the clock report of both
revisions were then run in the same clone with the machine's environment
and an empty home folder, and passed, with their broken cases failing as
they must. The base's clock report read 56.5 ps at worst on a tree pin at
SS, as in release_1_1b. The base's and the final's recorded figures in
``runs/signoff.csv`` now both come from whole runs of 58fad3e. The final's
equal those of release_1_1b, and the base's equal those of its
``--release`` run of release_1_1b (setup +14.1 ps, hold +3.8 ps, power
102.9 mW, cell area 15,555.8 um2).

5 Run release_1_1 (c27eb79, the first candidate)
================================================

The run was made in a fresh clone of commit c27eb79 in the same way. ``make
signoff SIGNOFF_ARGS="--record -j 6"`` gave SIGNOFF PASS on both
configurations, ``rxw`` with 29 checks passed and ``rxw_final`` with 30.
The recorded figures were committed in d645e39. Every own check passed but
the base's clock report (69.0 ps at SS against 60 ps). A first clean
checkout of 5821d3f had been stopped earlier: its base sign-off was killed
by the kernel for want of memory, and its floorplan check failed on the
spares' supply pins (fixed in c27eb79).

``signoff run --release`` was later run on both configurations in the same
clone, side by side with six and five cores:

    SIGNOFF PASS rxw: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rxw_final: 31 passed; not applicable: antenna, levels, faults

Commit c27eb79 was not released, since its base missed the clock report.

6 Not checked
=============

Sign-off's DRC ran on a sample of the windows in each run. Further draws and
the own DRC of the whole die are recorded in ``runs/drc_die.rst``. The
draws of c27eb79's layouts do not apply to release 1.1's.
