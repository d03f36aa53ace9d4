==============================
Gaggenau-ERS integration notes
==============================

The slice ``ers_slice`` is a hard macro of 382.32 x 239.76 um on ASAP7, one of four on the line-card chip behind
the die-to-die I/O die. It takes cells from four fabric planes on four source-synchronous links along its west
edge, hands every released cell to the egress framer on its east edge, and is controlled through a register ring
and the chip timebase on its north edge. It holds four copies of the hardened link receiver ``ers_link_rx``
(``u_link0`` to ``u_link3``) and 24 SRAM macros. Signals are routed on M2 to M7 and the pins lie on M4 and M5.
M8 and M9 carry the power mesh, which the chip feeds from bumps above the slice.

What the ports do, and the register map, are given in the *Gaggenau-ERS interface specification*. The inside of
the slice is described in the *Gaggenau-ERS egress resequencer specification*, and the constraints with the
reason for each value in *Gaggenau-ERS timing constraints*. Figures that come from the routed layouts are
collected in *Figures of the present layouts* at the end of this document, each with the run that measured
it.

Outline and pins
================

The die is 382.32 um wide (west to east) and 239.76 um high, with its origin at the south-west corner. The core
is 378.00 x 235.44 um, 2.16 um inside each edge. Every pin is a rectangle on the die edge. Pins are placed in the
order of the data flow, and the floorplan check holds the placed and routed layouts to that order.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - edge
     - layer
     - pins, from the south end (west and east) or the west end (north and south)
   * - west
     - M4
     - link 3 to link 0, northwards. Each link p starts with ``cr_return[p]``, then ``rx_rst_np``,
       ``rx_datap[0]`` to ``[15]``, ``rx_clkp``, ``rx_datap[16]`` to ``[31]`` and ``rx_framep[0]`` and ``[1]``,
       each lane facing its receiver's own pin, so link 0 is the northern link, beside the die-to-die bumps
   * - north
     - M5
     - ``timebase[0]`` to ``[23]`` from 14% to 30% of the width, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
       from 32% to 42%, then ``core_clk`` at the middle of the edge and ``core_rst_n`` beside it
   * - east
     - M4
     - ``out_data[0]`` to ``[511]``, ``out_conn[0]`` to ``[9]`` and ``out_valid``, evenly from 2% to 98% of the
       height, in bit order
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 20 down to 9 (the receivers' chains) from 2% to 10% of the width,
       then ``scan_en``, ``test_mode`` and chains 0 to 8 from 30% to 70%

The *Pin order* tables give every port with its edge, its place in the order, its coordinates and its layer,
and the pins of the four receivers in the slice's coordinates. They are written from the routed DEFs by
``make pin-order``, and the hand-off carries the same list as ``pin_order.csv``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - clock
     - ``func``
     - ``shift``
     - source and tree
   * - ``core_clk``
     - 666.67 ps
     - 4.0 ns
     - chip spine, at the middle of the north edge, with a balanced LVT tree inside the slice
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.0 ns, both edges
     - 4.0 ns
     - forwarded by the I/O die with its link's lanes and wired straight to the receiver's capture branch
   * - ``ring_clk``
     - 5.0 ns
     - 4.0 ns
     - register ring of the chip, north edge

The clocks are asynchronous to each other. No clock groups are set. Every path between two clocks is bounded
by 666.67 ps with ``set_max_delay -ignore_clock_latency`` and has no hold check, and a chip-level analysis must
keep these bounds rather than cut the crossings.

Core clock
----------

The core clock's insertion delay is at most 380 ps, with at most 60 ps of skew over every register and memory
clock pin, at SS. The framer on the east edge and the fabric-control blocks on the west are built to the same
insertion delay, because every core-clock port budget counts from the mean clock arrival at the slice's port
registers. A neighbouring block whose registers receive ``core_clk`` at that mean arrival sees the budgets of
*Port budgets* unchanged, and any difference between the two arrivals comes out of those budgets. The insertion
and the mean arrival as built are given at SS, TT and FF in *Figures of the present layouts*.

Receive clocks
--------------

Each ``rx_clkp`` is forwarded by the I/O die with data centre aligned: every lane of link p is valid from 150 ps
before to 150 ps after each edge of ``rx_clkp``, measured at the slice's pins, and changes between 150 ps and
350 ps after each edge. The window is counted at the pin, so the I/O die and the bump field must deliver that
alignment at the slice's west edge. The slice gives ``rx_clkp`` no buffer and no tree. The pin is wired
straight to its receiver, where one ``BUFx16f`` beside the pin clocks the 68 capture flip-flops, and every lane
passes one port buffer of the top and one of the receiver. Each lane's arrival at its two capture flip-flops
lies within ±35 ps of the clock's arrival at SS and FF. With 20 ps of setup and 8 ps of hold uncertainty this
leaves 95 ps of setup and 107 ps of hold for the capture flip-flop. The lane skew table of the hand-off
(``lane_skew.tsv``) gives, for every lane, capture edge and corner, the data and clock arrival, the skew and the
margin to ±35 ps.

Ring clock
----------

``ring_clk`` runs the register ring at 200 MHz. Its budgets of 2.5 ns count from the mean arrival at the ring's
port registers, which is given in *Figures of the present layouts*.

Port budgets
============

The budgets are those of the constraints, by interface. A core-clock or ring budget counts from the mean clock
arrival at the slice's port registers, and the receive budgets from the clock at the pin. Driving cells and loads
stand for what the slice was timed against outside each edge, and a chip whose drivers or loads are weaker must
time the slice's Liberty views with its own.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 20 14 26

   * - ports
     - edge
     - clock
     - outside, max / min (ps)
     - counted from
     - driver or load assumed
   * - ``rx_datap``, ``rx_framep``
     - west
     - ``rx_clkp``, both edges
     - input 350 / 150
     - the clock at the pin
     - ``BUFx4_ASAP7_75t_L``
   * - ``rx_clkp``
     - west
     -
     -
     -
     - ``BUFx4_ASAP7_75t_L``
   * - ``cr_return``
     - west
     - ``core_clk``
     - output 360 / 0
     - mean arrival
     - 20 fF (bump and I/O die receiver)
   * - ``timebase``
     - north
     - ``core_clk``
     - input 330 / 0
     - mean arrival
     - ``BUFx4_ASAP7_75t_L``
   * - ``core_clk``
     - north
     -
     -
     -
     - ``BUFx8_ASAP7_75t_L``
   * - ``ring_in_valid``, ``ring_in_data``
     - north
     - ``ring_clk``
     - input 2,500 / 0
     - mean arrival
     - ``BUFx2_ASAP7_75t_L``
   * - ``ring_out_valid``, ``ring_out_data``
     - north
     - ``ring_clk``
     - output 2,500 / 0
     - mean arrival
     - 3 fF
   * - ``out_valid``, ``out_conn``, ``out_data``
     - east
     - ``core_clk``
     - output 270 / 0
     - mean arrival
     - 3 fF
   * - ``scan_in``, ``scan_out``
     - south
     - the chain's clock and edge
     - 30% of the period / 0
     - mean arrival
     - ``BUFx2_ASAP7_75t_L``, 3 fF
   * - ``core_rst_n``, ``ring_rst_n``, ``rx_rst_np``
     - north, west
     - none
     - asynchronous
     -
     - ``BUFx4`` (core), ``BUFx2`` (others)

Inside the slice the credit return takes 287 ps from the clock to its pin, the framer word 377 ps, the timebase
317 ps from its pin to the first register and the ring 2.48 ns, as the interface specification gives them. Each
reset port reaches the first stage of its synchronizers within 666.67 ps.

Power
=====

The slice has one supply, ``VDD``, and ground ``VSS``, at the corners' voltages of 0.63 V (SS, 100 C), 0.70 V (TT,
25 C) and 0.77 V (FF, 0 C). The mesh on M8 and M9 has 2.0-um straps on a 6-um pitch. It joins the memories on M4
and M5 and the receivers on M7 and M8, whose own grids end on M7. The chip's bumps stand on a 40-um grid over the
die, centred at x = 20 + 40i um (i = 0 to 9) and y = 20 + 40j um (j = 0 to 5), with ``VDD`` where i + j is even
and ``VSS`` where it is odd, which gives each rail 30 bumps. Each bump's pad, taken as 16 um across, lands on
every M9 strap of its rail under it. The feed points are listed in the slice's power configuration, which
``make bumps`` writes from the routed DEF.

