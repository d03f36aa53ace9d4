=============================================
Gaggenau-ERS egress resequencer specification
=============================================

The slice restores the order of the cells that reach one egress of the line-card chip from four fabric planes.
It holds every cell until the chip timebase reaches the cell's ingress timestamp plus its connection's delay
offset, and then hands the cell to the egress framer as one 512-bit word. Because every egress applies the same
offset to the same timestamp, all legs of a multicast connection leave the chip at the same time. The slice is
built on ASAP7 for 1.5 GHz at the SS corner (0.63 V, 100 C).

The design has two levels. The link receiver ``ers_link_rx`` is hardened once and placed four times
(``u_link0`` to ``u_link3``). The top ``ers_slice`` holds the other units flat, with all 44 SRAM macros. Every
signal seen at the ports and registers, with its encoding and timing, is given in the *Gaggenau-ERS interface
specification*. This document gives the inside of the slice.

Parameters and rates
====================

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - parameter
     - value
     - derivation
   * - ``NUM_BANKS``
     - 8
     - power of two, 4 and 8 are supported
   * - slots
     - 2,048
     - 256 rows per bank times ``NUM_BANKS``
   * - slot number width
     - 11 bits
     - 8 row bits plus log2(``NUM_BANKS``) bank bits
   * - connections
     - 1,024
     - 10-bit connection number
   * - core slot
     - 1.333 ns
     - two core cycles of 0.6667 ns
   * - cell rate of one link
     - 0.1 cells/ns
     - ten beats of 1 ns per cell
   * - cell rate of four links
     - 0.4 cells/ns
     - 4 x 0.1
   * - write and playout capacity
     - 0.75 cells/ns
     - one cell per slot
   * - write slots used at line rate
     - 53%
     - 0.4 / 0.75
   * - playout capacity
     - 48 releases in any 64 ns
     - 64 / 1.333

Every core cycle has a parity. A free-running bit ``phase`` is 0 in the first cycle after the core reset ends
and toggles every cycle. An even cycle (``phase`` = 0) belongs to cell writes and classification, an odd cycle
(``phase`` = 1) to playout reads and release decisions. A single-port bank therefore never sees a write and a
read in the same cycle, and each of the classifier and the scheduler sees the other's updates of slot states and
expected numbers one cycle after they are made.

Cells
=====

A cell occupies ten consecutive beats of one link. Beats 0 and 1 carry the 128-bit header and beats 2 to 9 the
512-bit payload. The header holds the connection number (10 bits), the sequence number (16 bits), the ingress
timestamp (24 bits, in nanoseconds), 62 reserved bits and a CRC-16 over the other 112 bits. The bit positions,
framing codes and CRC are given in the *Gaggenau-ERS interface specification*, section *Link receive*.

Within one connection the timestamp increases strictly with the sequence number, since the ingress cuts at
most one cell of a connection per nanosecond. The design relies on this in one place only, the release rule,
where the oldest entry of a connection in the near queue must be its lowest sequence number. The payload is
split into four 128-bit slices. Slice j is carried by beats 2j+2 and 2j+3 and is stored in the j-th data macro
of the bank.

All times in the design are 24-bit nanosecond counts that wrap. A time difference is taken modulo 2^24 and
read as a signed number, so two times compare correctly while they are less than 8.39 ms apart.

Link receiver
=============

Each of the 34 lanes (32 data, 2 framing) is captured by one rising-edge and one falling-edge flip-flop at the
partition's west edge, with no logic in front of them. The rising-edge sample gives the low half of the 64-bit
beat and the following falling-edge sample the high half. The capture flip-flops are clocked from a short
dedicated branch of ``rx_clk``, and each lane's data delay is matched to that branch.

A framing state machine in the ``rx_clk`` domain aligns beats, counts beats within a cell and checks the header
CRC when beat 1 is complete. A start beat or idle beat before beat 9 truncates the current cell, and a
continuation beat outside a cell is dropped. Both are counted as framing errors. Every beat of a cell is written
into the asynchronous FIFO with a start-of-cell flag, a header-error flag and its beat number, 70 bits in all.
The header-error flag is set on beat 1 and on every later beat of the cell. Idle beats are not written.

