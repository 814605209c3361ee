Micro-architecture
==================

Charadrius-HIU is built as one flat level, ``hiu``, with three functional clock domains. The core domain
(``clk_core``, 1.0 ns) holds the ingress, the tracker, containment, the merger and the registers. The memory
domain (``clk_mem``, 1.25 ns) holds memory issue and the completion input. The APB domain (``pclk``) holds only
the register bridge. Three memories cross from core to memory (the header queue and the eight write-buffer banks),
and one FIFO of flops crosses back (the completion crossing). This page describes each unit as you will find it in
``rtl/``, and derives the sizes of its buffers. What is seen at the ports is specified in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module (instance)
     - Domain
     - Function
   * - ``hiu_ingress`` (``u_ingress``)
     - core
     - Port registers and skid buffers of both M2S streams, stream select, the C1 check, the C2 commit and the
       per-host ready bits
   * - ``hiu_range_check``
     - core
     - Inclusive 46-bit compares of an address against the ranges of one host
   * - ``hiu_tracker`` (``u_tracker``)
     - core
     - 512 entries in four banks, entry states in flops, free-entry search, completion lookup and open counts
   * - ``hiu_containment`` (``u_containment``)
     - core
     - Isolation bits and causes, the walk, the flush after a memory reset and the poison queue
   * - ``hiu_merger`` (``u_merger``)
     - core
     - NDR and DRS output buffers, the rejection queue and the transfer reports that free entries
   * - ``hiu_header_queue`` (``u_header_queue``)
     - core to memory
     - Eight 16-entry host FIFOs in one macro, Gray pointers, round-robin read
   * - ``hiu_write_buffer`` (``u_write_buffer``)
     - core to memory
     - 128 lines in eight macros, the free-line map, line counts and the line return FIFO
   * - ``hiu_mem_issue`` (``u_mem_issue``)
     - memory
     - M1 isolation check and line read, discard notices, the output buffer and the count of requests at memory
   * - ``hiu_completion_cross`` (``u_completion_cross``)
     - memory to core
     - Completion port, the memory-side error flags and the 16-entry completion FIFO
   * - ``hiu_regs`` (``u_regs``)
     - APB and core
     - APB bridge, ranges, host state, error log and interrupt

Core pipeline
-------------

Every M2S port is sampled into a port register on each edge, together with the fact that the beat transferred
(valid and the ready bit of its host). This register is C0. A beat that is not selected at once moves into the
two-entry skid buffer of its stream. The stream select takes one beat per cycle, from the skid buffer head or
straight from the port register, and alternates between the streams when both have a beat. On its way into C1 the
beat also picks the base, limit and enable of its host's ranges, so that C1 holds only the compares.

In C1 the address is compared with every range of the host, and the isolation bit of the host is read. The
verdict is registered into C2 with this priority: poisoned RwD beat (cause 3), isolated host (cause 2), no range
hit (cause 1). While a memory reset or the recovery after it is seen in the core, every request in C1 or C2 is
rejected as if its host were isolated, and logged with cause 2. C1 also takes the first free entry of the host and registers it into C2. The tracker searches the
64 entries of every host in parallel and passes over the entry that C2 holds, whether or not C2 allocates it. It
keeps its last pick as a one-hot word for this purpose.
The pick always exists, because a beat counts against its host's entries from the edge at which it transfers.

On the edge into C2 the next value of the host's isolation bit is registered as well. A request whose host is
isolated at that edge is squashed and rejected with cause 2, so no allocation can slip behind a walk. An accepted
request writes its tracker word, its header-queue word and, for a write, its line, all on the same edge. Every
search is finished before C2, so C2 starts from flops only. A rejected request is pushed into the rejection queue,
and its log entry is registered once more before it reaches the error log.

.. list-table:: Words written in C2
   :header-rows: 1

   * - Memory
     - Bits
     - Content
   * - tracker bank ``index[1:0]``, row ``index[8:2]``
     - [15:0] tag, [55:16] address bits 39:0, [57:56] kind, [63:58] zero
     - read back by lookups, the walk and the flush
   * - header queue, row ``16h + write pointer``
     - [45:0] address, [47:46] memory opcode, [56:48] index, [63:57] line
     - read by memory issue
   * - write buffer, line ``line`` of bank ``b``
     - line bits ``64b+63`` to ``64b``
     - read by memory issue for a write

