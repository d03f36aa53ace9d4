============================================
Gaggenau-ERS interface specification
============================================

The slice ``ers_slice`` takes cells from four fabric planes on four source-synchronous links, returns one
credit per cell to each plane, and hands every cell to the egress framer as one 512-bit word when the chip
timebase reaches the cell's due time. Its registers are reached through a byte-wide register ring on its own
clock. This document gives everything that can be seen at the ports and registers. The inside of the slice is
described in the *Gaggenau-ERS egress resequencer specification*.

Ports
=====

Core-clock budgets count from the mean clock arrival at the registers, with 20 ps of setup and 8 ps of hold
uncertainty. The receive budgets count from the clock at the pin, on both edges.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 12 54

   * - port
     - dir
     - width
     - clock
     - use
   * - ``rx_clkp``
     - in
     - 1
     -
     - forwarded clock of link p (p = 0 to 3), 1.0 GHz, data on both edges
   * - ``rx_datap``
     - in
     - 32
     - ``rx_clkp``
     - data lanes of link p
   * - ``rx_framep``
     - in
     - 2
     - ``rx_clkp``
     - framing lanes of link p
   * - ``rx_rst_np``
     - in
     - 1
     - none
     - reset of link p, low active, asynchronous
   * - ``cr_return``
     - out
     - 4
     - ``core_clk``
     - one credit per cycle high, bit p to plane p
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.5 GHz
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core reset, low active, asynchronous
   * - ``timebase``
     - in
     - 24
     - ``core_clk``
     - chip timebase in ns
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - one cycle per released cell
   * - ``out_conn``
     - out
     - 10
     - ``core_clk``
     - connection of the released cell
   * - ``out_data``
     - out
     - 512
     - ``core_clk``
     - payload of the released cell
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - ring reset, low active, asynchronous
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring input byte
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring output byte
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - none
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - each chain's own
     - scan chains

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 20 26

   * - interface
     - edge
     - clock
     - external figure
     - inside the slice
   * - ``rx_data*``, ``rx_frame*``
     - west, link 0 north
     - ``rx_clkp``, both edges
     - valid 150 ps before and after each edge at the pin
     - 95 ps setup and 107 ps hold left for the capture flip-flop after uncertainty and ±35 ps lane skew
   * - ``cr_return``
     - west, bit p beside link p
     - ``core_clk``
     - output delay 360 ps
     - 287 ps from clock to pin
   * - ``timebase``
     - north
     - ``core_clk``
     - input delay 330 ps
     - 317 ps from pin to the first register
   * - ``out_*``
     - east
     - ``core_clk``
     - output delay 270 ps
     - 377 ps from clock to pin
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - ``ring_clk``
     - 2.5 ns in and out
     - 2.48 ns
   * - ``core_clk``, ``core_rst_n``
     - north centre
     -
     -
     -
   * - test ports
     - south
     - each chain's clock
     -
     -

Each lane's arrival at its capture flip-flop must lie within ±35 ps of its link clock's arrival, at SS and FF.
The core clock's insertion delay is at most 380 ps with at most 60 ps of skew, matched by the framer and the
fabric-control blocks on either side.

Link receive
============

A beat is one ``rx_clkp`` cycle. The sample of ``rx_datap`` on the rising edge gives beat bits 31:0, and the
sample on the following falling edge gives bits 63:32. The framing lanes are sampled the same way, giving f0r
and f0f from ``rx_framep[0]`` and f1r and f1f from ``rx_framep[1]``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 40

   * - beat
     - f0r
     - f0f
     - f1r
     - f1f
     - meaning
   * - start
     - 1
     - 1
     - 0
     - 0
     - beat 0 of a cell
   * - continuation
     - 0
     - 0
     - 0
     - 0
     - beats 1 to 9 of a cell
   * - idle
     - 0
     - 0
     - 1
     - 1
     - no cell
   * - any other code
     -
     -
     -
     -
     - framing error, treated as idle

A cell is ten consecutive beats, a start beat followed by nine continuation beats, and cells may follow each
other with no idle beat. A start beat always begins a new cell. A start or idle beat before beat 9 truncates the
cell, and a continuation beat outside a cell is ignored. Each of these, and each beat with another code, counts
one ``frame_error`` of the link. A beat that finds the link's FIFO full is dropped with the rest of its cell and
also counts one ``frame_error``. A beat counts at most one ``frame_error``. A truncated cell is discarded and returns no credit.

