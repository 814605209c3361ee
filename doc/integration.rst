Integration notes
=================

The block is delivered as one flat hard macro, ``hiu``, with its views built by ``make views`` into
``build/views``. This page gives what you need to place it, connect it and time it at the chip level. The port
behaviour is in :doc:`interface`.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``hiu.gds``
     - the thirteen ``fakeregfile_128x64`` instances are empty cells and must be merged with the memory layouts
   * - LEF abstract
     - ``hiu.lef``
     - signal pins on M4 (west, east) and M5 (north, south), supply pins on the M7 and M8 straps
   * - Liberty
     - ``hiu_slow.lib``, ``hiu_typ.lib``, ``hiu_fast.lib``
     - written one corner per session, from an SDC without driving cells
   * - Netlist
     - ``hiu.v``
     - the final routed netlist, scan chains included
   * - Parasitics
     - ``hiu_slow.spef``, ``hiu_typ.spef``, ``hiu_fast.spef``
     - extracted from the final layout
   * - Constraints
     - ``hiu_func.sdc``, ``hiu_shift.sdc``
     - one for each mode, as committed in ``constraints/``

The memories have a typical timing view only. Every figure that rests on their timing at the slow or fast corner
is an estimate, and their paths carry a 10% derate in both modes.

Placement at the top
--------------------

The block is a 1.2:1 rectangle, wider than tall. The CXL controller must sit against the west edge and the
memory controller against the east edge, because their port budgets (400 ps and 625 ps) leave no room for long
top-level wires. The APB bus and the interrupt come in on the north edge, and the scan ports on the south edge.

The southeast corner holds a 20 by 20 um area without cells and without any metal below M6. It is reserved for the
sense lines of the process and thermal monitor, which you place against that corner. Top-level routing over the
block may use M8 and above there, and M6 and M7 only where the block's own straps leave room.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other, and every crossing is inside the block. Each clock
enters at its own edge (``clk_core`` west, ``clk_mem`` east, ``pclk`` north) and passes a clock mux at the root of
its tree, which selects ``scan_clk`` when ``test_mode`` is 1. Balance the top-level clock trees to the block's
clock pins, using the insertion delays that the Liberty views give. Each reset may be asserted asynchronously and
is synchronized inside the block.

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. In scan shift, ``test_mode`` and ``scan_en`` are
1, and the eight chains shift on ``scan_clk`` from ``scan_in`` to ``scan_out``.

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

At SS and the workload (83.2 mW, of which 66.9 mW in the thirteen register files), the block drops 1.22% on
``VDD`` (7.7 mV) and 0.90% on ``VSS`` (5.7 mV) under this contract, which leaves you 1.8% of the supply. The worst
points are the short rows between the northern write-buffer macros and the tracker banks. These figures rest on the
register files' typical Liberty power and are estimates. ``runs/ir-grid.rst`` gives the run.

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
