Testbench run time
==================

The twelve runs of the slice's testbench simulate about 6 to 8 us of time per second of Verilator, whether the
slice is busy or idle, since most of the work is the evaluation of the design at every edge of the core and link
clocks. On main (``b0af6a6``) 245 of the 374 simulated microseconds were configuration before the epoch. Every
run configures each of its connections by a read, a disabling write and a write (design review G1), 256
connections over the twelve runs, and each took about 0.9 us:

- the sequence sent 15 ring packets, with TBL_ADDR and TBL_DATA_HI written again for each of the two writes;
- each packet was followed by an idle ring cycle, so it took 9 cycles where the ring takes packets back to back;
- each read and each poll of STATUS first waited for every earlier packet to come back, and then for its own
  return, about 15 ring cycles for one read.

The epoch then fell on the next whole microsecond at least 100 ns after the configuration, 0.6 us later on
average. The phases after the epoch (129 us) are the runs' traffic, their waits for due times and their
checkpoints, and were left as they are.

Changes
-------

All changes are in the testbench (``tb/ers_slice_tb.sv``, ``tb/ers_tb_link.sv``). The reference model, the case
generator and the cases are unchanged: ``python3 model/gen_cases.py`` writes the same files as before.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - commit
     - change
   * - ``69cf41e``
     - The configuration before the epoch sends its packets back to back and polls STATUS two idle cycles after
       each table command, with the table's data registers read behind the poll. The disabling write sends
       TBL_DATA_LO and the command only, since TBL_ADDR holds the connection and the data registers hold the
       entry just read (interface, *Connection table entry*). 12 packets a connection instead of 15.
   * - ``9cc3387``
     - The packets that need the command to have ended (the new entry's data, the next connection's TBL_ADDR)
       follow its poll at once, and are sent again if that poll still finds the table busy.
   * - ``5a13442``
     - The epoch falls on the next 100 ns at least 100 ns after the configuration. 100 ns is a multiple of the
       ring, timebase and link 0 periods, as a microsecond is. ``+epoch_us`` is unchanged.
   * - ``e57e745``
     - A link driver's half beat that changes nothing, and an idle cycle that ends before the epoch can fall,
       no longer take a time step of their own. test=span takes 13% fewer instructions (callgrind, 6.64 against
       5.79 billion).
   * - ``1f0e121``
     - The disabling write goes out as soon as the poll and the low word of the read are back.
   * - ``71442d8``
     - A checkpoint's 29 counter reads go out with no idle cycle between them.

Two idle cycles after a command are the fewest with which the first poll finds the table idle. With one idle
cycle the first polls of the workload run found it busy and were sent again. A busy poll only costs a repeat, so
the sequence stays correct if the handshake becomes slower.

What the runs still check
-------------------------

The cases, and so every check, window, counter range and checkpoint, are those of main. Each packet of the
configuration is still checked on its return (done set, no error), as is every refused or accepted table write,
and a poll that never clears fails the run. The check of a refused configuration write was seen to fail once: with
the disabling write made to keep the enable bit (testbench of ``71442d8``), the workload run from all ones
failed at every connection::

    BENCH ERROR 901200 ps: table write of conn 3 (0x000001f4ffdc6001 over 0xffffffffffffffff) was  refused, expected accepted

The doubled space in that message is gone since ``6e648f8``. The link drivers' change
was checked with ``+trace_out``, which prints every released word with its time: the output of all twelve runs
is the same before and after it, line for line.

The epoch moved earlier in every run and no longer depends on the power-up state: test=overrun starts its
traffic at 46.3 us (then 43.4 us after ``1f0e121``) from the default state, from all ones
(``+verilator+rand+reset+1``) and from random starts 4 and 11. At ``6e648f8`` each run passes at its own epoch
and at the next three whole microseconds after it (36 of 36, ``+epoch_us``). The faults after release 1.0 were
put back one at a time into copies of the tree and run at the runs' own epochs:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fault put back
     - testbench of ``b0af6a6``
     - testbench of ``6e648f8``
   * - T3 (rescue wake, ``a6abd48``), test=burst
     - caught at 30.0 us, assertion ``rescue_wakes_own`` fails
     - caught at 16.9 us, the same assertion fails
   * - T4 (walk write, ``66f4b52``), test=overrun
     - passes at 78.0 us
     - passes at 43.4 us