The static IR drop of each rail is limited to 3% of 0.63 V (18.9 mV). The limit is shared between the levels,
since their drops add: 2.5% (15.75 mV) from the bumps to the cells of the top and 0.5% (3.15 mV) inside a
receiver. The bumps were taken as ideal sources, so the drop in the package and the bumps is the chip's own and
is not part of either share.

Power and IR drop are estimates. The memories have typical timing views only, and their power is what their
Liberty and the specification's 4 mW per 256x128 and 2.5 mW per 256x64 macro state. The activity comes from the
testbench's sustained workload in a simulation without cell delays, so glitch power is left out. The figures are
given in *Figures of the present layouts*.

Resets
======

Each clock domain has its own reset, low active. A reset is asserted asynchronously at its pin and is
synchronized inside the slice on assertion and on release, and every clock that samples it must run while it is
held. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - reset
     - sampled by
     - minimum length
     - clears
   * - ``rx_rst_np``
     - ``core_clk``
     - 4 ns
     - link p's framing, CRC and FIFO, and its assembly buffer. Accepted cells of link p not yet written are
       discarded and counted in ``link_discard[p]``, and cells waiting for classification are lost. Held cells
       of plane p are released with their credits. Link p takes its first beat after the reset at the
       ``rx_clkp`` edge given in the interface specification, section *First beat after a reset*.
   * - ``core_rst_n``
     - ``core_clk``, ``ring_clk``
     - 20 ns
     - every core-domain register, every buffered cell without its credit, the counters, and every link
       through its own reset. ``out_valid`` and ``cr_return`` are 0 from the third ``core_clk`` edge after the pin
       falls until the reset ends. The connection table in SRAM is kept.
   * - ``ring_rst_n``
     - ``ring_clk``, ``core_clk``
     - 20 ns
     - every ring register, so ``CTRL`` enable is 0 and arriving cells are dropped as disabled with their
       credits. Held cells are released. ``ring_in_valid`` must stay 0 for 20 ns after the pin rises.

