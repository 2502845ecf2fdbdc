.. ====================================================================
.. interface_text.rst   Corrections to the interface specification text
.. ====================================================================

====================================
Interface specification corrections
====================================

1 Cause
=======

A reading of the RXW Interface Specification against both revisions found
two statements that were false and ten places that did not settle an
outcome. In every case the RTL meets the requirements, so only the text of
the specification, the integration notes (section 4) and design review item
R9 changed. The RTL, constraints, flow, bench and layouts are those of
release 1.1, and no sign-off was run for this change.

The first false statement gave the symbol that a detector decision reaches
as the second after the slot. By sections 3.1, 4.3 and 5.1, at ``NPRB`` 264
and full rate, this cannot happen. The slot's last symbol leaves ``y[4095]``
6 + 3 x 4095 = 12,291 cycles after its sample ``E``, its 3,168 subcarriers
take at least 3,168 cycles more, and the next symbol but one has its
``fe_start`` 3 + 3 x 4,384 = 13,155 cycles after ``E``. That figure holds for
a ramp of 128 samples, and a shorter ramp adds at most 384 cycles. The symbol
after that starts about 26,300 cycles after ``E``. The decision reaches it when the FFT
starts its return within about 10,000 cycles of ``y[4095]``, with the
1,000-cycle decision bound taken in full.

The second false statement gave the reason for resetting the FFT with the
block: that symbols inside it at a core reset return to an empty record. A
symbol that returns after a symbol issued after the reset finds that
symbol's entry and takes it, so the old symbol leaves on ``ce`` with the new
symbol's ramp and the new symbol is dropped.

2 Figures checked
=================

The timing figures that the text now gives were read from the RTL and then
measured. A monitor was bound into the bench of both revisions, whose ten
and eleven bench runs all passed with it in place. The detector's
blocked-pick harness was run as a bounded model check with an assertion on
the age of a pending accumulation. Neither is part of the repository, since
the change is to documents only, so their figures cannot be rebuilt from it.
The monitor and the model check give the lines below (final revision where
the two differ in count).

.. code-block:: text

    PROBE top drops ok 6 bad 0 overflows ok 0 bad 0                 (scaling)
    PROBE top drops ok 4 bad 0 overflows ok 1 bad 0                 (protocol)
    ... events 9030 writes 9030 overwritten 0 worst_event_to_write_due 7
    PROBE early ack at edge 4 after core_rst_n fell
    PROBE ack at edge 11 after core_rst_n rose, request pending at the rise
    issue: ready latency 6 and 6 cycles, 7 starts waited for a free phase, ...
    [age] engine_0 (abc bmc3) returned PASS                         (age limit 8, 200 steps)
    [age2] failed assertion ... step 34                             (age limit 2)

The results are listed in the table below. A level that the monitor saw at
a ``reg_clk`` edge was set at the edge before, and the figures are given
after that correction.

==========================  =======  ===============================  ==========================================
Figure                      Section  Text                             Measured or read
==========================  =======  ===============================  ==========================================
``y[0]`` ready              4.3      6 cycles after cycle 0           6 in every run, start at most 8
Drop counted                9.2      3 cycles after ``fr_start``      3 for all 19 and 25 drops
Overflow counted            9.2      2 cycles after ``fi_start``      2 for the one overflow, and RTL read
Accumulator holds new PRB   9.3      at most 64 cycles after ``ce``   13 in the bench, 15 in the model check
Early acknowledge           8.1      up to the third edge             at most the third edge (26 cases)
Pending request at release  8.1      within 16 ``reg_clk`` cycles     3 to 10 edges after the rise (15 cases)
``NPRB``, ``SLOT_LEN``      9.2      bits kept, 0 as 1, clamp         RTL read
==========================  =======  ===============================  ==========================================

The accumulator figure adds the pipeline from the ``ce`` cycle to the
accumulation's memory write, 6 cycles, to the wait from the PRB's event to
the write. That wait was at most 7 cycles in the bench, with three streams
per lane, and at most 9 cycles within the model check's 200 steps, which
hold one stream, a lowered ``NPRB`` and the blocked pick. The limit of 64
cycles is not proven for every input. The model check failed at an age limit
of 2, as it must, so its assertion acts.

3 Not checked
=============

The decision case of section 7.3 was not simulated here. Its text rests on
the arithmetic above. The rules for the tail's wait (6.3), the reading of
``MARGIN`` and ``THRESH_i`` (7.3), a rise of ``NPRB`` within a slot (7.2),
a push and pop in the same cycle (4.4) and a stopped ``reg_clk`` (9.1) were
read from the RTL and not measured. The monitor's figures are equal in the
two revisions except for the count of drops, since the final revision's
scaling run adds six.
