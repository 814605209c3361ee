Interface specification
=======================

Charadrius-HIU (level ``hiu``) stands between one CXL x16 port controller on the west edge and one DDR5 memory
controller on the east edge. It serves eight hosts. Every M2S request is checked against its host's address ranges
and isolation state, accepted requests are queued toward memory, and S2M completion headers go back to the CXL
controller. Read data bypasses the block and is paired with its DRS header by the tracker index. When a host is
isolated, every open request of that host is answered with poison while the other hosts keep running.

This page gives everything that can be seen at the ports and registers. A testbench can be written from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports timed on it
   * - ``clk_core``
     - 1.000 ns
     - ``cxl_*``, ``rst_core_n``
   * - ``clk_mem``
     - 1.250 ns
     - ``mem_*``, ``rst_mem_n``
   * - ``pclk``
     - 10 ns
     - ``apb_*``, ``irq``
   * - ``scan_clk``
     - 10 ns
     - ``scan_*`` (scan shift only)

The three functional clocks are asynchronous to each other. Every port is sampled and driven on the rising edge of
its clock. Each reset is active low, may be asserted and released at any time, and must stay low for at least four
cycles of its own clock and 12 ns. Inside the block each reset is synchronized to its own clock by two flops and then
acts synchronously, so the block's registers take it at the third rising edge of that clock after the pin changes.
Outputs therefore reach their reset values after that edge, and leave them no earlier than the third edge after the
pin rises.

``test_mode`` and ``scan_en`` must be 0 in functional operation. ``scan_in`` is ignored then, and ``scan_out`` is 0.

Ports
-----

