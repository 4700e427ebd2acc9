# HAZELNUT-SMU

HAZELNUT-SMU is the synchronization unit of an eight-DSP baseband SoC: hardware ticket locks, counting semaphores
and atomic operations (test-and-set, compare-and-swap, fetch-add) on 1,024 lock indices, served to eight cores
through one port each. Requests cross an 8x4 crossbar to four banks, each with a near-bank ALU pipeline, a lock array
and a waiter array (two-port IHP SRAM macros), and a waiter-list manager that grants waiters in arrival order. The
block is one flat level on IHP SG13G2, targeted at 140 MHz (7.14 ns) at the slow corner, built with
OpenROAD-flow-scripts.

![Layout (run full-05, final database): cell density in grey, lock arrays blue, waiter arrays green, signal pins red](runs/layout.png)

## Status

Figures come from the run and commit that each row names; the runs are in [runs/README.rst](runs/README.rst). The RTL
is frozen at commit dfaf622 (the specification's section RTL freeze).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput, balanced spread | at least 3.99 operations per cycle | 4.000 | ci-03 (62b329c) | met |
| Atomic latency, uncontended | at most 8 cycles | 7 | ci-03 | met |
| Wakeup latency, uncontended | at most 10 cycles | 10 | ci-03 | met |
| Random-spread throughput | reported | 3.516 | ci-03 | reported |
| Fully contended throughput | reported | 2.207 | ci-03 | reported |
| Bench runs | all pass | 12 of 12 | ci-03 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | mutants-04 (daf3535), ci-03 | met |
| Line and branch coverage | at least 90% | 99.4% lines, 99.3% branches | ci-03 | met |
| Cells at first synthesis | about 30,000 planned | 65,868 logic cells; 77,035 at 6117cf0 | synth-01, place-04 | over the plan, see below |
| Outline | aspect 1.6:1, 50% starting utilization with macros | die 2685.60 x 1701.00 um, die_area_um2 4,568,206 (core 2661.6 x 1663.2 um), starting utilization 0.500 | ci-02 | met |
| Placed worst slack, slow corner | not below -0.36 ns | -0.20 ns (TNS -1.1 ns, 14 endpoints) after timing repair | place-09 (529eb19) | met |
| Scan | eight balanced chains, shifting | 8 chains of 1,866 to 1,867 flops, one lockup latch; every chain shifts its pattern through on the final netlist | full-05 (c1c93b8) | met |
| Clock tree, insertion and skew (own check) | 2.7 ns and 0.6 ns | 2.609 ns and 0.545 ns at the slow corner, 1.262 ns and 0.364 ns at the fast corner, on sign-off's parasitics | full-05, signoff-03 | met |
| Global routing overflow | none | 0 (Metal2 61%, Metal3 62%) | full-05 | met |
| Detailed routing | no violation | 0 router violations; 2 nets over the antenna ratio; 7.57 m of signal wire | full-05 | open |
| Setup and hold, signed off | 0 | setup -1.33 ns (slow, 134 endpoints); hold -0.026 ns (slow, 1 endpoint) and -0.109 ns (fast, 44) | signoff-04 | open |
| Electrical limits | none over | 16 pins over slew and 45 over capacitance at the slow corner; 12 ports without an input buffer; fanout met | signoff-04 | open |
| Clock-pin slew | 150 ps at the typical corner | 318 ps on 42 of 14,932 pins | signoff-04 | open |
| IR drop, LVS, routing, gate-level bench | pass | pass | signoff-04 | met |
| DRC | no violation | 46 `TM1.a` items at the grid's TopVia1 ends, nothing else | signoff-04 | open |
| Full sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass; antenna, electrical, slack, clocks, rtl and drc are open, each on `signoff/pending`; record in `runs/signoff.csv` | signoff-04 (2891f9e, layout of full-05) | open |
| Third pass, full-06, partial sign-off (not signed off) | as above | setup -0.55 ns (slow, 50 endpoints), hold -0.058 / -0.173 / -0.217 ns (slow / typical / fast, at most 4 endpoints); electrical and antenna pass; clock-pin slew 668 ps on 49 pins; LVS, routing, IR pass; own clock check fails at 3.030 ns insertion and 0.964 ns skew; DRC, function and RTL checks not run | signoff-05 (782f2c3, layout of full-06) | open |
| Utilization of the placed layout (own check) | 45% to 55% | 54.03% | full-05 | met |
| Other own checks (`make own-checks`) | all pass | clock slew, reserved tracks, TopMetal2 spacing, electromigration (worst 74.6% of the limit), the four-state check and scan shift pass; clock layers (845 of 1,015 trunk nets with Metal1 to Metal3 wire) and padding (5 sides) fail | full-05 | open |

`NUM_BANKS` is 4. The first synthesis gave 65,868 logic cells, 12,967 flops and 1.10 mm2 of logic. The ports'
storage alone is about 6,600 flops, so no bank count from 3 to 5 comes near 30,000 cells, and three banks would cap
throughput at 3.0 operations per cycle, below the goal. The specification records the counts and the choice.

What is closed: the function (specification, interface, reference model, both Murphi models, RTL, bench with all
runs passing, coverage and mutants), the constraints by mode, placement within the timing target with timing-driven
placement and scan stitched by location, and a second full pass to GDS (run full-05, commit c1c93b8) with no router
violation, the clock tree within its insertion and skew targets, and LVS, IR drop and electromigration passing. What is
open is listed row by row in `signoff/pending`: setup by 1.33 ns and a little hold, slew and capacitance on a few
dozen pins, the scan inputs' missing port buffers, two antenna nets, clock-pin slew at the typical corner, the
`rtl` comparison (held as a `tool:` row), DRC (46 TopVia1 ends of the grid), the clock trunks' pin-access jogs
below Metal4 and five padding sides. The first finished full sign-off run, signoff-04 on the layout of full-05,
ended SIGNOFF OPEN with every failing item on that list; its figures are in `runs/signoff.csv` and its lines in
`runs/signoff-04.txt`. The figures of the routed layout come from commit c1c93b8 (run full-05), signed off at commit
2891f9e, whose only flow change after c1c93b8 is the grid script for the TopVia1 ends (677044a), which that layout
does not have.

The third pass (run full-06, flow of 782f2c3, record `runs/third-pass.rst`) buffers the scan ports, estimates wires
at sign-off's parasitic corners, holds data slew to 1 ns in the repairs and has the grid fix. A partial sign-off of it
(signoff-05, without DRC, function and RTL checks) reads setup -0.55 ns against -1.33 ns, and electrical and antenna
pass, but its clock tree misses the insertion and skew targets (3.030 ns and 0.964 ns at the slow corner) on the
gated pipeline clocks of banks 2 and 3, and clock-pin slew and hold are worse on them. `make eco` (run eco-02 on
full-05) repairs a routed database and routes the changed nets again, and `make handoff` writes the hand-off views;
neither is part of the flow to GDS yet. The design is not signed off.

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
| `make signoff` | every stage to GDS, then `signoff run signoff/smu.toml` and the project's own checks |
| `make own-checks` | the project's own checks of what `signoff` does not measure |
| `make handoff` | the hand-off views of the final database (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) in `build/handoff/VARIANT/`, checked |
| `make eco` | the repair stage on the routed database alone: extraction, repair and detailed routing of the changed nets (`make route` runs it before fill) |

Make `build/` a link to a folder outside the checkout before a long run; every result is rebuilt from committed
files. Every flow target takes `FLOW_VARIANT=NAME` (default `base`), and `make signoff` passes it to the sign-off as
`-D variant=NAME`.
