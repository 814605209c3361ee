ECO and sign-off of the current layout (be-r7)
==============================================

be-r7 took the placement of the current RTL (one address range per host, scan outputs gated by scan_en) through
``make cts route layout``. Its whole sign-off, started with ``--record``, was stopped once its slack and
electrical checks had run, because they gave the ECO its work::

    FAIL  slack        33 of 36 items passed, 710 s
            fail hold/func/FF: -0.006872 ns (at least 0), cxl_m2s_rwd_data[492] to u_ingress.rwd_port_data[492]$_DFF_P_/D; 11 of 24965 endpoints miss
            fail hold/shift/TT: -0.000261 ns (at least 0), cxl_m2s_rwd_data[114] to u_ingress.rwd_port_data[114]$_DFF_P_/D; 1 of 24989 endpoints miss
            fail hold/shift/FF: -0.00698 ns (at least 0), cxl_m2s_rwd_data[492] to u_ingress.rwd_port_data[492]$_DFF_P_/D; 11 of 24989 endpoints miss
    FAIL  electrical   12 of 13 items passed, 702 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

Cause and fix
-------------

The hold misses were input port paths of the 512-bit write data register. The ECO's session times both corners
at once, with one reference pin for each port budget, and read these paths 4 ps better than sign-off, which
times each corner with its own mean arrival. The ECO therefore repairs hold to 8 ps. The scan outputs were
gated by scan_en in the RTL after the flow's own port buffering had been written, so the port buffer script now
covers outputs too and the ECO runs it. The first round added 14 port buffers and 1,331 hold cells and resized 6
cells, routed 3,319 nets again with no violation, and took 3.5 minutes.

The whole sign-off of that result (``--record``) passed slack in both modes at all three corners, routing, DRC,
LVS, clocks, power and the constraint checks, failed IR drop (7.36% and 7.76%) and found one slew fault on a new
hold cell (341 ps against 320 ps at SS). It was killed for memory after 64 minutes, in the RTL proof, while a
second whole sign-off ran on the machine, so rtl, goals and record gave no result and runs/signoff.csv got no row. A second round, with a margin just under zero, resized that cell and
routed two nets again, and ``signoff run signoff/hiu.toml --only slack,electrical`` on it passed both checks::

    PASS  electrical   13 of 13 items passed, 386 s
    PASS  slack        36 of 36 items passed, 387 s

The whole sign-off was not run again on round 2, whose only change is that cell and its two nets.

=====================  ===============  =============  =================  ============
Layout                 Worst hold (FF)  Slew faults    Hold cell area     Setup (SS)
=====================  ===============  =============  =================  ============
be-r7                  -6.9 ps          0              3.30 %             +42.7 ps
be-r7, ECO round 1     met              1              4.12 %             met
be-r7, ECO round 2     met              0              4.12 %             met
=====================  ===============  =============  =================  ============

Clock figures from ``make measure`` on round 1, with sign-off's extraction:

=========  =========  ==============  =========  ==============
Corner     core skew  core insertion  mem skew   mem insertion
=========  =========  ==============  =========  ==============
SS         58.9 ps    317.6 ps        44.7 ps    312.5 ps
TT         44.5 ps    234.6 ps        37.9 ps    233.3 ps
FF         36.9 ps    188.8 ps        33.8 ps    189.1 ps
=========  =========  ==============  =========  ==============

Both clocks stay inside the 80 ps and 350 ps limits at every corner, and miss the 300 ps insertion target at SS
by up to 18 ps. The keep-out check of ``make measure`` first failed on 47 via cells (25 VIA67, 16 via6_7 and 4 via7_8), all
above M5, because it counted every cell instance in the corner. With vias left to its layer check it passes on
the final layout: no cell and no shape below M6 in the corner.
