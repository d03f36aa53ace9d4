Four-state reset simulation
===========================

``make xprop-LEVEL`` (``tb/checks.mk``) runs the level from an unknown state
through its resets, once on the RTL and once on the netlist
``build/flow/LEVEL/final.v``, and writes ``build/checks/LEVEL/xprop.rpt``. The
simulator runs in four states with no random initialization. Every reset is
asserted from time 0 and held for 40 ns, which covers the 20-ns minimum of
``core_rst_n`` and ``ring_rst_n`` and the 4-ns minimum of each link reset, and
all are then released together. The clocks run at their functional periods in
unrelated phases, the framing lanes carry the idle code, ``ring_in_valid``
stays 0, and ``timebase`` counts in ns. At the top the receivers are the
receiver's own routed netlist.

From 20 ns on, each output is sampled at every falling edge of its clock until
the run ends (500 ns after the release for the receiver, 1,000 ns for the top).
A control output must never be unknown. A data output (``out_conn``,
``out_data``, ``ring_out_data``, ``beat_data``) may be unknown only while its
valid is 0, since the interface leaves it free then. Where the specification
gives a value during reset, it is checked too.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - value in reset
   * - ers_link_rx
     - ``beat_valid``, ``link_reset``, ``frame_error``, ``crc_error``
     - ``link_reset`` 1 and ``beat_valid`` 0 from the fourth ``core_clk`` edge
   * - ers_slice
     - ``out_valid``, ``cr_return[3:0]``, ``ring_out_valid``
     - ``out_valid`` and ``cr_return`` 0 from the third ``core_clk`` edge,
       ``ring_out_valid`` 0 from the third ``ring_clk`` edge

The RTL runs with the design's assertions off. With them on, ``grant_matches``
in each ``ers_wheel_bank`` and ``phase_matches`` in ``ers_release_step`` fail at
the first ``core_clk`` edge (0.333 ns), because ``disable iff (rst)`` does not
disable on a reset that is still unknown there.

Results
-------

Each run takes under 3 s, and every output was unknown at time 0 in each.

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - routed netlist
   * - ers_link_rx
     - pass
     - FAIL, every output unknown from the first sample after the release (41.958 ns) to the end
   * - ers_slice
     - pass
     - FAIL, ``cr_return`` unknown from 51.948 ns and ``out_valid`` from 63.936 ns to the end,
       ``ring_out_valid`` passes

.. code-block:: text

   output           kind     samples unknown first (ns)  last (ns) in reset wrong X at 0  result
   beat_valid       control      780     748     41.958    539.460       30     0    yes  FAIL
   link_reset       control      780     748     41.958    539.460       30     0    yes  FAIL
   frame_error      control      780     748     41.958    539.460        -     0    yes  FAIL
   crc_error        control      780     748     41.958    539.460        -     0    yes  FAIL
   XPROP FAIL

The cause lies in the receiver's reset handshake (``ers_link_reset``). Its state
register is cleared to ``REQUEST`` by the core reset unless the state is
``RELEASE``. In the netlist ``state[0]`` is cleared but ``state[1]`` stays
unknown, so the state may be ``REQUEST`` or ``RELEASE`` and the exception itself
is unknown. The receive side's reset request comes from that state, the receive
side's activity returns to it through a synchronizer, and the loop never leaves
X. The RTL passes only because an ``if`` with an unknown condition takes its
``else`` branch and a ``case`` on an unknown state takes its ``default``. Two runs
by hand confirm the cause. With ``state[1]`` forced known for 5 ns during the
reset, the receiver's netlist ran without an unknown output. The top's netlist
around the receiver's RTL (``make xprop-diagnosis-ers_slice``) also passes, so
the top's unknowns come from the receivers. Silicon resolves the state to 0 or 1
and leaves the loop, so this is a fault of the four-state netlist model. The
check stays failed until the handshake's reset clears the state whatever its
value.

Seen to fail
------------

``make xprop-selftest`` removes the reset of the credit counters
(``pending[p] <= 4'd0``) from a copy of ``ers_credit.sv`` and runs the slice's
RTL with it. The target passes only when the report fails on ``cr_return``.

.. code-block:: text

   cr_return[0]     control     1531    1498     42.624   1039.626       30     0    yes  FAIL
   RTL with the reset of the credit counters removed: cr_return[0]: unknown in 1498 of 1531 samples, 42.624 to 1039.626 ns
   XPROP FAIL

A missing netlist gave ``XPROP FAIL``, with the simulator's exit status 1, no end of
the run and every output of that run not reported.

Limits
------

The links and the ring carry no traffic, so unknowns that only data would bring
out (memory contents, unwritten descriptors) are not reached. The reset
lengths and the release in one step are a single case; resets alone and
releases in other cycles belong to the testbench.

Three levels
------------

The bank's bench is written from its netlist's ports by ``scripts/xprop.py bench``: ``rst`` is held
for 40 ns from time 0, ``core_clk`` runs at 0.6667 ns, every other input is 0, and every output is
a control output except the data outputs that ``tb/checks.mk`` names with their valid. The top's
bench leaves the scan ports unconnected, so it does not depend on their width.
``make xprop-selftest-ers_bank`` cuts the bank's reset input in a copy of its netlist and passes
only when a control output fails. Figures are in the run record *Project checks at three levels*.
