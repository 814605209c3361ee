release-1.4: release runs of the spare-cell base and the metal-only ECO
=======================================================================

Both levels passed their release runs, ``hiu_meco`` at 23:32 and ``hiu_spare`` at 00:22. The runs used a fresh clone
of commit b98ecd8 (``/var/cache`` build folder, ``THREADS=8``), in which every layout stage was rebuilt from the
committed files by one script: ``make place``, ``cts route layout``, ``signoff-timing``, ``eco``, ``eco1-layout``,
``spare-layout``, ``meco-synth`` and ``meco-layout``, 2,966 s in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
   * - place, then clock trees, routing and layout of 1.0.1
     - 20:36:35, 20:38:15
   * - timing with sign-off's extraction, hold ECO of 1.0.1
     - 20:43:39, 20:50:44
   * - functional ECO of 1.1 (with its timing and repair)
     - 20:54:23
   * - spare stage, synthesis of the patched RTL, metal-only ECO
     - 21:17:56, 21:18:45, 21:19:13
   * - done
     - 21:26:01

Rebuilt layouts
---------------

Every layout that the clone rebuilt matches the earlier clean build of the same stage, byte for byte (DEF without
its header comments, sha256):

.. list-table::
   :header-rows: 1

   * - Layout
     - Compared with
     - Result
   * - 1.0.1, final (``build/flow/final/hiu.def``)
     - rebuild-2, whose record checks equal so-4
     - equal (35ea13d8...)
   * - 1.1, final (``build/eco1/final/hiu.def``)
     - rebuild-2, whose record checks equal eco-1
     - equal (af82a411...)
   * - 1.2, final (``build/grade/final/hiu.def``, ``make grade-layout`` after the chain)
     - rebuild-2, whose record checks equal grade-1
     - equal (909f7da8...)
   * - 1.3, placed (``make compact-place`` after the chain)
     - the clean clone of release-1.3
     - equal (9955c9bb...)
   * - ``hiu_spare``, final
     - spare-1 in the project's build folder
     - equal (9cb6c351...)
   * - ``hiu_meco``, final, before and after the tie-cell fix of d408a97
     - meco-1 and the project's build folder after the fix
     - equal (c5c03dd5... and b483e722...)

The released levels' figures of record therefore still hold for their layouts. Their whole sign-offs were not run
again here, and the derivative's routing was not rebuilt.

Spare-cell base
---------------

The clone was brought to 755a214 (records and CI only since b98ecd8), and ``make spare-signoff
SPARE_SIGNOFF_ARGS=--release`` started at 21:27. The kernel stopped it for lack of memory at about 800 s, after
equiv had passed, while bench builds and view runs shared the machine (``Out of memory: Killed process ...
(python3) ... anon-rss:15883780kB``). A second start, at 16d1a62 with no other sign-off on the machine (only ``make meco-checks`` beside it), ran from
23:33 (2,380 s)::

    PASS  frozen       8 of 8 items passed
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hiu_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures equal those of spare-1, which the record check compared: setup +43.9 ps, hold +7.4 ps, cells added
2,716 with none moved or removed, IR drop 1.38% and 0.90%, power 83.2 mW.

Metal-only ECO
--------------

The clone was brought to 16d1a62, and ``make meco-patch`` made the ECO again with the script of d408a97, which
leaves the freed tie cell on its own net. Its DEF equals the one in the project's build folder. ``make meco-signoff
MECO_SIGNOFF_ARGS=--release`` ran with CI and a views run beside it in its first 20 minutes (2,560 s)::

    PASS  frozen       11 of 11 items passed
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hiu_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Lock was not applicable because the clone has no locked set beside it; ``signoff lock`` passes in the project.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at FF (func, shift)
     - +43.9 ps, +7.7 ps and +7.2 ps
   * - Cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 28 (bound 80)
   * - Clock skew and latency at SS (sign-off), port-register skew
     - 57.8 ps, 324.9 ps, 37.3 ps
   * - IR drop ``VDD``, ``VSS``; power
     - 1.38%, 0.90%; 83.2 mW
   * - Coverage of lines and branches; mutants caught, all and control
     - 100%, 99.77%; 30 of 30, 19 of 20 (survivor 94)

``make meco-checks`` in the clone, on the release run's parasitics, passed: clock trees at SS, TT and FF (49.7 /
320.9 ps on ``clk_core`` and 59.3 / 302.7 ps on ``clk_mem`` at SS, as on the base, since the new sink adds 0.25 ps
to a leaf inside the spread), the hold-buffer and SLVT shares with the used spares counted and the unused ones left
out (4.58%, 0.93%), the keep-out in the GDS, the reset check and scan shift (47 passed, chain 6 with 1,498 flops)
and the floorplan and scan check. ``make meco-kill-sets`` paired 54 of the 55 mutants with release 1.2's draw and
passed.

Not run here: the whole sign-offs of 1.0.1, 1.1, 1.2 and 1.3, and one clean-checkout ``make signoff`` of all six
levels.
