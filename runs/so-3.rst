Whole sign-off after the clock and supply changes (so-3)
========================================================

so-3 is the layout of record. A clean clone of commit 2cfe2fd ran ``make place``, ``make cts route layout``, the
sign-off timing and ``make eco`` with eight threads. The clone was then brought to 8729634, which changed only the
testbench, documents and the arguments of the sign-off target, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
ran there. Make found every layout stage up to date, because none of their inputs had changed, and ran the sign-off
timing, the whole sign-off with ``--record``, the power and IR drop stand-in, the measurements and the checks of the
final netlist.

The sign-off timing before the ECO missed one hold path by 0.2 ps::

    FAIL  slack        35 of 36 items passed, 493 s
    figures: period_ns=1 setup_slack_ns=0.043737 hold_slack_ns=-0.000242

The ECO added 1,307 hold cells with its 8 ps margin and routed 3,784 nets again. The whole sign-off then ended::

    PASS  crossings    7 of 7 items passed, 437 s
    PASS  lvs          7 of 7 items passed, 707 s
    PASS  slack        36 of 36 items passed, 790 s
    PASS  equiv        6 of 6 items passed, 1102 s
    PASS  routing      5 of 5 items passed, 1354 s
    OPEN  power        0 of 1 items passed, 1509 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 1509 s
    PASS  gatesim      24 of 24 items passed, 1561 s
    PASS  drc          3 of 3 items passed, 1565 s
    PASS  mutants      2 of 2 items passed, 1652 s
    PASS  clocks       16 of 16 items passed, 2749 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN hiu (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's own folder, and passes there. Power and IR drop
are open only because the command refuses the locked macro power of 0 (``signoff/pending``). ``make ir-standin``
ran the two checks with 0.001 mW added to each register file::

    PASS  power        5 of 5 items passed, 639 s
    PASS  ir           2 of 2 items passed, 826 s
    figures: power_mw=83.146

    Net              : VDD
    Worstcase IR drop: 7.62e-03 V
    Percentage drop  : 1.21 %
    Net              : VSS
    Worstcase IR drop: 5.70e-03 V
    Percentage drop  : 0.90 %

``make measure`` and the checks of the final netlist passed on the same layout, and the target ended with ``make
signoff: sign-off run, power and IR stand-in, measurements and final-netlist checks passed``:

=========  ====================  ====================
Corner     clk_core skew, ins.   clk_mem skew, ins.
=========  ====================  ====================
SS         48.4 ps, 319.6 ps     58.0 ps, 301.1 ps
TT         42.0 ps, 239.2 ps     50.9 ps, 227.3 ps
FF         39.9 ps, 195.3 ps     46.2 ps, 186.3 ps
=========  ====================  ====================

Hold cells take 4.56% of standard-cell area (6,345 cells), SLVT 0.40% of instances, and the keep-out is clear. The
scan shift simulation passed on all eight chains of the routed netlist after the ECO (47 checks with the reset
simulation). The worst hold path is in scan shift at FF, from ``rst_core_n`` to the core reset synchronizer
(+7.2 ps). The mutant draw caught 29 of 30 over all modules and 19 of 20 in control logic, and the two survivors
are listed in ``doc/verification.rst``.

==============================  ===============  ===============
Figure                          so-2             so-3
==============================  ===============  ===============
Worst setup (SS)                +20.7 ps         +43.7 ps
Worst hold (FF)                 +11.0 ps         +7.2 ps
Placed cells                    62,783           62,878
Hold cells (share of area)      4.53%            4.56%
clk_core insertion at SS        353.1 ps         319.6 ps
clk_mem insertion at SS         327.9 ps         301.1 ps
Power at SS                     148.1 mW         83.1 mW (stand-in)
IR drop VDD, VSS                5.69%, 6.23%     1.21%, 0.90% (stand-in)
Mutants, all and control        27/30, 19/20     29/30, 19/20
Sign-off verdict                FAIL (ir)        OPEN (power, ir: tool)
==============================  ===============  ===============

The power of so-2 counted each register file twice (its own 5 mW and 5 mW from the limits), and its drop was fed at
bumps on the block's M8 straps, while so-3 takes the supply contract of ``doc/integration.rst``.
