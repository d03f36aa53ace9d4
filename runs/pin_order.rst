Pin order of the routed layouts
===============================

The pin order is now a rule of the floorplan settings (``pin_order`` and ``centre_pins`` in each level's
settings), separate from the pin groups that place the pins. Every edge lists its pins from its south end (west
and east edges) or its west end (north and south edges), with the edge's layer, and the floorplan check holds a
layout to it in three items: ``pin order`` (each edge holds exactly its listed pins, in that order, at distinct
positions, and every signal pin is listed), ``pin layers`` and ``centre pin`` (``core_clk`` within one track
pitch of the middle of the north edge, 0.048 um on M5). CI runs them on the placed layouts with the rest of the
check, and ``make pin-order`` and the cell-mix check (``make sta-checks``) run them alone on the routed DEFs with
``--only pins``. ``make pin-order`` also writes the *Pin order* tables from the routed DEFs.

Run
---

The check and the tables were run on copies of the routed and placed layouts of commit ``f044861`` (RTL
``068ab65``), the layouts of the README's figures. Both levels pass every item, placed and routed::

   ers_slice:
   pass  pin sides              763 pins
   pass  output order           512 out_data pins, bit 0 at 4.8 um, bit 511 at 230.1 um
   pass  pin order              west 148, north 46, east 523, south 44 pins in the settings' order
   pass  pin layers             761 pins on their edge's layer
   pass  centre pin             core_clk on north, -0.012 um from the middle of the north edge, within 0.048 um
   0 failed

The layout keeps the order of the data flow: on the west edge the links run from link 0 in the north to link 3
in the south, each link's ``rx_rst_np``, data lanes 0 to 15, ``rx_clkp``, lanes 16 to 31 and framing lanes 0 and
1 from south to north in front of its receiver's own pins, with ``cr_return[p]`` 4.4 um below the link's lowest pin. The
timebase and the ring sit on the north edge from 14% to 42% of the width, west of ``core_clk``, which lies
0.012 um west of the middle (the track grid of M5), and ``core_rst_n``. The east edge carries ``out_data[0]`` to
``out_data[511]``, ``out_conn[0]`` to ``out_conn[9]`` and ``out_valid`` in bit order from the south. The south
edge carries the receivers' chains 20 to 9 from 2% to 10% of the width and the top's test ports from 30% to 70%.
No pin departs from the order, so ``flow/pins.tcl`` needs no change. The pin table of the specification
(section *Pins*) did not list the receivers' chains at 2% to 10% of the south edge, and now does.

Seen to fail
------------

Each fault was put into a copy of a DEF, and the check was run on the copy with ``--only pins``, or whole on a
placed copy. The routed swap was also run through the cell-mix check, which failed with
``miss: ers_slice: pin order``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - fault
     - DEF
     - item that failed
   * - ``rx_data2[4]`` and ``rx_data2[5]`` swapped
     - routed, placed
     - ``pin order``: west, pin 44 from the south end is ``rx_data2[5]``, the order has ``rx_data2[4]``
   * - ``core_clk`` moved 10 um west
     - routed
     - ``centre pin``: -10.012 um from the middle of the north edge
   * - ``out_conn[3]`` moved to the north edge
     - routed
     - ``pin sides`` and ``pin order``: north, 47 pins against 46 in the order
   * - ``timebase[7]`` on M6
     - routed
     - ``pin layers``: ``timebase[7]`` on M6, not M5

Not checked
-----------

The order is held against the project's own settings. The I/O die's bump map, the framer's pin order and the
chip's scan routing are not part of the project, so the match of the west, east and south edges with their
neighbours is not checked. Pin spacing and access are left to the router and the sign-off command's routing
check.
