Verification
============

The design is verified against :doc:`interface` at three levels: protocol models of the tag lifecycle, a
self-checking testbench of the RTL, and checks of the netlists that synthesis and layout produce. This page says
what each one covers, what it found and what it leaves out.

Testbench
---------

The testbench (``tb/``) was written from :doc:`interface` alone, without reading the RTL. It holds a reference
model (``tb/hiu_ref_model.sv``) that predicts each request's outcome with the freedom that the specification
allows, a CXL-side driver that follows the per-host ready bits, a memory controller model with the read-data
bypass, an APB master and a scoreboard at every port. Each run drains the block, checks that nothing is left
open, and ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained mixed traffic of all eight hosts, then an all-write window, with the throughput figures; entry
       freeing of host 6 one completion at a time
   * - ``test=isolate_viral``
     - isolation by viral with 64 open writes, queued headers (R3, R4), discards behind a full completion path;
       release of every host while its poisoned headers wait at the west port, alone, beside a neighbour whose
       headers flow, and after writes that transfer across its error edge
   * - ``test=isolate_poison``
     - isolation by a poisoned write beat, and a second poisoned beat of an isolated host
   * - ``test=isolate_memory``
     - isolation by a memory error, a read with an error (S2), a read whose DRS waits (S3)
   * - ``test=isolate_pair``
     - two walks 10 cycles apart (R6), one walk beside seven busy hosts (R10), isolation and release of every host,
       walks of two neighbours with queued headers one cycle apart
   * - ``test=ranges``
     - every range at its base and limit, disabled ranges, the full address space, log overflow; rejected reads
       and writes of every pair of hosts and of all eight waiting together on one S2M port, and of each host beside a
       neighbour that floods them
   * - ``test=reset_core``
     - core resets in mid-traffic, with an access in the first cycle after each, and idle resets; core resets
       after 32 completions with an error, once drained and once still returning at the release
   * - ``test=reset_mem``
     - memory resets in mid-traffic (R5, S1), after a walk (S5), with 512 open writes and S2M ready low (S6);
       release of host 2 after a flush, tried after each of the poisoned DRS of hosts 2 and 3 as they leave one at
       a time
   * - ``test=reset_apb``
     - APB resets during and between accesses, then test-mode clocking on ``scan_clk``
   * - ``test=registers``
     - every register, release with and without permission, interrupts, open counts under traffic
   * - ``test=backpressure``
     - ready patterns on every stream, rejection credits of every host, rejected headers of several hosts
   * - ``test=flow``
     - one queue slot and one tracker entry left (R1), a rejected flood under back-pressure (R2), a host out of
       resources (S4), entry freeing of host 1

The workload run prints ``FIGURE mem_requests_per_kcycle 1000`` and ``FIGURE mem_write_lines_per_kcycle 1000``, and
the three isolation runs print ``FIGURE uncontended_walk_cycles`` of 70 (viral, 64 open writes), 60 (poisoned
write) and 65 (memory error), against the limit of 135. These figures come from ``make bench`` on the frozen RTL.

The sign-off command runs the same bench on the RTL, on the synthesized netlist and on the final netlist (from
random start states), measures line and branch coverage (100% of lines and 99.8% of branches), and draws mutants.
In so-3, 29 of 30 mutants were caught over all modules and 19 of 20 in control logic. The survivor of the full draw
(mutant 23) made host 2 count the departing poisoned DRS of host 3 instead of its own. Poisoned DRS leave from the
poison queue only in the flush after a memory reset, and the ``test=reset_mem`` run then released no host 2, so the
wrong count was never read. That run now begins with a flush in which hosts 2 and 3 are isolated with reads held at
memory (six of host 2, four of host 3). Their poisoned DRS leave one at a time, and a release of host 2 is tried
after each. On the mutant the release after host 2's last DRS ends with ``apb_pslverr`` and the run fails. The
phase adds 3 us of simulated time to the run (25 us before, 28 us after, ``make bench``).

