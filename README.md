# HAZELNUT-SMU

HAZELNUT-SMU is the synchronization unit of an eight-DSP baseband SoC: hardware ticket locks, counting semaphores
and atomic operations (test-and-set, compare-and-swap, fetch-add) on 1,024 lock indices, served to eight cores
through one port each. Requests cross an 8x4 crossbar to four banks, each with a near-bank ALU pipeline, a lock array
and a waiter array (two-port IHP SRAM macros), and a waiter-list manager that grants waiters in arrival order. The
block is one flat level on IHP SG13G2, targeted at 140 MHz (7.14 ns) at the slow corner, built with
OpenROAD-flow-scripts.

![Layout (run full-25, final database): cell density in grey, lock arrays blue, waiter arrays green, signal pins red](runs/layout.png)

## Status

main's layout is signed off. Run full-25 is the layout: a `make signoff` of variant `base` that d7fb450 ran from an
empty build to the repaired routed database, at eight threads, and that 36373a1 finished in the same build from the
notch patch on (36373a1 adds the notch patch and changes no stage before it). Its sign-off step, signoff-23
(`signoff run signoff/smu.toml -D variant=base -j 8`), gives SIGNOFF PASS with 29 groups passing, every recorded
figure within 2% of `runs/signoff.csv`. The release run signoff-24 (`signoff run --release`, commit 36373a1) gives
SIGNOFF PASS with 30 groups passing, the lock and the record compared and met. The project's own checks pass on
full-25 (own-25), clock layers included, and the hand-off views are full-25's (handoff-13, source 36373a1). The
figures in the table below are full-25's unless a row names another run. `signoff/pending` holds no open item.

The repair stage on full-25's routed database needed one round. The notch patch (`flow/eco_notch.py`) then searched
the signal metal of Metal2 to TopMetal1 for spaces and notches under the layer's minimum spacing between shapes of one
net, which the router's own check passes, found one on Metal2 (net50563 at 687.84, 721.31 um, 0.2099 um against
0.21 um), filled it with one 0.21 x 0.31 um patch of the net's metal and found none after. `runs/notch-pass.rst` gives
the runs. The record in `runs/signoff.csv` was written by record-24 from run full-24, the layout before full-25, which
came from the same RTL and constraints with its repair stage run step by step.

The layout carries two changes that release 1.1 lacks. Memory-test mode keeps every `req_ready` low when `bist_en`
rises again during the clear after a test (bb000b8), where release 1.1's RTL lets every enabled port take one
request as that clear ends. The die is 2700.0 x 1687.5 um at 1.6:1 (fe8adf9), where release 1.1's is 2685.6 x
1701.0 um at 1.579:1. Release 1.1 (commit 62c15b0, run full-18, variant `rel4`, sign-off signoff-18, hand-off views
handoff-09) is an earlier signed-off layout.

