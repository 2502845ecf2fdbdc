.. ====================================================================
.. integration.rst   Notes for integrating rxw into the chip
.. ====================================================================

=======================
RXW Integration Notes
=======================

1 Block and revisions
=====================

RXW is the receive-windowing front end between the digital front end and the
shared FFT, one flat hard block in ASAP7 with 34 SRAM macros, placed once in
the chip. Its behaviour at the pins is given in the RXW Interface
Specification.

The block is delivered in two revisions. The final revision adds per-symbol
block scaling on the FFT issue and return buses (section 9), and the base
revision is the fallback. Both have a die of 302.508 x 233.280 um (core
300.348 x 231.120 um) and the same pins, macro placement and power grid, so
the GDS of one revision replaces that of the other with no change to the
chip's floorplan, routing or grid. The differences are listed in the table
below.

==========================  =====================  =====================
Item                        Base                   Final
==========================  =====================  =====================
``ID`` revision field       1                      2
``fi_exp``                  driven to 0            block exponent, 0 to 4
``fr_exp``                  not read               read with ``fr_start``
synthesized cells           83,732                 86,609
scan flip-flops             18,770                 18,966
spare cells and ties        1,472                  1,472
sign-off                    pass, release_1_1b     pass, release_1_1b
==========================  =====================  =====================

2 Placement and pins
====================

The notes assume that the block is placed unrotated (R0), with the front end
to the south, the FFT to the east, channel estimation to the north, and the
register master, clocks, resets and test control to the west. The pins of
each edge are given in the table below. On the east edge lane 0 takes the
lower half and lane 1 the upper half.

======  =================================================  =====  =====
Edge    Pin groups                                         Pins   Layer
======  =================================================  =====  =====
West    ``csr_``, ``core_clk``, ``core_rst_n``,            117    M4
        ``reg_clk``, ``reg_rst_n``, ``scan_en``,
        ``test_mode``, ``scan_in``, ``scan_out``
South   ``fe_``                                            74     M5
East    ``fi_``, ``fr_``                                   160    M4
North   ``ce_``                                            72     M5
======  =================================================  =====  =====

The pin order is delivered with the views as ``rxw_pin_order.txt``. After two
comment lines that begin with ``#``, it holds one line per pin with the edge
(``left``, ``bottom``, ``right`` or ``top``), the position of the pin's centre
along the edge in um from the die's lower-left corner, the pin name and its
layer. The edges follow in the order west, south, east and north, each sorted
by position. The file is identical for both revisions. The final revision's
sign-off configuration holds its outline, ports, pins and pin order frozen
against the base database, and that check passed in run release_1_1b.

3 Power grid and IR drop
========================

The block's grid consists of M1 rails doubled on M2, M5 and M6 straps at a
pitch of 5.4 um and M7 straps at 10.8 um. Over it the block draws its part of
the chip grid on M8 and M9 at the chip's pitch of 21.6 um. The straps of the
three upper layers are given in the table below in die coordinates, with
``k`` counting from 0.

=====  ==========  ========  =================  =================  =========
Layer  Direction   Width     VDD centre (um)    VSS centre (um)    Per rail
=====  ==========  ========  =================  =================  =========
M7     vertical    0.544 um  x = 2.816 + 10.8k  x = 2.080 + 10.8k  28
M8     horizontal  1.600 um  y = 6.28 + 21.6k   y = 3.08 + 21.6k   11
M9     vertical    1.600 um  x = 6.28 + 21.6k   x = 3.08 + 21.6k   14
=====  ==========  ========  =================  =================  =========

M8 is joined to the M7 straps of its net at every crossing by a V7 array of
21 x 7 cuts, and M9 to M8 by a V8 array of 14 x 14 cuts. The chip must place
the block so that the chip's M8 and M9 straps continue those of the block,
net for net.

