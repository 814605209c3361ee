Whole sign-off from a clean checkout (so-1)
===========================================

``make signoff`` ran in a fresh clone of commit 4676658 with an empty build folder and eight threads. It rebuilt
synthesis, the flow through global placement, the clock tree, routing, the final layout, the sign-off timing, one
ECO round and the whole sign-off, which ended::

    PASS  slack        36 of 36 items passed, 457 s
    PASS  routing      5 of 5 items passed, 819 s
    PASS  drc          3 of 3 items passed, 1051 s
    PASS  lvs          7 of 7 items passed, 409 s
    PASS  clocks       16 of 16 items passed, 2486 s
    FAIL  crossings    6 of 7 items passed, 298 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry: memory_isolated_mem[7] (clk_mem) to ...
    FAIL  ir           0 of 2 items passed, 1444 s
            fail drop/VDD: 10.109 % (at most 3), 63.7 mV at u_tracker.g_bank[2].u_ram.u_macro (52.51, 53.664)
            fail drop/VSS: 11.38 % (at most 3), 71.7 mV at u_tracker.g_bank[1].u_ram.u_macro (33.394, 86.88)
    SIGNOFF FAIL hiu (not signed off): 25 passed; failed: crossings, ir, record

The rebuild took 7 minutes from the RTL to GDS, 10 minutes for the sign-off timing and ECO, and 42 minutes for
the whole sign-off. Every other check passed, among them bench, coverage, mutants, gate simulation, equivalence,
the RTL match, structure, placement, grid, power and sdc.

Causes and fixes
----------------

The crossings that failed are the ones that the RTL fix of c68ed3a created: the memory side's isolation view is
now registered in clk_mem before its synchronizer, so the configuration had to name that register. Commit
33247fb lists it and the memory error flags, and ``signoff run --only crossings`` on the same layout then passed.

The clone was taken before the feed points moved to five a bump (231cd33), so IR drop was judged with one point a
bump. The power check shows why the macros dominate: each ``fakeregfile_128x64`` draws about 5 mW by its own
Liberty file at the workload's activity, and the limits' 5 mW a macro is added on top, so the thirteen macros take
131.9 of the 148.1 mW. The record check needs a run with ``--record``, which CI cannot make.

Figures
-------

=====================================  ============================
Figure                                 so-1
=====================================  ============================
Worst setup (SS, both modes)           +37.6 ps
Worst hold (FF, both modes)            +11.2 ps
Clock latency, skew (sign-off)         316 ps, 54 ps
Placed cells, cell area                62,595, 9,157.8 um2
Utilization of the final layout        58.1%
Router violations, DRC markers         0, 0
Power at SS                            148.1 mW (macros 131.9 mW)
IR drop VDD, VSS                       10.11%, 11.38%
=====================================  ============================

``make measure`` on the same layout passed every own measurement: clk_core skew 33.7, 27.4 and 26.4 ps and
insertion 333.8, 248.9 and 201.6 ps at SS, TT and FF; clk_mem skew 64.6, 54.8 and 48.3 ps and insertion 329.3,
248.0 and 202.2 ps; hold cells 4.39% of standard-cell area; SLVT on 0.45% of instances; the keep-out clear.
``make dft-checks`` passed (47 passed, 0 failed).