The RTL was frozen at commit dfaf622 (the specification's section RTL freeze) and changed in the closure pass with a
report as the reason for each change (commits 0ef2383, 9d33791, 028a474, af875e5, d2f88a1; rows V1 to V3 of the
design review; row V4 records two changes that were tried and withdrawn). 40f6e38 adds synthesis attributes only.
bb000b8 mends memory-test mode, which opened every port for one cycle when `bist_en` rose again during the clear
after a test; the bench fails on the RTL before it (bench-04) and passes after it (bench-05).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput, balanced spread | at least 3.99 operations per cycle | 4.000 | signoff-23 (full-25) | met |
| Atomic latency, uncontended | at most 8 cycles | 7 | signoff-23 | met |
| Wakeup latency, uncontended | at most 10 cycles | 10 | signoff-23 | met |
| Random-spread throughput | reported | 3.516 | signoff-23 | reported |
| Fully contended throughput | reported | 2.207 | signoff-23 | reported |
| Bench runs | all pass | 16 of 16 items, and every run on the synthesized and final netlists (gatesim, 24 of 24); `test=bist` ends with ten raises of `bist_en` during the clear after a test, and fails on the RTL of 8a70fa6 (bench-04) | signoff-23, bench-04, bench-05 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | signoff-23 | met |
| Line and branch coverage | at least 90% | 99.41% lines, 99.27% branches | signoff-23 | met |
| Cells at first synthesis | about 30,000 planned | 65,868 logic cells at first synthesis; 80,463 logic cells and 14,973 flops in full-25's synthesis | synth-01, full-25 | over the plan, see below |
| Outline | aspect 1.6:1, 50% starting utilization, `die_area_um2` at most 4,568,206 | die 2700.00 x 1687.50 um (4,556,250 um2, 1.600:1) around the core kept from RTL freeze; the floorplan check tests the die's aspect (fpcheck-01) | signoff-23, fpcheck-01 | met |
| Setup and hold | 0 | setup 0.028 ns at the slow corner in `func` (`g_bank[0].bank.s4_match_older` to `g_bank[0].bank.s5_word[29]`); hold 0.078 ns at the fast corner in `shift` and 0.086 ns in `func` | signoff-23 | met |
| Electrical limits | none over | 0 pins over; worst capacitance 60.87 fF of 64 fF (`g_bank[0].bank.lock_array.macro/A_DOUT[4]`), worst slew 0.518 ns of 0.595 ns at the slow corner | signoff-23 | met |
| Clock-pin slew | 150 ps at the typical corner | 62.28 ps worst, 0 of 14,974 pins over | signoff-23 | met |
| Clock tree, insertion and skew (own check) | 2.7 ns and 0.6 ns | slow corner 2.515 ns and 0.508 ns; fast corner 1.202 ns and 0.290 ns | own-25 (full-25) | met |
| Clock domain crossings | pass | every item passes | signoff-23 | met |
| DRC | no violation | 0 items in the kit's main decks (590 rules), M2.b included after the notch patch's one patch; the extra decks are left out, as the release bar leaves them out above 10,000 cells (all decks 0 items on full-06, drc-01) | signoff-23 | met |
| LVS and routing | pass | no short and no open; 0 router violations | signoff-23 | met |
| IR drop, equivalence, antennas | pass; IR drop at most 3% per rail | pass; IR drop 0.44% on VDD (5.29 mV) and 0.22% on VSS (2.63 mV) with the workload's current | signoff-23 | met |
| Power, sustained workload | reported | 195.5 mW at the typical corner | signoff-23 | reported |
| RTL comparison | pass | every register and macro input proved equal to the RTL | signoff-23 | met |
| Record of figures | the run's figures within 2% of the record | 19 figures written to `runs/signoff.csv` by record-24 from full-24; full-25's within 2% of them (21 of 21 items) | record-24, signoff-23, signoff-24 | met |
| Full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 groups pass; `--release`: SIGNOFF PASS, 30 groups pass | signoff-23, signoff-24 | met |
| Scan | eight balanced chains, shifting | 8 chains of 1,871 to 1,872 flops, one lockup latch; the shift simulation of full-25's final netlist passes | own-25 | met |
| Utilization of the placed layout (own check) | 45% to 55% | 52.44% | own-25 | met |
| Other own checks (`make own-checks`) | all pass | clock layers (0 of 1,494 clock trunk nets off Metal4 and Metal5), padding, reserved tracks, electromigration, TopMetal2 spacing, the four-state check and unused cells pass; the clock-slew script finds no SDC limit to measure | own-25 | met |
| Hand-off views | built and checked | full-25's views written and checked (`PASS check_handoff`, 1,044 pins; slow model setup 0.028 ns, fast model hold 0.047 ns) | handoff-13 (full-25) | met |
| CI time | about 20 minutes | 28 minutes (1,666 s) on ci-26 (226ea07, a cleared environment) beside the release run signoff-24; 12 minutes (702 s) on ci-25 (dd89d95) on an otherwise idle machine | ci-26, ci-25 | met on ci-25; ci-26, beside a sign-off run, took longer, and 226ea07 was not timed on an idle machine |

`NUM_BANKS` is 4. The first synthesis gave 65,868 logic cells, 12,967 flops and 1.10 mm2 of logic. The ports'
storage alone is about 6,600 flops, so no bank count from 3 to 5 comes near 30,000 cells, and three banks would cap
throughput at 3.0 operations per cycle, below the goal. The specification records the counts and the choice.

Everything in the table is closed on full-25. Two mutants of signoff-23's draw survive, a crossbar pick bit stuck at 1
(3) and the waiter array's read enable held high during the anchor write (9); `runs/mutants.rst` gives why no
functional run can show either. The kit's extra DRC decks were last run on full-06 (drc-01), since the release bar
leaves them out above 10,000 cells. The repair stage's reroute script of eco-11, `flow/eco_reroute.tcl` (run at
33e84e4), is kept in the tree outside make and CI; full-25 does not need it. The notch patch fills only spaces and
notches between shapes of one net, with a patch of at most 0.1 um2 that keeps the layer's spacing to all other metal;
a notch that it cannot fill is printed as a warning and left to the sign-off's DRC, and spaces between two nets are
left to the router. `make test-notch` feeds its finder a notch, a patched notch, a notch with no room for a patch and
broken inputs.

