.. ====================================================================
.. plan.rst   Specification and implementation plan of rxw
.. ====================================================================

================================
RXW Specification and Plan
================================

1 Design
========

RXW is the receive-windowing front end of an FR2 base-station baseband chip.
It sits between the digital front end and the shared FFT and serves six
streams (three beams, two polarizations) of a 400 MHz carrier at 120 kHz
subcarrier spacing. Each stream carries 4096-point symbols at 491.52 Msps with
a cyclic prefix of 288 samples, or 544 for the long symbol that opens every
half subframe.

The block windows each symbol with a raised-cosine ramp, folds the window
extension onto the window start and issues the symbol to the FFT. On the FFT
return it removes the window's inter-carrier distortion with a 5-tap real
filter across subcarriers, passes the subcarriers to channel estimation and
measures the power of every PRB. The PRB powers of a slot choose the ramp of
later symbols. The behaviour at the ports and registers is specified in the
RXW Interface Specification, which this document does not repeat.

The block is implemented flat as one level, ``rxw``, in ASAP7. Its sizing
parameter ``LANES`` is 2. The value 1 is a derivative that carries six
200 MHz carriers in one lane and is not part of this release.

2 Clocks and rates
==================

The clocks are listed in the table below.

=========  =============  ==========  =========================================
Clock      Frequency      Period      Use
=========  =============  ==========  =========================================
core_clk   1.47456 GHz    678.17 ps   data path, registers, memories
reg_clk    100 MHz        10 ns       register-port handshake only
=========  =============  ==========  =========================================

``core_clk`` is three times the sample rate, so one lane of three streams
carries one sample per cycle in each direction, and a stream delivers one
sample in every three cycles. ``reg_clk`` is asynchronous to ``core_clk``.
Both clocks run at 100 MHz in the scan shift mode.

3 Units
=======

Each lane has its own copy of the first six units in the table below.

==================  =========================================================
Unit                Function
==================  =========================================================
rxw_ingress         input registers, stream framing, word assembly, end of window
rxw_symbol_buffer   three rings of five 256x128 macros, port scheduler, read gather
rxw_window          weight memory, fold arithmetic, prefetch and launch stage
rxw_issue           phase arbiter and east-edge issue registers
rxw_compensator     ramp record, per-stream delay lines, 5-tap filter, tail slots
rxw_detector        PRB power, slot accumulation, sweep and ramp decision
rxw_csr             register-port handshake, crossings, register file
wrappers            rxw_sram_256x128, rxw_sram_256x32, rxw_clock_gate,
                    rxw_sync, rxw_reset_sync
==================  =========================================================

4 Main sizes and margins
========================

4.1 Symbol ring
---------------

A 128-bit word holds four consecutive samples of one stream. A ring of five
256x128 macros holds 5 x 256 x 4 = 5,120 samples. The ring stores each symbol
from the window start ``S = P - 128`` to its last sample, 4,224 samples. While
a symbol is read out, the next one is written behind it. The writer leads the
reader by at most 4,096 + 128 samples plus the read-ahead, so five macros leave
896 samples of margin, and four (4,096 samples) would be too few for any ramp
above zero.

A stream needs at most one word write and two word reads (main and extension)
in every 12 cycles, against the 12 port cycles of each of its five macros. The
port scheduler gives the assembled word priority, so a read is deferred by at
most one cycle.

4.2 Issue schedule
------------------

A symbol's 4,096 samples leave three cycles apart, which takes 12,288 cycles.
The next window of the same stream ends at least ``288 + 4096 - 128`` = 4,256
samples, or 12,768 cycles, after the previous one, so one stream never has two
symbols in the issue path. Each running stream holds one phase modulo 3, so a
newly launched stream finds a free phase within two cycles.

