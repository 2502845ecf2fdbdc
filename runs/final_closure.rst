.. ====================================================================
.. final_closure.rst   Final revision from the frozen base to sign-off
.. ====================================================================

=================================================
Final Revision from the Frozen Base to Sign-off
=================================================

1 Start
=======

The final revision is built from the base's floorplan database. make
final-start strips it to the outline, rows, tracks, pins, macros, taps,
pocket cells and grid, which is the start database of the final
configuration's frozen check. The final netlist is read into that start
by its DEF, and every later stage runs the base's scripts. The first
build (RTL with the rounded shift) was judged by sign-off of the frozen,
routing and slack checks (run final_first)::

    PASS  frozen       9 of 9 items passed, 92 s
    PASS  slack        42 of 42 items passed, 358 s
    PASS  routing      6 of 6 items passed, 461 s
    figures: wire_length_um=9.4424e+05 period_ns=0.67817 setup_slack_ns=0.013826 hold_slack_ns=0.003223

make check-grid found all 85,444 supply shapes of the routed database
equal to the start database's, and failed on the case with one M7 strap
moved by a track.

2 First whole run
=================

The whole sign-off of that build (run final_whole_first) passed 22
checks and failed bench, coverage, mutants, gatesim, power, ir, goals
and record. Every one of those rests on the testbench, which still
expected the base revision, and on the record, which had no row for
the final revision yet. The layout checks (frozen, placement, macros,
grid, routing, DRC, LVS, clocks, electrical, slack) and the proofs
(equiv, rtl) passed.

3 Misses by class
=================

3.1 FFT return inputs, setup
----------------------------

After the exponent rule was changed to the window's ones' complement
level, the rebuilt layout missed setup at sign-off by 0.06 ps (run
final_level)::

    fail setup/func/SS: -6.4e-05 ns (at least 0), fr_q[29] to g_lane[1].u_compensator.in_sample[13]$_DFF_P_/D

The compensator's input registers take the return after 441 ps of the
cycle outside. The placer had put this one 140 um west of its pin at
x = 302.4 um, which cost a 71 ps buffer on a 12 fF wire. The cause is
the registers' place, so each lane's 40 input registers are fenced in a
20 um square at the east edge around their own pins, which span only
about 4 um. Placed setup went from +23.5 to +30.9 ps with ideal clocks.

3.2 SRAM inputs, hold
---------------------

With the fence the same build missed hold by 0.2 ps at a ring SRAM
(run final_fence)::

    fail hold/func/FF: -0.000228 ns (at least 0), g_lane[0].u_forward.u_ingress.word_data[10]$_DFFE_PP_/QN to g_lane[0].u_forward.g_ring[3].u_ring.u_ram/wd_in[10]

The flow had this path at +3.6 ps. Path by path, the gap lies in the
delay of the pocket buffer that drives the long wire to the SRAM's clock
pin: 32.4 ps in the flow and 35.4 ps at sign-off for this one, and
35.7 ps against 42.9 ps for the lane 0 detector SRAM. Registers and
ports agree within about 0.5 ps. The hold round of the final revision
therefore gives the SRAM clock pins extra hold uncertainty and repairs
to the flow's margin on the rerouted wires. With 5 ps the worst SRAM
input still read 5.7 ps at sign-off against the flow's 13.8 ps, so the
extra is 10 ps.

3.3 Port inputs, hold
---------------------

With the SRAM inputs repaired, the FFT return inputs set the hold
figure at +4.5 ps (run final_hold_sram), where the flow read +8.2 ps.
Port budgets count from a register near the mean clock arrival, and
sign-off chose a detector register at 172.1 ps where the flow chose a
window register at 170.0 ps, while it also read the capture clock 5 ps
later. The hold round takes the front-end and FFT return inputs 5 ps
sooner than their budget. This cost the input register of ``in_valid``,
whose D pin also takes ``fr_stream``, setup from +25.6 to +8.1 ps (run
final_hold_ports).

