Design review
=============

The plan was reviewed before design work started, against the requirements alone. Each finding below is a
concrete case that broke the plan, the change that the plan took, and the test or run that now covers it. A
second review of the plan added the cases S1 to S6. The bench runs are named by their plusargs (see
``design.json``), and the protocol models are described in :doc:`models`.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - One header-queue slot left for host 5, so both ready bits are high. A read and a write of host 5 transfer in
       the same cycle, and the 17th header overwrites the oldest.
     - The two ready bits of a host are computed together. Both are high only with two requests' worth free.
     - bench ``test=flow`` (phases one queue slot and one tracker entry), and the RTL's assertions on queue and tracker occupancy
   * - R2
     - moderate
     - An isolated host floods rejected writes while NDR ready is low. The merger fills, C2 holds, and every host
       stops.
     - Rejections use a counted queue with four credits per host, and the credits enter the ready bits.
     - bench ``test=flow`` (phase rejected flood)
   * - R3
     - serious
     - A discard notice frees a queued write's entry before the walk reaches its row, so the write never gets a
       completion.
     - The completion crossing FIFO, discard notices included, is held while any walk runs or waits.
     - message and walk pipeline models in :doc:`models`, bench ``test=isolate_viral`` (phase queued headers)
   * - R4
     - serious
     - An issued read and a queued read of an isolated host both get a poisoned DRS. The CXL controller cannot tell
       which one has data.
     - A read is answered when its fate is known. A discarded or rejected read gets ``cxl_s2m_drs_nodata``.
     - bench ``test=isolate_viral`` (phase queued headers) and ``test=isolate_memory`` (phases read error and waiting DRS), with data paired by index in the memory model
   * - R5
     - serious
     - A core reset alone rewinds the write pointers while the memory side keeps its read pointers, and stale
       headers and completions reach new requests.
     - Every reset reaches both halves of every crossing. After a core reset nothing is allocated until the memory
       side has no request outstanding. A memory reset is followed by a flush of all entries.
     - bench ``test=reset_core``, ``test=reset_mem`` and ``test=reset_apb``, message model in :doc:`models`
   * - R6
     - serious
     - Host 2 is isolated 10 cycles after host 1, and the second walk overflows the 64-entry poison queue.
     - A walk starts only when the poison queue is empty.
     - walk pipeline model in :doc:`models`, bench ``test=isolate_pair`` (phase two walks)
   * - R7
     - serious
     - A memory error needs a crossing and a lookup before its host is known, and a 128-row walk then exceeds 135
       cycles.
     - The tracker is partitioned by host, so the index names the host and the walk reads 16 rows.
     - ``FIGURE uncontended_walk_cycles`` from ``test=isolate_viral``, ``test=isolate_poison`` and ``test=isolate_memory``, held to 135 by the limits
   * - R8
     - moderate
     - A poison queue that takes one entry a cycle stalls the walk for 48 cycles on a host with 64 packed entries.
     - The poison queue takes up to four entries a cycle.
     - bench ``test=isolate_viral`` (phase viral walk, 64 open writes packed four to a row)
   * - R9
     - moderate
     - Four tracker banks in one column need 134.4 um, more than the core height.
     - The banks stand as two facing pairs around one channel.
     - the floorplan, and ``make check-floorplan`` in CI (macro orientation and position)
   * - R10
     - moderate
     - A 135-cycle walk holds the completion FIFO for 108 memory cycles.
     - With 16 rows a walk, a 16-entry FIFO suffices.
     - bench ``test=isolate_pair`` (phase busy neighbours, with ``mem_cpl_ready`` watched)

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - After a memory reset, ready rises before the flush has reached the last rows. A new write of host 7 gets
       row 112, and the flush later frees its entry and line.
     - Every M2S ready stays low from the memory reset until the flush has ended and every line is free.
     - bench ``test=reset_mem`` (phase memory reset, a host 7 write in the first ready cycle), message model
   * - S2
     - serious
     - A read with ``mem_cpl_error`` crosses ahead of the per-host error flag and leaves with a clean DRS.
     - The crossing FIFO carries the error bit, and that completion is poisoned by its own bit.
     - bench ``test=isolate_memory`` (phase read error), message model
   * - S3
     - serious
     - A read's index is freed by its completion while its DRS header still waits, and a new read takes the index.
       Two data beats then carry one index.
     - A read's index is freed only when its DRS header transfers.
     - bench ``test=isolate_memory`` (phase waiting DRS)
   * - S4
     - moderate
     - A full host blocks the shared M2S port when the CXL controller must hold an unaccepted beat.
     - The interface lets an unaccepted beat be replaced by another host's beat.
     - bench ``test=flow`` (phase host out of resources)
   * - S5
     - serious
     - The flush after a memory reset answers a write that a walk already answered, so the host sees a second NDR.
     - Entries that a walk answered are freed by the flush without a header.
     - bench ``test=reset_mem`` (phase walk then memory reset)
   * - S6
     - serious
     - The 128-row flush overflows the 64-entry poison queue with up to 512 open writes.
     - The flush reads a row only with room for four more entries, counting rows in flight.
     - walk pipeline model in :doc:`models`, bench ``test=reset_mem`` (phase flush, 512 open writes with S2M ready low)

