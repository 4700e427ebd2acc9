=============
Closure pass
=============

This pass took the misses of full-05 (signoff-04) and full-06 (signoff-05) by class and fixed each at its cause, in
the RTL, the synthesis, the constraints or the flow. Its runs are the sign-off of full-06's DRC (drc-01), the repair
stage on full-06's routed database (eco-03) with its partial sign-off (signoff-06), and a new layout, full-07, built
from synthesis with every change below. full-07 reached the stage that the table of runs gives; it is not signed off.
Slack figures are at the slow corner (slow_1p08V_125C, 5% derates, 0.2 ns setup uncertainty) unless a line names
another corner.

Changes by class
================

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Class
     - Cause
     - Fix (commit)
   * - Setup, bank to port
     - The worst path of signoff-05 (-0.549 ns) ran from bank 3's waiter capture register through the wakeup compare,
       the cancellation and a 16-to-1 busy select into a port's slot status register, across the die.
     - The bank registers a one-hot port select with each response and decodes the wakeup's port right after the SRAM
       capture flop, and the busy check reads only the port's own state (9d33791). Synthesis has no path left from a
       bank register to a slot status register. Reviewed in rows V1 to V3 of the design review.
   * - Setup, ring counters
     - The event counters' 32-bit add mapped to a ripple of about 30 gates, and was the worst path left after the
       repair of eco-03 (-0.569 ns, ``ring.counter[63]``).
     - 16-bit halves with a registered carry; a low-half read latches the upper half with the pending carry (0ef2383).
   * - Flow timing of scan enable
     - The flow timed ``scan_en`` at 7.14 ns with a 3.2 ns budget, so every stage reported about -5.5 ns on SCE pins.
     - The shift mode's 18 ns budget and a flow-only 40 ns bound, with its reason (40c611c, ``flow/scan_free.tcl``).
       full-07's placement report shows no SCE pin.
   * - Clock tree
     - full-06's gated leaves in banks 2 and 3 hung 450 um and more from their registers.
     - Every clock gate moves to its registers before the tree, with a copy for each further region of 200 um, and
       register leaves cluster within 100 um (46c317a).
   * - Padding
     - All 13 padding misses of full-06 were diodes of the antenna repair after routing, which fixes every other
       cell and kept only the diode's own padding.
     - The antenna diode is padded too (eada873).
   * - Cells without a function
     - The stitching tied every SCE pin to the port net and orphaned the buffer tree that timing-driven placement had
       built on ``scan_en`` (2,580 cells in full-06). One tie cell per constant pin (11,779).
     - ``eliminate_dead_logic`` after the stitching, and ties shared up to the fanout limit within 30 um (eada873).
   * - RTL comparison
     - Yosys's memory passes renumbered ``lane_hold`` and bank 0's ``queue_index``, and equal flip-flops were merged,
       the per-bank BIST_EN and ``clear_start`` copies among them.
     - A synthesis hook maps the arrays first and keeps the copies that the RTL marks (028a474). The constant index
       bits left the RTL (9d33791).
   * - Shift constraints
     - ``clk`` and ``ring_clk`` were asynchronous in shift, so the lockup latch had no hold check.
     - Both clocks are timed together in shift, with hold from ``ring_clk`` to the D pins dropped with its reason (40c611c).
   * - Outline
     - The floorplan generator sized the die from each synthesis, and the locked outline goal is the RTL-freeze die.
     - The core of the RTL-freeze outline is kept, and the starting utilization follows the synthesis (028a474).

Run full-07
===========

full-07 was built from synthesis with the RTL and flow of 028a474, and its tree stage with the clock-gate step of
46c317a, eight threads. Synthesis kept 14,978 flops and gave 80,195 logic cells (1.301 mm2), and the floorplan kept
the RTL-freeze die at a starting utilization of 0.501. After global placement the stitching made 8 chains of 1,872 to
1,873 flops with one lockup latch, the tie cells fell from 11,780 to 3,413, and 2,173 cells without a load were removed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage (full-07)
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Endpoints
   * - 3_place, placement estimates, no repair
     - -1.19
     - -85
     -
     - 378
   * - 4_cts, after its repairs, placement estimates
     - -0.44
     -
     - 0.03
     -
   * - 5_1_grt, after its repairs, global-route estimates
     - -0.66
     - -13.8
     - 0.00
     - 23
   * - full-06's 5_1_grt, the same estimates
     - -1.19
     - -134
     - -0.43
     -

