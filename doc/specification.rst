=============================================
Gaggenau-ERS egress resequencer specification
=============================================

The slice restores the order of the cells that reach one egress of the line-card chip from four fabric planes.
It holds every cell until the chip timebase reaches the cell's ingress timestamp plus its connection's delay
offset, and then hands the cell to the egress framer as one 512-bit word. Because every egress applies the same
offset to the same timestamp, all legs of a multicast connection leave the chip at the same time. The slice is
built on ASAP7 for 1.5 GHz at the SS corner (0.63 V, 100 C).

The design has three levels. The link receiver ``ers_link_rx`` is hardened once and placed four times
(``u_link0`` to ``u_link3``), and the reorder-buffer bank ``ers_bank`` is hardened once and placed eight times
with its five SRAM macros. The top ``ers_slice`` holds the other units flat, with the four connection-table
macros. Every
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
   * - window base field of the table entry
     - 11 bits
     - one slot number
   * - SRAM macros
     - 44
     - 32 ``fakeram_256x128`` for payload, 8 ``fakeram_256x64`` for descriptors and 4 for the connection table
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

Every core cycle has a parity. A free-running bit ``phase`` (``u_core_reset``) is 0 in the first cycle after the
core reset ends and toggles every cycle. Cell writes to the banks happen in even cycles (``phase`` = 0) and
playout reads in odd cycles, so a single-port bank never sees a write and a read in the same cycle. The
classifier and the release step both decide in even cycles and update slot states and expected numbers in odd
cycles, and each forwards the other's updates into its own queries, as given under *Scheduler pipeline*. The
classifier's window test is the one query that does not take the release step's update of the same cycle.

Cells
=====

A cell occupies ten consecutive beats of one link. Beats 0 and 1 carry the 128-bit header and beats 2 to 9 the
512-bit payload. The header holds the connection number (10 bits), the sequence number (16 bits), the ingress
timestamp (24 bits, in nanoseconds), 62 reserved bits and a CRC-16 over the other 112 bits. The bit positions,
framing codes and CRC are given in the *Gaggenau-ERS interface specification*, section *Link receive*.

Within one connection the timestamp increases strictly with the sequence number, since the ingress cuts at
most one cell of a connection per nanosecond. The release rule relies on this, because the oldest near-queue
entry of a connection must be its lowest sequence number. The payload is split into four 128-bit slices. Slice
j is carried by beats 2j+2 and 2j+3 and is stored in the j-th data macro of the bank.

All times are 24-bit nanosecond counts that wrap. A time difference is taken modulo 2^24 and read as a signed
number, so two times compare correctly while they are less than 8.39 ms apart.

Link receiver
=============

Each of the 34 lanes (32 data, 2 framing) is captured by one rising-edge and one falling-edge flip-flop at the
partition's west edge (``ers_ddr_capture``), with no logic in front of them. The rising-edge sample gives beat
bits 31:0 and the following falling-edge sample bits 63:32. The capture flip-flops are clocked from a short
dedicated branch of ``rx_clk``, and each lane's data delay is matched to that branch.

The framer (``ers_link_framer``) registers the beat and its 4-bit framing code, tracks the cell and the beat
number, and checks the header CRC (``ers_crc16``) when beat 1 is complete. The receive pipeline has four stages:
capture, beat register, framing decode with the CRC computed in two halves, and the FIFO write. A start beat
always begins a new cell. A start or idle beat inside a cell truncates it, and a continuation beat outside a cell
is dropped. Each of these and every unknown code is one framing event, and a beat causes at most one. Every beat of a cell is written into the asynchronous FIFO
with its beat number, a start flag and a header-error flag, 70 bits in all. The header-error flag is set from
beat 1 on. Idle beats are not written.

The FIFO (``ers_async_fifo``) has 16 entries of 70 bits in flip-flops, each entry behind a clock gate of its own
whose test enable is ``scan_en``. Its Gray-coded pointers cross through two-flop synchronizers, and a one-hot copy
of the read pointer selects the entry that is loaded into the output register.
Its read side is on ``core_clk`` inside the partition and drives the beat interface (``beat_valid``,
``beat_data``, ``beat_ready``). The link has no backpressure. A beat that finds the FIFO full is dropped with the
rest of its cell, and one framing event is counted. Framing and CRC events cross to the core clock through
``ers_event_sync``, which counts them in a 3-bit Gray-coded count so that events close together are not lost, and
leave the partition as one-cycle pulses (``frame_error``, ``crc_error``). The partition holds no ring registers.

A CRC event is raised on the third link-clock edge after the first edge of the header's beat 1, and it is counted
whatever becomes of the cell later, because ``crc_error`` reports the headers that failed on the link rather than
the cells dropped for them, which ``drop_header`` counts. A cell that a link reset discards after its header was
checked therefore stays counted in ``crc_error`` and in no drop counter. The core side of ``ers_event_sync`` takes
the count that it sees while the link is in reset without pulses, since the receive side's count returns to 0
in the same reset. An event that reaches the core side after the reset has reached it is lost with its cell. The
reset pin's timing that decides this is given in the *Gaggenau-ERS interface specification*, section *Resets*,
with one core cycle allowed for each of the two synchronizers.

FIFO depth
----------

