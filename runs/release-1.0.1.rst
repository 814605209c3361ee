Release run of 1.0.1
====================

Release 1.0.1 is commit bd39cdc, the commit that records so-4. ``signoff run signoff/hiu.toml --release`` ran in
the clean clone of so-4 on its layout, with the release bars, under which no item may be open. The clone stood at
bc313cf with the ``runs/signoff.csv`` that so-4 had written, so every file that the command reads was that of
bd39cdc, which adds only the README, documents and run records::

    PASS  bench        18 of 18 items passed, 500 s
    PASS  lvs          7 of 7 items passed, 555 s
    PASS  equiv        6 of 6 items passed, 599 s
    PASS  slack        36 of 36 items passed, 659 s
    PASS  power        5 of 5 items passed, 1662 s
    PASS  mutants      2 of 2 items passed, 1694 s
    PASS  ir           2 of 2 items passed, 1803 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=83.133 period_ns=1 setup_slack_ns=0.043723 hold_slack_ns=0.00715 ...
    SIGNOFF PASS hiu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check found the figures of so-4 in ``runs/signoff.csv`` again within 2%, power included. The lock check
is not applicable in a clone outside the project's own folder, and passes in the project. Release 1.0.1 is signed
off.
