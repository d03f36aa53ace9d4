First runs of the floorplan check
=================================

``make check-floorplan-LEVEL`` reads the placed DEF, the LEF files and the
level's settings and holds them to the floorplan and scan targets.

On the first placed slice two items failed. ``scan chains`` could not trace
``scan_out[0]`` back to a scan flop, because placement repair had put a chain
of buffers and inverter pairs between the last flop and the output buffer and
the check followed four cells only; it now follows up to forty. ``lane
buffers`` failed because the receivers' port buffers stood 2.5 um inside the
core edge, which split each lane into 4.66 um from the pin and 2.25 um to the
receiver; the placement script now puts each buffer midway between the pin and
the receiver's pin.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - scan chains
     - FAIL, ``scan_out[0]`` does not end on a scan flop
     - pass, 9 chains
   * - lane buffers
     - FAIL, 140 lanes, 6.91 to 6.94 um in all
     - pass, 3.41 to 3.44 um from the pin, 3.47 to 3.50 um to the receiver

To see it fail on a bad input, the placed DEF was copied with one payload
macro turned from N to S:

.. code-block:: text

   FAIL  macro orientation      44 memories, pin edges on channels of 13.5 um or more; g_bank[0].u_bank.g_payload[0].u_payload.u_macro turned S
   1 failed

and the script exited with 1.