The core pops one beat per core cycle, 1.5 beats per ns against 1 beat per ns arriving, so a backlog shrinks by
only 0.5 beats per ns. Popping one cell takes 6.67 ns of its 10-ns cell time, which leaves 3.33 ns (5 core
cycles) for the core to hold a completed cell before it takes the next cell's beats. A cycle model of four links
at random phases, with the write pointer reaching the read side after three core cycles, gives the worst FIFO
occupancy below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - assembly stage
     - worst occupancy
     - bounded
   * - one buffer, free 4 core cycles after the classifier takes the cell
     - 10 beats
     - yes
   * - one buffer, free 6 core cycles after the take
     - grows without limit
     - no
   * - one buffer, free 11 core cycles after the take (the classifier's own pipeline is 8)
     - grows without limit
     - no
   * - two buffers, the next cell collected while one is classified and written
     - 4 beats
     - yes

The 16 entries therefore hold when the assembly stage collects the next cell while the previous one is
classified and written, with 12 entries of margin for the synchronizer uncertainty and the core's waits for the
round robin. With a single buffer the depth cannot help, because the backlog grows by about four beats per cell
at line rate.

Link reset handshake
--------------------

The link's reset pin and the core reset are combined (``rx_rst_n`` AND ``core_rst_n``) and synchronized on
``core_clk`` only. A four-phase handshake (``ers_link_reset``) then drives the receive side. It requests the
receive-side reset, waits until the receive side reports that it is in reset, waits for the pin to be released,
drops the request, and waits until the receive side reports that it has left reset. The FIFO's read side and the
core's view (``link_reset``) are in reset in every state but the last. The read side thus enters reset before the
write side and leaves it after the write side, so neither side can see the other's stale pointer. The receive
side's request passes an ``ers_sync_reset`` on ``rx_clk``, and its state returns through an ``ers_sync_bit``.
The handshake needs both clocks, so ``link_reset`` falls only while ``rx_clk`` runs. In ``test_mode`` the receive
side's reset is taken straight from the AND of the two pins.

Cell assembly and write crossbar
================================

The assembly stage of each link (``ers_assembly``) has two cell buffers in the core domain. One collects the ten
beats of the next cell while the other waits for its classification and its write, as the FIFO depth above
requires. Payload slice j is stored next to the macro row that holds slice j, and the header beside the
classifier, so each link's beat bus is spread over the bank field rather than routed as one 576-bit bus. A start
beat that arrives while a cell is partial discards the partial cell. Such a cell was never accepted, so it is not
counted as a discard and returns no credit. ``beat_ready`` is 0 while the buffer next in turn still holds a cell, and
while ``link_reset`` is 1.

A completed cell requests classification. When the classifier returns a retry (a ring write went ahead of it, or
the timebase jumped during its classification), the cell requests again. An accepted cell requests the write crossbar
(``ers_crossbar``, 4 links to ``NUM_BANKS`` banks, 512 payload bits and 64 descriptor bits), which picks one cell
in each odd cycle in round-robin order, abandons first, and stores it in the following even cycle. An abandon
follows the level of ``link_reset``. Every accepted cell of the link that has not been stored is abandoned while
the link is in reset, a cell accepted in the cycle in which the reset rises included.

Connection table and classifier
===============================

The table (``ers_conn_table``) holds 1,024 entries of 64 bits in four ``ers_sram_256x64`` macros. The macro is
chosen by the connection number's two low bits and the row by bits 9 to 2. An entry holds the enable bit, the
window base, the window size, the expected sequence number and the delay offset. Its bit layout is given in the
*Gaggenau-ERS interface specification*, section *Connection table entry*. The window base is a slot number
aligned to the window size, and the size is a power of two from 1 to 256 slots, given as its log2. A size code
above 8 is taken as 8. A table write does not check the alignment, and an unaligned base is a configuration error
whose outcome is not defined, since the slot of sequence number s is formed as base OR (s mod size) on the
assumption that the base's low bits are 0.

The window of a connection is the set of slots base + (s mod size). For an arriving cell with sequence number s
the classifier (``ers_classifier``) computes

* the due time, due = timestamp + offset (mod 2^24),
* the distance d = s - expected (mod 2^16),
* the slot, base + (s mod size),
* the distance to the timebase, delta = due - T as a signed 24-bit number, where T is the timebase registered at
  the port,
* the coarse distance dc = due[23:8] - T[23:8] (mod 2^16, signed).

The expected number comes from the connection cache when the connection is there, and from the table otherwise.
The tests are made in this order, and the first that applies decides:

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
     - size <= d < 2^15, the window holds no cell and delta > 0
     - restart, accept
   * - 7
     - size <= d < 2^15 otherwise
     - drop, counted ``drop_beyond``
   * - 8
     - d >= 2^15, the window holds no cell and delta > 0
     - restart, accept
   * - 9
     - d >= 2^15 otherwise
     - drop, counted ``drop_late``

A restart sets the expected number to s, sets the entry's advance bit and counts ``restart``. In case 6 the d
skipped numbers are also added to ``missing``. In case 8 the sequence has gone backwards or wrapped after a loss of
2^15 or more cells, the gap cannot be counted, and nothing is added to ``missing``. Case 6 keeps a connection
alive after a window overrun, and case 8 after a long loss.

The advance bit says that the cell of the expected number was accepted by a restart. Once that cell's slot is
free again, the expected number is the one after it. The entry therefore need not be written again when the cell
is released, which saves a table access (*Table accesses*). Every reader applies the bit as follows.

* The classifier takes the expected number as e + 1, where e is the entry's number, when the bit is set and it
  knows that slot(e) is free: when the window holds no cell, or when the cell's own slot is slot(e) and is free.
  A cell with s = e and delta > 0 is the exception. It is a copy of the restart's cell, which cannot have been
  released, since a released cell was due, so its slot was freed by a reset and the copy takes it with e
  unchanged. In every other case the outcome of the table above is the same for e and e + 1, because d and d - 1
  then fall in the same row and give the same slot. The distance d and the ``missing`` count of a restart are
  taken from the expected number so found.
* A cell other than the restart's that is accepted into the slot that the table's own entry marks would make
  the bit read as the restart's cell still waiting. The classifier reads the table's entry for every cell, so it
  then writes the entry with the bit cleared, in the cycle of a restart's write, whatever the cache holds. The
  number written is the one after the marked one, or the cached number when the connection is cached. The table
  therefore never holds the bit while another cell has that slot.
* The release step reads the bit from the cache entry. A slot(e) that is reserved or held holds the restart's
  cell, and later cells of the connection wait for it as for any cell. A decision that releases it, or that passes
  slot(e) free or done, moves the expected number by one without marking the entry dirty, and slot(e) passed in
  this way is not counted ``missing``.
* A ring write stores the bit as the classifier's view of the entry holds it when it keeps window and offset, and
  clears it when it replaces the entry. A ring read shows the number and the bit as the classifier sees them.

Two outcomes differ from an entry written again at every release, and both follow a reset that discards the
restart's cell while it waits. Its number is not counted ``missing``, and a copy of it that arrives with delta <= 0
is dropped as late, where it would have been accepted and released late.

Both restarts require delta > 0, strictly. A released cell had T >= due when it was released, and a rescued cell
too, because the entry that starts a rescue is due and younger than the rescued cell. Every later copy of a
released cell therefore has delta <= 0 and cannot restart the connection. With delta >= 0 in case 8, a copy
classified in the nanosecond of the release (delta = 0) restarts the drained connection and is released a second
time. The test is needed in case 6 as well, because after a restart behind the window the cells of the old
numbering that are still in flight lie beyond the new window. Without it a late copy of an old cell restarts
the connection forward and is released twice. A copy of a cell that was counted missing is older than the cell
that was due when it was skipped, so it fails the same test. The traces are given under *Protocol models*.

Note that a connection whose cells always arrive after their due time (an offset too small for the fabric's
latency) can then no longer restart, and its cells beyond the window are dropped until its numbers come back
into the window.

The early limit is set by the coarse wheel. A due time 32 coarse bins ahead would share its bin with the
current one, so it is dropped even when delta <= 8,191. The accepted lead therefore lies between 7,936 ns (when
T[7:0] = 255) and 8,191 ns (when T[7:0] = 0), and at the largest offset of 4,095 ns the guaranteed timestamp
lead is 3,841 ns.

An accepted cell's slot becomes reserved in the cycle in which the outcome is applied, and a slot-state query in
that cycle already sees it, so the next classification cannot take the same slot. The credit of a dropped cell
is issued in the same cycle. The reservation is also given to the release step (``res_valid``, ``res_bank``,
``res_row``), whose skips must not pass over it.

Ring table accesses share the classifier with the cells. The ring's request is a fifth requester in the round
robin, and its read or checked write runs through the same stages, so it is ordered with the classifications of
the same connection. The round robin serves the four links and the ring in strict rotation. Its search starts at
the requester after the one served last and wraps from the ring to link 0, so a waiting requester is served
after at most four others. The operation that follows an accepted ring write is retried, since its entry was read
before the write.

Classifier pipeline
-------------------

Cycles are counted from the even cycle in which the classifier takes an operation.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - parity
     - work
   * - 0
     - even
     - round-robin pick over four links and the ring (``cls_take``)
   * - 1
     - odd
     - table read request, always granted (*Table accesses*)
   * - 3
     - odd
     - entry from the macro, or from a table write seen since the read
   * - 4
     - even
     - slot, due time, lead over the timebase (due - T), the window's first row and size, cache lookup with the
       updates of cycle 5 forwarded, the banks' query registers loaded (``query_valid``)
   * - 5
     - odd
     - slot-state and window query in every bank, window rows decoded there, expected number, sequence
       distance, time tests for three timebase values
   * - 6
     - even
     - decision, ring write check
   * - 7
     - odd
     - outcome applied: reservation, drop credit, counters, cache write and table write request of a restart,
       of an entry whose advance bit is cleared or of a ring write, result to the assembly buffer (``result_valid``)
   * - 8
     - even
     - table write of cycle 7 when the read of cycle 1 three slots later uses its macro
   * - 9
     - odd
     - crossbar pick (``store_take``)
   * - 10
     - even
     - store: bank address registers, slot held, wheel insert (``ins_valid``), wait bits cleared
   * - 11
     -
     - assembly buffer free

One operation enters every slot, so the classifier makes one decision per slot. The decision in cycle 6 uses the
slot states as of cycle 5 and the expected number with the cache update of cycle 5 forwarded. The time tests
(early, and delta > 0 for a restart) are made in cycle 5 from the lead of cycle 4, for the timebase as it stood in
cycle 4 and for one and two nanoseconds later. The decision takes the result that matches the timebase of
cycle 6. A timebase that has moved by more than 2 ns, or backwards, matches none of them, and the cell is
retried. Every outcome leaves the classifier from registers.

The own-slot test takes the release step's update of cycle 5. The window-empty test takes the classifier's own
reservation of cycle 5 but not the release step's update of cycle 5, because each bank answers it from a register
loaded at the end of cycle 5 from an array that holds the release step's updates up to cycle 3. A window whose
last cell is released in cycle 5 therefore still counts as holding a cell. A cell beyond or behind that window is
dropped as beyond or late rather than restarting the connection, and a ring write that changes base, size or
offset is refused. The connection's next cell, or a repeated write, finds the window empty.

Table accesses
--------------

Every table update is a read-modify-write, since the macros have no bit mask. Each macro has two cycles per
slot, and the classifier's accesses are placed so that they never refuse each other. Its read comes in cycle 1,
an odd cycle. Its entry write of a restart or a ring write is requested in cycle 7, which is also odd and is
cycle 1 of the operation three slots later. The write is made in cycle 7 when that operation reads another macro,
and in cycle 8 when it reads the same one, since no classifier read comes in an even cycle. On each macro the
classifier's read goes first, then its write, a cache fill and a write-back, from the write-back buffer before the
cache. A classifier read that waited would hold up the links' cells, whose FIFOs overflow within a few cells. A
fill that waits delays the near queue's refill, while a write-back that waits only keeps its entry dirty, in the
cache or in the write-back buffer, and a restart of its connection can then take its place.

Read data returns two cycles after the grant, and every reader takes the data of a write to the same row that it
sees in the meantime. The table shows the classifier's write to the readers in cycle 7, and a write made in cycle
8 again in cycle 8, because the read granted in cycle 7 reaches the macro before it. No fill is granted on the
write's macro in cycle 7, nor in cycle 8 when the write is made then, so every fill that reads the row before the
write is under way or done in cycle 7, when the cache takes the classifier's write (*Connection cache*).

A connection's accesses all fall on one macro, so the worst case puts all traffic on connections of one macro.
A ring table operation takes the classifier's read and write like a cell, and its command needs a ring packet of
eight ring cycles (40 ns), so the ring adds at most 0.033 operations per slot. The operation after an accepted
ring write is retried, which adds as many reads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - access
     - cycle
     - per cell
     - per slot at line rate
   * - classifier read
     - odd
     - 1
     - 0.53
   * - classifier write of a restart, or of an entry whose advance bit is cleared
     - odd, or the even cycle after
     - at most 1
     - 0.53
   * - ring table operations and the retries after ring writes
     - as above
     -
     - at most 0.1
   * - retry of a cell for its table read
     -
     - 0
     - 0
   * - cache fill when a connection's first cell enters the near queue
     - any left
     - at most 1
     - 0.53
   * - cache write-back when its last cell leaves, unless the entry is clean
     - any left
     - at most 1
     - 0.53
   * - total against 2 cycles, without restarts
     -
     -
     - 1.6 (80%)
   * - total against 2 cycles, every cell a restart
     -
     -
     - 1.6 (80%)
   * - total against 2 cycles, restarts and advance-bit writes alternating
     -
     -
     - 1.87 (93%)

The classifier takes at most one operation per slot, so it needs at most one read and one write per slot, and a
write never takes the cycle of a read on its macro. No cell is therefore retried for the table, whatever the share
of restarts. At line rate on four links with every cell a restart, each cell is classified in one pass and its
assembly buffer is free in cycle 11, as *FIFO depth* assumes. Fills and write-backs take the cycles that the
classifier leaves, fills first.

A restart writes its entry with the advance bit set (*Connection table and classifier*), and the release of the restart's cell
moves the cached expected number by one to the number that the table's entry already means, so the cache entry
stays clean and is never written back. A restart therefore costs its macro the classifier's read, its write and
the fill, three accesses, as many as a cell accepted without a restart costs with its read, the fill and the
write-back. The write that clears the advance bit, when another cell is accepted into the restart's slot, follows
at most one restart, and that cell's connection is written back later. The worst mix, a restart and such a cell
in turn on every connection, costs 3.5 accesses per cell, 1.87 per slot and 1.97 with ring operations at their
most, within the macro's two cycles. A connection whose entry still waits, dirty, for its write-back when its next
cell restarts it needs no write-back either, since the restart writes the whole entry to the table and drops the
cache's copy (*Connection cache*). The same traffic spread over the four macros needs 0.4 accesses per macro and
slot (20%).

At 1.87 accesses per slot the write-backs, which come last, wait tens of cycles, and the entries whose cells
cleared the advance bit stay dirty meanwhile, most of the cache's entries when many connections share the macro.
A miss that finds no clean entry therefore moves the write-back candidate into the write-back buffer
(*Connection cache*), so that waiting write-backs do not hold up the near queue's refill. Its 32 entries keep the
worst mix on 200 connections of one macro within the one-macro release rate below.

Sustained releases cannot exceed accepted arrivals, so the 80% without restarts holds at any line rate. A burst
of releases of single-cell connections all on one macro needs 2.53 accesses per slot and is released at 2 / 2.53
= 79% of the slot rate, so a burst of 48 such cells leaves over 81 ns rather than 64 ns and its last cells are
counted late. A cell on connections of one macro must therefore be decided no later than a queue would decide it
that takes the cells by due time, each no earlier than its due time and 2.53 core cycles after the one before,
plus 2 ns.

Reorder buffer
==============

The buffer has ``NUM_BANKS`` banks of 256 rows (``ers_rob_bank``). A bank holds four ``ers_sram_256x128`` data
macros, one ``ers_sram_256x64`` descriptor macro and a slot-state array in flip-flops (``ers_slot_states``). The
bank of slot s is its low bits, s[log2(``NUM_BANKS``)-1:0], and the row the remaining bits. Consecutive slots of
a window therefore lie in different banks, a window of ``NUM_BANKS`` or more slots spreads its cells evenly over
all banks, and the release step can examine ``NUM_BANKS`` consecutive slots with one read per bank.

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
     - classifier, cycle 7
   * - reserved to held
     - store
     - crossbar, cycle 10
   * - reserved to free
     - abandon
     - crossbar, when the cell's link is reset before its store
   * - held to free
     - release, or a stale entry
     - release step, odd cycle
   * - held to done
     - rescue
     - release step, odd cycle
   * - done to free
     - retire
     - release step, when the done slot's own entry is taken

An update that does not fit the slot's state is ignored. Only a free slot is allocated, only a held slot is
released, and a done slot becomes free only when its own wheel entry retires it. A slot is never relinked while
its entry is queued, so the wheel lists cannot join or loop. The window-empty test is an OR over the aligned
window of all slots that are not free, a reservation of the same cycle included. A slot that the release step
frees in the cycle of the query still counts as not free (*Classifier pipeline*).

An abandoned cell returns no credit and is counted in ``link_discard`` of its plane. Abandon and store of one
slot never meet, because the crossbar takes abandons before stores and a reset link's cell is never stored.

Descriptors
-----------

The descriptor of a slot is stored in the bank's descriptor macro at the slot's row, together with the payload.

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

A bank's macros are driven from address and enable registers beside them. A store in an even cycle and a
playout read in an odd cycle take the bank. The bank's wheel engine (``u_wheel``) reaches the descriptor macro
through a port inside the bank (``dreq_valid``, ``dreq_write``, ``dreq_row``, ``dreq_wdata`` from a register).
The engine makes no request in the cycle of a playout read of its bank (``read_busy``), and the macros grant a
request in its own cycle (``dreq_grant``) unless a store takes them. The engine therefore knows the grant from the
store enable, and the assertion ``u_wheel.grant_matches`` checks that the macros' grant agrees. Read data returns
on ``drsp_valid`` and ``drsp_data`` three cycles after the grant. The engine ranks its requests, in falling
priority, rescue read, walk write, drain reads, fixup write, fixup read and walk read.

A cell in its bank costs at most five descriptor accesses:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - cell stored into a coarse bin
     - cell appended to a fine bin or a due-now list
   * - store write, even cycle
     - 1
     - 1
   * - coarse-walk read and rewrite
     - 2
     -
   * - fixup read and write of the old tail
     -
     - 2
   * - drain read
     - 1
     - 1
   * - playout read, odd cycle
     - 1
     - 1
   * - total
     - 5
     - 5

A walk relinks to a list head and costs no fixup. A cell parked beyond the coarse span is walked twice and
costs two accesses more. A bank has 1.5 cycles per ns. Spread evenly over eight banks, the links bring 0.05
cells/ns to each bank and use 17% of its descriptor macro.

Load on one bank
----------------

Evenly spread load is not the worst case. Connections that run in step, such as constant-rate connections set
up together, carry the same sequence numbers at the same times, and the slot mapping puts number k of every
window of eight or more slots in bank k mod 8, whatever the bases. Every cell that falls due in one interval then
comes from one bank, at up to the links' 0.4 cells/ns. With N connections in step the interval lasts one
sequence period of N / 0.4 ns, after which the next bank takes over. Every fine bin of such traffic lies in a
single bank, so one bank alone must drain the whole line rate.

The drainer therefore keeps two reads in flight, on two different lists (see *Walks*), and takes up to two
cells every five cycles, 0.6 cells/ns, less the cycles that stores and playout reads take from its port. The worst
load on one bank is the line rate with the store, drain and playout of that bank at once, which happens when the
delay offset is a multiple of eight sequence periods plus the drain lead. Its descriptor port then carries, per
ns:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - access
     - cycles per ns
     - share of the port
   * - store writes, even cycles
     - 0.4
     - 27%
   * - playout reads, odd cycles
     - 0.4
     - 27%
   * - drain reads
     - 0.4
     - 27%
   * - left for walks and fixups
     - 0.3
     - 20%

Stores take 53% of the even cycles and playout reads 53% of the odd cycles, so a list's loop of five cycles
stretches to about six and the drainer still takes 0.5 cells/ns from two lists. Drain reads rank above fixups.
Fixups that find no port cycle stay queued, and a store that finds both fixups taken is pushed at the head of its
list. That list then drains out of store order, which the near queue's age matrix puts right, since it orders
entries by due time.

Two paths stay at one read at a time. The due-now list is drained one list at a time, so cells stored within two
fine periods of F (a store lead of less than 48 to 63 ns) pass at up to 0.3 cells/ns per bank. Connections in
step therefore need a delay offset at least 64 ns longer than their cells' delay through the fabric, which is a
configuration rule of the slice and one that software keeps by its choice of offsets. The walker relinks a cell
every eight cycles, and the walk of coarse bin C starts 208 to 240 ns before the bin's period begins. One
coarse bin's share in one bank reaches the fine wheel in time while it holds at most 36 cells (288 cycles, 192
ns, which leaves 16 ns for the drain, the near queue and the decision). Cells go to the coarse wheel when their
delay offset exceeds about 240 ns. N connections in step put up to N cells of one sequence number into one
coarse bin of one bank. A bank comes round every eight sequence periods, so with 13 or more connections in step a
bin holds at most one period of a bank. With more than 36 of them and such offsets the last cells of each walk
reach the due-now list up to 5.3 ns a cell late, and are released late but not lost, as under *Walks*. A walk begins at the
latest 208 ns before its bin's period and relinks its k-th cell 8k cycles later, so a cell due d ns into the period
can be released up to 5.33k - 192 - d ns after its due time. The walks of a bank
can also meet its drain of the bin before, when a bank's interval straddles a coarse boundary, and then take the
cycles that the table above leaves them.

