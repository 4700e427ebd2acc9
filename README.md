# HAZELNUT-SMU

HAZELNUT-SMU is the synchronization unit of an eight-DSP baseband SoC: hardware ticket locks, counting semaphores
and atomic operations (test-and-set, compare-and-swap, fetch-add) on 1,024 lock indices, served to eight cores
through one port each. Requests cross an 8x4 crossbar to four banks, each with a near-bank ALU pipeline, a lock array
and a waiter array (two-port IHP SRAM macros), and a waiter-list manager that grants waiters in arrival order. The
block is one flat level on IHP SG13G2, targeted at 140 MHz (7.14 ns) at the slow corner, built with
OpenROAD-flow-scripts.

![Layout (run full-18, final database): cell density in grey, lock arrays blue, waiter arrays green, signal pins red](runs/layout.png)

## Status

Release 1.1 is the signed-off layout: run full-18, a clean `make signoff FLOW_VARIANT=rel4 NUM_CORES=14
SIGNOFF_JOBS=8` of commit 62c15b0, whose sign-off step (signoff-18) gives SIGNOFF PASS, 30 groups pass. Its one open
own check is clock layers (1,271 clock trunk nets with Metal1 to Metal3 wire beyond pin access), so its `make
signoff` exits with an error. The hand-off views of full-18 (handoff-09) pass their check, and the integration notes
give its figures as release 1.1. The table below gives full-18's figures unless a row names another run.

Release 1.2 is not made yet. Since e13f5b9 the flow routes the clock trunks on Metal4 and Metal5 ahead of detailed
routing by default (`SMU_CLOCK_PREROUTE=1`), holds them as obstructions while the router runs, and its repair stage
keeps the clock network. Run full-21 took that flow from full-20's global-routed database (a restart, not a clean
build): all 1,516 trunks routed and fixed, the clock-layer check at 0 trunk nets, detailed routing at 0 violations,
setup 0.074 ns and hold 0.051 ns after the repair stage. Its own checks all pass, clock layers among them (own-21), and its hand-off views pass
their check (handoff-10). Its sign-off (signoff-20) fails the electrical limits on one
SRAM pin, `g_bank[2].bank.waiter_array.macro/A_DIN[0]`, at 0.6019 ns against 0.5952 ns at the slow corner, which
the repair stage's second round would have buffered but which stopped in OpenROAD with RSZ-0074. main's `make
signoff` therefore builds a layout that is not signed off; release 1.1 stays at 62c15b0. The clean run of the trunk
flow, its `--release` verdict and a DRC run with the kit's extra decks are still to come (`runs/closure-pass.rst`,
Next).

