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

``fi_exp`` and ``fr_exp`` are reserved for the per-symbol block scaling of the
final revision. In this revision ``fi_exp`` is driven to 0 and ``fr_exp`` is
not read.

5 Test
======

In functional operation ``scan_en`` and ``test_mode`` are 0. For scan shift
both clocks run at 100 MHz with ``scan_en`` at 1, and ``test_mode`` at 1 holds
the reset synchronizers transparent. There are 16 chains, the last for the
``reg_clk`` flip-flops. The scan flip-flop has only an inverting output, so
each chain inverts an odd or even number of times; the chain lengths and
polarities are written with the hand-off views.