Within those figures the concentration is independent of the connections' numbers and bases. Connections with
windows of fewer than ``NUM_BANKS`` slots are not spread over all banks by the slot mapping, and their bases must be spread over the banks by software, which is a
configuration rule of the slice.

Bank level
==========

The slice is built in three levels. The bank (``ers_bank``) is hardened once and placed ``NUM_BANKS`` times,
instantiated as ``g_bank[b].u_bank`` without a parameter override. It holds no bank number, since its rows and
lists are local, and every bank is the same block.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - level
     - contents
     - copies
   * - ``ers_link_rx``
     - one link receiver
     - 4
   * - ``ers_bank``
     - one reorder-buffer bank (``u_rob``: four payload macros, the descriptor macro, their address, enable and
       write-data registers and the capture flip-flops), its slot-state array with the classifier's query
       (``u_slots``) and its part of the timing wheel (``u_wheel``: list heads and tails, store insert, coarse
       walk, drain chains and fixups)
     - ``NUM_BANKS``
   * - ``ers_slice``
     - assembly, crossbar, classifier, connection table and cache, near queue, release step with its copy of the
       slot states, wheel pointers, the held drained cells, read merge, output, credits, counters and ring, and
       the blocks below it
     - 1

The bank's only clock is ``core_clk``. Its ``rst`` is the top's synchronized core reset, active high on
``core_clk``. Every output of the bank leaves a flip-flop with no logic after it. The top forms every per-bank
enable (``store_valid``, ``read_valid`` and the others) from its own registers, so the bank sees only its own
traffic.

Ports
-----

Cycles are those of the classifier (cycles 0 to 11 under *Connection table and classifier*), of the release step
(P, from its pick, and R = P+5, the release command) and of the store (S, the classifier's cycle 10). An input
given with a cycle enters the bank in that cycle.

.. list-table:: Clock, reset and test
   :header-rows: 1
   :widths: 22 10 12 56

   * - port
     - width
     - direction
     - cycle
   * - ``core_clk``
     - 1
     - in
     -
   * - ``rst``
     - 1
     - in
     - synchronous, for the length of the core reset
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - held in functional operation
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     - two chains, stitched after synthesis; ``scan_out`` is tied to 0 in the RTL

.. list-table:: Store
   :header-rows: 1
   :widths: 22 10 12 56

   * - port
     - width
     - direction
     - cycle
   * - ``store_valid``
     - 1
     - in
     - S, a store to this bank
   * - ``abandon_valid``
     - 1
     - in
     - S, an abandon of a slot of this bank
   * - ``store_row``
     - 8
     - in
     - S, row of the store or abandon
   * - ``store_payload``
     - 512
     - in
     - S, registered in the bank at the end of S and written in S+1
   * - ``store_fields``
     - 52
     - in
     - S, descriptor bits 63:12 (conn, seq, due, plane), registered with the payload
   * - ``store_kind``
     - 2
     - in
     - S, list kind by the insert rule
   * - ``store_period``
     - 9
     - in
     - S, due[12:4] of the store

.. list-table:: Playout read
   :header-rows: 1
   :widths: 22 10 12 56

   * - port
     - width
     - direction
     - cycle
   * - ``read_valid``
     - 1
     - in
     - R, a playout read of this bank
   * - ``read_row``
     - 8
     - in
     - R
   * - ``capture_valid``
     - 1
     - out
     - R+3, 0 in every other cycle
   * - ``capture_tag``
     - 26
     - out
     - R+3, the descriptor's conn and seq, 0 in every other cycle
   * - ``capture_payload``
     - 512
     - out
     - R+3, 0 in every other cycle

.. list-table:: Slot states
   :header-rows: 1
   :widths: 22 10 12 56

   * - port
     - width
     - direction
     - cycle
   * - ``reserve_valid``, ``reserve_row``
     - 1, 8
     - in
     - classifier cycle 7
   * - ``su_valid``, ``su_row``
     - 1, 8
     - in
     - P+5, a release step update of this bank
   * - ``su_done``
     - 1
     - in
     - P+5, 1 for a rescue (slot to done), 0 for a release, retire or stale case (slot to free)
   * - ``query_valid``
     - 1
     - in
     - classifier cycle 4, loads the query registers
   * - ``query_row``
     - 8
     - in
     - classifier cycle 4, row of the cell's slot
   * - ``window_base``, ``window_size``
     - 8, 3
     - in
     - classifier cycle 4, the window's first row and log2 of its rows (the size log2 less log2(``NUM_BANKS``),
       at least 0)
   * - ``query_busy``, ``window_busy``
     - 1 each
     - out
     - classifier cycle 6, for the array as of cycle 5

.. list-table:: Timing wheel
   :header-rows: 1
   :widths: 22 10 12 56

   * - port
     - width
     - direction
     - cycle
   * - ``fine_next``, ``coarse_next``
     - 20, 16
     - in
     - every cycle, the value that the top's pointer registers load at its end, the reset value included
   * - ``walk_next``
     - 1
     - in
     - every cycle, the value that the top's walk enable loads at its end
   * - ``fine_hold``, ``coarse_hold``
     - 1 each
     - out
     - every cycle, the bank's busy and block conditions for the pointer values of the cycle before
   * - ``read_busy``
     - 1
     - in
     - R, the cycle of a playout read, also of one whose skip is dropped
   * - ``rescue_req``
     - 1
     - in
     - P+3 of a rescue, one cycle
   * - ``rescue_row``
     - 8
     - in
     - from P+3 until the rescue's descriptor returns
   * - ``rescue_valid``
     - 1
     - out
     - the rescue read's data on ``desc_data``, three cycles after its grant (P+7 at the earliest)
   * - ``drain_valid``
     - 1
     - out
     - a drained cell on ``desc_data``, three cycles after the drain read's grant
   * - ``desc_data``
     - 52
     - out
     - descriptor bits 63:12 of the last descriptor read
   * - ``hold_take``
     - 1
     - in
     - the cycle in which the near queue takes the bank's oldest held cell
   * - ``room_ahead``
     - 1
     - in
     - every cycle, bin F+1 may be drained

Inputs into logic
-----------------

Most inputs enter a register directly. The inputs below pass logic inside the bank before their first register,
so the bank's constraints give each of them an input budget, which the flat timing across the levels confirms.
The delay is that of a trial synthesis of the bank alone by the repository's synthesis script, with 300 ps
budgets at every input, timed at SS without wires and with an ideal clock.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - input
     - path inside the bank
     - delay
   * - ``store_valid``
     - descriptor port grant, into the wheel engines' request and state registers, the address and enable
       registers, and the enable of the write-data clock gate
     - 380 ps
   * - ``read_busy``
     - descriptor request offer and grant, into the wheel engines' request and state registers
     - 380 ps
   * - ``rescue_req``
     - request priority select into the request registers
     - 294 ps
   * - ``room_ahead``
     - drain request select into the request registers
     - 276 ps
   * - ``rst``
     - synchronous reset of every flip-flop that has one
     - 253 ps
   * - ``rescue_row``
     - request row select
     - 174 ps
   * - ``read_valid``
     - address and enable registers, descriptor port grant
     - 118 ps
   * - ``store_row``, ``read_row``
     - address multiplexer
     - 53 ps

Bypasses
--------

The bank's slot-state array runs one cycle behind the top's copy. Every update enters a register at the port: a
reservation, store or abandon is applied at the end of the cycle after its own, and a release step update at the
end of the second cycle after its own, one cycle after the copy applies it. The queries read the array with the
updates of their own cycle applied, which is the copy's array of the cycle before, so ``query_busy`` and
``window_busy`` answer as an array that took every update in its own cycle. The query registers load only with
a query, so both answers are held low from reset until the bank's first query. The classifier forwards its own
reservation of cycle 5 to both tests and the release step's update of cycle 5 to the own-slot test only, as
given under *Classifier pipeline*.

The store insert registers its list kind and indices in S and reads the chosen list's head in S+1, the cycle of
the descriptor write. No list can change in between: no walker writes in either cycle, no list under a pointer is
a target, and neither a due-now swap, a pointer move nor a fixup comes in the cycle of a store.

The near queue's take reaches the bank a cycle late. The bank's count of its held cells therefore still includes
a cell taken in the cycle before, and the drainer's room is counted from the count less that take.

A rescue is asked for by one pulse on ``rescue_req``. The bank keeps the request from the pulse to its grant and
answers on ``rescue_valid``.

Slot-state copy
---------------

The release step queries its own slot and the examined slots in P+3 and decides in P+4. It reads a copy of every
bank's slot states beside it (``u_sched.u_slot_copy``, array ``state``, 256 by 2 bits for each bank), since an
answer from a bank register would add the spine's wire and an eight-way select to the decision path. The copy
takes the same reservations, stores, abandons and release step updates as the banks, from the same signals of
the top, each in its own cycle and a release step update a cycle later. Its queries forward a reservation of
the same cycle and a release step update that lands at the end of the same cycle. The copy's ``state[b]`` of a
cycle equals ``g_bank[b].u_bank.u_slots.state`` of the cycle after it in every cycle from the end of a core reset.

Wheel pointer loop
------------------

The pointers F and C move at most once in two cycles, on conditions for the bin under them. The top computes the
next values in cycle t and loads them at its end, into its own pointer registers and, through ``fine_next`` and
``coarse_next``, into each bank's. In t+1 each bank evaluates its busy and block conditions for those values and
registers them at the end of t+1 as ``fine_hold`` and ``coarse_hold``. In t+2 the top combines them over the
banks with its own timebase test, registered in t+1, and a pointer that moved in t may move again. A pointer
that moved waits the cycle in between, so every move is judged on the bin that is under the pointer. The loop
passes two registers, both in the bank, and so keeps the two cycles that it has in a single level. A forward
step of the timebase moves F by one bin in two cycles while each bin it passes is empty, as under *Pointers*.

Read merge
----------

A bank that is not read clears its capture flip-flops, so the read data of the banks is merged by a plain OR
along the spine, one bus of 539 bits (valid, conn, seq and payload) at every cut. The chain runs west to east in
the order of ``MERGE_ORDER`` in ``ers_slice``: column c of the bank rows holds bank c south of the spine and bank
c + ``NUM_BANKS``/2 north of it, and both join the chain at that column. The chain ends in the group register at
the east end (``ers_output``), followed by the output register, so a word leaves in R+5 (P+10). The
longest path, from the capture flip-flops of the westmost column through four merge gates to the group register,
has one cycle.

Predictions
-----------

The top never waits for a bank's answer in the cycle of its request. Where it needs the answer at once, it
predicts it from its own registers, and an assertion compares the prediction with the bank's answer.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - answer
     - prediction
     - assertion
   * - descriptor port grant
     - granted unless the bank's store or playout read takes the cycle, known to the wheel engine
     - ``u_wheel.grant_matches``: the macros' grant equals the prediction
   * - held drained cells
     - the top keeps the bank's held cells (``u_sched.g_hold[b]``) from ``drain_valid`` and its own takes
     - ``u_wheel.hold_take_held``: a take finds a held cell in the bank's count
   * - rescue request
     - the bank holds the request until its grant
     - ``u_wheel.rescue_once``: no pulse while a request is pending

Playout scheduler
=================

Every accepted cell is entered by its due time in a two-level timing wheel (``ers_sched``, one
``ers_wheel_bank`` per bank). Each bin holds one linked list per bank, threaded through the descriptors' link
fields, so the banks' walks run in parallel. A list head is 9 bits (valid and row) in flip-flops. Every fine bin
and due-now list also has an 8-bit tail register, so that a store can be added at its end.

Wheel sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 16 14 26

   * - wheel
     - bins
     - bin width
     - span
     - bin index
     - reach of an insert
   * - coarse
     - 32
     - 256 ns
     - 8,192 ns
     - due[12:8]
     - 1 to 31 bins past the coarse pointer
   * - fine
     - 32
     - 16 ns
     - 512 ns
     - due[8:4]
     - 2 to 30 bins past the fine pointer
   * - due now
     - 2 per bank
     -
     -
     -
     - at or before the bin after the fine pointer

The coarse span must cover the largest offset (4,095 ns) plus the timestamp lead that the ingress can have over
the egress timebase (about 4,000 ns), 8,095 ns in all, against 8,192 ns. The exact accepted lead is given under
*Connection table and classifier*.

The fine wheel must hold the rest of the current coarse bin and all of the next one, up to 31 fine periods. Its
index includes due bit 8, which differs between two consecutive coarse bins, so a cell due in the next coarse bin
never shares a list with a cell of the current one. With 16 fine bins (index due[7:4]) a cell relinked into the
next coarse bin's k-th fine bin would join the current bin's k-th list, which may already have been drained.

Pointers
--------

The wheel runs on two pointers rather than on the timebase. The fine pointer F (20 bits, a 16-ns period number)
names the fine bin that is drained, F mod 32. The coarse pointer C (16 bits, a 256-ns period number) names the
coarse bin that is walked, C mod 32. At the end of a core reset F = T[23:4] and C = T[23:8]. A pointer moves by
one when all of the following hold, and at most once in two cycles:

* no bank has a cell in its bin,
* no walker is about to write a cell into the second bin after it (for C, into the bin after it, and no walker
  holds a popped cell whose target is still to be chosen),
* no store insert is made in that cycle, and for C none in the cycle before,
* it is not ahead of the timebase: T[23:4] - F >= -1 for F and T[23:8] - C >= 0 for C, both with the timebase of
  the cycle before.

F can thus run up to two periods ahead of T[23:4]. The drainer takes bins F and F+1, and bin F+1 comes under
the drainer at the earliest when T reaches period F-2, so a bin starts to drain 48 to 63 ns before its cells are
due. The conditions are registered, so a pointer that has moved waits a cycle for them to describe its new bin.