The first windowed sample depends only on samples that arrived at least 15
sample times (45 cycles) before the window's last sample, because the ramp is
0 or at least 16. The word that holds them is complete 36 cycles before it.
The engine therefore computes the first samples ahead, and the last sample's
arrival only releases them. The planned start budget is given in the table
below; four cycles stay in reserve.

=======  ==========================================================
Cycle    Stage
=======  ==========================================================
0        window's last sample on the fe ports
1        ingress input register
2        end of window detected (peak update in the final revision)
3        launch request (exponent formed in the final revision)
4        launch stage releases the held sample (shift by the exponent)
5 to 7   phase arbiter, at most two cycles of wait, and transport east
8        fi output register at the east edge
=======  ==========================================================

4.3 Weight memory
-----------------

The four ramps of 16, 32, 64 and 128 samples need 8 + 16 + 32 + 64 = 120 words
of two weights. A stream in a ramp reads one word every two of its samples,
that is every six cycles, so three streams together use the port at most every
other cycle and a register access waits at most one cycle for it.

4.4 Detector word widths
------------------------

A subcarrier's power ``y_i^2 + y_q^2`` is at most 2^31. A PRB of 12 subcarriers
sums to at most 12 x 2^31 (2^34.6), which the right shift by 8 bits brings to
100,663,296. A slot of 14 symbols then reaches 1.41e9 and the longest slot of 32
symbols 3.22e9, both below 2^32, so the 32-bit accumulator with a saturating
add cannot wrap. The band total of 264 PRBs over 32 symbols is below 8.6e11,
inside 41 bits. The decision compares ``16 x NPRB x A`` (below 2^46) with
``M x T`` (below 2^48).

Four accumulators share a 128-bit word, so a stream's 264 PRBs take 66 words and
the three streams 198 of the 256 words. A stream returned without interleaving
completes a PRB every 12 cycles, which gives the read-modify-write of one word
12 cycles, shared by the three streams.

4.5 Register port
-----------------

An access crosses twice through a two-stage synchronizer and runs a few
``core_clk`` cycles, so it is acknowledged within about five ``reg_clk`` cycles
and a full four-phase access takes about ten. The specification's bound of 16
``reg_clk`` cycles covers a wait for a detector memory port cycle.

4.6 Reset length
----------------

A reset passes a two-stage synchronizer and two plain flip-flops of its own
clock, so the internal reset starts two to three cycles after the pin falls
and ends four to five cycles after it rises. The register-port levels clear
through one more synchronizer in each direction. Eight ``reg_clk`` periods
(80 ns, 118 ``core_clk`` cycles) cover both pipelines and both synchronizers
with margin, which sets the minimum length of each reset.

5 Clocking, scan and clock gating
=================================

``core_clk`` enters on the west edge and is distributed along the centre band
to both macro rows and the east column. Each macro's clock has its own clock
gate, enabled by that macro's access, because the macro Liberty charges
1.345 pJ on every clock edge (about 4 mW a macro if ungated). The 34 gated macro
clocks hang on the register tree, so that macros and the registers they talk
to share latency. Registers on port paths lie within 5% of the period (34 ps)
or 30 ps of the mean arrival. Clock gates also stop each stream's window
datapath, the compensator and the detector while idle, and the register
file's write banks. Reset forces every clock gate open, so that the
synchronous reset reaches every flip-flop.

All functional flip-flops are scan flip-flops with synchronous reset. The only
asynchronous-reset flip-flops are the reset synchronizers, which ``test_mode``
bypasses. ASAP7's scan flip-flop has only an inverting output, so the chains
invert. There are 16 chains, the ``reg_clk`` flip-flops have a chain of their
own, and no chain ends on a synchronizer's first stage.

6 Floorplan
===========

The floorplan is designed in the layout scripts and its measured figures are
in the run records. This section gives its derivation.

6.1 Outline
-----------