No stage reports an SCE pin any more. The 20 worst setup endpoints after placement were the request crossbar's
transport registers and priority masks (-1.19 to -0.74 ns), which the repair after the tree takes in. After global
routing all 23 failing endpoints are the ``s5_word`` registers of the banks' same-address forwarding loop (address
compare, operand select, 32-bit add and result select), which the implementation requirements fix to one cycle. The
worst, bank 0's ``s5_word[30]`` at -0.66 ns, runs through 33 cells in 7.05 ns, and loses 0.33 ns to the clock: its
launch register ``s4_match_older`` is on a gated ``s4`` leaf at 2.343 ns, and ``s5_word`` is clocked at 2.013 ns.
Neither the bank-to-port path nor the ring counters appear among the misses. Global routing had no overflow (Metal2
61%, Metal3 64%, Metal4 28%, Metal5 30%).

The clock-gate step moved all 240 gates to their registers and added 238 copies. On placement estimates the tree
reads 2.764 ns of insertion and 0.548 ns of skew at the slow corner (1.619 and 0.460 ns at the fast corner), against
2.883 and 0.611 ns for full-06's tree on the same estimates, so it still misses the insertion target by 0.064 ns
before extraction. The latest pins are bank 1's waiter array, hung on the register tree through a buffer whose
input slew is 517 ps on a crowded leaf net, and bank 3's waiter capture registers beside it (2.760 ns). At the typical
corner the worst register clock pin reads 251 ps and only that one is over 150 ps (full-06: 300 ps and 15 pins on
the same estimates, 668 ps and 49 pins extracted). The repair after the tree spent most of its 36 minutes on clock-gate
enables: a copy's enable now runs to a region up to 200 um from its gate's first region, and the worst,
``g_port[6].port.g_store[1]``'s first copy, stayed at -0.71 ns for over 1,000 iterations before the last passes
took the stage to -0.44 ns.

A second attempt (ba37f74) followed from these figures, and was measured on the tree alone: full-07's placement, the
tree stage's clock steps without its timing repair, the project's check at the slow corner on placement estimates.
The SRAM hang had measured each candidate net by its nearest load, which put bank 1's waiter array on a leaf net 641
um from the net's driver; it now measures to the driver, and may also use the branch nets one level up. A gate region
of fewer than eight registers, one leaf of the tree, joins its nearest neighbour instead of taking a copy.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Tree of full-07's placement, slow corner, estimates
     - Copies
     - Insertion (ns)
     - Skew (ns)
     - Check
   * - first attempt (46c317a), as full-07
     - 238
     - 2.765
     - 0.549
     - fails
   * - SRAM hang from the nearest driver
     - 238
     - 2.695
     - 0.479
     - passes
   * - and regions under 16 registers widened
     - 72
     - 2.786
     - 0.495
     - fails
   * - and regions under 16 registers merged
     - 96
     - 2.706
     - 0.478
     - fails
   * - and regions under 8 registers merged (ba37f74)
     - 189
     - 2.618
     - 0.509
     - passes

Every SRAM clock buffer's input slew is now at most 125 ps (524 ps before). The latest pins are bank 3's waiter
capture registers under a level-8 net that runs about 600 um from the channel between bank 3's arrays to its leaves,
which is the next place to work. The spread between the trials comes mostly from the chain of 53 to 77 delay buffers
that the tree builder puts ahead of the register tree to balance it against the gates' subtrees, so the 82 ps of
margin is no trend, and extraction has added 0.15 to 0.35 ns before. The copy whose enable failed by 0.71 ns after
full-07's tree keeps its 325 um enable wire, since its registers form a region of their own. Neither the repair after
the tree, nor routing, nor the fast corner has been run with this attempt.

Further attempts at the clock follow from these figures:

- Bring the level-8 buffers of bank 3's register tree out of the channel between its arrays, nearer their leaves.
- Balance the gated ``s4`` leaves against the ungated ``s5`` registers of the forwarding loop, which costs 0.33 ns of
  its setup now.

full-07 stops here in this pass: detailed routing alone takes about two hours, and its repair stage and a sign-off
run more.

Clock trunk layers
==================

On full-06, 787 of the 990 clock trunk nets have Metal1 to Metal3 wire beyond 1.5 um of a pin (4,464 shapes, 10.0
mm), although global routing keeps them on Metal4 and Metal5. The detailed router reaches each trunk buffer's Metal1
pin through jogs on Metal2 and Metal3 where the neighbouring cells' wires leave no straight via stack. An experiment
on full-06's global-routed database routed the trunk nets alone, ahead of the signal nets, on Metal4 and Metal5, with
21,106 keep-out rectangles on Metal2 and Metal3 around 4,619 pin windows of the trunk buffers and the other nets'
guides set aside. Its trials left between 781 and 19 nets with misses, and the last left none, with 985 of the 990
nets routed and 5 left unrouted, in 33 minutes on four threads. Its
scripts are in ``flow/clock_route.tcl`` and its helpers, run after global routing when ``SMU_CLOCK_PREROUTE`` is 1 and
off by default. In a 200 um window of full-06's worst area with its 1,093 signal nets routed around the fixed trunks,
the router reached 0 violations in 777 s against 812 s without them, the trunk wires stayed unchanged, and only the
five unrouted nets still jogged (42 um). A full detailed route with the fixed trunks has not been run.

