.. ====================================================================
.. base_clock_slew_1_1.rst   Base clock-pin slew miss in release 1.1
.. ====================================================================

=======================================
Base clock-pin slew miss in release 1.1
=======================================

1 Miss
======

The base revision's own clock report failed on the layout of c27eb79, the
first candidate of release 1.1, at every corner, on two tree pins (runs
spares_tied and release_1_1 of c27eb79)::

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

The first three fixes were tried on the routed base of c27eb79, the fourth
and fifth from the tree stage on; each was judged by the clock report at
the slow corner. The fifth is in the release.

=====================================================  ===========  ==================
Attempt                                                Worst pin    Other effect
=====================================================  ===========  ==================
driver one size up, BUFx12 to BUFx16f (c27eb79)        69.0 ps      none
buffer midway to each tree buffer over 90 um away      92.2 ps      flow setup +4.0 ps
drivers two sizes up where they saw over 60 ps         68.2 ps      none
upper tree nets at double width and spacing on M4 to   71.7 ps      flow setup -8.0 ps
M7, routed on M5 to M7
tree wires bounded at 80 um (release 1.1, 4304be7)     56.5 ps      sign-off setup +6.1 ps
=====================================================  ===========  ==================

The midway buffer's new net was routed on M2 to M6 where the root's wire had
run on M6, so the shorter wire was slower. The larger driver cannot help a
wire whose resistance sets the slew. The wide rule changed the tree itself,
since the layer range is read by the tree builder: its root again stood
beside the pin, and its first branch's input saw 71.7 ps.

4 Fix
=====

The tree builder takes a bound on the wire between two cells of a tree
(``CTS_BUF_DISTANCE``, 80 um, in the flow's settings). With it the builder
put the ``core_clk`` root 39.5 um from its pin, behind the port buffer, and
the ``reg_clk`` root 50.2 um from its own, and split the long branches.
Figures of the working build of 4304be7 (run ``clock_distance``), the
same layouts as a build at the release's eight threads:

==========================  ==============  ==============
Figure                      Base            Final
==========================  ==============  ==============
worst tree pin, SS          56.5 ps         55.6 ps
worst tree pin, TT          46.5 ps         46.0 ps
worst tree pin, FF          42.6 ps         42.9 ps
core_clk skew, SS           24.2 ps         --
flow setup / hold           +14.1 / +5.2    +15.6 / +7.0
sign-off setup (SS, func)   +14.1 ps        +14.1 ps
sign-off hold (FF, func)    +3.8 ps         +7.7 ps
==========================  ==============  ==============

The sign-off figures come from ``signoff run --only timing`` on those
layouts; the final's run was stopped after its slack check, once its
figures were read. The bound changes both revisions' trees, so both were
rebuilt and signed off again for release 1.1 (``runs/release_1_1.rst``).