The macros cover 32 x 16.72 x 84.0 + 2 x 8.36 x 42.0 = 45,646 um2. The
requirements give 54% starting utilization for the base revision and about
58% for the final one with 8% more logic. Those two figures agree only when
utilization is standard-cell area over the core less the macros. That reading
is the target and is tried first. The other reading, standard-cell and macro
area over the core, is how the placer and the sign-off command report it, and
gives a larger core. Both figures are reported for both revisions.

6.2 Arrangement
---------------

Pins follow the data flow: front end on the south edge, FFT issue and return
on the east edge, channel estimation on the north edge, and register port,
clocks, resets and scan on the west edge. Lane 0 takes the south half and
lane 1 the north half, mirrored about the centre line. Each half has one row
of its 15 ring macros along its outer edge, in three stream groups of five,
placed as mirrored pairs whose pin edges share a channel. The centre band holds
ingress, the port scheduler, the first gather stage and the register port. An
east column holds the window engines, issue and return registers, compensators
and detectors, with each lane's detector and weight macros. The east-edge port
registers are kept at the edge.

6.3 Routing and power grid
--------------------------

Signals route on M1 to M7. The block's grid uses M1 rails, M5 straps over the
macros to meet their M4 supply stripes, and M6 and M7 straps. M8 and M9 carry
the chip grid, which is drawn over the block at the chip's pitch. A macro's
signal pins end 24 nm inside its edge on M4, and the deck wants 40 nm between
M4 line ends (M4.S.2), a rule that the router does not know. The floorplan
therefore leaves out each M4 to M5 supply via whose M4 would stand closer
than that to a signal pin; five vias on lane 0's weight macro are left out,
and each of their stripes keeps the vias of its other strap. Static drop
must stay within 3% per rail. Sign-off adds 1.5 mW per 256x128 and 0.5 mW per
256x32 to the power that the macro Liberty gives, 49 mW in all.

6.4 RTL freeze and frozen outline
---------------------------------

The RTL was frozen at commit c8dd8a6, with a netlist of 83,892 cells, of
which 18,780 were registers, and 12,824 um2 of standard cells before scan. It
started at 53.9% by the target reading (standard cells over the core less the
macros) and at 84.2% by the other (standard cells and macros over the core).
The frozen outline is given in the table below. One change followed the
freeze: the detector no longer queues a slot that ends while the stream's
previous slot is still being evaluated, which could lose a PRB or a slot
after ``NPRB`` was lowered (review items B1 and B2). Its netlist has 83,938
cells, of which 18,774 are registers, and the same 12,824 um2 and readings.

==========  ======================  ============
Item        Size                    Area
==========  ======================  ============
core        300.348 x 231.120 um    69,416 um2
die         302.508 x 233.280 um    70,569 um2
==========  ======================  ============

The layout settings fix the core at this size, so that a later netlist is
placed in it rather than sized from its own area, and pins, macros and grid
follow from the outline. The final revision starts at 55.2% in it and is
implemented in the base's floorplan database (``eco/final``).

6.5 Spare cells
---------------

Both revisions carry spare cells, so that a late change of the final
revision's fixed-point scaling, or a fix to the base revision as the
fallback, can be made in the metal layers alone. The expected change
classes were each given to the metal-only ECO stage as a change of the final
revision's RTL, on its release 1.1 layout. The table below gives the cells
of the logic difference, the spares after mapping onto the spare kinds, and
the outcome.

=======================================  ============================  =====  ======  ==========================
Change class                             Case                          Cells  Spares  Outcome
=======================================  ============================  =====  ======  ==========================
exponent logic of the window engines     reference point one bit up    18     48      fits, 1 spare tie more
register fields                          RAMP_CFG code limited to 3    41     64      fits
detector's decision                      first threshold, > for >=     59     157     stops: OR2 short
compensator's saturation                 negative limit -32767         48     125     stops: NAND2 short
window engine's shift                    ties rounded up, not to even  201    312     stops: OAI22, then OR2
compensator's shifter input              one bit more (must stop)      219    --      stops
=======================================  ============================  =====  ======  ==========================

