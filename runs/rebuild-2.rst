Rebuild of the three released levels after the derivative's flow changes (rebuild-2)
=====================================================================================

The compact derivative made the starting utilization, the placement density and the macro channel make variables,
moved the floorplan check's band to each configuration's own start, and added a pin-order hook that only the
derivative sets (commit b88d6ad). The defaults are the base grade's, so the layouts of 1.0.1, 1.1 and 1.2 must come
out as before (review finding C2). rebuild-2 is a fresh clone of b88d6ad with ``build/`` linked to an empty folder
under ``/var/cache``, in which ``make signoff THREADS=8`` started at 13:15.

What ran
--------

``make signoff`` rebuilt synthesis, placement with scan, the clock trees, routing, the final layout and the hold
ECO of 1.0.1 in about 25 minutes. The base grade's outline came out as 168.264 x 140.400 um at 53.96%, and its
placed DEF in the project's build folder has the same sha256 (865e3c46...) at b88d6ad and after the stitching fix of
f058a40. Timing before the ECO failed on hold, as the target expects, and the ECO followed.

The whole sign-off of 1.0.1 then shared the machine with the derivative's first sign-off, and the kernel stopped it
for lack of memory after its coverage check (the derivative's run stopped too, see ``runs/compact-2.rst``). The
make target went on to the ECO of 1.1 and was stopped by hand, since every whole sign-off from then on had to run
alone. The remaining steps of ``make signoff`` ran one by one in the same clone:

* ``make eco1-layout`` (1,976 s): the netlist difference, the patch and its routing, the except check, and
  ``make eco1-timing``, whose partial sign-off passed slack and electrical with the figures of eco-1 (setup
  +43.972 ps, hold +7.329 ps).
* ``make grade-layout`` (418 s): 369 threshold swaps in 13 rounds, ending at +8.84 ps of setup at SS in the
  grade's own timing, as grade-1.
* For each level, ``signoff run ... --only bench,size,placement,routing,power,slack,record`` on the rebuilt
  layout. Whole sign-offs of the three levels did not fit in the session beside the derivative's own runs, so each
  level's record check compared the figures of those checks with ``runs/signoff.csv``. The figures of the
  constraint checks (timed endpoints, exceptions, maximum delays) were not compared, and the other checks of the
  released levels were not run again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Partial sign-off on the rebuilt layout
     - Record check
     - Setup, hold, power against the record
   * - 1.0.1 (``signoff/hiu.toml``)
     - 7 passed (bench, size, placement, routing, power, slack, record)
     - 13 of 13 figures within 2%
     - +43.723 ps, +7.150 ps, 83.133 mW; each equal to the record
   * - 1.1 (``signoff/hiu_eco1.toml``)
     - 7 passed
     - 14 of 14 figures within 2%
     - +43.972 ps, +7.329 ps, 83.152 mW; each equal to the record
   * - 1.2 (``signoff/hiu_1100mhz.toml``)
     - 7 passed
     - 14 of 14 figures within 2%
     - +5.385 ps, +5.449 ps, 88.933 mW; each equal to the record

Every figure that the record checks compared was equal to the committed one, cell area, wire length, synthesized
cells and walk figures included, so the derivative's changes leave the released layouts as they were.

A first try of the grade's partial run shared the machine with the derivative's release run, and the kernel
stopped the release run for lack of memory (``runs/release-1.3.rst``). The grade's run was then stopped by hand and
made again once the release run was in its last checks (18:03 to 18:29).
