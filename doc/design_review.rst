=============
Design review
=============

The plan of the slice was reviewed against the requirements before design work.
Each finding below was shown with a concrete failing case, and the plan was fixed before the RTL was written. A
second pass over the fixed plan found the cases R1 to R6, and writing the specification found S1 to S6. The
protocol models of the specification, section *Protocol models*, found M1 and M2, the slice testbench found
T1 to T4, the data-path unit testbench found U1, the four-state reset simulation found X1 and the
gate-level runs of the sign-off command found G1. The change of the drain for connections in step (two reads in
flight a bank, *Load on one bank* in the specification) was reviewed in the same way before its RTL, which found
D1 to D6, and its first testbench run found D7. Each row names the testbench runs (``test=NAME``), run records or layout checks that cover it, and it is
open until every one of them passes. The protocol models check the rules of O1, O2, S1, M1 and M2 as well.

The status is that of the release run of release 1.1 (``15fccda``, ``make signoff``), in which every testbench
run passes at both levels, on the RTL and on the synthesized and routed netlists from three random starts and
from all ones, and each planted fault fails the run that its entry names (section *Planted faults*). At the RTL freeze (``068ab65``)
``test=macro``, ``test=reconfig``, ``test=reset_core`` and ``test=reset_all`` failed, and after the drain
change ``test=reset_core`` released two cells up to 1.7 ns past their windows. Their fixes are given in rows
D1 to D7, L3 and L4. With the traffic started at later epochs (``+epoch_us``), ``test=burst`` failed at 17 of 36
epochs and ``test=overrun`` at 11 of 52 on the RTL of release 1.0. Rows T3 and T4 give the causes and the fixes
after that release, with which both pass at every epoch swept.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - run
     - errors
     - failure
   * - ``test=macro``
     - 1,155
     - late releases: the 36 connections run in step, so number k of every window lies in bank k mod 4 and
       the cells due at one time come from one bank's drainer, about 0.28 cells/ns against the 0.4 offered;
       the table macro is busy in only about 24% of the cycles

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 28 14 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - O1
     - Copies of conn 5, seq 700 arrive on links 0 and 1 about 1 ns apart. The slot was marked only at the write,
       8 ns later, so both copies were written to one slot, the slot was linked to itself and plane 1 lost a
       credit. The reverse race counted an accepted cell missing while its write was in flight.
     - high
     - Slot states free, reserved, held and done. A slot is reserved at classification, only a free slot is
       allocated, only a held slot is released, and a reserved slot makes playout wait.
     - ``test=duplicates``
     - covered
   * - O2, L1
     - With an offset of 2,000 ns a cell with 18 ns of slack was linked into a bin already walked and waited a
       whole turn. A cell released ahead of its own wheel entry freed a slot still on a list, which was reused,
       so lists joined or looped and the walk livelocked.
     - high
     - A cell whose bin has been walked goes straight to the fine wheel or the due-now list. Releases take the
       oldest due time first. The rescue leaves its slot done until the slot's own entry retires it, and a cell
       for a done slot is dropped.
     - ``test=late``
     - covered
   * - O3, B2
     - 64 connections 0, 4, ..., 252 released back to back needed a read and a write on table macro 0 in every
       slot plus 0.53 arrival reads, 2.53 accesses against 2 cycles. With the cache in, 36 connections in step
       put every fine bin in one bank, whose drainer took 0.3 cells/ns against 0.4.
     - medium
     - A 32-entry connection cache, filled when a connection's first cell enters the near queue and written back
       when its last leaves, read by the classifier first. Sustained use is 1.6 of 2 cycles. A burst of
       single-cell connections on one macro is still released at 79% of the slot rate and counted late. The
       drainer keeps two reads in flight on different lists (rows D1 to D7).
     - ``test=macro``
     - covered
   * - O4
     - Conn 12 with a window of 16 received 20 cells as latency fell. Cells 16 and later were dropped, the
       window drained, and every later cell was dropped until the sequence wrapped, about 3.3 ms.
     - high
     - A cell beyond the window of a connection whose window holds no cell restarts the expected number at its
       own, and the gap is counted missing. Windows are aligned to their size.
     - ``test=overrun``
     - covered
   * - O5, L2, B3
     - 64 cells due at once need 84 ns, since 64 ns hold 48 decisions. A list walked at 0.5 cells/ns needed a
       lead the plan did not give. A wheel span of 4,096 ns equal to the largest offset aliased any timestamp
       lead into the next turn.
     - medium
     - Capacity stated as 48 releases in any 64 ns, with late releases counted. Coarse wheel of 32 bins of
       256 ns (8,192 ns) and fine wheel with one list per bank. Cells due more than 8,191 ns ahead, or 32
       coarse bins ahead, are dropped.
     - ``test=workload``, ``test=burst``, ``test=span``
     - covered
   * - L3
     - A core reset alone zeroed the FIFO read pointer with the write pointer at k, so the core read k stale
       beats. A link reset alone made the Gray write pointer jump by two bits. Cells discarded by a reset never
       returned their credits.
     - medium
     - A link FIFO is reset as a whole when either domain is reset, with its assembly buffer. Discarded cells
       return no credit, the specification gives the sequence that restores the credit pools, and accepted cells
       lost are counted per plane. The reference model lets cells enter the near queue up to 63 ns before their
       due time, writes a connection back to the table only when none of its cells enters the near queue within
       four cycles of the decision that freed its last entry, keeps the steps of a gap two slots apart whichever
       entry of the connection takes them, and picks in-order entries first, as the slice does. It tries the
       enable written after a reset at eight times of its range, so its windows after a reset include the
       table's older expected numbers and the skips over them (``8ecd045``, ``9f72093``, ``938b960``,
       ``c25f022``, ``541c987``).
     - ``test=reset_link``, ``test=reset_core``, ``test=reset_all``, each from a random start state
     - covered
   * - L4
     - A window resized from 8 to 16 stranded cell 13 in base+5 and later dropped cell 21 as a duplicate. A new
       connection given a disabled one's base released the old payload under the new number. A ring reset during
       a synchronized table write changed its address and data under the core.
     - medium
     - A window or base changes only while the connection is disabled and holds no cell. A write to a live
       connection takes only its enable bit, and one that changes its base, size or offset is refused and
       flagged. The release compares the descriptor with the decision. The core latches a table request and
       drops it on a ring reset. A ring reset alone keeps the global enable, which is cleared only together with
       a core reset, so it drops no cell and delays no release (RTL ``253c45f``).
     - ``test=reconfig``, ring unit testbench
     - covered
   * - L5
     - The top's cell ceiling of 150,000 against an estimate of 75,000 lets the size check pass at 225,000.
     - low
     - None to the limits. The ceiling is twice each level's estimate because synthesis settings alone move the
       count by half. The synthesis report tracks the count per level and unit against the estimate.
       ``NUM_BANKS`` is 4, set from the synthesis counts of 137,927 cells at eight banks and 93,742 at four.
     - run records *First placement of the slice* and *Placement of the slice at RTL a7a7015*
     - covered
   * - B1
     - From the north-edge centre the farthest sinks are 470 um away. An ideal RVT tree for about 22,000
       flip-flops and 44 SRAM clock pins gives 429 ps at SS and clock gates add 39 to 106 ps, against 380 ps.
     - medium-high
     - LVT clock buffers, the trunk on M6 and M7 at double width and spacing, clock gates above the leaf
       buffers, and a stage budget of 60, 150, 100 and 70 ps checked at the first clock tree. On the four-bank
       outline of 380.16 x 237.60 um with 24 macros the farthest sink is 428 um from the pin and the estimate
       is 276 ps.
     - insertion and skew script on the first routed layout, SS and FF: 368.6 ps and 54.4 ps at SS over
       every core-clock register and memory pin of both levels (run record *First clock trees, routing and GDS*)
     - covered
   * - B4
     - Choosing the oldest of 64 due times by pairwise compares takes six compare-and-select levels, about
       2.3 ns at SS, against about 1.1 ns per slot. Pipelining the pick lets consecutive slots take the same
       entry.
     - medium
     - Near queue of 32 entries (24 for a 32-ns horizon plus 8 waiting) with a 32 by 32 age matrix set at
       insertion, so the pick is a few gate levels.
     - placed timing of the scheduler at SS, ``test=burst``
     - covered
   * - B5
     - A receiver flush with the west edge leaves the 144 port buffers to the gaps between receivers. Detours of
       up to 60 um and loads of 3 to 14 fF spread the lanes by 35 to 40 ps, the whole ±35 ps window.
     - low-medium
     - Each receiver sits 5 um inside the edge, and its port buffers are placed by script in a column in front
       of its pins with equal wires.
     - per-lane skew table, 136 lanes, SS and FF
     - covered
   * - R1
     - With 16 fine bins indexed by due[7:4], a cell relinked into the next coarse bin's k-th fine bin joins the
       current coarse bin's k-th list, which may already have been drained, and waits 256 ns.
     - high
     - 32 fine bins indexed by due bits 8 to 4, a span of 512 ns, so the current and next coarse bins never
       share a fine bin.
     - ``test=late``
     - covered
   * - R2
     - An accepted cell whose link is reset before its write left its slot reserved for ever. The window never
       emptied and the connection's later cells waited behind a slot that no write would fill.
     - high
     - The abandoned cell returns its slot to free, is counted in ``link_discard`` of its plane and returns no
       credit.
     - ``test=reset_link``
     - covered
   * - R3
     - With the bank taken from the high slot bits, a window lay in one bank. The skip examined one slot per
       decision and one bank's descriptor port carried a connection's whole traffic.
     - medium
     - The bank is the low slot bits, so a window spreads over the banks and a skip examines up to
       ``NUM_BANKS`` slots (four) in one decision, one per bank. Windows of fewer than four slots have their
       bases spread over the banks by software.
     - ``test=duplicates``, ``test=macro``
     - covered
   * - R4
     - A reset asserted asynchronously into synchronous-reset logic reached flip-flops in different cycles, and
       the two sides of a link FIFO left reset with stale pointers in their synchronizers.
     - medium
     - Every reset is synchronized on assertion and on release in each domain that receives it, and its minimum
       length is four periods of the slowest receiving clock.
     - ``test=reset_link``, ``test=reset_core``, ``test=reset_all``
     - covered
   * - R5
     - A delay offset or expected number changed while the connection held cells broke the rule that a
       connection's oldest due time is its lowest sequence number, so cells left out of order or waited for
       ever.
     - high
     - A write to a connection that is enabled or holds a cell is accepted only with the stored base, size and
       offset, and then only its enable bit is taken. The stored expected number is kept whatever the write
       carries. Other writes are refused.
     - ``test=reconfig``
     - covered
   * - R6
     - After a loss of 2^15 or more cells every new cell looks behind the expected number and is dropped as
       late, up to 32,768 cells.
     - high
     - A cell behind the expected number restarts a connection whose window holds no cell when its due time is
       still ahead.
     - ``test=overrun``
     - covered
   * - S1, M1
     - With the restart condition due - T >= 0, a copy of a cell arriving in the nanosecond in which the
       original was released (due = T) restarted the drained connection and was released a second time. In the
       pipeline model the copies of seq 0 (due 0) come on links 0 and 1, the first is released in cycle 9 and
       the second is classified in cycle 10, behind by one on an empty window with due - T = 0.
     - high
     - A restart behind the window requires due - T > 0. A released cell had T >= due, so none of its copies can
       restart.
     - ``test=duplicates``
     - covered
   * - S2
     - A ring write that disables a connection held in the connection cache reached only the table. The
       classifier kept accepting from the cached copy, and the later write-back restored the enable bit.
     - high
     - A ring write to a cached connection updates the cache entry as well as the table, and the refusal test
       compares with the cached copy.
     - ``test=reconfig``
     - covered
   * - S3
     - With bins chosen from the timebase, a coarse walk of bin c that runs past the end of period c finds a
       newly accepted cell due 31 bins ahead, which the insert rule links into bin c again, so the walk does not
       end.
     - medium
     - The wheel runs on a fine and a coarse pointer that advance only over empty bins. Inserts are placed
       relative to the pointers and never into a bin under a pointer, and a cell beyond the span is parked in
       the bin walked last.
     - ``test=burst``
     - covered
   * - S4
     - A single assembly buffer held three slots or more after the classifier takes its cell lets a link FIFO's
       backlog grow without limit at line rate, since the core pops only 0.5 beats per ns faster than they
       arrive. The classifier's pipeline alone takes 8 cycles and the buffer is free 11 cycles after the take,
       so at line rate the FIFO overflows and cells are lost as framing errors.
     - high
     - A second cell buffer in each link's assembly stage, so the next cell is collected while one is
       classified and written, which keeps the worst backlog at 4 of 16 entries.
     - ``test=workload``
     - covered
   * - S5
     - At the largest offset the guaranteed timestamp lead is 3,841 ns, not 4,000 ns, because a due time 32
       coarse bins ahead is dropped, and a lead of 4,000 ns is accepted only while T[7:0] < 97.
     - low
     - None. The accepted lead is stated exactly in the specification.
     - ``test=span``
     - covered
   * - S6
     - A full near queue stops a drainer, so the fine pointer stays behind while the coarse pointer moves on
       over empty coarse bins. A cell then accepted with a due time before the coarse pointer's next bin and
       more than 30 fine bins past the fine pointer is parked for a whole turn and released about 8 us late.
     - low
     - None yet. It happens only beyond the playout capacity. Holding the coarse pointer within one coarse bin
       of the fine pointer would remove it.
     - ``test=burst``
     - covered
   * - M2
     - Copies of seq 0 (due 0) came on links 0 and 1, and the ingress then restarted its numbering at 0x8001.
       One copy was released, 0x8001 restarted the window behind and was released, and the late second copy of
       seq 0 then lay beyond the window of the empty connection. A restart beyond the window had no due-time
       test, so it restarted the connection again and seq 0 was released twice.
     - high
     - A restart beyond the window requires due - T > 0 as well, and a cell beyond an empty window that fails
       it is dropped as beyond the window. A connection whose cells always arrive after their due time can then
       no longer restart.
     - pipeline model with the wheel and reset, ``test=duplicates`` (the trace on conn 100)
     - covered
   * - T1
     - Cells stored straight into a fine bin or a due-now list were pushed at the list head, so the drainer
       took each list newest first. At line rate the near queue filled with entries that waited for the older
       numbers of their connections still in the list, and the workload burst took 7.651 core cycles per cell.
     - high
     - A store to a fine bin or a due-now list that holds cells is appended at its tail, and a fixup per bank
       sets the old tail's link through the descriptor port, so the lists drain in store order.
     - ``test=burst``, ``test=workload``
     - covered
   * - T2
     - On the one-table-macro run an entry that the near queue's acquire took in a cycle could be chosen in the
       same cycle as the victim of another connection's cache miss, since its reference count still read 0. The
       cell was inserted with the index of an entry refilled for the other connection, its decision read that
       connection's expected number and window, freed it as stale, and it left 1.7 us late by a rescue while the
       rest of its connection waited.
     - high
     - An entry taken by the acquire in a cycle is no victim in that cycle (RTL ``9ce21fa``).
     - data-path unit testbench (take and allocation in one cycle), ``test=macro``
     - covered
   * - T3
     - ``test=burst`` at ``+epoch_us=30`` to ``65`` on the release RTL passed at 19 of 36 epochs. The rescue
       woke, in its query cycle, the entries of the connection decided last before it. They were not in order,
       so each was picked and waited again, three slots after the rescue were lost, and the expected cell
       refilled last left up to 5.7 ns past its window, with seven more cells late behind it at three epochs.
     - medium
     - The wake is taken in the rescue's decision cycle only, and an assertion checks that it comes there and
       matches the rescued connection (RTL ``a6abd48``, 4 cells more in a synthesis of the release step alone).
     - ``test=burst``, which keeps the phases of an epoch at 44 us, and with ``+epoch_us=30`` to ``65`` (36 of
       36 pass), run record *Rescue wake in test=burst at other epochs*, and its section of two rescues in a row
       beside the waiting entries of the connection in cache entry 0
     - covered
   * - T4
     - ``test=overrun`` at ``+epoch_us=79`` to ``130`` on the release RTL passed at 41 of 52 epochs. In the walked
       in-step phase a bank's walk write, waiting in the single request register for a link that no store had
       changed, held the port off the drainer in the free cycles between bursts of stores. The drainer fell to
       about 0.3 cells/ns, its lead to 2 ns, and one to five cells left up to 11.5 ns after their due times.
     - medium
     - A walk write is not requested for the two cycles after a store insert in its bank, so the drainer takes
       the free cycles while it waits (RTL ``66f4b52``, 13 cells fewer in a synthesis of the wheel bank alone).
     - ``test=overrun``, which keeps the phases of an epoch at 87 us, and with ``+epoch_us=79`` to ``130``
       (52 of 52 pass, before its walked phase went from 39 to 36 connections), run record *Walk writes that
       held the drainer off a bank's port*
     - covered
   * - U1
     - After serving link 3 the classifier's round robin added its pointer and the search offset in three bits,
       so the sum wrapped past link 3 and a waiting cell of link 3 was not served until another requester was.
       While no other requester had an operation, link 3 was not served at all and its FIFO filled.
     - high
     - The sum is taken in four bits before the wrap, so the search visits the four links and the ring in
       strict rotation (RTL ``ecadb60``).
     - data-path unit testbench (link 3 served twice in a row), every slice testbench run
     - covered
   * - X1
     - The four-state reset simulation of the routed receiver left ``beat_valid``, ``link_reset`` and both event
       outputs unknown after reset. A core reset cleared the link reset handshake's state except in RELEASE, so
       the reset itself depended on the unknown state, and the receive side's activity fed back into it.
     - medium
     - A core reset takes the handshake to REQUEST from every state, and REQUEST waits until the receive side
       reports its reset (RTL ``e0b1c05``).
     - four-state reset simulation of the routed receiver (not run with the fault); the RTL's four-state run
       and ``test=reset_link`` pass with it
     - covered
   * - G1
     - From random start states the connection table's power-up entries, many of them enabled, had the
       testbench's configuration writes refused, and each refusal added about 1 us of ring work, so the epoch
       moved in steps of 1 us (10 to 33 us over 12 starts). At most epochs ``test=burst`` failed. A pick taken
       while an older entry was excluded as due at its decision was released first when the timebase stepped,
       and the rescue among five connections of equal earliest due time, and the refill after it, followed the
       links' arrival and the drainers' order, which the reference windows allowed in one order only.
     - medium
     - The testbench configures a connection by a read, a disabling write and a write, whatever the table holds,
       as the interface specification now prescribes. A decision is dropped when one of the two entries excluded
       at its pick is older and stays offered after its own decision (RTL ``b9fbcc1``, 190 cells more in a
       synthesis of the release step alone). The order of due times holds across a stopped or stepping timebase,
       while the rescue's choice among equal due times and the refill order of a full near queue within 16 ns
       are free, and the reference model's variants take each choice.
     - ``test=burst`` on RTL from the default state, random starts 1 to 12 and all ones, and with
       ``+epoch_us=30`` to ``65`` (36 of 36 pass since T3); gate-level runs of ``test=burst``; the close pairs
       of ``test=span`` on a jittered timebase fail without the dropped decision
     - covered
   * - D1
     - 80 connections in step with a store lead under 48 ns put 0.4 cells/ns into one bank's due-now list, which
       is drained one read at a time at 0.3 cells/ns, while bin F waited for both due-now lists to empty and held
       the fine pointer for about 270 ns.
     - medium
     - Bin F is drained beside the due-now list. The due-now path stays at 0.3 cells/ns a bank, so connections
       in step need a delay offset at least 64 ns longer than their fabric delay, a configuration rule.
     - ``test=macro``, the in-step phases of the directed run
     - covered
   * - D2
     - A walk that chose bin F+2 relinked to the due-now list a cell due 79 ns ahead, beyond the 6-bit lead
       count, which then read 3 at a real lead of 19 ns and took about 12 picks that found it not yet due.
     - medium
     - Lead counts of 7 bits; the specification gives 79 ns for such a cell.
     - none committed; ``test=macro`` and ``test=burst`` pass with 6-bit counts
     - not covered
   * - D3
     - A near-queue limit of 24 cells for reads of bin F+1 ignored the 10 cells that staging, hold registers and
       reads in flight can add, so bin F's cells could find the queue full of later ones.
     - medium
     - The limit is 16 cells. The cells that the count does not yet show are bounded by the bin, as the
       specification's section *Walks* derives.
     - ``test=macro``, the in-step phases of the directed run
     - covered
   * - D4
     - At the worst in-step load with tail appends, fixups ranked above drain reads took 0.4 to 0.6 of the 0.7
       port cycles per ns that stores and playouts leave, and drains got 0.1 to 0.3 cells/ns.
     - medium
     - Drain reads rank above fixups; a fixup that finds no cycle stays queued and later stores are pushed at
       the head. The port table counts the cycles that stores and playouts take.
     - none committed; the in-step phases of ``test=overrun`` pass with fixups ranked first
     - not covered
   * - D5
     - The walk bounds did not follow: 39 cells took exactly the 13 fine periods of lead and left none for the
       drain and decision, stores go to the coarse wheel from an offset of about 240 ns rather than 480, and
       a bank's walk can meet its drain of the bin before.
     - medium
     - The specification gives 36 cells of one bank in one coarse bin, offsets above about 240 ns, and the late
       release of the last cells of a longer walk, 5.3 ns a cell.
     - the walked in-step phase of the directed run
     - covered
   * - D6
     - Stale figures (fine reach, due-now condition, hold register count) and no definition of a read in
       flight; a request refused by a store after a pointer move could have stood beside a second request for
       the same list.
     - low
     - Figures corrected. A read is in flight from grant to pop, and the single request register is chosen anew
       every cycle until granted, so no second request for a list can stand beside it.
     - ``test=macro``
     - covered
   * - D7
     - With the drain at 0.6 cells/ns a bank, ``test=macro`` lost 11 cells to full link FIFOs (frame errors on
       three links): cache fills at the drain's rate ranked above the classifier's table reads and held them
       off table macro 0.
     - high
     - The classifier's table read ranks above a cache fill, since a waiting fill only delays a cell still
       well ahead of its due time.
     - ``test=macro``
     - covered

