Protocol models
===============

The tag lifecycle of the tracker, the containment unit and the merger is checked by two Murphi models
in ``murphi/``. The message model (``tag_lifecycle.m``) follows every request from allocation to its
S2M header through isolation, the walk, both resets and release. The pipeline model
(``walk_pipeline.m``) runs the walk and the flush cycle by cycle, with the row read, the match, the
poison queue and the completion lookup. Both use the entry states FREE, OPEN, POISONED and RESPONDING
as the tracker keeps them in flops.

Running the models
------------------

You run both models with ``make model``. It needs the ``rumur`` package, generates each verifier into
``build/model`` and compiles it with ``-O2 -mcx16``. Every run has a limit of five minutes and fails
on a counterexample, a time-out or a missing summary. ``MODEL_THREADS`` sets the verifier threads
(default 4).

``make model-rules`` removes each protocol rule in turn, through the switches at the top of each
model, and passes only if every run ends in a counterexample. You use it to confirm that a rule is
still needed after a change, and it shows that the checks fail on a bad model.

Results
-------

All runs pass with every rule of the protocol in place. Times are wall-clock with four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and size
     - States
     - Time
   * - ``msg_one``
     - message, 2 hosts of 1 index, poison queue 1, FIFO 2, one core reset, two memory resets
     - 970,868
     - 7 s
   * - ``msg_two``
     - message, 2 hosts of 2 indices, poison queue 2, FIFO 1, no reset
     - 6,285,247
     - 86 s
   * - ``pipe``
     - pipeline, 2 hosts of one row, 2 banks, poison queue 2, FIFO 1, one memory reset
     - 4,469,696
     - 82 s

Each size keeps the ratio of the design: the poison queue holds exactly one host's entries (64 in
the design), and a row holds one entry of every bank.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - Property
     - How the model checks it
   * - Ownership
     - An index is allocated only while no header queue, memory slot, FIFO entry or poison queue entry
       names it, and with no data beat outstanding for it.
   * - Data
     - A ghost count of data beats per index is raised when memory returns a read. A DRS header
       without nodata must find exactly one beat, and one with nodata must find none.
   * - Order
     - A second header for one request, a freed entry that was never answered, and a notice or header
       that finds its entry in an unexpected state are errors.
   * - Containment
     - No allocation for an isolated host, and no OPEN entry of an isolated host once its walk has
       ended. A completion with the error bit must be answered poisoned.
   * - Resources
     - Overflow of the poison queue, the completion FIFO and a host's header queue is an error.
   * - Progress
     - From every state an OPEN entry can leave OPEN, the walks can end and the flush can end.

Progress is a Rumur liveness property, which holds when a satisfying state can be reached from every
state. A reset would satisfy it trivially, so resets are budgeted and the property is judged only once
the budget is spent. A reset from the start state changes nothing, so those states still cover every
state that fewer resets reach.

Decisions
---------

The models had to fix the following points, which the RTL should follow.

#. A poisoned write beat isolates its host at the edge that samples it, and the write itself is
   rejected with a poisoned NDR.
#. An isolation of a host that is already isolated starts no second walk.
#. Walks start in host order, lowest waiting host first. A walk ends when its last row has left the
   match stage.
#. The memory-side isolation bit of a host is the synchronized core bit or a local error bit. The
   local bit is set by a completion with an error and cleared once the synchronized core bit is set.
#. A host is released only when every entry of it is FREE, no walk of it runs or waits, no error flag
   of it is in the crossing, and the poison queue holds no header of it. After the release its ready
   bits stay low until the memory side has seen the release, or its first headers would be
   discarded.
#. A request in C1 or C2 when ``rst_mem_n`` is asserted is squashed and rejected, as at an isolation.
#. Flush headers (the NDR, or the DRS with nodata) go through the poison queue and free their entry
   when they transfer. A walk NDR frees nothing.
#. A poisoned write whose completion or discard arrives is freed at once, even if its walk NDR is
   still in the poison queue. The poison queue entry therefore holds the whole header (host, tag and
   opcode) and never reads the tracker again.
#. The flush starts only when no walk runs or waits and the completion FIFO is empty. Walks that
   arrive during the flush wait for it. A second memory reset during the flush restarts it at row 0.
#. The memory reset drops every request held by the memory controller, with its data.
#. After a core reset the memory side counts the requests it has already dequeued (output buffer and
   memory) and drops their completions and their error bits. Their read data still reaches the port
   controller without a header. The models assume that the port controller, which is reset with
   ``rst_core_n``, drops read data for which it holds no DRS header. This must be confirmed with the
   port controller.
#. A core reset also clears the memory-side isolation bits.
#. The match stage samples the valid and state flops in the cycle in which it writes them. The row
   read from the macros supplies only host, tag and opcode.
#. The merger has room for the header of every RESPONDING entry, so the completion FIFO is never held
   for merger room in these models. The pipeline model sends at most one header a cycle at the west
   port.

Counterexamples
---------------

