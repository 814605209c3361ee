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
``TB_PERIOD_NS`` on the command line to run them at another period, and add ``+mem_period_ns`` to a single run to
change ``clk_mem`` from its 1.25 ns. The patch changes four things and leaves every other check and bound as it
was.

.. list-table::
   :header-rows: 1

   * - Item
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
   * - Backlog after a stall (``test=backpressure``)
     - After each stall of the rejection credit phase, the bench waits at most 1000 core cycles for every other
       host to hold fewer than 32 open requests.
     - The bench waits until every other host has had an answer to each request that it held when the stall
       ended. The wait is bounded by the time memory needs to take all 512 tracker entries once plus the longest
       memory latency (546 ``clk_mem`` cycles, 751 core cycles at 0.909 ns), and a host left with an unanswered
       request fails the run.
   * - Log sweep (``test=isolate_viral``)
     - Each memory try of the sweep of range misses, viral report and memory error starts on a core cycle that is
       a multiple of five. The 16 offsets run from 12 to 27 core cycles.
     - Each memory try first lets the held write's memory latency run out and then starts at one phase of
       ``clk_core`` against ``clk_mem``, found from the clock edges within the count of core cycles after which a
       phase recurs. The offsets follow from the periods.

A phase's own reset hold is kept where it is longer. Otherwise the release waits for further core edges
(``scan_clk`` edges in test mode), so that it still comes just after an edge. In test mode the minimum is taken
from ``scan_clk``, which then clocks every flop.

The pulse check was seen to fail on a bad input. In a scratch copy of the grade's bench, not committed,
``pulse_core_reset`` held ``rst_core_n`` for 13 core cycles without the wait. At 0.909 ns ``test=reset_core``
stopped at the first such pulse::

   ERROR at 37736.386 ns: rst_core_n low for 11.400 ns, under the 12.000 ns of four 0.909 ns cycles and 12 ns
   %Error: hiu_tb.sv:499: Assertion failed in hiu_tb.check_reset_pulse: rst_core_n pulse too short

The same copy passes at 1.0 ns, where that pulse lasts 12.57 ns.

Two assumptions about the clock ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's first sign-off (grade-1, ``runs/grade-1.rst``) found two runs of the bench failing at 0.909 ns, on the
RTL and on the synthesized and final netlists. Both assumed that five core cycles last four memory cycles, as at
1.0 ns, and both failed in the same way with the bench of 1.1 alone at 0.909 ns.

* ``test=backpressure`` reported ``host 2 flooding: other hosts kept 32 open requests`` twice. The other hosts keep
  sending at full rate during the wait, and memory takes one request per ``clk_mem`` cycle, so their backlog
  settles at a level set by the ratio of the clocks. A print of the open requests at the end of each wait, in a
  scratch copy, showed at most 31 on one host at 1.0 ns and up to 39 at 0.909 ns. The level of 32 lay just above
  the backlog at 1.0 ns, and it says nothing about the design. The wait now ends when the requests from before
  the stall are answered, which holds at any ratio. Since the backlog is no longer drained between stalls, it
  reaches up to 40 open requests on one host at 1.0 ns and 63 at 0.909 ns, inside the 64 of the resource table.
  The longest wait was 610 core cycles of the 751 allowed at 0.909 ns, and 330 of 683 at 1.0 ns.
* ``test=isolate_viral`` failed its last phase with ``no try put the three events in one core cycle``. The memory
  completion of each try transferred at a phase set by the held write's own issue, because the write's memory
  latency had not run out when the try started, so the old start on every fifth core cycle never fixed the phase
  and lined up only by chance at 1.0 ns. Each try now waits out that latency, and the sweep reads both periods
  from the clock edges in whole picoseconds, because each half period is rounded to the 1 ps time precision
  (0.909 ns runs as 0.910 ns). A phase then recurs every ``clk_mem`` period over the periods' greatest common
  divisor, in core cycles (125 at 0.909 ns, 5 at 1.0 ns), and every try starts at the recurring phase nearest the
  middle of a ``clk_mem`` cycle (620 ps at 0.909 ns). The memory entry was seen to land 18 core cycles and about
  one ``clk_mem`` cycle after the core edge at which the bench sees the completion, at every pair of periods
  tried from 0.5 to 2 ns for ``clk_core`` and 0.8 to 5 ns for ``clk_mem``, so the 16 offsets start seven cycles
  before that. They run from 12 to 27 at both 0.909 and 1.0 ns. The monotonic order, the span across the crossing
  and the need for at least one try with all three events in one core cycle are unchanged, and the run prints
  how many tries had them.

