Static IR drop and the power grid
=================================

Static IR drop is the one layout limit that the design misses. Three attempts have moved it, each from a cause
seen in the sign-off's voltage map.

First, the drop map of be-r7 (VDD, 20 um bins, feed at one point a bump on M8) showed 9 to 15 mV over the logic of
the east third and 25 to 46 mV over the macro columns, worst over the tracker banks::

    11.0  14.5  19.3  28.6  26.4  21.6  14.7  11.0   9.8
    18.0  28.9  31.0  29.6  31.2  31.9  14.2   9.0   9.0
    21.5  36.6  45.0  33.3  28.7  24.0  15.5  10.3   9.5
    18.9  34.0  35.0  35.9  32.7  32.7  13.2   9.6   9.0

The power check gives the reason: each macro draws about 5 mW by its own Liberty file, and the limits add 5 mW a
macro on top, so the thirteen macros take 131.9 of 148.1 mW at SS, on 4% of the area.

==========  ==========================================================  =========  =========
Attempt     Change                                                       VDD        VSS
==========  ==========================================================  =========  =========
so-1        one feed point a bump, bumps 50 um apart on the M8 straps   10.11%     11.38%
be-r7       five feed points across each 16 um bump pad (231cd33)       7.36%      7.76%
ir-1        M5 straps over the macros every 1.08 um instead of 5.4,     5.69%      6.23%
            M8 straps every 10.8 um instead of 21.6 (f011d4e)
==========  ==========================================================  =========  =========

ir-1 ran ``make place cts route layout`` on the changed grid and ``signoff run --only power,ir``. The worst points
stayed at the tracker banks (35.9 mV at bank 2 on VDD, 39.2 mV at bank 1 on VSS). The 45 M4 rails of each macro now
meet seven M5 straps a net, so the macro grid no longer limits, and the remaining drop is lateral, in the M7 and M8
straps between the bumps and the macro columns.

Corrected macro power
---------------------

The limits were then revised so that nothing is added to the register files' own Liberty power. The sign-off
command refuses that value (``error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
power above zero``), so ``power`` and ``ir`` cannot run under the locked limits, and both stand in
``signoff/pending`` with a reason that starts with ``tool:``. ``make ir-standin`` runs the same two checks with a copy
of the limits that adds 0.001 mW to each register file, the least the command takes (13 uW in all).

ir-2 ran the stand-in on the layout of so-2, rebuilt from the same commit with eight threads (setup +20.6 ps and
hold -8.6 ps before the ECO, as in so-2), with the bump feed of so-2::

    PASS  power        5 of 5 items passed, 658 s
            fail drop/VDD: 3.0546 % (at most 3), 19.2 mV at u_tracker.g_bank[2].u_ram.u_macro (52.51, 53.664)
            fail drop/VSS: 3.5154 % (at most 3), 22.1 mV at u_tracker.g_bank[1].u_ram.u_macro (33.394, 86.88)
    figures: power_mw=83.166

The thirteen register files draw 66.9 mW of the 83.2 mW (``power/instances.tsv``), 5.15 mW each, near the
specification's 5 mW. Halving the macro load brought the drop from 5.69% to 3.05% on VDD.

Supply contract
---------------

The bump model of so-1 and so-2 landed bumps directly on the block's M8 straps. A block inside a larger die owns
no bumps, and the chip's bumps feed the chip's mesh on M9, the top routing layer, which crosses the block's M8 pins.
The contract in ``doc/integration.rst`` was chosen from that plan before it was measured: M9 straps 1.6 um wide, a
pair every 21.6 um (15% of M9), joined to the block at every crossing with an M8 strap of the same net, 104 feed
points a net. ``scripts/feed_points.py`` writes them into ``signoff/hiu.toml`` from the final DEF.

ir-3 ran the stand-in on the same layout with the contract's feed points. Both drop items passed (the run's only
failures were the two pending rows of so-2, which nothing failed under any more), and the analysis logs
(``ir/VDD.log``, ``ir/VSS.log``) read::

    Net              : VDD
    Worstcase IR drop: 7.66e-03 V
    Percentage drop  : 1.22 %
    Net              : VSS
    Worstcase IR drop: 5.70e-03 V
    Percentage drop  : 0.90 %

The map (worst drop per 20 um bin in mV, VDD, north up, west left) shows what is left. The worst points are the
short rows between the two northern write-buffer columns (7.7 mV at x = 77.5 um, y = 127.7 um), where the core
grid's straps reach the rails through a narrow channel, and the tracker banks (6.2 to 6.4 mV)::

     1.6   1.7   1.8   7.7   3.4   2.3   1.6   1.3   0.7
     1.9   3.2   3.2   4.6   5.3   4.8   1.5   1.1   0.9
     1.9   5.6   6.2   6.1   3.2   2.0   1.4   1.1   1.1
     2.5   3.7   4.0   4.8   5.3   4.8   1.8   1.7   1.0
     1.9   5.5   6.2   6.4   3.0   2.3   1.8   2.2   1.1
     1.8   2.3   3.0   4.2   5.2   4.7   1.4   1.4   1.4
     1.6   1.6   1.0   2.0   2.6   1.2   1.3   1.6   0.0

==========  ============================================  =========  =========
Run         Load and feed                                 VDD        VSS
==========  ============================================  =========  =========
so-2        macros at about 10 mW, bumps 50 um apart      5.69%      6.23%
ir-2        macros at 5.15 mW, bumps 50 um apart          3.05%      3.52%
ir-3        macros at 5.15 mW, M9 contract                1.22%      0.90%
==========  ============================================  =========  =========

Both rails now meet the 2% design target with the grid of so-2, so the grid was not changed further. Wider M7
straps over the tracker banks and more M5-to-M2 vias in the channels between the write-buffer columns are the next
steps if the top level's own drop needs more of the 3%.