A store may go to the bin under C before its walk, and it reaches its list at the end of the cycle after its
insert. C therefore waits in the insert cycle and the cycle after it, and the bank's coarse busy register,
written at the end of that second cycle, counts a store that reaches bin C in that cycle as well as the list
head. C moves again at the earliest in the third cycle, on a register that shows the store. Without the store in
the busy register, C could move in the third cycle on the empty list head and leave the cell on a coarse list
until C comes round again, 8,192 ns later. That needs C at or behind the timebase's coarse period while the walk
of its bin is not enabled, as after a forward step of the timebase by more than 224 ns. The fine pointer needs
no such rule, since a fine insert lands at least two bins past F.

When the walkers keep up, the pointers follow the timebase and the lists are those that the timebase alone would
choose. After a forward jump of the timebase by D ns, F needs about D/8 cycles to catch up. Cells are mis-timed
meanwhile, and some can be lost. C may stand one coarse period ahead of the timebase, so a
cell stored in that time and due in the timebase's own coarse period lies in bin C-1, and with F more than 30
fine periods behind its due time (due more than about 480 ns after the timebase before the jump, so D above
about 240 ns) the insert rule parks it. It is released about 8,192 ns late, when the park bin is walked. If the
rescue releases it first, its slot stays done until its entry, relinked by that walk, is retired, and a later cell
of the connection for that slot is dropped as a duplicate.

Coarse bin C is walked from 13 fine periods ahead of F, when 16C - F <= 13, so that every cell of it lands in the
fine wheel or a due-now list. The walk enable is known a cycle ahead and is held off in the cycle after C moves,
so a walk starts at the earliest two cycles after its bin came under C.

Insert rule
-----------

The same rule (``ers_insert_rule``) places a cell when it is stored and when a walk relinks it. With
fd = due[23:4] - F (mod 2^20, signed) and cd = due[23:8] - C (mod 2^16):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - condition, first that applies
     - list
   * - fd <= 1
     - due-now input list of the bank
   * - 1 <= cd <= 31, or cd = 0 for a store while the walk of bin C has not been enabled
     - coarse bin due[12:8]
   * - 2 <= fd <= 30
     - fine bin due[8:4]
   * - otherwise
     - park in coarse bin C-1

A cell goes to the coarse wheel whenever its coarse bin is still to be walked, the bin under C included until
its walk is about to begin. A walk never relinks into bin C. Bin F+1 is drained along with bin F, so it takes no
insert. A walk whose rule chooses fine bin F+2 sends the cell to the due-now list instead, since F may move at the
end of the cycle that chooses the target, and bin F+2 then comes under the drainer.

Coarse lists are pushed at the head, so a coarse list holds the newest cell first, and the walk's pops and
pushes at the head turn it round again: a fine bin filled by a walk drains in store order. A store into a fine
bin or a due-now list that already holds cells is appended at its tail, so a directly stored list also drains in
store order. The old tail's link must then be set, and since the descriptor macro has no write mask, a fixup reads
the old tail's descriptor through the bank's descriptor port and writes it back with the new cell's row as its
link. Each bank queues two fixups. When both are taken, the store is pushed at the head instead, which leaves
the list's order approximate but its links sound. The drainer does not read a list while a fixup of that list is
queued.

No insert ever targets a list under a pointer. A fine insert is at least two bins past F, a coarse insert past C
or into C before its walk, and the park bin C-1 is the bin walked last, which comes round again only after 31
advances of C.
The two due-now lists of a bank alternate. Inserts go to the input list while the drainer takes the other, and
they swap when the drained one is empty. A cell parked because it is more than 31 bins past C is relinked by the
same rule when its park bin is walked, which happens before its due bin comes under C.

The store insert (``ins_valid``) comes in the even cycle of the store. The scheduler chooses the list kind by
the rule above and sends it to the bank of the store (``store_kind``, with ``store_period``). The bank registers
the kind and the list's indices, reads the list's head in the next cycle and gives the link to its descriptor
write (``ins_link`` of ``u_wheel``), which is made in that cycle from the bank's registers. A push at the head
takes the old head as its link, and an appended store takes the end-of-list link (0x100). The head, or the tail
and the queued fixup, are updated at the end of that cycle. Because of this delay the bank's walker does not
write in either cycle, and neither a due-now swap nor a pointer move can hand the list to an engine.

Walks
-----

Each bank has one coarse walker and one drainer, which use the descriptor port in the bank's spare cycles. The
port's requests leave from registers.

A walk step reads the head descriptor of coarse bin C, pops it (the head takes its link) when the data returns
three cycles after the grant, chooses the target list by the insert rule against the pointers of the next cycle,
and rewrites the whole descriptor with the target's head as its link. A walk write waits for a cycle without a
store push in its bank, with a link sampled in the cycle before. It is not requested for either of the two cycles
after a store insert in its bank, so that while it waits the drainer takes the free cycles of the port. The
walker has one cell in flight, so a step takes eight cycles when the port is free.

The drainer takes three lists: the due-now drain list, fine bin F and fine bin F+1. It reads a list's head
descriptor, pops it when the data returns, and sends the cell to the top (``drain_valid``), which keeps up to
three drained cells of each bank in hold registers (``u_sched.g_hold[b]``) until the near queue takes them. The
bank counts the held cells from its pops and the takes (``hold_take``), as under *Bypasses*. A list has one read in flight at a time, since each read needs the link of the one before, but the
drainer keeps two reads in flight on two different lists, each on a chain of its own. A new read takes the first
list in the order above that holds a cell, has no read in flight and no queued fixup, and is made only while the
hold registers have room for it and for the read already in flight. A read counts as in flight from its grant to
its pop, and a list or chain granted in a cycle counts as taken in that cycle. The request itself is chosen anew in
every cycle until it is granted, so a request that waits for the port never stands beside a second one for the
same list. A list takes a cell every five cycles when the port is free, so the drainer takes 0.6 cells/ns from two
lists.

A read of bin F+1 is made only while the near queue's count of entries is below 16 (``room_ahead``, registered
from the count, which takes a freed entry a cycle late). The limit is set by the load of one bank. With
connections in step one bank drains the whole line rate of 0.4 cells/ns, and one list gives it about 0.25
cells/ns (a read every six cycles, as under *Load on one bank*), so it must read bin F+1 beside bin F while the
near queue still holds the cells due in the two fine periods before bin F+1, about 0.4 x 32 = 13 at line rate.
The limit of 16 leaves three entries for the count's lag. A limit of 6, about 15 ns of line rate, lets a bank
read bin F+1 only when its cells in the queue are nearly gone. The testbench's runs at eight banks then count 163
late releases in test=macro and 190 in test=overrun, where both allow none, and none at 16.

The staging registers and the hold registers can hold up to 27 cells that the count does not show (3 + 3 x 8,
with the reads in flight counted against the hold registers), so the count alone cannot keep the cells of bin
F+1 from filling the queue. Their number is bounded by the bin instead. Bin F+1 spans 16 ns, in which 12
decisions are made, so within the playout capacity it holds at most 12 cells, and they take at most 12 entries
wherever they wait. At least 20 entries stay for the cells of bin F and the due-now list, which fall due first,
against the 5 to 7 that one decision per slot keeps in turn (an entry picked in P is picked again with its next
cell from P+10 or P+14, as under *Near queue and pick*). Beyond the playout capacity the cells of bin F+1 can take
the whole queue, and the cells due first then wait until those fall due. They are released late but not lost.

A read on bin F+1 that is in flight when F moves completes on the same list, which is then bin F. Each read
records its list by bin index, and its pop updates that list.

The walk of coarse bin C can start when F reaches 16C - 13, 208 to 240 ns before the bin's period begins,
depending on how far F runs ahead of T. At line rate a coarse bin holds about 102 cells, 13 in each of the eight
banks, which the walker relinks in 104 cycles (69 ns). A bin that holds all that the playout capacity can release
in 256 ns holds 192 cells, 24 a bank, and its walk takes 192 cycles (128 ns), within the 36 cells that reach the
fine wheel in time (*Load on one bank*). A bank's share of a bin grows beyond that only when connections run in
step, or when small windows are not spread over the banks. Its last cells then reach the fine wheel or the
due-now list after their time, in list order rather than due order, and are released late, but none is lost. The
largest walk, 256 cells in one bank, occurs only when small windows are not spread over the banks or beyond the
playout capacity.

Under overload the fine pointer can fall behind the coarse pointer, because a drainer waits while the near queue
is full, while C keeps moving over empty coarse bins. A cell due before C+1 whose fine distance then exceeds 30 is
parked and is relinked only a full turn later, about 8 us late. This happens only beyond the playout capacity.

Near queue and pick
-------------------

The near queue (``ers_near_queue``) has 32 entries. An entry holds valid, wait, conn, seq, due, plane, the
connection's cache index, an in-order bit and a 7-bit count of the nanoseconds to its due time. Three staging
registers take held cells from the banks' drainers in round-robin order. Each staged cell looks its connection up
in the connection cache once, which takes a reference to the connection's cache entry or starts a fill of one
(*Connection cache*). The lookup serves one register a cycle, round the registers that still need it, so the
fills of several staged cells are under way together. A staged cell enters an entry in the cycle after its cache
entry holds the connection's data, which for a cached connection is the cycle after its lookup. Cells whose
entries hold their data enter first, so a cell whose connection is cached goes ahead of one whose fill is under
way. A cell drained from bin F or F+1 enters the near queue at most 63 ns before its due time, and a cell
that a walk sends to the due-now list in place of bin F+2 at most 79 ns before it. At line rate 0.4 x 63 = 25
cells fall due in such a horizon, and at the playout capacity 47, more than the 32 entries. The drainers then wait
until entries leave. Bin F+1 is read only below 16 entries and its cells take at most 12 within the playout
capacity (*Walks*), so the queue holds the cells due first, and the releases are not delayed.

The waiting cells then enter in the drainers' order, which is the order of the lists in each bank and round robin
over the banks. That follows the due time only to the fine bin, and a cell stored late into a due-now list, such as
an expected cell that arrives after its successors, enters behind cells that were stored before it. Of the cells
of different connections that are due within 16 ns of the earliest waiting cell, or already due, any can therefore
enter first, and the order in which they leave is free.

Counted from the pick P as under *Scheduler pipeline*, a decision in P+4 frees its entry in P+5. When the queue
was full, a staged cell takes the entry in P+8 when its cache entry holds its data by then, as it does when its
connection is cached or its fill was started while the queue was full. When every cache entry is referenced, the
fill waits for the entry that the decision freed. That entry is written back in P+8 and can be allocated from
P+9, and the cell takes the near-queue entry in P+12 at the earliest. The refill latency is therefore 4 or 8
cycles from the decision while the table grants at once, and every cycle that a write-back or a fill waits for
its table macro adds one. The refilled entry can be picked from P+10 or P+14. Since the staged cells' fills
overlap, a backlog of due cells of uncached connections is refilled at one cell per slot and plays out at the
playout capacity.

Each entry's count starts from its lead (7 bits, at most 127) and counts down as the timebase moves. An entry is offered to
the pick when it is valid, not waiting, and its count is at most 7, which covers the count's own lag and the four
cycles from pick to decision at a timebase that steps in every cycle. The count is only a hint. The prepare stage
takes the full due time's lead over the timebase of the cycle before it, and the decision compares that lead with
the movement of the timebase's two low bits since then (0 to 3). A count that is off after a jump mis-times a
pick, and a jump within the three cycles before a decision mis-times the decision and its ``late_release`` count.
An entry is in order when its sequence number is its connection's expected number, as seen at its insert and at
every update of that number.

An age matrix (``ers_age_matrix``) keeps one bit per pair of entries, 496 bits, set when an entry is inserted by
comparing its due time with every other entry's. Of two equal due times the earlier-inserted entry is older. The
offered entries are registered in the odd cycle before the pick. The pick, in an even cycle, takes the offered
entry that no other beats. An entry that is in order and within 3 ns of its due time (a count of at most 3)
beats every entry that is not, and of two of the same kind the older wins. An in-order entry further from its due
time would often be found not yet due at its decision, and the slot would be lost to an older entry that is due.
This is a few gate levels, where a comparison tree over 32 due times would not fit in a slot.

The pick excludes the following entries:

* the entry that the last update took,
* the entry under decision when it will be due at its decision, unless it is a wide gap whose examined slots are
  all free or done and whose own slot is held, so that the next step of the gap can be picked at once,
* the entry under preparation when it will be due at its decision and the pick has another entry to take,
* every entry of the connection of the entry under preparation, when that entry will be due and is neither in
  order nor the successor of the entry prepared before it.

An entry under preparation counts as due at its decision when its lead at the fetch was at most 2 ns, or 3 ns
when the timebase stepped in the fetch cycle. A timebase at the rate of two steps in three cycles moves by two
from the fetch to the decision, or by three when it stepped in the fetch cycle, so it reaches the due time. A due
entry that stayed eligible would be picked a second time, and that decision would find it released and leave its
slot unused. A timebase that advances more slowly can leave such an entry not yet due at its decision, and an
excluded entry then missed the pick in between. It is therefore excluded only when the pick has another entry to
take, that is, when an offered entry is left after setting aside the entry under preparation, the entries that
the updates of its fetch cycle take and, under the last exclusion, the entries of its connection. Otherwise it is
picked again, and a decision after its release uses a slot that no other entry wanted. When an excluded entry's
decision finds it not yet due, it is retaken: the prepare stage of that cycle keeps it in place of the entry that
the pick took while it was excluded, when that entry is due later or the pick took none, and it is decided again in
the next slot. The entry that gives way stays offered, and the pick of the retake's cycle excludes the retaken
entry as the entry under preparation. An entry that was excluded in this way is therefore decided in every slot
until it is due, whatever the steps of the timebase. A retake keeps the entry's prepared slots and gap, takes the
update of the decision before it when that made the entry the expected one, and takes its lead again against the
timebase of its cycle. It is not made during a rescue, after a decision that the query stage cancelled, or after
one that must be taken again for a changed expected number. The entry under decision is excluded when its decision
finds it due with the timebase of that cycle, so a timebase that holds never keeps it out of a pick.