The FIFO has 16 entries of 70 bits in flip-flops, with Gray-coded pointers crossing through two-flop
synchronizers (``ers_sync_bit``). Its read side is on ``core_clk`` inside the partition and drives the 70-bit
beat interface (``beat_valid``, ``beat_data``, ``beat_ready``). The link has no backpressure, so the FIFO must
never fill. The depth follows from the core side, which stops popping while a completed cell waits for the
classifier and for its write:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - contribution
     - beats
   * - write pointer to read side, 1 rx_clk plus 2 core_clk synchronizer stages
     - 3
   * - wait for the classifier, at most 3 other links ahead in round-robin order (4 slots)
     - 5.3
   * - classification to store write, 2 slots
     - 2.7
   * - worst occupancy seen in a cycle model of four links at random phases
     - 10
   * - depth
     - 16

The core pops one beat per core cycle, 1.5 beats per ns against 1 beat per ns arriving, so a backlog shrinks by
only 0.5 beats per ns. A cell costs 6.67 ns of popping, which leaves 3.33 ns per 10-ns cell for the wait and the
store. The backlog stays bounded only if the assembly buffer is free again no later than two slots after the
cell is classified, since at three slots the cycle model's backlog grew without limit. This is a hard rule for
the assembly stage. The margin of 6 entries covers the synchronizer uncertainty and a slower core clock than
nominal.

The partition holds no ring registers. It reports each framing error (``frame_error``) and each cell with a
header CRC error (``crc_error``) to the top as one-cycle ``core_clk`` pulses. Its output ``link_reset`` is 1
while its FIFO is held in reset as seen in the core domain.

Cell assembly and write crossbar
================================

One assembly buffer per link collects the ten beats of a cell in the core domain. Payload slice j is stored
next to the macro row that holds slice j, and the header beside the classifier, so each link's beat bus is
spread over the bank field rather than routed as one 576-bit bus. A start beat that arrives while a cell is
partial discards the partial cell. Such a cell was never accepted, so it is not counted as a discard and returns
no credit (the receiver has already counted the framing error). ``beat_ready`` is 0 from the cycle in which a
cell completes until the buffer is free.

A completed cell requests classification. The classifier takes one completed cell per slot from the links in
round-robin order. The write crossbar (4 links to ``NUM_BANKS`` banks, 512 payload bits and 64 descriptor bits)
drives the accepted cell to its bank in an even cycle, and the assembly buffer is then free.

Connection table and classifier
===============================

The table holds 1,024 entries of 64 bits in four ``ers_sram_256x64`` macros. The macro is chosen by the
connection number's two low bits and the row by bits 9 to 2. An entry holds the enable bit, the window base, the
window size, the expected sequence number and the delay offset. Its bit layout is given in the *Gaggenau-ERS
interface specification*, section *Connection table entry*. The window base is a slot number aligned to the
window size, and the size is a power of two from 1 to 256 slots.

The window of a connection is the set of slots base + (s mod size). For an arriving cell with sequence number s
the classifier computes

* the due time, due = timestamp + offset (mod 2^24),
* the distance d = s - expected (mod 2^16),
* the slot, base + (s mod size),
* the distance to the timebase, delta = due - T as a signed 24-bit number, where T is the registered timebase,
* the coarse distance dc = due[23:8] - T[23:8] (mod 2^16, signed).

It takes the entry from the connection cache when the connection is there and from the table otherwise, and a
table read that is overlapped by a cache write-back of the same connection takes the write-back's data. The
tests are made in this order, and the first that applies decides:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - order
     - condition
     - outcome
   * - 1
     - header CRC error
     - drop, counted ``drop_header``
   * - 2
     - global enable off, or entry disabled
     - drop, counted ``drop_disabled``
   * - 3
     - delta > 8,191, or dc >= 32
     - drop, counted ``drop_early``
   * - 4
     - d < size and the slot is not free
     - drop, counted ``drop_duplicate``
   * - 5
     - d < size and the slot is free
     - accept
   * - 6
     - size <= d < 2^15 and the window holds a cell
     - drop, counted ``drop_beyond``
   * - 7
     - size <= d < 2^15 and the window holds no cell
     - restart, accept
   * - 8
     - d >= 2^15, the window holds no cell and delta > 0
     - restart, accept
   * - 9
     - d >= 2^15 otherwise
     - drop, counted ``drop_late``

A restart sets the expected number to s and counts ``restart``. In case 7 the d skipped numbers are added to
``missing``. In case 8 the sequence has gone backwards or wrapped after a loss of 2^15 or more cells, the gap
cannot be counted, and nothing is added to ``missing``. Case 7 keeps a connection alive after a window overrun,
and case 8 after a long loss. A copy of a cell that has been released always has delta <= 0, since the release
needed T >= due, so the strict condition delta > 0 keeps such a copy from restarting a drained connection and
being released a second time. A copy of a cell that was counted missing is older than the cell that was due when
it was skipped, so it fails the same test.