The drop figures assume that the chip feeds each rail through bumps on the
block's M9 straps. Each rail has a bump over every other M9 strap of its net,
43.2 um apart in both directions, and the VSS bumps sit 21.6 um north of the
VDD rows. A bump pad of about 16 um covers its strap, so each bump is modelled
as three points 6 um apart along the strap. The pattern is given in the table
below, with ``i`` from 0 to 6 and ``j`` from 0 to 4.

=====  ===================  ====================  =====  ======
Rail   Bump column x (um)   Bump centre y (um)    Bumps  Points
=====  ===================  ====================  =====  ======
VDD    6.28 + 43.2i         21.6 + 43.2j          35     105
VSS    24.68 + 43.2i        43.2 + 43.2j          35     105
=====  ===================  ====================  =====  ======

The block's share of the chip's IR budget is a static drop of 3% per rail,
measured from these bump points to the cells. The block's measured drop is
below 2% on the worst rail of both revisions (section 7). The chip's drop
from its bumps to the block's M9 straps comes on top of that share and must
be budgeted by the chip. The bump pattern is the block's assumption until the
chip's bump plan is given. With one point per bump, or with bumps farther
apart, the block's drop rises and must be analysed again.

4 Clocks and resets
===================

The two clocks are listed in the table below. They are asynchronous, and the
block synchronizes the crossings between them, so the chip needs no phase
relation between the clocks.

=========  =============  =========  ==============
Clock      Functional     Period     Scan shift
=========  =============  =========  ==============
core_clk   1.47456 GHz    678.17 ps  100 MHz
reg_clk    100 MHz        10 ns      100 MHz
=========  =============  =========  ==============

The block was closed with 20 ps of setup and 8 ps of hold uncertainty on both
clocks. The port budgets of the RXW Specification and Plan (section 7) count
from the mean clock arrival at the block's registers, not from its clock
pins. The chip must therefore balance the clocks of the front end, the FFT,
channel estimation and the register master against the registers inside the
block. A difference that is left comes off the budgets.

Each clock pin drives one BUFx12 placed beside it, so the chip's clock
driver sees one buffer input and a short wire. The block's clock-tree pins
stay under 60 ps of slew at every corner with a BUFx4 on each clock pin.

Both resets are active low, asserted asynchronously and released
synchronously inside the block. The chip must meet the rules below, which
come from the RXW Interface Specification (section 8):

* Each reset is held low for at least 80 ns (8 ``reg_clk`` periods) with
  both clocks running. The resets may be asserted and released in any order.
* The FFT is reset together with ``core_rst_n``. A symbol that was inside an
  FFT that is not reset and returns after the core reset is dropped, and
  counted in ``DROPS``, only while its stream's ramp record is empty.
  Otherwise it takes the record entry, and so the ramp, of a symbol issued
  after the reset.
* The front end and the FFT start new transfers no earlier than 6
  ``core_clk`` cycles after ``core_rst_n`` rises.
* ``scan_en`` and ``test_mode`` are held at 0 in functional operation.

After a core reset every stream uses ramp code 0. The weight memories are not
reset, so software must load the 120 weight words of each lane before a
stream can use another ramp.

5 Timing the block
==================

The chip can time the block from its Liberty views or flat, from its routed
netlist and parasitics. The views of each corner are listed in the table
below. The block was signed off for setup and hold at the SS and FF corners.
Its worst internal hold slack, after the 8 ps of hold uncertainty, is
+3.8 ps on the base revision and +7.7 ps on the final one (run
``release_1_1b``). Flat timing at the chip, with the chip's clock sources and
derates, can read the block's internal hold paths lower than the block's own
sign-off, so the chip should time them flat at FF at least once.

==================  =================  ==================
Corner              Liberty            Parasitics
==================  =================  ==================
SS (0.63 V, 100 C)  rxw_slow.lib       rxw_slow.spef
TT                  rxw_typical.lib    rxw_typical.spef
FF                  rxw_fast.lib       rxw_fast.spef
==================  =================  ==================

