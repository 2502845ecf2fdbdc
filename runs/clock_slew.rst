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

Three changes were tried, as given in the table below. None was kept.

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

3 Open
======

A macro clock pin can reach 60 ps only from a buffer within a few
microns. That needs one row at the outer end of each channel, with a
tap and the two macros' last clock buffers, fed from the M6 straps that
cross it at 1.45 and 1.83 um from the core edge. The floorplan check's
keep-out in front of the pin edges forbids any cell there today, so the
change belongs to the floorplan and its check together. The clock-gate
pins over the limit (61 to 68 ps at the slow corner, at most 57 ps at
the typical one) need their leaf nets split by place. Both stand in
signoff/pending under clock-report.
