.. ====================================================================
.. interface.rst   Ports, registers and behaviour of rxw at its pins
.. ====================================================================

==============================
RXW Interface Specification
==============================

1 Overview
==========

RXW takes six streams of 4096-point OFDM symbols from the digital front end,
windows each symbol with a raised-cosine ramp, folds the window extension onto
the window start and issues the result to the FFT. On the FFT return it filters
each symbol across subcarriers to remove the window's inter-carrier distortion,
passes the subcarriers on to channel estimation and measures the power of every
physical resource block (PRB). The PRB powers of a slot choose the ramp of later
symbols.

The six streams travel in two lanes (``LANES`` = 2) of three streams each. Lane
``l`` owns bit ``l`` of every one-bit lane signal and bits ``[W*l+W-1:W*l]`` of
every ``W``-bit lane field. A stream is named by its lane and its 2-bit tag
(0, 1 or 2). Where registers are indexed by stream, the index is
``s = 3*l + tag``.

All data ports, registers and memories are in the ``core_clk`` domain
(1.47456 GHz). The register port is in the ``reg_clk`` domain (100 MHz),
asynchronous to ``core_clk``. Every port is sampled or driven at the rising
edge of its clock.

The block is built in two revisions with the same ports, timing, register map
and memories. The final revision adds per-symbol block scaling. It shifts each
symbol right by a block exponent on its way to the FFT and scales the returned
subcarriers back by the exponent that the FFT hands back. The base revision
keeps both exponents at 0. Every rule of this specification applies to both
revisions, and the table below lists the values in which they differ.

=========================  ===============  ===================================
Item                       Base revision    Final revision
=========================  ===============  ===================================
ID revision field (9.2)    1                2
block exponent e (4.5)     0                0 to 4, from the symbol's peak
return exponent e_r (6.4)  0                ``fr_exp`` at ``fr_start``, 0 to 15
=========================  ===============  ===================================

With both exponents at 0 the scaling of sections 4.5 and 6.4 leaves every
sample unchanged, so the base revision issues the windowed samples of section
4.1 and returns the filter outputs of section 6.2.

2 Ports
=======

The ports are listed in the table below. Widths are for ``LANES`` = 2.

================  ====  =====  =========  =============================================
Port              Dir   Width  Clock      Function
================  ====  =====  =========  =============================================
core_clk          in    1      --         core clock, 1.47456 GHz
reg_clk           in    1      --         register-port clock, 100 MHz
core_rst_n        in    1      async      core reset, active low
reg_rst_n         in    1      async      register-port reset, active low
fe_valid          in    2      core_clk   a sample is present on the lane
fe_stream         in    4      core_clk   stream tag of the sample
fe_start          in    2      core_clk   first prefix sample of a symbol
fe_long           in    2      core_clk   with fe_start: the symbol has a 544-sample prefix
fe_i, fe_q        in    32     core_clk   sample, 16-bit two's complement per lane
fi_valid          out   2      core_clk   a windowed sample is present
fi_stream         out   4      core_clk   stream tag
fi_start          out   2      core_clk   first windowed sample of a symbol
fi_exp            out   8      core_clk   block exponent of the symbol, 4 bits per lane
fi_i, fi_q        out   32     core_clk   windowed sample
fr_valid          in    2      core_clk   a subcarrier is returned
fr_stream         in    4      core_clk   stream tag
fr_start          in    2      core_clk   first occupied subcarrier of a symbol
fr_exp            in    8      core_clk   block exponent of the returned symbol, read with fr_start
fr_i, fr_q        in    32     core_clk   subcarrier, 16-bit two's complement
ce_valid          out   2      core_clk   a compensated subcarrier is present
ce_stream         out   4      core_clk   stream tag
ce_start          out   2      core_clk   first subcarrier of a symbol
ce_i, ce_q        out   32     core_clk   compensated subcarrier
csr_req           in    1      reg_clk    access request (level)
csr_write         in    1      reg_clk    1 for a write, 0 for a read
csr_addr          in    12     reg_clk    word address
csr_wdata         in    32     reg_clk    write data
csr_ack           out   1      reg_clk    access done (level)
csr_rdata         out   32     reg_clk    read data
scan_en           in    1      --         scan shift enable, 0 in functional operation
test_mode         in    1      --         bypasses the reset synchronizers, 0 in functional operation
scan_in           in    16     --         scan chain inputs
scan_out          out   16     --         scan chain outputs
================  ====  =====  =========  =============================================