Findings of the protocol models
-------------------------------

The models in :doc:`models` found three further cases under the draft protocol. Each fix is in the RTL and in
:doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - A read's completion waits in the crossing FIFO when ``rst_mem_n`` asserts. The reset empties the FIFO, the
       flush answers the read with ``nodata``, and its data beat, already sent, later pairs with another read.
     - The crossing FIFO and the error flags are reset by the core reset alone, and the flush waits until they
       have drained.
     - message model run ``msg_one``; bench ``test=reset_mem`` (phase memory reset in traffic) exercises it
       without a directed check of the waiting completion
   * - M2
     - serious
     - A walk's poisoned NDR waits while NDR ready is low, the write's completion frees its index, software
       releases the host and a new read takes the index while the NDR is still queued.
     - A release needs the host's poisoned headers to have left, and no walk or error flag of the host pending.
     - message model run ``msg_two``; no directed bench test
   * - M3
     - moderate
     - The walk's match stage uses state bits sampled a cycle early, after a completion has freed the entry, and
       poisons a free entry.
     - The match stage reads the state flops in the cycle it decides.
     - walk pipeline model run ``pipe``; no directed bench test

Findings on the register isolation of release 1.1
-------------------------------------------------

The change was reviewed before it was made, and the findings below were folded into its specification
(:doc:`interface`, rows marked as added in release 1.1). The register isolation phases at the end of
``test=isolate_viral`` belong to the patched bench of the ECO (``eco/tb.patch``), and the ECO run is recorded in
``runs/eco1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - moderate
     - A read of the host completes at memory 200 cycles after the error edge. A bound of 135 cycles on every
       poisoned header would force a DRS with ``nodata`` at 1 while its data beat still comes.
     - The 135-cycle bound covers the walk's last NDR. Reads are answered when their fate is known, as in
       Isolation, item 3.
     - patched bench ``test=isolate_viral`` (phase reads of host 4 completing 400 cycles after the walk)
   * - E2
     - moderate
     - The write crosses from ``pclk`` through synchronizers, so a beat of the host near the write can be accepted
       or rejected, and a viral report at the same time leaves cause 4 or 6.
     - The error edge lies in a stated span of ``clk_core`` edges, and either outcome stands within it.
     - patched bench ``test=isolate_viral`` (phases beats of the host before, within and after the span, viral report
       before, within and after the span)
   * - E3
     - serious
     - A new register on a clock leaf and rerouted neighbours move untouched shift-mode hold paths at FF, where 1.0
       has +7.2 ps.
     - The whole design is timed in both modes at SS, TT and FF after the route, and every failing endpoint is
       repaired.
     - ECO run (``make eco1-layout``) and its sign-off (``signoff/hiu_eco1.toml``), ``runs/eco1.rst``
   * - E4
     - moderate
     - The change replaces logic cones that feed existing registers, so start cells are removed and the frozen
       placement check fails.
     - The removed gates and new sinks are named under ``except`` with the reason.
     - frozen check of ``signoff/hiu_eco1.toml``
   * - E5
     - minor
     - A blind write of all ones released the host in 1.0.1 and would isolate it in 1.1.
     - Bits 31 and 30 together have no effect and end with ``apb_pslverr``.
     - patched bench ``test=isolate_viral`` (phase HOST_STATE writes with bits 31 and 30 both set)

Findings on the 1.1 GHz grade of release 1.2
--------------------------------------------