The sweep passes at other pairs of periods as well, each a full ``test=isolate_viral`` run of the grade's bench.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` / ``clk_mem``
     - Phase recurs every
     - Offsets
     - Tries with the three events in one cycle
   * - 0.909 / 1.25 ns
     - 125 core cycles
     - 12 to 27
     - 1 of 16 (offset 19)
   * - 1.0 / 1.25 ns
     - 5
     - 12 to 27
     - 1 of 16 (offset 19)
   * - 0.8 / 1.25 ns
     - 25
     - 13 to 28
     - 1 of 16 (offset 19)
   * - 1.1 / 1.25 ns
     - 25
     - 12 to 27
     - 1 of 16 (offset 19)
   * - 1.25 / 1.25 ns
     - 1
     - 12 to 27
     - 1 of 16 (offset 19)
   * - 1.0 / 2.5 ns
     - 5
     - 14 to 29
     - 1 of 16 (offset 21)
   * - 0.909 / 1.0 ns
     - 100
     - 12 to 27
     - 1 of 16 (offset 19)

Each changed check was seen to fail once on a bad input, in a scratch copy of the grade's bench at 0.909 ns that
was not committed:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - Host 4's memory completions withheld during the waits of host 2's flooding
     - ``host 2 flooding: host 4 left 36 requests from before the stall unanswered``
   * - Odd offsets of the sweep started at 700 ps after a ``clk_mem`` edge instead of 620 ps
     - ``no try put the three events in one core cycle``
   * - A start phase of 621 ps, which never occurs since the phases step by 10 ps
     - ``offset 12: no core edge 621 ps after a clk_mem edge in 125 core cycles``
   * - Offsets from 20 to 35
     - ``the sweep does not span the crossing of the memory error``

The old start on every fifth core cycle, with the latency wait kept, did not fail in the one copy that tried it.
Its start phases were 150, 0, 1100 and 50 ps at offsets 18 to 21, and it met the coincidence by chance, so the
drifting phase above is the bad input that shows the check.

The bench at the period of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-old-period`` runs the grade's sources against a scratch description with ``clk_core`` at 1.0 ns,
through the sign-off's bench and mutant checks in their own output folder. It then compares the kill set with
that of the bench of 1.1 in its release run (``grade/mutants_release_1.1.csv``, extracted from that run's
``mutants.csv`` by ``grade/kill_sets.py``), and fails if a mutant that the bench of 1.1 caught survives.
``make grade-kill-sets-selftest``, which CI runs, shows the comparison failing on a reference with one caught
mutant marked as a survivor.

At commit 7c7650e, in the clean clone of grade-1, ``make grade-old-period SIGNOFF_JOBS=3`` passed::

    PASS  bench        18 of 18 items passed, 1128 s
    PASS  mutants      2 of 2 items passed, 1582 s
    figures: bench_mem_requests_per_kcycle=1000 bench_mem_write_lines_per_kcycle=1000 bench_uncontended_walk_cycles=70 bench_uncontended_walk_cycles_register=72
    all: 30 caught by the reference bench, 30 by the new bench
    control: 19 caught by the reference bench, 19 by the new bench
    PASS: the new bench catches every mutant that the reference bench caught

The two kill sets are the same. Five mutants are caught first by another run than before, which the comparison
allows.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of 1.1, release run of 1.1
     - Bench of 1.2 at 1.0 ns
   * - all modules
     - caught 0, 1, 3 to 9, 11 to 31 (30); proved equivalent 2, 10
     - the same
   * - control logic
     - caught 90 to 93, 95, 96, 99 to 103, 105 to 112 (19); survived 94; proved equivalent 97, 98, 104
     - the same

Figures
~~~~~~~

