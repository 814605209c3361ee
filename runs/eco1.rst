Functional ECO of release 1.1 (eco-1)
=====================================

The ECO adds isolation by a ``HOST_STATE`` write (:doc:`../doc/eco`) to the signed-off layout of release 1.0.1
(so-4). Before the run the patch was estimated at 3,000 cells added (the netlist difference's 2,663 cells and about
300 for buffering and repair) and 5,700 nets routed again, so the goals of ``signoff/hiu_eco1.toml`` allow twice
that: 6,000 cells and 11,400 nets.

Netlist difference
------------------

Synthesis of the patched RTL draws the gates anew in places that did not change. Compared by structure alone,
8,955 of the 26,570 endpoints (register inputs, macro inputs and output ports) of the patched netlist differed from
the frozen one, among them every tracker entry and write-buffer line. Random simulation alone went the other way:
it found only 28 changed endpoints, because the new logic acts only when the bridge holds a write of bit 30 to a
``HOST_STATE`` address, which random values almost never reach. The difference therefore matches nets by structure
and by SAT proofs cut at matched nets, and proves every endpoint that stays unmatched over its whole cone::

    netlist_diff: 1357 nets proved equal in 21767 proofs
    netlist_diff: endpoints equal by matched nets 17615, proved equal over matched nets 1 and over their whole cones 7774
    netlist_diff: 1180 of 26570 endpoints changed, 0 registers added, 0 removed
    netlist_diff: 1434 nets of the layout reused
    netlist_diff: 2663 cells to add (0 registers), 13796 connections, 1180 endpoints to reconnect

The 1,180 changed endpoints are the 1,104 bits of the error log's entries, its count, write pointer and overflow,
the release requests, the response error, the isolation state, cause, isolation event and walk request of each host,
and the ingress squash bit. That is the list that follows from the RTL patch, where the fourth log candidate changes
every entry's write enable.

Patch attempts
--------------

The first patch placed each new cell at the mean of all pins of its nets. The candidate nets of the log, which reach
all 16 entries, pulled most cells to one point, and the incremental global route was left with an overflow of
21,980 and up to 560% of demand near (85.5, 96.9) um, with 2,176 cells legalized more than 12 rows away. It was
stopped before detailed routing. The next attempt placed each cell at the mean of its loads and left nets of more than
12 pins out, which cut the overflow to 397, and the route ended with 0 violations. Sign-off timing then found the
new logic unbuffered::

    FAIL  electrical   7 of 13 items passed, 454 s
    FAIL  slack        35 of 36 items passed, 456 s
    setup/func/SS -0.31239 ns (at least 0), u_regs.bridge_addr[7]$_DFFE_PP_/QN to u_regs.log_entries[15][1]$_DFFE_PP_/D;
        1102 of 24997 endpoints miss, by 147.3 ns in all
    slew/func/SS 1970 pins over; worst eco1_cell_1532/B 0.5641 ns (at most 0.32)

The patch script now buffers and sizes the new logic and repairs setup on placement parasitics before it routes,
with every start cell held. A first try held the start cells through the timer's name lookup, which missed every
name with a bit index, and the repair resized start cells too. Holding them in the database left all 62,891 start
cells as they were.

First sign-off
--------------

The first whole sign-off of the ECO (``make eco1-signoff`` on that layout, at 5c67afa) failed three checks. The
design check counts at most twelve bench runs, and the patched bench had added two::

    FAIL  design       13 of 14 items passed, 236 s
            fail bench/runs: 14 runs (at most 12)

Its phases now run at the end of ``test=isolate_viral`` and ``test=reset_core``. Equivalence and the gate
simulation of the final netlist found one register wrong::

    FAIL  equiv        5 of 6 items passed, 1785 s
            fail registers: 1 of 11986 registers' next states differ from the synthesised netlist: u_ingress.c2_squash
    FAIL  gatesim      14 of 28 items passed, 1623 s
            fail final/test=workload: ... ERROR at 2573.501 ns: NDR poisoned without cause: host 7 tag 0x7015 ...

