Release 1.2: the 1.1 GHz grade
==============================

Release 1.2 is a faster grade of release 1.1. ``clk_core`` runs at 1.1 GHz (0.909 ns), and the function, the
ports, the pin positions, the outline, the keep-out and the supply feed points are those of release 1.1, so the
grade drops into the top level in place of 1.1. Every other clock, budget and target is that of the base grade, as
``signoff/hiu_1100mhz.limits.toml`` states. The plan's section on the grade (:doc:`plan`) gives the budget of
failing paths from which the grade was made as a timing ECO on the routed layout of release 1.1.

Sources
-------

The RTL is that of release 1.1, so the grade has no RTL patch. Its bench is the bench of 1.1 with a patch of its
own, and ``make grade-src`` builds both into ``build/grade/src``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/hiu_1100mhz_func.sdc``
     - functional mode at 0.909 ns: the core period and the crossings' and core reset's maximum delay of 909 ps;
       everything else as ``constraints/hiu_func.sdc``. The shift mode keeps ``constraints/hiu_shift.sdc``.
   * - ``grade/tb.patch``
     - the register-isolation walk counted from the start of the write's span (review finding G4), every reset
       pulse held for the longer of its minimum cycles and 12 ns, with a check that fails a shorter pulse (G5), and
       the backlog wait of ``test=backpressure`` and the log sweep of ``test=isolate_viral`` made independent of
       the ratio of ``clk_core`` to ``clk_mem`` (:doc:`verification`)
   * - ``grade/design_1100mhz.json``
     - file lists of the grade's copy, ``clk_core`` at 0.909 ns and the same twelve runs as release 1.1
   * - ``signoff/hiu_1100mhz.toml``
     - the grade's sign-off: its locked limits, the synthesized netlist of 1.1 as the reference, the frozen table
       and the ECO's own goals
   * - ``grade/failing_paths.tcl``, ``grade/classify_paths.py``
     - the failing setup paths of a layout at one corner, sorted by cause
   * - ``grade/vt_swap.tcl``
     - threshold swaps on the failing paths of the routed layout
   * - ``grade/check_timing.tcl``
     - setup and hold of a layout at one corner and mode

Making the grade
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make grade-start``
     - copies the signed-off layout of 1.1 (``build/eco1/final``) and the parasitics that its sign-off extracted
       to ``build/grade/start``
   * - ``make grade-budget``
     - times the start at 0.909 ns at SS and sorts the failing endpoints by cause into ``build/grade/budget.txt``,
       then times it at every corner in both modes (``make grade-timing``)
   * - ``make grade-swap``
     - swaps LVT logic cells on the failing paths to SLVT, writes the list to ``build/grade/swaps.txt``, and
       publishes the layout with its GDS in ``build/grade/final``
   * - ``make grade-hold``
     - times setup and hold again at SS, TT and FF in both modes, since a swap also shortens the hold paths
       through the cell
   * - ``make grade-signoff``
     - runs the grade's sign-off
   * - ``make grade-checks``, ``make grade-views``
     - the own measurements and the scan shift and reset simulations of the final netlist, and the hand-off views
       with their check
   * - ``make grade-bench``
     - the twelve bench runs at 0.909 ns, as sign-off runs them
   * - ``make grade-all``
     - the layout stages, the sign-off and the checks in a row, as ``make signoff`` runs them after release 1.1

The swap script works round by round. Each round it takes every endpoint with less than 10 ps of setup slack at SS
and swaps the slowest LVT logic cells of its worst path until a fifth of their delay covers the miss and the margin.
Registers, latches, clock gates and the clock tree keep their threshold. An SLVT cell loads its driver a little more
than its LVT twin, so a few paths get worse after a round, and the next round takes them up. The LVT and SLVT views
of a cell differ only in the threshold layer, so the routed wires stay valid and the parasitics of the start serve
every later stage.

The swaps do not move the clock tree, so the hold paths change only where a swapped cell lies on them. ``make
grade-hold`` reads the SDC of each mode and found hold unchanged at every corner. The sign-off also holds the scan
ports to their budget in shift mode, and there one swapped inverter on the path from ``rst_core_n`` to its
synchronizer took hold from +7.3 to +5.4 ps. No hold repair stage was needed.

Result
------

.. image:: img/hiu_1100mhz_layout.png
   :alt: Layout of the grade with the 369 swapped cells in magenta, most of them in the merger and the ingress

grade-1 swapped 369 cells and changed nothing else: the frozen check of the sign-off found no cell added, removed or
moved and no net rerouted. Setup is met at +5.4 ps and hold at +5.4 ps in both modes at SS, TT and FF, with SLVT on
1.52% of the instances, 88.9 mW at the workload and 1.46% of drop. Its first sign-off found two runs of the bench
failing at 0.909 ns, because they assumed the clock ratio of 1.0 ns. Once the grade's bench patch had removed both
assumptions (:doc:`verification`), every run passed on the RTL and on both netlists, coverage reached 99.70% of
lines and 99.55% of branches, the mutant check caught 30 of 30 and 19 of 20, and the register walk took 71 core
cycles from the start of the span. The grade's whole sign-off then passed with 28 checks, and its release run, from
a fresh clone of commit 352e890 with every layout stage rebuilt, passed with 29 (``SIGNOFF PASS hiu_1100mhz``), so
release 1.2 is signed off. ``runs/grade-1.rst`` gives the swaps, ``runs/rebuild-1.rst`` the clean rebuild and the
sign-off, and ``runs/release-1.2.rst`` the release run.
