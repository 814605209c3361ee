Release run of 1.2
==================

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

The checks that fail are exactly the open rows of ``signoff/pending``: the two runs of the locked bench that fail at
0.909 ns, and coverage, mutants and the register walk goal, which need those runs. Every other check passed, and
the record check found the figures of grade-1 again within 2%. Release 1.2 is therefore not released.