Each Liberty view was written in a session that held its corner alone, so it
carries that corner's clock-to-output and hold arcs. The views model the
functional mode. They were written from the functional constraints without
the ports' driving cell, so the chip's own drivers are counted once, in the
chip's timing. The arcs run from the clock pins and include the block's
clock insertion delay. Exceptions that name a ``-through`` or ``-to`` point
are left out of the models (the clock crossings and ``scan_out`` in
functional operation), so the models time those paths as
ordinary paths, which is tighter than the block's own sign-off.

Two SDC files give the block's constraints as they were signed off.
``rxw_func.sdc`` applies in functional operation, with ``scan_en`` and
``test_mode`` at 0. ``rxw_shift.sdc`` applies in scan shift, with both
clocks at 100 MHz and ``scan_en`` and ``test_mode`` at 1. Both assume a
BUFx4 driver on each input and 5 fF on each output. For flat timing the chip
reads ``rxw.v`` with the SPEF of the corner and replaces these port settings
by the real drivers and loads.

The kit has one set of extraction rules, so the parasitics of all corners
come from one extraction and the three SPEF files hold the same values.

The abstract ``rxw.lef`` blocks every layer that the block uses over the whole
die, so the chip routes nothing over the block. M8 and M9 carry the block's
part of the chip grid, with the VDD and VSS pins on M9.

6 Hand-off views
================

The small views are committed in ``views/base`` and ``views/final``. The
GDS, the netlist and the SPEF files are not committed. ``make views`` rebuilds
them from the routed layout of the base revision in ``build/flow/views``, and
``make final-views`` those of the final revision in ``build/final/flow/views``.
The views are listed in the table below.

==============  ===================================  =========
View            File                                 Committed
==============  ===================================  =========
layout          rxw.gds                              no
abstract        rxw.lef                              yes
timing models   rxw_slow.lib, rxw_typical.lib,       yes
                rxw_fast.lib
constraints     rxw_func.sdc, rxw_shift.sdc          yes
pin order       rxw_pin_order.txt                    yes
routed netlist  rxw.v                                no
parasitics      rxw_slow.spef, rxw_typical.spef,     no
                rxw_fast.spef
==============  ===================================  =========

``views/MANIFEST.txt`` lists all views of both revisions with the size and
SHA-256 sum that the release run gave them, so a rebuilt view can be compared
with the released one. The GDS is written without structure times, so a
rebuild of the release commit gives the manifest's GDS bytes. Each committed
view except the pin order begins with a line that names the revision it was
generated from. The LEF and the pin order of release 1.1 are those of release
1.0, byte for byte.

7 Power at the workload
=======================

Power and static drop were measured with the activity of the testbench's
sustained workload, one sample in and one subcarrier back per lane and cycle,
at 1.47456 GHz and the typical corner. The figures of both revisions are given
in the table below with the run that gave them.

==========  ==========  ========================  ===================
Revision    Power       Static drop, worst rail   Run
==========  ==========  ========================  ===================
base        102.9 mW    1.80%                     run release_1_1b
final       104.6 mW    1.62%                     run release_1_1b
==========  ==========  ========================  ===================

8 Test
======

The block has 16 scan chains with their pins on the west edge. Chains 0 to 14
hold the ``core_clk`` flip-flops and chain 15 the ``reg_clk`` flip-flops. For
shift both clocks run at 100 MHz with ``scan_en`` at 1 and ``test_mode`` at 1,
which takes the reset pins past the reset synchronizers. The scan ports carry
30% of their clock's period outside the block.

The ASAP7 scan flip-flop has only an inverting output, so a chain inverts its
pattern once per flip-flop. A chain of odd length returns its pattern
inverted, and one of even length returns it unchanged. The final revision
adds 196 registers, so the chain lengths differ between the revisions. They
are given in the table below.

