release-1.5: release run of the repair level hiu_eco2
=====================================================

Release run
-----------

``make eco2-signoff ECO2_SIGNOFF_ARGS=--release`` at commit a4c2d81, on the layout of record of eco2-2
(``runs/eco2-2.rst``) in the project's build folder, 16:34 to 17:16 UTC (about 2,420 s). For its first 13 minutes a
fresh clone placed and routed the level beside it (below)::

    PASS  frozen       8 of 8 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed, 834 s
    PASS  bench        18 of 18 items passed, 1346 s
    PASS  routing      5 of 5 items passed, 1719 s
    PASS  coverage     3 of 3 items passed, 1719 s
    PASS  drc          3 of 3 items passed, 1783 s
    PASS  rtl          7 of 7 items passed, 1787 s
    PASS  mutants      2 of 2 items passed, 2038 s
    PASS  power        5 of 5 items passed, 2131 s
    PASS  ir           2 of 2 items passed, 2323 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hiu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Items of the report (``report.json``) that the README and the integration notes use:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - slack setup/func/SS
     - +47.8 ps, ``u_write_buffer.g_host[1].held[0]`` to ``u_ingress.shared_lines[6]``
   * - slack hold/func/FF and hold/shift/FF
     - +8.1 ps, scan input of ``u_merger.g_reject[1].storage[4][8]`` from its neighbour in the new queue
   * - clocks port_skew, worst
     - 20.4 ps (clk_mem at TT, limit 62.5 ps); clk_core 11.5 ps at SS (limit 50 ps)
   * - ir drop/VDD, drop/VSS
     - 1.249%, 0.907% (limit 3%)
   * - power
     - 84.2 mW at the workload
   * - coverage
     - lines 100% (1007 of 1007), branches 99.77% (440 of 441; ``hiu_tracker.sv:192``, as in every release)
   * - mutants
     - 30 of 30, and 19 of 20 in control logic; survivor 94, the order of a host's two ready bits
   * - goals
     - one host alone 1000 requests and 1000 write lines per 1000 ``clk_mem`` cycles; all hosts 1000 and 1000;
       walks 70 and 72 core cycles; die 23,624 um2
   * - frozen
     - ports, pins, pin order, outline, V7, M8, V8 and M9: 0 changes against release 1.4's routed layout

Checks beside the sign-off
--------------------------

On the release run's parasitics, in the project's build folder:

* ``make eco2-checks`` passed: clk_core skew and insertion at SS 34.1 and 300.9 ps, clk_mem 59.0 and 301.7 ps;
  hold buffers 3.54% of the standard-cell area (5,094 cells) and SLVT 0.47% of instances, unused spares left out;
  the keep-out clean; the four-state reset checks 30 of 30 and scan shift 17 of 17 (47 in all), with chains of
  1571, 1571, 1569, 1571, 1571, 1571, 1569 and 1571 flops; the floorplan and scan check of the routed layout, with
  the 532 unused spare flops as the only flops off the chains and no spare in a macro's halo.
* ``make eco2-kill-sets`` passed: 54 of 55 mutants paired with release 1.2's draw by their change, every paired
  mutant caught before caught again, and the new one caught.
* ``make eco2-views`` (on the same layout, during eco2-2) passed 34 checks.
* At commit b617c52, after the release run: ``make eco2-crossings-1.4`` on the rebuilt layout of ``hiu_meco`` failed
  as it must (``fail unlisted/func: 4 crossings with no [[crossing]] entry: mem_stop_delay[3] (clk_mem) to
  u_mem_up_sync.sync_meta (clk_core), ...``; 205 s), and ``make eco2-bench-old ECO2_BENCH_GOAL=bench-one
  TEST=workload`` failed the single-host phase on the RTL of release 1.4 (``one_host_requests_per_kcycle is 714``,
  ``one_host_write_lines_per_kcycle is 715``, ``BENCH FAIL (2 errors)``; 982 s).

Rebuild in a fresh clone
------------------------

A clone of a4c2d81 in ``/var/cache`` with a build folder of its own ran ``make place``, ``eco2-src``,
``eco2-place`` and ``eco2-route`` (16:34 to 16:45 UTC, beside the release run), then ``make eco2-layout`` after the
release run (17:16 to 17:28). Its sign-off timing gave the same setup +47.8 ps and hold +8.1 ps, so it took no ECO,
and the spare stage placed 2,900 cells. The DEFs, without their header comments, equal the project build's:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256
   * - base grade, placed (``build/flow/hiu_placed.def``)
     - 865e3c46..., as in compact-2 and rebuild-2
   * - repair level, placed (``build/eco2/flow/hiu_placed.def``)
     - b4f3618d...
   * - repair level, routed (``build/eco2/flow/final/hiu.def``)
     - 6a659d2d...
   * - repair level, final with spares (``build/eco2/final/hiu.def``)
     - cea09579...

The clone did not run the level's sign-off or the chain of the earlier levels.

Not run
-------

``make signoff`` over all seven levels from a clean checkout (about eight hours one level at a time) was not run.
The earlier levels were not signed off again; their final layouts of 1.0.1, 1.1 and ``hiu_meco`` were rebuilt
byte-identical in eco2-2.
