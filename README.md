# HAZELNUT-SMU

HAZELNUT-SMU is the synchronization unit of an eight-DSP baseband SoC: hardware ticket locks, counting semaphores
and atomic operations (test-and-set, compare-and-swap, fetch-add) on 1,024 lock indices, served to eight cores
through one port each. Requests cross an 8x4 crossbar to four banks, each with a near-bank ALU pipeline, a lock array
and a waiter array (two-port IHP SRAM macros), and a waiter-list manager that grants waiters in arrival order. The
block is one flat level on IHP SG13G2, targeted at 140 MHz (7.14 ns) at the slow corner, built with
OpenROAD-flow-scripts.

![Layout (run full-13, final database): cell density in grey, lock arrays blue, waiter arrays green, signal pins red](runs/layout.png)

## Status

The block is **not signed off**. Its latest layout is run full-13, `make signoff FLOW_VARIANT=rel3 NUM_CORES=14
SIGNOFF_JOBS=8` from an empty build folder with the files of 776418a (its worktree moved from 77cf6d2 to 776418a
during detailed routing, before the repair stage, which is the first stage that reads the changed files). It is the
first full run of the RTL of d2f88a1. Its sign-off step, signoff-13, gives SIGNOFF FAIL: 25 groups pass. The
electrical limits now pass on every pin; that group fails only because its pending row was still listed, and the row
is removed. Setup misses by 0.074 ns on 3 endpoints, one clock pin is over the clock-slew limit, and the crossings
group finds a synchroniser's first stage driving the scan lockup latch, which 342cdce fixes in the scan stitching.
The figures below are from full-13 and signoff-13 unless a row names another run. This commit's own `make signoff`,
with the stitching fix, has not been run. Release 1.0 (commit 40f6e38, run full-11, hand-off views handoff-04)
is unchanged, and its sign-off at the release bar (signoff-10) gives SIGNOFF FAIL with 25 groups passing.

