Release 1.3: the compact derivative
===================================

The compact derivative (``hiu_compact``) has the function of release 1.1 at the base grade's clocks, with
``clk_core`` at 1.0 GHz, laid out again on an outline 12.7% smaller for a smaller slot in the chip. The RTL, the
constraints, the scan scheme and the flow scripts are those of the base grade, and every target other than the
outline is unchanged, as ``signoff/hiu_compact.limits.toml`` states. The derivative is a new implementation from
synthesis to GDS, not an ECO, and it is not a drop-in for the base grade's slot: its outline, pin positions and
supply feed points differ (:doc:`integration`).

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``compact/design_compact.json``
     - file lists of the derivative's copy in ``build/compact/src`` (the RTL of 1.1 and the bench of 1.2),
       ``clk_core`` at 1.0 ns and the twelve bench runs of 1.2
   * - ``compact/compact.mk``
     - the derivative's make targets and its outline and placement settings
   * - ``signoff/hiu_compact.toml``
     - the derivative's sign-off: its locked limits, modes, scan port budgets, crossings and supply feed points
   * - ``flow/pin_order.tcl``
     - gives each edge the base grade's pin order over the slots that the pin placer chose on the new outline

The copy is made with the patches of release 1.1 (``eco/rtl.patch``, ``eco/tb.patch``) and the grade's bench patch
(``grade/tb.patch``), so the bench counts the register walk from the start of the write's span (review finding C4).
The constraints are ``constraints/hiu_func.sdc`` and ``constraints/hiu_shift.sdc``.

Making the derivative
---------------------

Each target runs a stage of the base grade's flow in ``build/compact`` with the derivative's sources and settings.
The base grade's placed design must exist first, since it gives the pin order, and ``make compact-place`` builds it
when it is missing.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make compact-src``, ``make compact-bench``
     - the patched copy, and the twelve bench runs at 1.0 ns
   * - ``make compact-synth``, ``make compact-place``
     - synthesis, and the flow through global placement with scan
   * - ``make compact-check-floorplan``, ``make compact-check-floorplan-bad``
     - the floorplan and scan check at 62%, and the same check against the base grade's 54%, which must fail
   * - ``make compact-equiv``, ``make compact-early``
     - equivalence of the placed netlist with the RTL, and the early sign-off of the placed DEF
   * - ``make compact-cts``, ``make compact-grt``
     - clock trees, and global route alone with the demand map in ``build/compact/flow/congestion_map.txt``
   * - ``make compact-route``, ``make compact-layout``
     - routing, and the final database, DEF and GDS
   * - ``make compact-signoff-timing``, ``make compact-eco``
     - timing with sign-off's extraction, and the hold ECO on those parasitics
   * - ``make compact-signoff``
     - the whole sign-off (``COMPACT_SIGNOFF_ARGS=--release`` for the release run)
   * - ``make compact-checks``, ``make compact-kill-sets``
     - clock trees, hold-buffer and SLVT shares and keep-out, the scan shift and reset checks of the final netlist,
       and the mutant kill set against that of release 1.2
   * - ``make compact-views``, ``make compact-image``
     - the hand-off views with their check, and the layout picture
   * - ``make compact-all``
     - every stage from the RTL to the sign-off and checks, as ``make signoff`` runs it after the three released
       levels

Three make variables set the derivative apart. ``COMPACT_UTILIZATION`` (0.62) and ``COMPACT_PLACE_DENSITY`` (0.70)
are passed to the flow as ``START_UTILIZATION`` and ``PLACE_DENSITY``, and ``COMPACT_MACRO_CHANNEL`` (10.8 um) as
``MACRO_CHANNEL``. The flow's defaults of these are the base grade's 0.54, 0.62 and 10.8 um, so the released
levels are built as before (review finding C2).

Outline
-------

