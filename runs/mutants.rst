Surviving mutants of the slice and the receiver
===============================================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic at each level, and
repeats every run of the slice's testbench on each. The receiver's mutants are drawn in its own RTL and simulated
in the four link instances of the slice's bench. A mutant is caught when a run fails or hangs. On the sources of
``199cfc5`` (``signoff run signoff/LEVEL.toml --only mutants``) the slice caught 28 of 30 and 16 of 20, and the
receiver 29 of 30 and 19 of 20, both above the bars of 26 and 14. Eight mutants survived. Three now fail a run.
The other five change nothing at the slice's ports, or only what a simulation without delays cannot show.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 26 30 34

   * - level, number
     - mutant
     - change
     - answer
   * - slice 25 (all)
     - ``ers_insert_rule.sv:39``, bank 1's walk rule: bit 1 of the last arm stuck at 0
     - a walked cell that the rule parks goes to fine bin due[8:4]
     - caught by the added phase of test=late (163 late releases, 12 cells never released)
   * - slice 28 (all)
     - ``ers_clock_gate.sv:8``, core_clk inverted at the gate of ``g_assembly[3]``, buffer 1, beat 4
     - the beat register takes the same beat at the falling edge before the rising one
     - not visible: no reader samples the register within a cycle of its write; only delays show it
   * - slice 101 (control)
     - ``ers_classifier.sv:642``, ``ring_stale`` inverted
     - the register holds its complement in even cycles, so its output is wrong in odd cycles only
     - equivalent: retry is used in even cycles only
   * - slice 103 (control)
     - ``ers_conn_cache.sv:244``, reset value of one entry's ``refcount`` 16 instead of 0
     - the count of an empty entry after reset
     - equivalent: the allocation clears the count before it can be used
   * - slice 105 (control)
     - ``ers_crossbar.sv:128``, ``ins_row`` loaded in even cycles instead of odd ones
     - the banks take the grant row of the cycle before the pick
     - equivalent: a store's grant row does not change between the two cycles
   * - slice 109 (control)
     - ``ers_wheel_bank.sv:268``, bank 0's ``grant_walk_read`` stuck at 0 in ``want_walk_read``
     - a second read of the same coarse head in the cycle after the walker's read
     - equivalent at the ports: the read repeats the pop with the same data
   * - receiver 4 (all)
     - ``ers_sync_reset.sv:18``, ``u_core_reset.test_mode`` stuck at 1
     - the link's core side takes the reset pins without the two synchronizer stages
     - caught by the added first-beat phases of test=reset_link, test=reset_core and test=reset_all (4 to 14
       errors)
   * - receiver 103 (control)
     - ``ers_link_reset.sv:67``, ``state_next == CONFIRM`` compared with REQUEST
     - the request to the receive side drops in CONFIRM, before the pin is released
     - caught by the added phase of test=reset_link (3 unexpected words)

Tests added
-----------

**test=reset_link.** Every link reset of the run lasted four link periods, so the core side had seen the pin rise
before the receive side confirmed its reset, and CONFIRM always went on to RELEASE at once. A mutant that drops the
request in CONFIRM therefore looked correct. The added phase holds each link's reset for 8 to 28 ns, 48 resets in
all, under line-rate traffic on all four links. While the pin is still low, the mutant releases the receive side in
CONFIRM, sees it leave reset and requests the reset again, so the receive side toggles. When the pin rises in one
of those windows, the receive side has already taken the start beat of a cell that began before the rise, and the
read side delivers it. The reference model loses every cell that starts before the rise::

    BENCH ERROR 20909116 ps: unexpected word on conn 709 (no expected cell has this payload)
    BENCH ERROR 20965144 ps: unexpected word on conn 701 (no expected cell has this payload)
    BENCH ERROR 21165244 ps: unexpected word on conn 700 (no expected cell has this payload)
    BENCH FAIL: 3 errors in run reset_link

