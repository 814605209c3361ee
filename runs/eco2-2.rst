Repair level hiu_eco2, layout of record (eco2-2)
================================================

The layout of record of release 1.5, built in the project's build folder with ``THREADS=8`` on a machine that had
none of the earlier builds, and its whole sign-off with ``--record``.

Chain of the earlier levels
---------------------------

The frozen check compares the level with the routed layout of release 1.4 (``hiu_meco``), and the level's pins
come from the base grade's placed DEF, so ``make place`` and then the chain of ``make signoff``'s layouts up to the
metal-only ECO ran first, at commit a115831 (``cts route layout``, ``signoff-timing``, ``eco``, ``eco1-layout``,
``spare-layout``, ``meco-synth``, ``meco-layout``; 14:43 to 15:20 UTC). The final DEFs, without their header
comments, have these sha256 sums:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256
     - Against release 1.4's record (``runs/release-1.4.rst``)
   * - 1.0.1, final (``build/flow/final/hiu.def``)
     - 35ea13d8...
     - equal
   * - 1.1, final (``build/eco1/final/hiu.def``)
     - af82a411...
     - equal
   * - ``hiu_spare``, final
     - 2263bf1d...
     - differs from the 9cb6c351... recorded for spare-1; the cause was not examined
   * - ``hiu_meco``, final
     - b483e722...
     - equal

So the frozen check's start is release 1.4's layout of record. The ECO scripts of 1.1 and the metal-only scripts
of 1.4 ran in this chain at a115831. The repair level does not use them.

Pins
----

The first layout of eco2-1 had kept each edge's pin order but not the slots: the pin placer chooses slots by the
new netlist, and 1,381 pins stood elsewhere. ``flow/pin_order.tcl`` now gives every pin the shape and place that
the reference DEF has when the reference has the same outline (commit ac66874). The placed DEF then had all 1,425
pin entries equal to the base grade's, and the sign-off's frozen check passed 8 of 8 items
(``signoff run signoff/hiu_eco2.toml --only frozen``, 146 s).

Layout
------

``make eco2-layout`` at ac66874 (15:20 to 15:32 UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 56,269 cells, 12,564 registers (the sign-off's own synthesis count is 56,256)
   * - placement in the held outline
     - starting utilization 56.11%, placed 57.9%; setup at placement +55.5 ps (clk_core), +185.9 ps (clk_mem)
   * - detailed route
     - 0 violations
   * - sign-off's slack and electrical checks on the routed layout (``make eco2-timing``)
     - 36 of 36 and 13 of 13 passed, setup +47.8 ps, hold +8.1 ps
   * - hold ECO
     - not needed
   * - spare stage of release 1.4
     - 2,900 spare cells: 532 flop groups beside the leaf sinks and 153 clusters

In that run the flow's ECO target was left out by make, because its result from eco2-1 was newer than its scripts,
so the spares went onto the routed layout without an ECO. Commit 0529c3c makes that the rule (the ECO runs only
when ``make eco2-timing`` fails, and then from the new route), so a clean build gives the same stages.
``runs/release-1.5.rst`` rebuilt them in a fresh clone.

.. image:: ../doc/img/hiu_eco2_layout.png
   :alt: Layout of the repair level with the spare cells marked

Whole sign-off with ``--record``
--------------------------------

``make eco2-signoff ECO2_SIGNOFF_ARGS=--record`` at 0529c3c, 15:43 to 16:33 UTC (about 2,900 s), nothing else
running on the machine::

    PASS  crossings    7 of 7 items passed, 322 s
    PASS  frozen       8 of 8 items passed, 365 s
    PASS  slack        36 of 36 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 528 s
    PASS  equiv        6 of 6 items passed, 528 s
    PASS  routing      5 of 5 items passed, 1484 s
    PASS  bench        18 of 18 items passed, 1928 s
    PASS  coverage     3 of 3 items passed, 2053 s
    PASS  drc          3 of 3 items passed, 2297 s
    PASS  gatesim      24 of 24 items passed, 2473 s
    PASS  mutants      2 of 2 items passed, 2587 s
            note: survivor 94 (control): ... hiu_ingress.sv:442 ... in the logic of u_ingress.g_host[2].prefer_rwd
    PASS  power        5 of 5 items passed, 2712 s
    PASS  ir           2 of 2 items passed, 2895 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_mem_requests_per_kcycle=1000 bench_mem_write_lines_per_kcycle=1000
      bench_one_host_requests_per_kcycle=1000 bench_one_host_write_lines_per_kcycle=1000
      bench_uncontended_walk_cycles=70 bench_uncontended_walk_cycles_register=72 synth_cells=56256
      die_area_um2=23624 core_area_um2=22309 cell_area_um2=9976.4 wire_length_um=5.1454e+05 power_mw=84.228
      period_ns=1 setup_slack_ns=0.047764 hold_slack_ns=0.008096 timed_endpoints=53670
    SIGNOFF PASS hiu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 29 passes include lock, placement, grid, size, structure, macros, design, parasitics, electrical, corners,
rtl, exceptions, clocks, constrained and sdc besides those shown. The figures went into ``runs/signoff.csv``
(commit a4c2d81). The run printed that the open row ``hiu_eco2:*`` covered nothing, and since no item of the level
failed, the row was dropped from ``tb/pending`` in the same commit.

Views
-----

``make eco2-views`` on this layout passed its check's 34 items. The Liberty views read up to 47.6 ps more port
slack than the block (slow input setup), inside the band that the check allows, and the last south pin ends at
x = 128.760 um as in so-3.