The kind code equals the memory opcode: 0 read, 1 write, 2 invalidate.

Per-host ready bits
~~~~~~~~~~~~~~~~~~~

Each host has four resources, and the two ready bits of a host are computed together from all of them. A beat is
counted against every resource from the edge at which it transfers, because its verdict is not known yet. C2 gives
back what the verdict does not need.

.. list-table::
   :header-rows: 1

   * - Resource
     - Limit
     - Count used for host h
   * - tracker entries
     - 64
     - entries not free, plus beats between the port and C2
   * - header queue
     - 16
     - write pointer minus synchronized read pointer, plus beats between the port and C2
   * - rejection credits
     - 8
     - rejected headers not yet transferred, plus beats between the port and C2
   * - write-buffer lines (RwD only)
     - 8 reserved, then the shared pool
     - lines held, plus RwD beats between the port and C2

Because the ready bits are registered, a beat may still transfer under the bits that are high now. The count
therefore also adds the beats in the port registers and every ready bit of the host that is high. Both bits are
set when two requests' worth is free on every resource, and one of them is set, in turn, when one request's worth
is free. The RwD bit also needs a line, either one of the host's eight reserved lines or a shared one. The shared
use is the sum over hosts of the lines held beyond eight. It is registered one cycle late, so a shared line is
granted only while that sum is 60 or less, which covers the beats that can arrive in the meantime. Each stream
also drops its bits when its skid buffer could overflow, counting the beat in the port register and one that may
transfer now.

The rejection credits are sized for one host that sends alone at one beat a cycle. Its count then holds two beats
between the port register and C2, the beat in the port register and both ready bits, five in all, although none is
rejected. Both bits stay high only while two more fit, so the host needs seven credits, and the queue has eight.

The write buffer keeps its next line out of the free map, so the line of a write is ready before C2. A new line
is taken from the map on the edge that uses the present one.

Every ready bit is low while the memory side is not up (reset, or still draining after a core reset), while the
crossing pointers are in reset and while a recovery from a memory reset runs.

Memory pipeline
---------------

M0 picks the next non-empty host queue round-robin and reads its header. In M1 the header is checked against the
memory-side isolation bit of its host (the synchronized core bit, or the memory error flag set locally). A header
of an isolated host is discarded, and a discard notice with its index goes to the completion crossing. Otherwise
a write reads its line from the eight banks. The line of a write is returned to the core as soon as it is read or
discarded, because the macro holds the read word until its next read. M2 pushes the request into the two-entry
output buffer, whose head drives the ``mem_req_*`` pins.

The pipeline stalls only on the registered spare entry of the output buffer and on M1's wait for room for a
discard notice or a line return, so ``mem_req_ready`` reaches only
the output buffer itself and never a macro enable. With ready high the buffer holds one entry and takes one a
cycle, which sustains one request per memory cycle. The check is made when the header leaves M1, not when it is
read, so a header that waits in M1 is checked against the isolation bits of that cycle.

Tracker
-------

Index ``i`` lives in row ``i[8:2]`` of bank ``i[1:0]``, so host h owns rows 16h to 16h+15 of all four banks and
``index[8:6]`` names the host. Both ports of every bank run on ``clk_core``. The read port serves, one at a time,
completion lookups and the row reads of the walk and the flush.

.. list-table:: Entry states (two flops per entry)
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - FREE
     - may be allocated
   * - 1
     - OPEN
     - allocated, queued or at memory
   * - 2
     - POISONED
     - reached by a walk before its fate was known
   * - 3
     - RESPONDING
     - its last header is queued toward the west port

A lookup pops one entry of the completion crossing and reads its row. In the next cycle the word and the state
decide the answer.

.. list-table:: Completion and discard decisions
   :header-rows: 1

   * - State
     - Completion
     - Discard notice
   * - OPEN, read
     - DRS with data, poisoned by the error bit, RESPONDING
     - poisoned DRS with nodata, RESPONDING
   * - OPEN, write or invalidate
     - NDR, poisoned by the error bit, RESPONDING
     - poisoned NDR, RESPONDING
   * - POISONED, read
     - poisoned DRS with data, RESPONDING
     - poisoned DRS with nodata, RESPONDING
   * - POISONED, write or invalidate
     - FREE, no header
     - FREE, no header