The figures below come from the sign-off's bench check at 0.909 ns (in the clean clone of grade-1 at commit
7c7650e, ``--only bench,coverage,mutants,gatesim,goals``) and from ``make grade-old-period`` at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - 0.909 ns
     - 1.0 ns
   * - ``uncontended_walk_cycles``
     - ``test=isolate_viral``
     - 71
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
     - 71
     - 72
   * - ``mem_requests_per_kcycle``
     - ``test=workload``
     - 1000
     - 1000
   * - ``mem_write_lines_per_kcycle``
     - ``test=workload``
     - 1000
     - 1000

At 0.909 ns the same partial run of the sign-off passed its bench (18 of 18 items), gate simulation on the
synthesized and final netlists (24 of 24), coverage (99.70% of lines and 99.55% of branches) and mutants. The
mutant check caught 30 of 30 over all modules and 19 of 20 in control logic, the same kill set as the bench of 1.1
(mutant 107 now hangs ``test=reset_apb`` where it failed it before, which counts as caught). The survivor is
mutant 94 again.

Found by probes, outside the specified clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two things showed up while the sweep was tried at other periods. Neither is at a period that the design
description gives, and neither was investigated further.

* With ``clk_mem`` at 0.8 ns, faster than ``clk_core`` at 1.0 ns, and the sweep's latency wait removed so that the
  completion's transfer phase varied, a cause-5 log entry was logged about 13 core cycles earlier than usual
  whenever the completion transferred 730 ps before the core edge at which the bench saw it. Range misses sent 2
  to 18 cycles later were then logged after it. The poisoned NDR of the same completion came out at its usual
  time. The interface gives no latency for the logging of a memory error, so this breaks no rule of it, and it
  was not seen with ``clk_mem`` at 1.25 ns, with the phase free or fixed.
* With ``clk_core`` at 2.0 ns the reference model orders the memory entry against the core's events with fixed
  times of 20 ns (``MEMORY_LOG_CROSSING_NS``, ``LOG_REORDER_NS``), while 18 core cycles then last 36 ns, so the
  model expects the wrong log order. With ``clk_core`` at 0.5 ns and ``clk_mem`` at 4.0 ns, ``test=isolate_viral``
  stops in an earlier phase with ``completions never backed up``. Both are limits of the bench at those periods.

Release 1.3, the compact derivative
-----------------------------------

The derivative runs the bench of release 1.2 at 1.0 ns on the RTL of release 1.1, in its own copy
(``make compact-src``, ``make compact-bench``). The bench is locked for this release, so nothing in it was changed.
The sign-off runs the twelve runs on the RTL, on the derivative's own synthesized netlist and on its final
netlist, and the project's scan shift and four-state reset checks run on its final netlist (``make
compact-checks``).

