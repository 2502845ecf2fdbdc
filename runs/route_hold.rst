.. ====================================================================
.. route_hold.rst   Hold repair moved to extracted wires
.. ====================================================================

====================================
Hold repair on extracted wires
====================================

1 Cause
=======

The last route of the route record missed setup by 5.2 ps at 17 fr
input registers and carried 9,278 hold buffers. Each buffer was traced
to the timing ends that it feeds, with the result in the table below.

=====================================  ===========  ==========================
Ends fed                               Buffers      Share
=====================================  ===========  ==========================
scan inputs (SI) of the chains         4,453        48%
macro inputs                           3,062        33% (3,296 with shared)
other flip-flop data inputs            1,172        13%
port registers (fe, fr, csr)           250          3%
=====================================  ===========  ==========================

Sign-off then found at least 69 ps of hold slack at every macro input
and at most 8 ps between any port register and the reference register
of the port budgets, so most of these buffers were never needed. They
came from hold repair at the clock tree stage, which timed placement
wires. Those put the macro clocks 10 to 28% and the register clocks 7
to 12% later than extraction of the routed wires does::

    M5 est/ext ratio: regs 1.095 (1.066..1.125) macros 1.230 (1.102..1.276) fr 1.104

A macro clock runs 85 um up its channel from the last clock buffer, and
the estimate priced that wire at 69 ps (fast corner) where extraction
finds about 30. The fr registers sit behind three cascaded leaf buffers
at the east edge and looked 20 to 25 ps late before routing, so their inputs
got five or six buffers, which cost the 5.2 ps of setup once routed.

The scan chains were stitched by location before the tree existed, and
consecutive flip-flops hung on different leaves in most places. Each
such pair needed buffers on its shift path.

2 Fix
=====

The flow was changed as listed in the table below.

==================================  ==============================================
Change                              Where
==================================  ==============================================
chains reordered by clock leaf      flow/scan_order.tcl, after the tree: 16,801
                                    of 18,760 neighbours now share a leaf
no hold repair before routing on    flow/libraries.tcl waives hold into the macros
macro inputs and port paths         and from the ports in the tree and routing
                                    stages only
repair on extracted wires           flow/eco.tcl (make eco) extracts the routed
                                    design, repairs hold and setup, and reroutes
                                    in place
SPEF read back                      flow/finish.tcl and flow/views.tcl write the
                                    SPEF and read it back for both corners
port buffers kept                   flow/place.tcl sets them dont_touch, since
                                    setup repair had removed four
slew repair after global route      flow/route.tcl runs repair_design, which mends
                                    scan-enable nets stretched by later moves
==================================  ==============================================

Three runs were made, each signed off in the slack and electrical
checks. The first also gave the 34 macro clock nets a non-default rule
of five-track wires (clock slew record), which the flow's extraction
honours and sign-off's does not. Sign-off therefore saw those clocks
about 18 ps later than the repair did::

    fail hold/func/FF: -0.005622 ns (at least 0), g_lane[0].u_detector.command_data[33]$_DFF_P_/QN
         to g_lane[0].u_detector.u_memory.u_ram/wd_in[33]; 40 of 41974 endpoints miss

The second run left the rule out. One end still missed by 0.5 ps, and
two fr_valid inputs met logic directly, because their buffers came from
synthesis and were not kept. The third run keeps every lone buffer on a
port and raises the hold margin of the repair from 5 to 8 ps::

    PASS  electrical   13 of 13 items passed, 302 s
    figures: period_ns=0.67817 setup_slack_ns=0.015766 hold_slack_ns=0.002314

3 Results
=========

The sign-off figures of the last route record and of the three runs
are given in the table below (worst of both modes and all corners).

==========================  ============  ===========  ===========  ===========
Item                        route_m2      extracted    no_ndr       margin8
==========================  ============  ===========  ===========  ===========
setup WNS (SS)              -5.2 ps       +28.5 ps     +21.0 ps     +15.8 ps
setup TNS                   -56 ps        0            0            0
hold WNS (FF)               +1.0 ps       -5.6 ps      -0.5 ps      +2.3 ps
hold buffers                9,278         2,378        2,707        3,458
rows used after routing     89.5%         86.5%        87.5%        87.5%
router violations           0             0            0            0
ports without a buffer      0             4            2            0
==========================  ============  ===========  ===========  ===========

In the last run the buffers feed scan inputs (1,473), flip-flop data
inputs (1,364), macro inputs (326) and port registers (236). The margin
of 8 ps costs about 750 buffers over that of 5 ps. It covers the 4 to 5
ps by which sign-off's own extraction times the detector macro inputs
worse than the flow's.

4 Not checked
=============

These runs were signed off in the slack and electrical checks only.
Macro timing rests on the typical-only SRAM Liberty with its derate, so
every figure on a macro path is an estimate.
