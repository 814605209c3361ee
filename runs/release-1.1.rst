Release run of 1.1
==================

Release 1.1 is commit 28a2b2f. ``signoff run signoff/hiu_eco1.toml --release`` ran in the clean clone of eco-1 on
its layout, with the release bars, under which no item may be open. The clone stood at 28a2b2f, which adds only the
locked limits of the 1.1 GHz grade to 786363d, the commit that records eco-1, so every file that the command read
was that of the release::

    PASS  frozen       7 of 7 items passed, 496 s
    PASS  slack        36 of 36 items passed, 606 s
    PASS  equiv        6 of 6 items passed, 1096 s
    PASS  bench        18 of 18 items passed, 1801 s
    PASS  gatesim      24 of 24 items passed, 2250 s
    PASS  mutants      2 of 2 items passed, 2354 s
    PASS  ir           2 of 2 items passed, 2538 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=83.152 period_ns=1 setup_slack_ns=0.043972 hold_slack_ns=0.007329 ...
    SIGNOFF PASS hiu_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check found the figures of eco-1 in ``runs/signoff.csv`` again within 2%. The lock check is not
applicable in a clone outside the project's own folder. Mutant 94 survived again, as in eco-1. Release 1.1 is signed
off.
