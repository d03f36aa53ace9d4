# Gaggenau-ERS egress resequencer slice

The slice restores the order of the 64-byte cells that reach one egress of an OTN line-card chip from four
fabric planes, holds every cell until the chip timebase reaches its ingress timestamp plus its connection's
delay offset, and hands it to the egress framer as one 512-bit word, so that every leg of a multicast
connection leaves every egress at the same time. It takes four DDR link receivers of 32 data lanes each,
keeps 1,024 connections in a connection table, buffers cells in a reorder buffer of `NUM_BANKS` banks and
releases them through a two-level timing wheel with a 32-entry near queue. It is built on ASAP7 for
1.5 GHz at the SS corner (0.63 V, 100 C).

Main carries the eight-bank derivative in three levels: the link receiver `ers_link_rx`, hardened once and
placed four times, the reorder-buffer bank `ers_bank` with its five SRAM macros, hardened once and placed eight
times, and the top `ers_slice` with the four connection-table macros. It is not signed off. Main also mends nine
faults of the slice's RTL that were found at its ports after release 1.1 (section *Faults found at the ports*). The
signed-off release is release 1.1 (commit `15fccda`), the slice at four banks in two levels, whose routed layout is
shown below and whose figures are in the table under *Release 1.1*. Release 1.1 has those nine faults.

![Release 1.1, routed: receivers on the west edge, the connection table, the control region and the bank field; routes on M2 and M3](doc/images/ers_slice_release_1_1_routed.png)

## Status of the eight-bank derivative

The derivative is at its first pass. The RTL is at eight banks and passes its testbench, and both blocks are
routed to GDS with sign-off verdicts. The top is taken to GDS by `make signoff`, but its route does not close,
so its GDS carries the router's faults and its sign-off run fails where those faults and its timing reach. The
RTL is not frozen, since the clock trial and the top's routing are still open. Unless a row names another run,
the flow's figures come from `make gds-ers_slice THREADS=8` at `9f0c11d` and the sign-off figures from
`signoff run` on each level of that layout with the sources of `451ab79`, whose RTL is the same, each run as a
step of its own in the working build ([runs/layout_ers_slice_mends.rst](runs/layout_ers_slice_mends.rst)).