T4 is caught only at later epochs, as before (run record *Testbench runs at later epochs*).

Results
-------

``signoff run signoff/ers_slice.toml --only design,bench -j 3``, on ``b0af6a6`` and right after on ``71442d8``,
on a machine shared with other work. The times are each run's walltime as Verilator reports it (its CPU time
is within 0.01 s), and epoch and end are the simulated times of the traffic's start and of the run's end. The
command was run at three jobs rather than four, to keep to three cores.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - run
     - before, s
     - epoch, us
     - end, us
     - after, s
     - epoch, us
     - end, us
   * - workload
     - 2.1
     - 12.0
     - 18
     - 1.4
     - 6.7
     - 13
   * - burst
     - 4.1
     - 30.0
     - 35
     - 2.2
     - 16.9
     - 22
   * - duplicates
     - 3.1
     - 17.0
     - 27
     - 1.9
     - 9.7
     - 19
   * - late
     - 4.1
     - 16.0
     - 28
     - 2.4
     - 8.7
     - 21
   * - macro
     - 5.5
     - 36.0
     - 43
     - 3.2
     - 19.9
     - 27
   * - overrun
     - 12.0
     - 78.0
     - 96
     - 6.9
     - 43.4
     - 61
   * - span
     - 2.0
     - 9.0
     - 17
     - 1.9
     - 5.1
     - 13
   * - reconfig
     - 3.0
     - 10.0
     - 26
     - 2.4
     - 5.6
     - 21
   * - reset_link
     - 4.1
     - 12.0
     - 24
     - 2.5
     - 6.7
     - 19
   * - reset_core
     - 2.6
     - 12.0
     - 19
     - 1.6
     - 6.7
     - 14
   * - reset_all
     - 1.9
     - 8.0
     - 14
     - 1.1
     - 4.6
     - 11
   * - errors
     - 3.5
     - 5.0
     - 27
     - 2.5
     - 3.1
     - 25
   * - all (``rtl_simulation_s``)
     - 48.0
     - 245
     - 374
     - 30.0
     - 137
     - 266

The machine's load moves these times by 10 to 20%. Earlier runs of the same command gave 59.3 s on
``b0af6a6`` and 33.7 s and 29.4 s on ``71442d8``, and 32.6 s on ``6e648f8``, every run passing. Against main
the runs take 37% less time in the paired measurement, which would bring main's 61 s at four jobs to about
38 s.

CI
--

CI's long pole, the slice's bench, coverage and mutants at five jobs beside the flow, repeats the twelve runs
once for the bench, once for coverage and once for each of the 50 mutants and the run without one. At the last
landing CI took 1,590 s. If the builds, the mutants' proofs and the checks take 250 to 500 s of it and the rest
scales with the runs' time (0.63), that step takes 1,100 to 1,200 s, 18 to 20 minutes, so the flow beside it
(which ended within the old 1,590 s) now sets CI's time. CI should land within 27 minutes, with more than three
minutes to spare. ``scripts/ci.sh`` needs no other job counts. This is an estimate: CI and the mutants were not
run.

Not done
--------

- The 34 s aimed at was met in absolute figures at three jobs on this machine (29.4 to 33.7 s), but not in
  proportion to main's 61 s. The configuration is now about 0.52 us a connection, against a floor of 0.48 us for the
  12 packets of 40 ns that the procedure needs, so it can give little more. The traffic, waits and
  checkpoints after the epoch (129 us, as before) hold the runs' checks and were not cut.
- Reading only TBL_DATA_LO in the configuration's read would save about 10 us of simulated time over the
  twelve runs (about 3%), but the interface's read takes both data registers, and the high word was kept.
- The ring work after the epoch keeps its pacing (``WRITE_NS``, ``READ_NS``, ``TABLE_SET_NS``,
  ``CHECKPOINT_NS``). Streaming it would save an estimated 7 us of the runs' ends, and needs new cases.