The early limit is set by the coarse wheel. A due time 32 coarse bins ahead would share its bin with the
current one, so it is dropped even when delta <= 8,191. The accepted lead therefore lies between 7,936 ns (when
T[7:0] = 255) and 8,191 ns (when T[7:0] = 0). At the largest offset of 4,095 ns this leaves a guaranteed
timestamp lead of 3,841 ns.

An accepted cell's slot becomes reserved at the end of the decision cycle, and the next classification sees
it. The cell is written in a later even cycle, when its slot becomes held and its descriptor is stored. Every
dropped cell returns its credit at once.

Classifier pipeline
-------------------

The classifier takes a cell in even cycle C0 and decides in even cycle C2, so it makes one decision per slot.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - C0 (even)
     - round-robin pick, table macro address, cache lookup
   * - C1 (odd)
     - table read data, cache or table select with write-back bypass, due, d and slot
   * - C2 (even)
     - slot state, window-empty, early test, decision, reservation at the end of the cycle
   * - C4 (even)
     - crossbar drives the bank write and the wheel insert, slot becomes held at the end of the cycle

The decision in C2 uses the expected number as updated by a release decision in C1, because the scheduler
writes the cache at the end of each odd cycle and the classifier reads the cache entry again in C2.

Table accesses
--------------

Every table update is a read-modify-write, since the macros have no bit mask. Each macro has two cycles per
slot. The arbitration of each macro is, in falling priority, cache write-back, cache fill, classifier read and
ring access. A connection's accesses all fall on one macro, so the worst case puts all traffic on connections of
one macro:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - access
     - per cell
     - per slot at line rate
   * - classifier read (cache miss only)
     - at most 1
     - 0.53
   * - cache fill when a connection's first cell enters the near queue
     - at most 1
     - 0.53
   * - cache write-back when its last cell leaves
     - at most 1
     - 0.53
   * - total against 2 cycles
     -
     - 1.6 (80%)

Sustained releases cannot exceed accepted arrivals, so the 80% holds at any line rate. A burst of releases of
single-cell connections all on one macro needs 2.53 accesses per slot and is released at 2 / 2.53 = 79% of the
slot rate, so a burst of 48 such cells leaves over 81 ns rather than 64 ns and its last cells are counted late.
Restarts and ring accesses use the remaining cycles.

Reorder buffer
==============

The buffer has ``NUM_BANKS`` banks of 256 rows. A bank holds four ``ers_sram_256x128`` data macros, one
``ers_sram_256x64`` descriptor macro and a slot-state array in flip-flops. The bank of slot s is its low bits,
s[log2(``NUM_BANKS``)-1:0], and the row the remaining bits. Consecutive slots of a window therefore lie in
different banks, a window of ``NUM_BANKS`` or more slots spreads its cells evenly over all banks, and the
release step can examine ``NUM_BANKS`` consecutive slots with one read per bank.

Slot states
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - state
     - code
     - meaning
   * - free
     - 0
     - no cell
   * - reserved
     - 1
     - cell accepted, write in flight
   * - held
     - 2
     - cell written, its wheel or near-queue entry is live
   * - done
     - 3
     - cell released by the rescue, its wheel entry is still queued

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - transition
     - event
     - made by
   * - free to reserved
     - accept
     - classifier, C2
   * - reserved to held
     - store write
     - crossbar, C4
   * - reserved to free
     - abandon
     - data path, when the cell's link is reset before its write
   * - held to free
     - release
     - scheduler, odd cycle
   * - held to done
     - rescue
     - scheduler, odd cycle
   * - done to free
     - retire
     - scheduler, when the done slot's own entry is taken

Only a free slot is allocated, only a held slot is released, and a done slot becomes free only when its own
wheel entry retires it. A slot is never relinked while its entry is queued, so the wheel lists cannot join or
loop. The window-empty test is an OR over the aligned window of all slots that are not free.

An abandoned cell returns no credit and is counted in ``link_discard`` of its plane. Abandon and the store write
of one slot never meet, because the assembly buffer that would feed the write is cleared by the same link reset.

Descriptors
-----------

The descriptor of a slot is stored in the bank's descriptor macro at the slot's row, in the same even cycle as
the payload.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - meaning
   * - 63:54
     - conn
     - connection number
   * - 53:38
     - seq
     - sequence number
   * - 37:14
     - due
     - due time, ns
   * - 13:12
     - plane
     - link on which the cell arrived
   * - 11:9
     - spare
     - written 0
   * - 8
     - end
     - 1 when the cell is the last of its wheel list
   * - 7:0
     - next
     - row of the next cell of the list, in the same bank