Eight-bank derivative
---------------------

The derivative at eight banks hardens the logic that scales with the banks as a third level, ``ers_bank``
(specification, sections *Bank level*, *Floorplan* and *Clock tree*). Its plan was reviewed before its RTL. The
first pass found E1 to E5, and the plan was fixed as the table says. A second pass, by a reviewer given only the
requirements and the plan with the bank's ports, found E6 to E13, and the Murphi wheel model found E14. Each row is
open until the runs that it names pass at eight banks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - Release 1.1 decides in P+4 and raises ``out_valid`` in P+10, so it already uses the six cycles that the
       specification allows for decision, release command, bank address, SRAM read, capture, group register and
       output register. A spine register for the far banks gave ``out_valid`` in P+11.
     - high
     - No added stage. A bank that is not read drives zeros from its capture flip-flops, and an AND-OR chain
       along the spine merges the read data into the group register at the east end. The far path, about 470 um
       and four merge gates from the westmost bank, must fit one cycle at SS.
     - the testbench's latency check from decision to ``out_valid``; setup at SS on the path from the westmost
       bank's capture flip-flops, placed and routed
     - open
   * - E2
     - Two rows of 97 x 127 um banks left a 52-um spine with about 1,900 east-west tracks on M4 and M6. With a
       multiplexer at the east end, the cut west of the last bank column carried six banks' read data (3,234
       wires), the write bus (586) and the shared slot-state and wheel inputs (about 356, of which the 256 window
       row bits), 4,176 wires or 220% of the tracks.
     - high
     - One merged 539-bit read bus at every cut (E1), the window sent as base and size, and the bank shape,
       the spine's width and the layers that a bank leaves free over its macros chosen from a count of wires
       against tracks at every cut before the RTL freeze.
     - the track count in the specification, section *Floorplan*; global route of the top at its first
       placement without overflow
     - open
   * - E3
     - The fine pointer moves at most every other cycle on the banks' busy condition. With that condition
       registered at the bank's output and again in the top, a move at t+2 was judged on bin 100's state at t
       while the pointer already stood at 101. In a burst of 32 cells due in each of two 16-ns periods, bin 101
       still held about 30 cells when the pointer moved on, and they left about 496 ns late. A forward timebase
       step skipped bins the same way.
     - high
     - The top sends the next pointer value straight into bank registers, and the bank registers its busy and
       block conditions for that value, so the loop stays two cycles on current conditions.
     - ``test=burst``: its two-bin section (64 cells of bank 5 due in two fine bins) and its timebase-step
       sections, every release within the reference model's window, which follows one bank's drain rate and the
       bin F+1 rule (run record *Testbench bounds of the rescue, the refill, the CRC count, the window size code
       and the release windows*, section *Two fine bins of one bank*); the Murphi wheel model with the registered
       conditions (``make model``, ``ers_wheel``)
     - covered
   * - E4
     - Release 1.1's tree measured 365.0 ps at SS on a longest route of 428 um, about 0.62 ps/um beyond 100 ps
       of gates and leaves, against the 0.41 ps/um of the first plan. The derivative's longest route from the
       north-edge pin to a bank's far corner is 500 to 570 um, which gives 410 to 455 ps. A bank's 110-ps stage
       for about 3,000 sinks is below what the receiver's tree took for 135 sinks (94.6 ps).
     - medium
     - Budgets from the measured rate, SLVT buffers on the trunk and spine distribution, each bank's clock pin at
       the middle of its spine-facing edge with its clock gates at its root, both rows' macros facing the spine,
       and a trial tree with the placed banks on the first floorplan before the RTL freeze. The floorplan or the
       bank shape changes until the trial meets 380 ps.
     - the project's insertion and skew check over all three levels at SS and FF, at the trial tree and at every
       routed layout
     - open
   * - E5
     - The release step registers its slot-state answers at the end of P+3 and feeds them to the decision and
       the pick exclusion in P+4, the slice's worst path (14.9 ps of setup slack at SS in release 1.1). With
       that register in the bank, its output buffer, 105 to 197 um of spine (43 to 81 ps) and an eight-way
       select cost about 55 to 95 ps at SS. A second register in the spine moved the decision to P+5 and broke
       the even-odd slot.
     - medium
     - The release step answers its queries from a copy of the slot states in the spine, which every top-side
       update keeps exact, about 1,500 cells a bank. The testbench asserts that the copy equals each bank's
       array.
     - the copy-equality assertion in every testbench run; setup at SS on the decision path at placement
     - open
   * - E6
     - The bank's macros are turned a quarter turn so that their pin edge faces the spine. Their signal pins are
       0.024-um M4 squares on a 0.288-um pitch, and turned, M4 runs across them. One macro with 19 pins turned R90
       or R270 gave no access point (DRT-0073) at 13 of 14 x offsets tried, and 38 spacing violations at the
       fourteenth, while R0, R180, MX and MY routed clean. The macro's M4 supply stripes then run parallel to the
       bank's M5 straps and cannot join them.
     - high
     - The bank's macros stand at the offset and orientation at which the router reaches every pin, and the grid
       joins their supply stripes on M5 crossings of the turned stripes; otherwise the macros stand upright in
       back-to-back pairs facing a logic channel to the spine edge.
     - detailed route of ``ers_bank`` with every pin reached and no violation; the sign-off command's DRC and LVS at
       ``ers_bank`` (both pass on the layout of ``f378bd5``, whose memories stand turned, orientation E, on the
       routing lattice and with run-time views whose obstruction and rails stand back from the pins)
     - covered
   * - E7
     - The port table said that the store insert in the top chooses the list. Had the kind and period ridden the
       write bus from the crossbar's register, loaded at the end of pick cycle 9, the list would be chosen against
       F of cycle 9 while F may move at the end of cycle 9; a cell due in F0+2 appended to a non-empty bin then
       races the drainer's read of that bin and ends on no list.
     - high
     - None needed in the RTL: the insert rule chooses the kind in the insert cycle S from the pointers of S, no
       pointer moves at the end of S, and the bank registers the kind in S and links the cell in S+1, when a
       drain of the bin cannot be in flight and the queued fixup keeps the drainer off it. A directed bench of the
       scheduler and one bank with 128 appends in the cycle of a move of F lost and repeated no cell. The
       specification's *Insert rule* now says where the kind is chosen and registered.
     - the Murphi wheel model (stores landing a cycle after their insert)
     - not in the RTL
   * - E8
     - A release that frees the queried slot, or the last cell of the queried window, in the cycle of the
       classifier's query: the own-slot test forwards it, but a bank's window answer is one OR bit from registers,
       so a cell beyond a window that the release has just emptied is dropped as beyond the window where a restart
       would follow.
     - medium
     - The own-slot test takes the release of the query's cycle (``su_hit``), the window-empty test does not, as
       at release 1.1. The specification promised both. It now states the order as built: a window whose last
       cell is released in classifier cycle 5 still counts as holding a cell, and the connection's next cell
       finds it empty. The reference model is to follow it.
     - ``test=burst``, a section of which releases the only cell of conn 31's window in the cycle of the query
       for seq 43, beyond the window: seq 43 is dropped as beyond and seq 44 restarts the connection. The run
       fails with cases from a model that forwards the release (the run record named under E3, section *Window
       test and release update*)
     - covered
   * - E9
     - ``read_busy`` keeps the bank's descriptor request off the playout read's port cycle. If it comes from the
       P+4 decision, the slice's worst path (14.9 ps of setup slack at release 1.1) gains 105 to 197 um of spine
       and a pin buffer, about -40 to -80 ps at SS.
     - medium
     - None needed: ``read_busy`` is a register of the release step, loaded at the end of the P+4 decision, and
       goes straight to the bank pin in the read cycle, as at release 1.1. Its path in the read cycle, through
       the spine into the bank's port arbitration, has an input budget in the bank's constraints.
     - setup at SS on the decision path and on ``read_busy`` into the bank, at placement
     - not in the RTL
   * - E10
     - The clock estimate applied the SLVT gain to the bank's 147 um and to its gates and leaves, which stay LVT:
       100 + 0.54 x 425 + 0.62 x 147 = 421 ps, 41 ps over. With the channel between columns 1 and 2 the top's
       west-edge registers come at 396 to 409 ps.
     - medium
     - SLVT clock buffers at all three levels within the 28% share, the bank's clock route held within about 80
       to 110 um of its clock pin, and each stage re-budgeted; the trial tree decides.
     - the trial tree, reported per level at SS and FF; the insertion and skew check at every routed layout
     - open
   * - E11
     - The spine's track count left out the top's own wires from the west end to the middle: cache lookup,
       fill and write-back, the ring's table access, counter increments and credits, about 350 to 475 wires at
       the cut between columns 0 and 1, which take it to 89 to 96% of the usable tracks.
     - medium
     - The count includes them, the cache and the ring's table port stand beside the classifier, and the spine
       is sized for at most 80% at every cut.
     - global-route overflow of the top at its first placement; the track table in the specification
     - open
   * - E12
     - The IR estimate used the die's mean power density. The spine holds about 70,000 of the top's cells in 16%
       of the core, 1.3 to 1.5 times the mean density of release 1.1's logic regions, which scales its 1.60%
       to 2.1 to 2.35% against the top's 2.0%.
     - low
     - Static IR of the placed top with each instance's workload power, and a denser M8 and M9 mesh over the
       spine if it is needed.
     - the sign-off command's IR check at the top and at each bank
     - open
   * - E13
     - The specification's *Bank ports* still described the descriptor request, grant and response ports of
       release 1.1 and an assertion on a grant that the bank's ports no longer carry.
     - low
     - The section describes the bank's internal arbitration, and the grant assertion stays inside the bank.
     - the assertion ``grant_matches`` inside the bank's wheel engine, in every testbench run; *Bank ports* rewritten
     - covered
   * - E14
     - The Murphi wheel model: a store into bin C is allowed in the cycle after C moves, while its walk is not
       yet enabled. The cell reaches its list at the end of the next cycle, the cycle in which the bank's busy
       register is written with the bin still empty, and C waits only in the insert cycle and the one after it,
       so it moves past the cell, which waits about 8,192 ns for C to come round. It needs a forward timebase step
       of more than about 224 ns, or such a backlog. Release 1.1 has the same timing.
     - medium
     - The bank's coarse busy register also counts a store that reaches the bin in that cycle.
     - the Murphi wheel model (``make model``); the scheduler unit testbench's ``+test=step`` (a 1,200-ns step and a
       store that lands in bin C in the cycle the register is written: 651 ns late with the fix, 7,845 ns late
       with it reverted)
     - covered

