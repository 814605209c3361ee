spare-1: spare cells on the routed layout of release 1.1
=========================================================

spare-1 added the spare cells to the routed layout of release 1.1 and signed the result off as ``hiu_spare``. The
start was the layout of eco-1 as the clean rebuild rebuild-2 made it (commit b88d6ad), whose record checks equal
eco-1's. The work ran in the project's build folder at ``THREADS=8``, at commits 1012ee2 to 43efdad.

Insertion
---------

``make spare-insert`` derived a pitch of 10.80 um (``make spare-pitch``, see :doc:`../doc/spare`), removed the
filler, placed the spares at their targets and legalized them with every start cell locked::

    Spares: 360 flops after clk_core
    Spares: 440 flops after clk_mem
    Spares: 149 grid clusters at a pitch of 10.80 um
    Spares: 153 clusters, 2716 cells
    Spares: 2716 cells legalized, at most 6.37 um from their targets
    Spares: 331.3 um2, 3.62% of the start's 9156.5 um2 of standard cells

The incremental route of the 593 tie nets took 5 s and ended with no violation after seven passes (828, 32, 21, 16,
6, 0, 0). Two scripting faults came first: a search of the port registers by a buffer from the port found none,
since the input ports pass through hold and input buffers, and the timer's ``all_fanout`` is not in the router's
shell. The search now walks up to six gates from each port.

A partial sign-off (``--only frozen,goals,placement,routing,structure``) passed frozen (8 items), placement,
routing and structure. Its goals check had no bench figures, as expected of a partial run, and the spare goals
passed: cells added 2,716 (planned 2,716), moved 0, removed 0.

Whole sign-off
--------------

``make spare-signoff SPARE_SIGNOFF_ARGS=--record`` at 1012ee2 (2,800 s)::

    SIGNOFF PASS hiu_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record was not compared, because this run wrote the level's 17 figures to ``runs/signoff.csv``. The release run
compares them.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-1 (1.1)
     - spare-1
   * - Worst setup at SS, worst hold
     - +44.0 ps, +7.3 ps (shift, FF)
     - +43.9 ps, +7.4 ps (shift, FF)
   * - Cell area (sign-off), nets routed again
     - 9,194.2 um2
     - 9,525.5 um2, 1,093 (593 tie nets and 500 neighbours)
   * - ``clk_core`` insertion and skew at SS
     - 320.9 / 49.7 ps
     - 320.9 / 49.7 ps
   * - ``clk_mem`` insertion and skew at SS
     - 302.7 / 59.3 ps
     - 302.7 / 59.3 ps
   * - Hold cells, SLVT (unused spares left out)
     - 4.58%, 0.93%
     - 4.58%, 0.93%
   * - IR drop ``VDD``, ``VSS``
     - 1.38%, 0.90%
     - 1.38%, 0.90%
   * - Power at the workload
     - 83.2 mW
     - 83.2 mW
   * - Coverage, mutants
     - pass, 30 and 19
     - 100% and 99.77%, 30 of 30 and 19 of 20 (the kill set of 1.2)

Own checks
----------

``make spare-checks`` passed: clock trees at SS, TT and FF (the figures above at SS, and 40.5 / 196.0 ps on
``clk_core`` at FF), the cell shares, the keep-out in the GDS, the reset check and scan shift (47 passed) and the
floorplan and scan check of the routed layout::

    ok    all 11986 scan flops are on the 8 chains, and the 440 unused spare flops, clock tied low, are the only flops off them
    ok    none of the 2716 spare cells is within a macro's 2 um halo
    CHECK FLOORPLAN PASS

``make spare-check-floorplan-bad`` renames one spare flop, and the check fails on it as it must::

    FAIL  11986 of 11987 scan flops are on a chain, and 439 unused spare flops are off them

The floorplan check first crashed on the routed layout, because it walked wires with a call that the router's
shell lacks, and it took over half an hour in a loop of every spare against every instance. Both were fixed before
the run above (43efdad). ``make spare-kill-sets`` found every mutant caught by the release bench of 1.2 caught
again. ``make spare-views`` wrote the views, and their check passed 34 items, with at most 59.9 ps more port slack
in a view than in the block.

Not run here: the release run from a fresh clone (see release-1.4).