Bank ports
----------

A bank takes at most one cell write (even cycle) and one playout read (odd cycle) per slot. The scheduler uses
every other cycle of the descriptor macro for its walks, through a request port (``dreq_valid``,
``dreq_write``, ``dreq_row``, ``dreq_wdata``) that is granted in the same cycle (``dreq_grant``) whenever
neither a store nor a playout read uses the bank. Read data returns on ``drsp_valid`` and ``drsp_data`` three
cycles after the granted request. Read data of every macro is captured in flip-flops beside the macro.

A cell in its bank costs at most five descriptor accesses: the store write, a coarse-walk read and rewrite, a
fine-drain read and the playout read. A bank has 1.5 cycles per ns, so one bank keeps up with 0.3 cells/ns,
75% of the four links' rate. Spread evenly over eight banks, the links use 17% of each descriptor macro. Windows
of ``NUM_BANKS`` or more slots are spread by the slot mapping. Connections with smaller windows must have their
bases spread over the banks by software, which is a configuration rule of the slice.

Playout scheduler
=================

Every accepted cell is entered by its due time in a two-level timing wheel. Each bin holds one linked list per
bank, threaded through the descriptors' link fields, so the banks' walks run in parallel. A list head is 9 bits
(valid and row) in flip-flops.

Wheel sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 15 35

   * - wheel
     - bins
     - bin width
     - span
     - bin index
   * - coarse
     - 32
     - 256 ns
     - 8,192 ns
     - due[12:8]
   * - fine
     - 32
     - 16 ns
     - 512 ns
     - due[8:4]
   * - due now
     - 2 per bank
     -
     -
     - ping-pong

The coarse span must cover the largest offset (4,095 ns) plus the timestamp lead that the ingress can have over
the egress timebase (about 4,000 ns), 8,095 ns in all, against 8,192 ns. The exact accepted lead is given under
*Connection table and classifier*.

The fine wheel covers the current and the next coarse bin. Its index includes due bit 8, which differs between
the two, so a cell due in the next coarse bin never shares a list with a cell of the current one. With 16 fine
bins (index due[7:4]) a cell relinked into the next coarse bin's k-th fine bin would join the current bin's k-th
list, which may already have been drained.

The due-now lists hold cells that are due or will be within one fine bin. Each bank has two. Inserts go to the
input list while the drainer takes the other, and the two swap when the drained one is empty, so an insert
never races a drain.

Insert rule
-----------

The same rule places a cell when it is stored and when a walk relinks it. It uses the registered timebase T of
that cycle, with df = due[23:4] - T[23:4] (mod 2^20, signed).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - condition, first that applies
     - list
   * - delta < 0, or df <= 1
     - due-now input list of the bank
   * - dc <= 1
     - fine bin due[8:4]
   * - otherwise
     - coarse bin due[12:8]

A cell is put at the head of its list. At the store the descriptor write carries the old head as its link
(``ins_link``), and the scheduler updates the head at the end of the same cycle.

Walks
-----

Each bank has one coarse walker and one fine drainer, which use the descriptor port in the bank's spare cycles.

The coarse walker takes the bins in order. Bin c may be walked from the start of coarse period c-1, that is
while c - T[12:8] (mod 32) is 0 or 1. A walk step reads the head descriptor, pops it (the head takes its link)
and relinks the cell by the insert rule with a rewrite of the whole descriptor, which at that time puts it in a
fine bin or the due-now list. The walker stays on a bin until it is empty. The walk of bin c is planned to end
within period c-1 and must end before period c+1, because from then on a newly accepted cell due 31 coarse bins
ahead is linked into bin c again. A walk still running then would find that cell and relink it into the same
list. With the traffic spread over the banks, the worst walk is 256 cells in one bank, 512 accesses, against the
634 cycles left in 512 ns after the bank's stores, releases and fine drains.

The fine drainer keeps a pointer to the bin it drains. It reads each descriptor of bin f and offers the cell to
the near queue, holding it until the queue accepts it. It moves to bin f+1 when bin f is empty and f+1 is at
most one bin ahead of T[8:4]. The due-now output list is drained ahead of the fine bin. Bin f is thus opened 16
to 32 ns before its cells are due. A drainer held back by a full near queue can still be draining bin f when an
insert targets it for the next turn, 512 ns later. That cell then enters the near queue early and waits there,
which costs an entry but not order.

