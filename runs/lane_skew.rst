Receive lane skew
=================

Each of the 136 receive lanes (four links of 32 data and 2 framing lanes) is captured by one
rising-edge and one falling-edge flip-flop in its receiver. The check measures, on the flat routed
design of the flat timing run, the data delay from the lane's pin to each flop's D and the clock
delay from the link's rx_clk pin to that flop's clock pin, on the flop's own edge, with the top's
port buffers and every buffer of both levels included:

    skew = data delay (pin to D) - clock delay (rx_clk pin to CK)

The window at the pin is 150 ps before and after each edge. A lane whose data reaches its flop
``skew`` later than the clock sees that window shifted by ``skew``: its setup margin at the flop is
150 - skew - setup time - 20 ps of uncertainty, and its hold margin 150 + skew - hold time - 8 ps.
The specification's limit of ±35 ps on the skew keeps both sides of the window balanced whatever
the lane, so the per-lane figure is this difference, and not either delay alone. Each delay is taken
midway between its early and late value, which takes out the 5% derates; both data transitions are
taken, and each delay counts from the pin's own driving cell (BUFx4 on every lane and clock pin).
The early and late extremes (early data against late clock, and the reverse) are listed beside it
but not judged. ``make lane-skew`` runs it in func mode at SS and FF and writes
``build/checks/lane_skew.rpt`` and the table ``build/checks/lane_skew.tsv``; the check fails if a
lane is missing, does not reach exactly one rising and one falling flop, or is outside ±35 ps.

Routed layouts of 03:22 (before the receiver's capture branch was rebuilt)
---------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - flop edge
     - skew (ps)
     - lanes outside ±35 ps
     - data delay, slower transition (ps)
     - clock delay (ps)
   * - SS
     - rise
     - -45.3 to 0.4
     - 71
     - 109.9 to 141.3
     - 138.0 to 142.6
   * - SS
     - fall
     - -20.1 to 21.8
     - 0
     - 148.2 to 169.7
     - 145.1 to 149.7
   * - FF
     - rise
     - -36.9 to -20.5
     - 46
     - 52.4 to 66.5
     - 83.8 to 88.7
   * - FF
     - fall
     - -22.6 to -8.7
     - 0
     - 69.3 to 79.6
     - 85.4 to 90.2

The check failed: 117 flop and corner pairs on data lanes lie outside the limit, all on the rising
edge, and spread evenly over the four links. The cause is in the receiver's layout. Its hold repair
had put two to four buffers in front of every capture flop (34 flops with three, 18 with two, 16
with four), so the data delay depends on how many a lane got, and the top added one more on some
lanes (``hold21437`` on ``rx_data3[14]``). The clock came through two tree buffers ahead of the
capture branch. One lane at SS from the flat timing run's report::

   13.62  664.83 ^ input113/Y (BUFx3_ASAP7_75t_SL)
   22.57  687.39 ^ hold21437/Y (BUFx2_ASAP7_75t_R)
   30.06  717.45 ^ u_link3/hold386/Y (BUFx4_ASAP7_75t_R)
   22.77  740.23 ^ u_link3/hold451/Y (BUFx2_ASAP7_75t_R)
   24.74  764.97 ^ u_link3/hold387/Y (BUFx2_ASAP7_75t_R)
   23.83  788.80 ^ u_link3/hold431/Y (BUFx2_ASAP7_75t_R)
   ...
   33.16  568.22 v u_link3/clkbuf_0_rx_clk/Y (BUFx24_ASAP7_75t_L)
   37.74  605.96 v u_link3/clkbuf_leaf_0_rx_clk/Y (BUFx12f_ASAP7_75t_L)
   50.61  656.56 v u_link3/rx_clk_capture313/Y (BUFx16f_ASAP7_75t_L)

The table of that run is kept as ``runs/lane_skew_before_capture_branch.tsv``. The two sessions
took 360 s each, two at a time.

Failure demonstration
---------------------

The check failed on the layouts above, which is a real miss. With the receiver's SPEF removed from
a scratch copy of the inputs it stopped with ``missing .../ers_link_rx/final.spef``, and it failed
in the same way on the placed layouts, whose rx_clk nets have no tree yet (skew down to -240.8 ps).
