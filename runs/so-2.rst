Whole sign-off of the final grid (so-2)
=======================================

so-2 is the layout of record. It was built in a clean clone of commit 4676658 with the power grid of f011d4e and the
sign-off configuration of 33247fb, which together equal the design as committed at f011d4e. ``make place cts route
layout`` ran with six threads, then the sign-off timing, one ECO round and the whole sign-off with ``--record``
with eight.

The sign-off timing before the ECO missed one hold path::

    FAIL  slack        35 of 36 items passed, 522 s
            fail hold/shift/FF: -0.008577 ns (at least 0), rst_core_n to u_core_reset_mem_sync.sync_meta$_DFF_P_/D

The ECO inserted 1,321 hold cells with its 8 ps margin and routed the changed nets again. The whole sign-off then
ended::

    PASS  slack        36 of 36 items passed, 739 s
    PASS  routing      5 of 5 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 1342 s
    PASS  clocks       16 of 16 items passed, 2996 s
    FAIL  crossings    7 of 9 items passed, 393 s
            fail pending/unlisted/*: nothing fails under the pending row hiu:crossings:unlisted/*: remove the row
    ...
    SIGNOFF FAIL hiu (not signed off): 25 passed; failed: crossings; open: ir; not applicable: lock, frozen, ...

The crossing check failed only because the pending list of the clone still held the two crossing rows that the
configuration of 33247fb had made unnecessary. They were removed, and ``signoff run --only crossings`` on the
same layout then gave ``PASS  crossings    7 of 7 items passed``. IR drop is open at 5.69% on VDD and 6.23% on VSS (see ``ir-grid.rst``).

``make measure`` on the same layout:

=========  ====================  ====================
Corner     clk_core skew, ins.   clk_mem skew, ins.
=========  ====================  ====================
SS         53.1 ps, 353.1 ps     58.8 ps, 327.9 ps
TT         45.9 ps, 266.2 ps     51.7 ps, 247.4 ps
FF         43.8 ps, 217.8 ps     47.0 ps, 202.4 ps
=========  ====================  ====================

Hold cells take 4.53% of standard-cell area, SLVT 0.40% of instances, and the keep-out is clear. The clk_core
insertion at SS misses its 350 ps limit by 3.1 ps. It was 333.8 ps in so-1, whose grid had a fifth of the M5
straps over the macros, and the core tree's M5 wires cross those columns. Narrower macro straps over the core
tree's trunk, or a trunk on M6, are the next fix. The item stays in ``signoff/pending``.

==============================  =============  =============
Figure                          so-1           so-2
==============================  =============  =============
Worst setup (SS)                +37.6 ps       +20.7 ps
Worst hold (FF)                 +11.2 ps       +11.0 ps
Placed cells                    62,595         62,783
Hold cells (share of area)      4.39%          4.53%
IR drop VDD, VSS                10.11%, 11.38% 5.69%, 6.23%
clk_core insertion at SS        333.8 ps       353.1 ps
==============================  =============  =============

``make views`` on so-2 then wrote the GDS, the LEF abstract, the netlist, the SDC of each mode, and Liberty and SPEF
for the slow, typical and fast corners into ``build/views`` in 2.2 minutes, one session a corner.
