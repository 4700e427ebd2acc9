# HAZELNUT-SMU

HAZELNUT-SMU is the synchronization unit of an eight-DSP baseband SoC: hardware ticket locks, counting semaphores
and atomic operations (test-and-set, compare-and-swap, fetch-add) on 1,024 lock indices, served to eight cores
through one port each. Requests cross an 8x4 crossbar to four banks, each with a near-bank ALU pipeline, a lock array
and a waiter array (two-port IHP SRAM macros), and a waiter-list manager that grants waiters in arrival order. The
block is one flat level on IHP SG13G2, targeted at 140 MHz (7.14 ns) at the slow corner, built with
OpenROAD-flow-scripts.

![Layout (run full-22, final database): cell density in grey, lock arrays blue, waiter arrays green, signal pins red](runs/layout.png)

## Status

main's layout is not signed off. Run full-22 is a clean `make signoff FLOW_VARIANT=rel8 NUM_CORES=14
SIGNOFF_JOBS=8` of commit fe8adf9 (its worktree moved to 7e22262 during placement; the commits between change only
the bench and the documents). Its sign-off step, signoff-21, gives SIGNOFF FAIL with 25 groups passing:
- setup misses by 0.206 ns at the slow corner on 4 endpoints, the bank forwarding loop from `s4_match_older` to
  `s5_word[29]` to `[31]` in banks 0 and 1;
- 3 SRAM data outputs drive more than their 64 fF at the slow corner, worst 66.76 fF;
- routing and LVS find one TopMetal1 short between `g_bank[3].bank.s4_status[1]` and `net68596`, which the repair
  stage's routing left without reporting it;
- the record differs from full-17's (setup slack, and 8,219 excepted endpoints against 8,205).

Its own checks pass except clock layers (8 clock nets, 195.9 um of Metal1 to Metal3 wire). The repair stage's
second round, which would have taken setup to about -0.12 ns and buffered the SRAM outputs, stopped on that short, and
the stage kept its first round's database. The figures in the table below are full-22's unless a row names another
run, and the integration notes and hand-off views (handoff-11) are full-22's.

full-22 carries two changes that release 1.1 lacks. Memory-test mode keeps every `req_ready` low when `bist_en` rises
again during the clear after a test (bb000b8), where release 1.1's RTL lets every enabled port take one request as
that clear ends. The die is 2700.0 x 1687.5 um at 1.6:1 (fe8adf9), where release 1.1's is 2685.6 x 1701.0 um at
1.579:1.

Release 1.1 (commit 62c15b0, run full-18, variant `rel4`) is the last signed-off layout: its sign-off step
(signoff-18) gives SIGNOFF PASS with 30 groups passing, its open own check is clock layers (1,271 trunk nets), and
its hand-off views are handoff-09's. Release 1.2 is not made. What is open and what comes next is in
`signoff/pending` and `runs/closure-pass.rst` (Tenth closure round, Next).

The RTL was frozen at commit dfaf622 (the specification's section RTL freeze) and changed in the closure pass with a
report as the reason for each change (commits 0ef2383, 9d33791, 028a474, af875e5, d2f88a1; rows V1 to V3 of the
design review; row V4 records two changes that were tried and withdrawn). 40f6e38 adds synthesis attributes only.
bb000b8 mends memory-test mode, which opened every port for one cycle when `bist_en` rose again during the clear
after a test; the bench fails on the RTL before it (bench-04) and passes after it (bench-05).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput, balanced spread | at least 3.99 operations per cycle | 4.000 | signoff-21 (full-22) | met |
| Atomic latency, uncontended | at most 8 cycles | 7 | signoff-21 | met |
| Wakeup latency, uncontended | at most 10 cycles | 10 | signoff-21 | met |
| Random-spread throughput | reported | 3.516 | signoff-21 | reported |
| Fully contended throughput | reported | 2.207 | signoff-21 | reported |
| Bench runs | all pass | 16 of 16 items, and every run on the synthesized and final netlists (gatesim, 24 of 24); `test=bist` now ends with ten raises of `bist_en` during the clear after a test, and fails on the RTL of 8a70fa6 (bench-04) | signoff-21, bench-04, bench-05 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | signoff-21 | met |
| Line and branch coverage | at least 90% | 99.41% lines, 99.27% branches | signoff-21 | met |
| Cells at first synthesis | about 30,000 planned | 65,868 logic cells at first synthesis; 80,463 logic cells and 14,973 flops in full-22 | synth-01, signoff-21 | over the plan, see below |
| Outline | aspect 1.6:1, 50% starting utilization, `die_area_um2` at most 4,568,206 | die 2700.00 x 1687.50 um (4,556,250 um2, 1.600:1) around the core kept from RTL freeze; the floorplan check tests the die's aspect (fpcheck-01) | signoff-21, fpcheck-01 | met (release 1.1: 1.579:1) |
| Setup and hold | 0 | setup -0.206 ns at the slow corner in `func`, 4 endpoints (`s4_match_older` to `s5_word[29]` to `[31]` of banks 0 and 1; release 1.1: 0.084 ns); hold 0.059 ns at the fast corner | signoff-21 | setup missed |
| Electrical limits | none over | 3 SRAM data outputs over 64 fF at the slow corner, worst `g_bank[1].bank.waiter_array.macro/B_DOUT[7]` at 66.76 fF; slew and fanout 0 over (release 1.1: 0 over) | signoff-21 | missed |
| Clock-pin slew | 150 ps at the typical corner | 61.55 ps worst, 0 of 14,974 pins over | signoff-21 | met |
| Clock tree, insertion and skew (own check) | 2.7 ns and 0.6 ns | slow corner 2.470 ns and 0.476 ns; fast corner 1.177 ns and 0.272 ns | own-22 (full-22) | met |
| Clock domain crossings | pass | every item passes | signoff-21 | met |
| DRC | no violation | 0 items in the kit's main decks (590 rules); the extra decks are left out, as the release bar leaves them out above 10,000 cells (all decks 0 items on full-06, drc-01) | signoff-21 | met |
| LVS and routing | pass | one short on TopMetal1 between `g_bank[3].bank.s4_status[1]` and `net68596`; no open | signoff-21 | missed |
| IR drop, equivalence, antennas | pass; IR drop at most 3% per rail | pass; IR drop 0.44% on VDD (5.28 mV) and 0.22% on VSS with the workload's current | signoff-21 | met |
| Power, sustained workload | reported | 195.2 mW at the typical corner | signoff-21 | reported |
| RTL comparison | pass | every register and macro input proved equal to the RTL | signoff-21 | met |
| Record of figures | within the bounds of `runs/signoff.csv` | setup slack and `excepted_endpoints` (8,219 against 8,205) differ from the record that record-17 wrote from full-17; the other 19 items pass | signoff-21 | missed |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 25 groups pass (release 1.1: SIGNOFF PASS, signoff-18) | signoff-21 (full-22) | missed |
| Scan | eight balanced chains, shifting | 8 chains of 1,871 to 1,872 flops, one lockup latch; the shift simulation of full-22's final netlist passes | own-22 (full-22) | met |
| Utilization of the placed layout (own check) | 45% to 55% | 52.44% | own-22 (full-22) | met |
| Other own checks (`make own-checks`) | all pass | padding, reserved tracks, electromigration, TopMetal2 spacing, the four-state check and unused cells pass; clock layers fails on 8 clock nets (the 6 trunks that the trunk step left, and the `clk` and `ring_clk` port nets); the clock-slew script finds no SDC limit to measure | own-22 (full-22) | clock layers open |
| Hand-off views | built and checked | full-22's views written and checked (`PASS check_handoff`, 1,044 pins; slow model setup -0.206 ns, fast model hold 0.027 ns), given in the integration notes as the views of a layout that is not signed off; release 1.1's are handoff-09's | handoff-11 (full-22) | met |
| CI time | about 20 minutes | 12 minutes (712 s) on ci-23 (72468b2, a cleared environment) on an otherwise idle machine; 13 minutes (777 s) on ci-22 (b473df2) beside full-22's own checks | ci-23, ci-22 | met |

`NUM_BANKS` is 4. The first synthesis gave 65,868 logic cells, 12,967 flops and 1.10 mm2 of logic. The ports'
storage alone is about 6,600 flops, so no bank count from 3 to 5 comes near 30,000 cells, and three banks would cap
throughput at 3.0 operations per cycle, below the goal. The specification records the counts and the choice.

What is closed: the function (specification, interface, reference model, both Murphi models, RTL, bench with all
runs passing, coverage and mutants), the constraints by mode, CI, placement and scan, the outline at 1.6:1, and on
full-22 hold at every corner in both modes, the slew and fanout limits, the clock-pin slew, the crossings, the RTL
comparison, DRC in the main decks, antennas, IR drop, equivalence and power, and every own check but clock layers.
Release 1.1 (full-18) passed sign-off as a whole.

What is open on full-22, with its figure and cause in `signoff/pending` and `runs/closure-pass.rst`:
- setup, -0.206 ns on the bank forwarding loop of banks 0 and 1 (timing-02);
- capacitance on 3 SRAM data outputs, up to 2.8 fF over 64 fF;
- one TopMetal1 short (routing and LVS) over bank 1's lock array, which the repair stage's routing wrote without
  reporting it and which also stopped the stage's second round. `flow/eco_reroute.tcl` (33e84e4), a scripted stage
  outside make and CI, routed both nets again on full-22's repaired database (eco-11) and did not clear it;
- the record of figures, which is full-17's;
- clock layers (own check), 8 clock nets;
- `signoff run --release` and DRC with the kit's extra decks were not run on full-22 (extra decks last run on full-06,
  drc-01).

A full `make signoff NUM_CORES=14 SIGNOFF_JOBS=8` took 2 h 48 min to GDS and 3 h 11 min to the end of its sign-off
step on the present machine (full-22, with the trunk step, two repair rounds and short bench runs beside it); its own
checks and hand-off views take about 35 minutes more. Run no second sign-off beside it on a
machine of 47 GB: with two sign-off runs and a routing run, the memory ran out (signoff-09).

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