Beats 0 and 1 carry the header h[127:0], beat 0 as h[127:64] and beat 1 as h[63:0]. Beat 2+k carries payload
bits p[64k+63:64k], for k = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - header bits
     - field
     - use
   * - 127:118
     - conn
     - connection number
   * - 117:102
     - seq
     - sequence number
   * - 101:78
     - timestamp
     - ingress time, ns
   * - 77:16
     - reserved
     - sent as 0, ignored
   * - 15:0
     - crc
     - CRC-16 over h[127:16]

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) over the
112 bits h[127:16], most significant bit first. For example, conn 5, seq 700 and timestamp 1,000 give beat 0 =
0x0140AF0000FA0000 and beat 1 = 0x000000000000A4C8. A cell whose CRC does not match is counted in
``crc_error`` of its link when its header has been checked, and in ``drop_header`` when it is classified, which
returns its credit. A link reset can discard the cell in between, and the header then stays counted in
``crc_error`` alone.

Within one connection the timestamp must increase strictly with the sequence number. A link carries at most
one cell per ten beats, which the framing enforces. An ingress that restarts a connection's numbering must
start it at least one window away from the numbers it used shortly before. Otherwise an old cell still in flight
can fall inside the new window and be released after younger cells.

Output to the framer
====================

Each released cell appears for exactly one cycle with ``out_valid`` = 1, ``out_conn`` = conn and ``out_data`` =
p[511:0]. There is no backpressure. ``out_conn`` and ``out_data`` are meaningful only while ``out_valid`` is 1.
At most one cell is released per two core cycles.

The cells of one connection appear in sequence order, each at most once. A cell is due at timestamp + offset
(mod 2^24). The release decision for a cell is made once the timebase registered at the port has reached its due
time, and ``out_valid`` follows six cycles after the decision. A cell that is already in the near queue and has
no other eligible cell before it appears 7 or 8 core cycles after the cycle in which ``timebase`` first equals its
due time, and never earlier. A cell enters the near queue at most 63 ns before its due time, or 79 ns when a walk has sent it to the due-now
list. Across connections
the cells that are next in their connections and in the near queue are released in order of due time, and the
order of equal due times is free. The order also holds when the timebase stops or steps
forward while release decisions are in flight. A cell that waits for a missing number of its own
connection can be released after younger cells of other connections. A release whose decision comes 2 ns or more after the due time
(T - due >= 2 with the registered timebase T) is counted ``late_release``, releases by the rescue included. The slice releases up to 48 cells in any 64 ns. Cells that are each the only cell of their connection, all on
connections of one table macro (the same two low bits of the connection number), are released at 2 / 2.53 of that
rate, 48 in about 81 ns. Cells that fall due faster are released late, and never lost.

While the near queue is full, cells wait in the wheel and enter it as entries are freed, by wheel order rather than
by due time. Of the cells of different connections that are due within 16 ns of the earliest waiting cell, or are
already due, any can enter first, so such a cell can leave after younger cells. When every cell in the full near
queue waits for a missing number of its connection, the rescue releases the next cell of the connection whose cell
in the queue has the earliest due time. Which of several connections with the same earliest due time is rescued
first is free.

A cell that is missing when a later cell of its connection is due is given up. Its number is counted
``missing``, and a copy arriving after that is dropped as late.

Credit return
=============

Every cell received on link p returns exactly one credit as one cycle with ``cr_return[p]`` = 1. A dropped cell
returns its credit when it is classified and an accepted cell when it is released, in both cases three core
cycles after the event. A released cell's credit leaves five cycles after its release decision and one cycle
before its word on ``out_valid``. ``cr_return[p]`` can be 1 in consecutive cycles. Cells discarded by a reset and
truncated cells return no credit. The sequence that restores the fabric's credit pools after a reset is given in
the specification, section *Restoring credits*.

Timebase
========

``timebase`` counts nanoseconds modulo 2^24. It is registered once at the port. In normal use it is monotonic
and advances by 0 or 1 per core cycle. A jump mis-times releases and can drop cells as early or late, but it
never releases a cell twice or out of sequence order. After a forward jump of D ns a release can be up to about D ns
late. A cell that arrives shortly after the jump and falls due more than about 480 ns after the timebase before
the jump, and no later than the end of the timebase's present 256-ns period, can be released about a turn of the
coarse wheel (8,192 ns) late. The later cells of its connection wait behind it, and when the rescue of a full
near queue releases it earlier, a later cell of the connection for the same slot that arrives within about
8,192 ns of it is dropped as a duplicate. Cells that are in the near queue at a forward jump of D ns
keep their order of due time, and a cell that enters it after the jump can leave ahead of them for up to D ns.
For a release decision within three cycles after a jump, due and ``late_release`` follow the registered timebase
of three cycles before the decision plus the movement that its two low bits show since then (0 to 3), rather
than the timebase of the decision's own cycle.

