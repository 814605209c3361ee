Integration notes
=================

The block ``hiu`` is delivered as one flat hard macro of 168.264 by 140.400 um in ASAP7. It holds 62,878 placed
cells and thirteen ``fakeregfile_128x64`` register files (so-3), and it runs on three asynchronous functional clocks,
``clk_core`` at 1 GHz, ``clk_mem`` at 800 MHz and ``pclk`` at 100 MHz, with ``scan_clk`` for scan shift. This page
gives what you need to place it, connect it and time it in your chip. The port behaviour is in :doc:`interface`.

Each figure below names the run it comes from (see ``runs/runs.csv``). The views in ``build/views`` were written
from so-3 by ``make views`` in the same clone. The layout of record of release 1.0.1, so-4, is the same layout
rebuilt from a clean clone, with the same timing, clock and cell figures, and its sign-off run gives the power and
IR drop below.

Views
-----

``make views`` writes the views into ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``hiu.gds``
     - The thirteen ``fakeregfile_128x64`` instances are empty cells. You must merge them with the memories' own
       layouts.
   * - LEF abstract
     - ``hiu.lef``
     - Signal pins on M4 (west, east) and M5 (north, south), supply pins on the M7 and M8 straps, the keep-out open
       on M1 to M5.
   * - Liberty
     - ``hiu_slow.lib``, ``hiu_typ.lib``, ``hiu_fast.lib``
     - Functional mode at SS, TT and FF, one session a corner, from the functional SDC without driving cells.
   * - Netlist
     - ``hiu.v``
     - The final routed netlist without fill and tap cells, scan chains included.
   * - Parasitics
     - ``hiu_slow.spef``, ``hiu_typ.spef``, ``hiu_fast.spef``
     - Extracted from the final layout for each corner. ASAP7 has one set of RC rules, so the three files are equal.
   * - Constraints
     - ``hiu_func.sdc``, ``hiu_shift.sdc``
     - One for each mode as timed on the final layout, written from ``constraints/`` with each port budget
       referenced to the clock pin of one register.

Each Liberty view is written in a session that loads only its corner, because with several corners loaded a
fast model takes the slow clock-to-output delay. The driving cells are left out of the SDC that the models are
written from, because they would otherwise be counted into every arc, and your top level drives the ports itself.

Views check
~~~~~~~~~~~

``make views`` ends with a check (``scripts/check_views.py`` and ``scripts/check_views_timing.tcl``, also run by
``make views-check``) that reads the views back as a top level does. It fails when a view is missing or cannot be
read. It compares:

* the LEF outline, class and origin with the final DEF,
* the edge and layer of each signal pin with the pin plan, including the limits at the keep-out,
* the M1 to M5 obstructions of the abstract, which must cover the outline and leave the keep-out open,
* the ports of ``hiu.v``, ``hiu.lef`` and the three Liberty files (1,423 port bits in 60 ports),
* for each corner, the worst port slack of a test top timed with the Liberty view and the functional SDC, against
  the block's port slack on the final layout.

The view's slack minus the block's must lie between -10 ps and S + 10 ps, where S is the widest spread at that
corner between the maximum and the minimum clock tree path that the view gives for a clock pin. The 10 ps on
either side covers the interpolation in the view's slew and load tables. The spread is allowed because the two
count from different points. The block counts each port budget from the clock arrival at one register near the
mean of its tree, with the 5% derates of the SDC on that register's clock path. A timer that reads the view puts the
block's registers on the ideal clock edge and takes the view's minimum tree path for one side of each check and the
maximum for the other.

.. list-table::
   :header-rows: 1

   * - Corner
     - S (``clk_core``)
     - Band
     - Differences seen
     - Run
   * - slow
     - 61.0 ps
     - -10 to +71.0 ps
     - +10.4 to +59.1 ps
     - so-3
   * - typ
     - 52.5 ps
     - -10 to +62.5 ps
     - +3.7 to +40.2 ps
     - so-3
   * - fast
     - 47.0 ps
     - -10 to +57.0 ps
     - +2.5 to +35.2 ps
     - so-3