========  ===================================  ======  =========
Revision  Chains                               Length  Output
========  ===================================  ======  =========
base      0, 3, 7, 11                          1,245   inverted
base      1, 2, 4, 6, 8, 9, 10, 12, 13, 14     1,246   unchanged
base      5                                    1,247   inverted
final     0, 5, 10                             1,258   unchanged
final     1, 2, 3, 4, 7, 8, 9, 11, 12, 13, 14  1,259   inverted
final     6                                    1,260   unchanged
both      15                                   83      inverted
========  ===================================  ======  =========

The order of the flip-flops in each chain is written by the clock-tree stage
of each build (``cts/scan_chains.txt``) and is not among the views.

9 Exponent fields and fallback
==============================

``fi_exp`` and ``fr_exp`` carry 4 bits per lane and are wired the same way
for both revisions. In the base revision ``fi_exp`` is driven to 0 and
``fr_exp`` is not read. In the final revision each symbol leaves for the FFT
shifted right by its block exponent (0 to 4), which is given on ``fi_exp``
with each sample. The FFT hands an exponent back on ``fr_exp`` with
``fr_start`` of each returned symbol, and the block multiplies that symbol's
subcarriers by two to the power of that exponent, with saturation, before they
leave on ``ce``. Any value from 0 to 15 is accepted.

The FFT's contract in the final revision is to return the exponent that it
received, increased by any right shift of its own. The field cannot express
a gain. The rules are given in the RXW Interface Specification (sections 4.5,
4.6 and 6.4). In the base revision any right shift of the FFT stays in the
subcarriers on ``ce``.

The final revision awaits the fixed-point review of the FFT's owner, and the
base revision is the fallback. Because outline, pins and grid are the same,
the fallback replaces the block's GDS and views and nothing else in the chip.
Software tells the revisions apart by the revision field of the ``ID``
register (RXW Interface Specification, section 9.2), which reads 0x52585701
in the base revision and 0x52585702 in the final while no metal change has
been made (section 10).

10 Spare cells and metal changes
================================

Both revisions carry 64 clusters of spare cells, 1,344 spares and 128 ties
that hold their inputs, about 1.5% of the placed cells (RXW Specification
and Plan, section 6.5). Each cluster holds inverters, a buffer, two-input gates, AND-OR forms,
a flip-flop and a high and a low tie. Every logic cell has a spare of each
kind within 40 um. The spares are part of the GDS and the routed netlist, and
not of the synthesized one.

A fix after the base layers are fixed is made in the metal layers alone by
the block's metal-only ECO stage. It maps the changed logic onto the nearest
free spares of the released layout and reroutes only the nets that the change
touches. Cells, fill, pins and the M8 and M9 grid stay where they are, which
the block's sign-off checks against the released layout. A metal change is
delivered as a new GDS, routed netlist, SPEF and timing views of the same
revision. The LEF and the pin order stay the same, so the chip's floorplan and
routing need no change, and its timing is run again on the new views.

Each metal change raises one more bit of the metal revision field, ``ID``
bits [7:4], from 0 through 1, 3 and 7 to 15 (RXW Interface Specification,
section 9.2). Software reads the field to tell a changed layout from the
released one. In release 1.1 the field reads 0 in both revisions.

The stage takes changes of the exponent's reference point and of register
fields within the spares. A change of the detector's decision, the
compensator's saturation or the window shift's rounding needs more spares in
one region than the clusters hold, and the stage stops on it before it
changes anything; such a change needs a new placement.

11 Estimates
============

The SRAM macros have a Liberty view at the typical corner only. The figures
below rest on it and are therefore estimates:

* Macro timing at the slow and fast corners. It takes the typical arcs with a
  derate of 10%, in the block's sign-off and in its three Liberty views.
* Macro power. Each 256x128 macro is counted as 1.5 mW and each 256x32 as
  0.5 mW, in the power figure and in the static drop analysis.
* Macro leakage, which only the typical view gives. Power was measured at the
  typical corner alone.

The workload's activity comes from a run without cell delays, so glitch power
is left out. Sign-off ran DRC on a sample of the die's windows, so the chip's
DRC of the merged GDS is the first full check of the block's layout.