| item | eight-bank derivative | run or record |
| --- | --- | --- |
| RTL | `NUM_BANKS` = 8; `ers_bank` in a file of its own with every output from a register; the spine's copy of the slot states (E5), the wheel pointers' next values into bank registers (E3), the window sent as base and size, the read merged by an OR chain with no added stage (E1); the table entry's advance bit, so that a restart costs its table macro three accesses (A1); a write-back buffer of 32 entries beside the connection cache; each reset synchronizer's test-mode bypass as gates of its own | specification, sections *Bank level*, *Pointers*, *Connection table and classifier*, *Table accesses* and *Connection cache* |
| testbench, 12 runs on RTL | 20 of 20 items pass at eight banks, and coverage passes, in the slice's sign-off run | `signoff run signoff/ers_slice.toml`, bench and coverage; [runs/bench_time.rst](runs/bench_time.rst) |
| planted faults | 17 of 18 caught at eight banks: the nine faults found at the ports and eight of the nine review rows; T4 (`walk_write_holds_port`) is not. `cache_write_lookup_entry` and `fill_one_at_a_time` were written again on the cache with its write-back buffer, since their patches no longer applied | the slice's sign-off run, faults; [runs/bench_faults.rst](runs/bench_faults.rst) |
| design review | E1 to E14 (plan review, a second review of the plan with the bank's ports, the Murphi wheel model); E3, E6, E8, E13 and E14 covered, E7 and E9 not in the RTL, the rest open on the top's layout; A1 to A7 (a review of the advance bit and the Murphi pipeline model with it), all covered | [doc/design_review.rst](doc/design_review.rst), sections *Eight-bank derivative* and *Restarts without a write-back* |
| protocol models | every model passes, the pipeline model's three variants with the advance bit included, and the must-fail variants fail; the message model takes 270 s of its 300-s limit on two threads | `make model` at `41a8332`; [runs/murphi.rst](runs/murphi.rst) |
| cells per level | top 106,955 (25,239 registers); bank 13,686 (x 8); receiver 3,089 (x 4); 228,799 flat | flow's synthesis at `9f0c11d`; specification, section *Size*, at `2036ca8` |
| `ers_link_rx` | SIGNOFF PASS, 26 checks; setup +39.8 ps and hold +7.0 ps | `signoff run signoff/ers_link_rx.toml -j 3 --record` |
| `ers_bank` | SIGNOFF OPEN: 23 checks pass (DRC, LVS, slack +21.9 ps setup and +10.6 ps hold, equivalence, coverage); mutants, gate-level runs, power and IR listed open, since the slice's copy-equality assertion names the array inside the bank; die 91.10 x 120.96 um | `signoff run signoff/ers_bank.toml -j 3 --record` |
| `ers_slice` | SIGNOFF FAIL in a run of every check but drc and mutants (2 h 44 min): 14 checks pass, among them bench, coverage, equiv, rtl, structure, placement, grid, gatesim, macros and crossings (8 of 8); lvs and routing fail on the route's 3,661 shorts and 1,389 open nets; every timing session, with power and IR, stopped on the command's own SPEF of this layout (STA-1670), and those nine checks, which the run reported as failed, are now listed under the slack row's reason; faults 17 of 18 with T4 open; mutants pass on their own (29 of 30 and 18 of 20); drc was not run; so `runs/signoff.csv` holds no slice figures | `signoff run signoff/ers_slice.toml -j 6 --record --only ...`; `--only mutants -j 5` |
| `ers_slice` layout | 509.76 x 319.68 um die; setup at SS -327.7 ps at placement and -368.1 ps after the tree; the global route stage leaves 27% of the die over capacity (478,741 tracks of overflow); the detailed route rests after two rounds with 915,491 violations; extracted with its faults, the final stage reads -1,333 ps of setup and -17.1 ps of hold at SS | `make gds-ers_slice THREADS=8`; [runs/layout_ers_slice_mends.rst](runs/layout_ers_slice_mends.rst) |
| project's own checks | on the layout of `9f0c11d`: flat timing fails (func setup -1,332.8 ps at SS and -545.5 ps at FF, hold -8.7 ps at SS and -17.1 ps at FF; shift setup met, hold +13.7 ps at SS and -6.6 ps at FF); lane skew passes (136 of 136 lanes within ±35 ps, -14.2 to +0.8 ps at SS); the clock check fails (flat insertion 486.8 ps and skew 93.9 ps at SS), and the cell-mix check fails on the bank's placed utilization of 84.0% (65% to 76% allowed) and on the SLVT share of 31.9% counted flat (28% allowed). At `f2fc88f`, not run again on this layout: scan shift through 37 chains of the slice (52,731 flops) and through the blocks' chains, and the four-state reset runs of all three levels, pass; equivalence of all three routed netlists with the RTL is proved; the pin items of all three levels pass | `make sta-checks`; `make scan-shift-LEVEL`, `make xprop-LEVEL`, `make equivalence-LEVEL`, `make pin-order` |
| core clock, trial tree over all levels at SS | 384.0 ps insertion and 32.7 ps skew over 49,274 sinks: skew within its limit, insertion 4.0 ps over it | `make clock-trial`; [runs/clock_trial.rst](runs/clock_trial.rst) |
| CI | the three-level flow: both blocks to GDS, the top through global routing, and the function checks of every level; the landing of `3ac7e63` passed CI's clean-clone run of `bash .ci/run` in 92 min (5,528 s), over the 30 minutes that CI aims at; CI's run at `43794e8` failed after 80 min (4,778 s) on the slice's mutants, 25 of 30 over all modules, and the same check at `9f0c11d` passes with 29 of 30 and 18 of 20 in 3,607 s on five jobs | `make ci`; [runs/mutants.rst](runs/mutants.rst) |

Open, in `signoff/pending` or here:

- the top's routing (global route overflow in the spine between the bank rows), and with it every check of the
  slice's sign-off that its router faults or its timing reach, flat timing and the flat clock check;
- the clock trial's 4.0 ps over the insertion limit (384.0 ps, with 32.7 ps of skew within its limit), and the
  top's setup at placement, far from the 5% of the period that the floorplan aims at;
- the bank's placed utilization of 84.0%, over the 76% that the cell-mix check allows, and the SLVT share of 31.9%
  counted flat, over its 28%, which the top's repair of its open route's timing raised;
- the bank's mutants, gate-level runs, power and IR, which wait on a copy-equality check that leaves the bank's
  inside alone;
- T4's planted fault, which no run catches at eight banks ([runs/bench_faults.rst](runs/bench_faults.rst));
- the slice's drc check, not run on this layout;
- three surviving mutants of the slice's mutants run at `9f0c11d` (29 of 30 and 18 of 20 caught), 12, 106 and 107,
  each changing nothing that the slice's outputs show, by the reasons in [runs/mutants.rst](runs/mutants.rst), which
  are reasoned from the RTL and not proved;
- the restarts on 200 connections of one macro, and the worst mix of restarts and the cells that clear their bit
  on them with table reads over the ring, run in the testbench at eight banks only, with one seed;
- the case generator lays its runs out for eight banks, so the testbench's runs at `NUM_BANKS` = 4 were made only
  in copies of the tree with moved windows, and `test=burst` and `test=span` do not generate at four banks;
- the table by unit in the specification's *Size* and the RTL freeze with its outline;
- the integration notes in `doc/` are still those of release 1.1.

The routed top is pictured in [doc/images/ers_slice_routed.png](doc/images/ers_slice_routed.png), and the placed
top of the run at `bddc486` in [doc/images/ers_slice_placed.png](doc/images/ers_slice_placed.png): the receivers and the table pair in the
west, the two bank rows around the spine and the clock channel between the second and third columns.

## Faults found at the ports

Nine faults of the slice's RTL were found at its ports after release 1.1, at eight banks and at four. Each is
mended at its cause in the RTL of main, a section of the testbench fails on the RTL before the mend and passes
after it, and a planted fault of the sign-off puts the old RTL back and names that run. The top was laid out
again to GDS on the mended RTL at `9f0c11d`; the bank's RTL did not change for any of them.

| fault | mend | testbench section that catches it | planted fault | record |
| --- | --- | --- | --- | --- |
| an enable by a read and a write of the entry moved the expected number back, so a late copy of a released cell was released twice | a table write that keeps base, size and offset takes only its enable bit, in every state of the connection (`ers_classifier`) | `test=reconfig`, the documented enable around a release | `enable_write_takes_expected` | [runs/fault_enable_write_takes_expected.rst](runs/fault_enable_write_takes_expected.rst) |
| restarts at line rate on four links overflowed the link FIFOs | the classifier's table read is never refused, and its write gives way to it and is made in the next, even cycle (`ers_conn_table`) | `test=macro`, four sections of restarts at line rate | `restart_write_refuses_read` | [runs/fault_restart_write_refuses_read.rst](runs/fault_restart_write_refuses_read.rst) |
| a write of the enable bit that met the cache fill of its connection was lost | the write reaches the cache entry that holds the connection in the cycle of the write (`ers_conn_cache`) | `test=reconfig`, 24 enable writes swept across the drain | `cache_write_lookup_entry` | [runs/fault_cache_write_lookup_entry.rst](runs/fault_cache_write_lookup_entry.rst) |
| a backlog of due cells of uncached connections played out at two cells per three slots | three staging registers that look their connection up once, and two fills in flight (`ers_near_queue`, `ers_conn_cache`) | `test=burst`, a backlog of 96 uncached connections | `fill_one_at_a_time` | [runs/fault_fill_one_at_a_time.rst](runs/fault_fill_one_at_a_time.rst) |
| a lone cell came out up to four cycles late on a timebase off the real-time pattern | the entry under decision is excluded only when its decision finds it due, the entry under preparation only when the pick has another entry, and entries are offered from a count of 7 (`ers_release_step`, `ers_near_queue`) | `test=span`, lone cells on a jittered timebase | `pick_counts_on_timebase_rate` | [runs/fault_pick_counts_on_timebase_rate.rst](runs/fault_pick_counts_on_timebase_rate.rst) |
| the older cell of a pair due 1 to 3 ns apart came out 9 or 10 cycles late on a timebase slower than the real-time pattern | an entry excluded as under preparation whose decision finds it not yet due is retaken in the next slot, in place of a later entry picked meanwhile (`ers_release_step`) | `test=span`, 48 pairs on uneven timebases | `pick_drops_prepared_entry` | [runs/fault_pick_drops_prepared_entry.rst](runs/fault_pick_drops_prepared_entry.rst) |
| restarts at line rate on one table macro were released up to 89 ns late, and cells were dropped behind them | fills go ahead of write-backs, so a waiting write-back is taken over by the connection's next restart (`ers_conn_table`) | `test=macro`, two sections of restarts on one macro | `write_back_ahead_of_fill` | [runs/fault_write_back_ahead_of_fill.rst](runs/fault_write_back_ahead_of_fill.rst) |
| restarts at line rate on one table macro, over more connections than the connection cache holds, were released up to 141 ns late, since each cost the macro four accesses, 2.13 per slot | a restart sets the table entry's advance bit, so the release of its cell leaves the cached entry clean and a restart costs the macro three accesses (`ers_classifier`, `ers_conn_cache`, `ers_release_step`; design review rows A1 to A7) | `test=macro`, restarts on 200 connections of one macro | `restart_without_advance` | [runs/fault_restart_without_advance.rst](runs/fault_restart_without_advance.rst) |
| restarts and the cells that clear their advance bit in turn, on 200 connections of one table macro at line rate, were decided up to 53 ns after their due time, since the waiting write-backs left no clean cache entry for a miss | a miss that finds no empty or clean entry moves the write-back candidate into a write-back buffer of 32 entries, written back ahead of the cache and looked up by the classifier with it (`ers_conn_cache`, `ers_classifier`) | `test=macro`, the same mix on the 200 connections with table reads over the ring, each word within the one-macro release rate plus 2 ns | `miss_waits_for_clean_victim` | [runs/fault_miss_waits_for_clean_victim.rst](runs/fault_miss_waits_for_clean_victim.rst) |

The mends moved the timing inside the near queue and the release step, so two older planted faults (design
review rows T3 and G1) were no longer caught by their run. Two new sections catch them again: two rescues in a
row in `test=burst`, and pairs of cells due 1 ns apart on a jittered timebase in `test=span`
([runs/bench_faults.rst](runs/bench_faults.rst)). The retake of the sixth mend carries part of G1's order rule,
so G1's patch, like those of the lone-cell fault and of the restart write, was written again on the changed RTL.
The advance bit of the eighth mend took the write-backs out of the one-macro restart sections, so
`write_back_ahead_of_fill` is now caught by a section of `test=macro` in which restarts and the cells that clear
their bit come in turn. No ECO script or patch exists for these faults: the layouts are rebuilt from the mended
RTL.

## Release 1.1

The figures are those of release 1.1 (commit `15fccda`), from its release run: `SIGNOFF_RECORD=1 make signoff
THREADS=8` on a clean checkout with an empty `build/`, which ran the sign-off command at both levels (both modes,
SS, TT and FF, extracted parasitics) and the project's own checks, then `signoff run --release` at each level,
which passed as well (receiver 27 checks, slice 31, lock and record compared; [runs/release.rst](runs/release.rst),
section *Release 1.1*). The last column names the check.

| target | specification | release 1.1 | run | state |
| --- | --- | --- | --- | --- |
| setup, all clocks, func and shift | not negative at SS, TT, FF | slice func +14.9 ps at SS, +103.8 ps at TT, +112.7 ps at FF; shift +254.2 ps at SS; receiver +41.0 ps at SS, +106.6 ps at FF | sign-off command, slack | met |
| hold, func and shift | not negative at SS, TT, FF | slice +22.7 ps at SS, +7.7 ps at FF; receiver +25.6 ps at SS, +9.9 ps at FF | sign-off command, slack | met |
| flat timing across both levels | not negative | func setup +12.3 ps at SS, hold +9.5 ps at FF; shift setup +425.1 ps, hold +10.3 ps | `make sta-checks` | met |
| per-lane skew, 136 lanes, pin to capture flop | within ±35 ps at SS and FF | -10.5 to +5.6 ps at SS, -8.7 to -1.1 ps at FF ([runs/lane_skew.tsv](runs/lane_skew.tsv)) | `make sta-checks` | met |
| core clock insertion and skew over both levels | at most 380 ps and 60 ps at SS | 365.0 ps and 43.9 ps over 28,290 registers and memory pins | `make sta-checks` | met |
| clock pin slew | at most 60 ps at TT | slice 30.8 ps, receiver 36.9 ps | `make sta-checks` | met |
| static IR drop (TT, workload power) | 2.5% at the top, 0.5% in the partition | slice 1.60% on VDD and 1.61% on VSS; receiver 0.20% on VDD and 0.23% on VSS | sign-off command, ir | met (estimate: typical memory views) |
| DRC, LVS, routing | no marker, no open or short | 0 router violations; DRC and LVS pass at both levels | sign-off command | met |
| SLVT share | at most 28% of cells | slice 16.1%, receiver 0.7% (14.6% flat) | `make sta-checks` | met |
| outline | die 382.32 x 239.76 um (91,665 um2, at most 91,666) | 62.5% placed and 64.7% routed | sign-off command, placement | met |
| playout and link throughput | at most 2.0 core and 10.0 rx_clk cycles per cell | 2.000 and 10.000 | sign-off command, bench (workload) | met |
| testbench, 12 runs | all pass | 12 of 12 at both levels, on RTL and on the synthesized and routed netlists from three random starts and all ones; 27.9 s for the twelve runs ([runs/bench_time.rst](runs/bench_time.rst)) | sign-off command, bench and gatesim | met |
| coverage | 90% of lines and branches | slice 99.89% and 99.86%, receiver 100% and 100% | sign-off command, coverage | met |
| mutants | 26 of 30 and 14 of 20 caught | slice 29 of 30 and 16 of 20, receiver 30 of 30 and 20 of 20 | sign-off command, mutants | met |
| planted faults | 17 of 18 caught at eight banks: the nine faults found at the ports and eight of the nine review rows; T4 (`walk_write_holds_port`) is not. `cache_write_lookup_entry` and `fill_one_at_a_time` were written again on the cache with its write-back buffer, since their patches no longer applied | the slice's sign-off run, faults; [runs/bench_faults.rst](runs/bench_faults.rst) |
| equivalence, routed netlists to RTL | proved | both levels proved | `make equivalence-LEVEL` | met |
| scan shift, four-state reset | every chain, no unknown control output | 21 chains of the slice (34,324 flops) and 3 of the receiver (1,536); no unknown output after reset | `make scan-shift-LEVEL`, `make xprop-LEVEL` | met |
| standard cells | estimate corrected to the synthesized count | 110,636 in the flow's synthesis; breakdown by unit in [doc/size.rst](doc/size.rst) | sign-off command, size | closed (specification, section *Size*) |
| power (workload, TT) | reported | slice 249.4 mW, receiver 1.26 mW | sign-off command, power | estimate |

### Status of release 1.1

Closed at release 1.1: every target above, with nothing on its pending list. Release 1.1 (`15fccda`) is
signed off: SIGNOFF PASS at both levels in its clean-checkout `make signoff` and in `signoff run --release`. The two faults of the design
found after release 1.0 (design review T3 and T4) are fixed. They and seven more faults of the review (T2, U1,
S1/M1, M2, L4, D7, G1) are planted faults of the sign-off: each patch in `tests/faults` puts one back, and the
testbench run that its entry in `signoff/ers_slice.toml` names must then fail
([runs/bench_faults.rst](runs/bench_faults.rst)). `test=burst` and `test=overrun` keep the clock phases of
epochs at which the release 1.0 RTL failed, however long their configuration takes. The reference model's
windows are the specification's (the bench record [runs/bench_bounds.rst](runs/bench_bounds.rst) says which are
exact), and the first beat that a link takes after a reset is stated and tested in its first cycle.