- Coverage, mutants and gate-level runs were not repeated with these changes alone; section *Release 1.1* gives
  coverage and mutants of the merged cases, and the release run the gate-level runs.
- ``make model`` builds the Murphi model only (and fails here, where rumur is missing); the cases come from
  ``python3 model/gen_cases.py``.

Release 1.1
-----------

The merged cases of release 1.1 (``15fccda``) add the pinned phases of test=burst and test=overrun, the
overrun run's 36 walked connections in place of 39, the traces of planted faults M2 and G1 and the probes of the
first beat after each reset (run record *Planted faults and testbench runs with pinned phases*). The epoch stays
on the 100 ns grid, since test=burst now pins its phases. Mutant 6, which the 100 ns grid let survive in the
burst run before it was pinned, is caught with the merged cases (below). ``signoff run signoff/ers_slice.toml
--only design,bench -j 3`` on ``15fccda``, at a load average of about 2:

.. list-table::
   :header-rows: 1

   * - run
     - s
     - end, us
   * - workload
     - 1.3
     - 13
   * - burst
     - 2.3
     - 22
   * - duplicates
     - 2.1
     - 19
   * - late
     - 2.2
     - 21
   * - macro
     - 2.9
     - 27
   * - overrun
     - 6.1
     - 59
   * - span
     - 1.4
     - 13
   * - reconfig
     - 2.2
     - 21
   * - reset_link
     - 2.0
     - 19
   * - reset_core
     - 1.7
     - 14
   * - reset_all
     - 1.2
     - 11
   * - errors
     - 2.5
     - 25
   * - all
     - 27.9
     - 264

The same commit's function checks, as CI runs them (``--only design,bench,coverage,mutants``, the slice at five
jobs and the receiver at two, beside the release run's layout flow and receiver sign-off), took 19 min 28 s for
the slice (mutants 1,166 s) and 8 min 31 s for the receiver. Slice: coverage 99.89% of lines and 99.86% of
branches, mutants 29 of 30 and 16 of 20 with survivors 28, 101, 103, 105 and 109. Receiver: coverage 100% and
100%, mutants 30 of 30 and 20 of 20.


Eight banks
-----------

With ``NUM_BANKS`` = 8 in the release 1.1 RTL the slice simulates about 6.0 us of time per second of Verilator,
against 9.5 at four banks, and the cases of eight banks end at the same simulated times as those of four (264 us
over the twelve runs). ``signoff run signoff/ers_slice.toml --only design,bench -j 3``:

.. list-table::
   :header-rows: 1

   * - RTL and cases
     - load average
     - runs, s
   * - ``1c79d03``, cases of four banks
     - 1.7
     - 44
   * - ``13e1d6b``, cases of eight banks
     - about 3
     - 50
   * - ``2d5d27b``, with the release latency assertions
     - 8.7
     - 45

The last of them, run by run:

.. list-table::
   :header-rows: 1

   * - run
     - s
     - end, us
   * - workload
     - 2.1
     - 13
   * - burst
     - 3.9
     - 22
   * - duplicates
     - 3.3
     - 19
   * - late
     - 3.6
     - 21
   * - macro
     - 4.7
     - 27
   * - overrun
     - 10.0
     - 59
   * - span
     - 2.3
     - 13
   * - reconfig
     - 3.7
     - 21
   * - reset_link
     - 3.3
     - 19
   * - reset_core
     - 2.4
     - 14
   * - reset_all
     - 1.9
     - 11
   * - errors
     - 4.1
     - 25
   * - all
     - 45.3
     - 264

The twelve runs miss the 40 s by 4 to 10 s. The design at eight banks costs the time, not the cases, and about
half of the simulated time is still the configuration before each epoch (256 connections at about 0.52 us each).
The pacing of the ring work after the epoch (about 7 us, section *Not done* above) is what the cases could still
give without a new configuration procedure. The hardened bank level of release 2.0 was not simulated, and these
figures are to be taken again on it.

Hardened bank level
-------------------