The RTL was frozen at commit dfaf622 (the specification's section RTL freeze) and changed in the closure pass with a
report as the reason for each change (commits 0ef2383, 9d33791, 028a474, af875e5, d2f88a1; rows V1 to V3 of the
design review; row V4 records two changes that were tried and withdrawn). 40f6e38 adds synthesis attributes only.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput, balanced spread | at least 3.99 operations per cycle | 4.000 | signoff-18 (62c15b0) | met |
| Atomic latency, uncontended | at most 8 cycles | 7 | signoff-18 | met |
| Wakeup latency, uncontended | at most 10 cycles | 10 | signoff-18 | met |
| Random-spread throughput | reported | 3.516 | signoff-18 | reported |
| Fully contended throughput | reported | 2.207 | signoff-18 | reported |
| Bench runs | all pass | 16 of 16 items, and every run on the synthesized and final netlists (gatesim) | signoff-18 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | signoff-18 | met |
| Line and branch coverage | at least 90% | 99.40% lines, 99.27% branches | signoff-18 | met |
| Cells at first synthesis | about 30,000 planned | 65,868 logic cells at first synthesis; 80,373 logic cells and 14,973 flops in full-13 (RTL of d2f88a1) | synth-01, signoff-13 | over the plan, see below |
| Outline | aspect 1.6:1, 50% starting utilization, `die_area_um2` at most 4,568,206 | die 2685.60 x 1701.00 um (4,568,206 um2), kept from RTL freeze | signoff-13 | met |
| Setup and hold | 0 | setup 0.084 ns at the slow corner in `func` (bank 3's `lock_dout_a[2]` to `s5_word[30]`; full-14 and full-16: -0.109 and -0.115 ns on bank 3's `s5_word[28]` to `[31]`); hold 0.081 ns at the fast corner (`shift`), 0.096 ns in `func` | signoff-18 (62c15b0) | met |
| Electrical limits | none over | 0 pins over at every corner (full-16: 3 SRAM pins over, its second repair round having stopped) | signoff-18 | met |
| Clock-pin slew | 150 ps at the typical corner | 59.12 ps worst, 0 of 14,974 pins over (full-13: 215.53 ps on 1 pin of a widened clock-gate region) | signoff-18 | met |
| Clock tree, insertion and skew (own check) | 2.7 ns and 0.6 ns | slow corner 2.302 ns and 0.414 ns; fast corner 1.058 ns and 0.211 ns (full-13: 2.450 and 0.577 ns at the slow corner) | own-18 (full-18) | met |
| Clock domain crossings | pass | every item passes (full-13: a synchroniser's first stage drove the scan lockup latch, fixed in 342cdce) | signoff-18 | met |
| DRC | no violation | 0 items in the kit's main decks; the extra decks are left out, as the release bar leaves them out above 10,000 cells (all decks 0 items on full-06, drc-01) | signoff-18 | met |
| LVS, IR drop, routing, equivalence, antennas | pass; IR drop at most 3% per rail | pass; IR drop 0.39% on VDD (4.69 mV) and 0.27% on VSS with the workload's current | signoff-18 | met |
| Power, sustained workload | reported | 195.1 mW at the typical corner | signoff-18 | reported |
| RTL comparison | pass | every register and macro input proved equal to the RTL | signoff-18 | met |
| Record of figures | within 2% of `runs/signoff.csv` | every figure within bounds of the record that record-17 wrote from full-17 (signoff-17 had `excepted_endpoints` 8,205 against signoff-12's 8,207) | signoff-18, record-17 | met |
| Full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 30 groups pass, from a clean `make signoff` (signoff-17: SIGNOFF OPEN, record open; signoff-14 and signoff-16: SIGNOFF FAIL) | signoff-18 (full-18, 62c15b0) | met |
| Scan | eight balanced chains, shifting | 8 chains of 1,871 to 1,872 flops, one lockup latch; the shift simulation of full-18's final netlist passes | own-18 (full-18) | met |
| Utilization of the placed layout (own check) | 45% to 55% | 52.31% | own-18 (full-18) | met |
| Other own checks (`make own-checks`) | all pass | padding, reserved tracks, electromigration, TopMetal2 spacing, the four-state check and unused cells (0) pass; clock layers fails (1,271 trunk nets); with the trunk flow of e13f5b9 it passes on full-21's routed database (0 of 1,518 trunk nets), whose layout is not signed off; the clock-slew script finds no SDC limit to measure | own-18 (full-18), full-21 | open on release 1.1 |
| Hand-off views | built and checked | full-18's views written and checked (`PASS check_handoff`, 1,044 pins; slow model setup 0.084 ns, fast model hold 0.076 ns), given in the integration notes as release 1.1 | handoff-09 (full-18) | met |
| CI time | about 20 minutes | 12.7 minutes (761 s) on ci-21 (ca12889, a cleared environment) beside a run's own checks; 10.5 minutes (627 s) on ci-18 (e8cf1a7) on an otherwise idle machine; 24 minutes (1,450 s) on ci-19 (750e9b4, a cleared environment) at low priority beside a fourteen-thread run | ci-21, ci-18, ci-19 | met |

`NUM_BANKS` is 4. The first synthesis gave 65,868 logic cells, 12,967 flops and 1.10 mm2 of logic. The ports'
storage alone is about 6,600 flops, so no bank count from 3 to 5 comes near 30,000 cells, and three banks would cap
throughput at 3.0 operations per cycle, below the goal. The specification records the counts and the choice.

What is closed: the function (specification, interface, reference model, both Murphi models, RTL, bench with all
runs passing, coverage and mutants), the constraints by mode, CI, placement and scan, and on full-18 the sign-off
(SIGNOFF PASS from a clean `make signoff`) with setup and hold at every corner in both modes, the electrical limits,
the clock-pin slew, the crossings, the RTL comparison, DRC, LVS, antennas, IR drop, routing, equivalence and power,
and every own check but one, among them the clock tree's insertion and skew (186 ps inside the skew limit at the slow
corner).

What is open, with its figure, cause and attempts in `signoff/pending` and `runs/closure-pass.rst`:
- clock layers (own check) on release 1.1: 1,271 trunk nets on full-18. The trunk flow of e13f5b9 passes it (0
  trunk nets, full-21), but its layout is not signed off yet (above);
- on full-21, one SRAM input over its slew limit by 6.7 ps (signoff-20), left by the repair stage's second round
  stopping with RSZ-0074 (global routes of a net made in that round reached 1 of its 2 pins); the second round also
  stopped so on full-12 and full-13 and ran to its end on full-14, full-17 and full-18;
- DRC with the kit's extra decks has not been run since full-06 (drc-01).

A full `make signoff NUM_CORES=14 SIGNOFF_JOBS=8` took 1 h 56 min to the end of its sign-off step on the present
machine (full-16, whose second repair round stopped early), and 2 h 27 min and 2 h 57 min beside other runs (full-17,
full-18); its own checks and hand-off views take about 20 minutes more. Run no second sign-off beside it on a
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
