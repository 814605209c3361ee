Rebuild of the three levels from a clean checkout (rebuild-1)
============================================================

Until this run, the layouts of record of 1.0.1, 1.1 and the 1.1 GHz grade had been made in one clone, each level
from the layout that the level before had left in the build folder, and ``make signoff`` had not run from a clean
checkout since the grade was added. rebuild-1 is a fresh clone of commit 7250ccf with ``build/`` linked to an empty
folder under ``/var/cache``, in which ``make signoff THREADS=8`` ran once, with no ``--record``. It rebuilt every
stage from the RTL: synthesis, placement with scan, the clock trees, routing, the hold ECO and the whole sign-off of
1.0.1, then the functional ECO of 1.1 and its sign-off, then the grade's threshold swaps and its sign-off, each
followed by the measurements and the scan and reset simulations of its final netlist. Other runs shared the
machine for part of the time (partial sign-off runs of the grade's new bench and one CI run).

The target ended::

    make grade-all: grade layout, sign-off and checks passed
    make signoff: sign-off runs of 1.0.1, of the ECO of 1.1 and of the 1.1 GHz grade, measurements and final-netlist checks passed
    WALL 13313.57 s

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Wall time of the level
     - Of which whole sign-off
   * - 1.0.1 (``signoff/hiu.toml``)
     - ``SIGNOFF PASS hiu: 28 passed``, record included
     - 1 h 24 min (04:53 to 06:17)
     - 56 min
   * - 1.1 (``signoff/hiu_eco1.toml``)
     - ``SIGNOFF PASS hiu_eco1: 29 passed``, frozen and record included
     - 1 h 20 min (06:17 to 07:37)
     - 48 min
   * - 1.2, the grade (``signoff/hiu_1100mhz.toml``)
     - ``SIGNOFF OPEN hiu_1100mhz: 24 passed``, frozen and record included; open bench, coverage, mutants,
       gatesim and goals, as ``signoff/pending`` of 7250ccf listed
     - 58 min (07:37 to 08:35)
     - 50 min

The sign-off of 1.0.1 before its hold ECO failed on slack alone, as the target expects (``make signoff: timing
before the ECO has misses, which the ECO repairs``). Since no ``--record`` was given, each level's record check
compared the rebuilt figures with the committed ``runs/signoff.csv``, and all three passed it. The clean rebuild
gives the same layouts as the runs of record, figure for figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1: so-4 / rebuild-1
     - 1.1: eco-1 / rebuild-1
     - Grade: grade-1 / rebuild-1
   * - Worst setup (SS)
     - +43.7 / +43.7 ps
     - +44.0 / +44.0 ps
     - +5.4 / +5.4 ps
   * - Worst hold (shift, FF)
     - +7.2 / +7.2 ps
     - +7.3 / +7.3 ps
     - +5.4 / +5.4 ps
   * - Placed cells
     - 62,878 / 62,878
     - 63,034 / 63,034
     - 63,034 / 63,034
   * - Power at the workload
     - 83.1 / 83.1 mW
     - 83.2 / 83.2 mW
     - 88.9 / 88.9 mW
   * - IR drop VDD, VSS
     - 1.21, 0.90 / 1.21, 0.90%
     - 1.38, 0.90 / 1.38, 0.90%
     - 1.46, 0.99 / 1.46, 0.99%
   * - Hold cells, SLVT (``make measure``)
     - 4.56, 0.40 / 4.56, 0.40%
     - 4.58, 0.93 / 4.58, 0.93%
     - 4.58, 1.52 / 4.58, 1.52%
   * - clk_core skew, insertion at SS
     - 48.4, 319.6 / 48.4, 319.6 ps
     - 49.7, 320.9 / 49.7, 320.9 ps
     - the tree of 1.1, frozen
   * - Port-register skew
     - 36.6 / 36.6 ps
     - 37.3 / 37.3 ps
     - 37.3 / 37.3 ps
   * - ECO figures
     - 1,307 hold cells / 1,307
     - 2,966 added, 2,810 removed, 7,473 nets rerouted / the same
     - 369 swapped, none added, removed or moved, 0 nets rerouted / the same
   * - Mutants, all and control
     - 30/30, 19/20 / the same
     - 30/30, 19/20 / the same
     - not measured at 7250ccf (open)

The grade's open items at 7250ccf were the two runs of its bench that assumed the clock ratio of 1.0 ns, which
commit 47973dc removed (``doc/verification.rst``). The grade's sign-off was then run again in the same clone,
brought to commit 0dd9179, with ``make grade-signoff GRADE_SIGNOFF_ARGS=--record``. The grade's layout stages did
not need to run again, since the commits in between changed only the grade's bench patch, its pending rows, two
make targets and the documents.

The grade's sign-off at 0dd9179 passed, with every check that passed at 7250ccf still passing and the open items
now passing too::

    PASS  frozen       24 of 24 items passed, 410 s
    PASS  slack        36 of 36 items passed, 487 s
    PASS  bench        18 of 18 items passed, 908 s
    PASS  coverage     3 of 3 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 2116 s
    PASS  gatesim      24 of 24 items passed, 2293 s
    PASS  ir           2 of 2 items passed, 2493 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hiu_1100mhz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    WALL 2752.81 s

.. list-table::
   :header-rows: 1

   * - Item
     - 7250ccf (bench of grade-1)
     - 0dd9179 (revised bench)
   * - Bench on the RTL at 0.909 ns
     - 16 of 18 (``test=backpressure``, ``test=isolate_viral`` fail)
     - 18 of 18
   * - Gate simulation, synthesized and final netlists
     - 20 of 24
     - 24 of 24
   * - Coverage, lines and branches
     - not measured
     - 99.70%, 99.55%
   * - Mutants, all and control
     - not measured
     - 30 of 30, 19 of 20 (survivor 94), the kill set of release 1.1
   * - ``bench_max_uncontended_walk_cycles_register``
     - not measured
     - 71 (limit 135)
   * - Setup, hold, power, IR drop, frozen, goals of the ECO
     - +5.4 ps, +5.4 ps, 88.9 mW, 1.46%, 24 of 24, 369 resized and none added or rerouted
     - the same

With ``--record`` the record check wrote the figures instead of comparing them. Against grade-1's row in
``runs/signoff.csv``, ``bench_uncontended_walk_cycles`` changed from 59 to 71, because ``test=isolate_viral``,
which comes first among the runs that print it, now passes, and ``bench_uncontended_walk_cycles_register`` was
added. Every other figure was written unchanged. Not run here: the views of the grade (``make grade-views``,
which ran on the same layout in grade-1) and a second seed of the bench.
