Placement of the slice at four banks
====================================

At four banks the slice has 24 memories: 16 payload macros (four a bank, slice
j holding payload bits 128j+127 to 128j), four descriptor macros and four
connection-table macros. The bank field of the eight-bank plan (twelve columns
of three rows) no longer applies, so the field was laid out again and placed
with ``make place-ers_slice`` on 8 threads. Every run in this record took
between 35 and 75 s from synthesis to the placed reports. The RTL of the
scheduler, the data path and the ring changed in the working tree between
runs, so the floorplan variants were compared on two netlists that were kept
fixed (A, synthesized from the working tree after ``fb50fd6`` with 94,187
cells, and B, after ``d8f0609`` with 96,129 cells), each with three seeds of
the global placer.

Floorplan
---------

The core is sized from the synthesized cell area with 30% added for placement,
the clock tree and hold repair, the macros and receivers at their full area,
and the taps (0.43% of the core). The payload macros stand in two rows of
eight columns. The west four columns hold slices 0 (south) and 2 (north) of
banks 0 to 3, the east four slices 1 and 3, so that each macro row of a group
holds one slice across the four banks and the slices run in bit order from
the south-west, as the ``out_data`` pins run up the east edge. The columns form
back-to-back pairs with 15-um channels between them and along the east edge.

The first layout put the descriptor row under the west group and the table
pair midway between the receivers and the field, at a placement density of
0.55:

.. code-block:: text

   floorplan: cells 14450 um2, macros 35480 um2, taps 0.43%, core 378.00 x 235.44 um
   setup core_clk     wns   -160.7 ps  tns  -474344.4 ps  failing  5834 of  52338
   failing u_sched.u_release -> u_sched.g_bank                          wns   -160.7 ps  ends   2488
   [INFO GRT-9011] Tightest area (234.8, 10.3) (237.1, 12.5) um: 120% of what detailed routing can fill; 2.2% of the die is above 100%.

The wheel banks of the scheduler gathered at the south edge beside the
descriptor macros, 120 to 170 um from the release step in the middle of the
height, and the release step's paths into them failed by up to 161 ps. The
table pair stood in the middle of the control region, and the cache,
classifier, near queue and release step were placed around it.

Trials
------

Core-clock WNS (ps) and TNS (ns) at placement, for seeds 1, 7 and 11, and the
share of the die above 100% of what detailed routing can fill:

.. list-table::
   :header-rows: 1

   * - netlist
     - descriptors, table, density
     - WNS
     - TNS
     - die above 100%
   * - A
     - south, midway, 0.55
     - -176, -108, -130
     - -390, -93, -237
     - 3.7, 6.1, 2.4%
   * - A
     - middle, midway, 0.55
     - -123, -140
     - -79, -96
     - 3.3, 2.8%
   * - A
     - middle, midway, 0.65
     - -126, -125, -107
     - -74, -74, -67
     - 3.5, 3.9, 3.0%
   * - A
     - middle, midway, 0.65, halo 2.5 um
     - -104, -103, -136
     - -153, -48, -80
     - 2.1, 4.0, 3.7%
   * - A
     - middle, west, 0.65
     - -89, -117
     - -41, -70
     - 6.0, 4.6%
   * - B
     - south, midway, 0.55
     - -79, -85, -110
     - -38, -53, -84
     - 1.3, 2.4, 1.9%
   * - B
     - middle, midway, 0.65
     - -124, -82, -128
     - -58, -43, -56
     - 3.8, 3.4, 3.3%
   * - B
     - middle, west, 0.65
     - -139, -92, -77
     - -84, -54, -25
     - 4.3, 4.0, 4.5%

The placer's seed moves the TNS by up to a factor of three, so only
differences seen over several seeds were taken. On netlist A the descriptor
row in the middle of the height cut the mean TNS from -240 to -88 ns, a
density of 0.65 took it to -72 ns and the table pair at the west end of the
control region to -55 ns. On netlist B, where the scheduler's paths into the
wheel banks had been registered, the three layouts lie within the spread of
the seeds (mean TNS -58, -52 and -54 ns). A halo of 2.5 um gave no steady gain
and was not taken. The committed layout has the descriptor row in the middle
of the height, the table pair 15 um east of the receivers and a density of
0.65. It costs routing room: 4.0 to 6.5% of the die is above 100%, against 1.3
to 6.1% before.

Result
------

The committed flow (``dec7d6c``) on the working tree of 23:46 (uncommitted
changes in the classifier, cache, crossbar, credit, core reset, near queue,
release step, scheduler and slice top):

.. code-block:: text

   floorplan: cells 15173 um2, macros 35480 um2, taps 0.43%, core 380.16 x 237.60 um
   setup core_clk     wns    -97.5 ps  tns   -27679.1 ps  failing   738 of  54541
   setup ring_clk     wns   1674.8 ps  tns        0.0 ps  failing     0 of    916
   setup rx_clk3      wns     60.2 ps  tns        0.0 ps  failing     0 of     38
   hold worst 17.1 ps
   cells 112751 (taps 12304 more), cell area 18449.5 um2, macro area 35479.9 um2
   core 90326.0 um2, utilization 59.7%
   slvt 8.8% of cells
   [INFO GRT-9011] Tightest area (188.1, 143.6) (190.4, 145.9) um: 122% of what detailed routing can fill; 6.5% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - figure
     - eight banks, RTL a7a7015
     - four banks, first layout
     - four banks, committed
   * - synthesized cells
     - 137,927
     - 94,423
     - 98,993
   * - core (um)
     - 475.20 x 295.92
     - 378.00 x 235.44
     - 380.16 x 237.60
   * - placed cells, taps aside
     - 164,492
     - 110,015
     - 112,751
   * - utilization placed
     - 61.6%
     - 59.9%
     - 59.7%
   * - core_clk WNS / TNS (ps)
     - -544.8 / -3,560,705
     - -160.7 / -474,344
     - -97.5 / -27,679
   * - failing core_clk ends
     - 16,033
     - 5,834
     - 738
   * - SLVT share
     - 20.7%
     - 18.3%
     - 8.8%
   * - global route overflow
     - 0
     - 0
     - 0