Restarts without a write-back
-----------------------------

Restarts at line rate on one table macro, over more connections than the connection cache holds, needed more
accesses than the macro has. The change that gives a restart the entry's advance bit (specification, sections
*Connection table and classifier* and *Table accesses*) was reviewed as the plan was, from the requirements, the plan and the
change alone, by working cases through it. Rows A2 to A5 are the review's findings, and A6 and A7 the Murphi
pipeline model's with the bit.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 28 14 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - 200 connections of one table macro, a window of 4 slots each, cell i of every link for connection i mod
       200, every cell a restart due 120 to 140 ns after it arrives. Each cell cost the macro a classifier read,
       the restart's write, a fill and a write-back, 2.13 accesses per slot, since 32 cache entries cannot keep
       200 connections across their 500-ns gaps. About 1,400 of 1,600 cells were decided 2 ns or more late, the
       latest 141 ns.
     - high
     - The restart sets the entry's advance bit, which means the number after the expected one once the
       restart's slot is free, so the release of its cell leaves the cache entry clean. A restart costs three
       accesses, and the worst mix 1.87 per slot.
     - ``test=macro``, restarts on 200 connections of one macro, and restarts in turn with the cells that clear
       their bit on connections of one macro with windows of 1 and 4 slots
     - covered
   * - A2
     - A link or core reset discards the restart's cell while it waits, and a copy of it arrives later with
       delta > 0. With the bit read as "the cell has left", the copy is dropped as late or restarts the
       connection, where it was accepted before.
     - medium
     - A cell with s equal to the entry's number and delta > 0 keeps that number, since a released cell was
       due. Left as a stated difference: after such a reset the number is not counted missing, and a copy with
       delta <= 0 is dropped as late.
     - ``test=reset_link``, 24 link resets 1 to 24 ns after a restart's cell, each with a copy not yet due, and
       12 with a copy past due; ``test=reset_core``, three restart cells discarded by a core reset
     - covered
   * - A3
     - Ring writes and the bit. A write that keeps window and offset but takes the bit from the request or from
       the table, while the expected number comes from the cache, pairs them wrongly and loses a cell. A write
       that replaces the entry with the bit set drops the next cell as late.
     - high
     - A write that keeps window and offset takes the number and the bit as one pair from the classifier's view,
       and a write that replaces the entry stores the bit as 0. The bit is read only at the interface.
     - ``test=reconfig``, keeping writes of marked entries with the cell held, gone and uncached, and cached, and
       a replacing write with bit 44 set
     - covered
   * - A4
     - A ring read of a cached dirty connection shows the table's number if it reads the table's entry.
     - low
     - A read returns the pair that a keeping write would store, the cached one while the connection is cached.
     - ``test=reconfig``, reads of those entries, the cached one showing the cached number
     - covered
   * - A5
     - A skip by exactly one that leaves an entry clean without the bit set lets a lost number come back out
       of order after the entry is reallocated.
     - low
     - Only an entry with the bit set stays clean after a step of one.
     - none: the proposal's wording only, and the RTL takes the bit as the condition
     - fixed in the specification
   * - A6
     - The Murphi pipeline model: seq 0 restarts the connection and is released with seq 1, the cache holds 2
       dirty, and seq 2 is accepted into slot 0 while the write-back waits. The write that clears the bit was
       made only for a clean copy, so the table marked 0 while another cell held slot 0 until the write-back.
     - low
     - The classifier reads the table's entry for every cell, so the write follows the table's own bit whatever
       the cache holds, and the cache needs no mark of its own.
     - the Murphi pipeline model's advance variants, with the table never marking a slot that another cell holds
     - covered
   * - A7
     - The Murphi pipeline model with write-backs ahead of the classifier's write: the write that clears the bit
       waits, the connection's write-back of a later number lands first, and the late write puts the table back
       one number behind a clean cached copy, so a copy of that number is released twice after reallocation.
     - medium
     - None needed in the RTL: the classifier's write is made in cycle 7 or 8 of its operation and is never
       refused, and a write-back of the connection that it could meet comes later.
     - the Murphi variant with write-backs first, which must fail
     - covered

