First placement of the link receiver
====================================

The receiver was synthesized from the RTL of commit ``d622ae2`` and taken
through floorplan, pins, power grid, scan swap and placement with
``make place-ers_link_rx`` (flow commit ``7d5d4f6``, clean checkout, 8 threads).
Synthesis gave 3,088 cells and 1,536 registers (623 um2). The floorplan sized
the core to 34.56 x 43.20 um for 55% after a 30% growth allowance, and the
abstract is 38.88 x 47.52 um. The 34 rising and 34 falling capture flops sit
in one column at the west edge, each lane in the row of its pin.

.. code-block:: text

   setup core_clk     wns     69.9 ps  tns        0.0 ps  failing     0 of    333
   setup rx_clk       wns     86.1 ps  tns        0.0 ps  failing     0 of   2814
   hold worst 17.3 ps
   cells 3369 (taps 401 more), cell area 768.9 um2, macro area 0.0 um2
   core 1493.0 um2, utilization 51.5%

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``ers_async_fifo``
     - 2,228
   * - ``ers_link_framer``
     - 670
   * - ``ers_event_sync`` (2)
     - 115
   * - ``ers_ddr_capture``
     - 68
   * - rest
     - 140
   * - total, hierarchy kept
     - 3,221

The partition meets its clocks at placement with ideal clocks, so its RTL
needs no change for timing. Its views (LEF, and Liberty at SS, TT and FF, each
written in its own session without driving cells) are taken from this
placement and carry no clock tree yet. Global routing showed no overflow and a
tightest spot at 54% of what detailed routing can fill.

Not checked here: the clock tree, the matching of the capture clock branch and
the per-lane skew, which belong to the clock tree stage.
