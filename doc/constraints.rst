===============================
Gaggenau-ERS timing constraints
===============================

The constraints time the link receiver ``ers_link_rx``, the bank ``ers_bank`` and the slice ``ers_slice`` in
the two modes of the specification, ``func`` and ``shift``. Times are in picoseconds and capacitances in femtofarads, the units of
the ASAP7 Liberty files.

Each level has one file per mode, which sets the periods and the case analysis of that mode and then reads the
level's common file. The common file is arranged by clock and interface. The crossings of both levels are
written once, by query on leaf cells, in a file that both common files read.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``constraints/ers_link_rx_func.sdc``
     - partition, functional mode: periods, ``scan_en`` and ``test_mode`` held at 0
   * - ``constraints/ers_link_rx_shift.sdc``
     - partition, shift mode: every clock at 4.0 ns, ``scan_en`` and ``test_mode`` held at 1, resets held off
   * - ``constraints/ers_link_rx.sdc``
     - partition clocks, variation, drivers, loads, port budgets and scan ports
   * - ``constraints/ers_bank_func.sdc``, ``constraints/ers_bank_shift.sdc``
     - bank, the same two modes; ``ers_bank_flow.sdc`` leaves ``scan_en`` and ``test_mode`` free for the layout
   * - ``constraints/ers_bank.sdc``
     - bank clock, variation with the SRAM derate, drivers, loads and the budgets of its spine ports
   * - ``constraints/ers_bank_ports.sdc``
     - the bank's scan chain count and the lists of its inputs that pass logic before their register
   * - ``constraints/ers_slice_func.sdc``, ``constraints/ers_slice_shift.sdc``
     - the same two modes for the slice
   * - ``constraints/ers_slice.sdc``
     - slice clocks, variation with the SRAM derate, drivers, loads, port budgets and scan ports
   * - ``constraints/crossings.sdc``
     - raw resets, synchronizer first stages, FIFO words and register ring words, at either level

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - clock
     - ``func``
     - ``shift``
     - source port
   * - ``core_clk``
     - 666.67
     - 4000
     - ``core_clk`` at both levels
   * - ``rx_clk`` (partition), ``rx_clk0`` to ``rx_clk3`` (slice)
     - 1000
     - 4000
     - ``rx_clk`` of the partition, ``rx_clkp`` of the slice
   * - ``ring_clk``
     - 5000
     - 4000
     - ``ring_clk`` of the slice

The period of ``core_clk`` is written as 666.67 ps, the nearest value to 1.5 GHz that does not exceed the
specification's 0.6667 ns. Every clock of both modes has 20 ps of setup and 8 ps of hold uncertainty. The
clocks are not put into groups. Every path between them is either timed or bounded as given under
*Crossings*.

On-chip variation is 5% on cell and net delays, early and late, for the whole design. The SRAM macros
``fakeram_256x128`` and ``fakeram_256x64`` have a typical view only, so their library cells carry 10% instead.
The partition holds no SRAM. At the slice a hardened partition is timed by its own slow, typical and fast views
and carries the 5% of every other cell.

Port budgets
============

A core-clock budget counts from the mean clock arrival at the level's registers, because the framer and the
fabric-control blocks on either side are built to the same insertion delay. The common files take the
reference from ``at_mean_arrival`` of the sign-off helper. Before the clock tree this gives the ideal clock, and
once the flow has set ``::clock_tree_built`` and read the file again it names the register whose arrival lies
nearest the mean at every corner. The receive budgets count from the forwarded clock at the pin, so they use
the clock without a reference pin.

Receive window
--------------

The I/O die sends each lane center aligned, valid 150 ps before and 150 ps after every edge of the forwarded
clock at the pin. A lane therefore changes between 150 ps and 350 ps after each edge, which is an input delay
of at most 350 ps and at least 150 ps against the rising and against the falling edge. The setup check runs
from one edge to the opposite one, 500 ps later, and leaves 150 ps. The hold check is made at the launching
edge and also leaves 150 ps. After 20 ps and 8 ps of uncertainty, 130 ps of setup and 142 ps of hold remain,
and the ±35 ps lane skew target of the specification takes them to 95 ps and 107 ps for the capture
flip-flop. The checks between like edges are looser by a full period and never bind.

The partition receives the same window at its own pins. The top's port buffers sit in a column of equal
wires in front of each receiver, so that they add the same delay to every lane and to its clock. How far that
holds is measured by the per-lane skew table and by the top's timing through the partition's views.

In ``shift`` the lanes carry no data. They keep the same delays, counted from the mean arrival of their link
clock like every other port in that mode.

