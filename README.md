# HAZELNUT-SMU

HAZELNUT-SMU is the synchronization unit of an eight-DSP baseband SoC: hardware ticket locks, counting semaphores
and atomic operations (test-and-set, compare-and-swap, fetch-add) on 1,024 lock indices, served to eight cores
through one port each. Requests cross an 8x4 crossbar to four banks, each with a near-bank ALU pipeline, a lock array
and a waiter array (two-port IHP SRAM macros), and a waiter-list manager that grants waiters in arrival order. The
block is one flat level on IHP SG13G2, targeted at 140 MHz (7.14 ns) at the slow corner, built with
OpenROAD-flow-scripts.

![Layout (run full-11, final database): cell density in grey, lock arrays blue, waiter arrays green, signal pins red](runs/layout.png)

## Status

Release 1.0 is commit 40f6e38, and it is **not signed off**. Its full run, full-11, is `make signoff` from an empty
build folder: synthesis to GDS with the repair stage, the sign-off run, the project's own checks and the hand-off
views. Its sign-off at the release bar, signoff-10 (`signoff run signoff/smu.toml --release`), gives SIGNOFF FAIL
with 25 groups passing. Setup and hold are met at every corner in both modes, and DRC, LVS, antennas, IR drop,
routing, equivalence, power, gate-level simulation, bench, coverage and mutants pass. Open are the electrical limits
(4 SRAM pins over slew), the clock-pin slew (2 register clock pins), the RTL comparison, the record, and the
project's clock-tree skew and clock-layer checks. The sign-off step inside full-11's `make signoff` (signoff-09) was
stopped by the kernel's out-of-memory killer while signoff-10 ran beside it; `make signoff` was then run again on the
same build, alone, with every stage up to date, and its sign-off step (signoff-11) gives SIGNOFF FAIL with the same
25 groups passing and the same items failing or open. The table's figures are those of the runs named; the commits
after 40f6e38 change the repair stage (aaa092d and the commit after it, not yet in a full run) and documents, and
this README is of the commit that lands them.