Register ring
=============

The ring carries packets of 8 bytes, each byte in one ``ring_clk`` cycle with ``ring_in_valid`` = 1. The 8 bytes
of a packet must come in consecutive cycles, and packets may follow each other with no gap. After ``ring_rst_n``
rises, ``ring_in_valid`` must stay 0 for four ``ring_clk`` periods (20 ns). A node takes a packet only after it
has seen ``ring_in_valid`` low since the reset, so a packet started earlier is dropped whole.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - content
   * - 0
     - command: bit 7 write, bit 6 done, bit 5 error, bits 4:0 reserved and sent 0
   * - 1, 2
     - byte address, little endian
   * - 3 to 6
     - data, little endian
   * - 7
     - reserved, sent 0

Registers are 32 bits wide at addresses that are multiples of 4. The ring passes two nodes, each of which
delays every byte by three ``ring_clk`` cycles, so each byte leaves on ``ring_out_valid`` and ``ring_out_data``
six cycles after it enters. The node that holds the address executes the packet and sets done. A read returns the
register's value at the time byte 2 passes the node, in place of the data bytes, and a write or a packet that
comes back with error set leaves the data bytes unchanged. A write takes effect after byte
6 has arrived. A packet that already has done set, or whose address no node holds, passes unchanged, so an
unknown address comes back with done = 0. A write to a counter, a read of ``TBL_CMD`` or ``SNAP``, a read of a
counter while a snapshot is busy, and a table or snapshot command while the previous one of its kind is busy come
back with done and error set and change nothing. A write to ``TBL_CMD`` of a value other than 1 or 2, a write to
``SNAP`` with bit 0 clear, and a command while ``STATUS`` shows the core in reset are done without error and have
no effect. A packet cut by a ring reset leaves the ring as far as it had come, and it has taken effect only when it
was a write whose byte 6 had arrived.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - rw
     - 0, see *Resets*
     - [0] enable, the global accept enable
   * - 0x004
     - ``STATUS``
     - ro, W1C
     - 0
     - [0] table busy, [1] table write refused (sticky, write 1 to clear), [2] core in reset as seen on
       ``ring_clk``, [3] snapshot busy
   * - 0x010
     - ``TBL_ADDR``
     - rw
     - 0
     - [9:0] connection number
   * - 0x014
     - ``TBL_DATA_LO``
     - rw
     - 0
     - table entry bits 31:0
   * - 0x018
     - ``TBL_DATA_HI``
     - rw
     - 0
     - table entry bits 63:32
   * - 0x01C
     - ``TBL_CMD``
     - wo
     -
     - write 1 to read the entry, 2 to write it
   * - 0x0FC
     - ``SNAP``
     - wo
     -
     - write with bit 0 set to take a snapshot of every counter
   * - 0x100 + 4i
     - counter i
     - ro
     - 0
     - value of counter i at the last snapshot, 0 before the first snapshot after a ring reset

The bits of ``CTRL``, ``STATUS`` and ``TBL_ADDR`` outside the fields above read as 0 and are ignored on a write.

Connection table entry
----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - 0
     - enable
     - 1 accepts cells of the connection
   * - 11:1
     - base
     - first slot of the window, a multiple of the window size, below 256 x ``NUM_BANKS`` (2,048 at eight banks).
       At ``NUM_BANKS`` = 4 bit 11 is ignored, so a base of 1,024 or more places the window 1,024 slots lower.
   * - 15:12
     - size
     - log2 of the window size, 0 to 8 (1 to 256 slots). Larger codes are taken as 8.
   * - 31:16
     - expected
     - next sequence number to release
   * - 43:32
     - offset
     - delay offset, 0 to 4,095 ns
   * - 44
     - advance
     - read only. 1 after a restart, while the cell numbered expected was accepted by that restart. Once that
       cell's slot is free again, the next number to release is expected + 1. A write that replaces the entry
       stores 0, and a write that keeps window and offset keeps the bit.
   * - 63:45
     - reserved
     - written 0

