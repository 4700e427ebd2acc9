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
was frozen at commit dfaf622 (the specification's section RTL freeze) and changed in the closure pass with a report
as the reason for each change (commits 0ef2383, 9d33791, 028a474; rows V1 to V3 of the design review). The design is
not signed off: full-05 (signoff-04) is the only layout with a full sign-off run, and the closure pass's layout,
full-07, reached global routing.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput, balanced spread | at least 3.99 operations per cycle | 4.000 | ci-08 (46c317a) | met |
| Atomic latency, uncontended | at most 8 cycles | 7 | ci-08 | met |
| Wakeup latency, uncontended | at most 10 cycles | 10 | ci-08 | met |
| Random-spread throughput | reported | 3.516 | ci-08 | reported |
| Fully contended throughput | reported | 2.207 | ci-08 | reported |
| Bench runs | all pass | 12 of 12 | ci-08 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | ci-08 | met |
| Line and branch coverage | at least 90% | 99.41% lines, 99.27% branches | ci-08 | met |
| Cells at first synthesis | about 30,000 planned | 65,868 logic cells; 80,195 logic cells and 14,978 flops at 028a474 | synth-01, full-07 | over the plan, see below |
| Outline | aspect 1.6:1, 50% starting utilization, `die_area_um2` at most 4,568,206 | die 2685.60 x 1701.00 um (4,568,206 um2), kept from RTL freeze; starting utilization 0.501 | ci-08 | met |
| CI time | about 20 minutes | 19 minutes (1,139 s) | ci-08 | met |
| Scan | eight balanced chains, shifting | 8 chains of 1,872 to 1,873 flops, one lockup latch (full-07); every chain shifts its pattern through full-06's final netlist | full-07, full-06 | met |
| Clock tree, insertion and skew (own check) | 2.7 ns and 0.6 ns | full-07 after its tree stage, placement estimates: 2.764 ns and 0.548 ns at the slow corner; the second attempt's tree alone on the same placement 2.618 and 0.509 ns (full-06: 2.883 and 0.611 ns on estimates, 3.030 and 0.964 ns extracted) | full-07 (46c317a), ba37f74 | open |
| Clock-pin slew | 150 ps at the typical corner | full-07 on placement estimates: worst register pin 251 ps, 1 of 14,995 over (full-06 extracted: 668 ps, 49 over) | full-07 | open |
| Setup and hold, signed off | 0 | full-05: setup -1.33 ns, hold -0.109 ns (fast); eco-03 on full-06: setup -0.569 ns (slow, 25 endpoints, the ring counters' add, which the RTL now splits), hold passes at every corner | signoff-04, signoff-06 | open |
| Setup and hold of full-07 in the flow | 0 | after global routing -0.66 ns setup (23 endpoints) and 0.00 ns hold on global-route estimates (full-06: -1.19 and -0.43 ns) | full-07 | open |
| Electrical limits | none over | full-06 passes; eco-03: 3 pins over capacitance (343 fF against 300), repaired with margin since cacddd9 | signoff-05, signoff-06 | open |
| DRC | no violation | 0 items in every deck of the kit on full-06 (the 46 `TM1.a` items of full-05 are gone) | drc-01 | met on full-06 |
| IR drop, LVS, routing, equivalence | pass; IR drop at most 3% per rail | pass; IR drop 0.547% on VDD (6.57 mV) and 0.431% on VSS with the workload's current | signoff-04, signoff-06 | met |
| Power, sustained workload | reported | 198.5 mW at the typical corner, 100% of 388,649 pins annotated from the `workload` run (eco-03's layout) | signoff-06 | reported |
| RTL comparison | pass | passes on full-06's final netlist against its RTL; the current RTL's layout not compared yet | rtl-01 | open |
| Full sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 23 checks pass, every failing item on `signoff/pending` | signoff-04 (2891f9e, layout of full-05) | open |
| Utilization of the placed layout (own check) | 45% to 55% | 52.34% on the legalized placement (`make own-utilization`) | full-07 | met |
| Other own checks (`make own-checks`) | all pass | on full-06: clock slew, reserved tracks, TopMetal2 spacing, electromigration (84.0% of the limit), the four-state check and scan shift pass; clock layers (787 trunk nets), padding (13 sides, all antenna diodes) and unused cells (2,582) fail, each fixed in the flow since but not yet routed | full-06 | open |

`NUM_BANKS` is 4. The first synthesis gave 65,868 logic cells, 12,967 flops and 1.10 mm2 of logic. The ports'
storage alone is about 6,600 flops, so no bank count from 3 to 5 comes near 30,000 cells, and three banks would cap
throughput at 3.0 operations per cycle, below the goal. The specification records the counts and the choice.

What is closed: the function (specification, interface, reference model, both Murphi models, RTL, bench with all
runs passing, coverage and mutants), the constraints by mode, CI at 19 minutes, placement and scan, DRC on full-06,
and, on the routed layouts, LVS, IR drop, routing, equivalence and electromigration. The hand-off views are built and
checked (`make handoff`), with stand-alone SDC files, LEF pin antenna data and the pin order by edge and position, from
the best routed database, which is not signed off.

The closure pass (record `runs/closure-pass.rst`) fixed each class of miss at its cause:
- the bank-to-port status path and the ring counters' add in the RTL;
- the flow's timing of scan enable at the shift period, and both clocks timed together in shift;
- the clock gates placed at their registers, with copies, before the tree;
- padded antenna diodes, shared tie cells and no cells without a load;
- register names and the RTL's deliberate copies kept through synthesis;
- the repair on the routed database as a stage of `make route`, run on full-06 as eco-03, which fixed hold at every
  corner.

What is open is listed row by row in `signoff/pending`, with its figures:
- setup and the clock tree;
- clock-pin slew;
- the clock trunks' wire below Metal4;
- the new layout's detailed routing and sign-off.

full-07, the layout with every change, went to global routing: 0 overflow, setup -0.66 ns on 23 endpoints (all in
the banks' one-cycle forwarding loop, 0.33 ns of it clock skew between gated `s4` and ungated `s5` registers) and
hold 0.00 ns on global-route estimates, against -1.19 ns and -0.43 ns for full-06 at the same stage. Its tree reads
2.764 ns of insertion and 0.548 ns of skew on placement estimates, latest at bank 1's waiter array, whose hang buffer
sits on a crowded leaf net. It has not been routed in detail. The figures of the routed layouts come from full-05
(commit c1c93b8, signed off at 2891f9e) and full-06 (commit 782f2c3, repaired as eco-03 at 3dbf18a).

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
