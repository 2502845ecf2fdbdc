.. ====================================================================
.. base_clock_slew_1_1.rst   Base clock-pin slew miss of release 1.1
.. ====================================================================

=======================================
Base clock-pin slew miss of release 1.1
=======================================

1 Miss
======

The base revision's own clock report fails on the release 1.1 layout, at
every corner, on two tree pins (runs spares_tied and release_1_1)::

    FAIL  clock slew over 60 ps: 2 tree pins, worst 69.0 ps at clkbuf_1_0__f_core_clk/A

The second pin is ``clkbuf_3_4__f__022975_/A``, a branch of the gated tree
of ``u_csr.u_setting_gate``. Sign-off's own clocks check passes on the same
layout (16 of 16 items), since it holds the slew to 60 ps at the typical
corner by its own extraction; the project's report holds every corner to it
and reads 69.0, 65.4 and 64.7 ps at SS, TT and FF. The final revision's
report passes (49.6 ps at SS).

2 Cause
=======

After the spares changed the base's placement, the tree builder put the
``core_clk`` root beside its west pin (1.2 um), so no port buffer was
added, and the root's single load, the first branch, stood 135 um east. The
wire runs on M6 for 131 um. One branch of the gated tree stood 104 um from
its driver, while its five siblings lay within 40 um.

3 Attempts
==========

Three fixes were tried on the routed base, each judged by the clock report
at the slow corner. None is in the release.

=====================================================  ===========  ==================
Attempt                                                Worst pin    Other effect
=====================================================  ===========  ==================
driver one size up, BUFx12 to BUFx16f (the release)    69.0 ps      none
buffer midway to each tree buffer over 90 um away      92.2 ps      flow setup +4.0 ps
drivers two sizes up where they saw over 60 ps         68.2 ps      none
=====================================================  ===========  ==================

The midway buffer's new net was routed on M2 to M6 where the root's wire had
run on M6, so the shorter wire was slower. The larger driver cannot help a
wire whose resistance sets the slew. A fix needs the tree's first branch
placed nearer the root, or the root's wire held to M6 and M7; both change
the clock tree stage and so the final revision too, which passes, and were
left out of this release.