The grade's plan and its limits were reviewed before the work started, and the findings below were folded into the
plan and the limits. The grade is described in :doc:`grade`.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A CXL port budget scaled with the period (364 ps) would pass a west-port path that needs 480 to 515 ps inside
       the block, which then misses at the top by up to 36 ps.
     - The grade keeps 400 ps on the CXL ports.
     - sdc, constrained and slack checks of ``signoff/hiu_1100mhz.toml``
   * - G2
     - serious
     - The tracker's free-entry search into ``c2_slot`` and its lookup and walk updates lose about 91 ps at
       0.909 ns, and the block's worst path falls to about -47 ps. A region cannot shorten paths inside the
       entry-state group.
     - These endpoints are worked first, by threshold swaps in place. A register stage at the entry states is the
       last lever and needs a timing report as its reason.
     - ``make grade-budget`` and ``make grade-swap``, tracker paths before and after in ``runs/grade-1.rst``; slack
       check of the grade's sign-off
   * - G3
     - moderate
     - At 1.1 GHz the register files' 17 ``clk_core`` clock pins and the cells add about 6 mW, and a drop near 1.5%
       plus the 1.6% that the notes of 1.1 leave to the top passes 3%.
     - The grade's drop stays within the 2% design target, and :doc:`integration` restates the top level's share
       for the grade.
     - power and ir checks of the grade's sign-off; the integration notes' figures of the same run
   * - G4
     - moderate
     - The locked bench counts the register-isolation walk from the end of the write's span. At 0.909 ns the span
       is 44 core cycles, so a walk of about 170 cycles from the real edge would report about 130 and pass.
     - The grade's bench patch counts ``uncontended_walk_cycles_register`` from the start of the span and holds it
       to 135. The weakness of the 1.1 bench is listed in :doc:`verification`.
     - goal ``bench_max_uncontended_walk_cycles_register`` of the grade's sign-off (``grade/tb.patch``)
   * - G5
     - minor
     - A core reset held for 13 core edges, falling 0.22 ns after an edge, lasts about 11.65 ns at 0.909 ns, under
       the minimum of 12 ns.
     - The grade's bench holds every reset pulse for the longer of its minimum cycles and 12 ns, and fails any
       shorter pulse that it drives.
     - bench and gate simulation of the grade's sign-off (``test=reset_core`` and every run's reset)

Findings on the compact derivative of release 1.3
-------------------------------------------------

The derivative's plan and its limits were reviewed before the work started, and the findings below were folded into
the plan and the limits. The derivative is described in :doc:`compact`.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - A die limit of 20,650 um2 left 1.75 um2 over the outline derived at 62% from the base grade's synthesis
       (157.356 x 131.22 um, 20,648 um2). A fresh synthesis with 14.7 um2 more cell area (0.2%) snaps the core one
       site pair wider, to 20,662 um2, which meets 62% and fails the limit.
     - The outline is derived from the derivative's own synthesis. The die limit is 20,760 um2, and the floorplan
       check holds the starting utilization to 62% within the snap of the core, so a looser outline under the
       ceiling fails as well.
     - the derivation in ``runs/compact-1.rst``; ``make compact-check-floorplan``; goal ``die_area_um2`` of the
       derivative's sign-off
   * - C2
     - serious
     - At the base grade's placement density of 0.62, the derivative's cells at global placement need about 0.66,
       so the global placer stops. Editing the flow's settings or the floorplan script's fixed 0.54 for the
       derivative would also rebuild 1.0.1, 1.1 and 1.2.
     - Starting utilization, placement density and macro channel are make variables whose defaults are the base
       grade's. The derivative sets its own, the density from the trial placement's congestion map and worst paths.
     - ``make compact-place`` and the trial in ``runs/compact-1.rst``; the clean rebuild of the three released
       levels in ``runs/rebuild-2.rst`` (record checks)
   * - C3
     - moderate
     - The floorplan check accepted a utilization of 50 to 58% only, so the derivative's placed design (63.8%)
       fails it, and a band wide enough for both levels would check neither.
     - The check takes its band from the configuration's own starting utilization, and the check runs on the
       derivative's placed design too.
     - ``make compact-check-floorplan`` in CI, and ``make compact-check-floorplan-bad``, which checks the
       derivative against the base grade's 54% and must fail
   * - C4
     - minor
     - The locked bench of 1.1 counts the register walk from the end of the write's span. At 1.0 ns the span is
       about 40 core cycles, so a walk of 174 cycles from the span's start would report 134 and pass.
     - The derivative runs the bench of release 1.2 at 1.0 ns, which counts from the start of the span.
     - goal ``bench_max_uncontended_walk_cycles_register`` of the derivative's sign-off

