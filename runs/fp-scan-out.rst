Scan outputs in functional operation
====================================

A whole sign-off run on an early routed layout ran the bench on the final netlist, and the run that resets the
APB side alone failed from every start state::

    fail final/test=reset_apb: ... BENCH FAIL, after: ERROR at 2807.903 ns: scan_out is 0xfd in functional
    operation

Cause
-----

The interface holds ``scan_out`` at 0 while ``test_mode`` and ``scan_en`` are 0, and the RTL ties it low. The
stitch connected each chain's last flop straight to the port buffer, so ``scan_out`` followed eight functional
clk_core flops. The equivalence job had hidden this, because it removed ``scan_out`` from both designs.

Fix
---

The stitch now puts an AND2 with ``scan_en`` between each chain's last flop and its port buffer, the floorplan
check requires that gate on all eight outputs, and the equivalence job compares ``scan_out`` again. Run fp-p5
placed the one-range RTL with the gate:

===========================  =============  =============
Figure                       fp-p4          fp-p5
===========================  =============  =============
scan_out while scan_en is 0  last flop      0 (proved)
Equivalence                  scan_out cut   equivalent
Worst setup, clk_core        91.5 ps        91.8 ps
Worst setup, clk_mem         177.9 ps       177.0 ps
Placed instances             62,825         62,735
===========================  =============  =============

The bench's runs on the final netlist were not repeated here, since that needs the routed layout. In shift
mode the gate adds one AND2 to each chain's path to ``scan_out``, inside the 8 ns that the shift budget leaves.
