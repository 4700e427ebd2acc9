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

full-07 stopped here at first: detailed routing alone takes about two hours, and its repair stage and a sign-off run
more. It was routed to GDS and signed off at the release bar in the second round below.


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

Second closure round
====================

The misses that full-07 showed at its tree and global route were taken by class again. Each change has its commit and
the run that gave its reason.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Class
     - Cause
     - Fix (commit)
   * - Setup, forwarding loop
     - All 23 failing endpoints of full-07 at global routing were the banks' ``s5_word`` registers, worst -0.66 ns:
       ``s4_match_older`` fanned out through 0.64 ns of buffers into two word multiplexers ahead of the add and the
       operation.
     - Tried and withdrawn. 6616ef8 ran the operation on each of the three candidate words and selected last, and
       a7a7b0a made the add a parallel-prefix tree. Neither paid at global routing (full-09, full-10 below), and the
       copies cost 5,700 logic cells; 05e4c96 restores the stage of 028a474 (design review row V4).
   * - Clock-gate enables
     - The tree stage's repair spent most of its time on enables that no repair could reach, since an enable is due
       at the gate's own clock: full-07's worst was a port's response-store gate, whose enable took ``rsp_ready``
       through the bypass decision, and full-08's was the crossbar's transport gate at -1.41 ns, whose enable waited
       for the ports' accept.
     - The transport payload is clocked on any request for its bank and read only with ``transport_valid``; a store
       slot is clocked on every incoming response (af875e5). Bench, coverage and mutants unchanged.
   * - Clock tree, third attempt
     - The tree builder put the level-8 buffers under one level-5 buffer of full-07's register tree together in the
       channel between bank 3's arrays, one of them 450 to 600 um from its leaves.
     - After the tree, a clock buffer whose loads' centre lies over 200 um away moves to the median of its driver
       and loads, off the macros, deepest first, and a buf_16 beside the ``clk`` port drives the tree roots (c4dc80d).
   * - Hand-off timing models
     - The model writer counts the input driving cell into every arc, the clock port's too.
     - The models are written without the driving cells (8e6d16a).
   * - Sign-off time
     - One of the kit's extra DRC decks alone took 3 h 20 min on full-06 (drc-01).
     - The extra decks are left out, as the release bar leaves them out above 10,000 cells (d7f9b52). drc-01 ran
       them all on full-06 with 0 items.

Clock tree, third attempt
-------------------------

