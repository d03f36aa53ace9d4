Sign-off reports of release 1.0
===============================

Short excerpts of the sign-off command's runs in ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit
``7ba09f4`` (run record *Release 1.0*). The full reports are written to ``build/signoff/LEVEL/`` by each run; the
recorded figures are in ``runs/signoff.csv``. The lock check had nothing to compare in that folder and is left
out of the excerpts; it passes in the project's own checkout.

Receiver
--------

Verdict and checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 4 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  parasitics   3 of 3 items passed, 28 s
    PASS  electrical   13 of 13 items passed, 29 s
    PASS  slack        30 of 30 items passed, 29 s
    PASS  corners      11 of 11 items passed, 34 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  lvs          7 of 7 items passed, 36 s
    PASS  crossings    7 of 7 items passed, 41 s
    PASS  exceptions   3 of 3 items passed, 53 s
    PASS  constrained  19 of 19 items passed, 53 s
    PASS  clocks       16 of 16 items passed, 53 s
    PASS  sdc          23 of 23 items passed, 53 s
    PASS  routing      5 of 5 items passed, 61 s
    PASS  equiv        5 of 5 items passed, 102 s
    PASS  rtl          6 of 6 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  bench        16 of 16 items passed, 258 s
    PASS  drc          3 of 3 items passed, 270 s
    PASS  power        4 of 4 items passed, 280 s
    PASS  ir           2 of 2 items passed, 290 s
    PASS  gatesim      24 of 24 items passed, 301 s
    PASS  mutants      2 of 2 items passed, 470 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ers_link_rx: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Selected items::

    PASS  slack        30 of 30 items passed, 29 s
    PASS  lvs          7 of 7 items passed, 36 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 270 s
            note: 8897 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 290 s
            note: static, with ideal supplies: VDD over its 3 pin shapes on M7; VSS over its 4 pin shapes on M7

Slice
-----