The review's recomputed budgets were 4 x 3,100 + 8 x 11,300 + 92,000, about 195,000 cells; 53,370 um2 of macros;
a core of about 155,000 um2 at 62%; about 1,650 bank pins on a 97-um edge, which fit on three layers; and an IR
drop on a bank's cells of 2.0 + 1.0 = 3.0%, the whole limit.

Planted faults
--------------

A fault of a row is planted in the sign-off when its fix is a small change to the RTL and a testbench run of
the slice or the receiver fails with the fault put back. Each fault is a patch in ``tests/faults`` that restores
the RTL before the fix, and a ``[[fault]]`` of the slice's sign-off configuration names the testbench run
that must fail. T3 and T4 passed every run at its own epoch, so ``test=burst`` and
``test=overrun`` now keep the link and core clock phases of an epoch at which the sweep caught them (44 us and
87 us), whatever the configuration before the epoch takes.

.. list-table::
   :header-rows: 1
   :widths: 10 30 25 35

   * - row
     - fault
     - failing run
     - error
   * - T2
     - ``cache_victim_taken_entry``
     - ``test=macro``, ``test=overrun``
     - cells skipped, and released up to 31 ns past their windows
   * - T3
     - ``rescue_wake_query_cycle``
     - ``test=burst``
     - conn 97 seq 1 31 ns past its window at the second of two rescues in a row, and the 34 cells after it
   * - T4
     - ``walk_write_holds_port``
     - ``test=overrun``
     - check 56, four late releases where none is allowed
   * - U1
     - ``round_robin_three_bits``
     - ``test=duplicates``, ``test=macro``
     - cells skipped, and released up to 244 ns past their windows (``test=macro``)
   * - M2
     - ``restart_beyond_due_passed``
     - ``test=duplicates``
     - the trace of the row, seq 9 of conn 100 released twice
   * - G1
     - ``pick_passes_waiting_entry``
     - ``test=span``
     - a younger cell of a close pair released ahead of the older one on a jittered timebase
   * - S1, M1
     - ``restart_behind_due_now``
     - ``test=duplicates``
     - cells released twice
   * - L4
     - ``ring_reset_clears_enable``
     - ``test=reconfig``
     - 255 of 325 cells released, and numbers skipped
   * - D7
     - ``fill_above_table_read``
     - ``test=macro``
     - 1,491 of 1,500 cells released, and numbers skipped

