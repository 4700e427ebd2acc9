====
Runs
====

Every run that decided something, in order. Stage is the last stage the run reached. Slack figures are at the slow
corner (slow_1p08V_125C, 5% derates, 0.2 ns setup uncertainty, ideal clocks before the tree). Area is the standard-cell
area in the database without the macros. Columns that a stage does not measure are left empty. ``signoff.csv`` is
written by ``signoff run signoff/smu.toml --record`` (run record-17, on full-17; before it, signoff-12) and is not edited by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - synth-01
     - working tree before 100a6e2
     - synthesis
     -
     -
     -
     -
     -
     - 1.10
     - `first-placement.rst`_
   * - place-01
     - working tree before 100a6e2
     - 3_place (repair_design only)
     - -9.33
     - -24,791
     -
     -
     -
     -
     - `first-placement.rst`_
   * - place-03
     - working tree after 1804572
     - 3_place (repair_design only)
     - -8.52
     - -22,766
     -
     -
     -
     -
     - `first-placement.rst`_
   * - place-04
     - 6117cf0
     - 3_place (repair_design only)
     - -11.73
     - -23,392
     -
     -
     -
     -
     - `placement-repair.rst`_
   * - place-05
     - 6117cf0
     - 3_6_place_repair_timing, stopped after 3,500 moves
     - -1.72
     - -4,538
     -
     -
     -
     -
     - `placement-repair.rst`_
   * - place-06
     - dfaf622
     - 3_place (repair_design only)
     - -8.42
     - -15,595
     -
     -
     -
     -
     - `placement-repair.rst`_
   * - place-07
     - dfaf622
     - 3_6_place_repair_timing (``TNS_END_PERCENT`` 10), legalized
     - -1.70
     - -1,263
     - 0.004
     -
     -
     -
     - `placement-repair.rst`_
   * - place-08
     - e591e14 (working tree)
     - 3_6_place_repair_timing, scan stitched, chains removed and repaired again, legalized
     - -2.17
     -
     -
     -
     -
     -
     - `full-pass.rst`_
   * - tdp-01
     - working tree before 529eb19
     - 3_place, timing-driven global placement (repair_design only)
     - -1.47
     - -177
     -
     -
     -
     -
     - `full-pass.rst`_
   * - place-09
     - 529eb19
     - 3_6_place_repair_timing (``make place-repair``), legalized
     - -0.20
     - -1.1
     - 0.001
     -
     -
     -
     - `full-pass.rst`_
   * - full-03
     - 529eb19
     - 4_cts (stopped before detailed routing)
     - -1.03
     - -5.1
     - 0.03
     -
     -
     -
     - `full-pass.rst`_
   * - full-04
     - 62b329c
     - 5_1_grt (global-route parasitics)
     - -0.74
     - -62
     - 0.03
     - 0
     -
     -
     - `full-pass.rst`_
   * - signoff-01
     - 62b329c (full-04)
     - 6_final, full sign-off run (drc, lvs, gatesim unfinished at the landing)
     - -1.96
     - -445
     - -0.63
     - 0
     - 0 (router)
     -
     - `full-pass.rst`_
   * - fix-01
     - dfe21d5
     - 4_cts; global routing stopped on the padding check
     - -0.28
     - -1.7
     - 0.03
     - 0
     -
     -
     - `full-pass.rst`_
   * - e1 to e4
     - working tree before c1c93b8
     - trial trees on the full-04 placement, no repair (latest insertion, not slack)
     -
     -
     -
     -
     -
     -
     - `second-pass.rst`_
   * - full-05
     - c1c93b8
     - 4_cts, timing repaired after the tree
     - -0.40
     - -122
     - 0.03
     -
     -
     -
     - `second-pass.rst`_
   * - full-05
     - c1c93b8
     - 5_1_grt, first global route with design repair alone (global-route parasitics)
     - -1.28
     - -294
     - -0.31
     - 0
     -
     -
     - `second-pass.rst`_
   * - full-05
     - c1c93b8
     - 5_1_grt, repaired after global routing (global-route parasitics)
     - -1.18
     - -23
     - -0.07
     - 0
     -
     -
     - `second-pass.rst`_
   * - full-05
     - c1c93b8
     - 6_final, routed, fill and GDS
     -
     -
     -
     - 0
     - 0 (router)
     -
     - `second-pass.rst`_
   * - signoff-02
     - 0558aff (full-04)
     - full sign-off run, stopped by the kernel for memory before its summary
     - -1.96
     - -445
     - -0.63
     -
     - 46 TM1.a (decks)
     -
     - `second-pass.rst`_
   * - signoff-03
     - c1c93b8 (full-05)
     - full sign-off run; drc, goals and faults unfinished at the landing
     - -1.33
     - -43
     - -0.11 (fast)
     - 0
     - 46 TM1.a (finished decks)
     -
     - `second-pass.rst`_
   * - eco-01
     - an uncommitted stage script, on full-04's routed database
     - repair on full-04's routed database; detailed routing stopped on DRT-1010
     - -0.41
     - -6.5
     - 0.03
     -
     -
     -
     - `second-pass.rst`_
   * - tm1
     - 677044a
     - 2_floorplan only: TopVia1 pads inside their straps (0 of 15,208 outside, 46 before)
     -
     -
     -
     -
     -
     -
     - `second-pass.rst`_
   * - signoff-04
     - 2891f9e (layout of full-05, c1c93b8)
     - full sign-off run with its record, SIGNOFF OPEN (23 pass; antenna, electrical, slack, clocks, rtl, drc open)
     - -1.33
     - -43
     - -0.11 (fast)
     - 0
     - 46 TM1.a
     - 1.98
     - `second-pass.rst`_
   * - full-06
     - 782f2c3 (flow of 3b79f67)
     - 4_cts, timing repaired after the tree (placement estimates, scan enable timed)
     - -0.45
     -
     - -0.01
     -
     -
     -
     - `third-pass.rst`_
   * - full-06
     - 782f2c3
     - 5_1_grt, repaired after global routing (global-route estimates, scan enable timed)
     - -1.19
     - -134
     - -0.43
     - 0
     -
     -
     - `third-pass.rst`_
   * - full-06
     - 782f2c3
     - 6_final, detailed routing, three antenna rounds, fill and GDS
     -
     -
     -
     - 0
     - 0 (router), 0 antenna nets
     -
     - `third-pass.rst`_
   * - eco-02
     - 782f2c3 (make eco), on full-05's routed database
     - repair on the routed database, routed again to 0 router violations (extracted, sign-off scaling)
     - -0.94
     - -23
     - -0.04 (fast)
     -
     - 0 (router)
     -
     - `third-pass.rst`_
   * - handoff-01
     - 782f2c3 (make handoff), on full-05's final database
     - hand-off views written and checked
     - -1.33
     -
     - -0.11 (fast)
     -
     -
     -
     - `third-pass.rst`_
   * - drc-01
     - 573a34e (signoff --only drc), on full-06's GDS
     - every DRC deck of the kit, 3 h 29 min
     -
     -
     -
     -
     - 0
     -
     - `closure-pass.rst`_
   * - eco-03
     - 3dbf18a (repair stage of make route), on full-06's routed database
     - repair, routing of 3,309 nets to 0 router violations, two antenna rounds, fill and GDS (extracted, sign-off scaling)
     - -0.57
     - -5.6
     - 0.026 (fast)
     -
     - 0 (router), 0 antenna nets
     -
     - `closure-pass.rst`_
   * - signoff-06
     - 028a474, on eco-03's final database
     - partial sign-off: timing, layout, LVS, equivalence, structure, rtl; hold passes at every corner
     - -0.57
     - -5.6
     - passes
     -
     -
     -
     - `closure-pass.rst`_
   * - handoff-02
     - d93fac1 (make handoff), on full-06's final database
     - hand-off views written and checked, eleven broken views failed
     - -0.55
     -
     - -0.22 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - full-07
     - 028a474 to 3_place, 46c317a from the tree on
     - 3_place (placement estimates, no repair; scan enable at the shift period)
     - -1.19
     - -85
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-07
     - 46c317a (clock-gate step)
     - 4_cts, timing repaired after the tree (placement estimates, scan enable at the shift period)
     - -0.44
     -
     - 0.03
     -
     -
     -
     - `closure-pass.rst`_
   * - full-07
     - 46c317a
     - 5_1_grt, repaired after global routing (global-route estimates)
     - -0.66
     - -13.8
     - 0.00
     - 0
     -
     -
     - `closure-pass.rst`_
   * - clock-03
     - full-07's placement, trials toward c4dc80d
     - tree alone, eight trials of the clock steps (placement estimates): 2.419 ns insertion, 0.389 ns skew
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-08
     - 6616ef8, clock steps of ba37f74
     - 3_place (placement estimates, no repair)
     - -3.52
     - -641
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-08
     - 6616ef8
     - 4_cts, timing repaired after the tree; stopped there
     - -1.28
     -
     - 0.03
     -
     -
     -
     - `closure-pass.rst`_
   * - full-07
     - 46c317a
     - 5_2_route, detailed routing, 1 h 40 min on eight threads
     -
     -
     -
     -
     - 0 (router)
     -
     - `closure-pass.rst`_
   * - eco-04
     - 46c317a (repair stage of make route), on full-07's routed database
     - repair, routing of 1,854 changed nets, two antenna rounds, fill and GDS (extracted, sign-off scaling)
     - -0.051
     - -0.08
     - -0.051 (fast)
     -
     - 0 (router), 0 antenna nets
     -
     - `closure-pass.rst`_
   * - signoff-07
     - 46c317a with d7f9b52's sign-off configuration, on full-07's final database
     - full sign-off at the release bar (extra DRC decks left out): SIGNOFF FAIL, 23 groups pass
     - -0.051
     - -0.08
     - -0.051 (fast)
     -
     - 0
     - 1.93
     - `closure-pass.rst`_
   * - full-09
     - af875e5 with c4dc80d's clock steps
     - 3_place (placement estimates, no repair)
     - -2.23
     - -379
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-09
     - af875e5, c4dc80d
     - 4_cts, timing repaired after the tree; tree 2.509 ns and 0.465 ns on estimates
     - -0.58
     -
     - 0.02
     -
     -
     -
     - `closure-pass.rst`_
   * - full-09
     - af875e5, c4dc80d, SMU_CLOCK_PREROUTE=1
     - 5_1_grt with the clock trunks routed first (global-route estimates)
     - -1.04
     - -29.4
     - -0.04
     - 0
     -
     -
     - `closure-pass.rst`_
   * - full-09
     - af875e5, c4dc80d, SMU_CLOCK_PREROUTE=1
     - 5_2_route: 0 router violations in 1 h 16 min, then the antenna check stopped on net clk (ANT-0016), no database
     -
     -
     -
     -
     - 0 (router)
     -
     - `closure-pass.rst`_
   * - full-10
     - a7a7b0a (withdrawn since), clock steps of c4dc80d
     - 3_place (placement estimates, no repair)
     - -2.41
     - -437
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-10
     - a7a7b0a
     - 4_cts, timing repaired after the tree
     - -0.63
     -
     - 0.03
     -
     -
     -
     - `closure-pass.rst`_
   * - full-10
     - a7a7b0a
     - 5_1_grt, repaired after global routing (global-route estimates), no trunk step
     - -1.39
     - -37.3
     - -0.05
     - 0
     -
     -
     - `closure-pass.rst`_
   * - eco-05
     - 46c317a with 34a72b4's repair stage (hold margin 0.1 ns), on eco-04's final layout (variant f07e2)
     - second repair round, routing of the changed nets, fill and GDS (extracted, sign-off scaling)
     - 0.037
     - 0
     - 0.056 (fast)
     -
     - 0 (router), 0 antenna nets
     -
     - `closure-pass.rst`_
   * - signoff-08
     - 46c317a, on eco-05's final database
     - partial sign-off: parasitics, slack, electrical, corners; every slack item passes, 2 SRAM pins over slew and 1 over capacitance
     - 0.037
     - 0
     - 0.056 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - handoff-03
     - 46c317a with 8e6d16a's models (make handoff), on full-07's final database
     - hand-off views written and checked; the first check failed on the shift SDC's comment order (a140117)
     - -0.051
     -
     - -0.051 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - full-10
     - a7a7b0a, no trunk step
     - 5_2_route: 0 router violations, then the first antenna repair (79 diodes) ran; not taken further
     -
     -
     -
     -
     - 0 (router)
     -
     - `closure-pass.rst`_
   * - ci-05
     - c1c93b8
     - CI on a clean clone, as ci-01
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - ci-01
     - 39513b4
     - CI on a clean clone: bench, mutants, flow to 3_place, early run, floorplan check
     -
     -
     -
     -
     -
     - 1.66
     - `continuous-integration.rst`_
   * - ci-02
     - dfaf622
     - CI on a clean clone, as ci-01
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - ci-03
     - 62b329c
     - CI on a clean clone, as ci-01
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - ci-04
     - dfe21d5
     - CI on a clean clone, as ci-01
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - ci-06
     - 677044a
     - CI on a clean clone, as ci-01
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - ci-07
     - 9184c67
     - CI on a clean clone, as ci-01
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - ci-08
     - 46c317a
     - CI on a clean clone, flow to global placement with the sign-off groups beside it (19 minutes)
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - ci-09
     - 440c083
     - CI on a clean clone, as ci-08 (21 minutes)
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - ci-10
     - 25308b7
     - CI on a clean clone, failed on the floorplan check (starting utilization 0.514), stopped at 809 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - ci-11
     - 05e4c96
     - CI on a clean clone, as ci-08 (26 minutes on a loaded machine)
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - mutants-02
     - 39513b4
     - mutants
     -
     -
     -
     -
     -
     -
     - `mutants.rst`_
   * - mutants-03
     - 6adda64
     - mutants
     -
     -
     -
     -
     -
     -
     - `mutants.rst`_
   * - coverage-02
     - dfaf622
     - coverage
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - mutants-04
     - daf3535
     - mutants
     -
     -
     -
     -
     -
     -
     - `mutants.rst`_
   * - bench-01
     - b653655
     - bench, 11 runs
     -
     -
     -
     -
     -
     -
     - `bench-bring-up.rst`_
   * - bench-02
     - 6117cf0
     - bench, 12 runs
     -
     -
     -
     -
     -
     -
     - `bench-bring-up.rst`_
   * - mutants-01
     - 6117cf0
     - mutants
     -
     -
     -
     -
     -
     -
     - `mutants.rst`_

   * - ci-12
     - 40f6e38
     - CI on a clean clone, at the lowest priority beside full-11: passed in 1,622 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - rtl-02
     - 40f6e38, on full-11's floorplan database
     - ``signoff run --only rtl``: 3 register vectors differ (``lane_wait``), the memory-test sequencer matches
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-11
     - 40f6e38, ``make signoff`` from an empty build folder, fourteen threads
     - 3_place (placement estimates, no repair)
     - -2.14
     - -434
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-11
     - 40f6e38
     - 4_cts, timing repaired after the tree
     - -0.58
     -
     - 0.01
     -
     -
     -
     - `closure-pass.rst`_
   * - full-11
     - 40f6e38
     - 5_1_grt, repaired after global routing (global-route estimates)
     - -0.71
     -
     - 0.02
     - 0
     -
     -
     - `closure-pass.rst`_
   * - full-11
     - 40f6e38
     - 5_2_route, 1 h 08 min
     -
     -
     -
     -
     - 0 (router), 0 antenna nets
     -
     - `closure-pass.rst`_
   * - eco-06
     - 40f6e38, round 1 of full-11's repair stage
     - repair, routing of the changed nets (extracted, sign-off scaling)
     - -0.542
     - -3.09
     - 0.005 (fast)
     -
     - 0 (router), 0 antenna nets
     -
     - `closure-pass.rst`_
   * - eco-07
     - 40f6e38, round 2 of full-11's repair stage
     - repair, routing of the changed nets, fill and GDS (extracted, sign-off scaling)
     - 0.111
     - 0
     - 0.086 (fast)
     -
     - 0 (router), 0 antenna nets
     -
     - `closure-pass.rst`_
   * - signoff-09
     - 40f6e38, the sign-off step of full-11's ``make signoff``
     - stopped by the out-of-memory killer after 22 groups had ended (19 pass); the own checks and the hand-off views followed
     - 0.111
     - 0
     - 0.080 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - signoff-10
     - 40f6e38, on full-11's final database
     - full sign-off at the release bar (extra DRC decks left out): SIGNOFF FAIL, 25 groups pass
     - 0.111
     - 0
     - 0.080 (fast)
     -
     - 0
     - 1.93
     - `closure-pass.rst`_
   * - handoff-04
     - 40f6e38 (the end of ``make signoff``), on full-11's final database
     - hand-off views written and checked
     - 0.111
     -
     - 0.080 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - eco-08
     - aaa092d's repair stage, on full-11's routed database (variant rel1t)
     - round 1 alone: repair, routing of the changed nets, extraction
     - 0.134
     - 0
     - 0.005 (fast)
     -
     - 0 (router), 0 antenna nets
     -
     - `closure-pass.rst`_
   * - signoff-11
     - 40f6e38, ``make signoff`` run again on full-11's build (every stage up to date)
     - its sign-off step: SIGNOFF FAIL, 25 groups pass, the same items as signoff-10
     - 0.111
     - 0
     - 0.080 (fast)
     -
     - 0
     - 1.93
     - `closure-pass.rst`_
   * - ci-13
     - 7365d97
     - CI on a clean clone, beside a repair run: passed in 1,189 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - eco-09
     - the landing commit's repair stage (placement estimates under the extracted parasitics), on full-11's routed database (variant rel1u)
     - round 1 alone: repair, routing of the changed nets, extraction; 1 slew violation
     - 0.149
     - 0
     - 0.007 (fast)
     -
     - 0 (router), 0 antenna nets
     -
     - `closure-pass.rst`_
   * - rtl-03
     - d2f88a1's RTL against full-11's final netlist (variant linked to full-11's results)
     - ``signoff run --only rtl``: 15,087 of 15,087 registers and 1,952 of 1,952 macro inputs proved
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_, ``rtl-03.txt``
   * - rtl-04
     - d2f88a1, a netlist synthesized from it (variant qn), its floorplan database read as the final one
     - ``signoff run --only rtl``: every register and macro input proved; 80,373 logic cells against 80,104 at 40f6e38
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_, ``rtl-04.txt``
   * - bench-03
     - d2f88a1
     - ``signoff run --only bench,design`` then ``--only coverage,mutants``: all pass, the same figures as signoff-11, mutants with the same two survivors
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-12a
     - abea7cc from an empty build (variant rel2; 824099d until its clock-tree stage began, whose inputs abea7cc changes)
     - detailed routing with the trunk step, 0 violations in 50 min, then stopped by ANT-0016 on ``g_bank[0].bank.h6_clk``
     - -0.73 (global route)
     -
     - 0.03 (global route)
     - 0
     - 0 (router)
     -
     - `closure-pass.rst`_
   * - ant-01
     - full-12a's global-route database
     - ``check_antennas`` calls in fresh sessions: the first call after the trunks are written stops with ANT-0016 at the first trunk reached, later calls and a new session on the saved database pass
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-12b
     - cb0413c (the trunk step with the checker's first call made in the step), from full-12a's tree database
     - detailed routing stopped after 9 min with DRT-1231; the global-route database held wires on 70,811 nets
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - ci-14
     - clean clone of 393c27a, lowest priority beside full-12's repair stage
     - ``.ci/run``: CI passed
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - full-12
     - abea7cc's flow with the trunk step off (synthesis to placement of 40f6e38's RTL; variant rel2), from an empty build
     - GDS; repair stage round 1 only (round 2 stopped with RSZ-0074)
     - 0.089
     - 0
     - 0.029 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - 1.931
     - `closure-pass.rst`_
   * - signoff-12
     - full-12's layout, RTL and configuration of aa0089e, ``--record``
     - SIGNOFF OPEN: 28 groups pass, electrical open (4 SRAM BIST mode pins at 0.704 ns against 0.595 ns)
     - 0.089
     - 0
     - 0.029 (fast)
     -
     - 0 items (main decks)
     - 1.931
     - `closure-pass.rst`_, ``signoff-12.txt``
   * - eco-10a
     - full-12's first-round database (variant rel2x), repair step with setup repair left out while setup is met
     - repair step only: stopped with RSZ-0074 on ``_063006_`` in design repair after hold repair
     - 0.089
     - 0
     - 0.029 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - eco-10b
     - as eco-10a, with a full global route ahead of the incremental one and setup repair kept
     - repair step only: stopped with RSZ-0074 on ``_105762_`` in setup repair, as full-12's second round
     - 0.089
     - 0
     - 0.029 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - eco-10c
     - as eco-10a, without the incremental global route and with the parasitics source set to placement
     - repair step only: crash (signal 11) in ``GlobalRouter::getPinGridPositions`` during setup repair
     - 0.089
     - 0
     - 0.029 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - eco-11
     - 776418a's repair step (load buffers), on full-12's routed database (variant rel2y)
     - repair step of round 1: 3 load buffers; before routing 0 slew violations (full-12's round 1: 4)
     - 0.028 (estimate)
     - 0
     - 0.100 (fast, estimate)
     -
     -
     -
     - `closure-pass.rst`_
   * - ci-15
     - clean clone of 776418a, lowest priority beside full-13's detailed routing
     - ``.ci/run``: CI passed in 2,892 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - full-13
     - 776418a from an empty build (variant rel3; 77cf6d2 until detailed routing, before the repair stage, the first stage that reads the changed files)
     - GDS; repair stage round 1 (one load buffer; 0 slew violations after routing), round 2 stopped with RSZ-0074
     - -0.074
     - -0.11
     - 0.069 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - 1.928
     - `closure-pass.rst`_
   * - signoff-13
     - full-13's sign-off step (``make signoff``), 776418a
     - SIGNOFF FAIL: 25 groups pass; slack, clocks (215.53 ps on 1 pin), crossings (scan lockup latch), record, and electrical only for its stale pending row
     - -0.074
     - -0.106
     - 0.069 (fast)
     -
     - 0 items (main decks)
     - 1.928
     - `closure-pass.rst`_, ``signoff-13.txt``
   * - stitch-01
     - 342cdce's scan stitching on ci-15's placement (clean clone, variant base), global placement run again
     - global placement, ``make ci-flow`` and ``make ci-early``: the lockup latch takes ``ring_reset_sync.release_sync.q``; flow and scan checks and the early sign-off groups pass
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - handoff-05
     - full-13's ``make handoff`` (the last step of its ``make signoff``), 776418a
     - every view (GDS, LEF, three Liberty and SPEF corners, netlist, two SDC files, pin order) written and checked: ``PASS check_handoff``; slow model: setup -0.074 ns, 3 violations
     - -0.074
     - -0.106
     - 0.055 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - ci-16
     - clean clone of dc0209f, low priority beside full-13's own checks and hand-off
     - ``.ci/run``: CI passed in 1,554 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - sramclk-01
     - ff051e6's ``smu_balance_sram_clocks`` (branches of k buffers) on full-13's clock-tree database (variant rel3)
     - clock tree: six of eight SRAMs take a branch; bank 1's lock array 0.139 to 0.474 ns out of it and 3.308 to 3.000 ns into it (placement parasitics)
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - gates-01
     - ff051e6's ``smu_place_clock_gates`` (room in the enable trees) on full-13's placement (variant rel3)
     - gate placement: 9 enable buffers, no gate widened (full-13: 9 widened); widest copy 382 um (width plus height) against 502 um
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-14a
     - ff051e6 from an empty build (variant rel4), synthesis and placement on e5f3f06
     - clock tree, stopped: the earliest register clock read 1.961 ns and every SRAM branch of k buffers 1.89 to 1.90 ns, so none was kept
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-14
     - 414a43d from an empty build (variant rel4; synthesis and placement on e5f3f06, which they do not differ from)
     - GDS; six SRAMs on branches of three buffers, no gate widened; repair stage round 1 (seven load buffers) and round 2 (two) both ran to their end
     - -0.109
     - -0.33
     - 0.096 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - 1.925
     - `closure-pass.rst`_
   * - path-14
     - full-14's round 1 database with its extraction, timed in the flow
     - worst path: ``s5_word[30]`` of bank 3 from ``s4_match_older``, launch clock 0.33 ns after capture; ``lock_dout_b[16]`` of bank 1 at 0.36 ns
     - -0.116
     - -0.34
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - signoff-14
     - full-14's sign-off step (``make signoff``), 414a43d
     - SIGNOFF FAIL: 26 groups pass; slack and record open; crossings and clocks (59.13 ps worst clock-pin slew) fail only on their stale pending rows
     - -0.109
     - -0.33
     - 0.081 (fast)
     -
     - 0 items (main decks)
     - 1.925
     - `closure-pass.rst`_, ``signoff-14.txt``
   * - own-14
     - ``make own-checks`` on full-14 (414a43d) from signoff-14's parasitics, beside its last sign-off groups
     - clock tree (2.302 ns, 0.414 ns at the slow corner), utilization 52.31%, padding, reserved tracks, TopMetal2, four-state, scan shift, unused cells (0) pass; clock layers fails (1,270 trunk nets); electromigration not run
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - em-14
     - ``make own-checks``' electromigration check on full-14 (414a43d) with signoff-14's current, after own-14
     - electromigration passes: 0 misses (log not kept: the machine was replaced before it was committed)
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - handoff-06
     - full-14's ``make handoff`` (the last step of its ``make signoff``), 414a43d
     - every view written and checked: ``PASS check_handoff``; 1,044 pins; slow model setup -0.109 ns, hold 0.267 ns; fast model hold 0.076 ns; typical model setup 1.757 ns, hold 0.153 ns
     - -0.109
     -
     - 0.076 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - skew-01
     - the useful-skew step of 90aa0bd, as a prototype, on full-14's first-round database with its extraction (variant rel4)
     - moved bank 3's ``s4`` gate copy 4 to the leaf net of ``clkbuf_leaf_28_clk`` (158 um): 0.172 ns earlier at the slow corner, 0.106 ns at the fast one; worst setup -0.116 to 0.086 ns before routing, hold 0.016 ns before hold repair
     - 0.086 (estimate)
     -
     - 0.016 (before hold repair)
     -
     -
     -
     - `closure-pass.rst`_
   * - full-15
     - 90aa0bd on full-14's results through detailed routing (variant rel4)
     - repair stage: round 1 as full-14's (the skew step moved none of 3 gates; -0.116 ns after routing); round 2's skew step moved the ``s4`` copy as skew-01; ended during round 2's repair when the machine was replaced, with its build folder
     - -0.116 (round 1)
     -
     - 0.028 (fast, round 1)
     -
     - 0 (router, round 1)
     -
     - `closure-pass.rst`_
   * - ant-02
     - the trunk step's wire writing of 8a61272 on the flow's gcd design for the kit, nine routed clock nets written into its global-routed database (``runs/ant-02``)
     - net marked FIXED: ANT-0016 at the first antenna check, temporary wires on 345 nets, then DRT-1231; net ROUTED with FIXED paths: both antenna calls pass, detailed routing at 0 violations keeps the nine wires unchanged
     -
     -
     -
     -
     - 0 (router, ROUTED)
     -
     - `closure-pass.rst`_
   * - full-16
     - 90aa0bd from an empty build on the new machine (variant rel4)
     - GDS; every stage before the repair stage as full-14; repair round 1 (skew step moved no gate; seven load buffers) ran to its end, round 2 stopped with EST-0104 after its skew move, and the stage kept round 1's database
     - -0.116
     - -0.34
     - 0.028 (fast)
     - 0
     - 0 (router), 0 antenna nets
     -
     - `closure-pass.rst`_
   * - signoff-16
     - full-16's sign-off step (``make signoff``), 90aa0bd
     - SIGNOFF FAIL: 26 groups pass; electrical (3 SRAM input pins over their slew limit, left by round 1), slack and record; lock had no locked limits beside the worktree to compare
     - -0.115
     - -0.34
     - 0.028 (fast)
     -
     - 0 items (main decks)
     -
     - `closure-pass.rst`_, ``signoff-16.txt``
   * - own-16
     - the own checks of full-16's ``make signoff``
     - utilization 52.31%, clock tree, padding, reserved tracks, electromigration, TopMetal2 spacing, four-state, scan shift pass; clock layers fails (1,269 trunk nets); the clock-slew script finds no SDC limit to measure
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - skewfix-01
     - the repair step of abd3daa on full-16's round-1 database and extraction (variant skewfix)
     - skew step moved ``s4`` copy 4 (-0.172 ns); after the re-estimate and the parasitics read again: setup 0.082 ns, hold 0.027 ns (fast); the repair ran to its end: setup 0.103 ns, hold 0.100 ns (fast) on estimates for the changed nets, 0 slew and capacitance violations
     - 0.103 (estimate)
     -
     - 0.100 (fast, estimate)
     -
     -
     -
     - `closure-pass.rst`_
   * - trunk-01
     - the trunk step of 2d5fb94 on full-16's global-routed database, then the antenna check (``runs/trunk-01``)
     - 1,512 of 1,516 trunk nets routed and fixed (4 left), 1,462 s on four threads; the antenna check ran to its end, 0 violations, wire still on 1,512 nets; a first try without the guide move stopped with DRT-0155
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - handoff-07
     - full-16's ``make handoff`` (the last step of its ``make signoff``), 90aa0bd
     - every view written and checked: ``PASS check_handoff``; 1,044 pins; slow model setup -0.115 ns (4 violations), hold 0.121 ns; fast model hold 0.028 ns; typical model setup 1.752 ns, hold 0.066 ns
     - -0.115
     - -0.339
     - 0.028 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - trunk-02
     - the flow's detailed routing of trunk-01's database, four threads at the lowest priority beside full-17, then the layer check (``runs/trunk-02``)
     - routed in 2 h 31 min; 3 router violations left (one TopMetal1 spacing item between ``bist_bm[22]`` and ``[23]``); 0 antenna nets; clock layers: 4 trunk nets (22 shapes, 30.4 um), the four that the step left
     -
     -
     -
     -
     - 3 (router)
     -
     - `closure-pass.rst`_
   * - full-17
     - abd3daa from an empty build (variant rel4; the pending file of f4d5167 read by its sign-off step)
     - GDS; round 1 as full-16; round 2's skew step moved ``s4`` copy 4 of bank 3 and the round ran to its end (two load buffers); extracted: setup 0.084 ns, hold 0.096 ns (fast), no slew or capacitance violation
     - 0.084
     - 0
     - 0.096 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - 1.925
     - `closure-pass.rst`_
   * - signoff-17
     - full-17's sign-off step (``make signoff``), files of f4d5167
     - SIGNOFF OPEN: 29 groups pass; only record open (``excepted_endpoints`` 8,205 against 8,207)
     - 0.084
     - 0
     - 0.081 (fast, shift)
     -
     - 0 items (main decks)
     - 1.925
     - `closure-pass.rst`_, ``signoff-17.txt``
   * - own-17
     - the own checks of full-17's ``make signoff``
     - clock tree (2.302 ns, 0.414 ns at the slow corner; 1.058 and 0.211 ns at the fast corner), utilization 52.31%, padding, reserved tracks, electromigration, TopMetal2 spacing, four-state, scan shift (8 chains), unused cells (0) pass; clock layers fails (1,271 trunk nets, 7,030 shapes, 17.5 mm); no SDC clock-slew limit to measure
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - handoff-08
     - full-17's ``make handoff`` (the last step of its ``make signoff``)
     - every view written and checked: ``PASS check_handoff``; 1,044 pins; slow model setup 0.084 ns, hold 0.267 ns; fast model hold 0.076 ns; typical model setup 1.757 ns, hold 0.153 ns
     - 0.084
     - 0
     - 0.076 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - record-17
     - ``signoff run signoff/smu.toml -D variant=rel4 -j 8 --record`` on full-17's layout, f4d5167
     - wrote ``runs/signoff.csv`` from full-17; every group passed, and record failed only on its pending row
     - 0.084
     -
     - 0.081 (fast)
     -
     -
     -
     - `closure-pass.rst`_, ``record-17.txt``
   * - ci-17
     - clean clone of f4d5167, empty HOME, low priority beside full-17's hand-off and record-17
     - ``.ci/run``: CI passed in 749 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - check-17
     - ``signoff run signoff/smu.toml -D variant=rel4 -j 8`` on full-17's layout, 760670a (record of record-17, no pending sign-off row)
     - SIGNOFF PASS: 30 groups pass
     - 0.084
     - 0
     - 0.081 (fast, shift)
     -
     - 0 items (main decks)
     - 1.925
     - `closure-pass.rst`_, ``check-17.txt``
   * - ci-18
     - clean clone of e8cf1a7, empty HOME, on an otherwise idle machine
     - ``.ci/run``: CI passed in 627 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - full-18
     - 62c15b0 from an empty build (``make signoff FLOW_VARIANT=rel4 NUM_CORES=14 SIGNOFF_JOBS=8``), beside trunk-03 to trunk-05 at the lowest priority
     - GDS; every stage as full-17 (the same global-routed database as full-16, byte for byte; round 2's skew step moved bank 3's ``s4`` copy 4 as in full-17); 2 h 57 min to the end of the sign-off step, 3 h 20 min in all
     - 0.084
     - 0
     - 0.096 (fast)
     - 0
     - 0 (router), 0 antenna nets
     - 1.925
     - `closure-pass.rst`_
   * - signoff-18
     - full-18's sign-off step (``make signoff``), 62c15b0
     - SIGNOFF PASS: 30 groups pass; every figure equal to signoff-17's and to the record of record-17
     - 0.084
     - 0
     - 0.081 (fast, shift)
     -
     - 0 items (main decks)
     - 1.925
     - `closure-pass.rst`_, ``signoff-18.txt``
   * - own-18
     - the own checks of full-18's ``make signoff``
     - as own-17: clock tree (2.302 and 0.414 ns at the slow corner, 1.058 and 0.211 ns at the fast corner), utilization 52.31%, padding, reserved tracks, electromigration, TopMetal2 spacing, four-state, scan shift (8 chains), unused cells (0) pass; clock layers fails (1,271 trunk nets, 7,030 shapes, 17.5 mm); no SDC clock-slew limit to measure
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - handoff-09
     - full-18's ``make handoff`` (the last step of its ``make signoff``), 62c15b0
     - every view written and checked: ``PASS check_handoff``; 1,044 pins; slow model setup 0.084 ns, hold 0.267 ns; fast model setup 2.444 ns, hold 0.076 ns; typical model setup 1.757 ns, hold 0.153 ns
     - 0.084
     - 0
     - 0.076 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - trunk-03
     - the trunk step with a third pass on full-16's global-routed database, in two parts: part 1 with a working-tree form that was not committed, part 2 with 5af6e6b's third pass (``runs/trunk-03``)
     - part 1 (third pass with 27 nearby trunks routed again, cut windows): 1,512 of 1,516 trunks; part 2 (third pass alone with uncut windows, on part 1's wires): 1,515; the detour took ``clknet_8_210__leaf_clk_regs`` around bank 1's lock array
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - trunk-04
     - the trunk step of 5af6e6b on full-18's global-routed database, then a fourth pass of 6c925da alone (``runs/trunk-04``)
     - 1,515 of 1,516 trunks routed and fixed (``g_port[3].port.g_slot[2].slot_clk`` left), 2,441 s on four threads; the antenna check ran to its end; the fourth pass routed that net without violation but beyond pin reach, so it was taken out again
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - trunk-05
     - the flow's detailed routing of trunk-04's database, eight threads at the lowest priority beside full-18, then the layer check (``runs/trunk-05``)
     - routed in 1 h 50 min with two antenna repair rounds; 0 router violations, 0 antenna nets; clock layers: 1 trunk net (5 shapes, 7.9 um), the one that the step left
     -
     -
     -
     -
     - 0 (router)
     -
     - `closure-pass.rst`_
   * - ci-19
     - clean clone of 750e9b4, cleared environment (``env -i``, ``PATH`` and an empty HOME), low priority beside trunk-06
     - ``.ci/run``: CI passed in 1,450 s (a first try of 4056e18 in that environment stopped at synthesis without ``PDK_ROOT``)
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_
   * - trunk-06
     - a copy of full-18's results to global routing with trunk-04's and trunk-05's databases in their place (variant rel5, files of 4056e18, ``SMU_CLOCK_PREROUTE=1``), then the flow's repair stage, fill and GDS
     - GDS; round 1 (the skew step moved ``s4`` copy 4, -0.210 ns): setup -0.017 ns on 2 endpoints after routing; round 2 (no skew move): setup 0.007 ns, hold 0.092 ns (fast), 0 slew and capacitance violations; the repair stage's router ended both rounds at 0 violations; clock layers on its final database: 7 trunk nets (28 shapes, 46.8 um)
     - 0.007
     - 0
     - 0.092 (fast)
     - 0
     - 0 (router)
     - 1.924
     - `closure-pass.rst`_
   * - signoff-19
     - ``signoff run signoff/smu.toml -D variant=rel5 -j 8`` on trunk-06's layout
     - SIGNOFF FAIL: 27 groups pass; routing, drc and lvs fail on the same four places, Metal2 shorts between a signal net and a short clock-gate trunk (for example ``_143192_`` and ``g_bank[0].bank.s4_clk_copy2`` at (833.3, 580.0) um)
     - 0.007
     - 0
     - 0.078 (fast)
     -
     - 2 items (M2.b)
     - 1.924
     - `closure-pass.rst`_, ``signoff-19.txt``
   * - diag-01
     - ``signoff run`` of a copy of ``signoff/smu.toml`` with trunk-05's ``5_2_route.odb``, ``--only routing``
     - routing fails: signoff-19's four Metal2 shorts and a fifth on Metal3, so they were in the layout before the repair stage
     -
     -
     -
     -
     - 5 shorts
     -
     - `closure-pass.rst`_, ``diag-01.txt``
   * - diag-02
     - trunk-05's routed database read by a fresh detailed router (``runs/diag-02``)
     - 10 violations in its first iteration (8 Metal2 shorts, 1 Metal2 spacing, 1 Metal3 short) at the same places; the router that made the layout had ended at 0
     -
     -
     -
     -
     - 10 (router)
     -
     - `closure-pass.rst`_
   * - diag-03
     - trunk-05's routed database routed again with the fixed trunks held as special nets (working tree of 023069a)
     - 13 to 15 violations reported at the covered pins in every iteration; stopped by hand after 15
     -
     -
     -
     -
     - 15 (router)
     -
     - `closure-pass.rst`_
   * - trunk-07
     - the trunk step on full-18's global routes, pin guards on Metal2 and Metal3 (working tree before 023069a), six threads
     - 1,515 of 1,516 trunks routed and fixed in 758 s; ``g_port[5].port.g_store[5].store_clk`` left on Metal3 spacing to the guards
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - trunk-08
     - the trunk step on full-18's global routes, pin guards on Metal2 (023069a's step), six threads
     - 1,516 of 1,516 trunks routed and fixed in 643 s; 0 trunk Metal2 shapes over another net's pin (trunk-04's trunks: 14)
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - eco-10
     - the repair step of 023069a on trunk-05's routed database, eight threads
     - one skew move, 2 trunks routed again by the trunk step in 181 s, 107,742 cells locked, 2,434 changed nets; setup 0.056 ns and hold 0.100 ns before routing; the stage's detailed routing not run
     - 0.056 (unrouted)
     - 0
     - 0.100 (fast)
     -
     -
     -
     - `closure-pass.rst`_
   * - timing-01
     - full-18's and trunk-06's layouts timed side by side, read-only
     - trunk-06's setup loss is data delay (0.074 to 0.107 ns on bank 3's ``s5_word[27]`` to ``[31]``), the clocks move by 5 ps on average; ``clknet_8_210__leaf_clk_regs``'s detour spreads its sinks by 0.104 ns
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_, ``timing-01.txt``
   * - full-19
     - ``make signoff FLOW_VARIANT=rel6 NUM_CORES=14`` of 023069a from an empty build
     - placement and tree byte-identical to full-18's; 1,516 of 1,516 trunks fixed; detailed routing reached 0 violations, then the router stopped with a segmentation fault in ``dbITerm::setAccessPoint`` (trunks held as special nets)
     -
     -
     -
     -
     - 0 (router)
     -
     - `closure-pass.rst`_
   * - diag-04
     - trunk-05's routed database, trunks held as obstructions (70ee2ca's hooks), two router iterations
     - the router ends and writes its database, reports the 15 known items, the trunks get their wires back, antenna check 0
     -
     -
     -
     -
     - 15 (router)
     -
     - `closure-pass.rst`_
   * - full-20
     - ``make signoff FLOW_VARIANT=rel7 NUM_CORES=14`` of 70ee2ca from an empty build
     - 1,516 of 1,516 trunks fixed; stopped at the start of detailed routing, at the stage's check for global routes (the held trunks have no guides)
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - ant-03
     - trunk-05's routed database: global routes read, trunks held as obstructions, then the antenna check and repair
     - 0 antenna violations, the trunks keep their 5,711 pins
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-21
     - full-20's results to global routing, then from detailed routing on the files of e13f5b9 (a restart, not a clean build), fourteen threads
     - GDS; detailed routing 0 violations in 46 min; clock layers on its routed database 0 of 1,518 trunk nets; repair round 1: setup 0.074 ns, hold 0.051 ns, 1 slew violation; round 2 stopped with RSZ-0074
     - 0.074
     - 0
     - 0.051 (fast)
     - 0
     - 0 (router)
     -
     - `closure-pass.rst`_
   * - signoff-20
     - ``signoff run signoff/smu.toml -D variant=rel7 -j 8`` on full-21's layout
     - SIGNOFF FAIL: 29 groups pass; electrical fails on one SRAM input's slew (``g_bank[2].bank.waiter_array.macro/A_DIN[0]``, 0.6019 ns against 0.5952 ns, slow corner); routing, drc and lvs pass
     - 0.074
     - 0
     - 0.051 (fast)
     -
     - 0 items
     -
     - `closure-pass.rst`_, ``signoff-20.txt``
   * - own-21
     - ``make own-checks`` and ``make handoff`` (handoff-10) on full-21's final database
     - every own check passes: clock layers 0 of 1,518 trunk nets, clock tree 2.490 ns insertion and 0.486 ns skew (slow), utilization 52.31%, scan shift, the four-state check; ``PASS check_handoff``
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - ci-21
     - clean clone of ca12889, cleared environment (``env -i``, ``PATH`` and an empty HOME), beside full-21's own checks
     - ``.ci/run``: CI passed in 761 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_

   * - bench-04
     - 8a70fa6's RTL with the bench of 7e22262
     - ``signoff run --only lock,design,bench -j 2``: SIGNOFF FAIL, ``test=bist`` fails: ``req_ready`` high on ports 0 to 7 with ``bist_en`` high for 264, 135 and 4 cycles at raises 1, 130 and 261 cycles after the fall of ``bist_active``
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_, ``bench-04.txt``
   * - bench-05
     - 7e22262
     - ``signoff run --only lock,design,bench -j 2``: 16 of 16 bench items pass, all ten raises of ``bist_en`` during the clear keep every ``req_ready`` low
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_, ``bench-05.txt``
   * - fpcheck-01
     - ``flow/test_check_floorplan.sh`` of aa87e12 on full-22's floorplan and placed databases
     - passes: the die stretched to 2700.0 x 1701 um fails ``die_aspect`` at 1.5873, the untouched die passes at 1.6000; broken rails and an overfilled floorplan fail as before
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - full-22
     - fe8adf9 from an empty build (variant rel8; worktree at 7e22262 from placement on, whose changes are in the bench and documents only), fourteen threads, beside short bench runs
     - GDS in 2 h 48 min; trunk step 1,483 of 1,490 trunks; detailed routing 0 violations in 39 min, setup -0.411 ns; repair round 1: setup -0.206 ns, hold 0.059 ns, 3 capacitance violations; round 2's routing stopped with FLW-0086 on a TopMetal1 short, and round 1's database was kept
     - -0.206
     - -0.49
     - 0.059 (fast)
     - 0
     - 0 (router)
     -
     - `closure-pass.rst`_, ``full-22``
   * - timing-02
     - full-22's round 1 database with its routed extraction
     - the worst setup path: ``g_bank[1].bank.s4_match_older`` to ``s5_word[31]``, -0.21 ns, 4 endpoints in banks 0 and 1
     - -0.21
     -
     -
     -
     -
     -
     - `closure-pass.rst`_, ``timing-02.txt``
   * - signoff-21
     - ``signoff run signoff/smu.toml -D variant=rel8 -j 8``, the sign-off step of full-22
     - SIGNOFF FAIL: 25 groups pass; slack (setup -0.2061 ns, 4 endpoints), electrical (3 SRAM outputs up to 66.76 fF against 64 fF), routing and lvs (one TopMetal1 short) and record fail
     - -0.206
     - -0.49
     - 0.059 (fast)
     -
     - 0 items (main decks); 1 routing short
     - 1.935
     - `closure-pass.rst`_, ``signoff-21.txt``

   * - own-22
     - ``make own-checks`` on full-22's final database, in its ``make signoff``
     - every own check passes but clock layers: 8 clock nets with 195.9 um of Metal1 to Metal3 wire; clock tree 2.470 ns insertion and 0.476 ns skew (slow), utilization 52.44%, scan shift, the four-state check
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_, ``own-22``
   * - handoff-11
     - ``make handoff FLOW_VARIANT=rel8``, the last step of full-22's ``make signoff`` (worktree at 7e22262)
     - ``PASS check_handoff: every view is there and complete``; slow model setup -0.206 ns, fast model hold 0.027 ns; ``make signoff`` exits 2 after 13,013 s, on the sign-off and own-check misses
     -
     -
     -
     -
     -
     -
     - `closure-pass.rst`_
   * - eco-11
     - full-22's repaired database (variant rel8m), ``flow/eco_reroute.tcl`` of 33e84e4 on ``g_bank[3].bank.s4_status[1]`` and ``net68596``, then ``flow/eco_route.tcl``
     - stopped in the router's 51st iteration at 5 violations, all on TopMetal1 over bank 1's lock array among five nets; the short is not cleared
     -
     -
     -
     -
     - 5 (router)
     -
     - `closure-pass.rst`_, ``eco-11``
   * - pending-01
     - ``signoff run --only slack,electrical -D variant=rel8 -j 4`` on full-22 with b473df2's ``signoff/pending``
     - both groups OPEN: the pending rows name the failing items
     -
     -
     -
     -
     -
     -
     - ``pending-01.txt``
   * - ci-22
     - clean clone of b473df2, cleared environment, beside full-22's own checks
     - ``.ci/run``: CI passed in 777 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_

   * - ci-23
     - clean clone of 72468b2, cleared environment, otherwise idle machine
     - ``.ci/run``: CI passed in 712 s
     -
     -
     -
     -
     -
     -
     - `continuous-integration.rst`_

.. _first-placement.rst: first-placement.rst
.. _placement-repair.rst: placement-repair.rst
.. _bench-bring-up.rst: bench-bring-up.rst
.. _mutants.rst: mutants.rst
.. _continuous-integration.rst: continuous-integration.rst
.. _full-pass.rst: full-pass.rst
.. _second-pass.rst: second-pass.rst
.. _third-pass.rst: third-pass.rst
.. _closure-pass.rst: closure-pass.rst

The layout picture `layout.png <layout.png>`_ is written by ``flow/save_layout.py`` (``make layout-picture``) from the
final database of run full-18 (the same picture as full-17's; cell density in grey, lock arrays in blue, waiter arrays in green, signal pins in red).
