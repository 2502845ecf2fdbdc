.. ====================================================================
.. bench_time.rst   Run time of the bench in both revisions
.. ====================================================================

===============
Bench run time
===============

1 Cause
=======

The sign-off bench check adds the simulator times of all runs into
``rtl_simulation_s``, whose budget in design.json is 40 s. On the sources
of commit d74fd5f it gave 47.2 s for the base and 54.4 s for the final
revision (run bench_time_before), with the note::

    note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow

A run's time follows its core clock cycles, 4.08 million in the base and
4.48 million in the final. A profile of the compiled model put more than four
fifths of each cycle in the RTL and the simulator's scheduler, busy or
idle, so the cycles themselves had to go. Most of them were waits. Every
phase of a run started its first symbol only once the phase before had
drained, had been read back and had its registers written. Each boundary
thus cost the FFT latency of the phase before (12,300 cycles), its returns,
the decision margin and all its register reads, ahead of the new phase's
own reception of about 13,150 cycles per symbol, since a stream sends one
sample in three cycles. The first symbols of every run also waited for 120
weight writes, and the register master left the port idle for one
``reg_clk`` cycle between back-to-back transfers, 11 cycles a transfer in
all.

2 Fix
=====

The bench was changed as listed in the table below. No RTL changed.

=================================  ================================================
Change                             Where
=================================  ================================================
overlapped phases                  detector, compensator, core_reset and (final)
                                   scaling: the new programs start while the phase
                                   before still issues and returns, and their returns
                                   are gated until it has drained, been read and the
                                   new registers are written
overlapped scripted phases         detector_corners: each phase starts 1,500 cycles
                                   after the one before has sent its last symbol, and
                                   the three NPRB falls (two streams each) send theirs
                                   together. Each symbol holds its return until its
                                   own script.
ranked register requests           writes and reads that a run places in time, then
                                   the ramp writes of stream programs, then the rest
back-to-back register transfers    csr_req rises again in the cycle in which csr_ack
                                   was seen low, 10 ``reg_clk`` cycles a transfer
weights behind the first symbols   the first programs start once the weight writes
                                   left fit ahead of the first issue
decision margin after a drain      DECISION_BOUND + 40 cycles instead of 1,200
longest slot                       33 symbols per stream instead of 40
rewrites in reset_min              SLOT_LEN and THRESH_4 are written again only after
                                   a core reset
unread record array                the return model wrote it and never read it, and
                                   the simulator cleared it every cycle
=================================  ================================================

A phase started behind is placed by a bound on the drain of the phase
before, so that the register work after the drain ends ahead of the new
phase's earliest return. The gate then holds no return, and every phase
runs as it would alone. The bench checks this. A return that had to wait
at the gate fails the run, and so does a ramp record overflow while two
phases overlap. detector_corners fails if any record overflowed or any
return lacked one, and every run fails if a symbol starts its issue before
the last weight write. Where the new symbols take their ramps from the
detector (the second phase of the detector run), the start also waits
until the decisions of the phase before are final. The memory traffic of
the detector run's fifth and sixth phases, and of the two bursts of
detector_corners, now runs through both phases in one process.

The register master now changes ``csr_write``, ``csr_addr`` and
``csr_wdata`` to random values as it lowers ``csr_req``, so the port sees
them idle for the 4 to 5 cycles in which ``csr_ack`` falls, where it saw
them for one cycle before. The handshake of the RXW Interface
Specification (section 9.1) allows both.

The longest slot keeps its 32 symbols at full scale. One symbol of the
next slot shows that the accumulation starts afresh, where 8 repeated it.

The registers run now also checks the two fields of the ``ID`` low byte
(section 9.2 of the specification), each with its own message, beside the
whole-value check of every ``ID`` read. Run on an RTL copy with the metal
revision tied to 1 and the revision set to 3, which is not part of the
project, it reported::

    ID metal revision reads 1, must be 0
    ID revision reads 3, must be 1

The final revision's revision number (2) is in its bench patch.

3 Results
=========