Findings on the spare cells and the metal-only ECO of release 1.4
------------------------------------------------------------------

The plan of the spare-cell base and of the first metal-only change was reviewed before the work started, and the
findings below were folded into the plan and the limits. Both levels are described in :doc:`spare`.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - The draft placed spare flops only by a cluster pitch from a wire delay of a tenth of the period, about
       100 um at SS. A used flop is a new sink on a frozen clk_core leaf, whose margins on 1.1 are 30 ps of skew and
       29 ps of insertion, so a spare tens of micrometres from its leaf breaks either limit and no metal-only change
       can repair it. A detour of two such wires also exceeds the worst setup slack of record (+44 ps).
     - Spare flops sit beside a sink of every clk_core and clk_mem leaf. The ECO takes the one nearest the leaves
       of ``IRQ_ENABLE`` bits 0 to 8 with the least added arrival at SS and FF. The gate pitch is derived from the
       setup slack that a late change must keep.
     - the derivation in :doc:`spare`; ``make meco-choose``; clocks and slack checks of the ``hiu_meco``
       sign-off and ``make meco-checks`` (skew and insertion at SS, TT and FF)
   * - M2
     - serious
     - The draft handed off views of ``hiu_meco`` only and called its LEF and pins those of 1.1. The spares are new
       base layers, so an integrator with the masks of 1.1 cannot apply the metal re-spin, and one with the masks
       of ``hiu_meco`` never used the metal-only property.
     - Both levels have views. ``hiu_spare`` is the base for tape-out and ``hiu_meco`` the metal re-spin, and the
       integration notes say which base layers each keeps.
     - ``make spare-views`` and ``make meco-views`` with their views checks; :doc:`integration`
   * - M3
     - serious
     - The draft gave ``hiu_spare`` no limits and no goals of its own, so a run with no spare cells passed, and no
       keep-out check covered the ECO's new wires, which run on M1 to M7 below the monitor keep-out's M6 floor.
     - Locked limits for both levels. ``hiu_spare`` holds cells added to the planned count and none moved or
       removed, and the floorplan and scan check runs on both routed layouts, with no spare in the keep-out or a
       macro halo and no metal below M6 in the keep-out.
     - frozen, goals, placement and routing checks of both sign-offs; ``make spare-count``,
       ``make spare-check-floorplan`` and ``make meco-check-floorplan``
   * - M4
     - minor
     - The spare set had no delay cells, so a hold fix on the new flop's scan input or load would be a chain of
       buffers, and spare buffers used for hold would not count in the hold-buffer share.
     - Every cluster holds an HB1xp67 and an HB2xp67. A used spare delay cell or buffer counts as a hold buffer.
     - ``make meco-checks`` (hold-buffer share with used spares counted and unused ones left out)
   * - M5
     - minor
     - The draft's new runs tested only the core reset, not in mid-traffic, and had no APB reset or memory reset
       alone, no overflow in the cycle of a ``LOG_POP`` bit 8 write and no write of 1 to ``IRQ_STATUS`` bit 9.
     - Those runs are in the ECO's bench patch (``overflow_write``, ``overflow_same_cycle``,
       ``overflow_reset_core``, ``overflow_reset_mem``, ``overflow_reset_apb`` and two more).
     - bench and gate simulation of the ``hiu_meco`` sign-off
   * - M6
     - minor
     - Unused spare flops have their clock tied low and no chain, against the rule that scan_clk drives every flop
       in shift, so the project's chain check fails on ``hiu_spare``.
     - Unused spare flops are named as the only exception in the floorplan and scan check and in the clocking of
       the plan.
     - ``make spare-check-floorplan``, and ``make spare-check-floorplan-bad``, which renames one spare flop and
       must fail
   * - M7
     - minor
     - The draft fixed the spare total at 1.5% of the standard-cell area and also derived it from the pitch, and
       filling up to a share would be cells added to reach a size.
     - The count follows from the leaves, the pitch and the cluster contents. Its share is only reported.
     - :doc:`spare`; goal ``cells_added`` of the ``hiu_spare`` sign-off
   * - M8
     - minor
     - The draft's frozen table for ``hiu_meco`` let every wire on M1 to M7 change, clock wires and supply straps
       included.
     - The table keeps the base layers, the clock tree with the new sink excepted by name, and the supply layers
       V7 to M9.
     - frozen check of the ``hiu_meco`` sign-off
