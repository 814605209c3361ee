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

For release 1.1, no release run (``--release``) was made, and only seed 1 of the added phases was run outside the
sign-off. The sweep of three log events in one core cycle hits the coincidence at one offset of one clock phase, so
a change of the memory error's crossing delay by more than about seven core cycles makes the phase fail rather than
pass silently. A fourth event in the same cycle (cause 6) is not made, because its error edge lies in a span.