Near queue and pick
-------------------

The near queue has 32 entries. An entry holds valid, wait, conn, seq, due, slot, plane and the connection's
cache index. A cell enters it 16 to 32 ns before its due time, and the playout capacity releases at most
0.75 x 32 = 24 cells in such a 32 ns horizon. The remaining 8 entries hold waiting entries and cells that are
already late. At most one entry is inserted per cycle, chosen round-robin over the banks' drainers, and an
insert needs both a free entry and a cache entry for its connection.

A 32 by 32 age matrix is set when entry i is inserted. Entry j is older than i when due_j - due_i is negative,
and of two equal due times the one inserted first is older. An entry is eligible when it is valid, not waiting,
and due - T <= 0. The pick is the eligible entry that no other eligible entry is older than, a few gate levels,
where a comparison tree over 32 due times would not fit in a slot.

Release decision
----------------

The scheduler picks in an even cycle and decides in the following odd cycle, one decision per slot. It uses the
connection's cached entry (expected number e, base, size) and the picked entry's sequence number s and slot.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - decision
   * - own slot done
     - retire: slot to free, entry freed, no output
   * - s = e and own slot held
     - release: payload read, slot to free, e to e+1, entry freed
   * - s = e and own slot reserved
     - entry waits
   * - s ahead of e, (s - e) mod 2^16 < size
     - skip: examine the slots of e onwards, see below
   * - s behind e
     - retire without output, counted ``mismatch``

A skip examines k_max = min(``NUM_BANKS``, s - e, size) slots starting at e's slot, one per bank. The leading
free slots among them, k in number, are counted ``missing`` and e moves on by k. When all slots from e to s-1 are
free and s - e <= ``NUM_BANKS``, the cell s is released in the same decision. Otherwise the entry waits. A gap of
g numbers thus costs ceil(g / ``NUM_BANKS``) decisions, which are counted against the playout capacity.

The wait bits of a connection's entries are cleared when its expected number changes, when an entry of it is
inserted, and when a slot in its window is written or abandoned. A release more than one slot after its due time
(T - due >= 2 ns at the decision) is counted ``late_release``.

When the near queue is full and every valid entry waits, the rescue takes the oldest entry's connection. If
that connection's expected slot is held, the cell is released directly from it, the slot becomes done, e moves to
e+1 and ``rescue`` is counted. The done slot is freed when its own wheel entry reaches the near queue and is
retired. A cell that arrives for a done slot is dropped as a duplicate. A reserved expected slot leaves the
rescue to the next slot. The rescue happens only beyond the playout capacity.

Connection cache
----------------

The cache has 32 entries, one per near-queue entry. An entry holds valid, conn, the 64-bit table entry, a
reference count of near-queue entries and a dirty bit. It is filled by a table read when a connection's first
cell enters the near queue and written back when its count returns to 0 and it is dirty. It then stays as a clean
copy until it is reallocated. Release decisions update the expected number in the cache only, in odd cycles, so
back-to-back decisions need no table access. The classifier reads the cache before the table. A ring write to a
connection that is in the cache is applied to the cache entry as well as to the table, since otherwise the
classifier would keep using the old copy and a later write-back would undo the ring write.

Scheduler pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - work
   * - P0 (even)
     - eligible vector from the near queue and T, pick through the age matrix
   * - P1 (odd)
     - cache entry, own slot state, up to ``NUM_BANKS`` window slot states, decision, slot and cache updates at
       the end of the cycle, release command (``rel_valid``)
   * - P1+5
     - ``out_valid`` at the east edge

Release path and output stage
=============================

A release reads the payload and the descriptor of the released slot. The read data passes a read multiplexer
per macro row and one output register at the east edge. The descriptor's conn and seq are compared with the
decision. On a mismatch the word is suppressed, ``mismatch`` is counted and the credit is still returned.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - stage
     - register
   * - 0
     - release decision (``rel_valid``, odd cycle)
   * - 1
     - bank address and chip enable, beside the bank
   * - 2
     - SRAM read (clock to output 218 ps typical, with the 10% derate of the typical-only view)
   * - 3
     - capture flip-flops beside each macro
   * - 4
     - read multiplexer
   * - 5
     - output register at the east edge (``out_valid``)

The path uses five cycles from the decision to ``out_valid``, against the limit of six. Stage 4 has a full cycle
for the multiplexer and for the run of up to 400 um across the bank field, so the far banks need no extra stage.