A `make signoff` at the default eight threads took 3 h 53 min from an empty build to the end of its one repair round,
and 1 h 31 min from the notch patch to the end of its hand-off step, the sign-off step 38 minutes of it (full-25). With
`NUM_CORES=14 SIGNOFF_JOBS=8` the flow took 2 h 48 min to GDS (full-22, with two repair rounds). The own checks and
the hand-off views take about 17 minutes each (own-25, handoff-13). Run no second sign-off
beside a routing run on a machine of 47 GB: with two sign-off runs and a routing run, the memory ran out (signoff-09).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `smu` |
| `tb/` | self-checking top-level bench (`smu_tb`) and its test plan |
| `model/` | Python reference model with tests; Murphi models of the protocol and the bank pipeline |
| `doc/` | specification, interface, design review table, integration notes |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator and hooks, flow checks |
| `signoff/` | sign-off configuration, the locked limits, the list of open items (`signoff/pending`) and the project's own checks |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(with its built-in slang front end), Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`,
Python 3 with pytest, a Python 3 with KLayout's module `klayout.db` and numpy for the notch patch (`$PYTHON_EXE`, or
`NOTCH_PYTHON=...`), and `rumur` (Debian package) for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: lock, design, bench, mutants and coverage through `signoff` and the model's tests, side by side with synthesis, floorplan and global placement; then the flow, floorplan and scan checks and `signoff run --early` on the globally placed database; beside them `make test-notch` |
| `make bench` | `signoff run signoff/smu.toml --only lock,design,bench` |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make place`, `make place-repair` | the flow through placement, and timing repair after placement |
| `make cts`, `make global-route`, `make route`, `make final` | the clock tree with its repair, global routing, detailed routing with the repair on the routed database and the notch patch, fill and GDS |
| `make signoff` | every stage to GDS (the repair stage with a second and a third round, each when the round before leaves a violation, and the notch patch after it), then `signoff run signoff/smu.toml`, the project's own checks and `make handoff` |
| `make own-checks` | the project's own checks of what `signoff` does not measure |
| `make handoff` | the hand-off views of the final database (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) in `build/handoff/VARIANT/`, checked |
| `make eco` | the repair stage on the routed database alone: extraction, repair and detailed routing of the changed nets (`make route` runs it and the notch patch before fill) |
| `make notch` | the notch patch on the repaired routed database: fills each space or notch under the layer's minimum spacing in one net's own metal on Metal2 to TopMetal1 with a patch of that net (`flow/eco_notch.py`, `flow/notch_find.py`) |
| `make test-notch` | feeds the notch finder a notch, a patched notch, a notch with no room for a patch, a broken and a missing input (`flow/test_notch.sh`) |

Make `build/` a link to a folder outside the checkout before a long run; every result is rebuilt from committed
files. Every flow target takes `FLOW_VARIANT=NAME` (default `base`), and `make signoff` passes it to the sign-off as
`-D variant=NAME`.