A completion with its error bit set is also logged with cause 5, with the tag and address bits 39:0 of the
word. A RESPONDING entry becomes FREE one cycle after its header transfers at the west port. A lookup is admitted
only while both completion header queues (two entries each) can take its result, and never while a walk runs or
waits or the flush runs. Completions that are still in the crossing when a memory reset arrives are looked up
during the recovery, before the flush.

Containment
-----------

Isolation timing
~~~~~~~~~~~~~~~~

A viral report is sampled at the error edge E, and a poisoned RwD beat is known in its port register from E.
The isolation bit of the host is set at E+1. A beat that transferred at E reaches C1 at E+1 at the earliest and
sees the bit. A beat already in C2 at E+1 is squashed. The same bit starts a walk.

On the memory side the bit passes a two-flop synchronizer, so it is applied in M1 from the third memory edge after
E+1 at the latest. Up to three headers that left M1 before then (M2 and the two buffer entries) can still
transfer, so with ``mem_req_ready`` high the last request of the host transfers by the sixth memory edge after
E+1. The interface allows eight.

A memory error is seen at the completion port register at the memory edge E. The memory error flag of the host is
set at E+1 and applies in M1 at once, so the last request of the host transfers at E+3. The flag crosses to the
core by a synchronizer, and its rising edge isolates the host with cause 5. The flag is cleared once the
synchronized core isolation bit is seen, and at a core reset.

Walk
~~~~

A walk starts when a walk is pending, no walk or flush runs, no lookup is in flight and the poison queue is empty.
Pending walks are taken lowest host first. The walk reads one row of all four banks per cycle, rows 16h to 16h+15,
and decides each row one cycle later. Every OPEN entry becomes POISONED, and for each write or invalidate a
poisoned NDR is pushed into the poison queue lane of its bank. RESPONDING and POISONED entries are left alone.

Without contention a viral walk runs as follows: isolation at E+1, walk start at E+2, sixteen reads until E+17
and the last decision at E+18. The merger takes poison-queue NDRs first, one a cycle, so with 64 open writes the
last poisoned NDR transfers at about E+70, and a simulation of this case gave 70 cycles. A memory error adds the
port register, the flag and the synchronizer, about six core cycles.

Poison queue
~~~~~~~~~~~~

The poison queue is four lanes of sixteen entries, one lane per tracker bank, so a row can push four entries in
one cycle. A host owns sixteen rows, so one walk pushes at most sixteen entries into a lane, and a walk starts
only with every lane empty. Each lane is written through its own clock gate, enabled by its push. A lane entry
holds the port (NDR or DRS), host, tag, index and whether the transfer frees the entry.

Flush after a memory reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronized memory reset sets the recovery flag in the core. The flush starts once the memory reset has
ended in the core domain, the ingress pipeline is empty, no walk runs or waits, and every completion has been
looked up (the crossing is empty and the memory side reports that its completion queue is idle). A walk that
arrives during the flush waits for it. A second memory reset during the flush stops it, and it starts again from
row 0. It reads rows 0 to
127 in order, one row a cycle, but only while every lane holds 14 entries or fewer, which leaves room for the row
being decided and the row being read.

.. list-table:: Flush decisions
   :header-rows: 1

   * - State
     - Action
   * - OPEN, read
     - poisoned DRS with nodata, RESPONDING
   * - OPEN, write or invalidate
     - poisoned NDR, RESPONDING
   * - POISONED, read
     - poisoned DRS with nodata, RESPONDING
   * - POISONED, write or invalidate
     - FREE, no header
   * - FREE, RESPONDING
     - unchanged

The recovery flag clears when the last row is decided. The ready bits then rise, because every line was freed by
the reset of the crossing. In a simulation of a memory reset in mid-traffic, with a walk of another host shortly
before it, the ready bits rose 138 core cycles after ``rst_mem_n`` rose. With more than 256 open entries of one
kind the flush is paced by one header a cycle, and recovery then takes more than the 256 cycles that the interface
states.

Release
~~~~~~~

A release request from the registers takes effect only when the host is isolated, its open count is zero, no
poisoned header of the host waits in the poison queue or the output buffers, its rejection count is zero, no walk
of the host is pending or running, and no memory error flag of the host is in the crossing. The
``release_allowed`` bits give this condition to the registers. After a release the ready bits of the host stay low
until the memory side's own isolation bit of the host, synchronized back into the core, has cleared, so that the
first new headers are not discarded.