The last exclusion is needed because such a decision can move the connection's expected number after the other
entries were prepared, and their decisions would then be taken again. The successor of a released entry is
decided with the update forwarded instead. When offered entries exist and none is picked, the next pick takes
the offered entry with the lowest index. No entry is picked during a rescue, as given under *Rescue*.

An entry excluded as due at its decision is found not yet due there when the timebase stops, and a pick made
while it was excluded may have taken a younger entry, which a forward step of the timebase would then release
first. The decision of a picked entry is therefore dropped, and the entry picked again, when one of the two
entries excluded at its pick, under decision or under preparation, has an earlier due time and stays offered
after its own decision, either not yet due or dropped in turn. The fetch stage compares the picked entry's due
time with those two, and the prepare stage registers the result with the outcome of the decision in its cycle, so
the drop reaches the decision through the query stage's cancel and the pick gains no logic. When the entry excluded
under preparation is retaken, the picked entry gives way to it instead of being dropped. An entry whose
decision is dropped is not excluded from the pick in its decision cycle, so that it is picked again at once and
the entry behind it is not dropped as well. Equal due times drop nothing, since their order is free.

An entry's wait bit is cleared when a cell of its connection is stored or abandoned, when another entry of its
connection is inserted, and when its connection's expected number is updated.

Release decision
----------------

The release step (``ers_release_step``) makes one decision per slot in a pipeline of five stages, given under
*Scheduler pipeline*. The fetch stage reads the picked entry and its connection's cached entry (expected number
e, base, size). The prepare stage takes the expected number of the last update when the cache read missed it,
and computes the entry's own slot, base OR (s mod size) for its sequence number s, the gap s - e and up to
``NUM_BANKS`` examined slots from e's slot onwards, one per bank. The query stage reads the slot states of the own
slot and the examined slots. The decision comes in the next cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - decision
   * - not yet due (due - T > 0 at the decision)
     - none, the entry is picked again
   * - own slot done
     - retire: slot to free, entry freed, no output, whatever e is
   * - the last decision changed e, and s is not the new e
     - none, the entry is picked again
   * - own slot reserved
     - entry waits
   * - own slot held, s = e
     - release: payload read, slot to free, e to e+1, entry freed
   * - own slot held, s ahead of e in the window
     - skip, see below
   * - own slot held, s behind e (outside the window)
     - stale: slot to free, entry freed, no output and no credit, counted ``mismatch``
   * - own slot free
     - stale: entry freed, counted ``mismatch``

The cases are tested in the order of the table. A retire needs only the due time, so it is decided even when the
decision before it updated the connection. A skip examines the slots of e, e+1, up to s-1, at most ``NUM_BANKS`` of them. Free and done slots count as
missing alike, since a done slot holds a cell from an earlier lap of the window. When s - e <= ``NUM_BANKS`` and
every examined slot is free or done, s is released in the same decision and the s - e numbers are counted
``missing``. Otherwise the examination stops at the first reserved or held slot, the slots before it are counted
``missing`` and e moves past them, and the entry waits. When all eight examined slots are free or done and the gap
is larger than eight, e moves by eight and the entry stays eligible, so a gap of g numbers costs ceil(g / 8)
decisions, which count against the playout capacity. Each further step of a wide gap comes two slots after the
one before, because the next prepare must see the moved e. The classifier's reservation (``res_valid``,
``res_bank``, ``res_row``) of the update cycle was decided against the old e. When it falls on a slot that the
skip passes over, the skip would strand that cell behind the window, so the skip and its release are dropped
and the entry is decided again. The two stale cases cannot
occur in correct operation and are counted as errors.

A release whose decision finds T - due >= 2, more than one slot after its due time, is counted
``late_release``, releases by the rescue included.

Rescue
------

When the near queue is full and every entry waits, the next pick is made over every entry, waiting or not. It
takes the entry with the earliest due time, and of equal due times the one inserted first, which follows the
cells' arrival over the links, so which connection of equal due times is rescued first is free. The
release step computes the picked connection's expected slot from the cache and reads its descriptor through the
bank's descriptor port at the highest priority. No entry is picked from then until the rescue's decision. When
the descriptor holds the expected connection and number, the rescue takes the place of a prepared pick in the
first even cycle after the descriptor returns, with the due time and plane taken from the descriptor, and is
queried and decided like one. Counted from the pick P over every entry, with the descriptor read granted at once:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - cycle
     - parity
     - work
   * - P
     - even
     - pick over every entry
   * - P+1
     - odd
     - fetch of the entry and its connection's cached entry
   * - P+2
     - even
     - expected number and expected slot from the cache
   * - P+3
     - odd
     - descriptor read request registered at the bank's port
   * - P+4
     - even
     - descriptor read granted, unless a store to the bank takes the port in this cycle
   * - P+7
     - odd
     - descriptor returned, compared with the expected connection and number
   * - P+8
     - even
     - rescue loaded in place of a prepared pick
   * - P+9
     - odd
     - query of the expected slot
   * - P+10
     - even
     - decision, connection's entries woken
   * - P+11
     - odd
     - release command (``rel_valid``)

A store to the bank in P+4 moves the grant to P+5. Stores come in even cycles only, so the grant is refused at
most once, and the rescue is then loaded in P+10, decided in P+12 and released in P+13. The pick over every
entry comes four cycles after the decision that set the last wait bit, because the bit is set in the update
cycle, the blocked queue is registered in the next cycle and the offered entries in the odd cycle before the
pick. A rescue therefore decides 14 or 16 cycles after the decision that blocked the queue.

The cell is released when its slot is held and e is unchanged, checked against the cached number read in P+2,
the connection's last update and an update in the query cycle. The slot becomes done, e moves to e+1 and
``rescue`` is counted. The rescue clears the wait bits of its connection's entries in its decision cycle, a
cycle ahead of its update, so that the next number can be picked in the following slot, and it is prepared with
the update forwarded. The done slot is freed when its own entry reaches the near queue and is retired. A cell that
arrives for a done slot is dropped as a duplicate.

In every other case the rescue has no effect. An attempt whose descriptor does not match ends in P+7 and has
held the pick for four pick slots (P to P+6). A rescue that reached its decision is followed by the next pick over
every entry at the earliest in P+12, once the wait bits show its updates. The rescue is tried again while the
queue stays blocked, and it happens only beyond the playout capacity.

Connection cache
----------------

The cache (``ers_conn_cache``) has 32 entries, one per near-queue entry. An entry holds valid, conn, the 64-bit
table entry, a count of references and a dirty bit. A staged cell's lookup takes a reference to the entry of its
connection, valid or under fill, and its near-queue entry keeps the reference until it is freed. A lookup that
finds no entry is a miss, which allocates an empty entry first, or else a clean entry with a count of 0, or else
the write-back candidate, whose connection and data then move into the write-back buffer, and fills it by a
table read. The miss is registered, and the entry is allocated and its table read requested in the next
cycle. The data returns two cycles after the grant, and the entry holds it from that cycle, so at the earliest
three cycles after the miss. Two fills can be under way, and a fill is allocated while the other one is not
waiting for its grant, so that fills can be granted in consecutive cycles. The connection is present from the end
of the allocation cycle, and a lookup of it in that cycle is not taken as a second miss. A miss that finds no
victim or no free fill is dropped, and the staged cell's lookup is repeated. An entry that is dirty and has a
count of 0 is written back, and then stays as a clean copy until it is reallocated. The write-back candidate is
chosen a cycle ahead without waiting for the grant, and moves off an entry whose write is in flight when another
one waits. Release decisions update the expected number in the cache only, in odd cycles, so back-to-back
decisions need no table access.

The write-back buffer holds 32 entries (``WB_ENTRIES``) of a connection number and its 64-bit table entry. An
entry moves there only in an even cycle, only while the buffer has room, and not when the classifier writes the
connection, the candidate's write-back is granted or the staged cell's lookup takes the candidate in that cycle.
The buffer's entries are written back ahead of the cache's own candidate, one chosen a cycle ahead as in the
cache. The classifier looks the buffer up with the cache and takes a buffered entry as a cached one. A
classifier write to a buffered connection drops the copy, as for a cache entry with a count of 0. A connection
has at most one copy in the cache and the buffer together, because a miss of a buffered connection is not
allocated until the copy has been written back, and that copy is then written back first, since the fill would
otherwise read the table's older entry.

Counted from the pick P as under *Scheduler pipeline*, a decision in P+4 that frees a connection's last entry
brings its count to 0 in P+7, and the write-back is requested and granted in P+8 at the earliest, later when
other write-backs, a fill or a classifier access to the same macro go first. A staged cell of the connection whose lookup
comes by P+7 raises the count again before the request, so the entry stays dirty and the table keeps the number of
the last write-back that was granted. A connection whose next cell is always looked up within three cycles of the
decision that freed its last entry is not written back at all, and a core reset then finds that older number.

The classifier reads the cache before the table. A ring write or a restart of a connection that is in the cache
is applied to the cache entry as well as to the table, since otherwise the classifier would keep using the old
copy and a later write-back would undo the write. An entry with a count of 0 drops its copy instead, dirty or not,
since the table then holds the whole entry, and its write-back is not made. The write goes to the valid entry that holds the connection in
the cycle of the write, so it also reaches an entry whose fill completed after the classifier's lookup. A fill
takes the data of a table write to its row that it sees while its read is in flight. Only the classifier's own
write can reach a connection under fill, since a write-back needs a valid entry, so the fill's bypass is taken
from the classifier's write.

An entry holds the table's advance bit (*Connection table and classifier*). A release decision that moves the expected number of
an entry with the bit set by exactly one, by releasing the restart's cell or passing its free slot, clears the bit
and leaves the entry clean, since the table's entry with the bit set means the same number once that slot is free.
Any other update clears the bit and marks the entry dirty, and its write-back writes the bit as 0. A fill or a
classifier write loads the bit from its data. The classifier takes the bit with the expected number.

Scheduler pipeline
------------------

Cycles are counted from the pick P, which is always an even cycle. Every stage works in one cycle of each slot,
so five decisions are in flight at once, and the pick exclusions above keep them from taking one entry twice while
another entry could take the slot.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - cycle
     - parity
     - work
   * - P-1
     - odd
     - offered entries registered
   * - P
     - even
     - pick (age matrix over the offered entries, in-order entries first)
   * - P+1
     - odd
     - fetch: entry fields and the connection's cached entry
   * - P+2
     - even
     - prepare: expected number with the last update forwarded, own slot, gap, examined rows, lead to the due time
   * - P+3
     - odd
     - query: slot states of the own and examined slots, with a reservation of the same cycle forwarded,
       registered at the end of the cycle
   * - P+4
     - even
     - decision, with the timebase T of this cycle
   * - P+5
     - odd
     - slot-state update, expected-number update in the cache, entry freed or set waiting, release command
       (``rel_valid``), all in this cycle
   * - P+6
     - even
     - counter pulses and the cache dereference
   * - P+10
     - odd
     - ``out_valid``

The classifier and the release step both decide in even cycles and make their updates in odd cycles. The
classifier's own-slot query and its expected number take the release step's slot-state and cache updates of the
same cycle, and its window test does not (*Classifier pipeline*). The release
step's query forwards the classifier's reservation of the same cycle, and a reservation in the cycle of its own
updates cancels a skip over that slot. A cell whose timebase value at the port first equals its due time in
cycle t has T = due from t+1, so its decision comes in the first even cycle from t+1, and ``out_valid`` follows
in t+7 or t+8 when the cell was already in the near queue and no other entry took the picks. It never comes
before t+7. A decision that finds its entry not yet due, and a decision that is cancelled or retried, has no
effect, and the entry is picked again, or retaken in the next slot when it was excluded as under preparation
(*Near queue and pick*).

Release path and output stage
=============================

A release reads the payload and the descriptor of the released slot. The read data of the banks is merged along
the spine into the group register at the east end and passes one output register (``ers_output``), as under
*Read merge*. The descriptor's conn and seq are compared with the decision. On a mismatch the word is suppressed, ``mismatch`` is counted and the
credit is still returned.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - register
   * - 0
     - release command (``rel_valid``, odd cycle R, the cycle after the decision)
   * - 1
     - bank address and chip enable, in the bank
   * - 2
     - SRAM read (clock to output 218 ps typical, with the 10% derate of the typical-only view)
   * - 3
     - capture flip-flops beside each macro, cleared in a bank that is not read
   * - 4
     - OR merge along the spine, group register at the east end
   * - 5
     - descriptor check, output register at the east edge (``out_valid`` in R+5)

The path uses five cycles from the release command and six from the decision to ``out_valid``, the limit.

Credits
-------

Every cell received on link p returns exactly one credit on ``cr_return[p]``. A dropped cell returns it when the
classifier's outcome is applied, and an accepted cell when its release command is given, by the playout or by the
rescue. A retire returns none, since the rescue has returned it. Cells discarded by a reset, abandoned cells and
truncated cells return none, and so does the stale case of a held slot.

