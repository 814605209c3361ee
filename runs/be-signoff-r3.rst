First whole sign-off (be-r3)
============================

``signoff run signoff/hiu.toml --out build/signoff/hiu`` ran on the be-r3 layout, the first one that routed clean,
in 63 minutes. The timing and layout checks that the back end answers for passed, apart from IR drop and the port
buffers::

    PASS  slack        36 of 36 items passed, 927 s
    PASS  routing      5 of 5 items passed, 1745 s
    PASS  drc          3 of 3 items passed, 1893 s
    PASS  lvs          7 of 7 items passed, 633 s
    PASS  clocks       16 of 16 items passed, 3749 s
    FAIL  electrical   12 of 13 items passed, 792 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_clk, scan_in[0], ...
    FAIL  ir           0 of 2 items passed, 2222 s
            fail drop/VDD: 10.126 % (at most 3), 63.8 mV at u_tracker.g_bank[3].u_ram.u_macro (52.942, 87.84)
            fail drop/VSS: 12.39 % (at most 3), 78.1 mV at u_tracker.g_bank[1].u_ram.u_macro (33.826, 87.456)
    figures: setup_slack_ns=0.042659 hold_slack_ns=0.005683 power_mw=151.57 cell_area_um2=9374.6

The worst hold path was a write-buffer data pin at FF (+5.7 ps). Its macro clock buffer drives 25 fF and took 55 ps
there, so the macro clock arrived 15 ps after the launching flop instead of ahead of it, as it did on estimated
wires at SS.

``make measure`` on the same layout, with sign-off's extraction:

=========  =========  ==============  =========  ==============
Corner     core skew  core insertion  mem skew   mem insertion
=========  =========  ==============  =========  ==============
SS         51.1 ps    312.8 ps        33.1 ps    217.1 ps
TT         36.4 ps    235.0 ps        26.2 ps    162.7 ps
FF         30.6 ps    191.8 ps        22.5 ps    132.7 ps
=========  =========  ==============  =========  ==============

Hold cells took 4.30% of cell area and SLVT 0.84% of instances. The keep-out check failed on 76 via cells of the
M6-M7 level (signal and grid vias), which the script counts as cells; it found no cell and no metal below M6.

Causes and fixes
----------------

The port buffering of the flow skips inputs under case analysis, which left scan_clk and scan_in bare.
``flow/port_buffers.tcl`` now buffers them before placement repair (be-r5 on).

The IR drop is spread over the whole block (27.8 mV on average, and over 20 mV even beside the feed points), and
the upper grid carries the current: up to 19.5 mA in one M8 segment and 8.6 mA in M7, against 0.75 mA on M4. At
SS the block takes 152 mW on 0.024 mm2, 65 mW of it in the thirteen macros, and nine single points a rail on the
M8 straps feed it. The feed now takes each bump as five points across its 16 um pad. The grid itself (M7 straps of
0.544 um every 10.8 um, M8 of 1.6 um every 21.6 um per rail) was not changed and is the likely next fix.

The other failures (bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, sdc) belong to the RTL,
the testbench and the configuration's lists, and record needed a run with ``--record``.