Merger
------

Each S2M port has a two-entry output buffer, and its head drives the pins. The port's ready input reaches only
that buffer. A new header is loaded only while the spare entry is empty, which is a registered condition. The
sources are taken in this order: a poison queue lane whose head is for this port, then the completion header
queue, then the rejection queue. The rejection queue holds eight entries per host and picks hosts round-robin,
separately for NDR and DRS, so a host whose rejections cannot drain stalls only itself.

A transfer is reported one cycle later. It frees the entry for completion and flush headers, returns a rejection
credit for rejections, and lowers the poison count of the host for poison-queue headers.

Clocks and resets
-----------------

Each functional clock passes ``hiu_clock_mux`` at its root, which selects ``scan_clk`` when ``test_mode`` is 1.
The clock gates of the poison queue have ``scan_en | test_mode`` at their test enable. From release 1.4 the unused
spare flops (``spare_ff_*``) are the only flops outside the trees, with their clock tied low, so ``scan_clk`` does
not reach them and they are on no chain (:doc:`spare`).

Each reset pin is synchronized by ``hiu_sync`` in its own domain and in the other functional domain (the APB reset
is synchronized inside ``hiu_regs``). Every register takes the synchronized reset at the third edge after the pin
falls, and every port output comes straight from a register.

A half of the header queue or the line return FIFO stops at once when either reset is seen in its domain
(``core_stop``, ``mem_stop``). Its pointers are cleared four cycles later (``core_pointer_rst``,
``mem_pointer_rst``), and they are released four cycles after the stop ends. The delay lets the other half see the
reset and stop reading before a pointer jumps to zero, because a Gray pointer that resets changes several bits at
once. The completion crossing and the memory error flags follow the core reset alone, in the same way. A memory
reset leaves them alone, because the read data of a completion that has already transferred at the east port is
on its way to the CXL controller, and its DRS header must still be sent with ``nodata`` at 0.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Memory side
   * - core reset
     - all state lost, ready bits low, no allocation until the memory side reports that it is up
     - queued headers dropped, output buffer drains, completions of earlier requests dropped until the count of
       requests at memory is zero (``stale``)
   * - memory reset
     - ready bits low at the third edge, requests in C1 and C2 rejected, completions drained, then the flush
     - ``mem_req_valid`` and ``mem_cpl_ready`` low, requests at memory lost, completions already taken kept

After a core reset the memory side reports ``mem_up`` when it is out of reset, its pointers are released and no
request from before the reset is outstanding. From release 1.5 ``mem_up`` is a ``clk_mem`` register, so that its
synchronizer takes one flop's output. In a simulation of a core reset in mid-traffic on the RTL of release 1.4 the
ready bits rose 57 core cycles after ``rst_core_n`` rose, most of it spent waiting for memory to return the earlier
requests; the register adds one ``clk_mem`` cycle to that.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - header queue pointers
     - core and memory
     - memory and core
     - Gray, ``hiu_sync`` per host
   * - line return pointers
     - memory and core
     - core and memory
     - Gray, ``hiu_sync``
   * - completion FIFO pointers
     - memory and core
     - core and memory
     - Gray, ``hiu_sync``
   * - header queue and write buffer words
     - core
     - memory
     - macro, qualified by the header queue pointers
   * - completion and line return words
     - memory
     - core
     - flops, qualified by the FIFO pointers
   * - isolation bits
     - core
     - memory
     - ``hiu_sync``, eight bits
   * - memory error flags
     - memory
     - core
     - ``hiu_sync``, eight bits
   * - ``mem_up``, completion queue idle
     - memory
     - core
     - ``hiu_sync``
   * - memory-side isolation view
     - memory
     - core
     - ``hiu_sync``, eight bits
   * - reset pins
     - pins
     - both domains
     - ``hiu_sync`` with its reset tied low

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Reason
   * - skid buffer per stream
     - 2 beats
     - a stream keeps one beat a cycle with its ready bits computed a cycle ahead
   * - header queue per host
     - 16
     - covers the pointer round trip of about ten core cycles at one header a cycle
   * - completion FIFO
     - 16
     - a walk holds it for about 20 core cycles, which is 16 memory cycles of completions
   * - poison queue
     - 4 lanes of 16
     - one host's 64 entries, four per row
   * - rejection queue
     - 8 per host
     - a host sending alone at one beat a cycle keeps five beats of unknown verdict in the count
   * - output buffers
     - 2 per port
     - one header or request a cycle with a registered stall
   * - line return FIFO
     - 16
     - at most one line a memory cycle, taken one a core cycle