In so-4, the same draw on this bench caught 30 of 30 mutants over all modules (2 more proved equivalent) and 19
of 20 in control logic (3 more proved equivalent). The survivor in control logic (mutant 94)
changes only which of host 2's two ready bits is high first after a pause, which the interface leaves open.

The bench's own tolerances, where the specification gives none, are stated in ``tb/hiu_tb_tests.svh`` next to each
check. Read data is modelled as a token per index, not as a value.

Release 1.1
-----------

The bench of release 1.1 is the frozen bench with ``eco/tb.patch`` applied (``make eco1-bench``), and it runs the
patched RTL. The reference model learns cause 6, and the twelve runs gain phases at their end, since sign-off takes
at most twelve runs. The register isolation phases, at the end of ``test=isolate_viral``, isolate hosts by
register in mid-traffic with open reads and writes and traffic of the others, send beats of the host just before,
within and just after the span of the error edge, send a viral report of the same host before, within and after the
span, isolate a host while another host's walk runs, return reads of the host 400 cycles after its walk, write bits
31 and 30 together, isolate an isolated host, release a host and send traffic again, and sweep two range misses, a
viral report and a memory error over 16 offsets until all three are logged in one core cycle (one offset did).
The reset phases, at the end of ``test=reset_core``, apply each reset alone right after an isolating write, with an access in the first cycle
after each reset ends. Where the error edge lies in the span, the bench accepts either outcome for a beat or a viral
report within it, and checks the beats and reports outside it strictly.

The walk of a register isolation with 64 open writes took 32 cycles from the end of the span and 72 from its start
(``FIGURE uncontended_walk_cycles_register 32``, ``make eco1-bench``). The new phases fail on the frozen RTL (the
walk gives no poisoned NDR, and ``HOST_STATE`` reads 0 where 0x61 is due), as a build of the patched bench against
the frozen RTL showed while they still ran as runs of their own. The bench passes all 12 runs on the patched RTL in
``make eco1-bench``. The mutation check of the ECO's sign-off drew its own mutants from the patched RTL and caught
30 of 30 over all modules and 19 of 20 in control logic (eco-1). An earlier draw on the same RTL had left a mutant
alive that puts the third log entry of one cycle into the first one's slot. The sweep of three log events in one
core cycle now catches it. The survivor in control logic is mutant 94 again, which the interface leaves open.

Release 1.2, the 1.1 GHz grade
------------------------------

Release 1.2 runs the RTL of release 1.1 with ``clk_core`` at 0.909 ns. Its bench is the bench of 1.1 with
``grade/tb.patch`` applied on top. ``make grade-src`` builds that copy in ``build/grade/src``, and ``make grade-bench``
runs the twelve runs of ``grade/design_1100mhz.json`` with ``+period_ns=0.909``, as sign-off does. Set
``TB_PERIOD_NS`` on the command line to run them at another period. The patch changes two things, for findings G4
and G5, and leaves every other check and bound as it was.

.. list-table::
   :header-rows: 1

   * - Finding
     - Bench of 1.1
     - Bench of 1.2
   * - G4, register walk
     - ``uncontended_walk_cycles_register`` is counted from the end of the ``HOST_STATE`` write's span, the latest
       core edge that can be the error edge. The span lasts about 44 core cycles at 0.909 ns, so a walk of 170
       cycles from the real edge would report about 130 and pass.
     - The figure and its bound of 135 cycles are counted from the start of the span. The log line still gives
       both counts.
   * - G5, reset pulses
     - Resets in mid-run are held for a fixed number of core edges or a fixed delay. At 0.909 ns one core reset
       of ``test=reset_core`` lasts 11.65 ns, under the 12 ns minimum.
     - Each of the 24 places that release ``rst_core_n``, ``rst_mem_n`` or ``apb_presetn`` (start of run, mid-run,
       test mode) waits until the pulse has lasted four cycles of its clock and 12 ns at the run's periods. A
       monitor fails the run with ``$error`` on any shorter pulse that the bench drives.