The windows of different connections must not overlap, and a base that is not a multiple of its window size is a
configuration error that the table write does not detect. The slot of sequence number s is base + (s mod size),
and the slot's low log2(``NUM_BANKS``) bits select its bank (bits 2:0 at eight banks, bits 1:0 at four). Connections
with windows of fewer than ``NUM_BANKS`` slots must have their bases spread over the banks, since the slot mapping does
not spread them over all banks. The table is not cleared by any
reset.

To read an entry, software writes ``TBL_ADDR``, writes 1 to ``TBL_CMD``, polls ``STATUS`` until busy is 0 and
reads ``TBL_DATA_LO`` and ``TBL_DATA_HI``. To write one it writes ``TBL_ADDR``, ``TBL_DATA_LO`` and
``TBL_DATA_HI``, writes 2 to ``TBL_CMD`` and polls busy. The connection and data of a command are copied when the command
is accepted. After a write the data registers hold the entry as stored, and after a refused write the current
entry. A read returns the current entry, whose expected number and advance bit are the cached ones while the
connection's entry is in the connection cache. The expected number read is one below the next number to release
when the advance bit is 1 and the slot of that number is free.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - table write
     - current entry
     - outcome
   * - same base, size and offset
     - any
     - accepted, only the enable bit is taken
   * - base, size or offset changed
     - disabled, and its window holds no cell
     - accepted, every field written, the advance bit as 0
   * - base, size or offset changed
     - enabled, or its window holds a cell
     - refused, refused set in ``STATUS``, ``table_refused`` counted

A connection is therefore enabled or disabled by a read of its entry and a write of the same entry with the
enable bit changed, and neither moves its expected number, whatever cells are released between the read and the
write. Its window, size, offset and expected number change only after it has been disabled and its cells have
left, and a refused write may be repeated. A new expected number with the same window and offset is set by two
writes, the first with another offset and the enable bit cleared, the second with the entry as wanted.

The table's contents after power-up are undefined, so an entry that was never written can read as enabled, with
any window, and a write that changes it would be refused. A cell is classified with its connection's entry as
stored, so every connection that can receive cells must be written before the global enable is set. Software
configures a connection by reading its entry, writing the same entry back with the enable bit cleared, which is
never refused, then writing the new entry disabled and with the lowest bit of its offset inverted, and last
writing the new entry. Whatever the power-up contents are, the last write changes the offset of a disabled entry
whose window is empty, so it writes every field, and the sequence takes the same ring packets.

Counters
--------

Every counter is 32 bits wide, wraps, and is read at 0x100 + 4i from the snapshot taken by a write of 1 to
``SNAP``, once snapshot busy has ended. The snapshot shows every counter as of one core cycle, and an event is in
it when it happened at least three core cycles before that cycle. A core reset sets the counters to 0 and leaves
the snapshot as it was, or completes a snapshot that it meets, so reads give either the previous snapshot or a
complete new one. After a ring reset the counters read 0 until the next snapshot.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 60

   * - i
     - address
     - name
     - counts
   * - 0 to 3
     - 0x100
     - ``accepted0`` to ``accepted3``
     - cells accepted from plane 0 to 3
   * - 4
     - 0x110
     - ``released``
     - cells released, rescues included
   * - 5
     - 0x114
     - ``drop_header``
     - cells dropped for a header CRC error
   * - 6
     - 0x118
     - ``drop_disabled``
     - cells dropped because the slice or the connection is disabled
   * - 7
     - 0x11C
     - ``drop_early``
     - cells due too far ahead
   * - 8
     - 0x120
     - ``drop_duplicate``
     - cells whose slot is not free
   * - 9
     - 0x124
     - ``drop_beyond``
     - cells beyond the window of a connection that holds cells, or whose due time has passed
   * - 10
     - 0x128
     - ``drop_late``
     - cells behind the expected number
   * - 11
     - 0x12C
     - ``missing``
     - sequence numbers given up
   * - 12
     - 0x130
     - ``restart``
     - restarts of a connection's expected number
   * - 13
     - 0x134
     - ``late_release``
     - releases 2 ns or more after the due time
   * - 14
     - 0x138
     - ``rescue``
     - releases by the rescue of a full near queue
   * - 15
     - 0x13C
     - ``mismatch``
     - descriptors that did not match the decision, word suppressed
   * - 16 to 19
     - 0x140
     - ``link_discard0`` to ``link_discard3``
     - accepted cells of plane 0 to 3 discarded by a link reset before their write
   * - 20 to 23
     - 0x150
     - ``frame_error0`` to ``frame_error3``
     - framing errors of link 0 to 3
   * - 24 to 27
     - 0x160
     - ``crc_error0`` to ``crc_error3``
     - headers of link 0 to 3 that failed the CRC check, also those of cells that a link reset then discards
   * - 28
     - 0x170
     - ``table_refused``
     - refused table writes

