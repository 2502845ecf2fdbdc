.. ====================================================================
.. clock_slew.rst   Slew at macro and clock-gate clock pins
.. ====================================================================

==============================
Clock slew at macros and gates
==============================

1 Cause
=======

The clock report holds every clock pin (tree cells, registers and
macros) to 60 ps at every corner. On the route of the hold record it
failed on two groups::

    FAIL  clock slew over 60 ps: 11 tree pins, worst 68.1 ps at clkbuf_0_reg_clk/A
    FAIL  clock slew over 60 ps: 32 macros pins, worst 104.9 ps at g_lane[0].u_forward.g_ring[7].u_ring.u_ram/clk

Each macro's clock pin lies at the outer end of its pin edge, where the
row of macros meets the die edge, because the read data take the other
end, towards the logic. The channels between pin edges are 3.8 um wide
and hold no rows (pin keep-out of 2 um on each side), so the last clock
buffer stands in the centre band and drives 84 um of M7 and the pin's
25 fF. Sign-off extracts that net at 1,049 ohm and 11 fF::

    4 *93570:27 *93570:29 1049.2

which alone gives about 70 ps of slew, whatever drives it. The two
detector macros stand in the same rows; only the two weight macros,
which stand in the centre band, pass. The tree pins over
the limit are the root input of reg_clk, 81 um from its port, and the
clock inputs of clock gates that share one leaf net over up to 60 um.
Register clock pins, which sign-off judges, stay under 34 ps.

2 Attempts
==========

Three changes were tried first, as given in the table below. None was
kept.

===============================  ==========================================  ===========
Change                           Result                                      Run
===============================  ==========================================  ===========
macro clock nets on a rule of    wires drawn 0.16 um wide on M7; the flow's  route_hold_
five-track wires (M5 to M7)      extraction gives 210 ohm, sign-off's own    extracted
                                 1,049 ohm, so sign-off saw no gain and hold
                                 at the detector macros failed by 5.6 ps
sink clusters of at most 30 um   33 tree pins over 60 ps at the slow corner  tree_small_
and each root buffer beside its  (72.5 ps), and 65 ps at the root of         clusters
clock port                       core_clk, now far from its first branch
repair_clock_nets with wires     51 buffers on 27 clock nets broke the       tree_long_
of at most 40 um                 balance: setup -27.3 ps, 6,250 hold buffers wires
===============================  ==========================================  ===========

The flow's own figures of the last two runs (flow extraction, both
corners in one session) are given in the table below, against the run
kept.

==========================  ============  ==============  ============
Item                        margin8       small_clusters  long_wires
==========================  ============  ==============  ============
setup WNS                   +19.7 ps      +17.6 ps        -27.3 ps
hold WNS                    +7.3 ps       +8.1 ps         +7.8 ps
hold buffers                3,458         2,900           6,250
worst tree pin (slow)       68.1 ps       72.5 ps         not run
==========================  ============  ==============  ============

3 Fix
=====

A macro clock pin reaches 60 ps only from a buffer within a few
microns. Each channel now gets one row of 26 sites at its outer end
(flow/pockets.tcl), holding a tap between the last clock buffers
(BUFx8) of its two macros. It is one of every 20th row, whose VSS and
VDD rails lie under the M6 straps of their nets, and one more M5 pair
down the middle of each channel feeds it through the grid's own vias.
The buffers stand in the floorplan unwired and take over the macro
clock pins only after the tree is built, because the tree builder
otherwise takes each buffer's output as a clock of its own and drives
it from the centre band (1,024 tree buffers and 421 ps of latency in a
first try). The floorplan check leaves the pocket cells out of the
keep-out in front of the pin edges.

With BUFx4 the macro pins came to 60.2 ps at the slow corner and the
buffer outputs to 80 ps, so BUFx8 was taken. The clock report's
figures are given in the table below.

==============================  ============  ============  ============
Item (slow corner)              margin8       BUFx4         BUFx8
==============================  ============  ============  ============
macro clock pins, worst         104.9 ps      60.2 ps       37.9 ps
macro clock pins, typical       97.1 ps       39.7 ps       26.8 ps
tree pins over 60 ps            11            50            10
worst tree pin                  68.1 ps       80.2 ps       67.6 ps
macro latency, spread           55.9 ps       32.1 ps       33.3 ps
hold buffers                    3,458         3,411         3,619
router violations               0             0             0
==============================  ============  ============  ============

The BUFx8 column is the run pocket_bufx8, whose repair stage also frees
scan_en and test_mode from the functional case analysis while slew is
repaired. The case analysis had hidden the scan enable tree's slew from
the repair, and sign-off's electrical check, which reads that tree in
both modes, found one pin at 0.328 ns against its 0.32 ns limit. Three
nets were repaired, and sign-off then gave::

    PASS  electrical   13 of 13 items passed, 326 s
    PASS  slack        42 of 42 items passed, 328 s
    figures: period_ns=0.67817 setup_slack_ns=0.013895 hold_slack_ns=0.006593

4 Buffers for the far clock gates
=================================

The ten tree pins still over the limit at the slow corner (at most
57 ps at the typical one) are clock-gate inputs of the ring macros and
the root input of reg_clk. The ring gates stand along the band's edges
at their channels' mouths, and leaf nets of 120 to 150 um of wire
reach them from the band.

One more attempt (run far_gate_buffers) gave each group of gates over
50 ps a BUFx8 of its own at the group's centre, in the repair stage on
extracted wires. It buffered 18 leaf nets, moved the ring macros' clock
arrival by the buffer's delay, and left the repair with the figures in
the table below. It was not kept.

==========================  ============  ===============
Item (flow, extracted)      pocket_bufx8  far_gate_buffers
==========================  ============  ===============
setup WNS                   +21.0 ps      -7.4 ps
hold WNS                    +8.8 ps       -5.5 ps
hold buffers                3,619         9,823
router violations           0             0
==========================  ============  ===============

5 Fix of the tree pins
======================

After the RTL freeze the rebuilt layout (run signoff_frozen) had 23
tree pins over the limit at the slow corner, worst 62.1 ps, at the
inputs of leaf buffers of two window engines' gated clocks. Each of
those gated clocks has one root buffer (BUFx12) that drives about 20
leaf buffers over 30 um, so the driver's strength, not the wire, sets
the slew. The repair stage now reads the extracted slew at every clock
net's tree loads and gives each driver whose loads see more than 55 ps
the next larger buffer. That moves every sink of the net alike. Three
drivers were resized (run tree_drivers), with the figures given in the
table below.

==============================  ==============  ==============
Item (slow corner)              signoff_frozen  tree_drivers
==============================  ==============  ==============
tree pins over 60 ps            23              0
worst tree pin                  62.1 ps         57.3 ps
worst register clock pin        40.1 ps         39.6 ps
worst macro clock pin           37.9 ps         37.9 ps
port-register spread            6.9 ps          11.8 ps
register skew                   26.5 ps         34.6 ps
hold buffers                    3,917           3,758
setup WNS (flow)                +7.1 ps         +7.1 ps
==============================  ==============  ==============

The clock report passes at all three corners.