The sign-off bench check gave the times in the table below (runs
bench_time_before and bench_time_after, on the sources of commit d74fd5f,
the latter with the bench of commit e6a582f, and with the coverage check
beside them). The machine was shared with a
load of 10 to 18 on its 15 cores, and the seconds of one run vary by
about a fifth from one measurement to the next. Three earlier rounds,
with the bench short of its last changes, gave the final revision 51.1,
55.3 and 47.1 s before and 34.1, 41.4 and 37.8 s after.

==================  =============  =============  =============  =============
Run                 Base before    Base after     Final before   Final after
==================  =============  =============  =============  =============
workload            1.42 s         1.15 s         1.63 s         1.56 s
ramps               1.78 s         1.79 s         1.75 s         1.78 s
compensator         5.22 s         2.72 s         5.05 s         2.91 s
detector            13.73 s        9.89 s         15.57 s        10.42 s
detector_corners    13.76 s        9.01 s         14.53 s        8.92 s
registers           4.68 s         3.73 s         4.71 s         4.17 s
core_reset          2.35 s         2.02 s         2.40 s         2.00 s
reg_reset           0.85 s         0.68 s         0.91 s         0.72 s
reset_min           2.95 s         2.01 s         2.96 s         2.54 s
protocol            1.91 s         1.64 s         1.90 s         1.68 s
scaling             no run         no run         4.87 s         3.66 s
all runs            47.2 s         34.1 s         54.4 s         40.1 s
==================  =============  =============  =============  =============

The simulated cycles, which do not depend on the load, are given in the
table below. Both revisions take 23 % fewer.

==================  =============  =============  =============  =============
Run                 Base before    Base after     Final before   Final after
==================  =============  =============  =============  =============
workload            115,155        105,098        115,155        105,098
ramps               146,418        135,002        146,418        135,002
compensator         398,099        256,816        398,188        256,816
detector            1,048,999      828,364        1,048,999      828,364
detector_corners    1,156,742      736,108        1,156,742      736,108
registers           466,005        420,503        466,005        420,651
core_reset          221,344        184,603        221,344        184,603
reg_reset           80,075         69,795         80,075         69,795
reset_min           276,934        242,612        276,934        242,612
protocol            165,975        153,202        165,946        153,173
scaling             no run         no run         400,931        325,901
all runs            4,075,746      3,132,103      4,476,737      3,458,123
==================  =============  =============  =============  =============

Coverage of the bench runs did not change, as the table below shows.

==================  ==================  ==================
Revision            Lines               Branches
==================  ==================  ==================
base, before        1,156 of 1,156      652 of 655
base, after         1,156 of 1,156      652 of 655
final, before       1,189 of 1,189      676 of 679
final, after        1,189 of 1,189      676 of 679
==================  ==================  ==================

The three branches left are the same before and after:
``rxw_compensator.v`` line 100 (117 in the final) and ``rxw_detector.v``
lines 633 and 698.

4 Checked and not checked
=========================

Every run passed in both revisions in the sign-off bench check, with the
bench's seeds 1, 2 and 3, in ``tb/run.sh`` and four-state in the simulator
(``make bench-sim`` for the base, the same runs by hand for the final). The
outcome lines of every run are the same as before, among them the 30 slot
outcomes of detector_corners and its count of 143 required and 55
optional decisions. Each new overlap check was seen to fail once, on a
copy of the bench that broke it: a start placed too early
(``a return of stream 0 waited 10776 cycles for the phase before``), an
overflow count raised during an overlap, a burst whose script was held
back 20,000 cycles (``lane 0 counted 3 record overflows and 3 drops``) and
a run that did not wait for the weights.

Counts that show how much background traffic a run made changed, because
overlapped phases take less time. In the base's detector_corners the reads
judged against the model went from 1,069 to 1,007. In the registers run
the memory accesses during traffic fell from 343 to 319, since the weight
writes now share that time. Tails of ``ce`` in another stream's slot,
which no run places on purpose, went from 2 to 0 in reg_reset. The ramps
run now has 19 RAMP_CFG writes in flight in the last 400 cycles before a
window end, where it had 16, and covers 400 of those 400 offsets, where it
covered 363. Values drawn from the bench's generator fall on other cycles,
so the random stimulus differs from before.

Gate-level simulation, the mutant check and the rest of the sign-off were
not run. A change of return timing, as a mutant may make, can now also
fail one of the bench's own overlap checks.