3.4 Clock-gate slew
-------------------

The project's clock report failed the rebuilt final layout at the slow
corner, which sign-off's typical-corner check does not read::

    FAIL  clock slew over 60 ps: 1 tree pins, worst 63.9 ps at g_lane[1].u_forward.g_ring[7].u_ring.u_gate.u_icg/CLK

The leaf net ``clknet_leaf_8_core_clk`` runs 76 um from its driver at
x = 184 um to this clock gate at x = 133 um, with 21.5 fF of wire. The
repair stage's rule, the next buffer size above 55 ps, applied again in
the hold round, took the driver to BUFx24 and the slew to 61.4 ps only,
because the wire sets it. The hold round therefore also puts a buffer
midway in front of any clock gate that still sees more than 58 ps.

4 Sign-off
==========

The whole sign-off of the final revision (run final_signoff, on the layout
that ``make final-finish`` builds at commit 78e37ec) ended::

    PASS  frozen       9 of 9 items passed, 397 s
    PASS  slack        42 of 42 items passed, 338 s
    PASS  gatesim      22 of 22 items passed, 2074 s
    PASS  drc          3 of 3 items passed, 2135 s
    PASS  mutants      2 of 2 items passed, 2237 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rxw_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv`` under ``rxw_final``. The
classes that set the slack figures moved as the table below gives.

=========================  ================  ================  ================
Run                        Setup             Hold              Worst hold class
=========================  ================  ================  ================
final_first                +13.8 ps          +3.2 ps           FFT return inputs
final_level                -0.1 ps           +3.1 ps           SRAM inputs
final_fence                +13.2 ps          -0.2 ps           SRAM inputs
final_hold_sram            +25.6 ps          +4.5 ps           FFT return inputs
final_hold_ports           +8.1 ps           +5.7 ps           SRAM inputs
final_hold_sram10          +8.4 ps           +8.5 ps           register paths
final_signoff              +21.3 ps          +8.3 ps           register paths
=========================  ================  ================  ================

The hold figure is now set by ordinary register paths at the flow's margin.
The project's own checks passed on the same layout: the floorplan check
(55.2% of the core less the macros, 84.7% with them), the supply-shape
comparison (85,444 equal), the four-state check, the scan shift through all
16 chains, the SLVT share (8.93% of the routed cells) and the clock report
(worst tree pin 51.6 ps and port-register spread 9.3 ps at the slow corner).
A clean clone of commit 78e37ec rebuilt both revisions' DEFs byte for byte.

Of the final revision's mutants, 29 of 30 and 17 of 20 were caught. The
survivors are in logic of the base: the ring base of ingress, the launch
registers' enable of the window engine, whose outputs the issue stage reads
only in the cycle after a release, and the register port's access fields.

5 Base after the detector change
================================

The base was rebuilt with the detector change. Its whole sign-off on the
rebuilt layout (run base_detector, from a copy of the working tree with the
RTL of commit 3243572 and the bench of that time) gave SIGNOFF PASS with
setup +12.7 ps, hold +7.6 ps, 100.8 mW and 1.55% of drop, the die-area goal
included. The bench's detector cases changed afterwards (commit 044593a),
and CI's bench, coverage and mutant run covered them at commit 78e37ec. The base's clock report found one tree pin
over its limit at the slow corner::

    FAIL  clock slew over 60 ps: 1 tree pins, worst 60.5 ps at clkbuf_0_reg_clk/A

The ``reg_clk`` root buffer is fed from its west-edge pin by a wire that the
repair stage's driver sizing does not reach, since the pin has no driver
cell. The row stays in ``signoff/pending``. A buffer at the pin, in the
repair stage, would be the fix; it changes the base's scripts and is left
for a separate base update.

6 Not checked
=============

The base's gate-level runs, power and drop were not repeated with the
bench's last detector cases. The final revision's hand-off views were not
built.