The RTL was frozen at commit dfaf622 (the specification's section RTL freeze) and changed in the closure pass with a
report as the reason for each change (commits 0ef2383, 9d33791, 028a474, af875e5; rows V1 to V3 of the design
review; row V4 records two changes that were tried and withdrawn). 40f6e38 adds synthesis attributes only.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput, balanced spread | at least 3.99 operations per cycle | 4.000 | signoff-10 (40f6e38) | met |
| Atomic latency, uncontended | at most 8 cycles | 7 | signoff-10 | met |
| Wakeup latency, uncontended | at most 10 cycles | 10 | signoff-10 | met |
| Random-spread throughput | reported | 3.516 | signoff-10 | reported |
| Fully contended throughput | reported | 2.207 | signoff-10 | reported |
| Bench runs | all pass | 16 of 16 items, and every run on the synthesized and final netlists (gatesim) | signoff-10 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | signoff-10; ci-12 (40f6e38) | met |
| Line and branch coverage | at least 90% | 99.41% lines, 99.27% branches | signoff-10; ci-12 | met |
| Cells at first synthesis | about 30,000 planned | 65,868 logic cells at first synthesis; 80,104 logic cells and 14,973 flops at 40f6e38 | synth-01, full-11 | over the plan, see below |
| Outline | aspect 1.6:1, 50% starting utilization, `die_area_um2` at most 4,568,206 | die 2685.60 x 1701.00 um (4,568,206 um2), kept from RTL freeze; starting utilization 0.502 | signoff-10, ci-12 | met |
| Setup and hold | 0 | setup 0.111 ns at the slow corner; hold 0.086 ns (`func`) and 0.080 ns (`shift`) at the fast corner; every slack item passes in both modes at every corner | signoff-10 | met |
| Electrical limits | none over | 4 SRAM pins over slew at the slow corner: bank 3's `BIST_ADDR[4]` (three pins, 0.702 ns against 0.595) on a buffer that the repair stage added, and a waiter array's `B_DIN[14]` (0.614 ns); capacitance and fanout pass | signoff-10 | open |
| Clock-pin slew | 150 ps at the typical corner | 266.18 ps on 2 of 14,974 pins (a leaf of bank 3's s4 clock gate copy spread over 522 um); full-07 had 111.7 ps | signoff-10 | open |
| Clock tree, insertion and skew (own check) | 2.7 ns and 0.6 ns | slow corner 2.562 ns and 0.723 ns; fast corner 1.266 ns and 0.431 ns (full-07: 2.455 and 0.471 ns) | full-11 | open |
| DRC | no violation | 0 items in the kit's main decks (590 rules); the extra decks are left out, as the release bar leaves them out above 10,000 cells (all decks 0 items on full-06, drc-01) | signoff-10 | met |
| LVS, IR drop, routing, equivalence, antennas | pass; IR drop at most 3% per rail | pass; IR drop 0.414% on VDD (4.97 mV) and 0.221% on VSS with the workload's current | signoff-10 | met |
| Power, sustained workload | reported | 193.0 mW at the typical corner (clock network 69.5 mW), 100% of 376,687 pins annotated from the `workload` run | signoff-10 | reported |
| RTL comparison | pass | 3 register vectors differ (`lane_wait` of banks 1 to 3) and 3,142 registers are unmatched behind them; 152 of 1,952 macro inputs differ; cause not established | signoff-10 | open |
| Record of figures | within 2% of `runs/signoff.csv` | 6 figures differ from the record, which holds signoff-04's (full-05) | signoff-10 | open |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL at the release bar, 25 groups pass; failed: rtl, clocks, electrical, record, and slack only on its pending row, which this commit removes | signoff-10 | open |
| Scan | eight balanced chains, shifting | 8 chains of 1,871 to 1,872 flops, one lockup latch; every chain shifts its pattern through the final netlist | full-11 | met |
| Utilization of the placed layout (own check) | 45% to 55% | 52.39% | full-11 | met |
| Other own checks (`make own-checks`) | all pass | padding, reserved tracks, electromigration, TopMetal2 spacing, the four-state check, scan shift and unused cells (0) pass; clock layers fails (1,145 trunk nets); the clock-slew script finds no SDC limit to measure | full-11 | open |
| Hand-off views | built and checked | every view written from full-11's final database, and its check passes | handoff-04 (full-11) | met, not signed off |
| CI time | about 20 minutes | 20 minutes (1,189 s) beside a six-thread repair run; 27 minutes (1,622 s) at the lowest priority beside full-11 | ci-13 (7365d97), ci-12 (40f6e38) | met |

`NUM_BANKS` is 4. The first synthesis gave 65,868 logic cells, 12,967 flops and 1.10 mm2 of logic. The ports'
storage alone is about 6,600 flops, so no bank count from 3 to 5 comes near 30,000 cells, and three banks would cap
throughput at 3.0 operations per cycle, below the goal. The specification records the counts and the choice.

What is closed: the function (specification, interface, reference model, both Murphi models, RTL, bench with all
runs passing, coverage and mutants), the constraints by mode, CI, placement and scan, and on full-11 setup and hold
at every corner in both modes, DRC, LVS, antennas, IR drop, routing, equivalence and power. The hand-off views are
built and checked from full-11, which is not signed off.

What is open, each with its figure, cause and attempts in `signoff/pending` and `runs/closure-pass.rst`:
- electrical: buffers that the repair stage adds were sized without a wire estimate. After full-11, the stage leaves
  out of design repair the nets that exceed the fanout limit only through antenna diodes (aaa092d), and times the
  nets that it changes with placement estimates. One round on full-11's routed database went from 24 slew
  violations and -0.542 ns of setup (eco-06) to 1 and 0.149 ns (eco-09); neither change is in a full run yet;
- clock-pin slew and clock-tree skew: the third clock attempt's tree on full-11 misses both, where full-07's second
  attempt met them;
- the RTL comparison: 3 register vectors of the waiter-list lanes differ, cause not established;
- the record: renewed with `--record` by the run of a layout that is signed off;
- clock layers: 1,145 trunk nets; the trunk pre-route needs a fix for ANT-0016 on net `clk`.

A full `make signoff` takes about five hours on an otherwise idle machine with
`make signoff NUM_CORES=14 SIGNOFF_JOBS=8`. Run no second sign-off beside it: with two sign-off runs and a routing
run, the machine's 47 GB ran out (signoff-09).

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
Python 3 with pytest, and `rumur` (Debian package) for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: lock, design, bench, mutants and coverage through `signoff` and the model's tests, side by side with synthesis, floorplan and global placement; then the flow, floorplan and scan checks and `signoff run --early` on the globally placed database |
| `make bench` | `signoff run signoff/smu.toml --only lock,design,bench` |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make place`, `make place-repair` | the flow through placement, and timing repair after placement |
| `make cts`, `make global-route`, `make route`, `make final` | the clock tree with its repair, global routing, detailed routing with the repair on the routed database, fill and GDS |
| `make signoff` | every stage to GDS (the repair stage with its second round when the first leaves a violation), then `signoff run signoff/smu.toml`, the project's own checks and `make handoff` |
| `make own-checks` | the project's own checks of what `signoff` does not measure |
| `make handoff` | the hand-off views of the final database (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) in `build/handoff/VARIANT/`, checked |
| `make eco` | the repair stage on the routed database alone: extraction, repair and detailed routing of the changed nets (`make route` runs it before fill) |

Make `build/` a link to a folder outside the checkout before a long run; every result is rebuilt from committed
files. Every flow target takes `FLOW_VARIANT=NAME` (default `base`), and `make signoff` passes it to the sign-off as
`-D variant=NAME`.