Slice interfaces
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 13 8 21 20

   * - ports
     - clock
     - delay max / min
     - load
     - driving cell
     - counted from
   * - ``rx_clkp``
     -
     -
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``rx_datap``, ``rx_framep``
     - ``rx_clkp`` both edges
     - in 350 / 150
     -
     - ``BUFx4_ASAP7_75t_L``
     - pin (``func``), mean (``shift``)
   * - ``rx_rst_np``
     - none
     - bounded, see *Resets*
     -
     - ``BUFx2_ASAP7_75t_L``
     -
   * - ``cr_return``
     - ``core_clk``
     - out 360 / 0
     - 20
     -
     - mean
   * - ``core_clk``
     -
     -
     -
     - ``BUFx8_ASAP7_75t_L``
     -
   * - ``core_rst_n``
     - none
     - bounded, see *Resets*
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``timebase``
     - ``core_clk``
     - in 330 / 0
     -
     - ``BUFx4_ASAP7_75t_L``
     - mean
   * - ``out_valid``, ``out_conn``, ``out_data``
     - ``core_clk``
     - out 270 / 0
     - 3
     -
     - mean
   * - ``ring_clk``
     -
     -
     -
     - ``BUFx2_ASAP7_75t_L``
     -
   * - ``ring_rst_n``
     - none
     - bounded, see *Resets*
     -
     - ``BUFx2_ASAP7_75t_L``
     -
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - in 2500 / 0
     -
     - ``BUFx2_ASAP7_75t_L``
     - mean
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - out 2500 / 0
     - 3
     -
     - mean
   * - ``scan_en``, ``test_mode``
     - held by case analysis
     -
     -
     - ``BUFx2_ASAP7_75t_L``
     -
   * - ``scan_in``, ``scan_out``
     - each chain's clock
     - 30% of its period / 0
     - 3
     - ``BUFx2_ASAP7_75t_L``
     - mean

The driving cells stand for what sits outside each edge. The die-to-die lanes and their forwarded clock are
driven by the I/O die's bump driver through the bump field. One ``BUFx4_ASAP7_75t_L`` stands for it on the
clock and on every lane alike, so that clock and data reach the port buffers with the same edge rate. The core
clock comes from the last buffer of the chip spine, given as ``BUFx8_ASAP7_75t_L``, the strongest drive that
sign-off accepts. The timebase and the core reset come from the chip's own distribution on the north edge
(``BUFx4_ASAP7_75t_L``). The ring, the link resets and the test ports come from small control logic and are
given ``BUFx2_ASAP7_75t_L``.

The loads follow the same reasoning. ``cr_return`` leaves across the bump field to the I/O die, and its 20 fF
stand for the bump, its redistribution wire and the receiver there. The framer on the east edge and the next
ring node on the north edge abut the slice, so their 3 fF are a short wire and one input pin. The scan outputs
go to the chip's test logic on the south edge and carry the same 3 fF.

The driving cells are taken from the LVT library, which every stage of the flow reads. A session that lacks it
falls back to the RVT cell of the same name.

Partition interfaces
--------------------

The partition's pins face the top's own cells: the port buffers on the lane side and the assembly buffers,
classifier and counters on the core side. Its budgets are the project's own and are chosen here.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 8 32

   * - ports
     - clock
     - delay max / min
     - load
     - driving cell
   * - ``rx_clk``
     -
     -
     -
     - ``BUFx4_ASAP7_75t_L``
   * - ``rx_data``, ``rx_frame``
     - ``rx_clk`` both edges
     - in 350 / 150
     -
     - ``BUFx4_ASAP7_75t_L``
   * - ``rx_rst_n``, ``core_rst_n``
     - none
     - bounded, see *Resets*
     -
     - ``BUFx2_ASAP7_75t_L``
   * - ``core_clk``
     -
     -
     -
     - ``BUFx8_ASAP7_75t_L``
   * - ``beat_ready``
     - ``core_clk``
     - in 400 / 0
     -
     - ``BUFx2_ASAP7_75t_L``
   * - ``beat_valid``, ``beat_data``, ``link_reset``
     - ``core_clk``
     - out 480 / 0
     - 3
     -
   * - ``frame_error``, ``crc_error``
     - ``core_clk``
     - out 400 / 0
     - 3
     -
   * - ``scan_en``, ``test_mode``
     - held by case analysis
     -
     -
     - ``BUFx2_ASAP7_75t_L``
   * - ``scan_in``, ``scan_out``
     - each chain's clock
     - 30% of its period / 0
     - 3
     - ``BUFx2_ASAP7_75t_L``

The core side gives the top 480 ps of the 666.67 ps cycle for the beat and the link reset, and the partition
the rest. The top carries each link's beat data from the west edge to assembly buffers that stand beside the rows
of bank macros, and the beat's valid and the link reset open the assembly's clock gates, which stand above the
leaf buffers and need about 115 ps of setup at SS. On the routed slice these enables missed by up to 10 ps with
the earlier share of 400 ps. Every partition output leaves a flip-flop, and 166.67 ps cover its clock-to-output,
the output buffer and 20 ps of uncertainty. The framing and CRC events keep 400 ps. ``beat_ready`` leaves 246.67 ps for the FIFO's load decision and its clock gate
enable. The lane side takes the receive window of the slice unchanged.

