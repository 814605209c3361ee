Release run of 1.0
==================

Release 1.0 is commit 6faefe7. In the clean clone of so-3, brought to that commit (which changed only the README,
documents and run records against the layout of so-3), ``signoff run signoff/hiu.toml --release`` ran on the
layout of so-3 with the release bars, under which no item may be open::

    ERROR power        0 of 1 items passed, 1450 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 1450 s
    PASS  slack        36 of 36 items passed, 793 s
    PASS  mutants      2 of 2 items passed, 1649 s
    PASS  clocks       16 of 16 items passed, 3008 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL hiu (not signed off): 26 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, and the record check found the figures of so-3 again within 2%. The release is
therefore not signed off. Power and IR drop fail only because the command refuses the locked macro power of 0 for
the register files, the two tool items of ``signoff/pending``. ``make ir-standin`` on the same layout measured 83.1
mW and 1.21% and 0.90% of drop (``so-3.rst``). The lock check is not applicable in a clone outside the project's
own folder, and passes there.

``make views`` in the same clone wrote the hand-off views of so-3, and its views check passed (34 checks).
