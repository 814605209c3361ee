grade-1: the 1.1 GHz grade as a threshold-swap ECO
==================================================

grade-1 is the layout of record of release 1.2. It ran in the clean clone of eco-1, whose build holds the
signed-off layout of release 1.1 and the parasitics that its sign-off extracted. ``make grade-all THREADS=8`` ran
the layout stages at commit 62a6832, and the sign-off and the own checks ran at commit 93fc8b1 (``make
grade-signoff GRADE_SIGNOFF_ARGS=--record`` and ``make grade-checks``), which changes only the order of the
make targets. The grade's scripts were then reorganized (one file reads the layout, and ``make grade-timing`` times
every corner and mode). ``make grade-budget grade-swap grade-hold`` at 96c6ff0, run again on the same start in the
project's own build folder, gave the same budget, the same 369 swaps and the same timing.

Budget
------

``make grade-budget`` timed the routed layout of 1.1 at 0.909 ns with sign-off's parasitics of that layout. Setup
at SS missed at 69 endpoints, by 47.6 ps at worst and 976.9 ps in total. Setup passed at TT (+115.6 ps), at FF
(+232.6 ps) and in the shift mode, and hold was as in 1.1::

    69 failing endpoints, worst -47.6 ps, total -976.9 ps
    cause                    count  worst ps    TNS ps  depth  wire %  endpoint units
    gate depth                  54     -47.6    -885.3     30     0.9  u_merger 37, u_ingress 13, u_write_buffer 2, u_regs 1, u_tracker 1
    wire                        14     -13.2     -77.1     22     3.6  u_tracker 9, u_containment 5
    macro access                 0
    port budget                  0
    crossing maximum delay       1     -14.5     -14.5     27     1.0  u_regs 1

The plan's section on the grade takes the decision from this table: every miss is a chain of LVT logic, so the
grade is made by threshold swaps in place.

Trials of the swap script
-------------------------

Two trials of the swap script on the same start, before it was committed, were wrong and were thrown away. The
first read the timer's arrivals, which are in ps, as seconds, so every path took one swap a round and ten rounds
left -20.3 ps. The second took every cell of the path's pin list, the launch clock's tree included, and swapped
clock buffers. It reported +10.1 ps, but the layout timed afresh gave +3.5 ps, because the port budgets count from
the mean clock arrival, which the swapped buffers had moved. The committed script starts at each path's
startpoint, and a fresh timing of its layout reads the same slack as the script.

Swaps
-----

``make grade-swap`` needed 13 rounds and 369 swaps. Round 2 found a path made worse by round 1 (an SLVT input
loads its driver a little more), and the last rounds lifted the paths between 0 and 10 ps to the margin::

    round 1: 140 endpoints under 10.0 ps, worst -47.6 ps, 266 swaps
    round 2: 16 endpoints under 10.0 ps, worst -46.4 ps, 33 swaps
    round 8: 6 endpoints under 10.0 ps, worst 2.0 ps, 5 swaps
    round 13: 1 endpoints under 10.0 ps, worst 8.8 ps, 0 swaps
    FIGURE swapped_cells 369
    FIGURE slvt_share_pct 1.54 (958 of 62173 core cells)
    FIGURE setup_wns_ps 8.84

The endpoint left under the margin at round 13 has no LVT logic cell left on its worst path. ``make grade-hold``
then timed both modes at SS, TT and FF with the parasitics of the start. This check reads the SDC alone, and it found
hold as before at every corner (+31.5, +17.7 and +7.7 ps at SS, TT and FF in both modes), so no hold repair stage
ran. The same check on the start
layout fails as it should (``FAIL: func SS has failing endpoints``, 69 endpoints).

The tracker's endpoints of review finding G2 and the worst endpoint of each class, at SS with the same parasitics:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Class
     - Before
     - After
   * - ``u_ingress.shared_lines[6]``
     - gate depth, block worst
     - -47.6 ps
     - +12.6 ps
   * - ``u_merger.drs_head[13]``
     - gate depth
     - -34.7 ps
     - +39.5 ps
   * - ``u_ingress.c2_slot[4]``, tracker free-entry search
     - gate depth
     - -29.2 ps
     - +10.5 ps
   * - ``u_ingress.c2_slot[2]``
     - gate depth
     - -21.9 ps
     - +12.0 ps
   * - ``u_write_buffer.alloc_line[5]``
     - gate depth
     - -23.8 ps
     - +12.0 ps
   * - ``u_containment.lane_count[0][3]``, walk update
     - wire
     - -13.2 ps
     - +14.3 ps
   * - ``u_tracker.entry_state[225][0]``, lookup update
     - wire
     - -11.6 ps
     - +10.5 ps
   * - ``u_tracker.entry_state[185][1]``, walk update
     - wire
     - -9.2 ps
     - +18.8 ps
   * - ``u_regs.response_data[2]``, APB bridge
     - crossing maximum delay
     - -14.5 ps
     - +10.1 ps

Sign-off
--------

