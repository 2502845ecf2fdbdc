.. ====================================================================
.. power_grid.rst   Sign-off power and static drop at the chip's bumps
.. ====================================================================

=====================================
Power and static drop at the bumps
=====================================

1 Run
=====

The design review asked that the grid be sized against sign-off's
power figure before the outline and grid freeze. The routed layout of
the run route_hold_margin8 was taken through the power and drop checks
with the bench's sustained workload, once the testbench had it. Until
then sign-off fed each supply over every strap of its top layer, which
shows little.

The block now names its feed points as the chip would give them. Each
rail has a bump over every other M9 strap of its net, 43.2 um apart in
both directions, and the rails are staggered by half that, which puts
35 bumps on each rail. A bump pad of about 16 um covers its strap, so
each bump is three points 6 um apart along the strap.

2 Results
=========

The figures of the run are given in the table below (workload run at
the signed-off period, typical corner, macro power as the specification
states it).

=================================  ================================
Item                               Value
=================================  ================================
total power                        100.5 mW
macros (Liberty and stated)        56.5 mW
clock network                      10.2 mW
sequential, combinational          23.9 mW, 9.9 mW
leakage                            4.6 mW
static drop on VDD                 1.40% (9.8 mV)
static drop on VSS                 1.25% (8.8 mV)
pins with activity                 100% of 398,168
=================================  ================================

The worst drops lie at leaf clock buffers in the centre band, between
bump columns::

    pass drop/VDD 1.3999 % (at most 3), 9.8 mV at clkbuf_leaf_227_core_clk (280.098, 126.63)
    pass drop/VSS 1.2506 % (at most 3), 8.75 mV at clkbuf_leaf_295_core_clk (42.714, 97.2)

The grid as drawn (M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at
10.8 um, the chip's M8 and M9 at 21.6 um) keeps each rail under half of
the 3% limit, so it stays as it is. The macro power of 56.5 mW is above
the review's estimate of 49 mW because the Liberty's clock energy is
added for the edges that reach each macro through its gate.

3 Not checked
=============

Activity comes from a run without cell delays, so glitch power is left
out. Macro power rests on the typical-only SRAM Liberty and the
specification's added figures, so power and drop are estimates. The
bump pitch is an assumption of this block until the chip's bump plan
is given; with one point a bump in place of three, or bumps twice as
far apart, the drop would rise and must be checked again.
