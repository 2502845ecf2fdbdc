.. ====================================================================
.. mutants.rst   Mutant check of the bench and its survivors
.. ====================================================================

============================
Mutant check and survivors
============================

1 Run
=====

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic from the RTL as Yosys reads it, and runs the nine bench
runs on each. Its first pass on the restructured bench stopped before
any mutant, because with no mutant on the workload run failed: the
compensator's ramp record was one vector written at variable slices by
three processes, which that reading turns into three drivers. The
record was split into one register per stream (RTL commit c8dd8a6),
after which the check passed its bars with the survivors below.

2 Survivors
===========

The five survivors of that pass are given in the table below, with
what was done about each.

======  ========  ==================================================  ==============
Number  Draw      Change                                              Outcome
======  ========  ==================================================  ==============
25      all       centre-tap Booth digit 0 of lane 0 inverted         caught by a new test
26      all       a stream's ingress ``active`` never cleared         equivalent
28      all       ring base bit 1 stuck at 1 in ``base - 224``        equivalent
98      control   launch sample loaded on every enabled edge          equivalent
100     control   register access fields loaded outside idle          equivalent
======  ========  ==================================================  ==============

Mutant 25 needs a centre-tap coefficient whose two lowest bits differ.
Every coefficient set that the runs loaded had 00 or 11 there. The
compensator run now loads the random set with every ramp code, long
and short prefixes and NPRB 24, and a lane 0 ce_q sample then differs
by one LSB.

The other four change no port value under any input that the RXW
Interface Specification allows, for the reasons below. The check's
proof did not settle them within its time, so they stay survivors.

* 26: extra samples of the stream are written into its ring after the
  symbol's last one, and its next symbol writes those words again
  before any read. The nearest overwrite of a word that is still to be
  issued comes about 2,700 cycles after that word is read. A false
  window end after 8,064 extra samples meets idle read logic.
* 28: ring bases are multiples of 32 words, so bit 1 is 0. The mutant
  moves every base from the third symbol on by 2 words, for writes and
  reads alike, and only shrinks the spare gap ahead of the symbol being
  issued from 224 to 222 words, against about 3,100 cycles of margin at
  legal rates.
* 98: the issue stage reads the launch sample only in the cycle after
  the release that loads it. The check proved the same mutant of the
  other lane (104) equivalent.
* 100: the access fields reload from request fields that change only
  with a new rising edge of csr_req, by which time the core side is
  idle. A register-port reset followed by a new request while the core
  side still waits on a memory port would need a wait of about 130 core
  cycles, and the memories give register accesses a free cycle far
  sooner.

3 Result
========

The check then gave the figures in the table below (bars 26 of 30 and
14 of 20).

======================  ============  ============
Draw                    First pass    With test
======================  ============  ============
all                     27 of 30      28 of 30
control                 18 of 20      18 of 20
======================  ============  ============

Two mutants of the first draw (11 and 15) were set aside by the
check's own rule, since they change only a clock gate's test pin or
one RAM address bit at every access. The bench's nine runs took 32.6 s
on the RTL.