Credits
-------

Every cell received on link p returns exactly one credit on ``cr_return[p]``. A dropped cell returns it at
once, and an accepted cell when it is released, by the playout or by the rescue. A retire returns none, since the
rescue has returned it. Cells discarded by a reset, abandoned cells included, return none. A truncated cell is
not a received cell and returns none.

Each plane has a credit counter that is incremented by every credit event and decremented when
``cr_return[p]`` is driven high for one cycle. A plane receives at most two credit events per slot, one drop from
the classifier and one release, while its output returns two per slot, so the counter never holds more than two.
It is 4 bits wide.

Counters
========

All event counters are 32-bit and wrap. They count in the core domain and are copied into ring-side holding
registers on request. The list and addresses are given in the *Gaggenau-ERS interface specification*, section
*Counters*. Each unit sends increment pulses with an add value (``cnt_inc``), and ``ers_counters`` sums them, so
a decision that skips up to ``NUM_BANKS`` missing numbers adds them in one cycle.

Register ring
=============

All registers are on ``ring_clk`` (200 MHz) and are reached through a byte-wide ring that passes the nodes
``u_ring_cfg`` (control and table access) and ``u_ring_cnt`` (counters and status) in turn. The packet format and
register map are given in the *Gaggenau-ERS interface specification*, section *Register ring*.

Configuration that the core uses as a level, the global enable, passes one ``ers_sync_bit`` into the core
domain. Table accesses use a request and acknowledge handshake. The ring side holds address, data and command
stable while busy. The core latches them when it sees the synchronized request, performs the read or the
checked write on the table macro at the lowest priority, and acknowledges. The core drops a latched request when
a ring reset reaches it, so the table write is made whole or not at all. Counters are copied the same way.

A table write is accepted when it differs from the current entry in the enable bit only, or when the current
entry is disabled and its window holds no cell. Otherwise it is refused, the sticky refused flag is set and
``table_refused`` is counted. The current entry is the cached copy when the connection is in the cache. Note
that the expected number of a live connection moves with every release, so a connection is disabled after its
traffic has stopped, and a refused write may be repeated.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - clock
     - period
     - source
     - relation
   * - ``core_clk``
     - 0.6667 ns
     - chip spine, north edge centre
     -
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.0 ns, data on both edges
     - forwarded from the I/O die
     - asynchronous to the core and to each other
   * - ``ring_clk``
     - 5.0 ns
     - north edge
     - asynchronous

The modes are ``func`` and ``shift``. In ``shift`` every clock pin runs at 4.0 ns, ``scan_en`` and
``test_mode`` are 1, and the resets are held off. Scan chains stay within one clock and one edge. Every scan
flip-flop uses a synchronous reset, since no ASAP7 scan flip-flop has an asynchronous one.

Reset synchronization
---------------------

Each clock domain has its own reset port (``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``, ``ring_rst_n``),
asserted asynchronously at the port. In every domain that uses a reset, the reset passes an ``ers_sync_reset``
of two flip-flops on that domain's clock, on assertion as well as on release. No logic flip-flop has an
asynchronous reset pin. In ``test_mode`` the synchronizer is bypassed by the port.

A raw reset that is low for k periods of a receiving clock gives at least k-1 cycles of synchronized reset in
that domain, since at most the first sampling edge can be uncertain. Every logic flip-flop with a reset is
cleared in one such cycle, and the SRAM contents are never reset. Each receiving domain must see at least one
cycle of reset, and the two sides of every crossing must be in reset together long enough for their
synchronizers to settle on zero pointers, which needs about 2 ns for a link FIFO. A reset shorter than two
periods can be missed. The minimum length is therefore set to four periods of the slowest clock that must see
the reset, which leaves a cycle of margin on each of the two counts above.

.. list-table::
   :header-rows: 1
   :widths: 18 32 22 28

   * - reset
     - domains that see it
     - minimum length
     - derivation
   * - ``rx_rst_np``
     - link p rx domain, link p FIFO read side and assembly buffer (core)
     - 4 ns
     - 4 x 1.0 ns (``rx_clk``)
   * - ``core_rst_n``
     - core, all four link rx domains, ring-side view of the core state
     - 20 ns
     - 4 x 5.0 ns (``ring_clk``)
   * - ``ring_rst_n``
     - ring, core-side table and counter handshakes
     - 20 ns
     - 4 x 5.0 ns (``ring_clk``)

Each reset alone
----------------

