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

The block has one supply, ``VDD`` and ``VSS``, with straps on M7 and M8 that the top-level grid must join. Static IR
drop inside the block is measured with bumps 50 um apart for each net on the M8 straps, and it still exceeds the 3%
limit (see ``runs/ir-grid.rst``). The limit is shared between the levels, because the drops add. A top-level M9
mesh that joins every M8 strap at short intervals takes most of the lateral drop off the block, so plan the
top-level grid together with the block's straps.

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