Bank interfaces
---------------

Every pin of the bank faces the spine, where the top's registers, the write bus and the read merge lie. Every
bank output leaves a flip-flop, and most inputs go straight into one, so most of each cycle belongs to the top,
which carries the signal along the spine to the far bank. The inputs that pass logic before their register are
listed in ``ers_bank_ports.sdc`` by the depth of that logic in the synthesized bank, and keep more of the cycle in
the bank. The budgets are the project's own and are chosen here.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 8 26

   * - ports
     - clock
     - delay max / min
     - load
     - driving cell
   * - ``core_clk``
     -
     -
     -
     - ``BUFx8_ASAP7_75t_L``
   * - inputs into a register: ``store_payload``, ``store_fields``, ``store_kind``, the pointers, the queries'
       rows and windows, ``su_*``, ``read_row``, ``hold_take``, ``walk_next``
     - ``core_clk``
     - in 400 / 0
     -
     - ``BUFx4_ASAP7_75t_L``
   * - inputs through a few gates: ``rst``, ``store_valid``, ``query_valid``, ``read_valid``
     - ``core_clk``
     - in 250 / 0
     -
     - ``BUFx4_ASAP7_75t_L``
   * - inputs through ten or so gates: ``store_row``, ``store_period``, ``abandon_valid``, ``reserve_valid``,
       ``reserve_row``, ``read_busy``, ``rescue_req``, ``rescue_row``, ``room_ahead``
     - ``core_clk``
     - in 200 / 0
     -
     - ``BUFx4_ASAP7_75t_L``
   * - every output
     - ``core_clk``
     - out 400 / 0
     - 3
     -
   * - ``scan_en``, ``test_mode``
     - held by case analysis
     -
     -
     - ``BUFx4_ASAP7_75t_L``
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 30% of its period / 0
     - 3
     - ``BUFx4_ASAP7_75t_L``

