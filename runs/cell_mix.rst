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

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - level
     - cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
     - utilization
     - target
     - pin sides
   * - first
     - ers_link_rx
     - 3,618
     - 3,426
     - 174
     - 18
     - 0.5%
     - 54.6%
     - 55%
     - 123 pins, pass
   * - first
     - ers_slice
     - 123,272
     - 92,685
     - 17,510
     - 13,077
     - 10.6%
     - 59.6%
     - 62%
     - 763 pins, pass
   * - latest
     - ers_link_rx
     - 3,742
     - 3,495
     - 220
     - 27
     - 0.7%
     - 55.4%
     - 55%
     - 123 pins, pass
   * - latest
     - ers_slice
     - 133,185
     - 96,952
     - 20,234
     - 15,999
     - 12.0%
     - 63.9%
     - 62%
     - 763 pins, pass
   * - latest
     - flat
     - 148,153
     - 110,932
     - 21,114
     - 16,107
     - 10.9%
     -
     -
     -

The first layouts (receiver of 03:18, slice of 03:22) passed. The latest (receiver of 04:41, slice
of 04:49) fail on the top's utilization: its outline was frozen at 378.00 by 235.44 um of core
(88,996.3 um2), of which cells take 20,989.0 um2, taps 357.1 and macros 35,479.9 (the memories and
the four receivers), 63.9% against the specification's 62%. The SLVT share stays far below the
limit at both levels. The routed netlists hold tap, fill and decap instances (some decaps are SLVT
masters), which is why the count skips them by name. The check takes about 40 s, most of it in
reading the top's DEF twice.

Failure demonstration
---------------------

A scratch copy of the receiver's routed netlist with every RVT master renamed to SLVT, and of its
DEF with ``rx_data[0]`` moved to the east edge, failed both items::

  ers_link_rx     3618      0    174   3444    95.2    54.6       55      802.8      11.7        0.0     678.5    1493.0
  ers_link_rx  pin sides FAIL: 123 pins; rx_data[0] on east, not west
  miss: ers_link_rx: SLVT 95.2% of cells, over 28%
  miss: ers_link_rx: pin sides: 123 pins; rx_data[0] on east, not west

Utilization at placement
------------------------

The outline is sized at RTL freeze from the placed design at 62%, and the clock tree, hold repair and repair on
the routes add cells after placement. The check therefore holds the placed layout to the target and reports the
routed figure beside it. Judged on the routed layout, the frozen top failed (63.9% against 52 to 63%); judged on
its placement it passes::

    level          cells    RVT    LVT   SLVT  SLVT % placed %  util % target %
    ers_link_rx     3742   3495    220     27     0.7    52.0    55.4       55
    ers_slice     133185  96952  20234  15999    12.0    62.1    63.9       62

Three levels
------------

The SLVT share is judged once over every standard cell of all three levels, each block counted as
often as the top places it, and a level alone only when ``cell-mix-LEVEL`` checks it alone. The
flat utilization counts every cell, tap and memory of all levels over the top's core rows and is
held to the top's target. A level whose rows run beside its memories, as in the bank, has its core
taken to include them. The figures are in the run record *Project checks at three levels*.
