.. ====================================================================
.. spares.rst   Spare cell clusters in both revisions
.. ====================================================================

=====================================
Spare cell clusters in both revisions
=====================================

1 Runs
======

Spare clusters are created after global placement (plan section 6.5). Four
placements of the clusters were run on both revisions. Flow figures are the
repair stage's (base) or the hold round's (final) on extracted wires;
sign-off figures come from sign-off's timing group alone (slack, electrical
and clocks), which passed on every run that has them.

================  =========================================  ==============  ==============  ==============
Run               Clusters                                   Base flow       Final flow      Sign-off
================  =========================================  ==============  ==============  ==============
spares_none       none (base only, for comparison)           +15.2 / +8.4    not run         not run
spares_lattice    lattice from the core corner               +0.6 / +8.3     -7.4 / +8.1     not run
spares_emptiest   emptiest spot of each cell's centre third  +12.5 / +1.6    +0.9 / +2.1     not run
spares_centred    as above, lattice centred in the core      +1.5 / +8.1     +18.7 / +5.5    base +2.4 / +5.1, final +30.0 / +3.4
spares_tied       as above, flip-flop clocks tied, 21 kinds  +8.8 / +7.9     +13.1 / +8.0    base +3.5 / +3.9, final +13.8 / +6.7
spares_release    as above, ports placed as in release 1.0   +12.6 / +8.3    +6.7 / +7.8     base +8.0 / +2.7, final +12.8 / +7.4
================  =========================================  ==============  ==============  ==============

Figures are setup and hold slack in ps.

2 Cause and fix
===============

In spares_lattice the clusters stood exactly on lattice points from the
core's corner. The easternmost column then lay 3 um from the east edge,
among the FFT return registers and port buffers, and every cluster displaced
placed logic when it was legalized. The final revision's hold round ended
7.4 ps short on ``fr_stream[0]`` into the compensator's ``in_valid``, whose
path carried two hold buffers after legalization had moved it.

Each cluster now takes the emptiest free spot near its lattice point, judged
from the placed cell area in bins of 1 um, and the lattice is centred in
the core, so that its outer points lie 15.2 um and 16.6 um inside the edges.
The base's remaining weak path in spares_centred, spares_tied and
spares_release is
``fr_stream`` into the lane 1 compensator's input registers, which the base
revision does not fence: the placer put ``in_valid`` 82 um west of its
port. The same path sets the base's sign-off setup figure.

spares_tied fixes the open clock pins of the 64 spare flip-flops, which the
design review found (item E1), and adds a second XOR2, XNOR2 and AND2 and a
free low tie to each cluster (items E5 and E8). spares_release is the
release layout: the same clusters with every port placed where release 1.0
put it, whose sign-off figures come from the whole runs of release_1_1
(c27eb79). Release 1.1 (58fad3e, run release_1_1b) places the same
clusters in the same spots, since only its clock tree stage changed.

3 Reach
=======

The project's spare-reach check on the routed layouts of spares_release
(c27eb79) and of release 1.1 (run release_1_1b) gives the worst distance
from a logic cell to a spare of each kind:

==========  ==========  ===========  ===============  ===============
Revision    Clusters    Spares       spares_release   release_1_1b
==========  ==========  ===========  ===============  ===============
base        64          1,344        36.2 um          35.2 um
final       64          1,344        31.5 um          31.4 um
==========  ==========  ===========  ===============  ===============

The bound is the ECO stage's reach of 40 um. The farthest cells are buffers
at the east edge. The check failed as it must on the layout with the XOR2
spares of clusters 20 to 49 taken out.

4 Not checked
=============

The placement of spares was not compared over several placement seeds; the
base's sign-off setup figure moved between +2.4 and +8.0 ps over the last
three runs, and by 13 ps in the flow, with no change near its worst path.
