# HAZELNUT-SMU

HAZELNUT-SMU is the synchronization unit of an eight-DSP baseband SoC: hardware ticket locks, counting semaphores
and atomic operations (test-and-set, compare-and-swap, fetch-add) on 1,024 lock indices, served to eight cores
through one port each. Requests cross an 8x4 crossbar to four banks, each with a near-bank ALU pipeline, a lock array
and a waiter array (two-port IHP SRAM macros), and a waiter-list manager that grants waiters in arrival order. The
block is one flat level on IHP SG13G2, targeted at 140 MHz (7.14 ns) at the slow corner, built with
OpenROAD-flow-scripts.

![Layout (run full-07, final database): cell density in grey, lock arrays blue, waiter arrays green, signal pins red](runs/layout.png)

## Status

Figures come from the run and commit that each row names; the runs are in [runs/README.rst](runs/README.rst). The RTL
was frozen at commit dfaf622 (the specification's section RTL freeze) and changed in the closure pass with a report
as the reason for each change (commits 0ef2383, 9d33791, 028a474, af875e5; rows V1 to V3 of the design review;
row V4 records two changes that were tried and withdrawn). The design is not signed off, and release 1.0 has not
been made: no `make signoff` of the current commit has been run from a clean checkout. The best routed layout is
full-07 (source 46c317a, RTL of 028a474). Its sign-off run at the release bar, signoff-07, gives SIGNOFF FAIL with 23
groups passing; its hand-off views are handoff-03. A second repair round on it (eco-05) meets setup and hold at every
corner in a partial sign-off (signoff-08). The table's figures are those of the runs named, made at commits up to
a140117; this README is of the commit that lands them.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained throughput, balanced spread | at least 3.99 operations per cycle | 4.000 | signoff-07 (46c317a); bench of 05e4c96 | met |
| Atomic latency, uncontended | at most 8 cycles | 7 | signoff-07; bench of 05e4c96 | met |
| Wakeup latency, uncontended | at most 10 cycles | 10 | signoff-07; bench of 05e4c96 | met |
| Random-spread throughput | reported | 3.516 | signoff-07 | reported |
| Fully contended throughput | reported | 2.207 | signoff-07 | reported |
| Bench runs | all pass | 16 of 16 items | signoff-07; bench of 05e4c96 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | signoff-07; ci-11 (05e4c96) | met |
| Line and branch coverage | at least 90% | 99.41% lines, 99.27% branches | ci-11 (05e4c96) | met |
| Cells at first synthesis | about 30,000 planned | 65,868 logic cells; 80,195 logic cells and 14,978 flops at 028a474 | synth-01, full-07 | over the plan, see below |
| Outline | aspect 1.6:1, 50% starting utilization, `die_area_um2` at most 4,568,206 | die 2685.60 x 1701.00 um (4,568,206 um2), kept from RTL freeze; starting utilization 0.501 | signoff-07 | met |
| Setup and hold, signed off | 0 | setup -0.051 ns at the slow corner (3 endpoints, the banks' forwarding loop); hold -0.051 ns at the fast corner (2 endpoints, SRAM BIST data pins); after a second repair round (eco-05), every slack item passes: setup 0.037 ns, hold 0.056 ns (partial sign-off) | signoff-07; signoff-08 | met on eco-05's layout, open for a full run |
| Electrical limits | none over | 5 SRAM `BIST_DIN` pins over their slew limit at the slow corner (0.662 ns against 0.595); after eco-05, 2 SRAM pins over slew (0.635 ns) and one `B_DOUT` at 64.49 fF against 64 | signoff-07; signoff-08 | open |
| Clock-pin slew | 150 ps at the typical corner | 111.7 ps, 0 of 14,979 pins over | signoff-07 | met |
| Clock tree, insertion and skew (own check) | 2.7 ns and 0.6 ns | full-07 extracted (signoff-07's parasitics): 2.455 ns and 0.471 ns at the slow corner, 1.154 ns and 0.274 ns at the fast corner; full-09's tree after its stage (c4dc80d): 2.509 ns and 0.465 ns on estimates | full-07, full-09 | met on full-07 |
| DRC | no violation | 0 items in the kit's main decks on full-07; every deck, the extra ones too, 0 items on full-06 | signoff-07, drc-01 | met |
| LVS, IR drop, routing, equivalence, antennas | pass; IR drop at most 3% per rail | pass; IR drop 0.328% on VDD (3.94 mV) and 0.245% on VSS with the workload's current | signoff-07 | met |
| Power, sustained workload | reported | 193.6 mW at the typical corner, 100% of 376,306 pins annotated from the `workload` run | signoff-07 | reported |
| RTL comparison | pass | 10 registers differ and 4,279 are unmatched on full-07 (full-06 passed against its RTL in rtl-01) | signoff-07 | open |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL at the release bar: slack, electrical, rtl and the record fail; antenna, drc and clocks fail only on their stale pending rows | signoff-07 | open |
| Scan | eight balanced chains, shifting | 8 chains of 1,872 to 1,873 flops, one lockup latch; every chain shifts its pattern through full-07's final netlist | full-07 | met |
| Utilization of the placed layout (own check) | 45% to 55% | 52.34% | full-07 | met |
| Other own checks (`make own-checks`) | all pass | on full-07: padding, reserved tracks, electromigration, TopMetal2 spacing, the four-state check, scan shift and unused cells (0) pass; clock layers fails (1,242 trunk nets with Metal1 to Metal3 wire beyond pin access); the clock-slew script finds no SDC limit to measure | full-07 | open |
| CI time | about 20 minutes | 26 minutes (1,579 s) with two routing runs beside it; 19 minutes (1,139 s) on a quieter machine | ci-11 (05e4c96), ci-08 | met on a quiet machine |

`NUM_BANKS` is 4. The first synthesis gave 65,868 logic cells, 12,967 flops and 1.10 mm2 of logic. The ports'
storage alone is about 6,600 flops, so no bank count from 3 to 5 comes near 30,000 cells, and three banks would cap
throughput at 3.0 operations per cycle, below the goal. The specification records the counts and the choice.

What is closed: the function (specification, interface, reference model, both Murphi models, RTL, bench with all
runs passing, coverage and mutants), the constraints by mode, CI, placement and scan, and on full-07 DRC, LVS,
antennas, IR drop, routing, equivalence, clock-pin slew and the electrical limits of every pin but the SRAMs' BIST
data pins. The hand-off views are built and checked (`make handoff`) from full-07, which is not signed off.

The closure pass (record `runs/closure-pass.rst`) fixed each class of miss at its cause. Since full-07 was built:
- the crossbar's transport gate and the ports' response-store gates take early enables (af875e5);
- the clock tree's third attempt moves far clock buffers toward their loads and buffers the clock port (c4dc80d);
- the repair stage keeps 0.1 ns of hold margin (34a72b4);
- the timing models leave out the input driving cells (8e6d16a);
- the kit's extra DRC decks are left out, as the release bar leaves them out (d7f9b52).

Two RTL attempts at the forwarding loop (6616ef8, a7a7b0a) read worse at global routing, since synthesis maps the add
to a ripple whatever its RTL form, and were withdrawn (05e4c96). The changes since full-07 are measured up to global
routing or detailed routing on full-09 and full-10, which are not routed to GDS.

What is open is listed row by row in `signoff/pending`, with its figures. A full `make signoff` of the current commit
is the next run: on an otherwise idle machine it is expected to take about five hours with
`make signoff NUM_CORES=14 SIGNOFF_JOBS=8`.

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
