meco-1: the log overflow interrupt as a metal-only ECO
=====================================================

meco-1 made the first metal-only change on the spare-cell base of spare-1: ``IRQ_STATUS`` bit 9, ``IRQ_ENABLE`` bit
9 and the overflow term of ``irq``, from ``eco/meco_rtl.patch``. It ran in the project's build folder at commits
51021ac to d408a97. Before the run the change was estimated at 27 nets with changed pins and 13 neighbours that the
router might move, 40 nets, and the frozen table bounds the nets routed again at 80.

Mapping and routing
-------------------

``make meco-signals`` found every signal that the change needs among the layout's nets, for example::

    enable_hold    _037702_
    enable_load    _037703_
    overflow_n     _011924_
    status_hit     _037261_ eco1_net_36
    All 9 signals found

``make meco-choose`` hung each spare flop within 6 um of the two leaves of ``IRQ_ENABLE`` bits 0 to 8 on its leaf
(five candidates) and took the one with the least added arrival:

.. list-table::
   :header-rows: 1

   * - Spare flop, leaf
     - Distance
     - Added arrival at SS, FF
   * - ``spare_ff_clk_core_179``, ``clknet_leaf_220`` (6 of the bits)
     - 0.65 um
     - +0.25 ps, +0.15 ps
   * - ``spare_ff_clk_core_180``, ``clknet_leaf_221`` (3 of the bits)
     - 0.54 um
     - +0.27 ps, +0.16 ps
   * - ``spare_ff_clk_core_180``, ``clknet_leaf_220``
     - 3.24 um
     - +0.55 ps, +0.30 ps
   * - ``spare_ff_clk_core_182`` and ``_183``, ``clknet_leaf_221``
     - 4.64 and 4.27 um
     - +0.63 and +0.65 ps, +0.34 and +0.35 ps

``make meco-patch`` connected the flop and nine spare gates from clusters 117, 130 and 141, and routed the 27
touched nets with the router's incremental mode (6, 2, 2, 0 violations over the passes)::

    ECO: scan chain u_regs.irq_enable\[6\]$_SDFFE_PP0P_ -> spare_ff_clk_core_179 -> u_regs.irq_status\[7\]$_SDFF_PP0_
    ECO: read_merge takes spare_cluster_141_OA22x2_0, 0.9 um from u_regs.response_data\[9\]$_DFFE_PP_
    ECO: 10 spares used, 27 nets to route

No hold repair was needed: every new path met hold at FF with the sign-off's parasitics, so no spare delay cell
or buffer was used.

Sign-off
--------

A first whole sign-off stopped at the design check, because the bench had 19 runs and the sign-off takes at most
12 (``fail bench/runs: 19 runs (at most 12)``). The overflow phases now run inside four of the twelve runs
(ec2caec). A second whole run, with ``--record`` at ec2caec (3,720 s), ended::

    FAIL  goals        9 of 10 items passed
            fail cells_removed: 1 (at most 0)
    SIGNOFF FAIL hiu_meco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The ECO script had disconnected the tie cell of the used spare flop and destroyed its net, and a cell with no net
reads as removed in the sign-off's netlist comparison, although the base layers were unchanged (``base_layers``:
0 changes). The script now leaves that tie cell on its own net without loads (d408a97). The recorded figures do not
depend on it, so the row that this run wrote to ``runs/signoff.csv`` stands. The release run (release-1.4) signs
off the corrected layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - spare-1
     - meco-1
   * - Worst setup at SS, worst hold
     - +43.9 ps, +7.4 ps (shift, FF)
     - +43.9 ps, +7.2 ps (shift, FF)
   * - Cells added, removed, resized, moved
     - 2,716, 0, 0, 0 (against 1.1)
     - 0, 1 (the tie cell, since fixed), 0, 0
   * - Nets routed again
     - 1,093
     - 28 (estimate 40, bound 80)
   * - ``clk_core`` skew and insertion at SS
     - 49.7 / 320.9 ps
     - 49.7 / 320.9 ps
   * - Port-register skew
     - 37.3 ps
     - 37.3 ps
   * - IR drop ``VDD``, ``VSS``, power
     - 1.38%, 0.90%, 83.2 mW
     - 1.38%, 0.90%, 83.2 mW
   * - Coverage, mutants
     - 100% and 99.77%, 30 of 30 and 19 of 20
     - 100% and 99.77%, 30 of 30 and 19 of 20

Mutant kill set
---------------

The patched RTL moves the sign-off's mutant draw, so the comparison with release 1.2 pairs mutants by their change
without the line number (``make meco-kill-sets``)::

    54 of 55 mutants paired with the reference draw by their change
    PASS: every paired mutant caught before is caught, and every new mutant is caught or equivalent

The one new mutant, in ``hiu_write_buffer.sv``, is caught by ``test=reset_mem``. No mutant of this draw lies on the
changed lines of ``hiu_regs.sv``, so the draw says nothing about the new bit. The bench's new phases were seen to
fail with ``irq`` forced low, forced high and with ``apb_prdata`` bit 9 forced low, in a scratch build of the bench
that was not committed.

Own checks
----------

With the parasitics of the timing run, the clock trees measured 49.7 / 320.9 ps (``clk_core``) and 59.3 /
302.7 ps (``clk_mem``) at SS, and 40.5 / 196.0 ps on ``clk_core`` at FF, as on the base. Scan shift with the chain
file of ``make meco-chains`` passed 17 items, chain 6 holding 1,498 flops, and the floorplan and scan check passed::

    ok    chain 6: 1498 flops, 2 lockup latches, domains pclk -> clk_mem -> clk_core
    ok    all 11987 scan flops are on the 8 chains, and the 439 unused spare flops, clock tied low, are the only flops off them

These ran on the layout before the tie-cell fix, which changes no wire of a signal net that they read.
``make meco-views`` on the fixed layout wrote the views, and their check passed 34 items, with at most 59.9 ps more
port slack in a view than in the block.