A transfer with a stream tag of 3 is ignored on ``fe`` and ``fr``. The block
never stalls a port and no port can stall the block.

3 Ingress
=========

3.1 Symbol framing
------------------

A sample is accepted on lane ``l`` in a cycle in which ``fe_valid[l]`` is 1, its
tag is below 3 and the core is out of reset (section 8). A stream delivers at
most one sample in any three consecutive cycles of its lane.

An accepted sample with ``fe_start`` = 1 is position ``j`` = 0 of a new symbol
of its stream. At that sample the block latches, for the symbol:

* the prefix length ``P``: 544 if ``fe_long`` is 1, else 288;
* the long flag, equal to ``fe_long``;
* the ramp code ``R`` of the stream (section 5.1) and its ramp length ``W``.

Each later accepted sample of the stream, without ``fe_start``, takes the next
position. A symbol holds ``P + 4096`` samples, ``j`` = 0 to ``P + 4095``. A
stream ignores samples without ``fe_start`` after its symbol's last position,
and from reset until its first ``fe_start``.

3.2 Window position
-------------------

The FFT window of a symbol starts at the fixed sample ``S = P - 128`` whatever
the ramp. The ``W`` samples after the FFT window are the extension. The window's
last sample is ``E = S + 4095 + W``, which is the symbol's last sample when
``W`` = 128.

A new ``fe_start`` of a stream before the sample ``E`` of its current symbol
has been accepted abandons that symbol: it is never issued. An ``fe_start``
after ``E`` starts the next symbol normally.

4 Window engine and issue
=========================

4.1 Windowed samples
--------------------

For a symbol with samples ``x[j]``, the block forms 4096 windowed samples
``y[n]``, ``n`` = 0 to 4095, which leave scaled by the block exponent of
section 4.5. For ``n`` below ``W``, with ``xm = x[S+n]``, ``xe = x[S+4096+n]``
and the rising weight ``a[n]`` of section 4.2:

.. code-block:: text

    y[n] = sat16( xe + ((a[n] * (xm - xe) + 16384) >>> 15) )     for n < W
    y[n] = x[S+n]                                                for W <= n < 4096

The I and Q parts are computed separately with the same weight. ``>>>`` is an
arithmetic shift (rounding toward minus infinity after the added half).
``sat16`` limits the result to -32768 to 32767; it can act only when a weight
above 32768 is programmed. This equals
``a x[S+n] + (1 - a) x[S+4096+n]`` with ``a = a[n] / 32768`` and the falling
weight ``32768 - a[n]``.

4.2 Weight memory
-----------------

Each lane has a weight memory of 256 words of 32 bits. Word ``base(R) + n/2``
holds ``a[n]`` for even ``n`` in bits [15:0] and ``a[n+1]`` in bits [31:16], as
unsigned Q1.15 (32768 is 1.0). The ramps and their bases are given in the table
below.

=========  ======  =========  =============
Ramp code  W       Words      base(R)
=========  ======  =========  =============
0          0       none       --
1          16      8          0
2          32      16         8
3          64      32         24
4          128     64         56
=========  ======  =========  =============

Words 120 to 255 are not used by the engine. The memory is not reset and must
be loaded through the register port before a ramp other than 0 is used. The
raised-cosine table that the reference model writes is
``a[n] = round(32768 * (1 - cos(pi * (n + 0.5) / W)) / 2)``, but any values may
be programmed.