**test=late.** The walk's park case needs a cell that lies 32 or more coarse bins past C when its bin is walked. A
store parks a cell that is 32 or more bins past C in bin C-1, which is walked 31 moves of C later, so the cell must
have been 63 bins past C at its store while it was at most 32 bins past the timebase. C must thus lag the timebase
by more than 31 coarse bins, and no run had reached the case in bank 1. The added phase steps the timebase forward
by 30 us over an empty wheel. C moves over the empty bins, but stops at the first one that holds a cell until F has
caught up to within 13 fine bins of it, and F needs about 2.5 us for the whole step. The phase stores 160 cells at
line rate within 400 ns of the step, with timestamps 2.4 us ahead of the timebase on 64-slot windows with an offset
of 1,600 ns, so they fall due from 4 us after the step, 40 in each bank. They are parked at their store and parked
again by the walk of their park bin, and released on time. Sixteen probes with an offset of 300 ns fall due 700 ns
before them. With the mutant, bank 1's 40 cells go to fine bins at the first walk, fill the near queue about 3 us
before they are due, and the cells behind them wait::

    BENCH ERROR 163 x conn # seq # released at # ps, after the latest allowed # ps (due #)
        (first at 26545266 ps: conn 300 seq 52 released at 10544270 ps, after the latest allowed 10153741 ps)
    BENCH ERROR 1 x # expected cells never released (first at 28396200 ps: 12 expected cells never released)
    BENCH FAIL: 180 errors in run late

Both phases come at the end of their runs, after the runs' own traffic. The kills were first seen by running the
mutated bench of the reference runs with the new cases (the bench reads ``tests/cases`` at run time), with
``+signoff_mutant=N`` and without it. Without a mutant both runs pass there, and the mutants runs below confirm the
kills.

**test=reset_link, test=reset_core and test=reset_all, first beat.** Receiver mutant 4 takes the reset pins
straight into the link's reset handshake, so the link takes its first beat after a reset two core cycles early.
The interface specification bounded that beat from above only. It now gives its ``rx_clkp`` edge e (section
*First beat after a reset*), and the testbench works the edge out from the clock edges around each pin change.
After the run's last checkpoint, reset_link resets all four links four times (4 and 12 ns), and reset_core and
reset_all reset the core, or the core and every link, twice for 20 ns. After each reset every link sends one cell,
two links at edge e and the other two at edge e - 1, and the next reset swaps them. A cell at e must be released on
time. A cell at e - 1 carries the number of the link's next cell, so if it were taken it would leave as an
unexpected word, and the cell at e of the next reset would be a duplicate. With the mutant the cells at e - 1 are
taken::

    BENCH ERROR 14647987 ps: unexpected word on conn 740 (no expected cell has this payload)
    BENCH ERROR 14649321 ps: unexpected word on conn 742 (no expected cell has this payload)
    BENCH ERROR 14745369 ps: unexpected word on conn 741 (no expected cell has this payload)
    BENCH ERROR 14746703 ps: unexpected word on conn 743 (no expected cell has this payload)
    BENCH FAIL: 4 errors in run reset_all

The mutants check names test=reset_all. Run by hand with ``+signoff_mutant=4``, test=reset_core fails with the
same 4 errors and test=reset_link with 14 (8 unexpected words and 6 cells never released). Without the mutant all
three runs pass. With the two edges swapped in the testbench, each of the three runs fails with unexpected words
and cells never released, so both halves of the check are seen to fail.

The first-beat phases also come after the runs' own traffic, for a reason of the reference model. Placed first,
before the traffic, their cells shifted the model's random draws for every later cell, and with the new draws
test=reset_link failed on main's RTL::

    BENCH ERROR 13485406 ps: conn 708 seq 24 skipped: seq 25 released before it
    BENCH ERROR 14822074 ps: conn 708 seq 70 skipped: seq 71 released before it

Seq 24 ends on link 3 about 5 ns before a link reset falls, which the RTL loses. With the old draws one variant lost
it as well and the cell was optional, and with the new ones none did. Which of the cells close to a link reset
may be lost thus rests on the variants' draws rather than on bounds, which is a weakness of those runs that this
change leaves as it is.

Survivors without a test
------------------------