Each plane has a 4-bit counter of pending credits (``ers_credit``), followed by a register whose only load is
the pin, which keeps the output budget. ``cr_return[p]`` is high for one cycle per credit, three cycles after the
credit's event. Drop credits arrive in odd cycles (the classifier's cycle 7) and release credits in even cycles
(cycle R+1), so at most one credit arrives per plane and cycle, the counter never holds more than one, and every
credit leaves exactly three cycles after its event.

Counters
========

All event counters are 32-bit and wrap. They count in the core domain (``ers_counters``), with the increments
registered once before they are added. The list and addresses are given in the *Gaggenau-ERS interface
specification*, section *Counters*. Each unit sends increment pulses with an add value (``cnt_inc``), so a
decision that skips up to ``NUM_BANKS`` missing numbers, or a restart that skips up to 2^15 - 1, adds them in one
cycle. The add values are as wide as they are used:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - counter
     - add width
     - largest add
   * - ``missing``
     - 16 bits
     - 2^15 - 1, a beyond-window restart
   * - ``mismatch``
     - 2 bits
     - a stale decision and a suppressed word in one cycle
   * - every other counter
     - 1 bit
     - 1

Each counter is a chain of four 8-bit segments. Segment k takes the carry of segment k-1 one cycle after that
segment added, so no carry runs through more than 8 bits in a cycle. A snapshot loads segment k into the copy k
cycles after the request, when it holds everything that was on its way from below, so the copy shows every
counter as of one cycle. There are two copies of the counts in all, the counters and the snapshot copy, both in
the core domain. The ring reads the copy directly, which does not change while no snapshot is busy. The copy has
no reset, so a core reset during a snapshot leaves either the previous snapshot or a complete new one.

Register ring
=============

All registers are on ``ring_clk`` (200 MHz) in the ring unit ``u_ring`` and are reached through a byte-wide ring
that passes two nodes in turn, ``u_ring_cfg`` (control and table access) and ``u_ring_cnt`` (status, snapshot
and counters). The packet format and register map are given in the *Gaggenau-ERS interface specification*,
section *Register ring*. Each node (``ers_ring_node``) delays the bytes by three ``ring_clk`` cycles, decides
while byte 2 passes whether it holds the address, and executes a write when byte 6 has arrived.

A node takes packets only after it has seen ``ring_in_valid`` low since its reset ended, so a packet already
under way when a ring reset is released is dropped whole instead of misframing the ring. The 8 bytes of a packet
come in consecutive cycles. A packet cut by a reset is forwarded as far as it came, and it is executed only when
it is a write and its byte 6 has arrived.

The global enable crosses into the core domain through one ``ers_sync_bit``. Table accesses and snapshots use a
four-phase request and acknowledge handshake (``ers_handshake``). The ring side copies the command, connection
and data into the request when it accepts the command and holds them stable while busy. The core latches them
when it sees the synchronized request, performs the read or checked write through the classifier, and
acknowledges. The ring side then copies the result into the data registers, or marks the core's snapshot copy
valid. The core drops a latched request when a ring reset reaches it, so a table write is made whole or not at
all. A command that the ring side accepts while it sees the core in reset ends at once without effect.

A table write whose base, size and offset equal the stored ones takes only its enable bit, whatever the state of
the connection, and the stored expected number is kept. A write that changes any of the three writes every field
when the stored entry is disabled and its window holds no cell. Any other write is refused, the sticky refused
flag is set and ``table_refused`` is counted. The stored entry carries the cached expected number when the
connection is in the cache. A connection can thus be disabled or enabled at any time by a read and a write of its
entry, which never moves its expected number, while its window, size, offset and expected number change only after
it is disabled and its cells have left.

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
asserted asynchronously at the port. In every domain that samples a reset pin, the pin passes an
``ers_sync_reset`` of two flip-flops on that domain's clock, on assertion as well as on release. No logic
flip-flop has an asynchronous reset pin. In ``test_mode`` the synchronizer is bypassed by the port.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - synchronizer
     - clock
     - input
   * - ``u_core_reset``
     - ``core_clk``
     - ``core_rst_n``
   * - each link's core-side reset
     - ``core_clk``
     - ``rx_rst_np`` AND ``core_rst_n``
   * - each link's receive-side reset
     - ``rx_clkp``
     - request of the link reset handshake
   * - ``u_ring_reset``
     - ``ring_clk``
     - ``ring_rst_n``
   * - ``u_core_view``
     - ``ring_clk``
     - ``core_rst_n``, for the ring side's view of the core
   * - ``u_ring_view``
     - ``core_clk``
     - ``ring_rst_n``, for the core side of the handshakes

A pin that is low for k periods of a sampling clock gives at least k-1 cycles of synchronized reset, since at
most the first sampling edge can be uncertain, and a pulse shorter than two periods can be missed. Every logic
flip-flop with a reset is cleared in one such cycle, and the SRAM contents are never reset. The minimum length is
set to four periods of the slowest clock that samples the pin, which leaves a cycle of margin on each count.
Every clock that samples a reset must run while the reset is held.

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - reset
     - sampled by
     - minimum length
     - derivation
   * - ``rx_rst_np``
     - ``core_clk``
     - 4 ns
     - 4 x 0.6667 ns is 2.7 ns, rounded up to 4 link-clock periods
   * - ``core_rst_n``
     - ``core_clk``, ``ring_clk``
     - 20 ns
     - 4 x 5.0 ns (``ring_clk``)
   * - ``ring_rst_n``
     - ``ring_clk``, ``core_clk``
     - 20 ns
     - 4 x 5.0 ns (``ring_clk``)

A link's receive side needs no pin length of its own, because the handshake holds it in reset until the core side
has seen it enter. The link's own logic would need only three core cycles (2 ns), and the 4 ns leave margin for
the core-side synchronizer. After ``ring_rst_n`` rises, ``ring_in_valid`` must stay 0 for four ``ring_clk``
periods (20 ns), so that every node has seen it low, and a packet started earlier is dropped whole. A core reset shorter than 20 ns can be missed by the ring side, which would then wait for an
acknowledge of a request that the reset has dropped, and would see the request executed again after the reset.

Each reset alone
----------------

**Link reset** (``rx_rst_np``). The handshake resets link p's receive side (framing state, CRC, FIFO write side)
and its FIFO read side, and holds ``link_reset`` at 1 until both have left reset. Beats on the link are ignored
from at most three core cycles after the pin falls. The core clears link p's assembly buffer and abandons every
accepted cell of link p that has not been stored, returning its slot to free and counting it in
``link_discard[p]``. The core acts on the reset when ``link_reset`` rises, and every cell of link p that has
arrived by then but has not been taken by the crossbar is lost. A cell that waits for classification is
discarded without a credit. A cell under classification still receives its outcome, and it is abandoned when it
is accepted. An accepted cell is abandoned, the one accepted in the cycle of the rise included. A cell reaches
its classification request about 5.5 ns after its last beat at the pins (measured once in simulation), so a cell
that ends on the wire shortly before the reset reaches the core is lost in the same way. Cells of plane p
already held are played out normally and return their credits. The receive
side enters reset at most 5.7 ns after the pin falls, and the core side confirms it at most 9.3 ns after. The
link clock edge of the first beat that the receive side takes after the reset is given in the *Gaggenau-ERS
interface specification*, section *First beat after a reset*, and a start beat there begins a cell. The core side
follows about 3.7 ns later, and beats written in between are kept. The other links,
the core and the ring are not affected.

**Core reset** (``core_rst_n``). Every core-domain flip-flop is cleared: slot states, wheel heads and pointers,
near queue, age matrix, connection cache, credit counters, counters and assembly buffers. All buffered cells are
discarded without credits. Through the AND above, every link goes through its reset handshake as well. The
connection table is kept, since it lies in SRAM, but the expected numbers written back last can lag the lost
cache copies. The next cell of each connection then either falls in its window and is accepted, or restarts the
connection (cases 6 and 8 of the classification), so ``missing`` may include cells released before the reset.
The ring domain keeps its registers and shows the core state in ``STATUS``. An outstanding table or snapshot
request is abandoned and busy returns to 0, and the snapshot copy keeps its values, or is completed when the
reset came after the request had reached it. ``out_valid`` and ``cr_return`` are 0 from the third ``core_clk``
edge after ``core_rst_n`` falls until the reset ends, since the assertion passes the two flip-flops of
``u_core_reset`` and then the output registers. A word or credit in the output stage in the first two cycles may
still leave.

**Ring reset** (``ring_rst_n``). The ring is only the register access path, so a ring reset alone leaves the
traffic as it was. Every ring register returns to its reset value except the global enable, which is kept, so
cells are accepted and played out as before. The enable is cleared in a ``ring_clk`` cycle in which the ring
reset and the ring side's view of the core reset (``u_core_view``) are both asserted, which happens at power-on
and whenever both pins are low together for at least one ``ring_clk`` period. The core side of both handshakes
is reset through ``u_ring_view``, so a latched table request is dropped and a write in flight is made whole or
not at all. While in reset ``ring_out_valid`` is 0 and ``ring_in`` is ignored.
Counters read 0 until the first snapshot after the reset.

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
4. Enable the slice again if the ring was reset together with the core, and resume the planes.

A ring reset alone loses no cell and needs no step of this sequence. The same sequence restores the credits of
truncated cells after framing errors.

Protocol models
===============

Two explicit-state models check the rules by which the slice accepts, orders and releases cells. The message
model treats each step as one message: a cell arriving, a store write, a wheel entry reaching the near queue, a
decision, a credit. The pipeline model steps the core cycle by cycle, with one classification and one release
decision per slot, and holds every table that a release depends on. Their runs are recorded in the run record
of the protocol models.

Each model asserts that only a free slot is reserved, only a reserved slot is written or abandoned, only a held
slot is released, and that a done slot is freed only by the retire of its own wheel entry. A cell is accepted at
most once, an abandoned acceptance is forgotten, and a cell is released at most once. The cells of a connection
are released in timestamp order, and a released cell is its connection's expected one. In the pipeline model the
payload read after a release still finds the released cell in its slot. A near-queue entry never refers to a
free or reserved slot or to a cell behind the expected number. In every state a written slot is on exactly one
wheel list, walker or drainer hold or near-queue entry, no list loops, and a reserved or held cell lies in its
window. The pipeline model also holds the cache reference counts equal to the near queue's entries and the
held cells that have looked their connections up, and the message model conserves credits per plane. Once the
ingress has sent everything and the slice has drained, every accepted cell has been released, and such a drained
state must be reachable from every state, which covers deadlock and livelock.

The pipeline model's table entries hold the advance bit of a restart. A cache entry takes the bit with its fill
and loses it at the release step's first move of the number, which leaves the entry clean when it moves the number
by one. The classifier takes the number after a marked one where it sees that number's slot free, except for a
copy of the marked cell that is not yet due. A cell other than the restart's that is accepted into the slot that
the table's own entry marks writes the classifier's number without the bit to the table and the cache (the fix
write), whatever the cache holds. A decision that passes a marked number, with its slot free or done, finds that
the restart's cell has left its slot, and no number that a skip counts missing has been released. A clean cache
entry stands for the number in the table, and the table never marks a number whose slot holds another cell. The
variants with the bit restart connection 0 with its first cell, and a write-back can wait any number of cycles
there, as behind the classifier's accesses and fills of a macro.

The pipeline model's drainer keeps two cells from two different lists among the due-now drain list, bin F and
bin F+1, and reads bin F+1 only while the near queue is not full. Every insert into a fine bin is asserted to be
at least two bins past F. A walk chooses its target against F of the cycle before a move of F and writes it in
a later cycle, so the assertion covers the walks' redirect of bin F+2 and the hold on F while a walk is about to
write into bin F+2.

A third model steps the wheel pointers of the eight-bank slice, in which every output of a bank comes from a
register. Each bank registers a pointer's busy and block conditions for the next pointer value, which the top
sends straight into the bank, so that a pointer that moves at most every other cycle still moves on its own
bin's state of the cycle before. The model has stores in flight, the coarse walker's reads, the walk enable and
a forward step of the timebase, and it holds that no pointer passes a bin that still holds a cell. With the
conditions registered at the bank's output and again in the top, a pointer moves two cycles after a move on
the state of the bin that it has just left, and the model's fine pointer passes a stored cell in this way. The
model also found that the coarse pointer can pass a store into bin C, which reaches its list at the end of the
cycle after its insert, in the same cycle as the bank registers the bin as empty. C waits only in the cycle of
the insert and the cycle after it, so it can move past the cell in the next. This needs C at or behind the
timebase's coarse period while the walk of its bin is not enabled, as after a forward step of the timebase by
more than 224 ns, and the cell then waits 8,192 ns for C to come round. The bank's coarse busy register must
therefore also count a store that reaches the bin in that cycle, which the model assumes. The rule under
*Pointers* that C waits the cycle after a store falls one cycle short in the four-bank slice for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - model
     - size
     - states
     - time (s)
   * - message
     - 2 connections, windows of 2, 2 planes with 2 credits each, 3 cells per connection, near queue of 2, one
       link reset
     - 4,991,789
     - 270
   * - pipeline
     - 2 connections with 2 cells each, 2 banks, near queue and cache of 2, due times 0 and 1
     - 540,594
     - 129
   * - pipeline, wheel and reset
     - 1 connection with 2 cells, due times 0 to 5 over 4 coarse and 4 fine bins, one ingress sequence restart,
       one link reset
     - 1,121,532
     - 182
   * - pipeline, wheel and loss
     - 1 connection with 3 cells, due times 0 to 5
     - 707,447
     - 126
   * - pipeline, cache
     - 3 connections (one with 2 cells, two with 1), cache and near queue of 2, single copies
     - 426,356
     - 102
   * - pipeline, drain
     - 2 connections (one with 2 cells, one with 1), single copies, due times 0 to 4, so that a bank holds
       cells on two lists
     - 399,333
     - 69
   * - pipeline, advance
     - 2 connections (one with 3 cells from a restart, one with 1), single copies, due times 0 to 3, waiting
       write-backs
     - 386,097
     - 104
   * - pipeline, advance and rescue
     - 2 connections with 2 cells each, the first from a restart, single copies, due times 0 to 2
     - 157,333
     - 29
   * - pipeline, advance and copies
     - 1 connection with 3 cells from a restart, copies on both links, due times 0 to 3, one link reset, waiting
       write-backs
     - 319,100
     - 115
   * - wheel pointers
     - 1 bank with 2 cells, due times 0 to 11, coarse periods of 4 fine periods, one timebase step of 2 to 6
       periods
     - 1,174,963
     - 35

