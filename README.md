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
times, and the top `ers_slice` with the four connection-table macros. It is not signed off. The signed-off
release is release 1.1 (commit `15fccda`), the slice at four banks in two levels, whose routed layout is shown
below and whose figures are in the table under *Release 1.1*.

![Release 1.1, routed: receivers on the west edge, the connection table, the control region and the bank field; routes on M2 and M3](doc/images/ers_slice_routed.png)

## Status of the eight-bank derivative

The derivative is at its first pass: the RTL is at eight banks and passes its testbench, the two blocks are
routed to GDS with sign-off verdicts, and the top is placed with its clock tree but does not route yet. The RTL is
not frozen, since the clock trial and the top's routing are still open. The figures below name their run; the
bank's and the receiver's come from `signoff run` on the layouts that main's flow built at commit `f378bd5`.

| item | eight-bank derivative | run or record |
| --- | --- | --- |
| RTL | `NUM_BANKS` = 8; `ers_bank` in a file of its own with every output from a register; the spine's copy of the slot states (E5), the wheel pointers' next values into bank registers (E3), the window sent as base and size, the read merged by an OR chain with no added stage (E1) | specification, sections *Bank level* and *Pointers* |
| testbench, 12 runs on RTL | 12 of 12 pass at eight banks, 29.7 s for the twelve; release latency and copy-equality assertions in the RTL | `signoff run signoff/ers_slice.toml --only design,bench`; [runs/bench_time.rst](runs/bench_time.rst) |
| planted faults | 8 of 9 caught at eight banks; T4 (`walk_write_holds_port`) is not | `signoff run ... --only faults`; [runs/bench_faults.rst](runs/bench_faults.rst) |
| design review | E1 to E14 (plan review, a second review of the plan with the bank's ports, the Murphi wheel model); E3, E6, E8, E13 and E14 covered, E7 and E9 not in the RTL, the rest open on the top's layout | [doc/design_review.rst](doc/design_review.rst), section *Eight-bank derivative* |
| protocol models | the wheel pointer model passes (1,174,963 states) and its three must-fail variants fail | `make model`; [runs/murphi.rst](runs/murphi.rst) |
| cells per level | top 97,209; bank 13,744 (x 8); receiver 3,089 (x 4); 219,517 flat | flow's synthesis; specification, section *Size* |
| `ers_link_rx` | SIGNOFF PASS, 26 checks | `signoff run signoff/ers_link_rx.toml --record` |
| `ers_bank` | SIGNOFF OPEN: 23 checks pass (DRC, LVS, slack +22.7 ps setup and +9.4 ps hold, equivalence, coverage); mutants, gate-level runs, power and IR listed open, since the slice's copy-equality assertion names the array inside the bank; die 91.10 x 120.96 um | `signoff run signoff/ers_bank.toml --record` |
| `ers_slice` | placed and clock tree built on a 503.28 x 315.36 um die; setup at SS after the tree -285.6 ps; the global route leaves 24.5% of the die over capacity (522,478 tracks of overflow) and, after repair on the global routes, -3,023 ps of setup and -66 ps of hold at SS, so the top is not routed and has no sign-off verdict | flow on main; [runs/place_ers_slice_eight_banks.rst](runs/place_ers_slice_eight_banks.rst) |
| core clock, trial tree over all levels at SS | 393.6 ps insertion and 69.4 ps skew over 46,466 sinks, 13.6 ps and 9.4 ps over the limits (386.6 ps and 54.1 ps at the flow's earlier floorplan of `bf09f12`) | `make clock-trial` at `f378bd5`; [runs/clock_trial.rst](runs/clock_trial.rst) |
| CI | the three-level flow: both blocks to GDS, the top through global routing; a clean-clone run of `bash .ci/run` at six threads on a loaded machine took 51 min, 19 of its 20 steps passing, and the slice's design description was then given the bank as a macro, which its function checks alone confirmed | `make ci` |

Open, in `signoff/pending` or here:

- the top's routing (global route overflow in the spine's middle and at the east edge's output pins), and with it
  its GDS, its sign-off run in both modes, flat timing, lane skew and the clock check on extracted parasitics;
- the clock trial's 13.6 ps over the insertion limit and 9.4 ps over the skew limit, and the top's setup at
  placement, far from the 5% of the period that the floorplan aims at;
- the bank's mutants, gate-level runs, power and IR, which wait on a copy-equality check that leaves the bank's
  inside alone;
- T4's planted fault, which no run catches at eight banks ([runs/bench_faults.rst](runs/bench_faults.rst));
- the table by unit in the specification's *Size* and the RTL freeze with its outline;
- the integration notes and the pin order in `doc/` are still those of release 1.1.

The placed top is pictured in [doc/images/ers_slice_placed.png](doc/images/ers_slice_placed.png): the receivers
and the table pair in the west, the two bank rows around the spine and the clock channel between the second and
third columns.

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
| planted faults | each caught by the run its entry names | 9 of 9 at the slice | sign-off command, faults | met |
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
