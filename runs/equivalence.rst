Equivalence of the netlists with the RTL
========================================

``make equivalence-LEVEL`` (``tools/equivalence.mk``) proves the last netlist of
a level, by default the routed ``build/flow/LEVEL/final.v``, equal to the RTL
with the equivalence checker and options named in ``tools/README.rst``. The
reference is written from the Makefile's RTL list, with the receiver as a
black box at the top, and the stages that synthesis leaves in
``build/flow/LEVEL/synth/stages`` guide the search. The report goes to
``build/checks/LEVEL/equivalence.rpt``, and the target fails unless the
checker proves the two equal. No answer within the budget of 900 s counts as a
failure.

The claim is that every power-up of the netlist acts as some power-up of the
RTL, with registers free to be merged or dropped. All outputs and every pin of
the receivers and memories are compared. ``scan_en`` is held at 0 and
``test_mode`` is free. Not covered are glitches on clocks and resets and the
clock-domain crossings, because the rule that guards them is off with several
clocks, the scan shift path and ``scan_out`` (``runs/scan_shift.rst``), and
the inside of the black boxes. The receiver is proved on its own, and the
clock gates are compared by their cell function.

Two things had to be mended before the top proved. The top's stage files
instantiate ``ers_link_rx`` without defining it, so the checker read none of
them and searched without hints: after 14 minutes it gave no answer. The
receiver's port list is now appended to each stage in the work copy, and the
same netlist proved in 28 s. The routed netlists also hold tap, fill and decap
cells without pins (5,792 in the receiver, 200,212 at the top), which the copy
drops.

Results
-------

Every run used 3 threads and the RTL of the working tree at the time.

.. list-table::
   :header-rows: 1

   * - level
     - netlist (sha256)
     - compared
     - registers, RTL / netlist
     - prepare
     - proof
     - result
   * - ers_link_rx
     - placed (``11c41f180bddc786``)
     - 74 outputs
     - 1,553 / 1,553
     - 0.4 s
     - 3.2 s
     - pass
   * - ers_link_rx
     - routed (``7153a402d7a6b712``)
     - 74 outputs
     - 1,553 / 1,553
     - 0.5 s
     - 3.2 s
     - pass
   * - ers_slice
     - placed (``bcd77f8cdb945b42``)
     - 536 outputs, 3,000 box pins
     - 28,045 / 27,978
     - 1.4 s
     - 22.7 s
     - pass
   * - ers_slice
     - routed (``3c8812d65d0c4088``)
     - 536 outputs, 3,000 box pins
     - 28,045 / 27,978
     - 2.2 s
     - 26.6 s
     - pass
   * - ers_slice
     - routed (``246a564cad58f3eb``), against the RTL after commits
       007fbe8 and 068ab65
     - 536 outputs, 3,000 box pins
     - 28,045 / 27,978
     - 2.1 s
     - 789.8 s
     - FAIL, no answer
   * - ers_slice
     - synthesized from the RTL at 3b72e93 (``ccc52a218cb1992e``)
     - 536 outputs, 3,000 box pins
     - 28,045 / 27,978
     - 1.9 s
     - 28.0 s
     - pass

The failing row is a netlist that was routed before the release step and the
assembly changed, so it rightly fails. The 67 registers that the netlist lacks
are constant or unread ones that synthesis removed. The whole target takes
5 s for the receiver and 30 s for the top. A failing top takes 4 to 13
minutes.

.. code-block:: text

   equivalence of ers_slice: PASS (EQUIVALENT, exit 0)
   netlist   build/flow/ers_slice/final.v
   sha256    3c8812d65d0c4088
   clocks    core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk
   held      scan_en=0
   removed   scan_out (both sides)
   boxes     ers_link_rx
   dropped   200212 pin-less instances (DECAP 119464, FILLER 68502, TAPCELL 12246)
   compared  536 outputs, 3000 box pins
   registers 28045 in the reference, 27978 in the netlist
   prepare   2.2 s
   proof     26.6 s

A read past the end of an array
-------------------------------

The first synthesis of the two-read drainer gave no answer after 210 s (and
after 780 s on the routed netlist of the same RTL), with the reason that no
relation between the registers was found. The reference's findings named a
second x source, a read of the wheel bank's three hold registers at
``hold_data[hold_head]``. The head counts 0 to 2 from reset, but the claim
covers every power-up, and with the head at 3 the reference reads x while
the netlist reads some entry. The select now gives code 3 the last entry, so
no state reads past the array. The synthesized netlist of that RTL then
proved in 28.6 s (``053127a6ff8d3451``, 28,398 / 28,331 registers).

Seen to fail
------------

``EQ_FAULT`` changes one cell in the netlist copy. ``make equivalence-selftest``
turns the AND gate before ``u_framer.out_beat[0]`` of the routed receiver (the
beat number in ``beat_data[69:66]``) into the OR of the same size, and passes
only if the check reports a difference.

.. code-block:: text

   equivalence of ers_link_rx: FAIL (NOT EQUIVALENT, exit 1)
   netlist   build/flow/ers_link_rx/final.v
   fault     _4080_ AND3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_R (in the copy)
   differs   beat_data[66] after 18 frames
   prepare   0.5 s
   proof     3.6 s
   equivalence selftest passed: the fault was found

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - fault
     - proof
     - result
   * - ers_link_rx
     - placed
     - AND to OR before the link reset logic
     - 9.1 s
     - FAIL, ``link_reset`` differs
   * - ers_link_rx
     - placed, routed
     - AND to OR before ``u_framer.out_beat[0]``
     - 13.7 s, 3.6 s
     - FAIL, ``beat_data[66]`` differs
   * - ers_slice
     - placed
     - AND to OR before ``g_assembly[0].u_assembly.write_select[0]``
     - 779.2 s
     - FAIL, no answer
   * - ers_slice
     - synthesized
     - AND to OR before ``u_output.out_valid``
     - 221.6 s
     - FAIL, ``out_valid`` differs after 2 frames
   * - ers_slice
     - routed
     - OR to AND before ``u_output.out_valid`` (the routed gate there is an
       OR of inverted terms)
     - 221.5 s
     - FAIL, ``out_valid`` differs after 2 frames
   * - ers_slice
     - routed
     - AND to OR before ``g_assembly[0].u_assembly.write_select[0]``
     - 774.5 s
     - FAIL, no answer

Where a fault at the top lies deep in the data path, the check can end as no
answer after most of the budget instead of a difference with a trace. The
target fails then too, but the report names no failing output, and the
suspects that it lists lie elsewhere. Naming the six resets (held for 4
cycles) brought no answer either, in one run of 868 s on an out-of-date
netlist. Such a fault is best located on the receiver alone or on a
synthesized netlist of the same RTL. A missing netlist or stages folder
fails the target with the reason in the report, without a run.

Open points
-----------

- Glitches, clock-domain crossings and the scan path are not checked here.
- A fault deep in the top's data path can take 13 minutes and give no trace.
- The stages must come from the synthesis of the netlist under proof. Stages
  of another run are only hints, so they cannot make a wrong netlist pass, but
  they can leave the proof without an answer.

Three levels
------------

``make equivalence-ers_bank`` proves the bank's routed netlist against its RTL with its five
memories compared at their pins, and the top is proved with the receiver and the bank as boxes.
``make equivalence-selftest-ers_bank`` turns the AND gate before the bank's
``u_rob.access_store`` register into an OR and passes only on a difference. Figures are in the run
record *Project checks at three levels*.