A top level that times the Liberty view with ideal clocks will therefore see up to about 60 ps more port slack than
the block has, and the largest excess is on the input hold paths at the slow corner. Do not take that margin. Hold the block's port
budgets at the top level instead. They are set in ``constraints/hiu_func.sdc`` against each clock's mean arrival in
the block, and they give the top level the share of the cycle below, outside the block, for an input from the clock
edge to the pin and for an output from the pin to the next edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input and output budget
     - Minimum delay
   * - west
     - ``cxl_*``, ``rst_core_n``
     - ``clk_core``, 1000 ps
     - 400 ps
     - 0 ps
   * - east
     - ``mem_*``, ``rst_mem_n``
     - ``clk_mem``, 1250 ps
     - 625 ps
     - 0 ps
   * - north
     - ``apb_*``, ``irq``
     - ``pclk``, 10000 ps
     - 5000 ps
     - 0 ps

With a minimum delay of 0, an input's hold check inside the block compares your wire to the pin with the spread of
the block's tree. In functional mode ``scan_out`` takes the west budget against ``clk_core``, because each chain
ends on a ``clk_core`` flop.

Placement at the top
--------------------

The block must be placed in R0, without rotation or mirroring. Its pin edges, its keep-out corner and the supply
contract below are fixed in block coordinates, and the abstract declares no symmetry. The block is a 1.2:1 rectangle,
168.264 um wide and 140.400 um tall. The CXL controller must sit against the west edge and the memory controller
against the east edge, because their port budgets leave no room for long top-level wires. The APB bus and the
interrupt come in on the north edge, and the scan ports on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Extent
   * - west
     - ``cxl_*``, ``clk_core``, ``rst_core_n``
     - M4
     - 735
     - whole edge
   * - east
     - ``mem_*``, ``clk_mem``, ``rst_mem_n``
     - M4
     - 585
     - from y = 21 um, above the keep-out
   * - north
     - ``apb_*``, ``pclk``, ``irq``
     - M5
     - 84
     - whole edge
   * - south
     - ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - M5
     - 19
     - up to x = 147.264 um, west of the keep-out

The pin plan (``flow/io_pins.tcl``) keeps 1 um between the pins and the keep-out. In so-3 the lowest east pin starts
at y = 21.024 um and the last south pin ends at x = 128.760 um.

Keep-out
~~~~~~~~

The southeast corner, x from 148.264 to 168.264 um and y from 0 to 20 um, is a 20 by 20 um keep-out for the sense
lines of the process and thermal monitor, which you place against that corner. It holds no cells and no signal,
fill or supply metal below M6. The abstract leaves it open on M1 to M5, so your sense lines can be routed into it
from the south and east on those layers. The block's M6 and higher layers run over the keep-out, and the abstract
obstructs M6 to M8 over the whole outline, keep-out included. Your routing over the block is therefore on M9.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other, and every crossing between them is inside the block,
with its synchronizers. Declare them asynchronous at the top level. Each clock enters at its own edge (``clk_core``
west, ``clk_mem`` east, ``pclk`` north) and passes a clock mux at the root of its tree, which selects ``scan_clk``
when ``test_mode`` is 1.

The insertion delay below is the latest arrival at any sink of the tree, from the clock pin, with the 5% late
derate of the functional constraints (``make measure-clocks``; for ``pclk``, ``CLOCKS=pclk make measure-clocks``).
The ``clk_mem`` and ``pclk`` trees carry root buffers that bring their mean insertion to the ``clk_core`` tree's, so
that the three trees match in scan shift.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Run
   * - ``clk_core``
     - 319.6 ps
     - 239.2 ps
     - 195.3 ps
     - so-3
   * - ``clk_mem``
     - 301.1 ps
     - 227.3 ps
     - 186.3 ps
     - so-3
   * - ``pclk``
     - 287.3 ps
     - 212.4 ps
     - 170.2 ps
     - so-3