The other rows have no planted fault:

- O1 to O5, L1 to L3, R1 to R6, S2 to S4, T1, D1, D3, D5 and D6: the fix changed the plan, the structure, the
  specification or a configuration rule, not a line or two of the RTL.
- B1, B4 and B5: the layout and timing checks cover them.
- L5, S5 and S6: low severity, with no change to the RTL.
- D2: lead counts that stop at 63 ns let all twelve runs pass. Only a cell that a walk sends to the due-now
  list more than 63 ns ahead gets a short count, and by the RTL its false preference costs picks only while
  entries that are due but not preferred wait beside it. No run arranges both, and ``test=burst`` and
  ``test=overrun`` pass with the fault at every pinned epoch tried.
- D4: with fixups ranked above drain reads all twelve runs pass. In the fine-bin phase of ``test=overrun`` a
  bank stores and plays out in different sequence periods. Added phases of 12 to 24 walked connections stored
  straight into fine bins, at store leads from four sequence periods less 10 ns to four periods and 56 ns,
  passed with the fault as well, so none was kept.
- X1: with the core reset held off in RELEASE all twelve runs pass, and so does the receiver's four-state
  reset simulation on RTL, where an unknown state reaches REQUEST through the default arm of the next-state
  logic. In two states a reset in RELEASE only delays the request until the receive side reports that it has
  left its reset, and by the handshake's timing a core reset of at least 20 ns still reaches CONFIRM before it
  ends, so the first beat after it is taken at the same edge. The fault showed on the routed netlist, whose
  four-state run was not made with it.