Every run is a complete search on two threads and reports no error. Run with the rules that the counterexamples
below replace, the same models stop with an error, the two rules of the advance bit after 44 and 96 s on one
thread and the others within seconds. A probe on each path that matters (abandon, both restarts, coarse walk and
relink to the due-now list, skip with release, wait and duplicate, payload read after the slot was reserved
again, rescue and retire, cache reallocation, two drain reads on different lists, a read of bin F+1 and its hold
for a full near queue, a walk's redirect of bin F+2, a clean cache entry over a marked table entry, a decision
that passes a marked free slot, the fix write under a dirty, a referenced, an arriving and an unreferenced cache
entry and for an uncached connection, the rescue of a marked cell, an abandoned restart cell and its copy taking
its slot or dropped as late) was reached in at least one variant. No skip over a done slot was reached, so the
missing count of a done slot, marked or not, is not checked by the protocol models. A marked
table entry whose slot is done while the connection is not cached was never reached either, so a copy of a
rescued restart cell found as a duplicate is not checked. The classifier's use of write-back data was never
reached, because an entry that is written back in the cycle of the classifier's decision is still valid in the
cache, which answers first.

The models found six counterexamples:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - counterexample
     - trace
     - rule fixed
   * - behind restart of a copy at its due time
     - Copies of seq 0 (due 0) on links 0 and 1. The link 0 copy is released in cycle 9 with T = due. The link 1
       copy, classified in cycle 10 with T still equal to the due time, is behind by one on an empty window,
       restarts the connection with due - T = 0 and is released a second time.
     - restart behind the window requires due - T > 0
   * - late copy after a sequence restart
     - Copies of seq 0 on links 0 and 1, then the ingress restarts at 0x8001. The link 1 copy is released, seq
       0x8001 restarts the window behind and is released, and the late link 0 copy of seq 0 then lies beyond
       the window of the empty connection and restarts it again.
     - restart beyond the window requires due - T > 0
   * - surviving copy counted as a second acceptance
     - A link reset abandons one copy of a multicast cell between accept and write, and the copy on the other
       link is accepted. The design was right.
     - none, the model forgets an abandoned acceptance
   * - old numbers in the new window
     - With 8 sequence numbers a cell skipped as missing arrived after a sequence restart, fell inside the new
       window and was released after younger cells.
     - none, the pipeline model uses 16 numbers and compares order only on one side of a restart
   * - mark left under a dirty copy
     - Seq 0 restarts the connection with the mark (0, 1), and 0 and 1 are released, so the cache holds 2,
       dirty. While its write-back waits, seq 2 is accepted into slot 0, and a fix write made only under a clean
       entry leaves the table marking 0 with slot 0 reserved by another cell.
     - the fix write follows the table's own bit, whatever the cache holds
   * - fix write after its connection's write-back
     - Seq 0 restarts the connection and is released, and seq 2 takes slot 0, which the table marks, and
       requests the fix write (1, 0). Another connection's write-back takes the port, seq 1 is released, and its
       connection's write-back of (2, 0) goes ahead of the waiting fix write, which then leaves 1 in the table
       behind a clean cache entry of 2.
     - the classifier's write takes the port ahead of write-backs

Under a dirty copy the connection's cache entry answers every lookup until its write-back, which clears the bit,
but a core reset in that time leaves the table's marked number, which then reads as the one after it. The fix
write is therefore made whenever the table marks the slot that another cell takes, and the variant that skips it
under a dirty entry must fail the mark check.

The old-numbers case remains open with 16-bit numbers whenever an ingress restarts a connection within one window
of numbers that it used shortly before. No rule of the slice prevents it, and only the sender's choice of a distant
start number does.

Neither model has the ring, the counters, table writes from the ring or the descriptor mismatch count, and the
pipeline model asserts that no mismatch happens. The pipeline model's table has one port per cycle, on which the
classifier's read comes after the classifier's write, write-backs and fills, while in the slice it goes first and
fills go ahead of write-backs (*Table accesses*). The model's classifier therefore waits for its read, also for a
cached connection, where the slice reads the table for every cell in cycle 1. In the slice the fix write is made in
cycle 7 or 8 of its classification, and a release-step update that its cache lookup did not see is written back from
P+8, three cycles after that update, which is cycle 10 at the earliest. The pipeline model has no core reset, so the
table's advance bit after a reset is checked by the reference model alone. Header errors, disabled connections,
early cells and the credit counter are in the message model only, where credits return at once. Descriptor reads
complete in the cycle of their grant instead of three cycles later. Time counts fine periods, a coarse period is two
of them, and the timebase may step by one fine period once per slot, far faster than the slice allows, while the
walkers may fall at most one coarse period behind. The rescue, retire and age matrix are checked with due times 0
and 1 only, the coarse wheel with one connection only, and cache reallocation without multicast copies. The message
model has no ingress sequence restart, so its restarts behind the window come from duplicates only. Neither model
has the tail appends of the wheel lists and their fixups, which came later, so the link fixup and its
descriptor-port priority are not checked by them. Both pick and decide in one slot without the pick's pipeline and
its exclusions, so the drop of a decision that would overtake an older entry is checked by the testbench alone.

Size
====

The slice's size is set by ``NUM_BANKS``. The plan estimated 75,000 cells for the top and 2,500 for each link
receiver, within a target of about 85,000 standard cells for the slice, and about 55,000 at four banks. The
eight-bank top at RTL ``a7a7015`` synthesized flat to 137,927 cells (run record *Placement of the slice at RTL
a7a7015*), more than one level can be signed off with on this kit, which is why release 1.1 has four banks and the
eight-bank derivative hardens the bank as a level of its own.

At eight banks the flow's synthesis of RTL ``2036ca8`` gives, per level:

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - level
     - copies
     - cells
     - registers
     - cells in all
   * - ``ers_slice``, top
     - 1
     - 99,060
     - 22,643
     - 99,060
   * - ``ers_bank``
     - 8
     - 13,744
     - 2,987
     - 109,952
   * - ``ers_link_rx``
     - 4
     - 3,089
     - 1,536
     - 12,356
   * - slice, flat
     -
     -
     -
     - 221,368

Against the plan's 92,000, 11,300 and 3,100, the top is 8% over and the bank 22% over. A bank holds 2,987
registers against 2,467 in a bank's units at release 1.1, and the difference has not yet been broken down by
unit. The table by unit below is that of release 1.1's four-bank flat top and is
not yet regenerated for the three levels.

The estimate is corrected to the synthesized count, which the table below gives by unit. The rows come from a
synthesis that keeps every unit's hierarchy, so that each cell carries its unit's instance path. The flat
synthesis of the flow counts about 1% more, because it repairs timing along the paths across units, which the
kept hierarchy hides, while the kept hierarchy puts inverters at the units' boundaries (row top level).
``make size`` runs both syntheses and the receiver's, and ``flow/size.py`` writes the table and the summary in
``doc/size.rst`` from their netlists.

.. generated by flow/size.py from the synthesis of RTL 1381e9f; do not edit

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - unit
     - part
     - cells
     - registers
     - share
   * - connection table and classifier
     - table access and classifier
     - 5,202
     - 1,458
     - 4.7%
   * - reorder buffer banks
     - slot states
     - 14,152
     - 2,100
     - 12.9%
   * -
     - address, enable and read capture registers
     - 3,332
     - 2,628
     - 3.0%
   * - crossbar and assembly
     - assembly buffers and write crossbar
     - 8,892
     - 5,467
     - 8.1%
   * - playout scheduler
     - wheel banks
     - 25,428
     - 5,140
     - 23.2%
   * -
     - near queue and age matrix
     - 13,946
     - 3,031
     - 12.7%
   * -
     - release step
     - 8,694
     - 780
     - 7.9%
   * -
     - connection cache
     - 7,990
     - 2,882
     - 7.3%
   * -
     - wheel pointers and store insert
     - 5,865
     - 322
     - 5.3%
   * - output
     - read multiplexer, output register and credits
     - 3,650
     - 1,736
     - 3.3%
   * - counters
     - event counters and snapshot copy
     - 5,679
     - 1,999
     - 5.2%
   * - register ring
     - ring nodes, handshakes and synchronizers
     - 2,623
     - 609
     - 2.4%
   * - top level
     - core reset, timebase register, inverters between units
     - 4,376
     - 28
     - 4.0%
   * - top, hierarchy kept
     - sum of the rows above
     - 109,829
     - 28,180
     - 100%
   * - top, flat
     - as the flow synthesizes it
     - 110,397
     -
     -
   * - link receivers
     - four copies of the hardened ``ers_link_rx``
     - 4 x 3,089
     - 4 x 1,536
     -
   * - slice
     - flat top and four receivers
     - 122,753
     -
     -

.. end of the generated part

The count exceeds the estimate mostly in the logic that does not scale with the banks. A target of 85,000 cells
at eight banks and 55,000 at four allows about 7,500 cells a bank and 25,000 for everything else, the receivers
included. At RTL ``1381e9f`` the units that scale with the banks (slot states, bank registers and wheel banks)
take 42,912 cells, 10,728 a bank, the rest of the top takes 66,917 and the four receivers 12,356.

Beside the banks, the largest parts belong to the playout scheduler. The near queue, the release step, the
connection cache and the wheel pointers take 36,495 cells together. Each near-queue entry has its own due-time
countdown and wait and in-order logic, and the 496-bit age matrix compares a new entry's due time with all 32. The
connection cache holds 32 table entries of 64 bits, looked up by connection for the classifier and for the near
queue's staged cells. The age matrix and the cache were added by the design review (B4 and O3) after the estimate
was made. In each bank the wheel keeps 66 list heads of 9 bits and 34 tails of 8 bits in flip-flops, which the store
insert, the coarse walker and the drainer each read through a 64-to-1 port, and the drainer's two read chains and
three hold registers (section *Load on one bank*) come on top, 6,357 cells a bank. The two-read drainer cost 1,681
cells in the four wheel banks (25,428 against 23,747 at RTL ``068ab65``), and the flat top grew from 108,646 to
110,397 with it and the fixes to the release order and the resets. The slot-state
array of 256 x 2 bits has query ports for the classifier, for the release step's examined and own slots and for the
rescue, besides the window-empty tests, 3,538 cells a bank. Registers are 28,180 of the top's cells (26%). Many
are pipeline stages that 1.5 GHz needs in the classifier, the release step, the counters and the read path, which
the estimate did not count, and the assembly buffers hold two cells for each link, 4,840 flip-flops in all. The
receiver's 3,089 cells against 2,500 are mostly its FIFO of 16 entries of 70 bits.

Floorplan
=========

The slice is built in three levels. The four link receivers (``ers_link_rx``) and the eight banks
(``ers_bank``) are hardened blocks that the top places, and the top (``ers_slice``) holds the rest of the logic
flat with the four connection-table macros. Data flows along the long side, from the die-to-die interface on the
west edge to the framer on the east edge, and a spine at mid-height carries the write bus past every bank and the
merged read data to the output register.

Outline
-------

The outline is 1.6 times as wide as it is tall and is sized for 62% utilization counted flat, as every standard
cell and memory of all three levels over the top's core, so that hardening a unit does not change it. A block
counts by the area of its timing view, which is its own cells and memories. The top's synthesized cells get 50%
for scan, port buffers, the clock tree and repair, since the placed top grew to 1.43 and 1.51 times its
synthesized cells in the flow's last two placements, and the taps (0.108 um every 25 um of row) come off the
target. The figures below are those of the flow's floorplan stage on the RTL of ``2036ca8``. The outline is fixed
at the derivative's RTL freeze from the placed design.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - area (um2)
     - note
   * - 8 x ``ers_bank``, each 6,320.2 of memories and 2,492.4 of cells
     - 70,500
     - four ``fakeram_256x128`` and one ``fakeram_256x64`` a bank
   * - 4 x ``ers_link_rx``
     - 3,268
     - cells alone
   * - 4 x ``fakeram_256x64``, 16.72 x 42.0 um
     - 2,809
     - connection table
   * - top, synthesized cells, 1.50 times
     - 21,335
     - 14,223 as synthesized
   * - core at 62% less the taps' 0.43%
     - 159,025
     - 97,912 / 0.6157
   * - height, sqrt(159,025 / 1.6)
     - 315.3 um
     - 315.36 um, 146 row pairs
   * - width, 1.6 x height
     - 504.6 um
     - 505.44 um, 234 row pairs