The first address of a group is given, and the others follow at steps of 4. Every received cell is counted in
exactly one of ``accepted``, ``drop_header``, ``drop_disabled``, ``drop_early``, ``drop_duplicate``,
``drop_beyond`` and ``drop_late``, or is lost to a reset. Every accepted cell is later counted in exactly one of
``released`` and ``link_discard``, or is lost to a core reset. A suppressed word is counted in both ``released``
and ``mismatch``.

The classification of a cell is given in the specification, section *Connection table and classifier*, and the
restart rules there decide ``restart`` and ``missing``.

Resets
======

Each of the six reset pins may be asserted and released at any time, and inside the slice it is synchronized on
assertion and on release. Every clock must run while a reset is held.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - reset
     - minimum length
     - set by
   * - ``rx_rst_np``
     - 4 ns
     - the core-side synchronizer of the link reset
   * - ``core_rst_n``
     - 20 ns
     - four ``ring_clk`` periods, for the ring side's view of the core
   * - ``ring_rst_n``
     - 20 ns
     - four ``ring_clk`` periods

The derivation and what each reset clears are given in the specification, section *Clocks, modes and resets*.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - seen at the ports
   * - ``rx_rst_np``
     - beats on link p are ignored from at most 2 ns after the pin falls until the first beat given in *First
       beat after a reset* below. Accepted cells of link p not yet written are discarded and counted in
       ``link_discard[p]``. Held cells of plane p are released with their credits. A header CRC error
       is counted when the pin falls 4.4 ns or more after the first edge of the header's beat 1, and never when it
       falls 2.3 ns or less after it.
   * - ``core_rst_n``
     - ``out_valid`` and ``cr_return`` are 0 from the third ``core_clk`` edge after the pin falls until the reset
       ends, and all links ignore their beats until their first beat after the reset. Every buffered cell is
       discarded without a credit. ``STATUS`` shows core in reset, an outstanding table or snapshot request ends,
       and the counters restart from 0.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0 and ``ring_in`` is ignored, and ``ring_in_valid`` must stay 0 for 20 ns after the
       pin rises. Every register except ``CTRL`` returns to its reset value, and counters read 0 until the next
       snapshot. ``CTRL`` keeps its enable, so cells are accepted and released as before. It is cleared only when
       ``core_rst_n`` is low as well for at least one ``ring_clk`` period, as at power-on, and cells are then
       dropped as disabled until ``CTRL`` is written again.

In scan shift the resets are held off and every clock runs at 4.0 ns. Chains 0 to 7 are on ``core_clk``, chain 8
on ``ring_clk``, and link p has chain 9+3p on the rising and chain 10+3p on the falling edge of ``rx_clkp`` and
chain 11+3p on ``core_clk``. Reorder-buffer bank b (0 to 7) has chains 21+2b and 22+2b, both on
``core_clk``.

First beat after a reset
------------------------

Each link leaves its reset through a handshake between its core side and its receive side, which runs from the
AND of ``rx_rst_np`` and ``core_rst_n``. A core reset thus ends for every link as a link reset does, and when
both pins are low the later rise counts. The first beat that link p takes is set by these rising clock edges,
counted from the pin changes of that AND:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - definition
     - time
   * - a
     - first ``core_clk`` edge at which the pin is sampled low
     - up to 0.67 ns after the fall
   * - b
     - first ``rx_clkp`` edge more than 2 core periods after a, at which the receive side samples its reset
       request
     - 1.3 to 3.0 ns after the fall
   * - c
     - first ``core_clk`` edge more than 2 link periods after b, at which the core side samples the receive
       side's report that it is in reset
     - 3.3 to 5.7 ns after the fall
   * - d
     - first ``core_clk`` edge at which the pin is sampled high
     - up to 0.67 ns after the rise
   * - e
     - first ``rx_clkp`` edge more than 3 core periods after the later of c and d
     - see below