Verdict and checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  structure    6 of 6 items passed, 98 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  crossings    8 of 8 items passed, 461 s
    PASS  coverage     6 of 6 items passed, 608 s
    PASS  equiv        6 of 6 items passed, 753 s
    PASS  lvs          7 of 7 items passed, 960 s
    PASS  rtl          6 of 6 items passed, 2314 s
    PASS  electrical   13 of 13 items passed, 2423 s
    PASS  parasitics   3 of 3 items passed, 2430 s
    PASS  slack        36 of 36 items passed, 2438 s
    PASS  corners      11 of 11 items passed, 2439 s
    PASS  bench        20 of 20 items passed, 2605 s
    PASS  macros       15 of 15 items passed, 2814 s
    PASS  power        8 of 8 items passed, 3201 s
    PASS  ir           2 of 2 items passed, 4365 s
    PASS  exceptions   3 of 3 items passed, 4404 s
    PASS  clocks       16 of 16 items passed, 4405 s
    PASS  constrained  19 of 19 items passed, 4405 s
    PASS  sdc          27 of 27 items passed, 4406 s
    PASS  routing      6 of 6 items passed, 4960 s
    PASS  gatesim      24 of 24 items passed, 6815 s
    PASS  drc          3 of 3 items passed, 8292 s
    PASS  mutants      2 of 2 items passed, 9036 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ers_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Selected items::

    PASS  lvs          7 of 7 items passed, 960 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: ers_link_rx
    PASS  slack        36 of 36 items passed, 2438 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: ers_link_rx
    PASS  power        8 of 8 items passed, 3201 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each ers_link_rx counts with the 1.144 mW of its own run
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 4365 s
            note: static, with ideal supplies: VDD at the 78 points of power.sources; VSS at the 75 points of power.sources
    PASS  drc          3 of 3 items passed, 8292 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 188 of the die's 936 windows; --seed draws others
            note: 218382 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 9036 s
            note: survivor 28 (all): rtl/lib/ers_clock_gate.sv:8: g_assembly[0].u_assembly.g_buffer[0].g_beat[2].u_gate_beat.clk inverted at pin CLK of g_assembly[3].u_assembly.g_buffer[1].g_beat[4].u_gate_beat.u_icg
            note: survivor 101 (control): rtl/ers_classifier.sv:642: u_classifier.ring_stale inverted
            note: survivor 103 (control): rtl/ers_conn_cache.sv:244: bit 4 of a constant inverted in 'if (rst) begin', in the logic of u_cache.refcount (Yosys's $mux, pin A, bit 4 of 6)
            note: survivor 105 (control): rtl/ers_crossbar.sv:128: u_crossbar.odd inverted as the condition of 'if (odd) begin', in the logic of u_crossbar.ins_row
            note: survivor 109 (control): rtl/ers_wheel_bank.sv:268: u_sched.g_bank[0].u_bank.grant_walk_read stuck at 0 in '~grant_walk_read', in the logic of u_sched.g_bank[0].u_bank.want_walk_read
    PASS  levels       1 of 1 items passed, 0 s

Release run of the slice
------------------------

The last checks and the verdict of ``signoff run signoff/ers_slice.toml --release -j 4 --out
build/release/ers_slice`` in the same checkout, which compares the figures that the recording run wrote::

    PASS  routing      6 of 6 items passed, 6403 s
    PASS  gatesim      24 of 24 items passed, 7014 s
    PASS  drc          3 of 3 items passed, 8602 s
    PASS  mutants      2 of 2 items passed, 9329 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ers_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release run of the slice on main
--------------------------------

The last checks and the verdict of the same command on the layouts of ``SIGNOFF_RECORD=1 make signoff`` on a clean
checkout of ``1ce092c`` (RTL and flow of ``dceb5b6``), in that checkout, which compares the figures that its
recording run wrote::

    PASS  routing      6 of 6 items passed, 5131 s
    PASS  gatesim      24 of 24 items passed, 6046 s
    PASS  drc          3 of 3 items passed, 7459 s
    PASS  mutants      2 of 2 items passed, 8282 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ers_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.1
-----------

Excerpts of the release run of commit ``15fccda`` (run record *Releases*, section *Release 1.1*). The slice's
sign-off step of ``SIGNOFF_RECORD=1 make signoff``, verdict and checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  structure    6 of 6 items passed, 73 s
    PASS  grid         7 of 7 items passed, 172 s
    PASS  crossings    8 of 8 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 870 s
    PASS  equiv        6 of 6 items passed, 1162 s
    PASS  coverage     6 of 6 items passed, 1419 s
    PASS  rtl          6 of 6 items passed, 1828 s
    PASS  macros       15 of 15 items passed, 1936 s
    PASS  bench        20 of 20 items passed, 1937 s
    PASS  electrical   13 of 13 items passed, 2253 s
    PASS  parasitics   3 of 3 items passed, 2257 s
    PASS  slack        36 of 36 items passed, 2262 s
    PASS  corners      11 of 11 items passed, 2264 s
    PASS  power        8 of 8 items passed, 2863 s
    PASS  exceptions   3 of 3 items passed, 3900 s
    PASS  clocks       16 of 16 items passed, 3901 s
    PASS  constrained  19 of 19 items passed, 3901 s
    PASS  sdc          27 of 27 items passed, 3902 s
    PASS  ir           2 of 2 items passed, 3954 s
    PASS  routing      6 of 6 items passed, 4881 s
    PASS  gatesim      24 of 24 items passed, 5013 s
    PASS  drc          3 of 3 items passed, 6646 s
    PASS  mutants      2 of 2 items passed, 6970 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 362 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ers_slice: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its faults check, each planted fault and the run that caught it (``report.json``, the log paths cut)::

    rescue_wake_query_cycle: caught by bench:run/test=burst: BENCH FAIL: 1 errors in run burst
    walk_write_holds_port: caught by bench:run/test=overrun: BENCH FAIL: 1 errors in run overrun
    cache_victim_taken_entry: caught by bench:run/test=macro: BENCH FAIL: 187 errors in run macro
    round_robin_three_bits: caught by bench:run/test=macro: BENCH FAIL: 17 errors in run macro
    ring_reset_clears_enable: caught by bench:run/test=reconfig,verilator+rand+reset+2,verilator+seed+9: BENCH FAIL: 88 errors in run reconfig
    fill_above_table_read: caught by bench:run/test=macro: BENCH FAIL: 20 errors in run macro
    restart_behind_due_now: caught by bench:run/test=duplicates: BENCH FAIL: 14 errors in run duplicates
    restart_beyond_due_passed: caught by bench:run/test=duplicates: BENCH FAIL: 6 errors in run duplicates
    pick_passes_waiting_entry: caught by bench:run/test=burst: BENCH FAIL: 1 errors in run burst

The last lines of the receiver's release run::

    PASS  mutants      2 of 2 items passed, 588 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ers_link_rx: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The slice's release run, ``signoff run signoff/ers_slice.toml --release -j 6 --out build/release/ers_slice``
in the same checkout after ``make signoff`` (73 min 46 s), its checks and verdict; the DRC check ran the deck on
188 of the die's 936 windows, and the faults check caught the nine planted faults with the same runs and error
counts as above (327 s)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  bench        20 of 20 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  coverage     6 of 6 items passed, 240 s
    PASS  crossings    8 of 8 items passed, 307 s
    PASS  lvs          7 of 7 items passed, 570 s
    PASS  rtl          6 of 6 items passed, 712 s
    PASS  parasitics   3 of 3 items passed, 1182 s
    PASS  electrical   13 of 13 items passed, 1183 s
    PASS  slack        36 of 36 items passed, 1187 s
    PASS  corners      11 of 11 items passed, 1187 s
    PASS  power        8 of 8 items passed, 1198 s
    PASS  macros       15 of 15 items passed, 1219 s
    PASS  ir           2 of 2 items passed, 1741 s
    PASS  clocks       16 of 16 items passed, 2480 s
    PASS  exceptions   3 of 3 items passed, 2480 s
    PASS  constrained  19 of 19 items passed, 2480 s
    PASS  sdc          27 of 27 items passed, 2481 s
    PASS  routing      6 of 6 items passed, 3007 s
    PASS  gatesim      24 of 24 items passed, 3016 s
    PASS  drc          3 of 3 items passed, 3716 s
    PASS  mutants      2 of 2 items passed, 4075 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 327 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ers_slice: 31 passed; not applicable: frozen, antenna, rebuilt

Eight-bank derivative, first pass
---------------------------------

``signoff run signoff/ers_bank.toml -j 3 --record`` and ``signoff run signoff/ers_link_rx.toml -j 3 --record`` on
the layouts that main's flow built at ``f378bd5``, three levels. The bank's four open checks stop at the same
line: the slice's copy-equality assertion names the array inside the bank, which a netlist or mutant of the bank
does not keep.

Bank:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 26 s
    PASS  lvs          7 of 7 items passed, 69 s
    PASS  crossings    2 of 2 items passed, 90 s
    OPEN  gatesim      0 of 2 items passed, 160 s
    OPEN  power        0 of 1 items passed, 164 s
    OPEN  ir           0 of 1 items passed, 164 s
    PASS  routing      5 of 5 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  macros       11 of 11 items passed, 254 s
    PASS  electrical   13 of 13 items passed, 261 s
    PASS  parasitics   3 of 3 items passed, 262 s
    PASS  corners      11 of 11 items passed, 262 s
    PASS  slack        36 of 36 items passed, 262 s
    OPEN  mutants      0 of 1 items passed, 263 s
    PASS  rtl          6 of 6 items passed, 392 s
    PASS  coverage     3 of 3 items passed, 406 s
    PASS  bench        15 of 15 items passed, 454 s
    PASS  exceptions   3 of 3 items passed, 576 s
    PASS  clocks       10 of 10 items passed, 577 s
    PASS  constrained  19 of 19 items passed, 577 s
    PASS  sdc          20 of 20 items passed, 578 s
    PASS  drc          3 of 3 items passed, 677 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ers_bank (not signed off): 23 passed; open: mutants, gatesim, power, ir; not applicable: frozen, ...
    error (gatesim, power, ir, mutants): the bench does not build: %Error: rtl/ers_slice.sv:758:58: Can't find
      definition of 'u_slots' in dotted scope/variable: 'g_bank__BRA__??__KET__.u_bank.u_slots'

Receiver:

.. code-block:: text

    SIGNOFF PASS ers_link_rx: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top has no sign-off verdict: it is not routed (open item ``flow:ers_slice:route``).