An input that goes straight into a register gives the top 400 ps, enough for its launching register, the
repeaters and about 350 um of spine from the crossbar or the scheduler to the far bank column, and leaves the
bank 246.67 ps for its port buffer, up to 120 um of wire to the register and 20 ps of uncertainty. The reset
fans out to every register of the bank, and the three enables decode into the memories' enables and the slot
update, so they keep 250 ps on the top's side. The wheel's store insert, the reservation decode and the drain and
rescue arbitration pass ten to thirteen gates in the bank (the synthesized bank's longest input paths), so the
top sends them from registers within about 100 um of the bank and keeps 200 ps. Every output leaves a flip-flop,
and 266.67 ps cover its clock-to-output, the wire to the pin and the uncertainty. The top's 400 ps carry the
read data through the merge to the group register at the east end, the longest of these paths. The top's
timing of the same paths reads the bank's views, and flat timing across the levels confirms the split.

Scan ports
----------

Chain ``k`` of a level is timed against that chain's clock and edge, as the flow's chain table gives it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - level
     - chains
   * - partition
     - 0 on rising ``rx_clk``, 1 on falling ``rx_clk``, 2 on ``core_clk``
   * - bank
     - 0 and 1 on ``core_clk``
   * - slice
     - 0 to 7 on ``core_clk``, 8 on ``ring_clk``, 9 + 3p on rising ``rx_clkp``, 10 + 3p on falling
       ``rx_clkp`` and 11 + 3p on ``core_clk``, for links p = 0 to 3, and 21 + 2b and 22 + 2b on ``core_clk``
       through bank b

The test logic outside the south edge gets 30% of the chain clock's period on either side, and the chain keeps
the remaining 70% between its port and its first or last flip-flop. The scan ports are timed in ``func`` too,
because the kit's scan flip-flops have an unconditional setup and hold check on their scan input, and the same
share then applies to the functional period.

Crossings
=========

Every path between two of ``core_clk``, ``rx_clk0`` to ``rx_clk3`` and ``ring_clk`` is bounded by
``set_max_delay -ignore_clock_latency`` and has its hold check removed by ``set_false_path -hold``. No crossing
is cut entirely and no clock groups are set. Each exception names leaf cells found by query, so the same file
serves the partition, the slice with the partition as a netlist, and the slice with the partition as a
hardened macro, in which case the partition's own cells are simply not found.

The bound is 666.67 ps, one functional period of ``core_clk``, in both modes. ``core_clk`` is the faster clock
of every pair that crosses in this design, so the bound is also the shorter of the two periods. The shift mode
keeps the functional figure because its wiring is the same and its clocks are slower.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - crossing
     - endpoints found by
     - why one core period suffices
   * - synchronizer first stages
     - registers named ``meta`` (in ``ers_sync_bit`` and ``ers_sync_reset``), grouped by their clock; the
       exception starts from every other clock
     - a first stage samples one bit, mostly one bit of a Gray count. The bound keeps the bits of a count
       within one cycle of both clocks, so a change is seen whole one cycle late at most.
   * - FIFO words
     - ``u_fifo.g_entry*.word*`` of ``ers_async_fifo`` to every ``core_clk`` register
     - a word is loaded on the ``rx_clk`` edge that moves its Gray pointer, a clock gate's delay later, and the
       read side takes it two ``core_clk`` cycles after the synchronizer's first stage samples that pointer, at
       least 1.33 ns after the edge
   * - table requests
     - ``u_ring_cfg.request_*`` to every ``core_clk`` register
     - the request is loaded on the ``ring_clk`` edge that raises its flag, and the core takes it two
       ``core_clk`` cycles after the flag passes its synchronizer
   * - table answers and counter copies
     - ``u_ring_cfg.result_*`` and ``u_counters.snap_counts*`` to every ``ring_clk`` register
     - a table answer is loaded with the rising acknowledge and taken when the acknowledge has passed its
       synchronizer, two ``ring_clk`` cycles (10 ns) later at the earliest. The counter copy is complete two
       ``core_clk`` cycles after the acknowledge, and the ring side uses it only in a read made while no snapshot
       is busy, which is also 10 ns or more after the acknowledge.

Resets
======

Every reset port (``core_rst_n``, ``rx_rst_n`` or ``rx_rst_np``, ``ring_rst_n``) is asynchronous and has no
input delay. In ``func`` it reaches only the first stages of ``ers_sync_reset`` synchronizers, since the bypass
through ``test_mode`` is held off. Each reset port is bounded from the port alone, with no endpoint named, by
666.67 ps, so that a reset reaches every synchronizer of a domain within one cycle of the fastest clock it
enters. Its hold check is removed. Naming only the port keeps the exception valid at the slice when the
partition is a hardened macro, whose reset pins then end the path.

Shift mode
==========

In ``shift`` every clock port runs at 4.0 ns and keeps 20 ps and 8 ps of uncertainty. ``scan_en`` and
``test_mode`` are held at 1 by case analysis, which selects the scan inputs and bypasses the reset
synchronizers, and every reset port is held at 1. All functional port budgets stay in place with the values of
``func``, counted from the mean arrival. The ASAP7 scan flip-flops keep their data checks while the scan input
is selected, so the crossing exceptions are applied in this mode as well.

Note that the clock gates of the link FIFO take ``scan_en`` as their test enable. OpenSTA passes no rising edge
through an ICG cell whose enable is held at 1, so a session of the flow sees the FIFO's output register as
unclocked in ``shift``, although sign-off times it.

Switches for the flow
=====================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - variable
     - effect
   * - ``::clock_tree_built``
     - set to 1 by the flow after the clock tree, before the file is read again; the core-clock and ring
       budgets then count from the register nearest the mean arrival
   * - ``SDC_VIEWS`` (environment)
     - set to 1 while a level's timing views are written, for the partition's abstract and for the hand-off;
       the common file then sets no driving cell, because ``write_timing_model`` would count the clock port's
       driver into every arc of the view, while the cells around the level drive these pins
   * - ``CONSTRAINTS_DIR`` (environment)
     - the folder of the common files, for a flow that reads a copy of a mode file from elsewhere; by default
       they are read beside the mode file

The partition file stops with an error when its queries find no FIFO words, or first stages on fewer than
both of its clocks, since the receiver always holds them and their paths would otherwise be timed as ordinary
ones. The slice file makes no such test, because a hardened partition hides them.

The slice file needs no switch for the partition's form. With the partition as a netlist, the crossing queries
find its synchronizers and FIFO words through the instance names ``u_link0`` to ``u_link3``. With the partition
as a hardened macro they find none of them, and the top's paths end at the macro's pins, whose checks come from
the partition's views.

Checks
======

Synthesis reads the functional files of both levels. Sign-off's early run (constraints, exceptions, budgets,
drivers, loads and derates in both modes at all three corners) passes on the partition's placed layout and on
the slice's placed layout, with the port and crossing entries of the levels' sign-off configurations. It also
passes on trial netlists of the slice with the partition as a black box, as a macro with its views, and as a
netlist inside the slice. The crossing structure passes on the partition's placed layout and on a trial netlist of the slice with the
partition as a macro. Slack, clock
latencies and the reference pins that ``at_mean_arrival`` picks after the clock tree are judged only by a whole
run on a routed layout, which has not been made yet.

The partition file's own test of its crossing queries was seen to stop the read on a netlist in which the FIFO
words, and on one in which the first stages, had been renamed.
