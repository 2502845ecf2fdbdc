.. ====================================================================
.. floorplan_trials.rst   Outline and macro arrangement at global route
.. ====================================================================

==========================================
Floorplan trials on the first full netlist
==========================================

1 Cause
=======

The requirements give a starting utilization of 54% in a 1.3:1
rectangle. Read as standard-cell area over the core less the macros, as
the design review found that the requirements mean, it gives a far
smaller core than when it is read as cells and macros over the whole
core. The smaller outline was tried first, with the arrangements below
judged at global route: no overflow, and placed setup slack within 5%
of the core_clk period (34 ps).

2 Outlines
==========

Both outlines follow from the synthesized netlist of 83,854 cells
(12,816 um2 of standard cells before scan) and the 45,646 um2 of the 34
macros, as given in the table below.

==============================================  ==================  ============
Reading of 54%                                  Core (um)           Core (um2)
==============================================  ==================  ============
cells over core less macros                     300.3 x 231.1       69,405
cells and macros over core                      375.1 x 288.6       108,276
==============================================  ==================  ============

3 Arrangements
==============

In the smaller core two rows of 84 um macros leave a band of 63 um, and
the plan's east column does not fit: fifteen ring macros and a 55 um
column need 307 um before any pin channel. Two arrangements were built
for that outline instead, and the plan's arrangement was built in the
larger outline for comparison.

* edge_rows: each lane's 15 ring macros and its detector macro stand in
  one row along its outer edge, as eight mirrored pairs whose pin edges
  share a 4.0 um channel, read data towards the centre band. The weight
  macros stand at the east end of the band, which holds all logic.
* centre_rows: the two rows stand back to back on the centre line, read
  data facing outwards, and each lane's logic runs in a 31 um band along
  its own edge. The weight macros close the rows, since they are taller
  than the bands.
* east_column: the plan's floorplan in the larger core, with 7.6 um
  channels and a 55 um east column for the detector and weight macros
  and the FFT port logic.

4 Results
=========

Each run placed the scan-stitched netlist, repaired it with placement
wires and routed it globally on M2 to M7. The figures at global route,
with ideal clocks, are given in the table below.

==============  =========  ============  ===========  =========  ========  =========
Arrangement     Reading    Setup WNS     Setup TNS    Hold WNS   Overflow  Row use
==============  =========  ============  ===========  =========  ========  =========
edge_rows       cells      -26.5 ps      -162 ps      -9.7 ps    0         83.1%
centre_rows     cells      -398.8 ps     -47,400 ps   -9.9 ps    0         87.9%
east_column     both       -57.8 ps      -4,949 ps    -13.9 ps   0         56.4%
==============  =========  ============  ===========  =========  ========  =========

The worst paths were these::

    edge_rows    g_lane[1].u_detector.read3[0] -> command_data[59]             -26.55 ps
    centre_rows  g_lane[1].u_forward.u_ingress.word_data[119]
                   -> g_lane[1].u_forward.g_ring[11].u_ring.u_ram              -398.82 ps
    east_column  g_lane[0].u_forward.u_window.g_stream[0].u_stream.u_fold
                   .difference_q[2] -> low_q[11]                               -57.76 ps

In centre_rows the ingress drives the write data of fifteen macros
across the far side of its row. In the larger core of east_column the
fold arithmetic stretches over the wider east column. The router's own
estimate put 2.2% of the edge_rows die above what detailed routing can
fill, at the east end of the centre band beside the weight macros.

5 Decision
==========

edge_rows in the smaller core meets both criteria and is taken, so the
outline follows the requirements' reading (300.294 x 231.120 um core).
The centre band keeps 16.6% of its rows free after placement, against
the 10% that the final revision needs.

6 Not checked
=============

No clock tree was built and hold was not repaired in these runs, and
nothing was routed in detail. The RTL was not yet frozen. Macro timing
rests on the typical-only SRAM Liberty with a 10% derate, so every
figure on a macro path is an estimate.
