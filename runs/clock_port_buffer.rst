.. ====================================================================
.. clock_port_buffer.rst   Buffer at each clock port
.. ====================================================================

=========================
Buffer at each clock port
=========================

1 Cause
=======

After the detector change re-placed the base, its own clock report failed
at the slow corner on one pin (run base_detector)::

    FAIL  clock slew over 60 ps: 1 tree pins, worst 60.5 ps at clkbuf_0_reg_clk/A

The tree builder places each root buffer between its pin and its first
branches. The ``reg_clk`` root stood 72.2 um from its west-edge pin, so
that wire was driven by the chip's port driver alone (a BUFx4 in the
specification's port settings). In the final revision the same root stood
5.9 um from the pin and passed. The repair stage sizes clock drivers, but a
port has no driver inside the block.

Moving the root next to the pin was tried first (run root_beside_pin). Its
output then drove 133 um to its far branch, and the report failed at
71.2 ps on ``clkbuf_1_1__f_reg_clk/A``. The same result was recorded before
for a tree of small clusters (Clock slew at macros and gates, section 2).

2 Fix
=====

The clock stage now places a BUFx12 beside each clock pin whose root stands
more than 10 um away, between the pin and the root. In the base it serves
``core_clk`` (54.5 um) and ``reg_clk`` (72.2 um), in the final ``core_clk``
(56.9 um). Every sink of a clock is delayed alike, and the port budgets
count from the registers' mean arrival, so no budget moves.

The results are given in the table below. Clock figures come from the
project's clock report at the slow corner on the routed layout, slack from
sign-off's timing group (runs clock_port_buffer_base and
clock_port_buffer_final, before the views were added).

=================================  =============  =============  =============  =============
Figure                             Base before    Base after     Final before   Final after
=================================  =============  =============  =============  =============
worst clock-tree pin slew, SS      60.5 ps        58.1 ps        51.6 ps        51.2 ps
setup slack                        +12.7 ps       +17.1 ps       +21.3 ps       +19.6 ps
hold slack                         +7.6 ps        +3.2 ps        +8.3 ps        +9.1 ps
=================================  =============  =============  =============  =============

The base's worst tree pin is now the clock input of a ring clock gate
(``g_lane[0].u_forward.g_ring[2].u_ring.u_gate.u_icg/CLK``). The base's
hold figure is set at the fast corner by the detector SRAM's inputs
(+3.2 ps) and the compensator's ``fr_`` input registers (+4.8 ps), the two
classes that the final revision's own hold round treats. Both pass and were
left as they are, because the base's scripts serve both revisions.