Size
----

The number of address ranges per host moves the size most, so it was set from trial synthesis. With
``RANGES_PER_HOST`` at 2, synthesis before scan insertion gave 57,250 cells, of which 12,815 were flops, and global
placement 57,319 logic instances. With one range it gives 52,337 cells and 11,978 flops, which is nearer the planned
48,000 instances, so the design uses one range per host. An instance count here is every standard cell of the
placed database (port buffers, lockup latches and scan-out gates included) without taps, end caps and fill, and
without the thirteen macros. The flops of the two-range design divide between the units as follows. One range less
removes 742 flops from ``u_regs`` and 93 from ``u_ingress``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Largest groups
   * - ``u_ingress``
     - 3,477
     - port registers, skid buffers, C1 and C2 (512-bit line in each), ready counters
   * - ``u_regs``
     - 2,757
     - ranges, error log, bridge
   * - ``u_containment``
     - 2,149
     - poison queue (64 entries of 30 bits)
   * - ``u_tracker``
     - 1,351
     - entry states (1,024)
   * - ``u_mem_issue``
     - 1,210
     - output buffer (two requests of 569 bits)
   * - ``u_merger``
     - 796
     - rejection queue, output buffers
   * - ``u_write_buffer``
     - 392
     - free-line map, line return FIFO
   * - ``u_header_queue``
     - 323
     - pointers and their synchronizers
   * - ``u_completion_cross``
     - 286
     - completion FIFO
   * - synchronizers and reset delays at the top
     - 74
     -

Floorplan
---------

The block is one rectangle, wider than tall, whose core is sized for 54% utilization. Utilization counts the
synthesized standard-cell area with the scan flops, which replace the plain flops only after the floorplan, plus
the macro area, over the core area. ``flow/floorplan.tcl`` derives the outline from the netlist each time it runs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells as synthesized
     - 7,501.1 um2
   * - growth from the scan flops
     - 873.2 um2
   * - thirteen macros (8.36 x 33.6 um each)
     - 3,651.6 um2
   * - core at 54%
     - 163.94 x 136.08 um
   * - die, with a 2.16 um margin
     - 168.26 x 140.40 um (1.198:1)
   * - utilization at the start
     - 53.91%

The data flows from west to east, and the floorplan follows it. The west third holds the M2S port registers, the
check, the merger and the tracker's banks. The four tracker banks stand as two facing pairs, banks 0 and 1 mirrored
(MY, pins east) at x = 29.2 um and banks 2 and 3 unmirrored (R0, pins west) at x = 48.3 um, around a 10.8 um channel
that holds their address and enable logic and the memory error log. Four banks in one column would need 134.4 um,
which the 136 um core cannot hold with its margins.

The middle third holds the nine two-clock macros in three columns of three: the header queue and write-buffer banks
0 and 1 mirrored at x = 61.2 um, banks 2 to 4 unmirrored at x = 80.3 um, and banks 5 to 7 mirrored at x = 99.2 um.
The first two columns face each other across a 10.8 um channel, and the third faces the memory issue logic in the
east third. Each channel holds the last write stage on ``clk_core`` and the first read stage on ``clk_mem``, so the
crossing synchronizers sit there too. Each pin edge lies 18 nm inside an M5 track, which the router needs to reach
every pin on M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - ``clk_core``, ``rst_core_n``, ``cxl_*`` (735 pins)
     - M4
   * - east
     - ``clk_mem``, ``rst_mem_n``, ``mem_*`` (585 pins), above the keep-out
     - M4
   * - north
     - ``pclk``, ``apb_*``, ``irq``
     - M5
   * - south
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, west of the keep-out
     - M5

The southeast corner holds a 20 x 20 um keep-out for the process and thermal monitor. It has a hard placement
blockage and routing blockages on M1 to M5, and the power grid leaves out every strap and via below M6 there.

Port budgets leave 600 ps of the core cycle inside the block on the west edge and 625 ps of the memory cycle on the
east edge. The port registers therefore sit near their pins, and the minimum input delay of 0 ns against the mean
clock arrival means that an input's hold check compares the wire from the pin with the spread of the tree.

