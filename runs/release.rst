.. ====================================================================
.. release.rst   Release 1.0 of both revisions
.. ====================================================================

=============================
Release 1.0 of both revisions
=============================

1 Run
=====

Run ``release_1_0`` was made in a fresh clone of commit 66ddce7, with the
build folder empty and an empty home folder. It consisted of three steps:

1. ``make signoff SIGNOFF_ARGS=--record`` rebuilt both revisions from the
   RTL to GDS and their hand-off views, ran the project's own checks on
   both and the whole sign-off of ``signoff/rxw.toml`` and
   ``signoff/rxw_final.toml``. It took 87 minutes. The final revision's
   layout was built by ``make final-finish`` in the same clone beside the
   base's sign-off, so that ``make signoff`` found it up to date.
2. The recorded figures were committed (27b5442 and b981247), and the clone
   was brought forward to them. Those commits change no input of the build.
3. ``signoff run --release`` ran on each configuration, with outputs of
   their own, and ``make manifest VIEWS_COMMIT=66ddce7`` wrote
   ``views/MANIFEST.txt`` from the clone's views.

The first call of step 1 also passed ``--release``. Sign-off refused it
after the base's own checks, because a release compares figures with the
record and so cannot write it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That call was stopped and step 1 was started again in the same clone, where
the base's stages were up to date by their stamps. The rows
``release_1_0_base`` and ``release_1_0_final`` of ``runs/runs.csv`` hold
the run's figures.

2 Results
=========

Both configurations gave SIGNOFF PASS in step 1 and again under the release
bars in step 3. The verdicts are given below::

    SIGNOFF PASS rxw: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS rxw_final: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS rxw: 30 passed; not applicable: frozen, antenna, levels, faults          (--release)
    SIGNOFF PASS rxw_final: 31 passed; not applicable: antenna, levels, faults            (--release)

Every own check of ``make signoff`` passed on both revisions, and each
one's broken case failed as it must:

=================  ==========================================  ==========================================
Check              Base                                        Final
=================  ==========================================  ==========================================
check-floorplan    53.9% / 84.2%, 16 chains, 18,770 flops      55.2% / 84.7%, 16 chains, 18,966 flops
scan-shift         all 16 chains after 1,611 shifts            all 16 chains after 1,624 shifts
four-state         control outputs known after reset           control outputs known after reset
vt-share           SLVT 7.93% of 95,924 routed cells           SLVT 10.70% of 99,421 routed cells
clock-report       tree pins 58.1 ps at worst (SS)             tree pins 51.2 ps at worst (SS)
check-grid         --                                          85,444 supply shapes equal
=================  ==========================================  ==========================================

The main sign-off figures are given in the table below.

=========================  ============  ============
Figure                     Base          Final
=========================  ============  ============
setup slack                +17.1 ps      +19.6 ps
hold slack                 +3.2 ps       +9.1 ps
power, workload, TT        100.5 mW      102.1 mW
static IR drop             1.69%         1.84%
router violations, DRC     0, 0          0, 0
lines, branches            100%, 99.5%   100%, 99.6%
mutants, all / control     28 / 18       29 / 17
synthesized cells          83,904        86,481
placed cells               95,924        99,421
cells moved, removed       --            0, 0
=========================  ============  ============

The routed DEFs of both revisions were byte-identical to those of the
working build of the same commit. The GDS files differ from that build only
in 828 bytes of write time in the structure headers, so
``views/MANIFEST.txt`` holds the release run's checksums, and a rebuilt GDS
matches it in size only.

3 Not checked
=============

DRC ran on sign-off's sample of the die's windows. The SRAM figures rest on
typical-only views, so macro timing, power and drop are estimates. Sign-off's
comparison of the RTL with the final netlist (check ``rtl``) ran with
``scan_en`` at 0 on both revisions and left 600 of about 61,000 compare
points (the detector's squares) to 20,000 random cycles, as its notes say.
The project's own equivalence proofs of both routed netlists run in CI,
which passed on a fresh clone of ee7c77b (this record's first commit) with
an empty home folder in 1,616 s.