Each arc of the Liberty views is measured from the block's clock pin and already contains the block's clock tree.
At the slow corner, for example, the setup arc of ``cxl_m2s_req_valid`` against ``clk_core`` is -72 ps and the
clock-to-output arc of ``cxl_s2m_ndr_valid`` starts at 381 ps, both at the smallest slew and load (so-3). The clock
pins also carry the tree's range as a minimum and a maximum clock tree path (``clk_core`` 236.4 to 296.1 ps at the
slow corner, so-3). End your clock trees at the block's clock pins and balance them with that insertion, so that
the block's registers switch with yours, as the port budgets assume. Do not add the insertion again when you time
the top level, as a clock latency or otherwise, because the arcs hold it already.

Each reset is active low, may be asserted and released at any time, and must stay low for at least four cycles of
its own clock and 12 ns. Inside the block it is synchronized to its clock by two flops, and the block's registers
take it at the third rising edge of that clock after the pin changes. The functional constraints bound each reset
from its pin to its synchronizer by one period of its clock and check no hold on it, so no synchronizer is needed
for it at the top level.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Bound from the pin
   * - ``rst_core_n``
     - ``clk_core``
     - 1000 ps
   * - ``rst_mem_n``
     - ``clk_mem``
     - 1250 ps
   * - ``apb_presetn``
     - ``pclk``
     - 10000 ps

Scan
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. ``scan_in`` is ignored then, and each ``scan_out``
is held at 0 by an AND with ``scan_en`` behind the last flop of its chain. In scan shift both are 1, the root muxes
pass ``scan_clk`` to all three trees, and the eight chains shift on the rising edge of ``scan_clk`` from
``scan_in[n]`` to ``scan_out[n]``. Shift runs at 100 MHz, the 10 ns period of ``constraints/hiu_shift.sdc``, which
gives 2 ns of each cycle to the path outside the block on ``scan_in`` and on ``scan_out``.

