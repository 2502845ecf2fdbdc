.. ====================================================================
.. release_1_1.rst   Release 1.1 of both revisions
.. ====================================================================

=============================
Release 1.1 of both revisions
=============================

1 Run
=====

Run ``release_1_1`` was made in a fresh clone of commit c27eb79, with the
build folder empty and an empty home folder. Three steps were planned:

1. ``make signoff SIGNOFF_ARGS="--record -j 6"`` rebuilt both revisions
   from the RTL to GDS and their hand-off views, ran the project's own
   checks on both, the whole sign-off of ``signoff/rxw.toml`` and
   ``signoff/rxw_final.toml`` side by side, the grid check, the
   detector-pick check, the metal-only ECO trial with its sign-off, and the
   overflow case. The two revisions' part took 112 minutes.
2. The recorded figures were committed (d645e39), which changes no input of
   the build.
3. ``signoff run --release`` on each configuration in the same clone, with
   outputs of their own, and ``views/MANIFEST.txt`` written from the clone's
   views (e316011).

Step 3's manifest was written. Its two sign-off runs were started, with six
cores each beside the trial's sign-off, and stopped after 10 minutes, when
the machine's memory ran short and the runs would have ended too late for
continuous integration in the same session; they have not been run, so the
release bars of 1.1 are not yet shown.

A first clean checkout of 5821d3f was stopped. Its base sign-off was killed
by the kernel for want of memory while other runs shared the machine, and
its floorplan check failed on the spares' supply pins, which the place
stage had not joined to the grid (fixed in c27eb79, with the routed layouts
unchanged byte for byte). In step 1 the revisions' sign-off ran with six
cores each and nothing else large on the machine.

2 Results
=========

Both configurations gave SIGNOFF PASS in step 1. The verdicts are given
below::

    SIGNOFF PASS rxw: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rxw_final: 30 passed; not applicable: antenna, levels, faults, record

The own checks of ``make signoff`` gave the results in the table below. Each
one's broken case failed as it must. The base's clock report failed, as
``runs/base_clock_slew_1_1.rst`` records.

=================  ==========================================  ==========================================
Check              Base                                        Final
=================  ==========================================  ==========================================
check-floorplan    53.9% / 84.2%, 16 chains, 18,770 flops      55.2% / 84.7%, 16 chains, 18,966 flops
scan-shift         all 16 chains after 1,611 shifts            all 16 chains after 1,624 shifts
four-state         control outputs known after reset           control outputs known after reset
vt-share           SLVT 8.76% of 99,351 routed cells           SLVT 5.74% of 102,471 routed cells
clock-report       FAIL: tree pin 69.0 ps (SS), limit 60 ps    tree pins 56.3 ps at worst (SS)
spare-reach        every kind within 36.2 um, bound 40 um      every kind within 31.5 um, bound 40 um
check-grid         --                                          85,444 supply shapes equal
detector-pick      the blocked pick reached (one lane)         --
=================  ==========================================  ==========================================

The main sign-off figures are given in the table below, with those of
release 1.0 beside them.

============================  ==============  ==============  ==============  ==============
Figure                        Base 1.0        Base 1.1        Final 1.0       Final 1.1
============================  ==============  ==============  ==============  ==============
setup slack, SS               +17.1 ps        +8.0 ps         +19.6 ps        +12.8 ps
hold slack, worst corner      +3.2 ps         +2.7 ps         +9.1 ps         +7.4 ps
power at the workload         100.5 mW        101.0 mW        102.1 mW        102.3 mW
static drop, worst rail       1.69%           1.58%           1.84%           1.71%
coverage, lines / branches    100 / 99.5%     100 / 99.5%     100 / 99.6%     100 / 99.6%
mutants caught                28 / 18         28 / 18         29 / 17         29 / 17
synthesized cells             83,904          83,732          86,481          86,609
placed cells                  95,924          99,351          99,421          102,471
============================  ==============  ==============  ==============  ==============

The placed cells of 1.1 hold 1,472 spare cells and ties. The GDS files of
both revisions had the same SHA-256 sums in this clone and in the working
build of c27eb79 (base 0e736c81..., final e9e21bbb...), and so did the routed
DEFs.

3 Not checked
=============

The bench's run time in this run (44.9 s base, 52.6 s final, on a loaded
machine) is that of the bench before its shortening, which landed after
c27eb79 (``runs/bench_time.rst``). Sign-off's DRC ran on a sample of the
windows in each run; further draws are recorded in the README.