Open at release 1.1:

- the nine faults of the section *Faults found at the ports*, which release 1.1's RTL has in the same units and
  which are mended on main only;
- the due-now path stays at 0.3 cells/ns a bank, so connections in step need a delay offset at least 64 ns
  over their fabric delay, and a walk keeps 36 cells of one bank in one coarse bin on time (specification,
  section *Load on one bank*);
- power and IR drop are estimates, since the memories have typical views and stated power only;
- the mutants that survive, each with its reason, are listed in [runs/mutants.rst](runs/mutants.rst);
- three review rows whose fix was a small RTL change have no planted fault, since every committed run passes
  with the fault put back: D2 (lead counts of 6 bits), D4 (fixups ranked above drain reads) and X1 (a core
  reset that leaves the link reset handshake in RELEASE, seen only in the four-state run of the routed
  receiver); the design review, section *Planted faults*, gives the reasons;
- which cells completed shortly before a link reset may be lost depends on the reference model's sampled
  variants rather than on a stated bound ([runs/mutants.rst](runs/mutants.rst));
- the refill orders of a full near queue are sampled by the model's variants, not enumerated.

Release 1.1 is rebuilt from its commit alone: clone the repository, `git checkout 15fccda`, and run
`SIGNOFF_RECORD=1 make signoff THREADS=8` in the clone with an empty `build/`, then `signoff run --release` at
each level ([runs/release.rst](runs/release.rst), section *Rebuilding release 1.1*, which also says how the
specification's limits changed for the derivative after it). Release 1.0 (`7ba09f4`) carries faults T3 and T4;
its figures and how to rebuild it are in the same record.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks at the receiver, the bank and the
slice in the background and, beside them, the reference model's tests, the unit testbenches, the flow at full
size to GDS for the receiver and the bank and through global routing for the top (until the top first routes),
the router violations and slack of each routed level against `signoff/pending`, the sign-off command's early run
on each placed layout, the floorplan and scan check of each level, and the equivalence of each level's last
netlist with the RTL. `bash .ci/run` installs what it needs and runs the same command.

| target | what it does |
| --- | --- |
| `make signoff` | every level to GDS, the sign-off command on the receiver, the bank and then the slice, and the project's own checks; `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` |
| `make clock-trial` | the core clock's insertion and skew over every sink of the three levels at SS, with the top at its clock tree stage |
| `make handoff` | GDS, LEF, routed netlist, Liberty and SPEF at SS, TT and FF and the SDC of each mode of every level, with the pin order and the lane table, in `build/handoff/` |
| `make gds-LEVEL`, `make final-LEVEL` | one level to GDS, or to its routed and extracted database |
| `make sta-checks`, `make lane-skew`, `make scan-shift-LEVEL`, `make xprop-LEVEL`, `make equivalence-LEVEL`, `make pin-order` | the project's own checks, reports in `build/checks/` |
| `make synth-LEVEL`, `make units-LEVEL`, `make size` | synthesis alone; cells by unit |
| `make check-floorplan-LEVEL`, `make image-LEVEL`, `make bumps` | floorplan rules, the layout picture, the top's power sources |
| `python3 model/gen_cases.py`, `make model` | the testbench's cases from the reference model; the Murphi protocol models |

Each stage of the flow writes a checkpoint under `build/flow/LEVEL/` and is redone only when the content of
its inputs changes. `build/` is never committed.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict is the project's sign-off (only
SIGNOFF PASS is signed off), and the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and steps. It also uses Verilator, OpenROAD
and OpenSTA, KLayout's Python module, Python 3 with pytest, and Murphi (Debian package rumur) for the
protocol models.

## Documents

| document | contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | the design: units, pipelines, encodings, resets, floorplan, clock trees and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, beats, register ring and registers |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes, the runs that cover them and the planted faults |
| [doc/constraints.rst](doc/constraints.rst) | the timing constraints and the reason for each value |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, clocks, port budgets, power, resets, ring, scan and views |
| [doc/pin_order.rst](doc/pin_order.rst) | every pin of the slice and of its receivers (generated) |
| [runs/](runs/) | the run table, the release record and a record of each run that decided something |