The new cone of ``c2_squash`` reused 15 gates of the layout by their synthesized names, among them ``_056503_``, an
inverter of ``u_ingress.c1_header[66]``. The layout's repair had put a second inverter (``rebuffer3090``) in front
of it and moved the loads, so the gate of that name carries the opposite value. The netlist difference now reuses a
gate of the layout only where a SAT proof over the layout's own netlist shows that it carries the frozen function,
and copies the logic elsewhere.

Run of record
-------------

The run of record ran in the clean clone of so-4 with eight threads, at 9da4653: ``make eco1-layout`` from the
signed-off layout of 1.0.1, then ``make eco1-signoff ECO1_SIGNOFF_ARGS=--record`` and ``make eco1-checks``. The
netlist difference found the same 1,180 changed endpoints and proved 488 gates of the layout before reusing them,
of which it refused one::

    netlist_diff: 1433 nets of the layout reused, 488 proved against the layout, 1 of them refused
    netlist_diff: 2664 cells to add (0 registers), 13798 connections, 1180 endpoints to reconnect
    ECO: 2664 cells added, 2810 removed, 4471 nets to route

Buffering and sizing the new logic added 149 buffers for slew and 153 for setup, and the route ended with 0
violations. The sign-off timing of the patched layout passed, so the repair stage did not run::

    PASS  electrical   13 of 13 items passed, 476 s
    PASS  slack        36 of 36 items passed, 478 s
    figures: period_ns=1 setup_slack_ns=0.043972 hold_slack_ns=0.007329

The whole sign-off of the ECO then passed::

    PASS  frozen       7 of 7 items passed
            pass placement: 0 changes
            pass clock_tree: 0 changes
    PASS  equiv        6 of 6 items passed, 695 s
    PASS  bench        18 of 18 items passed, 1751 s
    PASS  mutants      2 of 2 items passed, 2189 s
    PASS  ir           2 of 2 items passed, 2317 s
    PASS  gatesim      24 of 24 items passed, 2334 s
    PASS  clocks       16 of 16 items passed, 2681 s
    PASS  goals        6 of 6 items passed, 0 s
            cells_added 2966 (at most 6000)
            nets_rerouted 7473 (at most 11400)
    SIGNOFF PASS hiu_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``make eco1-checks`` passed (clock skew and insertion at SS, TT and FF, hold-buffer and SLVT shares, the keep-out,
and 47 scan shift and reset checks on the ECO's routed netlist), and ``make eco1-views`` wrote the views of the
ECO's layout, whose check passed (34 checks).

==============================  ====================  ====================
Figure                          1.0.1 (so-4)          1.1 (eco-1)
==============================  ====================  ====================
Cells added, removed, moved     (3,000 estimated)     2,966, 2,810, 0
Nets routed again               (5,700 estimated)     7,473
Worst setup (SS)                +43.7 ps              +44.0 ps
Worst hold (shift, FF)          +7.2 ps               +7.3 ps
Hold cells (share of area)      4.56%                 4.58%
clk_core skew, insertion (SS)   48.4 ps, 319.6 ps     49.7 ps, 320.9 ps
Cell area                       9,186.5 um2           9,194.2 um2
Power at SS                     83.1 mW               83.2 mW
IR drop VDD, VSS                1.21%, 0.90%          1.38%, 0.90%
Mutants, all and control        30/30, 19/20          30/30, 19/20
Sign-off verdict                PASS (27)             PASS (28, frozen incl.)
==============================  ====================  ====================

The drop on ``VDD`` grew at the same point as before, the clock buffer beside a northern write-buffer macro at
(77.49, 127.71) um, because the patch's cells stand in the short rows there. The clock figures moved by about 1 ps,
since the router moved clock wires beside the rerouted nets. What was not run: the repair stage of the ECO
(``make eco1-repair``) was not needed and has not run on this layout, and the ECO keeps the scan chains of 1.0.1
because it adds no register.