A phase's own hold is kept where it is longer. Otherwise the release waits for further core edges (``scan_clk``
edges in test mode), so that it still comes just after an edge. In test mode the minimum is taken from ``scan_clk``,
which then clocks every flop.

The pulse check was seen to fail on a bad input. In a scratch copy of the grade's bench, not committed,
``pulse_core_reset`` held ``rst_core_n`` for 13 core cycles without the wait. At 0.909 ns ``test=reset_core``
stopped at the first such pulse::

   ERROR at 37736.386 ns: rst_core_n low for 11.400 ns, under the 12.000 ns of four 0.909 ns cycles and 12 ns
   %Error: hiu_tb.sv:499: Assertion failed in hiu_tb.check_reset_pulse: rst_core_n pulse too short

The same copy passes at 1.0 ns, where that pulse lasts 12.57 ns.

The figures below come from ``make grade-bench`` at commit 5180c0d (0.909 ns) and from ``make grade-bench
TB_PERIOD_NS=1.0`` on the same copy. A run prints its ``FIGURE`` lines only when it ends, so for the failed
``test=isolate_viral`` run at 0.909 ns the table gives the walks from its log.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - 0.909 ns
     - 1.0 ns
   * - ``uncontended_walk_cycles``
     - ``test=isolate_viral``
     - 71 (log, run failed)
     - 70
   * - ``uncontended_walk_cycles``
     - ``test=isolate_poison``
     - 59
     - 60
   * - ``uncontended_walk_cycles``
     - ``test=isolate_memory``
     - 66
     - 65
   * - ``uncontended_walk_cycles_register``, from the start of the span
     - ``test=isolate_viral``
     - 71 (log, run failed), 27 from the end
     - 72, 32 from the end
   * - ``mem_requests_per_kcycle``
     - ``test=workload``
     - 1000
     - 1000
   * - ``mem_write_lines_per_kcycle``
     - ``test=workload``
     - 1000
     - 1000

At 1.0 ns all twelve runs pass. At 0.909 ns ten pass, and ``test=backpressure`` and ``test=isolate_viral`` fail,
so the grade's bench does not pass. The grade's sign-off (grade-1, ``runs/grade-1.rst``) found the same two
runs failing on the RTL and on the synthesized and final netlists, and they stand in ``signoff/pending``. Both fail in the same way with the bench of 1.1 alone at 0.909 ns (the
binary of ``make eco1-bench`` with ``+period_ns=0.909``), so the patch does not cause them. Both pass at 0.95 ns
and above, and ``test=backpressure`` also fails at 0.93 ns. Neither is changed here, because the grade's patch is
kept to G4 and G5.

* ``test=backpressure`` reports ``host 2 flooding: other hosts kept 32 open requests`` twice. After each stall of
  the rejection credit phase, the bench waits at most 1000 core cycles for every other host to hold fewer than 32
  open requests, while those hosts keep sending at full rate. Memory still takes one request per ``clk_mem``
  cycle, so at a shorter core period the same offered load per core cycle leaves a longer backlog.
  A print of the open requests at the end of each wait, in a scratch copy that was not committed, showed host 2's
  three rounds ending with 176 to 189 open requests on the other seven hosts at 1.0 ns (at most 31 on one host)
  and 193 to 214 at 0.909 ns (up to 39), nearly all of them at memory. The level of 32 thus lies just above the
  backlog that this traffic leaves at 1.0 ns.
* ``test=isolate_viral`` fails its last phase, the sweep of two range misses, a viral report and a memory error,
  with ``no try put the three events in one core cycle``. The memory entry moves from after the second miss
  (offset 19) to before the first (offset 20). Each try starts at a core cycle that is a multiple of five, which
  fixes the phase of ``clk_mem`` only while five core cycles last as long as four memory cycles, as at 1.0 ns.
  At 0.909 ns the crossing of the memory error can land one core cycle earlier or later from one try to the next,
  and the one offset at which it shares the cycle of the first miss is skipped.

