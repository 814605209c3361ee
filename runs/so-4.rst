Whole sign-off under the revised power limits (so-4)
====================================================

so-4 is the layout of record of release 1.0.1. The revised locked limits take each register file at its own
Liberty power at the workload and give it nothing on top, so power and IR drop now run in the sign-off itself and
``signoff/pending`` is empty. A clean clone of commit fd7bfa7 ran ``make place``, ``make cts route layout``, the
sign-off timing and ``make eco`` with eight threads. The clone was then brought to bc313cf, which changed only the
bench (the release of host 2 after a flush), the plan and the verification notes, and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran there. Make found every layout stage up to date and ran the sign-off timing, the whole
sign-off with ``--record``, the measurements and the checks of the final netlist.

The whole sign-off ended::

    PASS  bench        18 of 18 items passed, 215 s
    PASS  lvs          7 of 7 items passed, 629 s
    PASS  equiv        6 of 6 items passed, 755 s
    PASS  slack        36 of 36 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1434 s
    PASS  mutants      2 of 2 items passed, 1563 s
    PASS  power        5 of 5 items passed, 1640 s
    PASS  ir           2 of 2 items passed, 1779 s
    PASS  clocks       16 of 16 items passed, 3092 s
    figures: ... power_mw=83.133 period_ns=1 setup_slack_ns=0.043723 hold_slack_ns=0.00715 ...
    SIGNOFF PASS hiu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's own folder, and passes in the project. The
record check wrote the run's figures to ``runs/signoff.csv``, which gained ``power_mw`` now that power runs. Power
and IR drop at SS on the workload::

    power total 83.13 mW on the run test=workload, mode func, corner SS
    ir drop/VDD 1.2098 % (at most 3), 7.62 mV at macro_clkbuf_18 (77.49, 127.71)
    ir drop/VSS 0.90429 % (at most 3), 5.7 mV at u_tracker.g_bank[3].u_ram.u_macro (52.51, 86.88)

The mutant draw caught 30 of 30 over all modules and 19 of 20 in control logic. The release phase after a flush in
``test=reset_mem`` now catches the count of host 2's poisoned headers (mutant 23), and the survivor in control
logic only changes which of host 2's two ready bits is high first after a pause (``doc/verification.rst``).

``make measure`` and the checks of the final netlist passed on the same layout, and the target ended with ``make
signoff: sign-off run, measurements and final-netlist checks passed``. The layout is the same as that of so-3, and
so are its figures.

==============================  ========================  ===============
Figure                          so-3                      so-4
==============================  ========================  ===============
Worst setup (SS)                +43.7 ps                  +43.7 ps
Worst hold (shift, FF)          +7.2 ps                   +7.2 ps
Hold cells (share of area)      4.56%                     4.56%
clk_core insertion at SS        319.6 ps                  319.6 ps
Power at SS                     83.1 mW (stand-in)        83.1 mW
IR drop VDD, VSS                1.21%, 0.90% (stand-in)   1.21%, 0.90%
Mutants, all and control        29/30, 19/20              30/30, 19/20
Sign-off verdict                OPEN (power, ir: tool)    PASS
==============================  ========================  ===============
