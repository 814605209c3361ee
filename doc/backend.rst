Back end: clock trees, routing and hand-off
============================================

The back end takes the placed design of ``make place`` to a signed-off GDS. It runs the flow's stages from
placement repair to the final report with the settings in ``flow/backend.mk`` and the hooks next to it, then an
ECO on sign-off's own extraction, and writes the views that the top level reads. The commands that run each step
are named in ``tools/``.

Running it
----------

From a placed design you run the stages in order. Each writes into the flow variant ``BE_VARIANT`` (default
``base``, the variant that ``make place`` fills), so that you can try a change beside the main run.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Result
   * - ``make cts``
     - port buffers, placement repair, clock trees, setup and hold repair in both modes
     - ``4_cts.odb``
   * - ``make route``
     - global route with repair in both modes, detailed route, fill cells
     - ``5_route.odb``
   * - ``make layout``
     - final database, DEF, netlist and GDS, copied to ``build/flow/final``; before the database is written,
       ``flow/pdn_via_ends.tcl`` removes supply cuts that their lower strap does not enclose on two opposite sides
       (every level's final stage runs it)
     - ``6_final.gds``
   * - ``make signoff-timing``
     - sign-off's slack and electrical checks, which leave its extraction in ``build/signoff/hiu/parasitics``
     - report and SPEF
   * - ``make eco``
     - port buffers, slew and hold repair on sign-off's parasitics of the published layout (``ECO_FROM``),
       incremental route, new GDS in ``BE_VARIANT_eco``
     - ``build/flow/final``
   * - ``make signoff-run``
     - the whole sign-off
     - ``build/signoff/hiu``
   * - ``make views``
     - GDS, LEF abstract, netlist, SPEF, Liberty per corner and SDC per mode
     - ``build/views``
   * - ``make layout-image``
     - the picture in ``doc/img/hiu_layout.png``
     - PNG

``make signoff`` runs all of these from the netlist, followed by ``make measure``. Note that ``make eco`` needs a
sign-off extraction of the same layout, because it reads sign-off's parasitics by net name.

Clock trees
-----------

Each of the three functional trees is built from the output of its clock mux (``u_core_clock_mux``,
``u_mem_clock_mux`` and ``u_apb_clock_mux``), which also selects ``scan_clk`` in shift. The trees use LVT BUFx12
and BUFx8. Clock wires are estimated with M5's resistance, about 19 ohm/um against the platform's 51, and are
routed on M5 and M6 under a rule of double width and spacing, which every clock net gets after the tree is built.
The tree builder is held to 40 ps of skew, half the specification's limit, so that routing and the macro pins can
use the rest.

The tree builder puts a root buffer of its own at each clock pin and moves the port buffer and the clock mux to
the middle of the tree. The port buffer then only adds a stage, 38 ps at SS on clk_core, so it is taken out after
the tree is built, and the root buffer at the pin serves as the port's buffer (``runs/clock-tree.rst``).

The thirteen register files are taken off their clock nets before the tree is built, because the tree builder
would otherwise put them on a shallow tree of their own. Afterwards each macro clock pin gets a BUFx8 beside the
macro, fed from the tree net two levels above the leaves of the flops that drive the macro's data pins, and only
from the macro pin's own tree. On estimated wires the pins then arrive 4 to 40 ps ahead of those flops at the slow
corner, which helps hold into the macros (50 ps of hold time, derated by 10%).

In scan shift all three trees carry ``scan_clk``. Paths into the core domain that are false for hold in the
functional mode are then timed against the core tree, which is the deepest (10,882 sinks, eight levels). Buffers
are added at the roots of the clk_mem and pclk trees until their mean insertion reaches the core tree's or
``CLOCK_BALANCE_PS`` (300 ps), whichever is less.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Design target
     - Where it is set
   * - skew, clk_core and clk_mem, macros included
     - 80 ps
     - 60 ps
     - tree builder limit 40 ps
   * - insertion delay, clk_core and clk_mem
     - 350 ps
     - 300 ps
     - ``CLOCK_BALANCE_PS``
   * - hold margin in the flow
     - none
     - 10 ps
     - ``HOLD_SLACK_MARGIN``

Hold repair
-----------

Timing is repaired at the slow and the fast corner together, with the register file's typical view standing in
at both. Hold is repaired first in the functional mode and then again with the shift mode loaded, and the log
counts the hold cells of each pass (``Hold cells:`` in the clock tree log). The HB1xp67 to HB4xp67 delay cells are
free for this, while the other xp cells stay barred. The same two modes are loaded again before global route, so
that repair there keeps shift hold too. The ECO repairs hold to 8 ps (``ECO_HOLD_MARGIN``), because it
times both corners in one session and read input port paths up to 4 ps better than sign-off, which times each
corner with its own mean clock arrival. Note that any margin of zero or more also pads ends that meet hold
narrowly. For a second round that should only mend a few faults, give ``ECO_HOLD_MARGIN=-0.01``.

Routing
-------

Signals route on M2 to M7. The global router's derating was set from its congestion report: with a flat 0.25 the
overflow sat on M6 (54 of 78 gcell edges) and M4, at the macros' pin edges, while M5 and M7 were a fifth used. M4
now gets 0.15, M5 0.20, M6 0.10 and M7 0.15, and M2 and M3 keep 0.25 for pin access. These settings are made in
``flow/pre_grt.tcl`` and not at the floorplan, because the placer would read them too.

The register file pins are 24 nm squares on the macro edge. Their edge must have the right phase against the M5
tracks, or detailed routing leaves hundreds of M4 faults there. The floorplan's macro placement moves each macro
by up to four sites so that a west-facing edge has a track 18 nm inside it and an east-facing edge lies midway
between two tracks. The southeast keep-out carries obstructions on M1 to M5, so no signal or fill metal below M6
is placed there.

Power feed for sign-off
-----------------------

Sign-off feeds each supply at every crossing of the top level's M9 straps with the block's M8 straps of the same
net, 104 points a net, as the supply contract in :doc:`integration` states. ``scripts/feed_points.py`` writes the
points from the final DEF into ``signoff/hiu.toml`` under ``[power]``. If the contract or the M8 straps change, run
it again and replace the two lists.

The locked limits take each register file at its own Liberty power at the workload, so power and IR drop come
from the sign-off run itself.

Hand-off views
--------------

``make views`` writes each Liberty model in a session that loads only its corner, because with several corners
loaded a fast model takes the slow clock-to-output. The models are written from the functional constraints
without ``set_driving_cell``, which would otherwise be counted into every arc. The kit has one set of RC rules, so
the SPEF files of the three corners are equal.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hiu.gds``
     - final layout, register files as empty cells
   * - ``hiu.lef``
     - abstract with pins and blockages of the used layers
   * - ``hiu.v``
     - final netlist without fill and tap cells
   * - ``hiu_slow.lib``, ``hiu_typ.lib``, ``hiu_fast.lib``
     - timing models at SS, TT and FF
   * - ``hiu_slow.spef`` (and the same for typ and fast)
     - extracted parasitics
   * - ``hiu_func.sdc``, ``hiu_shift.sdc``
     - constraints of each mode as timed on the final layout
