compact-1: outline and trial placement of the compact derivative
================================================================

compact-1 is the first implementation of the compact derivative (release 1.3): the RTL of release 1.1 synthesized
afresh, laid out at 62% starting utilization, and judged at global placement and global route before detailed
routing. It ran in the project's build folder at commit b88d6ad with ``THREADS=8`` (``make compact-synth``,
``make compact-place``, ``make compact-cts``, then ``make compact-grt`` with the commit's flow and the demand map
of ``scripts/congestion_map.py``). The base grade's placement and global route of the clean rebuild rebuild-2, made
at the same time, stand beside it for comparison.

Outline
-------

The floorplan script derives the outline from the derivative's own synthesis, exactly as for the base grade, with
``START_UTILIZATION=0.62``::

    Floorplan derivation
      standard cells as synthesized      7495.0 um2
      scan flop growth (11986 flops)        873.8 um2
      macros                             3651.6 um2
      core target at 62%               19387.8 um2
      core 152.928 x 126.900 um           19406.6 um2
      die  157.248 x 131.220 um, aspect 1.1984
      utilization with scan flops         61.94 %

The die is 20,634 um2, 126 um2 under the limit of 20,760 um2 and 12.7% under the base grade's 23,624 um2. The
synthesis gave 6.1 um2 less cell area than the base grade's figure in the plan (7,501.1 um2), so the core is one site
pair (0.108 um) narrower than the plan's 153.036 um. The floorplan check finds the start at 61.94%, inside the snap
of 0.15 points around 62% (review finding C1).

Trial at global placement
-------------------------

The first trial took a placement density of 0.70, a little above the smallest density that the placer could meet
(0.6746: 8,728 um2 of cells on 12,938 um2 of free rows, against 0.5537 in the base grade), with the base grade's
macro channel of 10.8 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade (rebuild-2)
     - Derivative, density 0.70
   * - Placed utilization (floorplan check)
     - 55.6%
     - 63.8%
   * - Smallest feasible density
     - 0.554
     - 0.675
   * - Worst setup at global placement, ``clk_core``, SS with scan flops, clock gates, OCV and uncertainty
     - +86.8 ps
     - +37.1 ps
   * - Worst setup, ``clk_mem``
     - +158.7 ps
     - +184.2 ps
   * - Global route: worst setup, worst hold after repair
     - +37.0 ps, +10.0 ps
     - +39.7 ps, +10.0 ps
   * - Global route: overflow, tightest area, share of the die over 100%
     - 0, 121%, 6.0%
     - 0, 122%, 5.3%
   * - Hold cells after global route
     - 3,690
     - 3,151

The demand map (``build/compact/flow/congestion_map.txt``, 5.4 um bins, demand over the capacity left by
``flow/pre_grt.tcl``) shows where the derivative is tight:

.. list-table::
   :header-rows: 1

   * - Third of the die
     - Base, horizontal: mean, 95th percentile, bins at 85% or more
     - Derivative, horizontal
     - Base, vertical
     - Derivative, vertical
   * - West
     - 41%, 70%, 0 of 261
     - 54%, 81%, 7 of 214
     - 36%, 62%, 0 of 261
     - 55%, 89%, 19 of 214
   * - Middle
     - 44%, 74%, 2 of 207
     - 39%, 63%, 0 of 174
     - 37%, 70%, 3 of 207
     - 32%, 61%, 0 of 174
   * - East
     - 48%, 104%, 41 of 270
     - 57%, 110%, 53 of 250
     - 47%, 121%, 55 of 270
     - 55%, 118%, 56 of 250

The west third warms from a mean of about 40% to 55%, as the review expected, but stays under 90% in 95% of its
bins. The limit is the north half of the east third, between the third macro column and the east edge, where the
placer puts the tracker's entry-state group (the 512 entries' state and their lookup, blue in the layout picture),
with the memory-side logic below it. That group is the tightest area in the base grade as well, and the derivative
makes it only a little worse. The vertical map of the derivative, north up::

    |       .           ........   |
    | :.+.:::.  m  mm  m #:+:+:#+  |
    |.:.:..:+.. m  mm  m ###+##++  |
    |.::..::+ . m  mm. m ######++  |
    |...:.::: . m..mm. m #######+  |
    | :..   :   m .mm. m #+####+:  |
    |.:.: m :mm m  mm. m #:###++.  |
    |.+:: m .mm m .mm. m #####+:.  |
    |.+.+ m .mm   .  .   ++###+.   |

Decision
--------

The global route had no overflow, setup was met by 39.7 ps and hold was repaired, so the derivative went on to
detailed routing at a placement density of 0.70 and the base grade's channels. A higher density, which the review
suggested for the west third, would pack the entry-state group closer as well, where the map is tightest, and the
west third does not need it. Neither a guide nor a wider channel was added, since nothing in the paths or the map
pointed to the channels.