The tracker's entry states do not sit with its banks. They are 1,024 flops, and with their update decoders, the
free-entry search of each host and the read-outs toward the lookup and the walk they make a group of 11,167 cells
(1,351 um2) that never connects to a bank. In so-3 it fills the east third
north of the middle line, about 85 um east of banks 2 and 3, and only 1,301 of the tracker's 14,972 cells are in
the west third. The reason is room, not connectivity. The west third has 5,480 um2 of free core beside the banks
and their halos, and its 3,385 um2 of cells already reach the placement density of 0.62 (the group would bring it
to 0.86). The middle channels are 6.8 um wide between the halos. Global placement therefore puts the group east of
the third macro column, already before the pins are placed, and the registers at the far ends of its signals
follow it (``c2_slot`` and ``c2_valid`` of the ingress, the walk's ``decide_row``, the lookup index).

The table gives the tracker's worst setup paths in the routed database of so-3 (``6_final``, before the hold ECO)
at the slow corner, where the block's worst path has +38.8 ps. Lengths are Manhattan distances from cell to cell.
Paths inside the group are as long as the group is wide, wherever it sits. Only the completion lookup pays for the
distance, because the bank's kind bits go about 100 um east to the state read-out and the result comes about
130 um back to the NDR and DRS queues by the merger. These paths keep at least 80 ps, so you need no region or
guide. A region in the west third would overfill it and crowd the ingress and merger paths that hold the block's
worst slack. If the lookup ever limits ``clk_core``, guide the 118 queue flops toward the read-out rather than
moving the entry states (not tried).

.. list-table:: Tracker paths in so-3 (slow corner)
   :header-rows: 1

   * - From
     - To
     - Length
     - Slack
   * - ``picked_host[1]``
     - ``u_ingress.c2_slot[4]`` (free-entry search)
     - 59 um
     - +53.8 ps
   * - ``lookup_index[6]``
     - ``entry_state[225][0]`` (lookup update)
     - 104 um
     - +66.7 ps
   * - ``u_containment.decide_row[0]``
     - ``entry_state[185][1]`` (walk update)
     - 100 um
     - +72.3 ps
   * - ``lookup_index[5]``
     - ``drs_entry[0][12]``
     - 208 um
     - +80.3 ps
   * - ``lookup_index[7]``
     - ``ndr_entry[0][17]``
     - 193 um
     - +100.8 ps
   * - bank 0 ``rdata_out[57]``
     - ``ndr_entry[0][17]``
     - 279 um
     - +183.3 ps

Power grid
----------

``flow/pdn.tcl`` builds the grid below. The M7 and M8 straps carry the block's supply pins for the top-level grid.
Vias between M6 and M7 keep a cut pitch that meets the via spacing rules.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
   * - M1, M2
     - 18 nm rails
     - 0.54 um (every row)
   * - M5
     - 0.12 um
     - 5.4 um, and 1.08 um over the macros
   * - M6
     - 0.288 um
     - 5.4 um
   * - M7
     - 0.544 um
     - 10.8 um
   * - M8
     - 1.6 um
     - 10.8 um

In the 0.49 um channel between the tracker and write-buffer register-file columns (x = 58.9 um) the grid has
24 nm M5 straps. Two of them, on VSS, end on an M6 strap with a single 24 x 288 nm cut flush with the strap's end,
which the kit's rule V5.M5.EN.1 (11 nm on two opposite sides) does not allow. The final stage of every layout
(``flow/pdn_via_ends.tcl``, before the final database is written) removes each supply via whose cut its lower strap
does not enclose so on V5, V6 and V7; in the base grade's outline these are the two cuts at (58.956, 51.273) and
(58.956, 89.073) um, and each of the two straps keeps six other V5 cuts. ``make measure`` measures the enclosure of
every cut of the final GDS (``scripts/check_via_enclosure.py``), because the kit's deck measures it by projection
and does not mark a cut at a line end.

The macro grid joins the 45 M4 rails of each macro to the M5 straps over it. The block is fed where the top
level's M9 straps cross its M8 straps, as the supply contract in :doc:`integration` states, and sign-off takes
every such crossing as a feed point. The macros draw most of the current (each about 5 mW by its Liberty file at
the workload), so the drop is worst over the tracker banks and in the short rows between the write-buffer macros.
``runs/ir-grid.rst`` gives the figures.

Clock trees and hold
--------------------

Each functional clock has its own tree, rooted at the output of its clock mux. The trees are built with clock
wires estimated on M5 and routed under a non-default rule of double width and spacing. The macro clock pins are
taken off the tree before it is built and hung on it afterwards, so that each macro clock arrives a little ahead
of the flops that drive its inputs. After the tree the constraints are read again, so that the port budgets count
from the built tree, and timing is repaired at the slow and fast corners.

Hold is met with the delay cells ``HB1xp67`` to ``HB4xp67`` rather than buffer chains. The budget is 10% of the
standard-cell area on the final routed database, with 6% as the design target. In scan shift all three trees carry
``scan_clk``, and the core tree arrives 80 to 100 ps after the other two. Root buffers between the clock muxes of
``clk_mem`` and ``pclk`` and their trees bring those trees to the core tree's mean insertion, which removed most of
the shift-mode hold cells (see ``runs/be-shift-hold.rst``). Each scan chain changes domain twice, pclk to clk_mem to
clk_core, through a ``DLLx1`` lockup latch.

In ``shift`` the functional D inputs of the scan flops are not sampled, because ``scan_en`` selects the scan input.
The shift constraints hold ``scan_en`` at 1 by case analysis and write no exception on the D inputs. The scan shift
simulation (``make scan-shift``) shifts patterns through every chain while the functional inputs toggle at random,
and shows that no functional path disturbs a shift.

1.1 GHz grade
-------------

Release 1.2 runs ``clk_core`` at 1.1 GHz (0.909 ns) with the function of release 1.1, as a drop-in for the top
level. Its constraints are ``constraints/hiu_1100mhz_func.sdc``, which differs from the base grade's functional
SDC only in the core period and in the crossings' and the core reset's maximum delay, both 909 ps. The CXL port
budget stays at 400 ps, because the controller's own delay sets it and does not shrink with the period. The scan
shift mode is unchanged and keeps ``constraints/hiu_shift.sdc``. The port-register skew allowance falls to 5% of
the period, 45 ps, against the 37.3 ps that the sign-off of release 1.1 measured on the frozen tree.

Budget
~~~~~~

The routed database of release 1.1 (eco-1) was timed at 0.909 ns with sign-off's extraction of that layout
(``make grade-budget``), in both modes at SS, TT and FF. Setup at SS misses at 69 endpoints, by 47.6 ps at worst and
976.9 ps in total. Setup passes at TT (+115.6 ps) and FF (+232.6 ps) and in the shift mode, and hold, which does not
depend on the period, stays at +31.5, +17.7 and +7.7 ps at SS, TT and FF. Each endpoint's worst path was sorted by
cause. A path is a wire path when its wire delay alone is at least its miss and at least 20 ps.

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints
     - Worst slack
     - Where
     - Fix
   * - Gate depth
     - 54
     - -47.6 ps
     - merger DRS and NDR heads (37), ingress write-line counts and ``c2_slot`` (13), write-buffer allocation
     - SLVT on the slowest cells of each path
   * - Wire
     - 14
     - -13.2 ps
     - tracker entry-state updates from ``lookup_index`` and ``decide_row`` (wires of 22 to 40 ps)
     - SLVT on the drivers along the wires
   * - Crossing maximum delay
     - 1
     - -14.5 ps
     - APB bridge address to ``u_regs.response_data``, 27 cells
     - SLVT on the path
   * - Macro access, port budget
     - 0
     -
     -
     -

The worst path is not in the tracker. It runs 30 cells from ``u_ingress.writes_in_flight[1][0]`` to
``u_ingress.shared_lines[6]`` and loses 18 ps to clock skew on the way. The tracker's free-entry search into
``c2_slot`` misses by 29.2 ps and its lookup updates by 11.6 ps, a little less than the review expected.

Every failing path is a chain of 15 to 30 LVT logic cells, and in the kit's SS tables an SLVT cell is 15 to 22%
faster than its LVT twin. Swapping the slowest cells of each path therefore covers the worst miss several times over, and the
LVT and SLVT views of a cell differ only in the threshold layer, so a swap moves no cell and changes no wire. The
grade is made as a timing ECO on the routed database of release 1.1: threshold swaps only, with ports, pins, pin
order, outline, placement, clock tree and every routing layer frozen. Sizing, buffering, a new implementation and
a register stage in the tracker were not needed. :doc:`grade` describes the ECO and its result.
