# HAZELNUT-SMU

HAZELNUT-SMU is the synchronization unit of an eight-DSP baseband SoC: hardware ticket locks, counting semaphores
and atomic operations (test-and-set, compare-and-swap, fetch-add) on 1,024 lock indices, served to eight cores
through one port each. Requests cross an 8x4 crossbar to four banks, each with a near-bank ALU pipeline, a lock array
and a waiter array (two-port IHP SRAM macros), and a waiter-list manager that grants waiters in arrival order. The
block is one flat level on IHP SG13G2, targeted at 140 MHz (7.14 ns) at the slow corner, built with
OpenROAD-flow-scripts.

![Layout (run full-14, final database): cell density in grey, lock arrays blue, waiter arrays green, signal pins red](runs/layout.png)

## Status

The block is **not signed off**. Its latest layout is run full-14, `make signoff FLOW_VARIANT=rel4 NUM_CORES=14
SIGNOFF_JOBS=8` from an empty build folder with the files of 414a43d (synthesis and placement ran first on e5f3f06,
which differs from 414a43d only in files that the clock-tree stage and the own checks read). Its sign-off step,
signoff-14, gives SIGNOFF FAIL: 26 groups pass, and slack and record are open. The clock-pin slew and the crossings
now pass on every item; those two groups fail only because their pending rows were still listed, and the rows are
removed. Setup misses by 0.109 ns on 4 endpoints of bank 3's forwarding loop, whose launching clock-gate copy is
clocked 0.33 ns after the capturing one. signoff-13's setup class, the SRAM read registers, now has 0.36 ns of
slack. The figures below are from full-14 and signoff-14 unless a row names another run. The own checks were run
from full-14's sign-off parasitics beside its sign-off step (run own-14): all that ran pass except clock layers
(1,270 trunk nets); electromigration, which reads the sign-off's current, was not in that run, and full-14's
hand-off views are written by the last step of its `make signoff`, after these records. Release 1.0 (commit 40f6e38,
run full-11, hand-off views handoff-04) is unchanged, and its sign-off at the release bar (signoff-10) gives SIGNOFF
FAIL with 25 groups passing.

