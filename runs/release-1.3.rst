Release 1.3: the compact derivative
===================================

Release 1.3 is commit a6e2898, the commit that records the derivative's figures in ``runs/signoff.csv``. The
release run was made in a fresh clone of f058a40, the commit of the layout of record, with ``build/`` linked to an
empty folder under ``/var/cache``. Every layout stage was rebuilt there from committed files at ``THREADS=8``:
``make compact-layout`` (synthesis and placement of the base grade for the pin order, then the derivative's
synthesis, placement, clock trees, routing and final layout, 640 s), ``make compact-signoff-timing`` (which fails
before the hold ECO, as expected, with the same figures as compact-2: setup +42.7 ps, hold -0.07 ps at one
endpoint) and ``make compact-eco`` (715 s in all). The derivative's placed DEF had the same sha256 as in compact-2
(9955c9bb...). The clone was then brought forward to a6e2898, which changes only documents and records, so no
stage was out of date.

Two earlier starts did not finish. The first, at f058a40, was stopped by hand after 15 minutes, once compact-2
showed that the record check would fail for lack of a row. The second, at a6e2898, shared the machine with the
partial sign-off of the grade in rebuild-2, and the kernel stopped it for lack of memory after its equivalence
check had passed (1,387 s, ``release-1.3a`` in the run table). Each whole sign-off takes about 16 GB in the
command's own process, so from then on no other sign-off ran beside it. The third start ran alone::

    PASS  crossings    7 of 7 items passed, 415 s
    PASS  lvs          7 of 7 items passed, 514 s
    PASS  slack        36 of 36 items passed, 717 s
    PASS  equiv        6 of 6 items passed, 720 s
    PASS  routing      5 of 5 items passed, 1484 s
    PASS  bench        18 of 18 items passed, 1486 s
    PASS  coverage     3 of 3 items passed, 1867 s
    PASS  rtl          6 of 6 items passed, 2094 s
    PASS  drc          3 of 3 items passed, 2175 s
    PASS  gatesim      24 of 24 items passed, 2233 s
    PASS  mutants      2 of 2 items passed, 2389 s
            note: survivor 94 (control): ...hiu_ingress.sv:442: '!ready_enable || (memory_isolated[host] && ...
    PASS  power        5 of 5 items passed, 2596 s
    PASS  ir           2 of 2 items passed, 2708 s
    PASS  clocks       16 of 16 items passed, 2900 s
    PASS  sdc          23 of 23 items passed, 2903 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_mem_requests_per_kcycle=1000 bench_mem_write_lines_per_kcycle=1000 bench_uncontended_walk_cycles=70
      bench_uncontended_walk_cycles_register=72 synth_cells=52273 die_area_um2=20634 ... power_mw=83.225 period_ns=1
      setup_slack_ns=0.042824 hold_slack_ns=0.010816 ...
    SIGNOFF PASS hiu_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The command took 2,974 s. Every check that the release bars hold passed, with no item open and
``signoff/pending`` empty. The lock check is not applicable in a clone outside the project's own folder, as in
the release runs of 1.0.1 to 1.2, and the lock was checked in the project's folder (``signoff lock``: LOCK PASS,
10 locked files). The record check found the figures of compact-2 in ``runs/signoff.csv`` again, each equal, and
``grade/kill_sets.py --compare`` found every mutant that release 1.2 caught caught again in this run's
``mutants.csv``. From the report: setup +42.8 ps at SS and hold +10.8 ps at FF in both modes, port-register skew
13.9 ps, IR drop 1.32% and 1.10%, power 83.2 mW, coverage 100% of lines and 99.77% of branches, mutants 30 of 30
and 19 of 20 (survivor 94), 1000 requests and 1000 write lines per 1000 memory cycles, walks of 70 and 72 core
cycles, and a die of 20,634 um2 against the limit of 20,760 um2.

The own measurements, the scan shift and reset checks and the views were run on the layout of compact-2 in the
project's build folder (``make compact-checks``, ``make compact-views``), whose placed DEF has the same sha256 and
whose sign-off figures are equal, and not again in the release clone.