``signoff run signoff/hiu_1100mhz.toml --record`` gave::

    PASS  frozen       24 of 24 items passed, 421 s
    PASS  slack        36 of 36 items passed, 489 s
    PASS  equiv        6 of 6 items passed, 1358 s
    FAIL  bench        16 of 20 items passed, 1667 s
    FAIL  gatesim      20 of 24 items passed, 1936 s
    PASS  power        5 of 5 items passed, 2141 s
    ERROR mutants      0 of 1 items passed, 2254 s
    PASS  ir           2 of 2 items passed, 2289 s
    PASS  clocks       16 of 16 items passed, 2965 s
    ERROR goals        7 of 8 items passed, 0 s
    figures: ... power_mw=88.933 period_ns=0.909 setup_slack_ns=0.005385 hold_slack_ns=0.005449 ...
    SIGNOFF FAIL hiu_1100mhz (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, goals

The frozen check found 369 cells resized and nothing added, removed or moved, and no net rerouted, with ports,
pins, pin order, outline, placement, clock tree and every layer from M1 to M9 unchanged. Setup is met at +5.4 ps
(func, SS) and hold at +5.4 ps (shift, FF). The sign-off reads 3.5 ps less setup slack than the swap script, and its
worst hold moved from +7.3 ps to +5.4 ps on the path from ``rst_core_n`` to ``u_core_reset_sync.sync_meta``. That
path is held in shift mode by the scan port budget of the sign-off configuration, which the swap script and
``make grade-hold`` do not read, and one of its cells (``_062347_``) was swapped for the path's 909 ps bound in
functional mode. Both figures are positive, so no further round ran.

Every failing item follows from two runs of the locked bench, which fail at 0.909 ns on the RTL, on the
synthesized netlist and on the final netlist alike:

* ``test=backpressure`` waits at most 1000 core cycles for the other hosts' open requests to fall under 32 while
  they keep sending. At 0.909 ns the core offers more requests than memory drains, and the backlog settles at up
  to 39 (``host 2 flooding: other hosts kept 32 open requests``).
* ``test=isolate_viral`` fails its last sweep (``no try put the three events in one core cycle``), which lines up
  the memory clock only where five core cycles are four memory cycles.

Coverage and mutants need every run to pass, and the register walk figure is printed when ``test=isolate_viral``
ends, so those are not measured at 0.909 ns. The run's log gives the register walk as 71 core cycles from the start
of the span (27 from its end), within 135. The grade's bench may change only review findings G4 and G5, so these
items stand in ``signoff/pending``, and the grade is not signed off. The workload still issues 1000 requests and
1000 write lines per 1000 memory cycles, and the other walks took 59 to 66 cycles.

With the open items listed under their item keys, a second whole sign-off on the same layout at 99ca04a gave::

    OPEN  bench        16 of 18 items passed, 1862 s
    OPEN  mutants      0 of 1 items passed, 2532 s
    OPEN  gatesim      20 of 24 items passed, 2546 s
    OPEN  goals        7 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN hiu_1100mhz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals

Every other check passed again, and the record check found the figures of the first run within 2%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 0.909 ns (eco-1 layout)
     - 1.2 (grade-1)
   * - Setup WNS, TNS at SS
     - -47.6 ps, -976.9 ps (69 endpoints)
     - +5.4 ps, 0
   * - Failing endpoints by class
     - gate depth 54, wire 14, crossing 1
     - none
   * - Worst hold
     - +7.3 ps (shift, FF)
     - +5.4 ps (shift, FF)
   * - Hold-buffer share of cell area
     - 4.58%
     - 4.58%
   * - SLVT share of instances
     - 0.93%
     - 1.52%
   * - Power at the workload, SS
     - 83.2 mW (at 1.0 ns)
     - 88.9 mW
   * - IR drop on ``VDD``, ``VSS``
     - 1.38%, 0.90% (at 1.0 ns)
     - 1.46%, 0.99%

``make grade-checks`` passed: ``clk_core`` skew and insertion 49.7 and 320.9 ps at SS (42.9 and 240.2 at TT, 40.6
and 196.0 at FF), ``clk_mem`` 59.3 and 302.7 ps at SS, hold buffers 4.58% of cell area, SLVT on 1.52% of
instances, the keep-out clear, and the scan shift through all eight chains and the four-state reset check of the
final netlist (47 checks). The power of 88.9 mW and the drop of 1.46% match the review's estimate of about 89 mW
and 1.5%, inside the 2% design target.

``make grade-views`` wrote the hand-off views of the grade with its constraints (``clk_core`` at 909 ps in
``hiu_func.sdc``) and passed its views check with 34 checks. The Liberty views read up to 60.5 ps more port slack
than the block (slow input hold), as in release 1.1.

The first release run (``runs/release-1.2.rst``) failed on the same open items, as the release bars allow none.
Once the grade's bench patch had removed the two clock-ratio assumptions, the release run of record at 352e890
passed (``SIGNOFF PASS hiu_1100mhz: 29 passed``, same file).

Not run: the whole of ``make signoff`` from a clean checkout in one go (1.0.1, 1.1 and the grade ran in the same clone, each
from the layout of the one before, at different commits; done later as rebuild-1, ``runs/rebuild-1.rst``);
bench seeds other than 1; a hold repair stage, which no check asked for.