The hardened bank level (``5c17d61``, merged as ``73639af``) simulates at the same rate as the release 1.1 RTL
at ``NUM_BANKS`` = 8, about 6 us of time per second, and the twelve runs took 45.0 s. A profile of the workload
run (``perf record``) puts the time in the banks' and the top's clocked processes, with the testbench's own code
below 1%. Half of the simulated time is the configuration before each epoch, in which the slice is idle and every
core edge still evaluates every bank.

The core clock now runs at 4 ns, the scan shift rate, from the end of the power-on reset until the configuration
has ended, and is set back to the run's period two falling edges before the epoch is chosen. The packets of the
configuration are unchanged. At 4 ns a table command ends later in ring cycles, and with two idle cycles after
each command the first poll found the table busy 36 times in the workload run. Twelve idle cycles are the fewest
with which no poll repeats:

.. list-table::
   :header-rows: 1

   * - core clock during the configuration
     - idle cycles after a command
     - busy polls, workload
     - epoch of test=workload, us
   * - 0.667 ns
     - 2
     - 0
     - 6.7
   * - 4 ns
     - 2
     - 36
     - 10.4
   * - 4 ns
     - 10
     - 20
     - 10.1
   * - 4 ns
     - 12
     - 0
     - 8.5
   * - 8 ns
     - 8 to 16
     - 36
     - 11.5 to 13.0

At 4 ns the configuration of test=overrun (81 connections) takes 54 us of simulated time instead of 42 us, in
about a third of the wall time. At 8 ns the gain is no larger, since the link and ring clocks then take most of
the time, and the signoff command's clock check would see more slow cycles than fast ones in test=overrun. Slowing
the link clocks as well during the configuration saved 0.3 s of the 5.5 s of that run and was not kept. The table
operations after the epoch (test=reconfig, test=errors and the high window of test=duplicates) run at 0.667 ns, so
the handshake at the run's period is still covered.

Every epoch moved later (test=workload from 6.7 to 8.5 us). test=duplicates, which is not pinned, then failed
check 13 (``late_release`` 27 against 0 to 24). The same check fails with the old testbench at
``+epoch_us=12`` and ``17`` (27 and 25), while every release stays inside its window, so the model's range of the
count does not cover every phase of that run. test=duplicates now keeps the phases of its former epoch (9.7 us),
as test=burst and test=overrun keep theirs, and passes at ``+epoch_us=14`` to ``17`` with the same counts. The
count's range was not widened.

``signoff run signoff/ers_slice.toml --only design,bench -j 3`` at ``73639af`` (load average about 4), at
``c6c6773`` (about 5) and at ``123f1b9``, which adds the directed section of test=late (load average 5 to 7):

.. list-table::
   :header-rows: 1

   * - run
     - ``73639af``, s
     - ``c6c6773``, s
     - ``123f1b9``, s
     - epoch, us
     - end, us
   * - workload
     - 2.1
     - 1.6
     - 1.6
     - 8.5
     - 15
   * - burst
     - 3.6
     - 1.9
     - 1.9
     - 21.7
     - 27
   * - duplicates
     - 3.2
     - 2.3
     - 2.2
     - 12.4
     - 22
   * - late
     - 3.5
     - 2.6
     - 2.6
     - 11.1
     - 24
   * - macro
     - 4.6
     - 2.4
     - 2.3
     - 25.6
     - 33
   * - overrun
     - 9.9
     - 5.5
     - 5.2
     - 54.0
     - 71
   * - span
     - 2.5
     - 1.7
     - 1.7
     - 6.5
     - 15
   * - reconfig
     - 3.7
     - 3.3
     - 2.9
     - 7.1
     - 23
   * - reset_link
     - 3.3
     - 2.9
     - 2.6
     - 8.5
     - 21
   * - reset_core
     - 2.5
     - 2.9
     - 1.8
     - 8.5
     - 16
   * - reset_all
     - 1.9
     - 1.9
     - 1.4
     - 5.8
     - 13
   * - errors
     - 4.1
     - 4.6
     - 3.8
     - 3.8
     - 26
   * - all
     - 45.0
     - 33.5
     - 30.0
     -
     - 306

