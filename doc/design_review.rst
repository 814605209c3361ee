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
     - bench ``test=ready``, and the RTL assertions on queue and tracker occupancy
   * - R2
     - moderate
     - An isolated host floods rejected writes while NDR ready is low. The merger fills, C2 holds, and every host
       stops.
     - Rejections use a counted queue with four credits per host, and the credits enter the ready bits.
     - bench ``test=ready``
   * - R3
     - serious
     - A discard notice frees a queued write's entry before the walk reaches its row, so the write never gets a
       completion.
     - The completion crossing FIFO, discard notices included, is held while any walk runs or waits.
     - message model in :doc:`models`, bench ``test=viral``
   * - R4
     - serious
     - An issued read and a queued read of an isolated host both get a poisoned DRS. The CXL controller cannot tell
       which one has data.
     - A read is answered when its fate is known. A discarded or rejected read gets ``cxl_s2m_drs_nodata``.
     - bench ``test=viral`` and ``test=memerr`` (data pairing by index in the memory model)
   * - R5
     - serious
     - A core reset alone rewinds the write pointers while the memory side keeps its read pointers, and stale
       headers and completions reach new requests.
     - Every reset reaches both halves of every crossing. After a core reset nothing is allocated until the memory
       side has no request outstanding. A memory reset is followed by a flush of all entries.
     - bench ``test=resets``
   * - R6
     - serious
     - Host 2 is isolated 10 cycles after host 1, and the second walk overflows the 64-entry poison queue.
     - A walk starts only when the poison queue is empty.
     - walk pipeline model in :doc:`models`, bench ``test=twowalks``
   * - R7
     - serious
     - A memory error needs a crossing and a lookup before its host is known, and a 128-row walk then exceeds 135
       cycles.
     - The tracker is partitioned by host, so the index names the host and the walk reads 16 rows.
     - ``FIGURE uncontended_walk_cycles`` from ``test=viral``, ``test=poison`` and ``test=memerr``
   * - R8
     - moderate
     - A poison queue that takes one entry a cycle stalls the walk for 48 cycles on a host with 64 packed entries.
     - The poison queue takes up to four entries a cycle.
     - the walk runs of R7, each with 64 open writes of one host
   * - R9
     - moderate
     - Four tracker banks in one column need 134.4 um, more than the core height.
     - The banks stand as two facing pairs around one channel.
     - the floorplan, and ``make check-floorplan`` in CI (macro orientation and position)
   * - R10
     - moderate
     - A 135-cycle walk holds the completion FIFO for 108 memory cycles.
     - With 16 rows a walk, a 16-entry FIFO suffices.
     - bench ``test=twowalks`` (seven hosts at full rate while one is walked)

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
     - bench ``test=resets``
   * - S2
     - serious
     - A read with ``mem_cpl_error`` crosses ahead of the per-host error flag and leaves with a clean DRS.
     - The crossing FIFO carries the error bit, and that completion is poisoned by its own bit.
     - bench ``test=memerr``
   * - S3
     - serious
     - A read's index is freed by its completion while its DRS header still waits, and a new read takes the index.
       Two data beats then carry one index.
     - A read's index is freed only when its DRS header transfers.
     - bench ``test=backpressure``
   * - S4
     - moderate
     - A full host blocks the shared M2S port when the CXL controller must hold an unaccepted beat.
     - The interface lets an unaccepted beat be replaced by another host's beat.
     - bench ``test=ready``
   * - S5
     - serious
     - The flush after a memory reset answers a write that a walk already answered, so the host sees a second NDR.
     - Entries that a walk answered are freed by the flush without a header.
     - bench ``test=resets``
   * - S6
     - serious
     - The 128-row flush overflows the 64-entry poison queue with up to 512 open writes.
     - The flush reads a row only with room for four more entries, counting rows in flight.
     - walk pipeline model in :doc:`models`, bench ``test=resets``