The core is 505.44 x 315.36 um and the die, with 2.16 um on each side, 509.76 x 319.68 um.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - region
     - contents
   * - west
     - the four receivers 5 um inside the west edge, each centred in its quarter of the height with link 0 to
       the north, the top's port buffers in front of them, the assembly buffers and the crossbar east of them
   * - table
     - the four table macros as one back-to-back pair in the middle of the height, 8 um west of the bank field,
       with the cache and the classifier around them
   * - bank rows
     - banks 0 to 3 south of the spine and 4 to 7 north of it, column c holding banks c and c + 4, counted from
       the west; the south row as drawn, with its pin edge to the north, the north row mirrored (MX), each row
       flush with its core edge
   * - spine
     - 69.12 um between the rows, from the bank field's west end to its east end: the write bus, the
       scheduler and the read merge
   * - clock channel
     - 10.75 um between the second and third bank columns, which carries ``core_clk``, ``core_rst_n``,
       ``timebase`` and the ring from the north edge to the spine
   * - east
     - 25 um along the east edge, with the group and output registers in the order of the ``out_data`` pins

The bank field is 375.17 um wide and starts 25 um from the east edge. The merge order of the read data, west to
east, is banks 0, 4, 1, 5, 2, 6, 3 and 7, as the top's RTL gives it. The placer is left to place the top's units
in these regions. Placement regions (groups) for the scheduler, the slot-state copy and the cache were tried on
the first floorplan and made the slack worse by 2 to 4 ns, since the global placer keeps every other cell out of a
region and the units' gates are unnamed in the flat netlist (run record *First placements of the eight-bank top*).

Bank
----

A bank's five memories are turned so that their pin edge, the long edge that carries every pin on M4, runs east
to west and faces the bank's pin edge (orientation E), and they are stacked from the far edge: payload slices 3,
2, 1 and 0, then the descriptor macro, which the wheel reads and writes most, below the logic strip. Stacked
memories stand 0.96 um apart. The logic strip lies between the stack and the pin edge, and the rows beside the
descriptor macro belong to it. ``core_clk`` is the pin at the middle of the pin edge, on M5, and every other pin
lies on the same edge on M3 and M5 in turn, the read and write pins of each payload bit side by side. The north
row is mirrored by the top, so every bank's pin edge and memories face the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size (um)
     - derivation
   * - memory stack, east to west
     - 84.00
     - the payload macro's long edge
   * - core, east to west
     - 86.78
     - the stack and 1.2 um on each side, on the 0.768-um rail lattice; 1,287 pins need 40 um at 1.5 tracks of
       M3 and M5
   * - memory stack, north to south
     - 88.40
     - 5 x 16.72 + 5 x 0.96
   * - logic strip
     - 27.01
     - 1,834 um2 of synthesized cells, 1.25 times, at 75% of the rows, less the rows beside the descriptor
   * - core, north to south
     - 116.64
     - stack and strip in whole row pairs
   * - die
     - 91.10 x 120.96
     - 2.16 um on each side

The rows beside the stack are too short for taps, so no row is kept there (pieces under 14 um are dropped), and
rows keep 0.48 um from the memories above and below. The strip is packed to 75% of its rows rather than the 62
to 65% of the first plan, because every micron of bank height is two microns of spine. The memories' abstract
views put their M4 obstruction over the pins and stop the supply rails 24 nm short of every fourth pin, which a
via from above cannot reach. The flow reads run-time copies of the views with both standing 0.1 um back from the
pin edge (``flow/macro_lef.py``); the memories have no layout of their own.

The bank routes its signals on M2 to M6. Over the memories its routes run north on M5, M6 is kept free from one
side of the die to the other over the four payload macros (apart from a 1-um band along each pin edge where the
routes turn, and the grid's via pads), and M7 carries only the bank's grid. The bank's timing view obstructs
exactly that, so the top routes north to south on M7 across a bank and east to west on M6 over its payload
macros.

Spine track count
-----------------

The spine's height is what the outline leaves between the bank rows, 69.12 um at the first eight-bank floorplan.
Wires run east to west on M2, M4 and M6. At 69.12 um M4 gives 1,440 tracks and M6 1,080, of which the power straps
take 18%, and the cells leave about 30% of M2's 1,920 to routing. With the flow's 25% capacity reduction for global
routing, about 2,170 tracks are usable at every cut of the spine.

The count is taken from the bank's ports (section *Bank level*) at the cuts between bank columns, west to east.
The write bus (payload, descriptor fields, row, list kind and period, 583 wires) comes from the crossbar at the
west end and passes every bank, with a store and an abandon enable for each bank east of the cut. The merged read
data (539 wires) runs from column 0 to the east end. The classifier's shared inputs (reservation and query rows,
window base and size, 27 wires) leave the west end with a reservation enable for each bank, and each bank returns
its two query answers. The scheduler's shared inputs (release and update rows, pointers, walk and rescue, 63
wires) leave the middle of the spine with six enables for each bank, and each bank's own outputs to the scheduler
(held descriptor, drain and rescue valid, the two hold conditions, 56 wires) run from its column to the middle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - wires crossing the cut
     - c0 to c1
     - c1 to c2
     - c2 to c3
   * - write bus and store enables
     - 595
     - 591
     - 587
   * - merged read data
     - 539
     - 539
     - 539
   * - classifier inputs and answers
     - 45
     - 39
     - 33
   * - scheduler inputs
     - 75
     - 87
     - 75
   * - banks' outputs to the scheduler
     - 112
     - 224
     - 112
   * - the top's own wires from the west end to the middle
     - 350 to 475
     - 350 to 475
     - 0
   * - sum
     - 1,716 to 1,841
     - 1,830 to 1,955
     - 1,346
   * - share of 2,170 usable tracks
     - 79 to 85%
     - 84 to 90%
     - 62%

The top's own wires from the west end to the middle are the cache's lookup, fill and write-back, the ring's table
access, the counter increments and the credits, which cross the cuts west of the scheduler (design review E11). A
spine of 52 um, as in the first plan, gives about 1,640 usable tracks, which the middle cut would overfill. At the
first eight-bank floorplan the top's global route still overflows in the spine's middle, where the scheduler's own
logic meets these wires (run record *First placements of the eight-bank top*), so the count above is short of what
the router sees. Eight separate read buses to a multiplexer at the east end would put 3,234 read wires alone at the cut west
of the last column, twice the spine's tracks. The banks leave M6 free over their macros, which gives the top about
1,300 more east-west tracks over each bank row for its long nets that do not touch the banks, such as the
receivers' beats to the assembly buffers and the ring. The channel carries 24 timebase bits, 20 ring wires and the
clock, about 50 wires.

A bank has about 1,290 pins: 583 for the write bus, 539 for the read data, and the rest for the slot states, the
wheel, the clock, the reset and scan. On its 86.78-um core edge M3 and M5 give 2,410 and 1,808 tracks, so the pins
fit on those two layers at 1.5 tracks a pin.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west, M4
     - each link's ``rx_clkp``, ``rx_rst_np``, ``rx_datap`` and ``rx_framep`` facing the receiver's own pins,
       ``cr_return[p]`` just below link p
   * - north, M5
     - ``timebase``, ``core_clk``, ``core_rst_n`` and the ring ports, evenly above the clock channel, with
       ``core_clk`` near its middle
   * - east, M4
     - ``out_data[0]`` to ``out_data[511]``, ``out_conn`` and ``out_valid``, evenly from 2% to 98% of the height,
       south to north
   * - south, M5
     - ``scan_en``, ``test_mode`` and the 37 chains' ``scan_in`` and ``scan_out``, from 1% to 16% of the width,
       under the west region

Signals route on M2 to M7 and clocks on M4 to M7 at the top, within the specification's M1 to M7. M8 and M9 carry
the top's power mesh.

Clock tree
==========

The core clock enters at the north edge above the clock channel. The trunk runs down the channel to the spine,
and a tree along the spine feeds the top's leaves and the eight bank clock pins, each at the middle of its bank's
pin edge. Each bank builds its own tree from its pin, and the top's tree matches its arrival at the bank pins to
the bank's insertion, which the bank's timing view gives. The top's tree uses the SLVT buffers ``BUFx8``,
``BUFx12f``, ``BUFx16f`` and ``BUFx24`` (root), with clusters of at most 32 sinks within 40 um and a skew aim of 45
ps. The first four levels below the ``core_clk`` pin are routed on M6 and M7 at double width and spacing. A bank
uses LVT buffers with clusters of 24 sinks within 25 um. The memories' clock pins are taken off the net before the
tree is built and joined afterwards to the register leaf whose driver is nearest, at every level.

The top's clock gates are placed at the middle of the registers that they clock before the tree is built. A
bank's own tree spreads its sinks over about 47 ps, which the tree builder counts in its skew, so a tighter aim
than 45 ps cannot be met and only makes the tree deeper. At 45 ps the builder reaches the bank pins early, and the
clock tree stage then sizes the buffer that drives each bank pin, or adds buffers before it, until the bank's
latest sink by its timing view comes 2 ps before the latest arrival at the top's registers, memories and
receivers. A bank pin is driven by an x4 buffer at least, since the slower edge of an x2 lengthens the bank's tree
by more than its timing view gives.

Insertion is at most 380 ps and skew at most 60 ps over every core-clock register and memory clock pin of all
three levels at SS.

Release 1.1's tree measured 365.0 ps at SS on a longest route of 428 um from the clock pin, which is 100 ps of clock
gates, leaf buffers and leaf wire and about 0.62 ps for each um of route, against the 0.41 that its plan assumed.
The budgets below were derived for a channel between columns 0 and 1, where the receivers' core-side registers
at the west edge and the far bank of the east column lie at about the same distance from the clock pin. The first
floorplan put the channel between columns 1 and 2, which leaves the west region's registers farthest, and the
trial below measured that floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - stage
     - route (um)
     - derivation
   * - trunk
     - 152
     - north edge to the middle of the 305-um core, in the channel
   * - spine distribution
     - 273
     - 242 um east from the channel to the middle of column 3, and 31 um across the spine to the south row's pin edge
   * - bank
     - 147
     - 42 um from the middle of the pin edge to a macro's clock pin at the end of its pin edge, and 105 um down
       the stack to the farthest macro
   * - longest route
     - 572
     - the westmost receiver's clock pin is 413 um from the clock pin, with its own tree of 95 ps after it

At release 1.1's rate the longest route gives 100 + 0.62 x 572 = 455 ps, 75 ps over the limit. With SLVT buffers
on the trunk and the spine distribution, about 13% faster, and the bank's tree in LVT, the estimate is 100 + 0.54 x
425 + 0.62 x 147 = 421 ps, still 41 ps over. The derivative's trees therefore use SLVT clock buffers at all three
levels, within the 28% share, and the bank keeps its clock route within about 110 um of its clock pin, which gives
87 + 0.54 x 535 = 376 ps. A trial tree of the top with the placed banks is built on the first floorplan, before
the RTL freeze, and its insertion and skew are measured over all three levels at SS and FF, per level. If the
trial exceeds 380 ps or 60 ps, the floorplan or the bank shape changes until it doesn't, in this order: the clock
wire model and layers of the tree, the channel's position and the bank's clock pin, and then the depth of the
bank's macro stack.

The trial tree was built on the first eight-bank floorplan and measured flat at SS (``make clock-trial``, the top's
wires estimated as the flow's clock tree stage does, each block routed and extracted):

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - level
     - sinks
     - insertion (ps)
     - least (ps)
     - skew (ps)
   * - all
     - 46,546
     - 386.6
     - 332.5
     - 54.1
   * - top
     - 21,990
     - 386.6
     - 365.5
     - 21.2
   * - banks
     - 24,016
     - 382.8
     - 332.5
     - 50.3
   * - receivers
     - 540
     - 375.6
     - 351.2
     - 24.4

A bank's own tree takes 120 to 137 ps from its pin. The latest sinks are the assembly buffers behind their clock
gates in the west region, 250 um west of the channel. The trial is over the insertion limit by 6.6 ps (run record
*Clock trial over three levels*).

Power grid
==========

The static IR drop limit of 3% of 0.63 V per rail is shared as 2.0% at the top, 1.0% in a bank and 0.5% in a
receiver, because the drops of the levels add. The top's mesh of 2.0-um straps on a 6-um pitch on M8 and M9
crosses the banks and joins each bank's M7 straps, and the receivers' likewise, so a bank has no ring of its own.
The top's grid below M8 (rails, M5, M6 and M7 straps) stops at the blocks. A bank's grid is rails on M1 and M2 in
its rows and 0.544-um M7 straps, VDD and VSS 5.76 um apart, over the whole bank. Each strap lies over a rail of
its net in every memory, since the turned memories' M4 rails run north to south under M7 on a 0.768-um lattice,
and joins it by a via stack whose M5 and M6 metal is kept to the least width. The straps join the rails of the
rows through stacks from M2 to M7. The macros' stated power (4 mW a payload macro and 2.5 mW a descriptor macro)
is 18.5 mW a bank, 29 mA on VDD. The top is fed from power bumps on a 40 um grid with VDD and VSS alternating.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - read path
     - 6 of 6 cycles, decision in P+4 and ``out_valid`` in P+10
   * - write slots used at line rate
     - 53%
   * - table accesses per slot on one macro, sustained
     - 1.6 of 2 with or without restarts, 1.87 at most, no classifier read refused
   * - descriptor accesses per cell in its bank
     - at most 5 with the walk or the tail fixup, 17% of the macro with even spread over eight banks
   * - playout capacity
     - 48 releases in any 64 ns, missing-number skips included
   * - near queue
     - 25 entries at line rate for a 63-ns horizon, 32 in all
   * - link FIFO, two cell buffers per link
     - 4 of 16 entries at worst
   * - credit counter
     - at most 1 pending of 15
   * - receive window after uncertainty and skew
     - 95 ps setup, 107 ps hold
   * - core clock insertion
     - 380 ps over all levels at SS; 386.6 ps in the trial tree on the first eight-bank floorplan
   * - IR drop
     - 2.0% top, 1.0% bank, 0.5% receiver; macros 18.5 mW a bank
   * - standard cells
     - as synthesized, given by unit under *Size*
