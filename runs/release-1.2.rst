Release runs of 1.2
===================

First release run (c3df849): failed on the grade's bench
--------------------------------------------------------

``signoff run signoff/hiu_1100mhz.toml --release`` ran in the clean clone of grade-1 on its layout at commit
c3df849, with the release bars, under which no item may stay open::

    PASS  slack        36 of 36 items passed, 572 s
    PASS  frozen       24 of 24 items passed, 620 s
    ERROR coverage     1 of 2 items passed, 1020 s
    PASS  equiv        6 of 6 items passed, 1032 s
    FAIL  gatesim      20 of 24 items passed, 2126 s
    PASS  ir           2 of 2 items passed, 3031 s
    ERROR goals        7 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL hiu_1100mhz (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals

The checks that failed were exactly the open rows of ``signoff/pending`` at that commit: the two runs of the bench
of 1.1 that fail at 0.909 ns, and coverage, mutants and the register walk goal, which need those runs. Every other
check passed, and the record check found the figures of grade-1 again within 2%. The two runs failed on
assumptions of the bench about the clock ratio, which the grade's bench patch has since removed
(``doc/verification.rst``, section "Release 1.2, the 1.1 GHz grade").

Release run of record (release-1.2b, 352e890)
---------------------------------------------

Release 1.2 is commit 352e890. That commit adds only run records and documents to 461698d, which records the
grade's sign-off with its revised bench (``SIGNOFF PASS hiu_1100mhz: 28 passed``, ``runs/rebuild-1.rst``).

The run started from a fresh clone of 352e890 on a new machine, with ``build/`` linked to an empty folder under
``/var/cache``. Every layout stage was rebuilt there from committed files, at ``THREADS=8``, by these targets in
turn: ``make place``, ``make cts route layout``, ``make signoff-timing`` (which fails before the hold ECO, as
expected), ``make eco``, ``make eco1-layout`` and ``make grade-layout``. Together they took 2,293 s (38 min). The
grade's swap stage again swapped 369 cells and ended at +8.84 ps of setup in its own timing at SS, with 958 SLVT
cells of 62,173 (1.54%), as in grade-1. Then ``make grade-signoff GRADE_SIGNOFF_ARGS=--release`` (with the
output folder ``build/signoff/hiu_1100mhz-release``) made the grade's patched sources and ran::

    PASS  frozen       24 of 24 items passed, 500 s
    PASS  slack        36 of 36 items passed, 568 s
    PASS  equiv        6 of 6 items passed, 1090 s
    PASS  bench        18 of 18 items passed, 1301 s
    PASS  rtl          6 of 6 items passed, 1599 s
    PASS  coverage     3 of 3 items passed, 1728 s
    PASS  mutants      2 of 2 items passed, 1890 s
            note: survivor 94 (control): ...hiu_ingress.sv:442: '!ready_enable || (memory_isolated[host] && !host_isolated[host])' stuck at 0 ...
    PASS  power        5 of 5 items passed, 1978 s
    PASS  gatesim      24 of 24 items passed, 2122 s
    PASS  ir           2 of 2 items passed, 2161 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_mem_requests_per_kcycle=1000 bench_mem_write_lines_per_kcycle=1000 bench_uncontended_walk_cycles=71
      bench_uncontended_walk_cycles_register=71 ... power_mw=88.933 period_ns=0.909 setup_slack_ns=0.005385
      hold_slack_ns=0.005449 ...
    SIGNOFF PASS hiu_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The command took 2,928 s. Every check that the release bars hold passed, with no item open and
``signoff/pending`` empty. From its report: coverage 99.70% of lines and 99.55% of branches; mutants 30 of 30
caught and 19 of 20 (survivor 94, as in every release); the goals gave 1000 requests and 1000 write lines per 1000
memory cycles, an uncontended walk of 71 core cycles (71 for the register walk), 369 cells resized, none added and
no net rerouted. The record check found the grade's figures in ``runs/signoff.csv`` again within 2%: setup
+5.4 ps at SS, hold +5.4 ps, 88.9 mW at the workload, as in grade-1. The lock check is not applicable in a clone
outside the project's own folder. Release 1.2 is signed off.

A first try of the release command in the same clone ran ``signoff run`` directly, before ``make grade-src`` had
made the grade's patched sources in ``build/grade/src``. The design, bench, coverage, mutants, gatesim, rtl, power
and ir checks then failed at once on the missing files (``there is no file build/grade/src/rtl/hiu_pkg.sv``), and
the run was stopped after 15 minutes. ``make grade-signoff`` makes those sources first, and is the way to run it.