The beat whose first half is sampled at edge e is the first that the link takes, so a start beat at e begins a
cell. The beats before it are ignored, that at e - 1 included, so a cell that starts at e - 1 is lost. When
the pin was low for 5.7 ns or more, d is the later edge and e lies more than 2.0 ns and at most 3.7 ns after the
rise. After a shorter pulse c can decide, and e then lies 5.3 to 8.7 ns after the fall. A core reset is always
long enough for d to decide.

These edges hold for a synchronizer that takes a change at the first edge after it, as in RTL simulation. In
silicon a change within a flip-flop's aperture can be taken one edge later at each of the four crossings.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two copies of one cell (same conn and seq), on two links or one
     - Exactly one is accepted and released once. Cells are classified one per slot in strict rotation over
       the links and the register ring, so the later copy finds the slot reserved or held and is dropped as a duplicate, or finds the
       cell released and is dropped as late. Each copy returns one credit on its own plane. Which copy is
       accepted is free.
   * - a copy of a cell that is released in the same cycle
     - The copy is dropped as late and never restarts the connection.
   * - a late copy of an old cell after the ingress restarted the connection's numbering
     - The copy lies beyond the new window or behind it. Its due time has passed, so it cannot restart the
       connection, and it is dropped as beyond the window or as late.
   * - an arrival and a release decision of one connection in the same slot
     - The classifier and the scheduler update in odd cycles, each seeing the other's updates of the same
       cycle, except the window test below. An expected cell reserved before the decision makes a later due cell
       wait. One classified after it has been given up is dropped as late, its number counted ``missing``. Which
       of the two occurs depends on the cycle and is free at ns resolution.
   * - the release of a window's last cell and the classification of a cell beyond or behind that window, the
       release's slot-state update in the classification's query cycle
     - The window still counts as holding a cell, so the cell is dropped as beyond or as late and does not
       restart the connection. The connection's next cell finds the window empty. Since the two requests meet in
       one cycle, which outcome a cell arriving near the release gets is free at ns resolution.
   * - the release of a window's last cell and a ring write to the disabled connection, in the same query cycle
     - The window still counts as holding a cell, so a write that changes base, size or offset is refused. A
       repeated write finds the window empty.
   * - a table write from the ring and a release of one connection
     - A write accepted while the connection holds cells changes only its enable bit, which the release does not
       use, so the release is made either way. Held cells of a disabled connection are still released.
   * - a table write from the ring and an arrival of one connection
     - The arrival is classified with the entry before or after the write, and the order is free. Under the
       rule of *Connection table entry* the write never undoes a restart's expected number. For example, a
       disable that meets a restart is accepted either way, and the cell is either dropped as disabled or
       accepted and later released.
   * - two credits on one plane in one cycle
     - They cannot coincide. Drop credits are issued in odd cycles and release credits in even cycles, and each
       appears on ``cr_return[p]`` three cycles after its event, so credits of one plane come out in the order of
       their events, one per cycle.
   * - a store and a release on one bank
     - They never meet, since stores use even and releases odd cycles.
   * - a second table command, or a snapshot, while busy
     - The packet comes back with error set and the command is ignored. A table command and a snapshot have
       handshakes of their own and may be busy together.
   * - a counter event in the cycle of a snapshot
     - The snapshot holds every counter as of one cycle, and the event is in it or in the next one.
   * - a link reset during a cell
     - The partial cell is discarded without a credit. Every cell of the link that has arrived but has not been
       written when the reset reaches the core is lost. One that still waits for its classification is discarded
       without a credit, and one that is accepted is counted in ``link_discard``. The first cell after the reset is received whole
       from its start beat.
   * - a core reset during a release
     - A cell in the read path is lost without its word or its credit, unless its word or credit leaves in the
       first two cycles. ``out_valid`` and ``cr_return`` are 0 from the third ``core_clk`` edge after
       ``core_rst_n`` falls.
   * - a ring reset during a packet
     - The part of the packet that has passed a node leaves the ring, and the rest is lost. A write takes effect
       only when its byte 6 had reached its node. A packet that starts within 20 ns after the reset is dropped
       whole.
   * - a counter read during a snapshot
     - The read comes back with done and error set. Counters are read after snapshot busy has ended.
   * - a ring reset during a table write
     - The write is made whole, with the address and data of the request, or not at all. Busy and refused
       return to 0, and software reads the entry back to know which.
   * - a core reset during a table or snapshot request
     - Busy returns to 0 once the ring side sees the core in reset. A table write may have been made or not,
       and software reads the entry back to know which. After a snapshot request the counters read either the
       previous snapshot or a complete new one.