DRC of full-06
==============

Run drc-01 (``signoff run signoff/smu.toml -D variant=f06 --only drc``, three jobs, 3 h 29 min) ran every deck on
full-06's GDS, the first layout with the grid's TopVia1 ends inside their straps. Every deck reports 0 items, so the
46 ``TM1.a`` items of signoff-04 are gone, and the group fails only on its open row, which describes full-05. The
tool notes that it does not check inside the SRAMs and does not check density. Its lines are in ``runs/drc-01.txt``.

Repair of full-06 on its routed database
========================================

Run eco-03 is ``make route``'s new repair stage (commit 3dbf18a) on full-06's router output, four threads. Its
extraction, with sign-off's capacitance scaling and the committed constraints, read exactly signoff-05's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - full-06, extracted
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - before eco-03
     - -0.549 (77 endpoints)
     - -0.058 (1)
     - -0.217 (4)
   * - repaired, changed nets without wire
     - -0.242 (12)
     - 0.043
     - 0.030
   * - after eco-03, routed again
     - -0.569 (25)
     - 0.029
     - 0.026

3,309 nets changed and routed again to 0 router violations, and two antenna rounds left 0 antenna nets. Fill, the
final stage and the GDS followed. The partial sign-off signoff-06 (timing, layout, LVS, equivalence, structure and
the RTL comparison, ``runs/signoff-06.txt``) confirms it: hold passes at every corner in both modes, LVS, routing,
IR drop and equivalence pass, and setup reads -0.569 ns on 25 endpoints, worst on the ring counters' add. Three nets
that the design repair had left just inside their capacitance limit came out of routing over it (343 fF against
300), so the stage now repairs with 20% of slew and capacitance in hand (cacddd9). The clock-pin slew is full-06's
(670 ps).

Power and IR drop from the sustained workload
=============================================

signoff-06 takes its activity from the bench's ``workload`` run, the sustained throughput workload with the requests
spread evenly over the banks (36.1 us at 7.14 ns, 4.000 operations per cycle). Every one of the 388,649 cell pins of
eco-03's layout was annotated from that run (the check's bar is 95%). At the typical corner the block draws
198.5 mW: 152.4 mW internal, 46.1 mW switching and 0.03 mW leakage, of which the clock network takes 76.6 mW, the
flops 70.6 mW, the logic 22.1 mW and the SRAMs 29.2 mW. The activity comes from a run without cell delays, so glitch
power is left out. With that current and ideal supplies on the 46 TopMetal1 pin shapes of each rail, static IR drop
is 6.57 mV (0.547%) on VDD and 5.17 mV (0.431%) on VSS, against 3%.

RTL comparison
==============

Run rtl-01 (``signoff run signoff/smu.toml -D variant=f06 --only rtl`` on commit 573a34e, the RTL that full-06 was
built from) passed both items that signoff-04 had failed on full-05: 15,114 of 15,114 registers' next states,
15,066 clocks and resets, and 1,952 of 1,952 macro inputs proved equal to the RTL, with scan held off. The check
compares the RTL with the netlist of the final database, so the two rows stop being tool faults. On a synthesized
netlist alone (read as the final database) it still fails where synthesis merges equal registers: for
``bist.command_open`` the RTL's next state is ``bus_open`` and the netlist's ``bist_active``, and the check's
induction admits the unreachable state with ``bist_active`` high and ``bus_open`` low, which a Yosys temporal
induction (``sat -tempinduct -prove bus_open bist_active``) rules out. Synthesis now keeps register names through the
memory passes and keeps the per-bank copies that the RTL marks, which took that comparison from 7,650 to 4,611
differing registers on 573a34e's RTL for 11 flip-flops. A layout of the current RTL has not been compared yet.

Hand-off views
==============

Run handoff-02 (``make handoff FLOW_VARIANT=f06``, the scripts of d93fac1, on full-06's final database) built every
view and its check passed (``PASS check_handoff: every view is there and complete``). The SDC of each mode now
stands alone: its port budgets count from the clock arrivals measured at the slow corner on the extracted layout
(``clk`` 2.258 ns late and 2.043 ns early at the reference register, mean 2.151 ns), and a second session showed that
all 1,044 ports read the committed constraints' slack within 0.28 ps in both modes. The LEF pins carry antenna gate,
diffusion and partial metal areas, and the pin order lists edge, layer and position. ``make test-handoff-check`` fed
the check eleven broken views, and it failed on each. The views are of a layout that is not signed off.
