Flat timing of the slice with its four receivers
================================================

The sign-off command times each level alone, and the top through the receiver's Liberty view. The
flat run links the top's routed netlist with the receiver's routed netlist for ``u_link0`` to
``u_link3``, reads the top's SPEF and the receiver's SPEF once for each copy (``read_spef -path``),
and times both modes at SS and at FF, one corner and mode in each OpenSTA session. The
constraints are the top's own (``constraints/ers_slice_func.sdc`` and ``ers_slice_shift.sdc``), read
from the project's root after the parasitics, with the clock tree marked as built and every clock
propagated. They set the 5% early and late derates on cells and nets and the 10% on the memories, so
the script adds none. ``make flat-timing`` runs it (``scripts/sta/checks.py flat-timing``) and
writes ``build/checks/flat_timing.rpt``, with the worst paths of each session in
``build/checks/sta/timing_*.paths.rpt``.

The check fails on any end below zero slack that ``scripts/flat_timing.pending`` does not list
(a row is ``check mode corner end reason``, where only ``*`` is a wildcard), on a pending row that
matches no failing end, and whenever a session cannot be judged: a missing netlist or SPEF, a SPEF
older than its netlist, a module that links as a black box (only tap, fill and decap cells may), a
loaded net without parasitics, a netlist or SPEF that changes while a session reads it, a session
that ends with an error or runs past its time limit, and a record line that it does not parse or a
section that is missing.

Results
-------

The first routed layouts (receiver and slice of 03:18 and 03:22) failed, and the latest (receiver
of 04:41, slice of 04:49, built after the receiver's capture branch was driven from its pin again
and hold was repaired at SS and FF together) pass:

.. list-table::
   :header-rows: 1

   * - layout
     - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - setup ends
     - hold WNS (ps)
     - hold TNS (ps)
     - hold ends
   * - first
     - func
     - SS
     - -7.6
     - -15.9
     - 5
     - 10.9
     - 0
     - 0
   * - first
     - func
     - FF
     - 112.2
     - 0
     - 0
     - -26.1
     - -6,443.6
     - 1,011
   * - first
     - shift
     - SS
     - 381.8
     - 0
     - 0
     - 13.3
     - 0
     - 0
   * - first
     - shift
     - FF
     - 537.2
     - 0
     - 0
     - -19.7
     - -2,784.5
     - 346
   * - latest
     - func
     - SS
     - 12.5
     - 0
     - 0
     - 22.5
     - 0
     - 0
   * - latest
     - func
     - FF
     - 112.2
     - 0
     - 0
     - 8.9
     - 0
     - 0
   * - latest
     - shift
     - SS
     - 360.7
     - 0
     - 0
     - 25.1
     - 0
     - 0
   * - latest
     - shift
     - FF
     - 521.3
     - 0
     - 0
     - 9.5
     - 0
     - 0

On the first layouts one path across a partition edge failed: the receiver's FIFO valid flag into
the first assembly buffer's clock gate, which the top alone times against the receiver's view::

  setup  out  func   SS         -7.6  g_assembly[0].u_assembly.g_buffer[0].g_beat[5].u_gate_beat.u_icg/ENA / u_link0/u_fifo.read_valid$_DFF_P_/QN
  setup  out  func   SS          5.2  g_assembly[0].u_assembly.g_buffer[1].g_beat[5].u_gate_beat.u_icg/ENA / u_link0/u_fifo.read_valid$_DFF_P_/QN

The other misses lay within the top: hold at FF into the memories' write data (672 ends in the
banks, 220 in the table, up to 26.1 ps) and four cache write-back bits at SS (-7.0 ps), which the
top's own sign-off times too. No path inside a receiver failed. Those layouts came from a flow that
repaired hold at SS alone.

On the latest layouts the closest paths across an edge are::

  setup  in   func   SS         87.6  u_link3/u_capture.fall_q[15]$_DFF_N_/D / rx_data3[15]
  setup  out  func   SS         46.2  u_classifier.a_timestamp[15]$_DFF_P_/D / u_link3/u_link_reset.link_reset$_DFF_P_/QN
  hold   in   func   FF         21.5  u_link3/u_core_reset.meta$_SDFF_PP0_/SI / scan_in[20]
  hold   out  func   FF         35.4  u_ring.u_counters.g_count[27].increment$_DFF_P_/D / u_link3/u_crc_event.target_pulse$_DFF_P_/QN

The worst hold, 8.9 ps at FF, is within the top. No pending file is needed.

Each session took 330 to 400 s on one thread and held about 2.7 GB. Two run at a time, so the whole
check takes about 12 minutes (737 s on the latest layouts). Most of a session passes before the
first report, which is written right after the constraints and appeared about 4.5 minutes into
each func session. Once the tree is built, the constraints' port budgets measure the mean clock
arrival over every register.

Failure demonstration
---------------------

On copies of the records and inputs in a scratch folder, each of these was seen to fail the check:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - pending rows ``hold * FF g_bank[*].u_bank.*`` and ``setup shift SS u_link9/*``
     - 775 ends listed, 587 not listed, one row that matches no failing end: FAIL
   * - a records line renamed from ``figures`` to ``figure``
     - ``unparsed line``: FAIL
   * - the boundary section removed
     - ``boundary section missing``: FAIL
   * - the last line (``done``) removed
     - ``the session did not finish its records``: FAIL
   * - a 30 s session limit
     - ``timed out after 30 s``: FAIL

Notes on the constraints
------------------------

The top's constraints serve flat timing unchanged, with two differences from the top alone. Their
crossing exceptions find the receivers' FIFO words and synchronizer first stages through
``get_cells -hierarchical`` (4,480 words, 1,120 in each copy), so the receivers' crossings keep
their bounds. The budgets that count from the mean clock arrival (``at_mean_arrival``) average over
the receivers' registers as well as the top's, so their reference pin can differ from the one the
top alone uses. The receiver's own budgets on its beat interface do not apply flat, where the real
paths are timed instead.

Three levels
------------

The flat run now links the routed netlists of both blocks under the top and reads each block's SPEF
once for each of its instances, which it takes from the top's routed netlist. Failing ends are
counted as crossings, ends inside a receiver, ends inside a bank and ends in the top, and the
boundary paths run through the pins of all twelve instances. The figures are in the run record
*Project checks at three levels*.