The RTL was frozen at commit dfaf622 (the specification's section RTL freeze) and changed in the closure pass with a
report as the reason for each change (commits 0ef2383, 9d33791, 028a474, af875e5, d2f88a1; rows V1 to V3 of the
design review; row V4 records two changes that were tried and withdrawn). 40f6e38 adds synthesis attributes only.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput, balanced spread | at least 3.99 operations per cycle | 4.000 | signoff-14 (414a43d) | met |
| Atomic latency, uncontended | at most 8 cycles | 7 | signoff-14 | met |
| Wakeup latency, uncontended | at most 10 cycles | 10 | signoff-14 | met |
| Random-spread throughput | reported | 3.516 | signoff-14 | reported |
| Fully contended throughput | reported | 2.207 | signoff-14 | reported |
| Bench runs | all pass | 16 of 16 items, and every run on the synthesized and final netlists (gatesim) | signoff-14 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | signoff-14 | met |
| Line and branch coverage | at least 90% | 99.40% lines, 99.27% branches | signoff-14 | met |
| Cells at first synthesis | about 30,000 planned | 65,868 logic cells at first synthesis; 80,373 logic cells and 14,973 flops in full-13 (RTL of d2f88a1) | synth-01, signoff-13 | over the plan, see below |
| Outline | aspect 1.6:1, 50% starting utilization, `die_area_um2` at most 4,568,206 | die 2685.60 x 1701.00 um (4,568,206 um2), kept from RTL freeze | signoff-13 | met |
| Setup and hold | 0 | setup -0.109 ns at the slow corner in `func` on 4 endpoints (`s5_word[28]` to `[31]` of bank 3, the forwarding loop; full-13: -0.074 ns on bank 1's SRAM read registers, now 0.36 ns); hold 0.081 ns at the fast corner (`shift`), 0.096 ns in `func` | signoff-14 (414a43d) | open |
| Electrical limits | none over | 0 pins over at every corner (full-12: 4 SRAM pins over) | signoff-14 | met |
| Clock-pin slew | 150 ps at the typical corner | 59.13 ps worst, 0 of 14,974 pins over (full-13: 215.53 ps on 1 pin of a widened clock-gate region) | signoff-14 | met |
| Clock tree, insertion and skew (own check) | 2.7 ns and 0.6 ns | slow corner 2.302 ns and 0.414 ns; fast corner 1.058 ns and 0.211 ns (full-13: 2.450 and 0.577 ns at the slow corner) | own-14 (full-14) | met |
| Clock domain crossings | pass | every item passes (full-13: a synchroniser's first stage drove the scan lockup latch, fixed in 342cdce) | signoff-14 | met |
| DRC | no violation | 0 items in the kit's main decks; the extra decks are left out, as the release bar leaves them out above 10,000 cells (all decks 0 items on full-06, drc-01) | signoff-14 | met |
| LVS, IR drop, routing, equivalence, antennas | pass; IR drop at most 3% per rail | pass; IR drop 0.39% on VDD (4.69 mV) and 0.27% on VSS with the workload's current | signoff-14 | met |
| Power, sustained workload | reported | 195.1 mW at the typical corner | signoff-14 | reported |
| RTL comparison | pass | every register and macro input proved equal to the RTL | signoff-14 | met |
| Record of figures | within 2% of `runs/signoff.csv` | 19 of 21 figures within bounds; `excepted_endpoints` (8,205 against 8,207) and the setup slack differ from signoff-12's record | signoff-14 | open |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 26 groups pass (signoff-13: 25) | signoff-14 | open |
| Scan | eight balanced chains, shifting | 8 chains of 1,871 to 1,872 flops, one lockup latch; the shift simulation of full-14's final netlist passes | own-14 (full-14) | met |
| Utilization of the placed layout (own check) | 45% to 55% | 52.31% | own-14 (full-14) | met |
| Other own checks (`make own-checks`) | all pass | padding, reserved tracks, TopMetal2 spacing, the four-state check and unused cells (0) pass; clock layers fails (1,270 trunk nets); the clock-slew script finds no SDC limit to measure; electromigration had not run on full-14 when this was written (it passed on full-13) | own-14 (full-14) | open |
| Hand-off views | built and checked | full-14's views are written by the last step of its `make signoff`, after these records; full-13's views (handoff-05) were written and checked; the integration notes and release 1.0 stay those of full-11 (handoff-04), since full-13 and full-14 miss setup | handoff-05 (full-13), handoff-04 (full-11) | built, not signed off |
| CI time | about 20 minutes | 26 minutes (1,554 s) on ci-16 (dc0209f) at low priority beside full-13's own checks and hand-off; 20 minutes (1,196 s) on ci-14 (393c27a) | ci-16, ci-14 | near the goal |

`NUM_BANKS` is 4. The first synthesis gave 65,868 logic cells, 12,967 flops and 1.10 mm2 of logic. The ports'
storage alone is about 6,600 flops, so no bank count from 3 to 5 comes near 30,000 cells, and three banks would cap
throughput at 3.0 operations per cycle, below the goal. The specification records the counts and the choice.

What is closed: the function (specification, interface, reference model, both Murphi models, RTL, bench with all
runs passing, coverage and mutants), the constraints by mode, CI, placement and scan, and on full-14 hold at every
corner in both modes, the electrical limits, the clock-pin slew, the crossings, the clock tree's insertion and skew
(own check, 186 ps inside the skew limit at the slow corner), the RTL comparison, DRC, LVS, antennas, IR drop, routing, equivalence and power.

What is open, each with its figure, cause and attempts in `signoff/pending` and `runs/closure-pass.rst`:
- setup: four `s5_word` registers of bank 3, whose launching clock-gate copy is clocked 0.33 ns after the capturing
  one, 0.22 ns of it at one leaf buffer of the gates' tree fed over 540 um of wire;
- record: renewed by a `--record` run of the layout that closes setup;
- clock layers (own check, 1,270 trunk nets on full-14): the trunk step routes the trunks on Metal4 and Metal5; the
  antenna checker's ANT-0016, which kept it off, came from the trunks' FIXED net type, and 8a61272 writes them with
  FIXED paths on a ROUTED net (run ant-02 on the flow's gcd design passes both antenna calls and detailed routing);
  the step stays off until a full run has used it;
- the repair stage's second round stopped in OpenROAD with RSZ-0074 on full-12 and full-13 (the stage then keeps its
  first round's database); on full-14 it ran to its end.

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