In the derivative's sign-off (compact-2, ``runs/compact-2.rst``) the bench passed 18 of 18 items and the gate
simulation 24 of 24. Coverage was 100% of lines and 99.77% of branches. The mutant check caught 30 of 30 mutants
over all modules and 19 of 20 in control logic, and ``make compact-kill-sets`` found every mutant that release 1.2
caught (``grade/mutants_release_1.2.csv``, extracted from a mutant check of the grade's sources) caught again.
Mutant 94 survives, as in every release. The register walk took 72 core cycles from the start of the write's span
and the viral walk 70, against the bound of 135 (review finding C4).

Release 1.4, the spare-cell base and the metal-only ECO
-------------------------------------------------------

The spare-cell base (``hiu_spare``) has the RTL of release 1.1 and runs the bench of release 1.2 at 1.0 ns in its
own copy (``make spare-src``, ``make spare-bench``), like the derivative. The metal-only ECO (``hiu_meco``) runs the
same bench with ``eco/meco_tb.patch`` on top (``make meco-src``, ``make meco-bench``). The patch was written from
:doc:`interface` without reading the RTL. It models both bit 9s in the reference model and adds seven groups of
phases for the new bit: the bit set by an overflow and cleared by ``LOG_POP`` bit 8, writes of 1 to
``IRQ_STATUS`` bit 9 with the bit at 0 and at 1, every ``IRQ_ENABLE`` bit written and read back with ``irq`` rising
and falling within the synchronizer delay, a miss swept one core cycle at a time across a ``LOG_POP`` write, and a
core reset in mid-traffic, a memory reset alone and an APB reset alone with both bit 9s set, each followed by an
access in the first cycle after the reset ends. The sign-off takes at most twelve runs, so the phases run inside
``registers``, ``reset_core``, ``reset_mem`` and ``reset_apb``, after each run's own phases and a settle step that
resets every domain. The first part of each of those runs logs byte-identically to the run of 1.2.

The swept miss shows which cycle wins when an overflow meets the clear, only one cycle apart: a design that drops
the miss and lets the clear win would look the same as this one one cycle later, so that case is not caught from
the ports.

The ECO's new register is a spare flop with another name than the RTL's ``irq_enable[9]``, and the sign-off's
equivalence and RTL checks pair it by its logic. The project's floorplan and scan check runs on both routed layouts,
with unused spare flops counted as the only flops off the chains, and it fails on a spare flop renamed into an
ordinary flop (``make spare-check-floorplan-bad``). Scan shift on ``hiu_meco`` uses the chain file that
``make meco-chains`` writes, with the new flop at position 1179 of chain 6.

Release 1.5, the repair level
-----------------------------

The repair level (``hiu_eco2``) runs the bench of release 1.4 (the bench of 1.2 with ``eco/meco_tb.patch``) with
``eco/eco2_tb.patch`` on top, in its own copy (``make eco2-src``, ``make eco2-bench``). The patch was written from
the interface and the findings that the level repairs, without reading the RTL. It sets the bench's rejection
credits to 8 and adds a single-host phase at the end of ``test=workload``: after a restart, range 0 of host 0 covers
every address, memory answers in order 24 ``clk_mem`` cycles after each request with ``mem_req_ready`` and both S2M
ready inputs high, and host 0 alone offers a beat in every core cycle in which its ready bit is high, first reads on
Req and then writes on RwD. After 2000 core cycles the phase counts requests at the east port over exactly 1000
``clk_mem`` edges, prints ``FIGURE one_host_requests_per_kcycle`` and ``FIGURE one_host_write_lines_per_kcycle``,
and fails below 1000. The locked limits of the level hold both figures to at least 1000.

In both sign-offs of the level, with ``--record`` (eco2-2, ``runs/eco2-2.rst``) and with ``--release``
(``runs/release-1.5.rst``), the bench passed 18 of 18 items with both figures at 1000, and the gate simulation 24 of
24. In the release run coverage was 100% of lines and 99.77% of branches, and the mutant check caught 30 of 30
mutants and 19 of 20 in control logic; mutant 94 survives, as in every release. ``make eco2-kill-sets`` paired 54 of
the 55 mutants with release 1.2's draw, and every paired mutant caught before was caught again. On the RTL of release 1.4 the same bench
(``make eco2-bench-old ECO2_BENCH_GOAL=bench-one TEST=workload``) fails the phase with 714 requests and 715 write
lines, which shows that the phase catches the defect. That run was made with the simulator directly, outside the
sign-off (eco2-1, and again at b617c52 in ``runs/release-1.5.rst``).

The crossing check of the sign-off passes 7 of 7 items on the repaired layout with the level's entries, in which
``u_mem_issue.mem_up`` is the synchronizer source and ``u_core_reset_sync.sync_q`` the only synchronized reset that
enters another domain. ``make eco2-crossings-1.4`` takes release 1.4's configuration, removes the entries that are
not true of where those signals go, and runs the crossing check on release 1.4's layout, where it must fail on the
gate in front of ``u_mem_up_sync`` and did (eco2-1, and again at b617c52).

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
   * - Release 1.3: the same checks on the derivative's own netlists
     - ``make compact-equiv`` (CI), ``make compact-signoff``, ``make compact-checks``, ``make compact-kill-sets``
       (in ``make signoff``)
     - equivalence of the derivative's placed netlist, its sign-off with the bench of 1.2 at 1.0 ns, the scan
       shift and reset simulations of its routed netlist, and its mutant kill set against release 1.2's
   * - Release 1.4: the same checks on both levels, with the frozen check
     - ``make spare-signoff``, ``make spare-checks``, ``make meco-signoff``, ``make meco-checks``,
       ``make meco-kill-sets`` (in ``make signoff``)
     - the bench of 1.2 at 1.0 ns on the base and with the ECO's patch on the ECO, equivalence with the synthesized
       netlist of 1.1 and of the patched RTL, scan shift and reset simulations, the floorplan and scan check of each
       routed layout, and the ECO's kill set against release 1.2's
   * - Release 1.5: the same checks on the repair level, with the frozen check against release 1.4
     - ``make eco2-equiv`` (CI), ``make eco2-signoff``, ``make eco2-checks``, ``make eco2-kill-sets`` (in
       ``make signoff``)
     - equivalence of the level's placed netlist, its sign-off with the patched bench at 1.0 ns, the scan shift and
       reset simulations and the floorplan and scan check of its routed layout, and its kill set against release
       1.2's
   * - Via enclosure on two opposite sides
     - ``make measure-vias``, in ``make measure`` and so in each level's checks (in ``make signoff``)
     - every cut of V1 to V7 in the final GDS, over the whole die, with the kit's minima (2 nm for V1 by M1, 5 nm
       for V2 and V3 by M2 and M3, 11 nm for V3 by M4 and V4 to V7 by M4 to M7); a cut passes where the merged
       metal covers it widened by the minimum to the left and right or to the bottom and top, so a cut at a line
       end is measured too, which the kit's deck, measuring by projection, does not mark. V1 by M1 is held to the
       rule's 2 nm only, not to its 5 nm case
   * - Floorplan and scan check
     - ``make check-floorplan`` and ``make compact-check-floorplan`` (CI)
     - each configuration's placed DEF: the starting utilization within the snap of its own target, the placed
       utilization within four points of it, outline, keep-out, pin edges, macro orientation and columns, chains
       and routing layers

