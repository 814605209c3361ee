Repair level hiu_eco2, first layout (eco2-1)
============================================

The repaired RTL (``eco/eco2_rtl.patch``: eight rejected headers a host, credits counted to 6 and 7, and ``mem_up``
registered in ``clk_mem``) was laid out anew by the base grade's flow in ``build/eco2``, with the spare stage of
release 1.4 on top (``make eco2-layout``). Synthesis gave 56,269 cells and 12,564 registers, against 52,559 and
11,986 for the base grade.

Outline
-------

The first run sized the core from utilization, as the base grade does, and the die grew to 171.504 x 143.100 um.
Its detailed route also ended with 273 violations in the north-east corner, where the base grade's route shows the same
vertical demand (95th percentile 121% in the east third). The flow now takes ``FIXED_DIE_SIZE``, and the level holds
release 1.4's outline of 168.264 x 140.400 um (starting utilization 56.11%, placed 57.8%). That run routed with
0 violations. The floorplan check holds the layout to the given outline, and it failed as expected against the
outline that 54% would have given (``make eco2-check-floorplan-bad``).

Sign-off of the layout
----------------------

Timing before the hold ECO (``make eco2-timing``): setup +45.0 ps, hold +2.4 ps. After the ECO and 2,754 spare cells,
``signoff run signoff/hiu_eco2.toml --only logic,timing,layout,decks,clocks,electrical`` passed 21 checks, among them
crossings (7 of 7), equiv, rtl, slack (36 of 36), drc, lvs, power and ir, and failed ``frozen``::

    fail pins: 1381 changes: apb_paddr[0] (was M5 109.344 140.316 109.368 140.4, is M5 97.344 140.316 ...
    fail pin_order: 1288 changes: apb_paddr[0] (was top edge after apb_paddr[1], is top edge after apb_paddr[4]) ...

The pin placer orders pins from the netlist, which changed. ``make eco2-place`` now passes the base grade's placed
DEF as ``PIN_ORDER_DEF``, as the compact derivative does. That layout has not been run yet, and the bench, coverage
and mutant checks of the level have not been run by the sign-off.

Crossings
---------

``make eco2-crossings-1.4`` removes from release 1.4's configuration the reset sources that never reach another
domain's reset synchronizer, ``u_mem_issue.stale`` and the gate ``mem_stop_delay[3]``. The crossing check then fails
on release 1.4's layout::

    fail unlisted/func: 4 crossings with no [[crossing]] entry: mem_stop_delay[3] (clk_mem) to
        u_mem_up_sync.sync_meta (clk_core), u_core_reset_mem_sync.sync_q (clk_mem) to u_mem_up_sync.sync_meta
        (clk_core), u_mem_issue.stale (clk_mem) to u_mem_up_sync.sync_meta (clk_core) and 1 more

With the entries of ``signoff/hiu_eco2.toml`` the check passed 7 of 7 items on the repaired layout, and it also
passed without ``mem_stop_delay[3]`` among the gates.

Bench
-----

``eco/eco2_tb.patch`` adds a single-host phase at the end of ``test=workload`` and sets the bench's rejection credits
to 8. On the repaired RTL all 12 runs passed, with ``FIGURE one_host_requests_per_kcycle 1000`` and
``FIGURE one_host_write_lines_per_kcycle 1000``. On the RTL of release 1.4 (``make eco2-bench-old``) the phase
failed with 714 and 715. These runs were made with the simulator directly, not by the sign-off.

The layout with ``PIN_ORDER_DEF`` still put 1,381 pins in other slots, in release 1.4's order. ``runs/eco2-2.rst``
records the fix and the layout of record.