The trials of the second attempt's table were repeated with the buffer move, on full-07's placement, tree alone (the
tree stage's clock steps without its timing repair), slow corner, placement estimates. The typical-corner column
counts every clock-tree pin over 150 ps, buffer inputs included, with the platform's wire values.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Tree of full-07's placement
     - Buffers moved
     - Insertion (ns)
     - Skew (ns)
     - Typical corner, pins over 150 ps
   * - second attempt (ba37f74)
     - 0
     - 2.618
     - 0.509
     - 85, worst 428 ps
   * - without obstruction awareness
     - 0
     - 2.605
     - 0.464
     - 79
   * - move beyond 100 um
     - 136
     - 2.544
     - 0.498
     - 31
   * - move beyond 150 um
     - 89
     - 2.486
     - 0.437
     - 40
   * - move beyond 200 um
     - 61
     - 2.459
     - 0.403
     - 39
   * - move beyond 250 um, buffers under a gate kept
     - 46
     - 2.534
     - 0.480
     - 46
   * - move beyond 200 um and a buffer at the clock port (c4dc80d)
     - 61
     - 2.419
     - 0.389
     - 39, worst 297 ps

Obstruction awareness was already on; without it the buffers landed in the same place. At 100 um a buffer under a
copy of bank 2's ``s2`` gate moved 230 um from the gate and bank 2's registers became the latest, so buffers that a
gate or a port drives stay. At 250 um buffers moved away from parents that stayed. Of the 53 delay buffers that the
tree builder adds, only two stand ahead of the register tree (0.33 ns, to match the gates' tree); the other 51
balance gate clusters inside the gates' tree. They were left as they are.

Runs full-08, full-09 and full-10
---------------------------------

Both were built from synthesis on eight threads or fewer beside other runs; their stage times are not comparable with
full-07's.

full-08 (6616ef8, the forwarding change) synthesized to 85,933 logic cells (full-07: 80,195) and placed at -3.52 ns
on placement estimates, worst on the crossbar's transport registers. Its tree stage (ba37f74's clock steps) ended at
-1.28 ns, the repair held for most of its 24 minutes on the transport gate's enable at -1.41 ns. That gave the reason
for af875e5, and full-08 stopped there.

full-09 (af875e5 with the third clock attempt, c4dc80d) synthesized to 86,162 logic cells, with 95,639 buffers that
ABC adds and the floorplan removes (REMOVE_ABC_BUFFERS), 2 ties and 8 macros: that is all 181,811 cells of the
synthesized netlist. Placement: -2.23 ns before repair, 8 chains, ties 11,780 to 3,354. Its tree stage moved 59
clock buffers and buffered the clock port, and its repair reached -0.58 ns setup and 0.02 ns hold in 27 minutes with
no clock-gate enable among the worst endpoints. The tree after that stage reads 2.509 ns of insertion and 0.465 ns of
skew at the slow corner on placement estimates (full-07 at the same point: 2.764 and 0.548 ns), and passes the
project's check. Global routing had 0 overflow. With ``SMU_CLOCK_PREROUTE=1`` the trunk step routed and fixed 1,314
of 1,323 trunk nets and left 9 to the signal routing, in 21 minutes. After the repair at global routing, setup reads
-1.04 ns (TNS -29.4 ns) and hold -0.04 ns on global-route estimates. 18 of the 20 worst setup endpoints are
``s5_word`` registers, now from ``s4_operand`` through the add: the byte blocks with both carries had mapped to a
ripple of about 20 gates, 4.6 ns of the path, and the operand fans out to the three copies of the operation. The
launch register clocks 0.3 ns later than the capture register. That gave the reason for a7a7b0a, the parallel-prefix
adder. The two hold misses are an SRAM's BIST data pins at -0.04 ns.

full-09's detailed routing, with the trunks fixed before it, reached 0 violations in 1 h 16 min on eight threads
(full-07: 1 h 40 min), but the antenna check that follows it in the flow stopped with ``ANT-0016 Cannot create wire for
net clk``, and the stage wrote no database. ``clk`` is now the net from the port to the port buffer, and the trunk step
had routed and fixed it (a CLOCK net with a wire that is not ordered). The trunk step therefore stays off by default,
and the clock-layers check could not be run on full-09.

full-10 (a7a7b0a, the parallel-prefix adder on top of full-09's RTL) synthesized to 86,927 logic cells, placed at
-2.41 ns before repair (the crossbar's transport payload), and reached -0.63 ns after its tree stage and -1.39 ns
(hold -0.05 ns) at global routing, again on ``s5_word``, now of bank 1. Its worst path runs from ``s4_operand[0]``
through 28 alternating nand3 and nand2 gates, 6.8 ns: ABC had turned the prefix tree into a ripple, as it had turned
the byte blocks of full-09 into one. The RTL's adder form does not reach the netlist, and the three copies made the
operand's load and the path longer. Both changes were withdrawn (05e4c96), which takes the logic back to 80,195 cells
and the starting utilization to 0.501; the floorplan check of CI had failed at 0.514 (ci-10). A faster add needs a
form that synthesis keeps, for example its own kept module or Yosys's carry-lookahead map ahead of ABC, and is the
next attempt at this loop. full-10's detailed routing, without the trunk step, reached 0 violations and passed the
flow's first antenna repair (79 diodes) where full-09 had stopped with ANT-0016, so the port buffer alone routes
through the antenna check, and the trunk step's fixed wire on ``clk`` is the cause there. full-10 was still in its
antenna rounds when this record was written, and its layout is of withdrawn RTL, so it is not taken further.

Run full-07 to GDS and its sign-off
-----------------------------------

full-07 was routed from its global-route database with the flow of its source commit (46c317a). Detailed routing
took 1 h 40 min on eight threads and ended at 0 violations after its antenna rounds. The repair stage (eco-04) read
the routed layout at -0.072 ns setup (4 endpoints) at the slow corner and -0.041 ns hold (19 endpoints) at the fast
corner on the extracted parasitics, where global-route estimates had read -0.66 ns. It resized 284 cells, added 33
buffers and 59 hold buffers, changed 1,854 nets and routed them again to 0 router violations and 0 antenna nets in
two rounds; the stage took about an hour on eight threads. Extracted again: setup -0.051 ns (3 endpoints), hold -0.051 ns at the fast
corner (2 endpoints), and 5 slew violations.

Run signoff-07 is ``signoff run signoff/smu.toml -D variant=f07 --release`` on full-07's final database, from the
worktree of 46c317a with the sign-off configuration of d7f9b52 (extra DRC decks left out). Its lines are in
``runs/signoff-07.txt``. The verdict is SIGNOFF FAIL with 23 groups passing.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Group
     - signoff-07 on full-07
     - Cause and state
   * - slack
     - setup -0.051 ns at the slow corner, 3 of 31,794 endpoints (``s4_match_older`` to ``s5_word``); hold
       -0.051 ns at the fast corner, 2 endpoints (``bist.test_din`` to SRAM ``B_BIST_DIN``), in both modes
     - The hold repair of the repair stage keeps 0.1 ns since 34a72b4; a second repair round (eco-05, below) closes
       both
   * - electrical
     - 5 SRAM ``BIST_DIN`` pins over their slew limit at the slow corner (0.662 ns against 0.595), 1 at the typical
       and fast corners
     - The BIST data bus reaches all eight SRAMs from one register per bit
   * - rtl
     - 10 registers differ (``bist.bist_active``, ``bist.mode[0..2]``, ``bist.ports_closed``, ``bist.test_enable``,
       ``bist.wait_count``), 4,279 are unmatched, 152 macro inputs differ (bank 3's waiter array)
     - Not established. full-06 passed against its own RTL (rtl-01); the registers that differ are those of the case
       that rtl-01 recorded on a synthesized netlist, where ``bus_open`` is merged into ``bist_active``
   * - record
     - five figures differ from ``runs/signoff.csv`` (signoff-04's)
     - The record is of full-05's run
   * - antenna, drc, clocks
     - every item passes; each fails only on its pending row, which described full-05 or full-06
     - Closed on full-07: DRC 0 items in the kit's main decks, clock-pin slew 111.7 ps at the typical corner
       (0 of 14,979 pins over 150 ps), antenna 0 nets
   * - all other groups
     - pass: lock, design, size, structure, crossings, equiv, placement, bench, coverage, parasitics, corners, power,
       grid, exceptions, constrained, sdc, LVS, IR, routing, macros, gatesim, mutants, goals
     - IR drop 0.328% on VDD (3.94 mV) and 0.245% on VSS; power 193.6 mW on the ``workload`` run, 100% of 376,306
       pins annotated

A second round of the repair stage (eco-05, the stage of 34a72b4 with its hold margin of 0.1 ns, four threads) read
full-07's repaired layout, resized and buffered on its extracted parasitics, routed the changed nets again to 0 router
violations and 0 antenna nets, and left setup at 0.037 ns and fast-corner hold at 0.056 ns on the flow's own
extraction, with 2 slew violations. Fill, the final stage and the GDS followed. The partial sign-off signoff-08
(``--only parasitics,slack,electrical,corners`` on that database) passes every slack item at every corner in both
modes: setup 0.037 ns and hold 0.056 ns, where the group fails only on its pending row. Electrical still fails on two
SRAM pins over their slew limit at the slow corner (``A_BIST_DIN[1]`` of bank 2's waiter array at 0.635 ns and
``B_BIST_WEN`` of its lock array at 0.618 ns, against 0.595), one at the typical and fast corners, and one SRAM
``B_DOUT`` at 64.49 fF against 64. The project's padding and unused-cell checks pass on it. DRC, LVS and the other
groups were not run on eco-05, and its hand-off views were not written.

Run handoff-03 (``make handoff FLOW_VARIANT=f07`` with the model writing of 8e6d16a) wrote every view of full-07. Its
first check failed on one item of the stand-alone shift SDC, an exception whose reason stood two lines above it::

    miss: smu_shift.sdc line 80: set_false_path has no reason in a comment right above it
    FAIL check_handoff: 1 problems

With the pin list moved above the comment (a140117) the shift view was written again and the check passed. The views
are of full-07, which is not signed off; eco-05's views were not written. The integration notes take their figures.

Third closure round: full-11, the first full run from an empty build
=====================================================================

full-11 is ``make signoff FLOW_VARIANT=rel1 NUM_CORES=14 SIGNOFF_JOBS=8`` on commit 40f6e38, from a worktree whose
``build/`` was an empty folder: synthesis to GDS, the repair stage with its second round, the sign-off run, the
project's own checks and the hand-off views. Two commits went in right before it, each with the run that gave its
reason.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Class
     - Cause
     - Fix (commit)
   * - Electrical, slew at SRAM pins
     - eco-05 left two SRAM BIST pins over their slew limit. 16 SRAM BIST pins of eco-05's layout were driven by
       ``sg13g2_dlygate4sd3_1``, the delay cell that hold repair inserts, whose output is weak.
     - Design repair runs again after hold repair (6b2699f).
   * - Setup and hold after one repair round
     - The repair times the nets that it changes without wire; full-07's first round left -0.051 ns of setup and of
       hold, which a second round (eco-05) closed.
     - The stage runs a second round when ``flow/eco_result.py`` reads a violation in the first round's extraction;
       the script exits 2 on a log that it cannot read, and was seen to do so on a cut log and a missing file
       (6b2699f).
   * - RTL comparison
     - FSM recoding made ``bist.mode`` one-hot: seven flip-flops, of which ``mode[0]`` to ``mode[2]`` carry the names
       of the RTL's three binary bits. The check paired them with the RTL's and found them different; these and the
       registers of the memory-test sequencer are signoff-07's 10 differing registers, and the 4,279 unmatched ones
       lie behind them. ``bus_open`` and ``bist_active`` always hold the same value, and synthesis merged them.
     - ``SYNTH_ARGS = -nofsm`` keeps every state machine in its RTL encoding, and a keep on ``bus_open`` and
       ``bist_active`` keeps both flip-flops (40f6e38). No function changes; ci-12 passed on it.
   * - Hand-off
     - ``make signoff`` did not build the views.
     - It ends with ``make handoff`` (6b2699f).

Run rtl-02 (``signoff run --only rtl`` on full-11's floorplan database, read as the final database, on 40f6e38)
shows the effect on the synthesized netlist: the memory-test sequencer's registers no longer differ, and 3 register
vectors do (``lane_wait`` of banks 1 to 3), with 3,277 unmatched behind them and one point undecided. On full-06 a
synthesized netlist had failed the same way where its final netlist passed (rtl-01), so rtl-02 does not predict the
final netlist's result.

Stages of full-11
-----------------

Every stage ran on fourteen threads on an otherwise quiet machine, except that ci-12 ran at the lowest priority
during synthesis and placement.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 80,104 logic cells (14,973 flops, 240 clock gates), 89,006 buffers that the floorplan removes, 2 ties,
       8 macros; ``bist.mode`` keeps three binary bits
   * - floorplan
     - 1 min
     - starting utilization 0.502 (the floorplan check of ci-12 on the same commit)
   * - placement
     - 26 min
     - 8 chains of 1,871 to 1,872 flops, one lockup latch; -2.141 ns before repair (483 endpoints)
   * - clock tree
     - 20 min
     - after its repair -0.58 ns setup and 0.01 ns hold on estimates (full-09 at the same point: -0.58 and 0.02)
   * - global routing
     - 19 min
     - 0 overflow; after its repair -0.71 ns setup and 0.02 ns hold on global-route estimates (full-07: -0.66)
   * - detailed routing
     - 1 h 08 min
     - 0 violations, 0 antenna nets. Its tail, iterations 10 to about 45, was the same as full-07's: the
       ``bist_bm`` nets from the north pins cross bank 3's lock array between its Metal4 supply stripes, 57 shorts
       to VDD and VSS at iteration 10
   * - repair, round 1 (eco-06)
     - 38 min
     - read -0.211 ns setup (7 endpoints), -0.018 ns hold at the fast corner (9), 6 slew and 2 capacitance
       violations; routed again to 0 router violations and 0 antenna nets; extracted -0.542 ns setup (20 endpoints),
       0.005 ns hold, 24 slew and 1 capacitance violations
   * - repair, round 2 (eco-07)
     - 33 min
     - run by the stage since round 1 left violations; extracted 0.111 ns setup, 0.086 ns hold at the fast
       corner, 4 slew and 0 capacitance violations
   * - fill, final, GDS
     - 24 min
     -

Round 1 made setup worse. The worst path after it runs from ``g_bank[3].bank.waiter_dout_a[11]`` through
``fanout69457``, a ``sg13g2_buf_1`` driving 0.311 pF at a 1.96 ns slew, to ``g_port[1].port.busy[3]``. Design
repair had found 9 fanout violations on the routed database, and each of the 9 nets was over the limit of 8 only
through the antenna diodes that the router's antenna repair had added (13 loads of which 8 diodes, for the net
above); sign-off does not count diodes as fanout. Repair split each with a ``sg13g2_buf_1``, timed without wire,
which routing then gave a long wire. Design repair now leaves such nets out (aaa092d). eco-08 repeated round 1 on
full-11's routed database with that change (variant rel1t): it extracted 0.134 ns setup, 0.005 ns hold at the fast
corner and 8 slew violations, against round 1's -0.542 ns and 24, in a single round.

The slew that is left comes from buffers that design repair adds without a wire estimate (``EST-0027``, wire-load
models with no wire). Three of sign-off's four pins are ``BIST_ADDR[4]`` of bank 3's arrays (0.702 ns against
0.595), driven by ``wire70419``, a ``sg13g2_buf_2`` that round 2 added at (1470.7, 1440.2) um for those three SRAM
pins, a buffer and four diodes; the fourth is bank 3's waiter ``B_DIN[14]`` at 0.614 ns.

Sign-off of full-11
-------------------

The sign-off step of ``make signoff`` (signoff-09) had ended 22 groups, 19 of them passing, when the kernel's
out-of-memory killer stopped its main process: signoff-10 had been started beside it, and a repair run (eco-08) was
routing, on a machine of 47 GB. ``make signoff`` went on to the own checks, which read signoff-09's parasitics, and
to the hand-off views, and ended with an error. Where the two runs overlap, signoff-09's items read as signoff-10's.
``make signoff FLOW_VARIANT=rel1 NUM_CORES=14 SIGNOFF_JOBS=8`` was then run again on the same build, alone: every
flow stage was up to date, and its sign-off step (signoff-11, ``runs/signoff-11.txt``, 33 minutes) gave SIGNOFF FAIL
with 25 groups passing, the same items as signoff-10: slack fails only on its pending row, clocks on the clock-pin
slew, and rtl, electrical and record are open on their rows.

Run signoff-10 is ``signoff run signoff/smu.toml -D variant=rel1 --release -j 4`` on full-11's final database, from a
worktree of 40f6e38. Its lines are in ``runs/signoff-10.txt``. The verdict is SIGNOFF FAIL with 25 groups passing.
The tool refuses ``--record`` together with ``--release`` ("CI and releases compare figures with the record; write it
in a run of your own"), so the record still holds signoff-04's figures.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Group
     - signoff-10 on full-11
     - Cause and state
   * - slack
     - every item passes: setup 0.111 ns at the slow corner, hold 0.086 ns (``func``) and 0.080 ns (``shift``) at the
       fast corner; the group fails only on its pending row
     - Closed; the row is removed
   * - electrical
     - 4 pins over slew at the slow corner: ``BIST_ADDR[4]`` of bank 3's lock array (A and B) and waiter array (B)
       at 0.702 ns against 0.595, and the waiter array's ``B_DIN[14]`` at 0.614 ns; capacitance and fanout pass
     - A buffer that the second repair round added without a wire estimate (above); open
   * - clocks
     - clock-pin slew 266.18 ps at the typical corner on 2 of 14,974 pins, at ``g_bank[3].bank.s4_opcode[3]``;
       port skew and the tree pass
     - The leaf of ``s4_clk_copy3``, a copy of bank 3's s4 clock gate, drives 7 registers spread over 522 um
       (y 903 to 1425 um) from one ``sg13g2_buf_16``. The gate's 120 registers were cut into 6 regions at 312 um,
       widened from 200 um since its enable trees had little room, and a region of fewer than 8 registers joins the
       nearest region however far it is (``smu_merge_small_regions``), so copy 3 took 27 registers that include far
       ones. Open; a bound on the distance of that merge is the proposed fix, not yet made
   * - rtl
     - 3 register vectors differ (``lane_wait`` of banks 1 to 3), 3,142 registers unmatched, 152 macro inputs differ
       (bank 3's waiter array); the memory-test sequencer now matches
     - Not established; the netlist's ``lane_wait[0]`` and ``lane_wait[1]`` of the same banks are listed without a
       partner, and the check wrote no counterexample
   * - record
     - six figures differ from ``runs/signoff.csv`` (signoff-04's)
     - Renewed by a ``--record`` run of a signed-off layout
   * - all other groups
     - pass: lock, design, size, structure, equiv, crossings, bench, coverage, placement, antenna, grid, LVS,
       parasitics, corners, DRC, macros, power, exceptions, constrained, sdc, routing, gatesim, IR, mutants, goals
     - DRC 0 items in the main decks (590 rules); IR drop 0.414% on VDD (4.97 mV) and 0.221% on VSS; power 193.0 mW
       on the ``workload`` run at the typical corner, 100% of 376,687 pins annotated; mutants 28 of 30 and 20 of 20

The project's own checks of full-11 (the end of ``make signoff``, on signoff-09's parasitics): utilization 52.39%,
padding, reserved tracks, electromigration, TopMetal2 spacing, the four-state check, scan shift (8 chains of 1,871 to
1,872 flops) and unused cells (0) pass. clock_tree fails on skew, 0.723 ns at the slow corner (insertion 2.562 ns;
fast corner 1.266 and 0.431 ns), where full-07 had 0.471 ns; its latest register is ``g_bank[2].bank.s3_entry[4]``
and its earliest ``g_port[7].port.g_slot[0].operand_q[16]``. clock_layers fails on 1,145 trunk nets.

Run handoff-04 is the end of full-11's ``make signoff``: every view written from full-11's final database, and the
check passes (``PASS check_handoff: every view is there and complete``; the functional SDC has 53 commands and 26
port delays, the shift SDC 32 and 10, with 0 problems). The integration notes take its figures.

Repair stage after full-11
--------------------------

Two changes to the repair stage were each measured with round 1 alone on full-11's routed database (the database
before eco-06), extracted with the stage's own extraction. Neither has been through a full run or a sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Round 1 on full-11's routed database
     - Setup, slow
     - Hold, fast
     - Slew violations
     - Hold buffers
   * - eco-06, the stage of 40f6e38
     - -0.542 ns
     - 0.005 ns
     - 24
     - 944
   * - eco-08, with nets over the fanout limit only through diodes left out of design repair (aaa092d)
     - 0.134 ns
     - 0.005 ns
     - 8
     - 944
   * - eco-09, also with placement estimates under the extracted parasitics
     - 0.149 ns
     - 0.007 ns
     - 1
     - 17

Without an estimate, a net that the repair adds or changes is timed on wire-load models with no wire
(``EST-0027``), so hold repair took every such net for shorter than it is and inserted 944 buffers, and design repair
sized buffers such as ``wire70419`` for no wire. eco-09 reads every net's placement estimate first and the extracted
parasitics over it, so unchanged nets keep their extracted values (its figures before repair equal eco-06's) and
changed ones are timed with a wire. Both changes are in the repair stage of the landing commit. Its remaining slew
violation was not read, and its hold slack at the fast corner, 0.007 ns, is below the 0.1 ns that the stage asks of
hold repair.

Next
----

- A full ``make signoff`` of the landing commit, alone on the machine (about five hours), to take the repair stage's
  two changes through sign-off.
- Clock-pin slew: bound the distance of the small-region merge of clock-gate copies.
- Clock-tree skew (0.723 ns on full-11, 0.471 ns on full-07): the cause is not established.
- RTL comparison: the ``lane_wait`` vectors of banks 1 to 3.
- Clock layers: the trunk pre-route's ANT-0016 on net ``clk``.