The floorplan script sizes the core from the synthesized standard-cell area, the area that the swap to scan flops
adds and the register files, at the starting utilization. It solves for a 1.2:1 die with a margin of 2.16 um on
each side and snaps the core to whole row pairs (0.54 um) and site pairs (0.108 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade
     - Derivative
   * - Standard cells as synthesized
     - 7,513.2 um2
     - 7,495.0 um2
   * - Scan flop growth (11,986 flops)
     - 873.8 um2
     - 873.8 um2
   * - Register files (13)
     - 3,651.6 um2
     - 3,651.6 um2
   * - Core
     - 163.944 x 136.080 um
     - 152.928 x 126.900 um
   * - Die
     - 168.264 x 140.400 um, 23,624 um2
     - 157.248 x 131.220 um, 20,634 um2
   * - Starting utilization
     - 53.96%
     - 61.94%

The snap moves the utilization by at most 0.15 points here, and the floorplan check fails a start outside that
band around 62%. The die of 20,634 um2 is 126 um2 under the limit of 20,760 um2, which leaves room for about 0.6%
more synthesized area (review finding C1).

Floorplan
---------

The data flow runs west to east as in the base grade, and the macro script places everything from the core's
outline. The tracker's two facing pairs end at the west third's boundary, with a 10.8 um channel between them, and
take 27.5 by 67.2 um. The nine two-clock register files stand in three columns of three in the middle third, spread
over the core's height with four equal gaps. Three stacked macros of 33.6 um take 100.8 um of the 126.9 um core
height, so each gap is 6.5 um (8.8 um in the base grade), which leaves 2.5 um of rows between the 2 um halos. The
three columns with their two channels take 46.7 um of the middle third's 51.0 um, and the columns end 33 um west of
the keep-out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade
     - Derivative
   * - Rows free of macros, halos and keep-out (global placement)
     - 15,826 um2
     - 12,938 um2
   * - Cells at global placement
     - 8,763 um2
     - 8,728 um2
   * - Smallest feasible density
     - 0.554
     - 0.675
   * - Placement density
     - 0.62
     - 0.70
   * - Placed utilization (floorplan check)
     - 55.6%
     - 63.8%

The density was set from the trial placement of ``runs/compact-1.rst``. Its demand map showed that the west third
warms from about 40% to 55% of the routing capacity but stays under 90% in 95% of its bins, and that the limit is
the north half of the east third, where the placer puts the tracker's entry-state group, as in the base grade.
A density of 0.70 leaves the placer a little room above the smallest feasible density, global routing had no
overflow, and setup was met by 39.7 ps at global route, so no guide or wider channel was added.

Pins
----

Each edge keeps its ports, layer and order from the base grade. The pin placer first chooses slots on the shorter
edges, and ``flow/pin_order.tcl`` then gives those slots to the ports in the order in which they stand on the base
grade's edge, so the top level meets the same sequence.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Length for pins
     - Tracks a pin (base grade)
   * - west
     - 735
     - M4
     - 131.2 um
     - 3.7 (4.0)
   * - east
     - 585
     - M4
     - 110.2 um, from y = 21 um above the keep-out
     - 3.9 (4.3)
   * - north
     - 84
     - M5
     - 157.2 um
     - 39 (42)
   * - south
     - 19
     - M5
     - 136.2 um, west of the keep-out
     - 149 (161)

Power grid
----------

The grid keeps the base grade's layers, widths and pitches (``flow/pdn.tcl``), so the smaller outline carries
fewer straps: 15 M7 straps and 12 M8 straps a net, against 16 and 13. The top level's M9 straps cross the M8 straps
of their own net at 96 points on ``VDD`` and 84 on ``VSS``, against 104 and 104 (``scripts/feed_points.py`` writes
them into ``signoff/hiu_compact.toml``). Power is about the same as in 1.1, so the drop rises roughly as the feed
points fall. Scaled from the 1.38% and 0.90% of release 1.1, it comes to about 1.5% on ``VDD`` and 1.1% on
``VSS``. The sign-off measured 1.32% on ``VDD`` and 1.10% on ``VSS`` at 83.2 mW (compact-2), inside the design
target of 2%, and :doc:`integration` gives the top level's share of the chip's 3%.

Clock trees and hold
--------------------

The trees are built as in the base grade, and the shorter distances lower their insertion: ``clk_core`` reaches
its registers in 292.5 ps at SS with 39.7 ps of skew, and ``clk_mem`` in 283.1 ps with 31.8 ps, both inside the
design targets of 300 and 60 ps. The hold ECO repairs hold on sign-off's own parasitics at SS, TT and FF in both
modes, with the base grade's margin of 8 ps. It added 1,296 hold buffers, and hold cells take 4.16% of the
standard-cell area of the final routed layout, against 4.56% in the base grade. Every figure of the layout is in
``runs/compact-2.rst``.