The last column's runs are those of ``123f1b9``. Its test=late fails on the RTL of ``5c17d61`` (run record
*Planted faults and testbench runs with pinned phases*, section *Eight banks*), and ends at the same time as it
will when it passes. The runs after the epoch are unchanged, and the traffic, waits and checkpoints after the
epoch (about 135 us) now take most of the time. The table commands after the epoch, which wait for each packet's
return, and the checkpoints' 29 counter reads are what is left to shorten, and both need new cases. Gate-level
runs, coverage and mutants were not repeated.

Window test and two-bin sections
--------------------------------

test=burst gains two sections at its end (run record *Testbench bounds of the rescue, the refill, the CRC count, the window size code and the release windows*, sections *Window test and release update* and *Two
fine bins of one bank*). The second needs 64 more connections, whose configuration moves the
run's epoch from 21.7 to 63.9 us, and the run ends at 71 us instead of 27. The other runs' stimulus is unchanged.
``signoff run signoff/ers_slice.toml --only design,bench -j 3`` on the RTL of ``39e95e5``, with the cases of
``39e95e5`` (load average about 6) and of ``6dcff4d`` (5 to 7):

.. list-table::
   :header-rows: 1

   * - run
     - ``39e95e5``, s
     - ``6dcff4d``, s
   * - workload
     - 1.4
     - 1.3
   * - burst
     - 1.7
     - 3.6
   * - duplicates
     - 2.1
     - 2.0
   * - late
     - 2.6
     - 2.3
   * - macro
     - 2.2
     - 2.2
   * - overrun
     - 4.7
     - 4.8
   * - span
     - 1.6
     - 1.5
   * - reconfig
     - 2.7
     - 2.7
   * - reset_link
     - 2.4
     - 2.4
   * - reset_core
     - 1.6
     - 1.6
   * - reset_all
     - 1.4
     - 1.6
   * - errors
     - 3.3
     - 3.5
   * - all
     - 27.7
     - 29.7

The times are the runs' own walltimes from their logs. The command reported 44 s and 49 s for its bench step,
which includes the build. test=burst costs 1.9 s more: 42 us more of configuration at the 4-ns core clock and
1.8 us more of traffic at the run's clock.

Sections of the faults found at the ports
-----------------------------------------

The sections that catch the five faults found at the ports, and the two that catch rows T3 and G1 again after
their mends, went into ``test=reconfig``, ``test=macro``, ``test=burst`` and ``test=span``, since the sign-off
allows twelve runs. ``signoff run signoff/ers_slice.toml --only design,bench -j 6`` at ``99e4a52``, beside a
sign-off run of the receiver, reported 72 s for its bench step and 66 s for the runs:

.. list-table::
   :header-rows: 1

   * - run
     - simulated, us
     - walltime, s
   * - workload
     - 15
     - 1.8
   * - burst
     - 139
     - 11.2
   * - duplicates
     - 22
     - 3.0
   * - late
     - 32
     - 6.5
   * - macro
     - 89
     - 7.2
   * - overrun
     - 71
     - 8.3
   * - span
     - 30
     - 6.1
   * - reconfig
     - 58
     - 8.1
   * - reset_link
     - 21
     - 4.5
   * - reset_core
     - 16
     - 2.9
   * - reset_all
     - 13
     - 1.9
   * - errors
     - 26
     - 4.9
   * - all
     -
     - 66.3

The load of the machine moves these walltimes by up to half, so they are not compared with the table above run
by run. The twelve runs now take more than the 40 s at which the sign-off notes that gate-level runs and mutants
slow down, which lengthens CI's mutant step.

After the pairs on uneven timebases
-----------------------------------

The 48 pairs at the end of ``test=span`` (run record *The older cell of a close pair late on an uneven timebase*)
and their table entry lengthen the run from 30 to 35 us simulated. ``signoff run signoff/ers_slice.toml --only
design,bench -j 6`` at ``371e207`` reports 65 s for the twelve runs, as at ``99e4a52``, within the machine's
noise.