4.3 Issue timing
----------------

Cycle 0 of a symbol is the cycle in which its sample ``E`` is accepted at the
``fe`` ports. ``fi_start`` with sample ``n`` = 0 of the symbol leaves at most
12 cycles later. Every later sample ``n`` leaves exactly ``3n`` cycles after
sample 0, with ``fi_stream`` equal to the stream's tag. ``fi_exp`` carries the
block exponent of section 4.5 with every sample of the symbol. Outside these
cycles ``fi_valid`` is 0 and the other ``fi`` outputs are not specified.

The three streams of a lane share the lane's ``fi`` port. A stream that sends a
symbol holds the phase of ``y[0]`` modulo 3 until its last sample ``y[4095]``.
A symbol's ``y[0]`` is ready to leave 6 cycles after cycle 0, and takes the
first cycle from then whose phase no other stream of the lane holds. Where two
streams of a lane are ready for the same cycle, the lower tag goes first. The
wait for a free phase is at most two cycles and is included in the 12-cycle
bound.

Under the input rules of section 3, one symbol of a stream has left before the
next one starts, so a stream never holds two phases.

4.4 Ramp record
---------------

In the cycle in which ``fi_start`` leaves, the symbol's ramp code and long flag
are pushed onto a four-entry record of its stream. The record is read at the
symbol's return (section 6.1). A push onto a full record is discarded and
counted in the overflow field of ``DROPS`` (section 9). A symbol is inside the
FFT from the cycle of its ``fi_start`` to that of its ``fr_start``, both
included, and at most four symbols of a stream may be inside the FFT.

4.5 Block exponent
------------------

In the base revision the block exponent ``e`` of every symbol is 0. In the
final revision it is formed from the levels of the samples in the symbol's
window, from ``S`` to the window's last sample ``E`` (section 3.1). The level of
a sample part is its ones' complement magnitude:

.. code-block:: text

    level(x) = x          for x >= 0
    level(x) = -x - 1     for x < 0                           (0 to 32767)
    peak     = max over j = S .. E of max(level(x_i[j]), level(x_q[j]))
    e        = max(0, bitlength(peak) - 11)                   with bitlength(0) = 0

Samples before ``S`` and after ``E`` do not count. ``e`` is the smallest shift
that brings every sample of the window into -2048 to 2047. The exponent
follows the peak as the table below gives.

================  ====
Peak              e
================  ====
0 to 2047         0
2048 to 4095      1
4096 to 8191      2
8192 to 16383     3
16384 to 32767    4
================  ====

Each windowed sample of section 4.1 leaves divided by ``2^e``, I and Q
separately, and rounded to the nearest integer with ties to the even one:

.. code-block:: text

    fi[n] = round_even( y[n] / 2^e )                          for n = 0 .. 4095

With ``e`` = 0 the sample leaves unchanged. While no weight above 32768 is
programmed, every ``fi[n]`` lies in -2048 to 2048.

4.6 Scaling range
-----------------

The exponent brings every symbol into the same 12-bit range, a sign and 11
bits, whatever its level at the antenna. The 16-bit FFT input word therefore
keeps four bits (24 dB) above the peak of every symbol for the growth of the
FFT's first stages. A symbol whose peak is already below 2^11 is not shifted,
so weak symbols lose no precision. A sample at -32768 needs no more shift than
one at 32767, so the exponent is at most 4 and fits the 4-bit field. The
prefix ahead of ``S`` never reaches the FFT and can hold the spill of a
stronger previous symbol, so it does not count. The compensation of section
6.4 restores the original scale before the subcarriers reach channel
estimation.

The rounding error of a sample lies within half an LSB of the shifted value
and averages zero, ties included. A plain arithmetic shift would lower every
sample by ``(1 - 2^-e) / 2`` LSB on average, and the FFT would gather that
offset of the whole symbol on its DC subcarrier. A symbol whose peak lies just
below a power of two can round up to 2048, one step above the 12-bit range,
which the four bits above it absorb.