Along each chain the flops of ``pclk`` come first, then those of ``clk_mem`` and then those of ``clk_core``. The
chains hold 11,986 scan flops and 16 lockup latches in all (so-3, ``build/flow/scan_chains.tsv``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan flops
     - ``pclk``
     - ``clk_mem``
     - ``clk_core``
     - Lockup latches
   * - 0, 2, 3, 5, 7
     - 1,499
     - 11
     - 232
     - 1,256
     - 2
   * - 1, 4, 6
     - 1,497
     - 11
     - 231
     - 1,255
     - 2

A lockup latch (DLLx1, transparent while its clock is low) sits at each change of domain, one after the last
``pclk`` flop and one after the last ``clk_mem`` flop. It is clocked by the domain that it follows and placed at
that domain's last flop. It holds the bit for half a cycle, so the first flop of the next domain keeps its hold
margin although the trees differ. The latches are named after the domain they lead into (``scan_lockup_0_clk_mem``
and ``scan_lockup_0_clk_core`` on chain 0, and so on), and ``flow/scan_stitch.tcl`` inserts them.

The chains invert. The ASAP7 scan flops (SDFHx1 and its larger sizes) have a QN output only, and each flop's QN
drives the next flop's scan input. All eight chains have an odd number of flops, so each ``scan_out[n]`` gives the
inverse of the bit shifted into ``scan_in[n]`` 1,499 or 1,497 cycles earlier. The latches do not invert. The shift
simulation in ``scripts/scan_shift/`` confirmed the length, order and polarity of all eight chains on the routed
netlist of so-3 after the ECO.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M8 straps, 1.6 um wide and running east to
west across the core (x from 2.16 to 166.10 um), each net every 10.8 um (``VSS`` at y = 4.16 + 10.8k um, ``VDD`` at
y = 6.76 + 10.8k um, k = 0 to 12). The M7 straps below them are pins too, but the top level is not expected to use
them.

Supply contract
~~~~~~~~~~~~~~~

The block is placed inside a larger die, so it owns no bumps. The chip's bumps feed the chip's power mesh on M9,
the top routing layer, and that mesh runs over the block. You must provide:

* M9 straps 1.6 um wide, ``VDD`` centred at x = 3.6 + 21.6k um and ``VSS`` at x = 14.4 + 21.6k um in block
  coordinates (k = 0 to 7), over the full height of the block. Place the block so that its origin falls on the
  21.6 um pitch of your mesh.
* A via array at every crossing of such a strap with an M8 strap of the same net, which gives 104 feed points a
  net.

A pair of straps every 21.6 um takes 15% of M9 over the block, which leaves M9 for the chip's own signals. The
block's IR drop is measured from those crossings, each taken at the nominal supply. Your own drop from the bumps to
the crossings adds to the block's, and the sum must stay within 3% of the supply.

Measured drop
~~~~~~~~~~~~~

At SS and the workload, the block drops 1.21% on ``VDD`` (7.6 mV) and 0.90% on ``VSS`` (5.7 mV) under this
contract (so-4, the sign-off run of release 1.0.1), which leaves you 1.8% of the supply. The worst points are the short rows between the northern
write-buffer macros and the tracker banks. ``runs/ir-grid.rst`` describes the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at the workload, SS
     - 83.1 mW
     - so-4
   * - Of which the thirteen register files
     - 66.9 mW
     - so-4
   * - IR drop on ``VDD``, ``VSS``
     - 1.21%, 0.90%
     - so-4
   * - Hold cells, share of standard-cell area on the final routed layout
     - 4.56%
     - so-3

GDS from commit 0f14ff2 on
~~~~~~~~~~~~~~~~~~~~~~~~~~

Take each level's GDS from a build at commit 0f14ff2 or later. The GDS built at the release commits of 1.0.1, 1.1,
1.2, 1.4 and 1.5 has two ``VSS`` V5 cuts at (58.956, 51.273) and (58.956, 89.073) um that break the kit's rule
V5.M5.EN.1; the final stage now removes them, and nothing else of the layout changes: each level's final DEF equals
its release's but for those two cuts, and the ``VSS`` straps that held them keep six other V5 cuts each
(``runs/via-ends-1.rst``). The supply contract is unchanged. The views were not written again in that run. Release
1.3's outline has no such cut.

What the neighbours must do
---------------------------

* The CXL controller must replace a beat that was not accepted by a beat of another host, so that a host out of
  resources stalls only itself.
* The CXL controller pairs read data with DRS headers by ``cxl_s2m_drs_index``. A DRS header with
  ``cxl_s2m_drs_nodata`` set has no data beat.
* After a core reset, read data of requests issued before the reset may still arrive through the bypass with no
  DRS header. The CXL controller, which is reset with ``rst_core_n``, must drop such beats.
* The memory controller returns exactly one completion for every request it accepted, and it is reset together
  with ``rst_mem_n``.

Release 1.1
-----------

Release 1.1 adds isolation by a ``HOST_STATE`` write (:doc:`eco`) as a functional ECO on the layout of 1.0.1. Nothing
changes at the boundary: the ports, pins, pin order, outline, keep-out, clock trees, scan chains, supply contract
and port budgets are those of 1.0.1, and the sign-off's frozen check holds the ports, pins, outline, placement of
every remaining cell and the clock tree. The figures that move are these (eco-1, ``runs/eco1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (so-4)
     - 1.1 (eco-1)
   * - Worst setup at SS, worst hold (shift, FF)
     - +43.7 ps, +7.2 ps
     - +44.0 ps, +7.3 ps
   * - ``clk_core`` insertion and skew at SS, TT, FF
     - 319.6 / 48.4, 239.2 / 42.0, 195.3 / 39.9 ps
     - 320.9 / 49.7, 240.2 / 42.9, 196.0 / 40.6 ps
   * - ``clk_mem`` insertion and skew at SS, TT, FF
     - 301.1 / 58.0, 227.3 / 50.9, 186.3 / 46.2 ps
     - 302.7 / 59.3, 228.6 / 52.1, 187.5 / 47.3 ps
   * - Power at the workload, SS
     - 83.1 mW
     - 83.2 mW
   * - IR drop on ``VDD``, ``VSS``
     - 1.21%, 0.90%
     - 1.38%, 0.90%
   * - Liberty views against the block's port slack
     - up to 59 ps more (so-3)
     - up to 60.5 ps more (slow input hold), 34 checks pass (``make eco1-views``)

Balance your trees to the insertion of 1.1 if you take its views, and leave yourself 1.6% of the supply for the
drop from the bumps to the crossings. The views of 1.1 are written by ``make eco1-views`` into
``build/views-eco1``.

Release 1.2, the 1.1 GHz grade
------------------------------

Release 1.2 runs ``clk_core`` at 1.1 GHz with the function of 1.1 (:doc:`grade`). It drops in where 1.1 stands:
the ports, pins, pin order, outline, keep-out, clock trees, scan chains, supply contract and every wire are those of
1.1, and only the threshold of 369 logic cells differs. Constrain the block with
``constraints/hiu_1100mhz_func.sdc`` and ``constraints/hiu_shift.sdc``. The CXL ports keep their 400 ps budget, so
your side of the west edge keeps the timing of the base grade. The crossings' maximum delay is 909 ps. The
figures that move are these (grade-1, ``runs/grade-1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (eco-1)
     - 1.2 (grade-1)
   * - ``clk_core`` period
     - 1.0 ns
     - 0.909 ns
   * - Worst setup at SS, worst hold (shift, FF)
     - +44.0 ps, +7.3 ps
     - +5.4 ps, +5.4 ps
   * - Port-register skew of ``clk_core`` at SS
     - 37.0 ps of 50 ps
     - 37.0 ps of 45.5 ps
   * - Power at the workload, SS
     - 83.2 mW
     - 88.9 mW
   * - IR drop on ``VDD``, ``VSS``
     - 1.38%, 0.90%
     - 1.46%, 0.99%
   * - SLVT share of the instances
     - 0.93%
     - 1.52%
   * - Liberty views against the block's port slack
     - up to 60.5 ps more (slow input hold), 34 checks pass
     - up to 60.5 ps more (slow input hold), 34 checks pass (``make grade-views``)

The clock trees are those of 1.1, so balance your trees to the insertion of 1.1 (320.9 ps for ``clk_core`` at SS).
The grade's drop of 1.46% leaves you 1.5% of the supply for the drop from the bumps to the crossings, less than
the 1.6% of release 1.1. The views of the grade are written by ``make grade-views`` into ``build/views-grade``.

Release 1.3, the compact derivative
-----------------------------------

Release 1.3 (``hiu_compact``) has the function and clocks of release 1.1 on a smaller outline (:doc:`compact`). It
is not a drop-in for the base grade's slot: the outline, the pin positions, the supply straps and the feed points
all differ, and the top level must be planned around its own abstract. Constrain it with
``constraints/hiu_func.sdc`` and ``constraints/hiu_shift.sdc``, as 1.1. Its views are written by ``make
compact-views`` into ``build/compact/views``.

The block is 157.248 um wide and 131.220 um tall (20,634 um2), again placed in R0. Each edge carries the same ports
on the same layer and in the same order as in the base grade, over a shorter span:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pin centres, first and last (compact-2)
   * - west
     - 735
     - M4
     - y from 0.78 to 130.38 um
   * - east
     - 585
     - M4
     - y from 21.04 to 106.96 um, above the keep-out
   * - north
     - 84
     - M5
     - x from 8.36 to 76.81 um
   * - south
     - 19
     - M5
     - x from 8.27 to 97.16 um, west of the keep-out

The keep-out is the southeast corner, x from 137.248 to 157.248 um and y from 0 to 20 um, with the same rules as
in the base grade. The M8 supply straps run across the core (x from 2.16 to 155.09 um), each net every 10.8 um,
``VSS`` at y = 4.16 + 10.8k um and ``VDD`` at y = 6.76 + 10.8k um, k = 0 to 11.

The supply contract keeps its M9 straps (1.6 um wide, ``VDD`` at x = 3.6 + 21.6k um and ``VSS`` at x = 14.4 +
21.6k um, k = 0 to 7 for ``VDD`` and 0 to 6 for ``VSS``), with a via array at every crossing with an M8 strap of the
same net. That gives 96 feed points on ``VDD`` and 84 on ``VSS``, against 104 each in the base grade, and
``signoff/hiu_compact.toml`` lists them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (eco-1)
     - 1.3 (compact-2)
   * - Outline
     - 168.264 x 140.400 um
     - 157.248 x 131.220 um
   * - Worst setup at SS, worst hold
     - +44.0 ps, +7.3 ps (shift, FF)
     - +42.8 ps, +10.8 ps (FF, both modes)
   * - ``clk_core`` insertion and skew at SS
     - 320.9 / 49.7 ps
     - 292.5 / 39.7 ps
   * - ``clk_mem`` insertion and skew at SS
     - 302.7 / 59.3 ps
     - 283.1 / 31.8 ps
   * - Power at the workload, SS
     - 83.2 mW
     - 83.2 mW
   * - IR drop on ``VDD``, ``VSS``
     - 1.38%, 0.90%
     - 1.32%, 1.10%
   * - Liberty views against the block's port slack
     - up to 60.5 ps more (slow input hold), 34 checks pass
     - up to 37.1 ps more (slow input hold), 34 checks pass (``make compact-views``)

The block's drop of 1.32% on ``VDD`` leaves you 1.68% of the supply for the drop from the bumps to the crossings,
and 1.90% on ``VSS``. Balance your trees to the derivative's own insertion.

Release 1.4, the spare-cell base and the metal-only ECO
-------------------------------------------------------

Release 1.4 has two levels (:doc:`spare`). ``hiu_spare`` is the base-layer set for tape-out: the routed layout of
1.1 with 2,716 spare cells in free sites. ``hiu_meco`` is the metal re-spin of that base, with the log overflow
interrupt (``IRQ_STATUS`` bit 9 and ``IRQ_ENABLE`` bit 9, :doc:`interface`). Both keep the LEF abstract, the pins,
pin order, outline, keep-out, clock trees, supply contract and port budgets of 1.1, so they fit its slot and its
constraints. Neither keeps the base layers of 1.1, because the spares are new cells: masks made from 1.1 cannot take
the metal re-spin. ``hiu_meco`` keeps every base layer of ``hiu_spare``, fill included, and changes only signal wires
and vias on M1 to M7. Take the views of ``hiu_spare`` (``make spare-views``, ``build/views-spare``) for the first
tape-out and those of ``hiu_meco`` (``make meco-views``, ``build/views-meco``) for the re-spin. Both views checks
pass 34 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (eco-1)
     - ``hiu_spare`` (spare-1)
     - ``hiu_meco`` (meco-1)
   * - Base layers
     - those of 1.1
     - new: 1.1 and 2,716 spares
     - those of ``hiu_spare``
   * - ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 9
     - read 0
     - read 0
     - log overflow and its enable
   * - Scan chain lengths, flops (chains 0 to 7)
     - 1499, 1497, 1499, 1499, 1497, 1499, 1497, 1499
     - the same, with 440 unused spare flops off the chains
     - chain 6 has 1498, the new flop at position 1179; 439 unused spare flops
   * - Spares left unused
     - none
     - 2,716 cells (440 flop groups, 153 clusters)
     - all but the flop and nine gates that the ECO uses
   * - ``clk_core`` insertion and skew at SS
     - 320.9 / 49.7 ps
     - 320.9 / 49.7 ps
     - 320.9 / 49.7 ps
   * - Hold cells, SLVT (unused spares left out)
     - 4.58%, 0.93%
     - 4.58%, 0.93%
     - 4.58%, 0.93%
   * - IR drop on ``VDD``, ``VSS``
     - 1.38%, 0.90%
     - 1.38%, 0.90%
     - 1.38%, 0.90%
   * - Liberty views against the block's port slack
     - up to 60.5 ps more
     - up to 59.9 ps more, 34 checks pass
     - up to 59.9 ps more, 34 checks pass

Scan is unchanged at the boundary: the same eight chains, ports and lockup latches. The unused spare flops have
their clock tied low, so no scan pattern reaches them, and a test program made for ``hiu_spare`` does not fit
``hiu_meco``, whose chain 6 is one flop longer.

Release 1.5, the repair level
-----------------------------

Release 1.5 (``hiu_eco2``) holds two RTL changes: the rejection queue takes eight headers a host (64 in all, four a
host up to release 1.4), so that one host alone is accepted at one beat a core cycle on either stream, and
``mem_up`` is registered in ``clk_mem`` before its synchronizer (:doc:`interface`, :doc:`plan`). It is a new layout of
the repaired RTL by the base grade's flow, in the outline of release 1.4, with every pin in release 1.4's place and the
supply grid on V7 to M9 unchanged (the sign-off's frozen check against the routed layout of ``hiu_meco``). It fits
the slot, pin plan, keep-out, supply contract and port budgets of the earlier levels. Its base layers are all new,
so no mask of release 1.4 serves it. Take its views from ``make eco2-views`` (``build/views-eco2``), whose check
passed 34 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hiu_meco`` (release 1.4)
     - ``hiu_eco2`` (release-1.5)
   * - Rejection queue
     - 4 headers a host
     - 8 headers a host
   * - One host alone, requests and write lines per 1000 ``clk_mem`` cycles
     - 714 and 715 (the bench of 1.5 on the RTL of 1.4)
     - 1000 and 1000
   * - Registers, placed cells
     - 11,987 registers, 65,750 placed cells
     - 12,564 registers, 68,412 placed cells
   * - Scan chain lengths, flops (chains 0 to 7)
     - 1499, 1497, 1499, 1499, 1497, 1499, 1498, 1499
     - 1571, 1571, 1569, 1571, 1571, 1571, 1569, 1571
   * - Spares
     - 2,716 placed, the ECO's flop and nine gates used
     - 2,900 placed (532 flop groups, 153 clusters), none used
   * - ``clk_core`` insertion and skew at SS
     - 320.9 / 49.7 ps
     - 300.9 / 34.1 ps
   * - ``clk_mem`` insertion and skew at SS
     - 302.7 / 59.3 ps
     - 301.7 / 59.0 ps
   * - Hold cells, SLVT (unused spares left out)
     - 4.58%, 0.93%
     - 3.54%, 0.47%
   * - IR drop on ``VDD``, ``VSS``
     - 1.38%, 0.90%
     - 1.25%, 0.91%
   * - Workload power
     - 83.2 mW
     - 84.2 mW
   * - Liberty views against the block's port slack
     - up to 59.9 ps more, 34 checks pass
     - up to 47.6 ps more (slow input setup), 34 checks pass

Scan keeps its eight chains, ports, domain order and lockup latches, but every chain is longer, so a test program
made for an earlier level does not fit. The unused spare flops have their clock tied low and are on no chain. The
layout met every timing check of the sign-off when it was routed, so it has no hold ECO. A metal-only change on this
level would use its own spares, with the spare stage's scripts of release 1.4.

Figures that rest on the register files' typical view
-----------------------------------------------------

ASAP7 gives the register files a typical timing and power view only. The following figures rest on that view and
are estimates:

* every timing figure at SS and FF of a path that starts or ends at a register file, in the block's sign-off and
  in the slow and fast Liberty views, where those paths carry a 10% derate in both modes instead of a corner view,
* the power at the workload (83.1 mW in so-4), in which the register files count with their typical Liberty power,
* the IR drop (1.21% and 0.90% in so-4), which follows from that power.