**Slice 28.** With CLK inverted, the gate's latch is open while core_clk is high and closes at the falling edge,
where GCLK rises. The enable and the beat data come from registers on core_clk, so in a simulation without
delays both still hold the values of the cycle at that edge, and the register takes the same beat half a period
early. Its only reader is the crossbar's slice register, which takes the buffer in the cycle after store_take,
while the buffer is WRITING. Beats are taken only into a FREE buffer, and beat 4 follows the start beat by four
beats, so the register is never written within a cycle of being read. Only a simulation with delays, in which
the beat path has half a period and the latch is open in the wrong phase, would show the mutant.

**Slice 101.** The inversion sits on the register's output, and the hold arm of its multiplexer takes the
inverted value, so the register loads its own complement at every odd edge. After an even edge has loaded
ring_write, the inverted output is the complement of ring_write in the odd cycle and ring_write again in the
next even cycle, where the true register also holds ring_write. Its only load is retry, which counts only in even
cycles (cell_taken, ring_taken and the enable of the o-stage clock gate all include even). The one even cycle in
which the output differs is the first after a core reset, and c_valid is 0 then, since it is loaded only at
even edges.

**Slice 103.** One entry's count is reset to 16. The count is read only where cache_valid gates it (reusable,
needs_wb, invalidate) and changes only by an acquire or a dereference. After a reset the entry is empty, and it
becomes valid only by a fill, whose allocation first loads the count with 0. An acquire needs a valid entry or
the entry's own fill, and a dereference needs a near-queue entry that acquired this index, and the near queue is
reset together with the cache.

**Slice 105.** ins_row has one load, the banks' store_row register, which samples it at the end of the store's
even cycle. The mutant therefore gives the grant row of the even cycle before the pick instead of the pick's
own odd cycle. The grant depends on each link's store request and buffer row and on the round-robin register
above. A buffer becomes ACCEPTED, and its row is loaded, on the classifier's outcome, which pulses in odd cycles,
and it leaves ACCEPTED on store_take (odd) or on link_reset. A link reset makes it ABANDON, and an abandon takes
the pick, so no store is made. The change from WRITING to FREE and a completed cell change no store request, and
above changes at odd edges only. The grant row of a store is thus the same in both cycles.

**Slice 109.** want_walk_read stays high in the cycle of its own grant, so when no other engine asks in that
cycle, a second read of bin C's head is registered for the next cycle. It reads the same row, since no store
reaches bin C once its walk is enabled and the first read's pop is three cycles away. Its response comes one
cycle after the pop, while the walker is in WALK_TARGET and ignores it, and its pop writes bin C's head with the
same link again. C cannot move in that cycle, because the pop and WALK_TARGET block it. Requests are chosen anew
in every cycle, so the extra read delays no other engine, and only the descriptor macro's pins inside the slice
change.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutants caught
     - sources of ``199cfc5``
     - ``4ce11b0``
     - ``8186967``
   * - slice, all modules
     - 28 of 30
     - 29 of 30
     - not run
   * - slice, control logic
     - 16 of 20
     - 16 of 20
     - not run
   * - receiver, all modules
     - 29 of 30
     - 29 of 30
     - 30 of 30
   * - receiver, control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20