The reference point of 2^11 and the rounding are part of the final revision,
which awaits the fixed-point review of the FFT's owner. Both revisions ship,
with the base revision as the fallback.

5 Ramp selection
================

5.1 Effective ramp
------------------

The ramp code that a stream latches at ``fe_start`` is the fixed code of
``RAMP_CFG`` when its ``fixed`` bit is 1, else the stream's last decision of the
detector (section 7.3), which is 0 after reset. A change of either applies to
the first symbol whose ``fe_start`` is accepted after the change.

6 Return and compensator
========================

6.1 Return framing
------------------

A subcarrier is accepted on lane ``l`` in a cycle in which ``fr_valid[l]`` is 1,
its tag is below 3 and the core is out of reset. The FFT returns
``K = 12 * NPRB`` subcarriers of each symbol in ascending order, ``k`` = 0 to
``K - 1``. ``NPRB`` is latched for the symbol at ``fr_start``. The streams of a
lane may be interleaved in any order, up to one subcarrier per cycle, and each
stream's symbols return in the order of issue.

An accepted subcarrier with ``fr_start`` = 1 is ``k`` = 0 of a new symbol. At
that subcarrier the oldest entry of the stream's ramp record is taken. A symbol
that finds its stream's record empty is dropped: none of its subcarriers
leaves on ``ce`` or reaches the detector, and the drop field of ``DROPS`` counts
it. Subcarriers after ``k = K - 1`` without ``fr_start`` are ignored, as are a
stream's subcarriers from reset until its first ``fr_start``. The FFT returns
every symbol whole: an ``fr_start`` before a symbol's subcarrier ``K - 1`` is
outside this specification, and the outputs of the symbol that it cuts short
are not specified.

6.2 Compensation
----------------

With the coefficients ``c[-2]`` to ``c[2]`` of the symbol's ramp code (section
9), signed Q2.14, and ``x[k]`` = 0 outside 0 to ``K - 1``:

.. code-block:: text

    y[k] = sat16( (c[-2] x[k-2] + c[-1] x[k-1] + c[0] x[k] + c[1] x[k+1] + c[2] x[k+2] + 8192) >>> 14 )

The I and Q parts are filtered separately. The coefficients are latched at
``fr_start``, so a register write applies from the next symbol of each stream.
``y[k]`` is scaled by the return exponent of section 6.4 before it leaves.

6.3 Output order
----------------

Each accepted subcarrier of a symbol that is not dropped gives one output slot
on ``ce``, a fixed number of cycles later. The slot of ``x[k+2]`` carries
``ce[k]``, the output of section 6.4 for ``y[k]``. ``ce_start`` marks
``ce[0]`` and ``ce_stream`` gives the tag.

The tail ``ce[K-2]``, ``ce[K-1]`` of a symbol has no such slot. It leaves, in
that order, in free slots: slots of cycles with no accepted subcarrier, of a
dropped symbol's subcarriers, or of subcarriers ``k`` = 0 and 1, which complete
no output. A free slot made by a stream's own ``k`` = 0 or 1 goes to that
stream's tail if it has one, otherwise to the lowest-tagged stream of the lane
with a tail waiting. A tail waits from the slot after that of ``x[K-1]``. So a
stream's tail leaves at the latest in the slots of its next symbol's first two
subcarriers, ahead of its next ``ce[0]``.

Each stream's subcarriers leave in ascending order and its symbols in order.
The interleaving of different streams on ``ce`` is free within these rules.

6.4 Exponent compensation
-------------------------

In the base revision ``fr_exp`` is never read and the return exponent ``e_r``
of every symbol is 0. In the final revision ``e_r`` is the value of ``fr_exp``
on the symbol's subcarrier ``k`` = 0, the one with ``fr_start``, and
``fr_exp`` is not read on the other subcarriers. Every value from 0 to 15 is
valid. Each output of section 6.2 is scaled back, I and Q separately, before it
leaves:

