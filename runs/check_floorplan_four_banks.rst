Floorplan check and receiver views at four banks
================================================

The floorplan check (``make check-floorplan-LEVEL``) was brought to the
four-bank plan and given a check of the receiver's capture paths. Its new items:

.. list-table::
   :header-rows: 1

   * - item
     - holds
   * - bank field
     - every payload slice in one macro row, banks west to east, slices in bit
       order from the south-west, the field 15 um (one east channel) from the
       east edge, each descriptor macro in a column of its own bank
   * - table macros
     - four table macros centred within 5% of the height on its middle
   * - output order
     - ``out_data`` pins in bit order from the south, on distinct heights
   * - capture paths
     - each ``rx_data`` and ``rx_frame`` lane of the receiver reaches exactly one
       rising and one falling scan flop, and no other cell

On the placed levels of the committed flow (``dec7d6c``) every item passed at
both levels (15 at the slice, 9 at the receiver). To see the new items fail,
the slice's placed DEF was copied with the payload macros of slice 0 in banks 0
and 1 swapped, and the receiver's with a port buffer added on ``rx_data[5]``:

.. code-block:: text

   FAIL  bank field             16 payload macros, 4 banks, 4 slices, field 15.2 um from the east edge; slice 0 has its banks out of order
   1 failed

   FAIL  capture paths          34 lanes, each on one rising and one falling scan flop; rx_data[5] reaches input1, u_capture.fall_q[5]$_DFF_N_, u_capture.rise_q[5]$_DFF_P_
   1 failed

and the script exited with 1 both times.

The receiver's views are now made one corner to a target, each in its own
session, from the constraints without driving cells. A view whose session
fails is deleted, where before a failure at TT or FF left a newer SS view that
made the next run skip the rest. With the TT view deleted by hand, ``make
abstract-ers_link_rx`` made only that view again, and a second call did
nothing. The FF session's log reads no slow-corner library. The placement
stage's key now includes the scan stitching and report scripts that it
sources, which before could change without a new placement.

The landing path of both levels ran as CI runs it: ``make place-ers_link_rx``
and ``make place-ers_slice`` (75 s together, synthesis included), then the early
sign-off on each placed DEF (21 s for the receiver, 4 min 46 s for the slice),
both ``SIGNOFF PARTIAL`` with lock, placement, constrained, exceptions and sdc
passed, and the two floorplan checks.

Not checked here: the function steps of CI (lock, design, bench and the model
tests), which belong to other parts of the project.
