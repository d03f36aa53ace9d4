GDS merge of both levels
========================

The GDS of each level is streamed in KLayout by ``flow/gds.py`` from the level's
routed DEF, the technology and cell LEFs, the platform's ``asap7.lyt`` and the
cells' GDS. Every component is placed as an instance of the cell's own layout,
and the LEF geometry is never used (macro resolution mode 2). At the top the
partition comes from its own merged GDS, and both memories are written as empty
cells. The LEFs are passed with absolute paths and the LEFs beside the DEF are
not read, so the result does not depend on the folder that it is run from. Via
cells carry the design's name as a prefix, so those of the partition and those of
the top never share a name. ``flow/gds.mk`` holds the rule
``build/flow/LEVEL/final.gds``, which depends on the partition's GDS and
abstract at the top.

The written file is read back and held to the DEF. The script fails and writes
no GDS on a mismatch in any of the following:

- the instances of each cell in the top cell, their number and their places and
  orientations, as the DEF's components and the LEF sizes give them,
- the wire shapes on each routing layer (segments and patches),
- the via instances, counted from the DEF's routing with arrays expanded,
- the labels of the DEF's pins on the layer map's label layers, and pin shapes on
  its pin layers,
- the die outline on the map's DIEAREA layer.

Before it writes, each master cell is compared with its source layout (size,
instances and shapes), a black box must be empty, a block's outline must match
its abstract, and a cell that two GDS files both hold must be the same in both.

Runs
----

The routed levels were merged with the rule in a scratch build folder, on one
core, from the ``final.def`` files present in the flow's build folder at the time.

.. list-table::
   :header-rows: 1

   * - DEF
     - instances
     - wire shapes
     - vias
     - pins
     - time
     - peak memory
   * - gcd example, routed by the stock flow
     - 694
     - 2,785
     - 3,186
     - 56
     - 0.3 s
     - 0.1 GB
   * - ``ers_link_rx`` routed
     - 9,356
     - 38,916
     - 41,450
     - 123
     - 2 s
     - 0.1 GB
   * - ``ers_slice`` placed
     - 131,574
     - 46,767
     - 139,491
     - 763
     - 12 s
     - 0.4 GB
   * - ``ers_slice`` routed
     - 345,062
     - 1,631,106
     - 1,672,954
     - 763
     - 60 s
     - 1.2 GB

.. code-block:: text

   gds: 4 layouts read, 733 cells (26.5 s)
   gds: streamed as empty cells: fakeram_256x128 (16) fakeram_256x64 (8) (26.5 s)
   gds: build/gds/mk/ers_slice/final.def read, 332 cells (35.8 s)
   gds: build/gds/mk/ers_slice/final.gds: 345062 instances of 283 cells, 7887071 via cuts
        (V1 6233247 V2 709022 V3 311967 V4 215382 V5 73646 V6 119717 V7 128828 V8 95262),
        1631106 wire shapes, 1672954 vias, 763 pins (60.1 s)

The routed top's GDS is 225 MB. Of its minute, 26 s go to reading the DEF's
sections for the check, 9 s to KLayout's DEF reader and 22 s to the read-back.
The only warning is KLayout's note that the DEF's unit (1 nm) is not the map's
database unit (0.25 nm), which is a plain scaling.

Failures on bad inputs
----------------------

Each of these ended with exit code 1 and left no GDS:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - a DEF that does not exist
     - ``missing input .../nothere.def``
   * - the technology LEF without its nine VIA definitions
     - ``read back: 3710 vias, the DEF has 41450``
   * - the top without ``--blackbox fakeram_256x128``
     - ``cells without a layout: fakeram_256x128``
   * - the top without the partition's GDS
     - ``cells without a layout: ers_link_rx``
   * - the partition's outline 0.1 um narrower than its abstract
     - ``the outline of ers_link_rx ... is (0,0;38.78,47.52), its LEF gives 38.88 by 47.52``
   * - a DEF cut before its components
     - ``... has no components``

The second case is the one that a stock stream can let through. KLayout printed
37,741 warnings (``Invalid via name: VIA12``) and went on writing, and only the
count of vias that were read back stopped it.

Not checked
-----------

Wires are compared by count on each layer, not by coordinates, and a label by its
name, not by its layer or position. Connectivity is left to sign-off's LVS. The
DEF is read by regular expressions written for the router's output. A construct
that they do not follow shows up as a count mismatch, which fails the run. Macros
with an ORIGIN or FOREIGN offset are refused. The memories carry no pin shapes in
the GDS. The read-back uses KLayout, the same reader that wrote the file.