West edge, CXL side (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cxl_m2s_req_valid``
     - in
     - 1
     - an M2S Req beat is offered
   * - ``cxl_m2s_req_ready``
     - out
     - 8
     - one bit per host, registered
   * - ``cxl_m2s_req_host``
     - in
     - 3
     - host (logical device) of the beat
   * - ``cxl_m2s_req_opcode``
     - in
     - 4
     - M2S Req opcode
   * - ``cxl_m2s_req_tag``
     - in
     - 16
     - tag, returned in the completion
   * - ``cxl_m2s_req_addr``
     - in
     - 46
     - line address (byte address bits 51:6)
   * - ``cxl_m2s_rwd_valid``
     - in
     - 1
     - an M2S RwD beat (header and one 64-byte line) is offered
   * - ``cxl_m2s_rwd_ready``
     - out
     - 8
     - one bit per host, registered
   * - ``cxl_m2s_rwd_host``, ``_opcode``, ``_tag``, ``_addr``
     - in
     - 3, 4, 16, 46
     - as for Req
   * - ``cxl_m2s_rwd_data``
     - in
     - 512
     - the full line
   * - ``cxl_m2s_rwd_poison``
     - in
     - 1
     - the line is poisoned
   * - ``cxl_s2m_ndr_valid``
     - out
     - 1
     - an S2M NDR header is offered
   * - ``cxl_s2m_ndr_ready``
     - in
     - 1
     - the CXL controller takes it
   * - ``cxl_s2m_ndr_host``, ``_opcode``, ``_tag``, ``_poison``
     - out
     - 3, 3, 16, 1
     - host and tag of the request, ``Cmp`` (0), poison
   * - ``cxl_s2m_drs_valid``
     - out
     - 1
     - an S2M DRS header is offered
   * - ``cxl_s2m_drs_ready``
     - in
     - 1
     - the CXL controller takes it
   * - ``cxl_s2m_drs_host``, ``_opcode``, ``_tag``, ``_poison``
     - out
     - 3, 3, 16, 1
     - host and tag of the read, ``MemData`` (0), poison
   * - ``cxl_s2m_drs_index``
     - out
     - 9
     - tracker index of the read, which names its data beat
   * - ``cxl_s2m_drs_nodata``
     - out
     - 1
     - no data beat belongs to this header
   * - ``cxl_viral_valid``
     - in
     - 1
     - the host in ``cxl_viral_host`` has gone viral
   * - ``cxl_viral_host``
     - in
     - 3
     - host of the viral report

East edge, memory side (``clk_mem``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mem_req_valid``
     - out
     - 1
     - a request is offered
   * - ``mem_req_ready``
     - in
     - 1
     - the memory controller takes it
   * - ``mem_req_opcode``
     - out
     - 2
     - 0 read, 1 write, 2 invalidate
   * - ``mem_req_addr``
     - out
     - 46
     - line address
   * - ``mem_req_index``
     - out
     - 9
     - tracker index, returned with the completion; bits 8:6 are the host
   * - ``mem_req_data``
     - out
     - 512
     - the line of a write; undefined for reads and invalidates
   * - ``mem_cpl_valid``
     - in
     - 1
     - a completion is offered
   * - ``mem_cpl_ready``
     - out
     - 1
     - registered
   * - ``mem_cpl_index``
     - in
     - 9
     - index of the completed request
   * - ``mem_cpl_error``
     - in
     - 1
     - the request took an uncorrectable error

North edge, APB and interrupt (``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` follow AMBA APB (APB3 with wait states). ``irq`` is an active-high
level output, registered on ``pclk``.

South edge, scan (``scan_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``. With ``test_mode`` at 1 every flop is
clocked by ``scan_clk``, except the unused spare flops of release 1.4, whose clock is tied low. With ``scan_en`` also at 1 the eight chains shift by one bit on each rising edge of
``scan_clk``, from ``scan_in[n]`` to ``scan_out[n]``.

Transfers
---------

Every stream transfers a beat on a rising edge of its clock at which valid and ready are both high. The block's own
outputs (``cxl_s2m_*`` and ``mem_req_*``) keep valid high and the payload unchanged until the beat transfers.

The M2S streams are different. A beat transfers when valid is high and the ready bit of the beat's host is high. A
beat that has not transferred may be changed or withdrawn in the next cycle. Ready bits are registered, so the CXL
controller knows them only one cycle late. It is expected to replace a beat of a host whose ready bit is low by a
beat of another host, so that one host out of resources stalls only itself. Both streams may transfer a beat of the
same host in the same cycle.

The memory controller returns exactly one completion for every request that it accepted, in any order.

Request handling
----------------

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stream and opcode
     - Kind
     - Memory opcode
     - Completion
   * - Req, ``MemRd`` (1) or ``MemRdData`` (2)
     - read
     - 0
     - DRS, ``MemData`` (0)
   * - Req, any other opcode
     - invalidate
     - 2
     - NDR, ``Cmp`` (0)
   * - RwD, any opcode
     - write
     - 1
     - NDR, ``Cmp`` (0)

Every write is a full line.

The check
~~~~~~~~~

A request is accepted when its host is not isolated and its address lies in at least one enabled range of that
host, ``base <= addr <= limit`` (both inclusive, 46-bit unsigned). Every other request is rejected. After a core
reset no range is enabled, so every request is rejected until software programs the ranges.

An RwD beat with ``cxl_m2s_rwd_poison`` set is rejected and isolates its host (see Containment).

Accepted requests
~~~~~~~~~~~~~~~~~

An accepted request receives a tracker index of its own host (host h owns indices 64h to 64h+63) and is sent to
the east port with that index. When its memory completion arrives, one S2M header with the request's host and tag
is sent: an NDR for a write or invalidate, a DRS with ``cxl_s2m_drs_index`` for a read. The header is poisoned if
the completion carried ``mem_cpl_error``. A DRS header with ``nodata`` at 0 has exactly one data beat, which the
memory side delivers to the CXL controller by the bypass under the same index.

A read's index is not given to another request until its DRS header has transferred at the west port. No index
is given to another request while the memory controller can still return it.

Rejected requests
~~~~~~~~~~~~~~~~~

A rejected request never reaches the east port and takes no index. It is answered with one poisoned header: an NDR
for a write or invalidate, or a DRS with ``nodata`` at 1 and ``index`` at 0 for a read. The rejection is logged
(see Error log).

Order
~~~~~

Requests of one host on one stream reach the east port in the order in which their beats transferred. The order
between the two streams, and between hosts, is free. The order of S2M headers is free. A read and a write of one
host to one address are therefore not ordered by the block. The CXL controller must wait for the first completion
before it sends a request that depends on it.

Resources and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - Rule
   * - tracker entries
     - 512
     - 64 per host at fixed indices
   * - header queue
     - 128
     - 16 per host
   * - write buffer lines
     - 128
     - 8 reserved per host, 64 shared first come first served
   * - rejection queue
     - 64
     - 8 per host (4 per host up to release 1.4)

A host's ready bits are high only while its resources, counting requests already in the block, can take a beat.
Both bits of a host are high only when two requests' worth is free. With one request's worth free, only one of the
two is high. A host out of any of these resources, rejection credits included, stalls only itself. A host that
stops sending always gets its ready bits back once its requests complete. An isolated host keeps its ready bits by
these rules, and its beats are rejected.

Throughput
~~~~~~~~~~

The block accepts one request per ``clk_core`` cycle in total and issues one request per ``clk_mem`` cycle, write
lines included, while any host has queued work and ``mem_req_ready`` is high. Discarding a queued request of an
isolated host takes one of these ``clk_mem`` cycles, and a discard waits while the completion FIFO is full, as it can
be while a walk runs or waits or S2M ready is low. Issue waits with it.

Containment
-----------

Isolation
~~~~~~~~~

A host is isolated by any of these events:

.. list-table::
   :header-rows: 1

   * - Event
     - Error edge
     - Cause code
   * - ``cxl_viral_valid`` with ``cxl_viral_host``
     - the ``clk_core`` edge that samples it
     - 4
   * - an RwD beat with ``cxl_m2s_rwd_poison``
     - the ``clk_core`` edge at which the beat transfers
     - 3
   * - a memory completion with ``mem_cpl_error``
     - the ``clk_mem`` edge at which the completion transfers
     - 5
   * - a write of 1 to bit 30 of ``HOST_STATE`` (added in release 1.1)
     - the ``clk_core`` edge at which the write takes effect, within the span below
     - 6

Isolating an already isolated host has no further effect, apart from the log entry. This holds for a write of bit
30 too (added in release 1.1).

The write of bit 30 crosses from ``pclk``, so its error edge cannot be seen at the ports. It is one of the
``clk_core`` edges after the ``pclk`` edge that samples the access phase (the first edge with ``apb_psel`` and
``apb_penable`` high) and before the ``pclk`` edge that samples ``apb_pready`` high. A beat of the host that
transfers more than two ``clk_core`` cycles before this span is checked normally, one that transfers after it is
rejected and never reaches the east port, and one in between may have either outcome, as for a request in flight. From its error edge the host is handled
as after a viral report, in every item below and for the interrupt, the ready bits and the release. A write that
meets a core reset, or an APB reset in mid-access, follows the rules of Resets (added in release 1.1).

From the error edge on, until the host is released:

1. For a viral or poisoned-write error, every request of that host whose beat transfers at or after the error edge
   is rejected. For a memory error the error first has to cross to the core, so requests of the host whose beats
   transfer in the ten ``clk_core`` cycles after the error edge may instead be accepted. They never reach the
   memory controller, because the memory side discards them, and each gets a poisoned header (a read gets
   ``nodata`` at 1). Later beats are rejected.
2. For a viral or poisoned-write error, with ``mem_req_ready`` high, no request of that host transfers at the east
   port later than the eighth ``clk_mem`` rising edge after the ``clk_core`` edge that follows the error edge. For a
   memory error the same holds from the fourth ``clk_mem`` edge after the error edge. This is the isolation window.
   A request of the host that reaches the memory side after the window is discarded unwritten.
3. The walk answers every open write and invalidate of the host with a poisoned NDR, without waiting for memory.
   Every open read of the host is answered by a poisoned DRS when its fate is known: with ``nodata`` at 0 when its
   memory completion arrives (its data beat follows as usual), with ``nodata`` at 1 when it was discarded.
4. A request of the host that had already received its header before the walk reached it keeps that answer.

Every accepted request still receives exactly one header, poisoned or not. After the walk of a host has ended, no
header of that host leaves unpoisoned until the host is released, apart from headers that were already queued at
the west port when the walk started (at most four on each S2M port, which can wait there while S2M ready is low).

Walk length
~~~~~~~~~~~

The walk of an isolated host ends within 135 ``clk_core`` cycles of the error edge when it meets no contention
(S2M ready high and no other walk pending or running). The time is measured from the error edge to the transfer
of the last poisoned NDR of that host at the west port. A second isolation during a walk waits and is walked
afterwards. The walk of a host with 64 open writes takes about 90 cycles.

For an isolation by a write of bit 30 the limit holds from its error edge too (added in release 1.1). That edge
lies in a span, so the testbench measures from the end of the span, the latest place it can have. The walk of a host
with 64 open writes then took 32 cycles, and 72 from the start of the span, which was 40 ns long
(the register isolation phases of ``test=isolate_viral`` on the release 1.1 RTL). Only the walk's NDRs are bound by the limit. A read of the host
is answered as in item 3 of Isolation however late its completion returns.

Release
~~~~~~~

Software releases a host by writing 1 to bit 31 of its ``HOST_STATE`` register. The release takes effect when the
host is isolated, its ``HOST_OPEN`` count is 0, no poisoned or rejected header of the host is waiting, no walk of the
host is pending or running, and no memory error of the host is still crossing to the core. Otherwise the write has
no effect and ends with ``apb_pslverr``. After a release the host's ready bits stay low until the memory side has
seen the release, so that its first new requests are not discarded. Requests of the host whose beats transfer
after that are checked normally.

Contention on one entry or resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A read and a write of one host to one address
     - Not ordered by the block (see Order). Each gets its own completion.
   * - Two hosts on the shared line pool
     - First come first served. Each host keeps 8 reserved lines, so it is never starved.
   * - A memory completion and the walk on one entry
     - The walk goes first, because completions are held while a walk runs or waits. A write or invalidate that the walk
       answered is freed by its completion without a second header. A read gets its poisoned DRS with data. A
       completion of the host that transfers after a viral, poisoned-write or bit-30 error edge, or from the fourth
       ``clk_mem`` edge after a memory error edge, meets the walk.
   * - A discard notice and the walk on one entry
     - The walk goes first, as above. A discarded read gets a poisoned DRS with ``nodata`` at 1.
   * - A request in the cycle after its host is isolated
     - Rejected, and never reaches the east port.
   * - A request in flight when its host is isolated
     - Either rejected, or accepted and then answered as an open request of the isolated host. A beat that
       transferred in the three ``clk_core`` cycles before a viral or poisoned-write error edge, or in the four before
       the error edge of a write of bit 30, is in flight.
   * - A completion with ``mem_cpl_error`` for an entry not yet walked
     - Answered poisoned by that completion itself, whatever the state of the walk.
   * - A viral report of a host within the span of its write of bit 30 (added in release 1.1)
     - ``HOST_STATE`` keeps cause 4 or 6, whichever error edge came first. The log holds both entries in that order.

Resets
------

Core reset alone (``rst_core_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. From the third ``clk_core`` edge after ``rst_core_n`` falls, every ``cxl_m2s_*_ready`` bit and every
   ``cxl_s2m_*_valid`` is low. Requests in the block are lost, and no header is sent for them. Ranges, isolation
   state, the error log and the interrupt status return to their reset values.
2. The memory side learns of the reset through synchronizers. It drops its queued headers, lets the up to two
   requests of its output buffer transfer, the offered one first, keeps ``mem_cpl_ready`` high, and drops every completion that returns for a
   request issued before the reset.
3. After ``rst_core_n`` rises, the core allocates no index until those requests have transferred and every
   completion of a request issued before the reset has returned. Ready
   bits then rise within 64 ``clk_core`` cycles.
4. Read data of requests issued before the reset may still reach the CXL controller, which is reset with
   ``rst_core_n`` too and must drop data beats for which it holds no DRS header.
5. The first beat that transfers is checked against the reset ranges, so it is rejected with a poisoned completion
   unless software has programmed a range meanwhile. APB accesses during the core reset end with ``apb_pslverr`` and
   read data 0. An access whose access phase starts within four ``pclk`` cycles of either edge of ``rst_core_n`` may
   end either way.

Memory reset alone (``rst_mem_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory reset also resets the DRAM controller, so every request at memory is lost.

1. From the third ``clk_mem`` edge after ``rst_mem_n`` falls, ``mem_req_valid`` and ``mem_cpl_ready`` are low.
2. Within eight ``clk_core`` cycles of ``rst_mem_n`` falling, every ``cxl_m2s_*_ready`` bit is low, and it stays low
   until recovery ends. Requests that are still in the block's check pipeline when the memory reset reaches the core
   are rejected with a poisoned completion and logged with cause 2, because the memory side can no longer take them.
   Beats that transfer after ``rst_mem_n`` falls are rejected, and beats of the three ``clk_core`` cycles before it
   may be.
3. Completions that transferred at the east port before the reset are kept and answered as usual, so a read
   whose completion was taken gets its DRS header with ``nodata`` at 0, because its data beat is already on its way.
4. After ``rst_mem_n`` rises and those completions have been looked up, the containment unit flushes all 512
   entries. Every open request gets exactly one poisoned header (NDR, or DRS with ``nodata`` at 1), except writes
   and invalidates that a walk already answered, which are freed without a second header. Every write buffer line
   is freed unwritten.
5. Ready bits rise when the flush has ended and every line is free. With S2M ready high this takes at most 256
   ``clk_core`` cycles after ``rst_mem_n`` rises, plus one cycle for every flush header beyond 64 on the busier S2M
   port. Ranges and isolation state are kept. The first beat then transfers and is handled normally.

APB reset alone (``apb_presetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the APB bridge is reset, and ``irq`` goes low until it is computed again. An access in flight is abandoned:
a write in flight may or may not take effect. Registers keep their values. The first access after the reset ends
completes normally.

Registers
---------

All registers are 32 bits wide at word addresses. Undefined bits read 0. An access to an address not listed ends
with ``apb_pslverr`` and read data 0. Writes to read-only registers are ignored without an error. ``apb_pready``
rises within 16 ``pclk`` cycles of the access phase, because every register lives in the ``clk_core`` domain. A read
returns, and a write sets, the values at one ``clk_core`` edge within the span that Isolation gives for a write of
bit 30. ``HOST_STATE`` shows an isolation from the ``clk_core`` edge after its error edge (a write of bit 30: from its
error edge; a memory error: within eight ``clk_core`` cycles of its ``clk_mem`` edge), and ``IRQ_STATUS`` one
``clk_core`` cycle later. ``HOST_OPEN`` counts an accepted request from the fifth ``clk_core`` edge after its beat
transfers at the latest until the edge after its last header transfers, or, for a write or invalidate that a walk
answered, until its completion or discard notice has been looked up.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48495501
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - see fields
     - [2:0] ranges per host, [15:8] hosts (8)
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [7:0] host h became isolated, [8] error log not empty (read only, a level), [9] log overflow (read only, a
       level, added in release 1.4)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [8:0] enable of each status bit, [9] enable of the overflow bit (added in release 1.4)
   * - 0x020
     - ``LOG_STATUS``
     - RO
     - 0
     - [4:0] entries in the log (0 to 16), [8] overflow
   * - 0x024
     - ``LOG_HEAD``
     - RO
     - 0
     - oldest entry: [3:0] cause, [6:4] host, [31:16] tag
   * - 0x028
     - ``LOG_ADDR_LO``
     - RO
     - 0
     - oldest entry: address [31:0]
   * - 0x02C
     - ``LOG_ADDR_HI``
     - RO
     - 0
     - oldest entry: address [45:32] in [13:0]
   * - 0x030
     - ``LOG_POP``
     - WO
     - 0
     - [0] remove the oldest entry, [8] clear overflow
   * - 0x100 + 0x80h
     - ``HOST_STATE`` (host h)
     - RO, W
     - 0
     - [0] isolated, [7:4] cause of isolation (3, 4, 5 or 6), 0 while the host is not isolated, write [31] = 1 to release, write [30] = 1 to isolate
       (added in release 1.1, reads 0)
   * - 0x104 + 0x80h
     - ``HOST_OPEN`` (host h)
     - RO
     - 0
     - [6:0] tracker entries of the host not yet freed
   * - 0x110 + 0x80h + 0x10r
     - ``RANGE_BASE_LO`` (host h, range r)
     - RW
     - 0
     - base [31:0]
   * - 0x114 + 0x80h + 0x10r
     - ``RANGE_BASE_HI``
     - RW
     - 0
     - [13:0] base [45:32], [31] range enable
   * - 0x118 + 0x80h + 0x10r
     - ``RANGE_LIMIT_LO``
     - RW
     - 0
     - limit [31:0]
   * - 0x11C + 0x80h + 0x10r
     - ``RANGE_LIMIT_HI``
     - RW
     - 0
     - [13:0] limit [45:32]

A write to ``HOST_STATE`` with bits 31 and 30 both at 1 has no effect and ends with ``apb_pslverr``, so that a blind
write of all ones, which released the host before release 1.1, is not taken as an isolation (added in release 1.1).

Ranges r from ``RANGES_PER_HOST`` to 3 read 0 and ignore writes. ``irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set, delayed by the synchronizers by at most four ``pclk`` cycles.

``IRQ_STATUS`` bit 9 reads ``LOG_STATUS`` bit 8 in the same cycle. A write of 1 to it is ignored, and it clears only
when a write of ``LOG_POP`` with bit 8 at 1 clears the overflow. An overflow in the same cycle as that write sets the
bit again, since setting wins over clearing for ``LOG_STATUS`` bit 8. ``IRQ_ENABLE`` bit 9 is cleared by the core
reset like bits 0 to 8 and kept through an APB reset or a memory reset. Both bits were added in release 1.4 by the
metal-only ECO (``hiu_meco``). Earlier releases and the spare-cell base (``hiu_spare``) read them as 0 and ignore
writes to them.

Error log
~~~~~~~~~

The log is a 16-entry FIFO. Each event below appends one entry. When the log is full, further entries are dropped
and the overflow bit is set. An entry is appended when the block has handled its event: a rejected beat (causes 1
to 3) four to six ``clk_core`` cycles after it transfers, in the order in which the check takes the beats of the two
streams, a viral report one ``clk_core`` cycle after the edge that samples it, a write of bit 30 at its error edge,
and a memory error when the core takes its completion from the completion FIFO, about 20 ``clk_core`` cycles after
the completion transfers, or later while a walk runs or waits or S2M ready is low. Entries appended in the same
cycle are in the order of their cause codes.

.. list-table::
   :header-rows: 1

   * - Cause
     - Event
     - Tag and address
   * - 1
     - request rejected by the range check
     - the request's
   * - 2
     - request rejected because its host is isolated, or because it met a memory reset in the check pipeline
     - the request's
   * - 3
     - RwD beat with poison (the beat is also rejected, and logged once, as cause 3)
     - the request's
   * - 4
     - viral report
     - 0
   * - 5
     - memory completion with an error
     - the request's tag, address bits 39:0 (bits 45:40 read 0)
   * - 6
     - write of bit 30 of ``HOST_STATE`` (added in release 1.1)
     - 0

``HOST_STATE`` keeps the cause code of the event that isolated the host. When several events isolate a host in one
cycle, the lowest cause code is kept, so a viral report, a poisoned write or a memory error wins over a write of bit
30 in the same cycle (added in release 1.1).
