Scan shift simulation
=====================

``make scan-shift-LEVEL`` (``tb/checks.mk``) shifts a pattern through every scan
chain of the routed netlist ``build/flow/LEVEL/final.v`` and holds the result to
the level's chain table ``build/flow/LEVEL/scan_chains.tsv``. The report goes to
``build/checks/LEVEL/scan_shift.rpt``, and the target fails on any miss, on a
missing netlist or table, and on a simulation that ends early, times out or
leaves a record that cannot be read.

``scripts/scan_shift.py`` writes the testbench from the table. Every clock
toggles at 4.0 ns in one phase, ``scan_en`` and ``test_mode`` are 1, the resets
are held off and the other inputs are 0. The netlist runs in four states from X
with the platform's cell models (``scripts/sim_cells.py`` renames the RVT models
for the LVT and SLVT cells) and the memories' models from ``tb/models``. At the
top each ``u_link`` instance is the receiver's own routed netlist, and top
chains 9 to 20 are held to the receiver's table (chain 9+3p+j is chain j of
``u_linkp``).

Each chain gets its own stretch of one degree-20 maximal-length sequence. The
run lasts the longest chain plus 85 cycles. A chain is loaded half a cycle
before its own edge and read half a cycle after it, so a flop on the wrong edge
shows up one cycle early or late. The check has two parts:

- ``scan_out`` must follow ``scan_in`` after exactly the table's length, inverted
  when the length is odd, because every flop has only QN.
- In the last 21 cycles the QN of every flop is read by its instance name and
  compared with the value that its table position predicts. No two flops of the
  run see the same 21-bit window, and no window is the complement of another, so
  a swapped pair, a flop on another chain, a chain on the wrong port or an
  inverted link always fails on the flops concerned.

Results
-------

Both levels were run on the routed netlists (receiver sha256 ``02d024849e052efe``,
top ``07a614c037cec3b0``) and on the placed ones, with the same result.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - cycles
     - simulation (compile and run)
     - whole target
     - result
   * - ers_link_rx
     - 3
     - 1,536
     - 1,452
     - 0.2 to 0.4 s
     - 0.9 s
     - pass
   * - ers_slice
     - 21
     - 33,971
     - 3,507
     - 3.9 to 4.7 s, 0.9 GB
     - 10 s
     - pass

The top's netlist takes about 6 s to read in Python, which is most of the
target's time.

.. code-block:: text

   chain  scan_in      clock     edge length measured polarity  order                  result
       7  scan_in[7]   core_clk  rise   3419     3419 inverted  3419/3419 flops        pass
       8  scan_in[8]   ring_clk  rise    454      454 true      454/454 flops          pass
       9  scan_in[9]   rx_clk0   rise   1367     1367 inverted  1367/1367 flops        pass
      10  scan_in[10]  rx_clk0   fall     34       34 true      34/34 flops            pass
      11  scan_in[11]  core_clk  rise    135      135 inverted  135/135 flops          pass
   21 of 21 chains pass, 33971 flops
   SCAN SHIFT PASS

Seen to fail
------------

``make scan-shift-selftest`` copies the receiver's routed netlist, leaves the SI
pin of position 60 of chain 2 open and exchanges positions 100 and 900 of
chain 0 by rewiring their SI pins, then runs the check on the copy against the
unchanged table. The target passes only when chains 0 and 2 fail and chain 1
passes.

.. code-block:: text

   chain  scan_in      clock     edge length measured polarity  order                  result
       0  scan_in[0]   rx_clk    rise   1367     1367 inverted  1365/1367 flops        FAIL
       1  scan_in[1]   rx_clk    fall     34       34 true      34/34 flops            pass
       2  scan_in[2]   core_clk  rise    135        - -         60/135 flops           FAIL

   chain 0 position 100 u_framer.beat_data[31]$_DFF_P_: 12 of 21 snapshots differ, read 101000111110011101010
   chain 0 position 900 u_fifo.g_entry[13].word[37]$_DFF_P_: 12 of 21 snapshots differ, read 011001111011100110001
   chain 2 position 60 u_fifo.read_data[15]$_DFF_P_: 21 of 21 snapshots differ, read xxxxxxxxxxxxxxxxxxxxx
   SCAN SHIFT FAIL

The exchanged pair keeps the chain's length and polarity, so only the reading
by name finds it. A copy of the table with chain 1 marked ``rise`` failed with
length 35 against 34 and 0 of 34 flops in place. A missing netlist and a
time-out of one second each gave ``SCAN SHIFT FAIL``.

Limits
------

The models carry no delay, so the run says nothing about hold on the shift
paths, which the timing checks of the shift mode cover. Capture is not
simulated, and neither are clock gates with ``scan_en`` low. The netlist trace
at the end of the report follows buffers and inverters from each ``scan_in``
and is there for diagnosis only.

Three levels
------------

The bank is checked alone against its own table, and at the top its chains are placed in the top's
chains where the netlist enters them, each exactly once (run record *Project checks at three
levels*). ``make scan-shift-selftest-ers_slice`` crosses the scan inputs of the first two chains of
``g_bank[0].u_bank`` in a copy of the top's netlist and passes only when both top chains that hold
them fail.
