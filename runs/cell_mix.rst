Threshold mix, utilization and pin sides
========================================

``make cell-mix`` counts the standard cells of each level's routed netlist by threshold (the
master's ``_R``, ``_L`` or ``_SL`` suffix); tap, fill and decap cells, memories and the receiver
instances are not counted. The specification allows at most 28% SLVT cells at each level; the flat
total (the top plus four receivers) is reported only. Utilization is the area of cells, taps and
macros (the memories, and at the top the four receivers) over the core rows of the routed DEF, with
the fill and decap masters named in the level's settings left out, held to the level's target
with at most one point over and ten under. Pin sides are judged by calling the floorplan check
(``flow/check_floorplan.py``) on the routed DEF and taking its ``pin sides`` item, which holds each
pin to the side of its group in ``flow/LEVEL.cfg``; its other items are left to it. ``make
cell-mix-ers_link_rx`` and ``cell-mix-ers_slice`` judge one level.

Routed layouts of 03:22
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
     - utilization
     - target
     - pin sides
   * - ers_link_rx
     - 3,618
     - 3,426
     - 174
     - 18
     - 0.5%
     - 54.6%
     - 55%
     - 123 pins, pass
   * - ers_slice
     - 123,272
     - 92,685
     - 17,510
     - 13,077
     - 10.6%
     - 59.6%
     - 62%
     - 763 pins, pass
   * - flat
     - 137,744
     - 106,389
     - 18,206
     - 13,149
     - 9.5%
     -
     -
     -

The check passed. The top's core is 94,058.5 um2, of which cells take 20,176.0, taps 368.4, macros
35,479.9 and fill 35,014.5. The routed netlists hold tap, fill and decap instances (some decaps are
SLVT masters), which is why the count skips them by name. The check takes about 30 s, most of it
in reading the top's DEF twice.

Failure demonstration
---------------------

A scratch copy of the receiver's routed netlist with every RVT master renamed to SLVT, and of its
DEF with ``rx_data[0]`` moved to the east edge, failed both items::

  ers_link_rx     3618      0    174   3444    95.2    54.6       55      802.8      11.7        0.0     678.5    1493.0
  ers_link_rx  pin sides FAIL: 123 pins; rx_data[0] on east, not west
  miss: ers_link_rx: SLVT 95.2% of cells, over 28%
  miss: ers_link_rx: pin sides: 123 pins; rx_data[0] on east, not west