Protocol models
---------------

Two Murphi models (``murphi/``, run by ``make model`` outside CI) check the tag lifecycle and the walk pipeline at
the smallest sizes at which requests collide. They found three cases that the first protocol got wrong, each now
fixed and listed in :doc:`design_review`. :doc:`models` gives their sizes, run times and what they leave out.

Netlist checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Scope
   * - Equivalence of the placed netlist with the RTL
     - ``make equiv`` (CI)
     - functional mode with ``scan_en`` at 0, three resets named, macros compared at their pins
   * - Four-state reset check
     - ``make reset-xcheck`` (CI), ``make final-netlist-checks`` (in ``make signoff``)
     - the RTL and the placed netlist in CI, the routed netlist after the ECO in ``make signoff``: no control output
       is unknown after the three resets
   * - Scan shift simulation
     - ``make scan-shift`` (CI), ``make final-netlist-checks`` (in ``make signoff``)
     - the placed netlist in CI, the routed netlist after the ECO (the handed-off netlist) in ``make signoff``:
       eight chains, their lengths, order and polarity, with functional inputs toggling
   * - Sign-off of the final layout
     - ``make signoff``
     - equivalence, RTL match, gate simulation, crossings, timing, layout, DRC, LVS, power and IR drop
   * - Release 1.1: the same checks and the frozen check on the ECO's layout
     - ``make eco1-signoff``, ``make eco1-checks`` (both in ``make signoff``)
     - the patched RTL and bench, equivalence with the resynthesized patched netlist, and the scan shift and reset
       simulations of the ECO's routed netlist
   * - Release 1.2: the same checks and the frozen check on the grade's layout
     - ``make grade-signoff``, ``make grade-checks`` (both in ``make signoff``)
     - the grade's bench at 0.909 ns, equivalence with the synthesized netlist of 1.1, and the scan shift and reset
       simulations of the grade's routed netlist

Each own check is shown to fail on a bad input by its ``*-selftest`` target, which CI runs.

What was not run
----------------

The Liberty views read up to 59 ps more port slack than the block's own timing (so-3, ``make views``), because a
timing model counts the registers from the clock edge and not from the mean arrival that the port budgets use.
The views check allows that spread, and :doc:`integration` tells the top level to hold the port budgets instead.

The scan shift and reset simulations run without delays, on the placed netlist in CI and on the routed netlist
in ``make signoff``, so they show neither hold on the real trees nor the timing of the lockup latches. Scan capture is not simulated, and no ATPG was run. The memories
are simulated with the project's own two-clock model, and their timing rests on a typical view only, so every
figure at the slow and fast corners that involves them is an estimate.

For release 1.1, only seed 1 of the added phases was run outside the sign-off. The bench of 1.1 counts the register isolation walk from the end of the write's span, so its figure
leaves out the span itself. The 1.1 sign-off bench log (eco-1) gives "walk of host 5 after isolating write: 32 core
cycles from the end of the span, 72 from its start", so counted from the start of the span the walk of 1.1 took 72
cycles, inside 135. The sweep of three log events in one core cycle hits the coincidence at one offset of one clock phase, so
a change of the memory error's crossing delay by more than about seven core cycles makes the phase fail rather than
pass silently. A fourth event in the same cycle (cause 6) is not made, because its error edge lies in a span.

For release 1.2, the bench ran at 0.909 ns in the grade's sign-off and by ``make grade-bench``, and at 1.0 ns by
``make grade-bench``, all with seed 1. Coverage and mutants of the grade were not measured, because two runs fail
at 0.909 ns, and the register walk goal rests on the log of a failing run (71 cycles from the start of the span).
The grade's RTL is that of 1.1, whose coverage and mutants were measured at 1.0 ns.