The difference step takes the changed points' cones from the resynthesized
netlist and reuses released logic only where a net of equal function is
found, so a patch carries three to ten times the gates of the change itself.
The detector, saturation and rounding classes therefore need more spares in
one region than the clusters hold, and each of them stops the stage before
any change. A smaller patch needs the difference to rewire existing cells;
the stage does not do that.

One cluster holds the cells in the table below. The kinds are the two-input
gates and the AND-OR forms that synthesis uses most, with two of the XOR,
XNOR and AND gates that sums and compares need, inverters for polarities, a
buffer for a longer wire, a high and a low tie for a revision bit or a
constant, and one flip-flop for a new register bit. The flip-flop is a plain
one without scan, with its clock and data tied low, which keeps it out of the
clock tree. The stage that uses it joins its clock pin to the clock net of a
register of the same clock. Two further low ties hold the inputs, each for at
most 21 pins.

================  ==========================  =====
Cell              Kind                        Count
================  ==========================  =====
INVx2             inverter                    2
BUFx2             buffer                      1
NAND2x1           two-input NAND              2
NOR2x1            two-input NOR               2
AND2x2            two-input AND               2
OR2x2             two-input OR                1
XOR2x1            two-input XOR               2
XNOR2x1           two-input XNOR              2
AOI21x1           AND-OR-invert, 2-1          1
OAI21x1           OR-AND-invert, 2-1          1
AOI22x1           AND-OR-invert, 2-2          1
OAI22x1           OR-AND-invert, 2-2          1
DFFHQNx1          flip-flop                   1
TIEHIx1           high tie                    1
TIELOx1           low tie                     1
TIELOx1           low tie for the inputs      2
================  ==========================  =====

The clusters stand on a lattice of 18 um pitch, centred in the core, so that
its outer points lie 15.2 um and 16.6 um inside the core edges, clear of the
port registers and buffers there. Each lattice cell places its cluster at the
emptiest free spot of its centre third, after global placement, so that
legalization displaces as little placed logic as possible. A cell whose centre
third is covered by macros searches the whole cell, which puts spares into the
channels between macros, and a cell that is covered entirely has none. A
cluster inside a fence joins the fence. The spares and their ties are under
dont_touch through repair and sizing, apart from the flip-flops, which the
tree builder refuses under dont_touch.

This gives 64 clusters, 1,344 spare cells and 128 ties for their inputs,
about 1.5% of the placed cells, inside the 1% to 2% that is usual for a block
before tape-out. Every logic cell must have a spare of each kind within 40 um
(Manhattan), the reach within which the metal-only ECO stage takes a spare.
The project's spare-reach check measures it on each routed layout. The
farthest cells are port and hold buffers at the east edge, where the macros
of the east column push the nearest clusters west. Spares are counted apart
from the function: the synthesized netlist holds none of them.

7 Timing budgets
================

The external delays leave the internal budgets in the table below, after
20 ps of setup uncertainty. Setup is timed at SS (0.63 V, 100 C) and hold at
SS and FF, with 5% OCV. The macro Liberty is typical only, so its timing
carries a 10% derate and every figure that rests on it is an estimate.

==============================  =========  ========  ========
Interface                       Clock      External  Internal
==============================  =========  ========  ========
front end in                    core_clk   305 ps    353 ps
FFT issue out, FFT return in    core_clk   441 ps    217 ps
channel estimation out          core_clk   340 ps    318 ps
register port in and out        reg_clk    4.0 ns    5.98 ns
==============================  =========  ========  ========

The gather path from a ring macro to the engine is the longest internal path.
The macro's clock-to-output is 218 ps typical, 240 ps with the derate, and the
farthest macro of a lane lies about 300 um from the east column. The gather is
therefore split into a per-group stage in the centre band and a stream stage
in the east column. SLVT cells are limited to 28% of all cells; LVT is used
freely.