The RTL differs between the three columns, so the last two show the layout
and the RTL together. The worst path of each failing pair of units, from the
placement summary (``wires`` counts nets longer than 10 um and repeaters, and
``depth`` means that the path would fail with those at nothing):

.. code-block:: text

   path u_cache -> u_cache                      -97.5 ps  cells  32  repeaters   3  wires   29.9 ps  wire    35 um  span   27 um  depth
   path u_sched.u_release -> u_sched.u_release  -86.5 ps  cells  18  repeaters   5  wires  142.0 ps  wire    99 um  span   59 um  distance
   path top -> u_classifier                     -82.3 ps  cells  21  repeaters   3  wires   39.7 ps  wire    23 um  span    8 um  depth
   path u_sched -> u_sched                      -58.4 ps  cells  17  repeaters   3  wires   45.4 ps  wire    17 um  span   10 um  depth
   path u_sched.u_release -> u_sched.u_near     -57.9 ps  cells  21  repeaters   2  wires   57.4 ps  wire    64 um  span   60 um  depth
   path u_sched.g_bank -> u_sched.g_bank        -51.6 ps  cells  17  repeaters   0  wires    5.2 ps  wire    72 um  span   26 um  depth
   path u_sched.u_near -> u_sched.u_near        -48.2 ps  cells  17  repeaters   4  wires  102.4 ps  wire   121 um  span  104 um  distance
   path u_classifier -> u_classifier            -47.8 ps  cells  20  repeaters   2  wires   29.6 ps  wire    40 um  span   32 um  depth
   path u_crossbar -> u_sched.g_bank            -34.3 ps  cells  18  repeaters   6  wires  148.2 ps  wire    67 um  span   49 um  distance
   path u_cache -> u_classifier                 -34.3 ps  cells  14  repeaters   3  wires  118.6 ps  wire   101 um  span   44 um  distance
   path u_classifier -> g_bank.u_bank           -19.7 ps  cells  20  repeaters   9  wires  230.7 ps  wire   424 um  span  191 um  distance
   path u_cache -> u_table.g_macro               -4.2 ps  cells  19  repeaters   6  wires  155.7 ps  wire   159 um  span  139 um  distance

The router's own list of failing registers (``place.failing.tsv``) agrees: 81
of the 101 failing registers would meet with the best wires that their
distance allows. The misses that remain on logic depth alone are RTL:

.. list-table::
   :header-rows: 1

   * - path
     - worst (ps)
     - cause
   * - ``u_cache.refcount`` to ``refcount``, ``filling``, ``cache_valid``, ``dirty``, ``cache_conn``
     - -97.5
     - RTL, 32 cells of reference count and victim logic in one cycle
   * - ``now`` (registered timebase) to ``u_classifier.c_early``
     - -82.3
     - RTL, the early test after the timebase register
   * - ``u_sched.now_copy`` to ``u_sched.fine_ready``
     - -58.4
     - RTL
   * - ``u_classifier.c_seq`` to ``apply_reserve``, ``apply_drop``, ``apply_credit``
     - -47.8
     - RTL
   * - within ``u_sched.u_release``
     - -86.5
     - placement, 27 of 28 registers meet with their best wires
   * - ``u_link3`` ``link_reset`` to ``u_classifier.a_timestamp``, ``a_seq``
     - -62.0
     - floorplan, the south receiver's reset reaches the classifier in the middle of the height
   * - within ``u_sched.u_near``, ``u_crossbar`` to ``u_sched``
     - -48.2
     - placement, all of them meet with their best wires
   * - ``u_classifier`` to the bank address registers, ``u_cache`` to the table
     - -19.7
     - floorplan, 190 and 140 um

Congestion
----------

Global routing converged to no overflow with 17.2% of the tracks in use. M6,
the only horizontal layer over the macros, is the busiest at 28.4%. The
tightest places of every trial, at 119 to 122%, lie over the field's macros:
most within 3 um of a pin edge (x = 188, 235, 266, 287 and 332 um), where the
gcell covers the macro's blocked M1 to M4 and holds its pins, and a few over
the middle of a west-group macro (x = 203, 214 and 244 um), where the traffic
between the control region and the east group crosses on M5 to M7. They stayed
there with a density of 0.55 to 0.70 and a halo of 1 or 2.5 um, so they are
not channel mouths that soft blockages would clear. The table
pair's pin edges, at 120 to 122% in the eight-bank runs, no longer show among
them. The layout picture shows the west control region and the west group's
channels full, and the east group's channels, the strip between its rows and
the north-east corner nearly empty.

Not checked here: the clock tree, hold after the tree, detailed routing and
sign-off. The timing uses ideal clocks and the memories' typical view with the
specification's 10% derate. The trials on netlist A ran before the outline's
rounding was mended (378.00 um wide, as intended for that netlist); those on
netlist B ran on a core 2.16 um wider than the rounding should have given.
