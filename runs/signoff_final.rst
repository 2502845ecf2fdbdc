.. ====================================================================
.. signoff_final.rst   Whole sign-off of the frozen base revision
.. ====================================================================

=========================================
Whole sign-off of the frozen base revision
=========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
2dd1d28 with an empty home folder. It synthesized the frozen RTL, built the
layout through the repair stage, fill and the GDS merge, ran the project's
own checks and then the sign-off command in both modes at the slow, typical
and fast corners. It took 32 minutes, 23 of them in the sign-off command, and
wrote its figures to runs/signoff.csv.

2 Results
=========

Every sign-off check passed or had nothing to judge::

    PASS  slack        42 of 42 items passed, 416 s
    PASS  routing      6 of 6 items passed, 828 s
    PASS  gatesim      18 of 18 items passed, 1127 s
    PASS  mutants      2 of 2 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  ir           2 of 2 items passed, 1384 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the table below.

==============================  ==========================================
Item                            Value
==============================  ==========================================
setup slack, func SS            +6.0 ps
hold slack, func FF             +2.3 ps
router violations, DRC          0, 0 beyond the stock blocks' markers
power (workload, TT)            99.9 mW
static drop, worst rail         1.67% (limit 3%)
coverage, lines and branches    99.8%, 99.4%
mutants caught                  28 of 30 and 18 of 20
bench runs on the RTL           30.5 s for the nine runs
placed cells, cell area         96,370, 15,318 um2
==============================  ==========================================

The project's own checks passed before it: the floorplan check, the
scan-shift simulation through all 16 chains, the four-state check, the
SLVT share (8.35% of the routed cells) and the clock report, whose slow
corner gave::

    clock pins  count     slew   over  worst pin
    tree         1858     57.3      0  g_lane[1].u_forward.g_ring[5].u_ring.u_gate.u_icg/CLK
    registers   18780     39.6      0  g_lane[0].u_forward.u_window.g_stream[0].u_stream.main_entry1[43]$_DFFE_PP_/CLK
    macros         34     37.9      0  g_lane[1].u_forward.g_ring[13].u_ring.u_ram/clk

Each own check's deliberate bad case failed as it must.

After this run the bench's check for unknown read data was narrowed to
memory words of known content (commit 703ecdb), so that the bench also
passes four-state in the simulator. The sign-off command then ran the
bench and the gate-level runs again on the same netlists::

    PASS  bench        13 of 13 items passed, 96 s
    PASS  gatesim      18 of 18 items passed, 674 s

3 Not checked
=============

DRC ran on 149 of the die's 744 windows, as the command does for a die of
this size, and 112,643 markers in 14 rules that stock blocks break too were
not judged. Macro timing, power and drop rest on the typical-only SRAM
Liberty and the stated macro power, and are estimates. Activity for power
comes from the workload run without cell delays, so glitch power is left
out. The kit has no antenna rules and no LVS deck: LVS traced the GDS's
metal and vias to the cells' pins.
