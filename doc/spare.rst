Spare cells and metal-only changes
==================================

Release 1.4 has two levels. ``hiu_spare`` is the routed layout of release 1.1 with spare cells in free sites, and
nothing else changed: it is the base-layer set for tape-out. ``hiu_meco`` is the first metal-only change on that
base, an interrupt on error-log overflow, made by connecting spares with new signal wires on M1 to M7. Each level has
its own locked limits (those of the base grade, with the register walk goal and a die of at most 23,625 um2), its own
sign-off configuration with a frozen table, and its own build folder. The released levels 1.0.1 to 1.3 stay as they
are.

Spare set
---------

Spares are standard VT, so a late change does not move the SLVT share, and every input is tied low through a tie
cell of its own group. Outputs are left open. The kit has no two-input multiplexer, so AO22x1 with an inverter on
the select serves as one, and the clusters hold two of them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - In a group
     - Why
   * - SDFHx1_ASAP7_75t_R
     - 1 a flop group
     - The scan flow's flop, so a used one joins a chain by metal. Clock, data, scan input and scan enable are tied
       low.
   * - NAND2xp5_ASAP7_75t_R
     - 1
     - Decodes and gating terms
   * - NOR2xp33_ASAP7_75t_R
     - 1
     - Decodes and gating terms, AND of two active-low signals
   * - AO22x1_ASAP7_75t_R
     - 2
     - AND-OR terms, a two-input multiplexer with an inverter, an OR with the inputs paired
   * - OA22x2_ASAP7_75t_R
     - 1
     - OR-AND terms, and an OR with the inputs paired
   * - XOR2xp5_ASAP7_75t_R
     - 1
     - Parity and compare bits
   * - INVx1_ASAP7_75t_R
     - 2
     - Polarity, since every flop of the design has only QN
   * - BUFx2_ASAP7_75t_R
     - 1
     - Repeating a long new wire
   * - HB1xp67_ASAP7_75t_R, HB2xp67_ASAP7_75t_R
     - 1 each
     - Hold fixes on new paths, the delay cells that the hold ECO uses
   * - TIELOx1_ASAP7_75t_R
     - 1 a group
     - The group's tie-off

Placement
---------

Spare flops sit beside the leaf sinks of clk_core and clk_mem. A used spare flop becomes a new sink on a frozen
leaf, and on release 1.1 the clk_core tree keeps only 30 ps of its skew margin and 29 ps of its insertion margin
(49.7 ps and 320.9 ps against 80 and 350 ps), which no metal-only change can win back. Every leaf therefore gets one
spare flop and its tie cell, at the sink nearest the middle of the leaf's sinks. A used flop then adds a few
micrometres of clock wire to a leaf that already passes by it. The layout of 1.1 has 360 clk_core leaves and 80
clk_mem leaves, clock-gated leaves included.

Gate clusters sit on a square grid whose pitch comes from the setup slack that a late change must keep. A change that
takes a spare gate sends a signal to the nearest cluster and back. At a pitch P the nearest cluster is at most P away
(Manhattan), so the detour adds up to 2P of wire, driven once by the present driver and once by the spare. You can
spend at most half of the worst setup slack of record of 1.1 (+44.0 ps) on that detour. ``make spare-pitch`` derives
the pitch from the slow corner's Liberty and the wire capacitance of the flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack of record, ``hiu_eco1``
     - 44.0 ps
   * - Detour budget, half of it
     - 22.0 ps
   * - AO22x1_ASAP7_75t_R at SS, delay per load (rise and fall, 20 ps input slew)
     - 5.73 ps/fF
   * - Signal wire capacitance
     - 0.173 fF/um
   * - Detour delay per micrometre of distance to the cluster, two legs
     - 1.99 ps/um
   * - Reach
     - 11.06 um
   * - Pitch, in whole rows
     - 10.80 um (40 rows)

The grid points that fall in a row get a cluster, which leaves out the macros, their 2 um halos and the monitor
keep-out, whose rows are cut. The register block and the port registers of each edge (the flops within six gates of
a ``cxl_*``, ``mem_*`` or APB port) get one more cluster at their middle. The spares are legalized with every start
cell locked, so none of them moves, and the farthest spare ends 6.37 um from its target.

The count follows from the leaves, the pitch and the cluster contents, and its share is reported, not chosen:

.. list-table::
   :header-rows: 1

   * - Group
     - Groups
     - Cells
   * - Spare flop and tie cell, a leaf
     - 440
     - 880
   * - Gate cluster on the grid
     - 149
     - 1,788
   * - Gate cluster at the register block and at the port registers of each edge
     - 4
     - 48
   * - Total
     -
     - 2,716 cells, 331.3 um2, 3.62% of the 9,156.5 um2 of standard cells of 1.1

The share is above the 1% that was expected before the leaves were counted, and 2.0 points of it are the flops,
one a leaf.

Tie-off and test
----------------

Every input of a spare is on its group's tie net, a spare flop's clock and scan enable included. Unused spare flops
are therefore the only flops of the design outside the scan chains and without scan_clk, and the floorplan and scan
check counts them by name (``spare_ff_*``) and by their tied clock. The sign-off's equivalence and structure checks
need no entry for them. Unused spares are left out of the standard-cell area when the hold-buffer and SLVT shares are
measured, and a used spare buffer or delay cell counts as a hold buffer.

Making a metal-only change
--------------------------

A metal-only change starts from the routed database of ``hiu_spare`` and must keep its base layers, fill included.
The RTL and bench changes are patches in ``eco/`` that make applies to copies of the sources. Run the stages in
order:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make meco-synth``
     - Synthesizes the patched RTL, the reference of the equivalence check
   * - ``make meco-start``
     - Copies the routed spare-cell base to ``build/meco/start``
   * - ``make meco-signals``
     - Finds the layout nets that carry each signal the change needs (``meco/find_nets.py``), by random simulation
       of the layout netlist with the bridge address biased to the decoded offsets
   * - ``make meco-choose``
     - Hangs each spare flop within 6 um of the target leaves on its leaf in turn and measures the added arrival at
       SS and FF, then keeps the one with the least
   * - ``make meco-patch``
     - Runs ``meco/metal_eco.tcl``, which connects spares nearest their anchor registers, checks that no cell was
       added, removed, resized or moved, strips the wires of the nets whose pins changed and routes them again
   * - ``make meco-timing``, ``make meco-signoff``
     - Times the change with the sign-off's extraction, then signs it off
   * - ``make meco-checks``, ``make meco-views``
     - Measurements, scan shift through every chain with the new chain file, reset check, floorplan and scan check,
       and the hand-off views

For another change, write its signals in ``meco/find_nets.py`` and its connections in ``meco/metal_eco.tcl``, and
estimate the nets that it routes again before the run, since the frozen table bounds them at twice the estimate.

The log overflow interrupt
--------------------------

``IRQ_STATUS`` bit 9 reads ``LOG_STATUS`` bit 8, ``IRQ_ENABLE`` bit 9 enables it, and ``irq_core`` also rises while
both are set (:doc:`interface`). Every flop of the design has only QN, so the mapping works with both polarities of
the signals that the layout already carries.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Function
     - Before
     - After
   * - ``IRQ_ENABLE`` bit 9
     - none
     - ``spare_ff_clk_core_179`` on ``clknet_leaf_220`` (six of bits 0 to 8), D from AO22 (hold select and the
       inverted QN, load select and ``bridge_wdata[9]``), the same select nets as bits 0 to 8
   * - Scan chain 6
     - ``irq_enable[6]`` feeds ``irq_status[7]``
     - ``irq_enable[6]`` feeds the new flop at position 1179, which feeds ``irq_status[7]``
   * - ``irq_core`` input
     - OR of the nine enabled status bits, low in core reset
     - AO22 of that net and NOR2 (QN of bit 9, QN of ``log_overflow``) gated by the core reset's inverse
   * - ``response_data[9]`` input
     - read data bit 9 of the other registers
     - OA22 of that net and NOR2 (NAND2 of the access start and AO22 of the two decodes, ``bridge_write``)
   * - Spares used
     - 0
     - 1 flop, 2 inverters, 3 AO22, 2 NOR2, 1 NAND2, 1 OA22 from clusters 117, 130 and 141
   * - Nets routed again
     - estimate 40 (27 with changed pins, 13 neighbours), at most 80
     - 28 by the sign-off's count (release-1.4)

Every new path met hold at FF with the sign-off's parasitics (worst hold +7.2 ps in shift, on a path of the base),
so the ECO used no spare delay cell or buffer. A hold stage that would take them is not written yet. If a later
change needs one, connect the HB1xp67 or HB2xp67 of the nearest cluster in series with the failing input, and the
cell shares count it as a hold buffer.

Both levels are signed off with ``--release`` (``runs/release-1.4.rst``), with the figures that the README lists.