The figures of ``4ce11b0`` come from ``signoff run signoff/ers_slice.toml --only mutants -j 4`` (2,155 s) and
the same for ``signoff/ers_link_rx.toml`` (316 s), with the same draw as before. Slice mutant 25 is now caught by
test=late and receiver mutant 103 by test=reset_link, and every other mutant keeps its place, change and
verdict. The other five slice survivors are still listed as survivors, not as proved equivalent. The receiver's
check passes. The slice's check reports one failure, which is not a mutant::

    fail pending/*: nothing fails under the pending row ers_slice:mutants: remove the row

The pending row was left as it is.

``signoff run signoff/ers_slice.toml --only design,bench -j 4`` and the same for the receiver pass every item,
with all twelve runs passing. Their notes give 46 s and 59 s for the runs in all, on a machine with a load
average of about 5, and the reference run on ``199cfc5``'s sources noted 56 s. Run one after
another on one thread with the same bench binary, the twelve runs took 54 s of user time with the cases of
``199cfc5`` and 48 s with the new ones, so the spread of the machine hides the added work. The simulated time of
test=late grew from 24 us to 28 us and that of test=reset_link from 23 us to 24 us, about 1.5% of the twelve
runs' simulated time, which puts the added work at about 0.5 s (an estimate, not a measurement).

Coverage and the gate-level runs were not repeated. The model's tests (``python3 -m pytest -q model``) pass.

The figures of ``8186967`` come from ``signoff run signoff/ers_link_rx.toml --only design,bench,mutants -j 3``
(mutants 351 s), which passes every item. Receiver mutant 4 is caught by test=reset_all, and every other receiver
mutant keeps its change and verdict, 103 now being named with test=reset_all as well. Mutant 24 (``!full`` stuck
at 1 at one FIFO entry's clock gate) is reported as proved equivalent and left out of the 30. The slice's mutants
were not run. ``signoff run signoff/ers_slice.toml --only design,bench -j 3`` and the same for the receiver pass
every item on ``8186967``, with all twelve runs passing. The three reset runs end 0.34, 0.23 and 0.23 us later
than before (the generator's end times), about 0.8 us in all, or some 0.14 s of bench time. The runs' CPU times
moved by more than that between two runs on a loaded machine, so the figure is an estimate.

After release 1.0
-----------------

``make signoff`` on a clean checkout of ``dceb5b6``, whose RTL carries the fixes of design review rows T3 and T4,
left the same six survivors, by number and mutation (slice 29 of 30 and 16 of 20, receiver 29 of 30 and 20 of
20). Survivor 109 of the slice now stands at ``ers_wheel_bank.sv:270``, two lines further down.

Eight-bank derivative after the retake
--------------------------------------

``signoff run signoff/ers_slice.toml --only coverage,mutants -j 8`` at ``371e207``, 2,620 s for the mutants: 26
of 30 caught over all modules (at least 85% asked, so one more survivor fails the check) and 16 of 20 in control
logic (at least 70%), none proved equivalent. ``--only lock,design,bench,coverage,mutants -j 8`` at ``2036ca8``
(3,093 s for the mutants, on a loaded machine) gave the same counts and the same survivors. The draw follows the
RTL, so its numbers are not those of the earlier runs. The survivors, as the report gives them:

.. code-block:: text

   survivor 2 (all): rtl/ers_release_step.sv:713: u_sched.u_release.skipped[4] inverted
   survivor 4 (all): rtl/ers_slice.sv:614: 'su_bank == BANK_W'(b)' stuck at 1, in the logic of g_bank[7].u_bank.u_slots.su_valid
   survivor 7 (all): rtl/ers_slot_states.sv:97: 'su_high[r / 16] && su_low[r % 16]' inverted, in the logic of g_bank[2].u_bank.u_slots.g_row[169].change
   survivor 12 (all): rtl/ers_slot_copy.sv:55: u_sched.u_slot_copy.update_valid stuck at 0 in 'update_valid && (update_bank == BANK_W'(b))', in the logic of u_sched.u_slot_copy.g_query[1].update_here
   survivor 91 (control): rtl/ers_wheel_bank.sv:666: 'store_kind == KIND_FINE' stuck at 1 in 'store_pending & store_append & (store_kind == KIND_FINE)', in the logic of g_bank[0].u_bank.u_wheel.g_bin[27].fine_append
   survivor 96 (control): rtl/ers_wheel_bank.sv:729: 'store_pending & store_append & (store_kind == KIND_NOW)' inverted in 'store_pending & store_append & (store_kind == KIND_NOW) & (store_list == list)', in the logic of g_bank[0].u_bank.u_wheel.g_now[0].now_append
   survivor 106 (control): rtl/ers_classifier.sv:636: u_classifier.ring_stale inverted
   survivor 108 (control): rtl/ers_conn_cache.sv:276: bit 4 of a constant inverted in 'if (rst) begin', in the logic of u_cache.refcount (Yosys's $mux, pin A, bit 4 of 6)

None of them has a test of its own yet, and none was examined for this run. Survivor 2 is in the skip logic of
the release step, not in the retake; survivors 4, 7 and 12 are in the slot-state update paths of the spine and the
banks, 91 and 96 in the wheel bank's store, 106 in the classifier's ring operations and 108 in the reset value
of a cache reference count. Coverage passed with 6 of 6 items.

Eight-bank derivative with the advance bit
------------------------------------------

``signoff run signoff/ers_slice.toml --only coverage,mutants -j 6`` at ``cc9cc5f`` (the RTL of the advance bit,
with the testbench of ``e05bc27``, before the sections of the review's rows), 4,152 s for the mutants on a machine
loaded about 20 deep: coverage 6 of 6, mutants 26 of 30 over all modules and 16 of 20 in control logic, with the
same eight survivors as at ``2036ca8``, at the lines to which the edits moved them (survivor 2 at
``ers_release_step.sv:741``, 4 at ``ers_slice.sv:617``, 106 at ``ers_classifier.sv:690``, 108 at
``ers_conn_cache.sv:284``). No mutant was drawn in the new lines. The sections added after that run were not run
against the mutants.

Survivors of the eight-bank draw
--------------------------------

Four of the eight survivors of the runs at ``cc9cc5f`` and ``f2fc88f`` are in the draw over all modules (2, 4, 7 and 12), whose count stands
at its bar of 26, and two in control logic (91 and 96). Five of them now fail a run of the testbench. Survivor 12
changes nothing that any register in use samples.

.. list-table::
   :header-rows: 1
   :widths: 10 26 30 34

   * - number
     - mutant
     - change
     - answer
   * - 2 (all)
     - ``ers_release_step.sv:741``, ``u_sched.u_release.skipped[4]`` inverted
     - a reservation of bank 4's skipped slot in the cycle of the skip's updates no longer drops the skip
     - caught by the added phase of test=duplicates (4 stale cells, one credit short on every plane)
   * - 4 (all)
     - ``ers_slice.sv:617``, bank 7's ``su_bank == BANK_W'(b)`` stuck at 1
     - bank 7's array takes the release step updates of every bank
     - caught by the added phase of test=duplicates (46 cells never released)
   * - 7 (all)
     - ``ers_slot_states.sv:97``, the update match of bank 2, row 169, inverted
     - the row is written in every cycle without an update of its own, so it reads free
     - caught by the added phase of test=duplicates (46 cells never released)
   * - 12 (all)
     - ``ers_slot_copy.sv:55``, ``update_valid`` stuck at 0 in ``update_here`` of bank 1's query
     - the copy's answers for bank 1 in the cycle of an update leave that update out
     - not visible: the answers of those cycles are sampled only into registers that nothing reads then
   * - 91 (control)
     - ``ers_wheel_bank.sv:666``, bank 0, fine bin 27: ``store_kind == KIND_FINE`` stuck at 1 in ``fine_append``
     - a store appended to a due-now list with fine index 27 moves the tail of fine bin 27
     - caught by the added phase of test=late (one cell never released)
   * - 96 (control)
     - ``ers_wheel_bank.sv:729``, bank 0, due-now list 0: the append term of ``now_append`` inverted
     - the list's tail follows the store row in every cycle without an append, and an append leaves it
     - caught by the added phase of test=late (8 cells never released)

**Survivors 4 and 7.** Both leave a held slot free in one bank's array, which only the classifier's duplicate and
window tests read. The release step answers its own queries from the copy in the spine, so the releases stay
right, and no run sent a copy of a held cell to either slot. With mutant 7, row 169 of bank 2 reads free from
the cycle after any write to it. With mutant 4, a release of row r in any bank frees row r in bank 7. The added
phase at the end of test=duplicates gives conn 121 an 8-slot window at slot 1352, so that its numbers 0 to 7 fill
row 169 of banks 0 to 7. Numbers 0 and 1 fall due 300 ns after their arrival, and 2 to 7 600 ns later. Copies of
2 to 7 arrive 200 ns after the release of 0 and 1, and every copy must be dropped as a duplicate. With either
mutant the copy in the broken bank is accepted and stored again, which relinks a slot whose entry is still
queued, and from there on cells are released late or not at all::

    BENCH ERROR 21845870 ps: conn 121 seq 6 released at 8744704 ps, after the latest allowed 8742369 ps (due 12824)
    BENCH ERROR 25001200 ps: check 15 (tests/cases/duplicates/checks.txt) at checkpoint 0: 578, expected 0 to 0
    BENCH ERROR 25001200 ps: 46 expected cells never released
    BENCH FAIL: 21 errors in run duplicates

Check 15 is the mismatch counter. Mutant 4 fails the same checks and leaves the same 46 cells, without the two
late releases (19 errors).

**Survivor 2.** A skip over a free slot is dropped when the classifier reserves that slot in the cycle of the
skip's updates, since the reservation was decided against the old expected number. With bit 4 of ``skipped``
inverted, a skip over bank 4's slot goes ahead, the reserved cell later finds its number behind the expected one,
and it is freed as stale without its credit. The section of test=duplicates with the expected cell in flight met
this cycle once in 36 trials, in bank 2. The added phase first sends in-order cells on conns 100 to 117 until each
expected number is 4 mod 8, so that the expected slot of every trial lies in bank 4. Each trial then sends the
next number but one, due 700 ns later, and the expected cell ends 12.0 to 7.75 ns before that due time in steps
of 0.25 ns. A probe bound into the release step of a local build (outside the repository) saw 4 of the 18 trials
meet the skip's update cycle in bank 4. With the mutant::

    BENCH ERROR 25001200 ps: check 15 (tests/cases/duplicates/checks.txt) at checkpoint 0: 4, expected 0 to 0
    BENCH ERROR 25001200 ps: check 29 (tests/cases/duplicates/checks.txt) at checkpoint 0: 150, expected 151 to 151
    BENCH ERROR 25001200 ps: check 44 (tests/cases/duplicates/checks.txt) at checkpoint 0: -12, expected -16 to -14
    BENCH FAIL: 10 errors in run duplicates

**Survivors 91 and 96.** Mutant 96 shows only when another store falls between two stores to due-now list 0 of
bank 0, because the store row register otherwise still holds the list's tail. Mutant 91 shows only when fine bin
27 of bank 0 holds cells and takes an appended store after a due-now append with fine index 27. No run made
either case. The added phase of test=late runs while the cells parked by the timebase step wait for
their walk, so the run ends at the same time as before. It uses conns 300 to 303, each with cells eight numbers
apart in one bank. Three cells due 16 fine periods ahead, in a period that is 27 mod 32, fill fine bin 27 of bank
0. A burst of 24 cells at line rate follows, in which two of every three cells are in bank 0 and due 256 ns late,
in the period 32 before, so that they carry fine index 27 too, and the third is in bank 1. Bank 0's drainer falls
behind, and both of its due-now lists take appended stores with a store of bank 1 between them. A last cell due in
the period of bin 27 is appended to that bin after the late cells have left. With mutant 96 the fixup of a
due-now append goes to the row of the store before it, so the list ends at its true tail and the appended cells
are never drained. With mutant 91 the fixup of the last cell goes to a late cell's descriptor::

    BENCH ERROR 31881200 ps: conn 301 seq 104 (due 8432567) never released
    BENCH ERROR 31881200 ps: 8 expected cells never released
    BENCH FAIL: 17 errors in run late

    BENCH ERROR 31881200 ps: check 4 (tests/cases/late/checks.txt) at checkpoint 0: 698, expected 699 to 699
    BENCH ERROR 31881200 ps: conn 300 seq 104 (due 8433084) never released
    BENCH FAIL: 6 errors in run late

**Survivor 12.** The effect registers of the release step (``e_release``, ``e_su`` and the others) are cleared
at the end of every odd cycle and loaded at the end of every even one, so ``su_valid`` is high only in odd cycles,
and the copy's ``update_valid``, one cycle later, only in even cycles. The bypass therefore changes ``sq_state``
and ``own_state`` in even cycles only, and the release step samples them into ``q_state`` and ``q_own`` at the end
of those cycles, for the odd cycle after. Nothing that is decided in an odd cycle is kept: the effect registers
are cleared, ``e_missing``, ``e_skipped``, ``e_expected``, ``e_su_op``, the decision stage and
``f_behind_decided`` load in even cycles only, ``retake`` and ``wake_valid`` include the even phase, and
``pick_exclude`` reaches only the pick, which ``pick_enable`` allows in even cycles alone. The decision of an even
cycle reads the query of the odd cycle before, in which ``update_valid`` is low and the last decision's update is
still on ``su_valid`` and is handled through ``q_upd_hit`` and ``q_cancel`` rather than through the copy. The bypass is thus unused for every
bank, not only bank 1, and the mutant is equivalent at the ports. The probe mentioned above saw no copy update in
an odd cycle in test=duplicates, and the mutated bench passes test=duplicates with ``+signoff_mutant=12``.

Runs
~~~~

The kills were found with the mutated bench that the mutants run at ``f2fc88f`` built, whose RTL of these units is
the same as now. It reads ``tests/cases`` at run time, so it ran the new cases with ``+signoff_mutant=N`` and without it.

.. list-table::
   :header-rows: 1

   * - run
     - no mutant
     - 2
     - 4
     - 7
     - 12
     - 91
     - 96
   * - test=duplicates
     - pass
     - fail, 10 errors
     - fail, 19 errors
     - fail, 21 errors
     - pass
     - not run
     - not run
   * - test=late
     - pass
     - not run
     - not run
     - not run
     - not run
     - fail, 6 errors
     - fail, 17 errors

A bench of the present sources (Verilator, the design's files and the bench's files) passes both runs. The other
ten runs were not repeated, since their cases did not change, and the mutants check itself was not run, so the
new counts are those of the runs by hand above.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before
     - simulated after
     - bench of the present sources
     - mutated bench
   * - test=duplicates
     - 22 us
     - 25 us
     - 3.39 s, then 3.41 s
     - 21.5 s, then 25.1 s
   * - test=late
     - 32 us
     - 32 us
     - 5.0 to 6.8 s, then 5.2 to 7.2 s
     - 37.3 s, then 35.5 s

The times are wall-clock seconds of single runs on a machine with a load average of about 4, with before and after
run side by side, so the spread of test=late comes from the machine. test=duplicates grows by one table entry at
power-up and two phases of about 1 us each.

The test-mode bypass
--------------------

Once the reset synchronizer's bypass became gates of its own (``400a713``), the slice's mutants check of CI at
``43794e8`` drew mutant 13 in it, ``ers_sync_reset.sv:24``, ``u_link1.u_rx_reset.scan_reset`` stuck at 0 in
``scan_reset | func_reset``, and the draw over all modules fell to 25 of 30, under its bar. With it, link 1's
receive side is held in reset for as long as test_mode is high. The only run in test mode, in test=errors,
returned to function mode before any cell was sent, so nothing showed. A phase added to test=errors sends 16
cells on the four links in test mode with scan off and no reset, and leaves test mode only once they are
released. A bench built from a copy of the sources in which the receivers' receive-side synchronizers have that
mutant (all four links, not link 1 alone) fails it, and the present sources pass::

    BENCH ERROR 1 x # expected cells never released (first at 25596200 ps: 16 expected cells never released)
    BENCH ERROR 5 x conn # seq # (due #) never released (first at 25596200 ps: conn 800 seq 12 (due 11267633) never released)
    BENCH FAIL: 36 errors in run errors

The mutants check at ``9f0c11d``
--------------------------------

``signoff run signoff/ers_slice.toml --only mutants -j 5`` on the sources of ``9f0c11d`` (the write-back buffer and
every phase above) passed in 3,607 s: 29 of 30 caught over all modules and 18 of 20 in control logic. The
survivors are 12 (all), the slot copy's bypass above, and in control logic 106, ``ring_stale`` inverted
(``ers_classifier.sv:728``), and 107, bit 4 of ``refcount``'s reset value (``ers_conn_cache.sv:414``), the two
equivalent mutants of the first table at their moved lines.