In ``shift`` the resets are held off (1), and ``test_mode`` bypasses the synchronizers.

Restoring credits
-----------------

A cell discarded by a reset returns no credit, and the slice cannot count cells that were wholly inside a link
FIFO, so ``link_discard`` is a lower bound. After a link or core reset, and after framing errors that truncated
cells, the fabric's credit pools are restored in this order:

1. Stop the affected planes from sending to this egress, all four after a core reset.
2. Wait about 10 us: the link flight time plus the longest hold of a cell (8,191 ns of lead and 1,365 ns to play
   out a full buffer). The slice then holds no cell of those planes, and every credit that will return has
   returned.
3. Set each stopped plane's credit pool for this egress back to its full size. The difference from the pool's
   value before this step is the number of cells lost, and is at least the plane's ``link_discard``.
4. Write ``CTRL`` enable again if a ring reset was involved, and resume the planes.

A ring reset alone loses no cell.

Register ring
=============

The slice is one stop of the chip's byte-wide register ring, entered on ``ring_in_valid`` and ``ring_in_data``
and left on ``ring_out_valid`` and ``ring_out_data``, both on the north edge. A packet is 8 bytes in consecutive
``ring_clk`` cycles, and every byte leaves the slice six cycles after it enters, done or passed on. A packet whose
address the slice does not hold passes unchanged with done = 0. After ``ring_rst_n`` rises, ``ring_in_valid``
must stay 0 for four ``ring_clk`` periods (20 ns), and a packet already under way is dropped whole. The registers,
the table access and the counters are given in the interface specification, section *Register ring*.

Scan
====

The slice has 21 scan chains, each within one clock and one edge. In ``shift`` every clock pin runs at 4.0 ns,
``scan_en`` and ``test_mode`` are 1 and the resets are held at 1. In functional operation ``scan_en`` and
``test_mode`` must be 0. The scan ports are timed against their chain's clock and edge with 30% of the period
outside the slice, so the chip's test logic must clock each chain with its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 24 16 40

   * - chains
     - clock
     - edge
     - flip-flops
   * - 0 to 7
     - ``core_clk``
     - rising
     - top
   * - 8
     - ``ring_clk``
     - rising
     - top, the register ring
   * - 9 + 3p
     - ``rx_clkp``
     - rising
     - receiver p, rising capture flip-flops and receive side
   * - 10 + 3p
     - ``rx_clkp``
     - falling
     - receiver p, falling capture flip-flops
   * - 11 + 3p
     - ``core_clk``
     - rising
     - receiver p, FIFO read side

Every scan flip-flop passes its inverted output to the next, so a chain of odd length delivers its pattern
inverted at ``scan_out``. The length and polarity of each chain are given in *Figures of the present layouts*.
The SRAM macros are not on any chain.

Configuration
=============

The slice is built with four banks of 256 slots (``NUM_BANKS`` = 4, 1,024 slots). Software and the chip around it
must keep these rules:

- The connection table lies in SRAM and no reset clears it. After power-up every entry is written, disabled or
  with its configuration, before ``CTRL`` enable is set.
- The windows of different connections must not overlap. A window's base is a multiple of its size, and
  connections with windows of fewer than four slots have their bases spread over the banks.
- A connection's window, size and offset change only after it has been disabled and its cells have left. A
  table write that breaks this is refused and counted.
- ``CTRL`` enable is written again after every ring reset.
- ``timebase`` counts nanoseconds, advances by 0 or 1 per core cycle and is monotonic, and within a connection
  the timestamp increases strictly with the sequence number. An ingress that restarts a connection's numbering
  starts it at least one window away from the numbers it used shortly before.
