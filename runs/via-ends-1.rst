via-ends-1: supply vias at strap ends, and the sign-offs of the levels' final layouts
=====================================================================================

What was found
--------------

Every level laid out in the base grade's outline had two ``VSS`` V5 cuts, 24 x 288 nm, flush with the end of a
24 nm M5 strap where it ends on an M6 strap, at (58.956, 51.273) and (58.956, 89.073) um, in the 0.49 um channel
between the tracker and write-buffer register-file columns. The kit's rule V5.M5.EN.1 wants 11 nm of M5 on two
opposite sides of a V5 cut; these had 0 nm on the left, right and strap-end sides. The sign-off command's DRC,
which runs the kit's deck, passed these layouts: the deck measures the enclosure by projection and does not mark a
cut at a line end, and on a large die it reads only some windows.

The own check ``scripts/check_via_enclosure.py`` (``make measure-vias``) on the base grade's final GDS written
without the new step (the routed database of this run's base grade, final stage run with ``PRE_FINAL_REPORT_TCL``
empty, in a scratch variant)::

    V5.M5.EN.1: 26894 cuts, 2 not enclosed by 11 nm on two opposite sides
      V5.M5.EN.1 at (58.956, 51.273) um, cut 24 x 288 nm, enclosure left 0, right 0, bottom 0, top 200+ nm
      V5.M5.EN.1 at (58.956, 89.073) um, cut 24 x 288 nm, enclosure left 0, right 0, bottom 200+, top 0 nm
    FIGURE via_enclosure_failures 2
    FAIL: 2 cuts not enclosed on two opposite sides

It found no other cut of V1 to V7 short of its rule's minimum.

What changed
------------

``flow/pdn_via_ends.tcl`` runs in the flow's final stage (``PRE_FINAL_REPORT_TCL``), on the routed database, and
removes each supply via whose cut the lower metal of its own net does not enclose on two opposite sides, on V5, V6
and V7. It fails where a removal would leave the strap without another cut of the same layer. In the base grade it
removes the two cuts above; each strap keeps six other V5 cuts (its log: ``pdn_via_ends: removed VSS V5 cut at
(58.956, 51.273) um, 6 other V5 cuts stay on the M5 strap``). Every later stage starts from that database, so it
removes none in the hold ECO, the ECO of 1.1, the grade's swaps, the spare stage and the metal-only ECO; in the
repair level's own layout it removes the same two. In the compact derivative's outline it removes none.

Builds
------

On a new machine, from commit a8e2e6d (the step as committed in 0f14ff2, with its comment edited), at
``THREADS=8``: ``make place`` (65 s), ``make cts route`` (289 s), then ``layout``, ``signoff-timing``, ``eco``,
``eco1-layout``, ``grade-layout``, ``spare-layout``, ``meco-synth``, ``meco-layout`` (1,797 s), beside them
``make eco2-layout`` (780 s, no ECO: the routed layout met sign-off's slack and electrical checks), and then the
derivative's ``compact-layout``, ``compact-signoff-timing`` and ``compact-eco`` (1,351 s).

Each level's final DEF, without its header comments, with the two cut lines put back where they stood, has the
sha256 recorded for that level's release layout, so the layouts differ from the releases' only by the two cuts:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 with the two cuts put back
     - Record
   * - 1.0.1, final (``build/flow/final/hiu.def``)
     - 35ea13d8...
     - release-1.4, eco2-2
   * - 1.1, final (``build/eco1/final/hiu.def``)
     - af82a411...
     - release-1.4, eco2-2
   * - 1.2, final (``build/grade/final/hiu.def``)
     - 909f7da8...
     - release-1.4
   * - ``hiu_spare``, final
     - 2263bf1d...
     - eco2-2 (spare-1 recorded 9cb6c351...)
   * - ``hiu_meco``, final
     - b483e722...
     - release-1.4, eco2-2
   * - ``hiu_eco2``, routed and final
     - 6a659d2d..., cea09579...
     - release-1.5

The derivative's placed DEF has the sha256 of release 1.3 (9955c9bb...); its final DEF has no recorded sum.

Sign-offs
---------

Each level's whole sign-off with ``--release``, one at a time in the project's build folder, on the working tree
of commit f265dff (later commits change documents and records only), then the level's own checks
(``make *-checks``, which now include the via enclosure check, and the kill sets where the level has them):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time (UTC)
     - Setup SS, worst hold (ps)
     - IR drop, power
     - Own checks
   * - ``hiu_eco2``
     - ``SIGNOFF PASS hiu_eco2: 30 passed`` (frozen 8 of 8, record 21 of 21)
     - 10:19 to 11:06
     - +47.8, +8.1
     - 1.25%, 84.2 mW
     - ``make eco2-checks`` passed (V5: 28,477 cuts, 0 short), kill set 54 of 55 paired
   * - ``hiu_meco``
     - ``SIGNOFF PASS hiu_meco: 30 passed`` (frozen 11 of 11, record 19 of 19)
     - 11:06 to 11:50
     - +43.9, +7.2
     - 1.38%, 83.2 mW
     - ``make meco-checks`` passed (V5: 28,400 cuts, 0 short), ``make meco-kill-sets`` passed
   * - ``hiu_spare``
     - ``SIGNOFF PASS hiu_spare: 30 passed`` (frozen 8 of 8, record 19 of 19)
     - 11:50 to 12:40
     - +43.9, +7.4
     - 1.38%, 83.2 mW
     - ``make spare-checks`` passed (V5: 28,357 cuts, 0 short), ``make spare-kill-sets`` passed
   * - ``hiu``
     - ``SIGNOFF PASS hiu: 29 passed`` (record 18 of 18)
     - 12:40 to 13:26
     - +43.7, +7.2
     - 1.21%, 83.1 mW
     - ``make measure`` passed (V5: 26,896 cuts, 0 short), ``make final-netlist-checks`` passed (47 of 47)
   * - ``hiu_1100mhz``
     - ``SIGNOFF PASS hiu_1100mhz: 30 passed`` (frozen 24 of 24, record 19 of 19)
     - 13:26 to 14:17
     - +5.4, +5.4
     - 1.46%, 88.9 mW
     - ``make grade-checks`` passed (V5: 28,343 cuts, 0 short)
   * - ``hiu_eco1``
     - ``SIGNOFF PASS hiu_eco1: 30 passed`` (frozen 7 of 7, record 19 of 19)
     - 14:17 to 14:56
     - +44.0, +7.3
     - 1.38%, 83.2 mW
     - ``make eco1-checks`` passed (V5: 28,343 cuts, 0 short)

Every figure is the level's figure of record. The levels of 1.1, 1.2, 1.4 and 1.5 pass 30 checks where their
release runs in fresh clones passed 29, because the lock check applies in the project's folder. The derivative's final GDS passed the via enclosure check (V5:
26,673 cuts, 0 short); its layout is not changed by the step, and its sign-off was not run again.

Not run
-------

The derivative's sign-off
was not run again. The hand-off views of the levels were not written again. ``make signoff`` over all seven levels
from a clean checkout was not run; the levels ran one at a time in the project's build folder as above.
