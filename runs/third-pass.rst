===============
Third full pass
===============

These runs rebuilt the layout from synthesis with the changes that signoff-04 called for, repaired full-05's routed
database as a stage of its own, and wrote the hand-off views. Slack figures are at the slow corner (slow_1p08V_125C,
5% derates, 0.2 ns setup uncertainty) unless a line names another corner.

What changed in the flow
========================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Reason
   * - A buffer at each scan port and at ``scan_mode`` (``flow/scan_stitch.tcl``)
     - Port buffering runs before global placement, when the scan ports meet nothing yet, and passes over
       ``scan_mode`` under case analysis. signoff-04 found 12 ports meeting logic directly.
   * - Estimates at sign-off's parasitic corners (``flow/set_rc.tcl``)
     - Sign-off takes the kit's nominal extraction rules with capacitance times 1.12 at the slow corner and 0.88 at
       the fast one. The estimates now do the same, and take the via resistance per cut from the technology LEF
       (20 ohm on Via1 to Via4, against the platform's 2 ohm). On full-05's clock tree the estimated setup moves from
       -0.40 to -0.61 ns.
   * - A data slew limit of 1 ns in the repairs after the tree and after global routing, and a second hold repair
       after the last design repair
     - The worst setup path of signoff-04 crossed a ``nor2_1`` at 1.93 ns and a ``nand2_2`` at 1.22 ns of output
       slew, 3.1 ns of its delay. The limit is the flow's own; the committed constraints keep the Liberty limits.
   * - Four antenna rounds after detailed routing, against two
     - full-05 kept 2 antenna nets after two rounds.
   * - The grid's TopVia1 ends inside their TopMetal1 straps (commit 677044a)
     - the 46 ``TM1.a`` items of signoff-04

Run full-06
===========

Run full-06 (the flow of 782f2c3) went from synthesis to GDS with the changes above. Synthesis gave the same netlist
as full-05 apart from file paths. At placement the stitching buffered all 17 scan ports. The tree was first built with
a further step that gave each group of clock pins far from their driver a buffer of its own, aimed at the typical
corner's clock-pin slew. On the project's clock check with placement estimates it raised the latest insertion from
2.776 ns (full-05's tree) to 2.990 ns and the skew to 0.718 ns, so the step was dropped before the tree was built
again. The rebuilt tree reads 2.883 ns and 0.611 ns on the same estimates. The latest pins are in bank 3's gated
``s3`` and ``s4`` pipeline registers, whose branch carries four delay buffers ahead of its clock gate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (full-06)
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
   * - 4_cts, after its repairs, placement estimates, scan enable timed
     - -0.45
     -
     - -0.01
   * - 5_1_grt, after its repairs, global-route estimates, scan enable timed
     - -1.19
     - -134
     - -0.43
   * - 5_1_grt, placement estimates, committed constraints
     - -0.56
     - -23.7 (144 endpoints)
     - -0.05
   * - full-05's 5_1_grt, the same estimates and constraints
     - -0.61
     - -71.6 (336 endpoints)
     - -0.02

The flow times ``scan_en`` from its port with the test inputs' budget (``flow/scan_free.tcl``), so its stages read the
enable's fanout tree as well. The last two rows time both global-routed databases the same way, with the committed
constraints: full-06 has fewer than half of full-05's failing endpoints. Global routing had no overflow (Metal2 62%,
Metal3 63%, Metal4 30%, Metal5 31%). After it, design repair added 432 buffers, setup repair sized up 599 cells and
hold repair left one endpoint, a scan data pin at -0.43 ns. The worst setup paths are structural:

- ``ring.counter`` takes the count of bank events and adds it in one 32-bit adder, which synthesis maps as a ripple
  chain of about 30 gates (about 4 ns).
- The SRAM read registers ``waiter_dout_a`` of bank 3 reach the status registers of ports 0 and 3 through long wires
  and about 20 gates.

Detailed routing took 1 hour 52 minutes on eight threads, beside signoff-04 and eco-02. Its violations fell from
34,355 after the first pass to 20 by the 13th iteration, stayed there for about ten iterations and cleared in the
43rd. Antenna repair then added 96, 3 and 1 diodes in three rounds, each with a reroute, and ``check_antennas`` found
no net over the ratio. The signal wiring is 7.67 m with 853,808 vias. Fill, the final database and the GDS followed;
``runs/layout-full-06.png`` is its picture.

Partial sign-off of full-06
===========================

Run signoff-05 (``signoff run signoff/smu.toml -D variant=f06 --only timing,layout,lvs,equiv,structure``, eight jobs,
24 minutes) judged full-06's final database. It leaves out the function checks, the RTL comparison and the DRC decks,
whose two slowest decks take about three hours, so it is no sign-off. Its lines are in ``runs/signoff-05.txt``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - full-05 (signoff-04)
     - full-06 (signoff-05)
   * - setup, slow corner
     - -1.333 ns, 134 endpoints, TNS -43.3 ns
     - -0.549 ns, 50 endpoints, TNS -9.6 ns
   * - hold, slow / typical / fast
     - -0.026 (1) / -0.036 (6) / -0.109 ns (44)
     - -0.058 (1) / -0.173 (1) / -0.217 ns (4)
   * - electrical
     - 16 slew and 45 capacitance pins over, 12 ports without a buffer
     - passes
   * - antenna
     - 2 nets over the ratio
     - passes
   * - clock-pin slew at the typical corner
     - 318 ps, 42 pins over 150 ps
     - 668 ps, 49 pins over 150 ps
   * - LVS, routing, IR drop, grid, equivalence, structure
     - pass
     - pass

antenna and electrical are reported as failed only because their open rows describe full-05, and nothing fails under
them on full-06. The worst setup path is again from bank 3's SRAM read registers to a port's status register. Every
hold miss ends at one flop, ``g_bank[2].bank.lock_dout_a[27]``, whose clock pin has the worst slew: its leaf buffer
of the gated ``s4`` clock sits 450 to 490 um below its four registers.

The project's own checks on full-06
===================================

``make own-checks FLOW_VARIANT=f06 OWN_SIGNOFF=build/signoff/f06`` ran on full-06 with signoff-05's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - utilization
     - passes, 54.19% of the core on the placed database
   * - clock_tree
     - fails: ``clk`` insertion 3.030 ns at ``g_bank[3].bank.s4_operand[23]`` and 2.066 ns at the earliest flop,
       0.964 ns of skew at the slow corner, in both modes (full-05: 2.609 ns and 0.545 ns)
   * - clock_slew
     - passes: no mode's constraints set a clock-path slew limit
   * - clock_layers
     - fails: 787 clock trunk nets have wire on Metal1 to Metal3 beyond 1.5 um of a pin (4,464 shapes, 10.0 mm)
   * - padding
     - fails: 13 sides of the 23,404 padded cells have less than one free site (5 in full-05)
   * - reserved_tracks
     - passes
   * - electromigration
     - passes: worst Metal1 segment at 84.0% of its DC limit (VDD), vias at most 19.2%
   * - topmetal2_spacing
     - passes
   * - x_check
     - passes
   * - scan_shift
     - passes: ``scan_chains 8, lengths 1866 to 1867, scan_shift_errors 0`` on the final netlist, the scan port
       buffers included

The clock tree is the regression of this pass. The gated pipeline clocks of banks 2 and 3 end in leaf buffers that
the tree builder placed hundreds of microns from their registers, and on the extracted layout those leaves add the
delay, the slew and the hold misses above. full-05's tree, built on full-04's placement, met both targets. A step
that gave far clock pins a buffer of their own raised the insertion on estimates, so the next pass is to move each
such leaf buffer to the centre of its registers instead, which keeps the tree's depth.

Repair on the routed database
=============================

Run eco-02 (``make eco``, the stage of 782f2c3, on full-05's routed database, four threads) extracted the routed
layout with capacitance scaled as sign-off does, repaired slew, capacitance, setup (no buffer insertion, 0.5 ns
margin) and hold, legalized, took the wires off the 4,719 nets whose pins changed or moved, and routed them again.

eco-01 had stopped in detailed routing on ``DRT-1010 Unsupported non-orthogonal wire``. The cause is the extraction:
run in the same session, it rewrites every wire into long paths, and the router's reader joins a turn into an
extended point into one diagonal. On full-05's router output no wire reads that way, and after an extraction 937 nets
do, among them the 37 segments that eco-01 reported. The stage therefore extracts in sessions of its own that save
nothing, and ``flow/eco_wires.tcl`` unroutes any wire that the router would misread before it routes (0 in eco-02).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - full-05, extracted
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - before eco-02
     - -1.333 (250 endpoints)
     - -0.026 (1)
     - 2.116
     - -0.109 (49)
   * - after eco-02
     - -0.941 (65)
     - 0.119
     - 2.128
     - -0.039 (2)

The repair sized 934 cells, swapped 302 pins and added 26 design and 134 hold buffers. Detailed routing took 32
minutes to 0 violations, antenna repair added 60 diodes and a second routing took 19 minutes to 0 violations, and
``check_antennas`` still reports 1 net. The nets that the repair changes are timed without wire until they are routed,
so the routed result reads 0.28 ns worse than the repair's estimate. These figures use the flow's constraints of
global routing, not the committed ones, and no fill, so they are not sign-off figures. The stage is not yet part of
the flow to GDS.

Hand-off views
==============

Run handoff-01 (``make handoff``, the scripts of 782f2c3, on full-05's final database) wrote every view and its check
passed: the LEF abstract (453 KB, 6,173 obstruction rectangles, every reserved Metal4 and Metal5 track open), one
Liberty model and one SPEF per corner, the netlist, both SDC files and the pin order. Each corner's timing model was
written in a run of its own. Its worst slacks repeat signoff-04's: setup -1.333 ns at the slow corner, hold -0.026 ns
at slow, -0.036 ns at typical and -0.109 ns at fast. ``flow/test_check_handoff.sh`` fed the check three broken
abstracts, and it failed on each.