Each case below is a bench test. The indices are those of the design (host 0 owns 0 to 63 in rows 0
to 15, host 1 owns 64 to 127 in rows 16 to 31). Cases 1 to 4 and 7 to 9 are failures of a model with
one protocol rule removed, and show that the rule is needed. Cases 5 and 6 failed with the draft
protocol and led to new rules.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Failure
     - Rule that fixes it
   * - 1
     - A host 0 read passes C1. At the edge where it is in C2, ``cxl_viral_valid`` isolates host 0.
     - The read allocates index 0 after the isolation, and the walk of host 0 never sees it.
     - A request of the host isolated at that edge that is in C2 is squashed and rejected.
   * - 2
     - Host 0 has a write open at index 0 and host 1 a write open at index 64, S2M NDR ready is low,
       and both hosts go viral one cycle apart.
     - The walk of host 1 starts while the poisoned NDR of host 0 is still queued, and the poison
       queue overflows. In the design, 64 open writes per host give the same overflow.
     - A walk starts only when the poison queue is empty.
   * - 3
     - ``rst_mem_n`` is asserted and released. Before the flush starts, a host 0 read is accepted at
       index 0 and issued.
     - The flush answers index 0 with a poisoned DRS with nodata, and the memory completion of that
       read then arrives for a RESPONDING entry.
     - Ready stays low from the memory reset until the flush has ended.
   * - 4
     - A host 0 read at index 0 returns with ``mem_cpl_error``. Its FIFO entry pops before the host 0
       error flag reaches the core.
     - If the poison bit is taken from the core isolation bit, the DRS leaves unpoisoned.
     - The poison bit of the header comes from the error bit of the FIFO entry.
   * - 5
     - A host 0 read at index 0 is issued, and memory returns its completion and data beat. While
       the completion waits in the FIFO, ``rst_mem_n`` is asserted.
     - The completion is lost with the FIFO. The flush answers index 0 with a DRS with nodata, and
       the data beat already sent has no header, so it would pair with the next DRS of index 0.
     - Completions and discard notices already in the completion FIFO, and the per-host error flags,
       survive ``rst_mem_n``. The write side of that crossing is reset by ``rst_core_n`` only, and
       the flush waits until the core has drained the FIFO.
   * - 6
     - A host 0 write at index 0 is issued and host 0 goes viral. The walk queues a poisoned NDR for
       index 0 while S2M NDR ready is low. The memory completion frees index 0, and software releases
       host 0. A new host 0 read is accepted.
     - Index 0 is allocated again while the poison queue still holds a header that names it.
     - A host is released only when the poison queue holds no header of it.
   * - 7
     - Host 0 has a read open at index 0 and a write at index 1. The write returns with an error and
       the host 0 flag reaches the core, then the completion of the read arrives.
     - Without the FIFO hold, the completion enters the lookup while the walk reads row 0, and both
       write the state of index 0 in the same cycle. The read gets two answers.
     - The completion FIFO is held while any walk runs or waits.
   * - 8
     - A host 0 read at index 0 has its completion in the lookup stage when host 0 goes viral. In the
       next cycle the walk reads row 0, the DRS of index 0 transfers one cycle later, and the match
       stage follows.
     - A match stage that uses state bits sampled with the row read sees index 0 as OPEN after it has
       been freed, and poisons a FREE entry (or, for a write, sends a second header).
     - The match stage samples the state flops in the cycle in which it writes them.
   * - 9
     - Rows 0 to 16 each hold four OPEN entries when ``rst_mem_n`` is released, and S2M ready stays
       low. After rows 0 to 14 the poison queue holds 60 headers.
     - A flush that checks room against the poison queue count alone reads rows 15 and 16 in
       consecutive cycles, before the headers of row 15 are written, and the queue overflows.
     - The flush reads a row only if the count plus four for every row in flight plus four for the new
       row fits in 64.

The message model finds no counterexample without the FIFO hold. There a completion or a discard of
an OPEN entry makes it RESPONDING, and the walk skips RESPONDING entries, so the hold is needed only
because the walk and the completion lookup are pipelines (case 7).

The following cases hold in the models with the protocol rules in place, and need a bench test each:

* An entry allocated after a memory reset is never touched by the flush, because ready stays low
  until the flush ends (case 3).
* A read completion with the error bit is answered poisoned when the host error flag arrives after
  the FIFO entry (case 4).
* A read index is not reused while its DRS header waits at the west port (the entry stays RESPONDING
  until the header transfers).
* The memory-reset flush frees an already poisoned write silently and sends it no second header.
* The flush never overflows the poison queue (case 9).
* After ``rst_core_n`` alone with a read of index 0 at memory, index 0 is not allocated again until
  the memory side has dropped that completion.

Limits of the models
--------------------

The message model with two indices per host and both resets passed 26 million states in 200 s
without finishing, so it runs at two sizes. ``msg_one`` has every event at one index per host,
``msg_two`` has two indices per host without resets. The pipeline model with four banks passed 16
million states in 150 s, so it runs with two banks. The structure is kept: all banks of a row are
read in one cycle, and the poison queue takes one header per bank in one cycle.

The models leave out the following:

* Write-buffer lines. The condition that ready rises only when every line is free is not checked.
* The counted queue of rejected completions. A rejected request is answered and leaves the model.
* The two ready bits of a host for the Req and RwD streams in one cycle. One request is in the
  ingress at a time.
* Round-robin order at the memory side, and more than one memory slot. Memory completes in any order
  the checker picks.
* Core reset in the pipeline model, and resets at the size with two indices per host.
