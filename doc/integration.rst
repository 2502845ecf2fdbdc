.. ====================================================================
.. integration.rst   Notes for integrating rxw into the chip
.. ====================================================================

=======================
RXW Integration Notes
=======================

1 Placement in the chip
=======================

RXW is one hard block, instantiated once per chip. Its pins are placed by
function on the four edges, as the table below gives. The pin order that the
layout uses is written by the flow with the hand-off views and is the
reference for the chip's routing.

=====  ==========================================================
Edge   Pins
=====  ==========================================================
South  front-end samples (``fe_``)
East   FFT issue and return (``fi_``, ``fr_``)
North  subcarriers to channel estimation (``ce_``)
West   register port, clocks, resets and scan
=====  ==========================================================

Signals use M1 to M7 inside the block. M8 and M9 are left to the chip grid,
which is drawn over the block at the chip's pitch and joins the block's M7
straps.

2 Clocks and resets
===================

``core_clk`` (1.47456 GHz) and ``reg_clk`` (100 MHz) are asynchronous. The
port budgets of the specification count from the mean clock arrival at the
port registers inside the block, so the chip's timing must use the block's
Liberty views, which carry that latency.

The FFT must be reset together with the block. Symbols that are inside the
FFT when the core reset asserts return to an empty ramp record and are dropped,
with each drop counted in ``DROPS``. Each reset must be held low for at least
80 ns with both clocks running. The front end and the FFT may start new
symbols 6 ``core_clk`` cycles after ``core_rst_n`` rises.

3 Start-up
==========

After a core reset the registers hold their reset values and every stream uses
ramp code 0 (rectangular). The weight memories are not reset. Software loads
the 120 weight words of each ramp, normally through the broadcast window that
writes both lanes, before it selects a ramp other than 0, either as a fixed
code in ``RAMP_CFG`` or by letting the detector decide. The detector starts
accumulating at the first long-prefix symbol that returns.

4 Exponent fields
=================

``fi_exp`` and ``fr_exp`` carry the per-symbol block exponent, 4 bits per
lane, and are wired the same way for both revisions. The two databases share
the outline and pins, so either revision drops into the same chip routing. In
the base revision ``fi_exp`` is driven to 0 and ``fr_exp`` is not read.

In the final revision every symbol leaves for the FFT shifted right by its
exponent (0 to 5), which is given on ``fi_exp`` with every sample. The FFT must
hand an exponent back on ``fr_exp`` with ``fr_start`` of each returned symbol,
and the block scales the symbol's subcarriers by that power of two, with
saturation, before they leave on ``ce``. To restore the scale at the antenna
the FFT returns the exponent that it received, increased by any right shift of
its own. The exponent rules and the reason for their reference point are given
in the RXW Interface Specification (sections 4.5, 4.6 and 6.4).

Software tells the revisions apart by the revision field of the ``ID``
register (RXW Interface Specification, section 9.2). The final revision
awaits the fixed-point review of the FFT's owner, and the base revision is the
fallback.

5 Test
======

In functional operation ``scan_en`` and ``test_mode`` are 0. For scan shift
both clocks run at 100 MHz with ``scan_en`` at 1, and ``test_mode`` at 1 holds
the reset synchronizers transparent. There are 16 chains, the last for the
``reg_clk`` flip-flops. The scan flip-flop has only an inverting output, so
each chain inverts an odd or even number of times; the chain lengths and
polarities are written with the hand-off views.
