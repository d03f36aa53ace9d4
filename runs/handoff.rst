Hand-off of the frozen layouts
==============================

``make handoff`` was run on copies of the routed layouts of commit ``f044861`` (RTL ``068ab65``), both levels'
database, DEF, netlist, SPEF and GDS and the receiver's abstract, with ``LAYOUTS`` naming the copies::

   make handoff LAYOUTS=build/layouts THREADS=1 -j2

It took 3 min 5 s and wrote 25 files: for each level the GDS, the LEF, the routed netlist, Liberty and SPEF at SS,
TT and FF and the SDC of ``func`` and ``shift``, then the pin order, the lane table and its report, and the
folder's ``README.rst``. Every Liberty session of the slice took about a minute. The pin items of the floorplan
check passed at both levels, and the lane check passed from its records of the same layouts.

Parasitics for each corner
--------------------------

Before, the hand-off copied the one ``final.spef`` that the flow's final stage writes. The sign-off command
times every corner with its own SPEF (slow with maximum RC, fast with minimum, typical), and ASAP7 has one rule
set for all three. The router sets the cut layers' resistances from the kit's RC file when a stage loads the
database (V1 reads back 17.2 ohm), so the flow's extraction already carries them. A first version of the view
session extracted the database again for each corner: the receiver's SPEF had the same resistance as
``final.spef``, 1,152,885.7 ohm summed over its 3,790 nets. The hand-off therefore copies the flow's extraction
for each corner, and each corner's Liberty is written from its own copy.

The sign-off command's own extraction of the same receiver gives 1,176,564.7 ohm, 0.3% to 7.2% more on every net
(2.1% at the median). It extracts a database that it exports from the DEF itself. The cause of the difference was
not found.

Driving cells
-------------

The views are written one corner a session, from constraints without driving cells. The slice's common
constraint file now leaves its driving cells out under ``SDC_VIEWS`` as the receiver's does, and the view
session is the receiver's abstract script. The former view script removed them with ``set_drive 0``, which
the router answered with ``set_drive: a driving cell holds the port``. With this router the receiver's SS model
came out byte for byte the same with the driving cells set, with ``set_drive 0`` and without them, and equal
to the flow's abstract, so the 25 ps that a driver would add to every arc did not show here. The models differ
by corner as they should, for example the first entry of ``out_valid``'s rise from ``core_clk`` in the slice's
models::

   ers_slice_SS.lib 494.19
   ers_slice_TT.lib 366.18
   ers_slice_FF.lib 293.99

Each mode's SDC is written by the timer on the routed database at SS, after the mode's file is read, so the
reference pins of the mean-arrival budgets are written out. The slice's ``func`` file holds its two case
analyses, the derates, driving cells and loads and the crossing bounds, the ``shift`` file its eight case
analyses.

Clock and port figures
----------------------

The core clock check on the same copies gave the figures of the README. The flat sessions took 310 s each, two at
a time::

   level                  corner  sinks memories insertion   least   skew late max  time s
   ers_link_rx            SS        135        0      94.6    88.1    6.5    102.1       9
   ers_link_rx            FF        135        0      57.9    52.9    5.0     62.3       9
   ers_slice flat         SS      27937       24     333.0   284.5   48.5    357.2     310
     memories             SS         24              333.0   303.2   29.8  latest g_bank[1].u_bank.g_payload[2].u_payload.u_macro/clk
     top registers        SS      27373              312.0   289.3   22.7  latest g_assembly[1].u_assembly.g_buffer[0].g_beat[4].beat_q[28]$_DFF_P_/CLK
   ers_slice flat         FF      27937       24     212.7   183.4   29.2    227.6     309
     memories             FF         24              212.7   196.0   16.7  latest g_bank[3].u_bank.g_payload[3].u_payload.u_macro/clk
     top registers        FF      27373              207.3   184.7   22.6  latest g_bank[3].u_bank.capture_payload[145]$_DFF_P_/CLK
   clock_tree: PASS (final)

The sign-off command's report on these layouts gives the mean clock arrival at the slice's port registers, from
which the core-clock and ring budgets count::

   port_skew/func/SS/core_clk  0.012809 ns (at most 0.033334), u_output.out_data[503]$_DFF_P_/CLK at 0.3159, mean 0.3031
   port_skew/func/TT/core_clk  0.01189 ns (at most 0.033334), u_output.out_data[331]$_DFF_P_/CLK at 0.2476, mean 0.2357
   port_skew/func/FF/core_clk  0.012743 ns (at most 0.033334), u_output.out_data[331]$_DFF_P_/CLK at 0.2108, mean 0.1981
   port_skew/func/SS/ring_clk  0.0014003 ns (at most 0.25), u_ring.u_ring_cfg.u_node.data_low[5]$_DFFE_PP_/CLK at 0.1502, mean 0.1488
   port_skew/func/TT/ring_clk  0.0015787 ns (at most 0.25), ... mean 0.1136
   port_skew/func/FF/ring_clk  0.0016929 ns (at most 0.25), ... mean 0.09318

The scan chain table of the layout gives 3,422 flip-flops on each of chains 0 to 6, 3,419 on chain 7 and 454 on
chain 8, and 1,367, 34 and 135 on the receiver's chains 0, 1 and 2, as in the run record of the scan shift
simulation.

Seen to fail
------------

The folder's list stops the hand-off on a file that it does not expect and on one that is missing: with an
old-style ``ers_slice/ers_slice.spef`` left in the folder it failed with ``not a view of this hand-off:
ers_slice/ers_slice.spef (remove it)``, and without ``ers_link_rx_TT.lib`` with ``missing
build/handoff/ers_link_rx/ers_link_rx_TT.lib``.

Not checked
-----------

The handed-off views were not read back by a timing session of their own: no flat run was made from the
hand-off folder's netlists, SPEF and written SDC, and the models were not compared with the sign-off command's
timing. The GDS, netlists and SPEF are copies of the flow's files, checked only by their checksums in the
folder's list.