.. code-block:: text

    ce[k] = sat16( y[k] * 2^e_r )

A value that the exponent would carry above 32767 or below -32768 clips to that
limit. The tail ``ce[K-2]``, ``ce[K-1]`` of a symbol takes its own symbol's
exponent, also where it leaves in the slots of the next symbol of the stream.

The FFT returns as ``e_r`` the exponent that restores the scale that its output
would have for the unscaled symbol, which is the exponent that it received on
``fi_exp`` increased by any right shift of its own. The field cannot express a
gain. The scaling acts on the filter output after its rounding (section 6.2),
so the filter's rounding step grows by ``2^e_r``; the filter stays that of the
base revision.

7 Interferer detector
=====================

7.1 PRB power
-------------

For each symbol that is not dropped, with ``ce[k]`` the subcarrier as it
leaves on ``ce`` (section 6.4):

.. code-block:: text

    pw[k] = ce_i[k]^2 + ce_q[k]^2                      (32 bits, unsigned)
    Q[p]  = ( pw[12p] + ... + pw[12p+11] ) >> 8        for PRB p = 0 .. NPRB-1

Because ``ce[k]`` is taken after the exponent compensation, the PRB powers have
the scale that they would have without the block exponent.

7.2 Slot accumulation
---------------------

Each stream has one accumulator ``A[p]`` of 32 bits per PRB, kept in the lane's
detector memory (section 9), and a band total ``T`` of 41 bits. A slot is
``SLOT_LEN`` consecutive returned symbols of the stream that are not dropped.
After a core reset a stream is unaligned and accumulates nothing. A returning
symbol whose record entry has the long flag set starts a slot; a slot that was
not complete is discarded without a decision. Once a slot is complete, the next
returned symbol starts a new slot whatever its flag.

For the first symbol of a slot ``A[p] = Q[p]`` and ``T`` is the sum of its
``Q[p]``. For each later symbol of the slot ``A[p] = min(A[p] + Q[p], 2^32 - 1)``
and ``T`` adds its ``Q[p]`` without saturation. Where ``NPRB`` rises within a
slot, the PRBs that its first symbol did not return add onto the accumulators'
old content.

``SLOT_LEN`` is read for each returned symbol when its ``ce[0]`` leaves, and the
symbol completes the slot if the slot then holds at least ``SLOT_LEN`` symbols.
A write in mid-slot therefore applies from the next symbol of each stream whose
``ce[0]`` leaves after it. A value above the number of symbols already in the
slot lengthens the slot. A value at or below that number ends the slot with
the next returned symbol, whose decision covers all of the slot's symbols.

7.3 Decision
------------

When the last symbol of a slot has been accumulated, the detector counts the
PRBs that exceed the band mean by the margin ``M/16`` of ``MARGIN``:

.. code-block:: text

    N    = number of p < NPRB with 16 * NPRB * A[p] > M * T
    code = number of i in 1..4 with N >= THRESH_i

``NPRB`` is the value latched by the slot's last symbol. ``MARGIN`` and
``THRESH_i`` are read between the slot's last accepted subcarrier and its
decision, and a write in that interval may apply to that decision or not. The
stream's decision becomes ``code`` at most 1,000 cycles after the last
subcarrier of the slot leaves on ``ce``. ``RAMP_STAT`` then shows ``code``,
``N`` and a decision count.

Because the decision needs the FFT's return of the slot's last symbol, the first
symbol that it reaches is the first whose ``fe_start`` is accepted after it
(section 5.1). For a stream that sends its symbols back to back at one sample
every 3 cycles, with ``NPRB`` at 264 and the slot's last symbol returned at one
subcarrier per cycle, that is the third symbol after the slot if the FFT starts
the return within about 10,000 cycles of the symbol's last ``fi`` sample, and a
later one otherwise.

