.. ====================================================================
.. route_first.rst   First detailed route of the base netlist
.. ====================================================================

===============================
First route of the base netlist
===============================

1 Run
=====

The placed base netlist of the placement record was taken on through
the clock tree, global and detailed routing and the finishing step, in
the outline and macro arrangement of the floorplan trials. This run is
outside continuous integration, which stops at placement for now.

2 Faults met on the way
=======================

Two faults stopped the first attempts, as listed in the table below.

=========================================  =========================================================
Fault                                      Fix
=========================================  =========================================================
no access point for 4,272 macro pins       each macro moves by less than one M4 pitch until its M4
                                           pins lie on the M4 tracks
M4 spacing between the backs of macros     backs of neighbouring macros stand 0.1 um apart, and the
that stood 20 nm apart, and between the    weight macros keep two rows clear of the macro rows
weight and detector macros
no SLVT filler cells named                 the filler list names those of both Vt
=========================================  =========================================================

3 Results
=========

The figures of the routed design are given in the table below. The
flow's own report times both corners in one session from extracted
wires; sign-off times each corner in a session of its own.

==================================  ================================
Item                                Value
==================================  ================================
router violations                   0
hold buffers (tree, routing)        5,921 and 2,970
standard-cell area after routing    15,779 um2 (89.8% of the rows)
setup WNS, flow report              -1.8 ps
hold WNS, flow report               -49.0 ps
setup WNS, sign-off (func, SS)      -0.6 ps
hold WNS, sign-off                  +5.8 ps
==================================  ================================

A sign-off run of the layout and timing groups on this layout gave
these lines::

    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    fail setup/func/SS: -0.000612 ns (at least 0), fr_i[7] to
         g_lane[0].u_compensator.in_sample[23]$_DFF_P_/D; 1 of 41978 endpoints miss
    fail port_buffers: 41 ports meet logic with no buffer or pad between:
         core_rst_n, csr_wdata[10], ...
    error run: the workload test=smoke fails on the final netlist

Placement, macros, grid, routing, antenna, parasitics, corners and
clocks had nothing failing. Power and IR drop could not run, because
the workload run of the testbench does not exist yet.

4 Diagnosis
===========

The flow's hold figure of -49 ps at the fe inputs is an artefact of
timing both corners in one session, which mixes their clock latencies,
and sign-off finds hold met. The same mixing made hold repair put four
buffers on fr_i[7], whose register clocks 44 ps before the reference
register of the port budgets, and these cost the last 0.6 ps of setup.
Hold repair on port paths must be judged one corner at a time.

The 41 ports without a buffer are inputs that reach logic directly.
The placement step now buffers every port.

5 After the fix
===============

The layout was rebuilt with a buffer on every port and signed off again
in the electrical and slack checks. The figures before and after are
given in the table below.

==================================  ============  ============
Item                                Before        After
==================================  ============  ============
ports without a buffer              41            0
setup WNS, sign-off                 -0.6 ps       +5.1 ps
hold WNS, sign-off                  +5.8 ps       +4.9 ps
hold buffers (tree, routing)        5,921, 2,970  7,384, 1,704
router violations                   0             0
standard-cell area after routing    15,779 um2    15,670 um2
==================================  ============  ============

Both checks then passed in every mode and corner::

    figures: period_ns=0.67817 setup_slack_ns=0.005127 hold_slack_ns=0.004948

The rows are about 89% full after routing, mostly by hold buffers,
against the 10% of spare room that the final revision needs in the
centre band.

6 Grid vias
===========

The decks on the GDS of that layout passed LVS and failed DRC on one
rule that stock blocks do not break::

    fail rule/V1.S.3: 184 of 'Min. corner-to-corner spacing between two V1
         instances, both without a 5 nm M2 end-cap : 30nm' at (77.12, 111.53) ...

The markers sat where the M5 straps met the M1 rails, whose via stacks
started from the bare rail. The rails are now doubled on M2, and the
stacks start there. The figures before and after are given in the table
below (DRC on 149 of the 744 windows of the die).

==================================  ============  ============
Item                                Before        After
==================================  ============  ============
V1.S.3 markers                      184           0
router violations                   0             0
setup WNS, sign-off                 +5.1 ps       -5.2 ps
setup TNS, sign-off                 0 ps          -56 ps
hold WNS, sign-off                  +4.9 ps       +1.0 ps
==================================  ============  ============

With the M2 rails the routes moved, and 17 fr input registers now miss
setup by up to 5.2 ps. They clock 46 ps before the reference register
of the port budgets and carry up to six hold buffers each, which is the
fault of section 4 again. The tree must hold the port registers to the
mean arrival before hold repair runs on their inputs.

7 Not checked
=============

The logic checks on the routed netlist, power and IR drop were not
run. Figures on macro paths rest on the
typical-only SRAM Liberty with a 10% derate and are estimates.
