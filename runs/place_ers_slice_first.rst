First placement of the slice
============================

The slice was synthesized from the RTL of commit ``d622ae2`` with the
receiver's placed views and taken through all stages to placement with
``make place-ers_link_rx place-ers_slice`` (flow commit ``7d5d4f6``, clean
checkout, 8 threads, 113 s for both levels).

Size
----

Synthesis gave 189,151 cells and 33,522 registers, 2.5 times the estimate of
75,000 and above the 110,000 cells to which sign-off is known to fit on this
machine. The cell area in the database is 25,096 um2 against the estimate of
14,000, so the floorplan grew the core to 492.48 x 306.72 um (1.606:1) to keep
62% with a 25% growth allowance. A second synthesis with the hierarchy kept
(``make units-ers_slice``) counts the units:

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
   * - ``ers_slot_states``
     - 8
     - 60,856
   * - ``ers_sched`` (of which ``ers_wheel_bank`` x 8: 23,312, ``ers_near_queue``: 11,685, ``ers_release_step``: 4,114)
     - 1
     - 41,899
   * - ``ers_slice``, own logic
     - 1
     - 17,001
   * - ``ers_assembly``
     - 4
     - 14,991
   * - ``ers_rob_bank``
     - 8
     - 12,442
   * - ``ers_ring`` (of which ``ers_counters``: 6,121)
     - 1
     - 10,525
   * - ``ers_conn_cache``
     - 1
     - 9,998
   * - ``ers_crossbar``
     - 1
     - 5,416
   * - ``ers_classifier``
     - 1
     - 4,844
   * - ``ers_read_mux``, ``ers_output``, ``ers_conn_table``, ``ers_credit``, ``ers_core_reset``
     - 
     - 5,579
   * - total
     -
     - 183,551

The slot states take a third of the design: 7,600 cells a bank for 512 state
flops, because each bank has several 256-to-1 read ports and a 256-bit window
test beside its write ports.

Timing
------

.. code-block:: text

   setup core_clk     wns   -492.9 ps  tns -4453786.0 ps  failing 16330 of  69717
   setup rx_clk0      wns    -11.9 ps  tns      -11.9 ps  failing     1 of     38
   setup ring_clk     wns   1512.2 ps  tns        0.0 ps  failing     0 of   2767
   hold worst 17.7 ps
   cells 223076 (taps 20325 more), cell area 30641.3 um2, macro area 60760.6 um2
   core 151053.5 um2, utilization 60.5%
   slvt 20.2% of cells

The misses on core_clk are logic depth, not placement: the worst paths run
through 40 to 50 cells, of which a few inverter chains are wire across the
control region. The failing ends by start and end unit:

.. code-block:: text

   failing u_classifier -> u_sched.u_release          wns   -492.9 ps  ends     12
   failing top -> u_classifier                        wns   -480.0 ps  ends     66
   failing u_classifier -> u_classifier               wns   -475.5 ps  ends     41
   failing u_classifier -> u_sched.g_bank             wns   -471.8 ps  ends   4869
   failing u_crossbar -> g_bank.u_bank                wns   -466.1 ps  ends     75
   failing u_core_reset -> u_sched.u_release          wns   -459.3 ps  ends    275
   failing u_classifier -> u_cache                    wns   -454.4 ps  ends    530
   failing u_sched.u_release -> u_sched.u_release     wns   -449.2 ps  ends    131
   failing u_ring.u_counters -> u_ring.u_counters     wns   -408.0 ps  ends    533
   failing u_sched.u_near -> u_sched.u_near           wns   -384.7 ps  ends   2342
   failing u_classifier -> g_bank.u_slots             wns   -343.5 ps  ends   4027

The classifier's registered decision (``o_bank``, ``o_row``) feeds the slot
states, the wheel heads and the release step in the same cycle; the phase
register in ``u_core_reset`` fans out to every unit that splits the slot; the
counters add their increments in one cycle. These paths need pipeline
registers in the RTL; placement and repair cannot recover 400 to 500 ps.

The one rx_clk0 miss ran from the receiver's falling scan chain to
``scan_out[10]``, placed at the middle of the south edge 400 um away. Moving
the receivers' scan pins to the south-west corner turned rx_clk0 to rx_clk3 to
51 ps or better on the next run (working tree after ``d622ae2``; its core_clk
figures differ because the RTL had changed).

Congestion
----------

Global routing converged to no overflow with 19.8% of the tracks in use. The
tightest spot, at 120% of what detailed routing can fill, lies in a bank
channel at the boundary of two macro rows (376, 182 um), and 2.8% of the die is
above 100%.

Not checked here: the clock tree, hold after the tree, detailed routing and
sign-off. The timing uses ideal clocks and the memories' typical view with
the specification's 10% derate.