Every slot makes its decision while ``NPRB`` keeps the value of the stream's
last slot that made one. After a write that lowers ``NPRB``, a slot whose last
subcarrier leaves on ``ce`` less than ``14 * ceil(NPRB / 4) + 40`` cycles after
that of the stream's last slot that made a decision, with ``NPRB`` that slot's
value, may make none. That slot is then still being evaluated, one word every
4 cycles, in turn with the lane's other streams and after the accumulations'
reads and writes, at most two in 12 cycles, and the next slot overwrites the
accumulators before they could be read. A slot that makes no
decision leaves the stream's last decision and the decision count as they
were. A slot that ends later always makes its decision.

8 Resets
========

Both resets are asserted asynchronously and released synchronously inside the
block. Each is synchronized to its clock and then passes two further
flip-flops, so that assertion too reaches the logic on a clock edge. The
internal reset therefore starts 2 to 3 cycles of the domain's clock after the
pin falls and ends 4 to 5 cycles after it rises.

8.1 Core reset
--------------

``core_rst_n`` resets every register of the ``core_clk`` domain, including the
registers of section 9, to its reset value. It empties every pipeline and ramp
record, abandons all symbols in flight and makes every stream unaligned. The
weight and detector memories keep their content. While the internal core reset
is active, ``fi_valid`` and ``ce_valid`` are 0 and ``fe`` and ``fr`` transfers
are ignored; the first transfers that can be accepted are those 6 cycles after
the pin rises. The FFT must be reset with the block. Otherwise a symbol that
was inside the FFT at the core reset and returns afterwards is dropped only
while its stream's record is empty, and else takes the record entry of a symbol
issued after the reset.

A register access is not acknowledged while the core is in reset. A request that
is pending when the core reset ends, with ``reg_rst_n`` high, is then carried
out and acknowledged within 16 ``reg_clk`` cycles of ``core_rst_n`` rising. An
access that the core completed just before the reset may still be acknowledged,
with its own read data, up to the third ``reg_clk`` edge after ``core_rst_n``
falls, because the core's read-data register has no reset. An access cut by the
reset may be carried out twice; no register has a side effect on read, and a
repeated write leaves the same state.

8.2 Register-port reset
-----------------------

``reg_rst_n`` resets only the ``reg_clk`` side of the register port. ``csr_ack``
is 0 while its internal reset is active. An access that the core has already
started finishes without acknowledgement. A request that is still high when
the reset ends is taken as a new access.

8.3 Minimum length
------------------

Each reset pin must be held low for at least 8 ``reg_clk`` periods (80 ns)
with both clocks running. This lets the request and acknowledge levels clear
through both synchronizers and the reset pipelines of both domains. The two
resets may be asserted and released in any order. Outside a reset, ``reg_clk``
may stop as section 9.1 allows.

9 Register port
===============

9.1 Handshake
-------------

The register port uses a four-phase handshake in ``reg_clk``. The master drives
``csr_write``, ``csr_addr`` and ``csr_wdata`` in the cycle in which it raises
``csr_req`` and holds them until it sees ``csr_ack`` high. It then lowers
``csr_req``, and may raise it again only after ``csr_ack`` has returned to 0.
For a read, ``csr_rdata`` holds the data while ``csr_ack`` is 1; for a write it
is not specified. Without a reset, ``csr_ack`` rises within 16 ``reg_clk``
cycles of ``csr_req`` and falls within 8 cycles of ``csr_req`` falling.
``reg_clk`` may stop while ``csr_req`` and ``csr_ack`` are 0 and neither reset
is low, and the data path runs on while it is stopped.

9.2 Register map
----------------

Addresses are word addresses. A write to a read-only or unused address is
ignored, and an unused address reads 0. The registers are listed in the table
below.

