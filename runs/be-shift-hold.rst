Hold cells for scan shift and the tree roots
============================================

Runs be-r3 and be-r4 start from the same placement. The clock tree step repairs setup and hold in the functional
mode first, then loads the shift mode and repairs hold again, and it counts the hold cells of each pass apart.

In be-r3 the three trees came out as built. On estimated wires at the slow corner the core tree's insertion was
265 to 284 ps, clk_mem's 177 to 197 ps and pclk's 162 to 183 ps. The shift pass then found 1,671 ends that missed
hold, the worst by 46.5 ps at ``u_regs.u_request_sync.sync_meta``, and spent 1,281 hold cells on them. The tool's
lines are kept in ``tools/logs/be-r3-clock-tree.txt``.

Cause
-----

In scan shift all three trees carry scan_clk. Paths that cross into the core domain are false for hold in the
functional mode but are timed in shift, where the capturing core tree comes 80 to 100 ps after the launching
clk_mem and pclk trees. The APB bridge data into the range registers and the completion pointers into their
synchronizers took most of the 1,281 hold cells of the shift pass.

Fix
---

``flow/post_cts.tcl`` now adds root buffers between each clock mux and its tree until the clk_mem and pclk trees
reach the core tree's mean insertion, up to ``CLOCK_BALANCE_PS`` (300 ps), so that no tree is delayed past the
insertion target. Functional timing does not move, because port budgets count from the mean arrival and the
crossings are bounded without clock latency.

======  ============  ==========  ============  ===============  ==============
Run     Root buffers  Func. hold  Shift hold    Hold cell area   Setup slack
======  ============  ==========  ============  ===============  ==============
be-r3   none          1,621       1,281         4.30 %           +25.8 ps (GRT)
be-r4   3 mem, 5 pclk 1,629       226           3.25 %           +24.8 ps (CTS)
======  ============  ==========  ============  ===============  ==============

Hold cell area is the share of standard-cell area in HB cells and hold buffers on the final DEF
(``scripts/cell_shares.tcl``). In be-r5, on the netlist where the APB registers moved into the core domain, the
shift pass still took 1,184 cells: most sat on the functional input ports and the reset synchronizers, which the
shift constraints time against scan_clk with a minimum input delay of 0.