The RTL was frozen at commit dfaf622 (the specification's section RTL freeze) and changed in the closure pass with a
report as the reason for each change (commits 0ef2383, 9d33791, 028a474, af875e5, d2f88a1; rows V1 to V3 of the
design review; row V4 records two changes that were tried and withdrawn). 40f6e38 adds synthesis attributes only.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput, balanced spread | at least 3.99 operations per cycle | 4.000 | signoff-13 (776418a) | met |
| Atomic latency, uncontended | at most 8 cycles | 7 | signoff-13 | met |
| Wakeup latency, uncontended | at most 10 cycles | 10 | signoff-13 | met |
| Random-spread throughput | reported | 3.516 | signoff-13 | reported |
| Fully contended throughput | reported | 2.207 | signoff-13 | reported |
| Bench runs | all pass | 16 of 16 items, and every run on the synthesized and final netlists (gatesim) | signoff-13 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | signoff-13 | met |
| Line and branch coverage | at least 90% | 99.40% lines, 99.27% branches | signoff-13 | met |
| Cells at first synthesis | about 30,000 planned | 65,868 logic cells at first synthesis; 80,373 logic cells and 14,973 flops in full-13 (RTL of d2f88a1) | synth-01, signoff-13 | over the plan, see below |
| Outline | aspect 1.6:1, 50% starting utilization, `die_area_um2` at most 4,568,206 | die 2685.60 x 1701.00 um (4,568,206 um2), kept from RTL freeze | signoff-13 | met |
| Setup and hold | 0 | setup -0.074 ns at the slow corner in `func` on 3 of 31,785 endpoints (`lock_dout_b` of bank 1, from its lock array's `B_DOUT`); hold 0.069 ns at the fast corner | signoff-13 | open |
| Electrical limits | none over | 0 pins over at every corner; worst slew 0.537 ns against 0.595 at the slow corner (full-12: 4 SRAM pins over) | signoff-13 | met |
| Clock-pin slew | 150 ps at the typical corner | 215.53 ps on 1 of 14,974 pins, `g_bank[3].bank.s4_operand[30]` (full-12: 63.9 ps) | signoff-13 | open |
| Clock tree, insertion and skew (own check) | 2.7 ns and 0.6 ns | slow corner 2.450 ns and 0.577 ns; fast corner 1.176 ns and 0.339 ns | full-13 | met |
| Clock domain crossings | pass | fails on full-13: the scan stitching made `core_up_sync.release_sync.meta` drive the lockup latch; fixed in 342cdce (stitch-01 on CI's placement), not yet through a full run | signoff-13, stitch-01 | open |
| DRC | no violation | 0 items in the kit's main decks; the extra decks are left out, as the release bar leaves them out above 10,000 cells (all decks 0 items on full-06, drc-01) | signoff-13 | met |
| LVS, IR drop, routing, equivalence, antennas | pass; IR drop at most 3% per rail | pass; IR drop 0.32% on VDD (3.83 mV) and 0.24% on VSS with the workload's current | signoff-13 | met |
| Power, sustained workload | reported | 194.6 mW at the typical corner | signoff-13 | reported |
| RTL comparison | pass | every register and macro input proved equal to the RTL | signoff-13 | met |
| Record of figures | within 2% of `runs/signoff.csv` | 19 of 21 figures within bounds; `excepted_endpoints` (8,205 against 8,207) and the setup slack differ from signoff-12's record | signoff-13 | open |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 25 groups pass | signoff-13 | open |
| Scan | eight balanced chains, shifting | 8 chains of 1,871 to 1,872 flops, one lockup latch; the shift simulation of full-13's final netlist passes | full-13 | met |
| Utilization of the placed layout (own check) | 45% to 55% | 52.31% | full-13 | met |
| Other own checks (`make own-checks`) | all pass | padding, reserved tracks, electromigration, TopMetal2 spacing, the four-state check and unused cells (0) pass; clock layers fails (1,240 trunk nets); the clock-slew script finds no SDC limit to measure | full-13 | open |
| Hand-off views | built and checked | every view written from full-13's final database by its `make signoff` (handoff-05), and its check passes; the integration notes and release 1.0 stay those of full-11 (handoff-04), since full-13 misses setup | handoff-05 (full-13), handoff-04 (full-11) | built, not signed off |
| CI time | about 20 minutes | 26 minutes (1,554 s) on ci-16 (dc0209f) at low priority beside full-13's own checks and hand-off; 20 minutes (1,196 s) on ci-14 (393c27a) | ci-16, ci-14 | near the goal |

`NUM_BANKS` is 4. The first synthesis gave 65,868 logic cells, 12,967 flops and 1.10 mm2 of logic. The ports'
storage alone is about 6,600 flops, so no bank count from 3 to 5 comes near 30,000 cells, and three banks would cap
throughput at 3.0 operations per cycle, below the goal. The specification records the counts and the choice.

What is closed: the function (specification, interface, reference model, both Murphi models, RTL, bench with all
runs passing, coverage and mutants), the constraints by mode, CI, placement and scan, and on full-13 hold at every
corner in both modes, the electrical limits, the clock tree's insertion and skew (own check, 23 ps inside the skew
limit at the slow corner), the RTL comparison, DRC, LVS, antennas, IR drop, routing, equivalence and power.

What is open, each with its figure, cause and attempts in `signoff/pending` and `runs/closure-pass.rst`:
- setup: bank 1's SRAM read registers, whose SRAM clock pin arrives 0.55 ns after theirs;
- clock-pin slew: one register some 280 um from the rest of its clock-gate copy's leaf;
- crossings: the scan stitching fix (342cdce) has not been through a full run;
- record: renewed by a `--record` run of the layout that closes setup;
- clock layers (own check): the trunk step routes the trunks on Metal4 and Metal5, but the antenna checker's first
  call over its wires stops with ANT-0016 and leaves temporary wires behind, so the step is off;
- the repair stage's second round stops in OpenROAD with RSZ-0074, and the stage then keeps its first round's
  database; on full-13 the first round's new load buffers left no slew violation for it.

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
