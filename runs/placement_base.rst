.. ====================================================================
.. placement_base.rst   First full-size placement of the base netlist
.. ====================================================================

=====================================
Placement of the base netlist
=====================================

1 Run
=====

The base RTL was synthesized at full size and taken through the
floorplan chosen in the floorplan trials (requirements' reading of
54%, ring and detector macros in one row per lane along the outer
edges). The flow then swapped every flip-flop for its scan twin,
placed the design, stitched 16 scan chains by location and repaired it
with placement wires. The checks that continuous integration runs were
all applied to the placed database.

2 Figures
=========

The netlist and the placed design are described in the table below.

====================================  ====================================
Item                                  Value
====================================  ====================================
synthesized cells                     83,892 (18,780 registers)
standard-cell area                    12,824 um2 (14,192 um2 with scan)
core                                  300.348 x 231.120 um
utilization, cells over free core     53.9%
utilization, cells and macros         84.2%
rows used after placement             84.4%
SLVT cells after placement            9.3%
scan chains                           15 of 1,246 or 1,247 flops, one of 83
====================================  ====================================

The slack of the placed design, with ideal clocks and placement wires,
is given in the table below for each mode. Hold is repaired only once
the clock tree is built.

=====  ============  ============  ============
Mode   Setup WNS     Setup TNS     Hold WNS
=====  ============  ============  ============
func   +28.2 ps      0 ps          -5.6 ps
shift  +5,332 ps     0 ps          -5.6 ps
=====  ============  ============  ============

3 Checks
========

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with
lock, placement (taps), sdc, constrained and exceptions passed::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

The floorplan check passed every item on the placed database and
failed, as it must, on the case in which one macro of the south row is
mirrored to face the die edge::

    FAIL  macro_orientation      1 turned away from the logic

The placed netlist, with scan_en held at 0 and the scan outputs left
out of both designs, was proved equal to the RTL in about a minute.

4 Findings
==========

The first early run failed the sdc check on every port that the
specification's limits do not name (clocks, resets, test ports, and all
ports in shift mode). The sign-off configuration now gives those ports
their drivers, loads and delays.

The route record found 41 input ports that reached logic with no
buffer, which sign-off requires, so the placement step now buffers
every port, and the grid doubles the M1 rails on M2. The figures here
are from the run with both.

The clock tree built on this database met setup (+4.7 ps) and hold
(+9.9 ps) with placement wires, but needed 7,882 hold buffers, and the
latest register stood 183 ps after the earliest clock gate. The route
record follows the design on from there.

5 Not checked
=============

Nothing was routed in detail and no parasitics were extracted. Figures
on macro paths rest on the typical-only SRAM Liberty with a 10% derate
and are estimates.
