.. ====================================================================
.. final_draft_trial.rst   Final-revision draft in the base outline
.. ====================================================================

==========================================
Final-revision draft in the base outline
==========================================

1 Cause
=======

The outline is frozen at RTL freeze, and the final revision must then
fit in it with the same pins, macros and power grid. The design review
found that an outline frozen on the base netlist alone could leave no
room for the final revision. A draft of the final revision (per-symbol
block scaling, eco/final/rtl.patch) was therefore taken through the
whole flow in the base outline before the outline was frozen.

2 Draft
=======

The draft adds a peak tracker per stream to ingress, an exponent
register per stream to the window engine, whose launch stage already
shifts by it, and the exponent's return and a saturating left shift to
the compensator. Synthesis of the base and the draft with the same
script gave the figures in the table below.

=======================================  ============  ============
Item                                     Base          Draft
=======================================  ============  ============
cells after synthesis                    83,892        86,176
registers                                18,780        18,982
standard-cell area before scan           12,824 um2    13,082 um2
cells over core less macros              53.9%         55.0%
cells and macros over core               84.2%         84.6%
=======================================  ============  ============

The draft grows by 2.7% of cells, against the 8% that the requirements
estimate, and starts at 55.0% against their 58%.

3 Layout
========

The floorplan scripts built the same outline from the draft's netlist
(core 300.348 x 231.120 um, die 302.508 x 233.280 um), with the same
pins, macros and grid. The draft was then placed, its tree built,
routed and repaired as the base is. The figures are given in the table
below. Base figures are those of the run pocket_bufx8.

=======================================  ============  ============
Item                                     Base          Draft
=======================================  ============  ============
placed setup WNS, ideal clocks           +24.8 ps      +30.4 ps
setup WNS after repair (flow)            +21.0 ps      +14.6 ps
hold WNS after repair (flow)             +8.8 ps       +0.5 ps
hold buffers                             3,619         3,680
router violations                        0             0
sign-off setup slack                     +13.9 ps      +7.3 ps
sign-off hold slack                      +6.6 ps       +0.2 ps
=======================================  ============  ============

Sign-off of routing and slack on the draft gave::

    PASS  slack        42 of 42 items passed, 388 s
    PASS  routing      6 of 6 items passed, 458 s
    figures: wire_length_um=9.4822e+05 period_ns=0.67817 setup_slack_ns=0.00725 hold_slack_ns=0.000242

Every new path had at least 59 ps of slack at placement. The worst
path of both stays the base's fold multiplier.

4 Not checked
=============

The draft's bench, equivalence, power, drop, DRC and the rest of
sign-off were not run. The testbench expects the base revision
(fi_exp at 0), so the draft was checked only by a directed simulation
of its own exponent, shift and return scaling.