**Link reset** (``rx_rst_np``). The rx domain of link p takes sync_rx(``rx_rst_np`` AND ``core_rst_n``), and the
FIFO read side takes sync_core of the same AND, so the FIFO is reset as a whole whichever side is reset. The
receiver's framing state, CRC and FIFO are cleared and beats on the link are ignored. The core sees
``link_reset`` for as long as the read side is in reset. It clears link p's assembly buffer and abandons every
accepted cell of link p that has not been written, returning its slot to free and counting it in
``link_discard[p]``. Cells of plane p already held are played out normally and return their credits. After the
release the receiver waits for a start beat. The other links, the core and the ring are not affected.

**Core reset** (``core_rst_n``). Every core-domain flip-flop is cleared: slot states, wheel heads, near queue,
age matrix, connection cache, credit counters, core-side counters and the assembly buffers. All buffered cells
are discarded without credits. Through the AND above all four links are reset with it. The connection table is
kept, since it lies in SRAM, but the expected numbers written back last can lag the lost cache copies. The
next cell of each connection then either falls in its window and is accepted, or restarts the connection
(cases 7 and 8 of the classification), so ``missing`` may include cells released before the reset. The ring
domain keeps its registers and sees the core state through ``STATUS.core_reset``. A table or counter request
that is outstanding is abandoned and the ring side ends its busy state. While in reset ``out_valid`` and
``cr_return`` are 0.

**Ring reset** (``ring_rst_n``). Every ring register returns to its reset value, so the global enable is 0 and
arriving cells are dropped as disabled, returning their credits. The core drops a latched table request, so a
write in flight is made whole or not at all, and any snapshot request. Cells already held are played out
normally. While in reset ``ring_out_valid`` is 0 and ``ring_in`` is ignored.

Restoring credits
-----------------

Cells discarded by a reset return no credit, and the slice cannot count cells that were wholly inside a link
FIFO. The counts in ``link_discard`` are therefore a lower bound, and the fabric's credit pools are restored by
the following sequence.

1. Stop the affected planes from sending to this egress (all four for a core reset).
2. Wait for the link flight time plus the longest hold of a cell, 8,191 ns of lead plus 2,731 ns to play out a
   full buffer of 2,048 cells at 0.75 cells/ns, about 11 us. After this the slice holds no cell of those planes
   and every credit that will return has returned.
3. Set each stopped plane's credit pool for this egress back to its full size. The difference from the pool's
   value before this step is the number of cells lost, which is at least the plane's ``link_discard``.
4. Enable the slice again if a ring reset was involved, and resume the planes.

A ring reset alone loses no cell and needs no step of this sequence.

Floorplan
=========

Outline
-------

The outline is 1.6 times as wide (east to west) as it is tall, so that data flows along the long side from the
die-to-die interface on the west edge to the framer on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - area (um2)
     - note
   * - 32 x ``fakeram_256x128``, 16.72 x 84.0 um
     - 44,943
     -
   * - 12 x ``fakeram_256x64``, 16.72 x 42.0 um
     - 8,427
     -
   * - standard cells, estimate
     - 14,000
     - about 85,000 cells
   * - sum
     - 67,370
     -
   * - core at 62% utilization
     - 108,662
     - 67,370 / 0.62
   * - height, sqrt(108,662 / 1.6)
     - 260.6 um
     -
   * - width, 1.6 x height
     - 417.0 um
     -

The macros take 49% of the core. The outline is recomputed from the placed design's cell area at RTL freeze and
is then fixed.

Regions
-------

From west to east the core holds four regions. The four link receivers sit 5 um inside the west edge, stacked
north to south with link 0 to the north, and the credit pins lie between them. The strip in front of them holds
the top's port buffers, placed by script in a column at equal distance from pin to buffer to receiver pin, so
the top adds the same delay to every lane. The assembly buffers' header parts, the crossbar arbitration and the
classifier follow. The control region in the middle of the height holds the four connection-table macros, the
scheduler and the ring nodes. The bank field fills the east part, and the output register lies along the east
edge in the order of the ``out_data`` pins.

Bank field
----------

The bank field holds the 40 bank macros in twelve columns of three 84-um positions (252 um of the 261-um height),
with two 42-um descriptor macros stacked in one position. The columns form six back-to-back pairs. The west
column of a pair has its pins on its west edge (R0), the east column is mirrored (MY) so its pins face east, and
every pin edge faces a logic channel of 15 um. A channel holds the address registers, slot states and capture
flip-flops of the macros that face it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - columns
     - north position
     - middle position
     - south position
   * - c0 to c7 (bank b in column b)
     - slice 0
     - slice 2
     - slice 3
   * - c8 to c11
     - slice 1 of banks 0 to 3
     - slice 1 of banks 4 to 7
     - descriptors of banks 0 and 1, 2 and 3, 4 and 5, 6 and 7

