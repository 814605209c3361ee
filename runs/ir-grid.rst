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

What is left
------------

The limit is 3% for the chip, shared between the levels. A block that the top level feeds over an M9 mesh sees
feed points at every crossing of that mesh with its M8 straps, which would cut most of the lateral drop measured
here. That needs the top level's grid plan, which this project does not have, so the bump model above stays.
Within the block the next steps are wider M7 straps over the tracker and the middle columns, where signal routing
on M7 leaves room, and M6 straps over the macros at the M5 pitch. The item stays open in ``signoff/pending``.

The limits' ``macro_mw`` of 5 mW is added to each macro's own Liberty power, so each macro counts about 10 mW,
while the requirement takes each SRAM as 5 mW. With 5 mW a macro the macro share of the current would halve.