===========  ==================  ====  ============  =============================================================================
Address      Name                Type  Reset         Fields
===========  ==================  ====  ============  =============================================================================
0x000        ID                  RO    see text      [31:8] block identifier 0x525857, [7:4] metal revision, [3:0] revision
0x004        NPRB                RW    264           [8:0] PRBs per symbol; a write stores bits [8:0], 0 as 1 and above 264 as 264
0x005        SLOT_LEN            RW    14            [5:0] symbols per slot; a write stores bits [5:0], 0 as 1 and above 32 as 32
0x006        MARGIN              RW    0x20          [7:0] margin M, unsigned Q4.4 (0x20 is 2.0)
0x008-0x00B  THRESH_1..THRESH_4  RW    4,16,48,96    [8:0] PRB count thresholds of section 7.3
0x010-0x015  RAMP_CFG_s          RW    0             [3] fixed, [2:0] fixed code; a write stores codes above 4 as 4
0x018-0x01D  RAMP_STAT_s         RO    0             [2:0] decision, [12:4] N, [23:16] decisions made (wraps)
0x020-0x021  DROPS_l             RO    0             [15:0] dropped symbols, [31:16] record overflows (both saturate)
0x040-0x058  COEF_r_t            RW    see text      [15:0] coefficient c[t-2] of ramp code r at 0x040 + 5r + t
0x400-0x4FF  WEIGHT lane 0       RW    none          word 0 to 255 of the lane 0 weight memory
0x500-0x5FF  WEIGHT lane 1       RW    none          word 0 to 255 of the lane 1 weight memory
0x600-0x6FF  WEIGHT both lanes   WO    none          writes both weight memories; reads return 0
0x800-0xBFF  DETECT lane 0       RO    none          accumulator (address bits [1:0]) of word [9:2]
0xC00-0xFFF  DETECT lane 1       RO    none          as lane 0
===========  ==================  ====  ============  =============================================================================

Reserved bits read 0. ``ID`` holds the block identifier 0x525857 (ASCII "RXW")
in bits [31:8], the metal revision in bits [7:4] and the revision number of
section 1 in bits [3:0]. It reads 0x52585701 in the base revision and
0x52585702 in the final, which lets software and the testbench tell the
revisions apart. The metal revision is 0 in release 1.1 of both revisions.
Each of its bits is driven by a tie cell of its own, and a change made in the
metal layers alone raises one more bit, from bit 4 up, so that the field
counts the metal changes as shown in the table below. A fifth metal change
leaves the field at 0xF.

==============  ==============  ==============================
Metal changes   ID [7:4]        ID, base and final revision
==============  ==============  ==============================
none            0x0             0x52585701, 0x52585702
1               0x1             0x52585711, 0x52585712
2               0x3             0x52585731, 0x52585732
3               0x7             0x52585771, 0x52585772
4               0xF             0x525857F1, 0x525857F2
==============  ==============  ==============================

A drop is counted in ``DROPS`` 3 cycles after its ``fr_start``, and an
overflow 2 cycles after its ``fi_start``.

``COEF`` resets to ``c[0]`` = 0x4000 (1.0) and all other taps 0 for every ramp
code, so the compensator passes subcarriers unchanged. The coefficients are
shared by both lanes.

The detector memory of a lane holds, for tag ``t``, PRB ``p`` in word
``66t + p/4``, bits ``[32(p mod 4)+31 : 32(p mod 4)]``. Words 198 to 255 are not
used.

9.3 Memory access during traffic
--------------------------------

A register access to a weight or detector memory takes the first port cycle
that the engine does not use, so it never disturbs the data path. A PRB's
accumulator holds its new value at most 64 cycles after the ``ce`` cycle of the
PRB's last subcarrier. A weight
write that meets a ramp in progress may be seen by that symbol from any sample
on, and a detector read that meets an accumulation of the same word returns
the value before or after it; both outcomes are allowed and the order is free.
The register port is not meant to change weights while their ramp is in use.