Slices 0, 2 and 3 each keep one row across all banks, so their read data runs east along the row to the output
register. Slice 1 is split over the two upper rows of the east columns, close to the output register.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - width (um)
     - derivation
   * - twelve macro columns
     - 200.6
     - 12 x 16.72
   * - channels K0 (west of c0) to K6 (east of c11)
     - 105.0
     - 7 x 15, five of them faced by two pin edges
   * - bank field
     - 305.6
     -
   * - west regions and control
     - 111.4
     - 417.0 - 305.6

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west
     - link 0 to link 3 north to south (``rx_clkp``, ``rx_datap``, ``rx_framep``, ``rx_rst_np``), ``cr_return[p]``
       beside link p
   * - north
     - ``core_clk`` and ``core_rst_n`` at the centre, ``timebase``, ring ports, ``ring_clk``, ``ring_rst_n``
   * - east
     - ``out_valid``, ``out_conn``, ``out_data[0]`` to ``out_data[511]`` north to south
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signals route on M1 to M7 at both levels. M8 and M9 carry the top's power mesh. The macros' pins are on their
west edge on M4.

Clock tree
==========

The core clock enters at the centre of the north edge. Its trunk, on M6 and M7 with double width and spacing,
reaches the middle of the die, and a balanced tree of LVT clock buffers spreads from there over about 40 leaf
regions, with the clock gates (``ers_clock_gate``) above the leaf buffers. Repeated M6 and M7 wire costs 0.38 to
0.41 ps/um with LVT buffers at SS and 0.45 to 0.49 ps/um with RVT buffers, which on this outline exceeds the
insertion limit, so the tree uses LVT buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - stage
     - budget (ps)
     - derivation at SS
   * - trunk
     - 60
     - 130 um from the north edge to the middle, 53 ps at 0.41 ps/um
   * - distribution
     - 150
     - 338 um from the middle to a corner (208 + 130), 139 ps at 0.41 ps/um
   * - gates, leaf buffers, leaf wires
     - 100
     - clock gate, one leaf buffer and about 30 um of leaf wire
   * - margin
     - 70
     -
   * - insertion limit
     - 380
     -

Skew must stay within 60 ps over every core-clock register and SRAM clock pin, at every level. The SRAMs' inputs
need about 50 ps of hold at every corner, so the macros' clock arrival is kept close to that of the channel
registers that drive them, which avoids several hold buffers per pin. The stage budgets are checked on the first
clock tree, and the flow's clock wire estimate against the extracted result.

Each link receiver's capture flip-flops are clocked from a short branch of its own ``rx_clk``. The receive
window at the pin is 150 ps on each side of each edge, so after 20 ps of setup uncertainty and 35 ps of
allowed lane skew 95 ps remain for the flip-flop's setup time, and after 8 ps of hold uncertainty and the skew
107 ps for its hold time.

Power grid
==========

The static IR drop limit of 3% of 0.63 V (18.9 mV) per rail is shared between the levels, because their drops
add: 2.5% (15.75 mV) at the top and 0.5% (3.15 mV) in the partition. The top's mesh on M8 and M9 is fed from
power bumps on a 40 um grid with VDD and VSS alternating, which gives each rail about 34 bumps over the core.
The macros alone draw 158 mW (4 mW per 256x128 and 2.5 mW per 256x64 macro), 251 mA, or 7.4 mA per VDD bump.
The logic's share comes from the activity of the testbench's sustained workload and is added in the grid
analysis.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - read path
     - 5 of 6 cycles
   * - write slots used at line rate
     - 53%
   * - table accesses per slot on one macro, sustained
     - 1.6 of 2
   * - descriptor accesses per cell in its bank
     - at most 5, 17% of the macro with even spread
   * - playout capacity
     - 48 releases in any 64 ns, missing-number skips included
   * - near queue
     - 24 entries for a 32-ns horizon plus 8 for waiting entries
   * - link FIFO
     - 10 of 16 entries at worst
   * - credit counter
     - at most 2 pending of 15
   * - receive window after uncertainty and skew
     - 95 ps setup, 107 ps hold
   * - core clock insertion
     - 310 ps of stages plus 70 ps margin, against 380 ps
   * - IR drop
     - 2.5% top, 0.5% partition