Each own check is shown to fail on a bad input by its ``*-selftest`` or ``*-bad`` target, which CI runs. The
floorplan check fails on a rotated macro (``make check-floorplan-bad``) and on the derivative checked against the
base grade's 54% (``make compact-check-floorplan-bad``), where both utilization tests fail. The via enclosure check
fails on a drawn case (``make measure-selftest``) with a 24 x 288 nm V5 cut flush with the end of a 24 nm M5 strap
and a cut 10 nm from an M5 line end, and passes a cut 11 nm from it.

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

For release 1.2, the bench ran with seed 1 only, at 0.909 ns and 1.0 ns, and its sweep at the further pairs of
periods listed above. The backlog wait no longer bounds the other hosts' open requests, so a design that let them
grow without limit while still answering old requests would pass it. The resource table's 64 entries a host and
the flooding check's 20 beats during each stall still bound them. The sweep's crossing of 18 core cycles was found
by runs at many periods, so a change of the memory error's crossing delay by more than about seven core cycles
makes the phase fail rather than pass silently.

For release 1.3, the bench ran with seed 1 only, inside the sign-off. The project's floorplan and scan check does
not look for a synchronizer's first stage at the end of a chain's stretch in one clock domain. The derivative's
first sign-off found one there (``u_core_reset_mem_sync.sync_meta`` driving a lockup latch, ``runs/compact-2.rst``),
and the stitch script now keeps first stages off every stretch's end, but only the sign-off's crossings check
would see a regression. The clean rebuild of the released levels after the derivative's flow changes (rebuild-2)
compared the figures of the bench, size, placement, routing, power and slack checks with the record, and did not
run their other checks again.

For release 1.5, the bench ran with seed 1 only, inside the sign-off. The single-host phase runs one host, host 0,
with memory answering in order at a fixed latency, and the other hosts' rates are judged by the workload as before.
The locked bench's check that a host out of rejection credits stalls only itself (``rejected_beside_flood`` in
``test=ranges``) allows 32 periods of the S2M port for the other host's three headers. With eight credits a host,
a design that served that port in arrival order rather than in turns would by reasoning also finish within that
bound, so the check no longer tells the two apart. The bench of 1.2 is locked for this release, so the bound was not
tightened, and no such design was run.