- A link carries at most one cell per ten beats.

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/`` from their routed layouts (the flow's
own, or a copy named by ``LAYOUTS``), with a ``README.rst`` that lists every file with its corner or mode, size
and checksum.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - corners or modes
     - made
   * - GDS
     -
     - the routed layout with fill. The slice's holds the receivers' GDS, and the memories are empty cells.
   * - LEF
     -
     - abstract of the routed database
   * - Verilog netlist
     -
     - the routed netlist, in which the slice instantiates ``ers_link_rx``
   * - Liberty
     - SS, TT, FF
     - one corner a session, from the routed database and that corner's SPEF, with the functional clocks,
       ``scan_en`` and ``test_mode`` left free and no driving cell on the ports. The slice's views time the
       receivers by their own views.
   * - SPEF
     - SS, TT, FF
     - the flow's extraction. The kit has one rule set, so the three corners carry the same parasitics.
   * - SDC
     - ``func``, ``shift``
     - each mode's constraints as the timer reads them on the routed layout, with the reference pins of the
       mean-arrival budgets written out, drivers and loads included
   * - pin order, lane skew table
     -
     - as described above, with the lane check's report

A flat analysis reads both netlists, links ``ers_slice``, reads the slice's SPEF, and reads the receiver's SPEF
once for each of ``u_link0`` to ``u_link3`` with that instance as its path. The SDC comments, which give the
reason for every exception, are in the project's constraint files.

Not signed off
==============

Release 1.1 carries the RTL, constraints and flow of commit ``dceb5b6``, which fix the two faults of release
1.0 (commit ``7ba09f4``) that later testbench runs found (late releases after a rescue, and a drain that falls
behind under a walk, design review rows T3 and T4). Its sign-off plants those faults and five more of the design
review, and fails if one comes back. The release run is listed in the run record *Releases*. Nothing is on the
project's list of open items.

The following are not checked by the sign-off command or are estimates:

- Timing through the memories rests on typical views with a 10% derate, and their power on stated figures.
- LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck. At the top the
  memories are taken as their LEF pins, and the receivers are traced to their pins and not checked inside.
- DRC leaves out the markers of the rules that stock blocks break too (15 at the top, 11 in the receiver).
- Flat timing across both levels, lane skew, the core clock's insertion and skew over both levels, the cell mix
  and the pin order are the project's own checks.
- The hand-off views are not compared with the views that sign-off timed. The flow's extraction, which the
  views carry, gives the receiver's nets 0.3% to 7.2% less resistance (2.1% at the median) than the sign-off
  command's own extraction of the same layout.

Figures of the present layouts
==============================

These figures come from the routed layouts of release 1.1 (commit ``15fccda``, RTL and flow of ``dceb5b6``),
built from a clean checkout by ``make signoff`` in its release run, and change with every new layout. The run that gave each figure is named beside it. The integration notes of commit ``7ba09f4`` give
those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - figure
     - SS
     - TT
     - FF
     - run
   * - core clock insertion, latest sink of both levels
     - 365.0 ps
     -
     - 234.5 ps
     - clock tree check of ``make signoff``
   * - core clock, earliest sink
     - 321.1 ps
     -
     - 200.7 ps
     - the same
   * - core clock skew over both levels
     - 43.9 ps
     -
     - 33.8 ps
     - the same
   * - core clock, mean arrival at the slice's port registers
     - 341.4 ps
     - 263.3 ps
     - 218.8 ps
     - sign-off command on the slice
   * - ring clock, mean arrival at the ring's port registers
     - 142.8 ps
     - 110.3 ps
     - 91.5 ps
     - the same
   * - lane skew, 136 lanes
     - -10.5 to +5.6 ps
     -
     - -8.7 to -1.1 ps
     - lane check of ``make signoff``, lane table of the hand-off
   * - least lane margin to ±35 ps
     - 24.5 ps
     -
     -
     - the same
   * - rx_clk delay, pin to capture flip-flop
     - 46.8 to 51.8 ps
     -
     - 26.8 to 31.4 ps
     - the same
   * - setup slack, ``func``
     - +14.9 ps
     - +103.8 ps
     - +112.7 ps
     - sign-off command on the slice
   * - hold slack, ``func`` and ``shift``
     - +22.7 ps
     - +15.8 ps
     - +7.7 ps
     - the same
   * - static IR drop, top
     -
     - 1.60% VDD, 1.61% VSS
     -
     - the same, at workload power
   * - static IR drop, receiver
     -
     - 0.20% VDD, 0.23% VSS
     -
     - sign-off command on the receiver, with ideal pins
   * - power, workload
     -
     - 249.4 mW, 1.26 mW a receiver
     -
     - sign-off command on the slice
   * - scan chains 0 to 6, 7, 8
     - 3,466, 3,464, 454 flip-flops
     -
     -
     - scan shift check of ``make signoff``
   * - receiver chains 9 + 3p, 10 + 3p, 11 + 3p
     - 1,367 (inverted), 34, 135 (inverted)
     -
     -
     - the same
