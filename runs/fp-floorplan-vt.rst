Threshold mix after the floorplan's repair
==========================================

Run fp-p1 took the first synthesis of the full RTL (52,777 cells, 12,412 registers) through ``make place``.
Placement finished and the placed checks passed, but the threshold count of the placed design was far from the
plan's LVT base::

    VT: R 35436 L 25988 SL 1887
    [INFO RSZ-0051] Resized 49070 instances: 1279 up, 0 up match, 0 down, 47791 VT

Cause
-----

The flow's floorplan step runs a setup repair (``unbuffer, sizeup, swap, vt_swap``) on the synthesized netlist
before any of its steps applies ``DONT_USE_CELLS``. With RVT loaded for the wrappers' clock cells, the repair was
free to swap most cells to RVT, which the project keeps out of the design.

Fix
---

``flow/floorplan.tcl`` now applies the flow's cell list with ``set_dont_use`` before the floorplan's repair runs.
Run fp-p2 repeated the placement with that change. The repair then resized 410 cells, 143 of them to SLVT.

======================  ===========  ===========
Figure                  fp-p1        fp-p2
======================  ===========  ===========
RVT cells               35,436       10
SLVT cells              1,887        2,183
LVT cells               25,988       61,203
Worst setup, clk_core   93.7 ps      46.0 ps
Worst setup, clk_mem    167.7 ps     179.8 ps
Placed instances        63,311       63,409
======================  ===========  ===========

The ten RVT cells left are the instantiated clock gates and clock muxes. The clk_core figure of fp-p1 is the
clk_core path group only, because the placed summary then read the first path group for every clock. From fp-p2
on, the summary takes the worst slack over every path that a clock captures, crossings under their maximum delay
included. Timing here is at global placement with ideal clocks, so hold was not checked.
