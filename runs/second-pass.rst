================
Second full pass
================

These runs rebuilt the layout from the placement of full-04 (the same ``3_place.odb``, RTL of dfaf622) with the
changes that the first full pass called for. Slack figures are at the slow corner (slow_1p08V_125C, 5% derates,
0.2 ns setup uncertainty) unless a line names another corner.

Clock tree
==========

The tree builder puts every clock pin that is not a flop's on a macro tree of its own: on ``clk`` that is the 240
clock gates and the 32 clock pins of the eight SRAMs, clustered four at a time over up to 1.4 mm. It then balances
the register tree against that macro tree with delay buffers at the register tree's root. In full-04 the SRAMs were
clocked about 0.6 ns after the flops beside them, which gave the hold misses into their address pins and most of the
insertion and skew miss.

Trial trees on the full-04 placement, each built in a session of its own without timing repair, measured by the
project's clock check (``signoff/checks/clock_tree.py``) on placement estimates with the platform's clock wire, which
reads slower than Metal4:

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Trial
     - Change
     - Latest (ns)
     - Earliest (ns)
     - Skew (ns)
   * - e1
     - SRAM clock pins taken off before the tree, hung afterwards on a buffer each, fed from the nearest ungated
       leaf input of the register tree
     - 3.084
     - 2.559
     - 0.525
   * - e2
     - as e1, the macro tree clustered eight at a time within 150 um
     - 2.776
     - 2.274
     - 0.502
   * - e3
     - as e1, clusters within 80 um
     - 2.777
     - 2.259
     - 0.518
   * - e4
     - as e2, register clusters within 80 um
     - 2.775
     - 2.248
     - 0.526

The flow takes e2 (``flow/clock_fixes.tcl``, ``CTS_ARGS``). Its SRAM clock pins arrive at 2.41 to 2.60 ns, among the
flops. The latest flop path of e2 still carries four delay buffers (0.47 ns) at the register tree's root, put in to
match the gated branches, whose longest run is clock gate plus three levels below it. The same step splits any clock
net over the fanout limit: the ring clock's root buffer drove 16 buffers and now drives two, eight each.

After the tree, run full-05's timing repair ended at -0.40 ns of setup (TNS about -122 ns) and +0.03 ns of hold, in
9.5 minutes.

Global routing
==============

Global routing of full-05 had no overflow (Metal2 61%, Metal3 62%, Metal4 29%, Metal5 31%). With design repair alone
after it (the first global route of full-05, ``repair_design`` at the Liberty limits), setup read -1.28 ns (TNS
-294 ns) and hold -0.31 ns on global-route parasitics. The worst setup path had a ``nor2_1`` driving 0.19 pF at a
slew of 2.46 ns, just inside its 2.51 ns limit, for 1.82 ns of delay; the worst hold misses were SRAM inputs, up to
-0.31 ns at ``B_BIST_DIN``.

The hook after global routing (``flow/post_grt.tcl``) now repairs design with 30% slew and 20% capacitance margin
(251 buffers in 261 nets), setup without buffer moves (349 cells sized up, 88 pin swaps) and hold (171 buffers), each
followed by legalizing and an incremental global route, and then antennas (185 diodes in three rounds, legalized
before the placement check). The global route that full-05 then routed in detail read setup -1.18 ns with 81
failing endpoints (TNS -23 ns) and hold -0.07 ns. The remaining worst setup paths end at ``ring.counter[95]``, the
ring's 32-bit event counters with their three-level count of bank events in the same cycle.

Detailed routing and the final database
=======================================

Run full-05 routed in 116 minutes on eight threads, on a machine shared with a sign-off run. The router's violations
fell from 33,852 after the first pass to 117 by the 9th iteration and stayed there for five iterations: shorts and
spacing between the ``bist_bm`` input nets and the supply on Metal4 and TopMetal1, where those nets cross bank 3's
lock array from their pins on the north edge to the hold delay cells below the macro. They cleared by the 38th
iteration. Antenna repair then added 115 and 8 diodes in two rounds, each with a reroute, and ``check_antennas``
still found 2 nets over the ratio. The signal wiring is 7.57 m with 844,090 vias. Fill, the final database and the
GDS followed. The layout picture comes from that final database.

Sign-off
========

Run signoff-02 signed off full-04 at commit 0558aff in a worktree of its own, so that full-05 could be built
meanwhile. It confirmed signoff-01's figures and found the shift-mode setup miss from ``scan_in[3]`` gone with the
constraints of dfe21d5. Its process was stopped by the kernel for lack of memory after four hours, while its DRC
decks were finishing, and it wrote no summary and no record. Its DRC folder was read afterwards: the kit's decks had
marked 46 items, all of rule ``TM1.a`` (TopMetal1 width at least 1.64 um), and nothing else. Each is the lower end of
a ``TopVia1`` via of the grid's rail stacks, 1.50 um wide and 0.96 um below the end of its TopMetal1 strap, along the
bottom rail of the core. full-05 has the same grid.

Run signoff-03 (``signoff run signoff/smu.toml --record`` on full-05, eight jobs, started at commit c1c93b8) had, at
the landing, these results in the tool's own lines::

    PASS  size, structure, placement, bench, crossings, equiv, coverage, grid, parasitics, corners, macros,
          gatesim, power, exceptions, constrained, sdc, ir, routing, mutants, lvs
    FAIL  antenna      0 of 1 items passed
        fail nets: 2 nets break an antenna rule: net54314 on Metal3 at _246875_/A (ratio 273.12, at most 200.00),
             g_bank[0].bank.lock_array.read_address[4] on Metal3 at place58476/A (ratio 216.45, at most 200.00)
    OPEN  electrical   10 of 19 items passed
        fail slew/func/slow_1p08V_125C: 16 pins over; worst g_bank[1].bank.waiter_array.macro/A_BIST_WEN 0.8025 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 45 pins over; worst g_bank[3].bank.s3_operand[3]$_DFF_P_/Q 405.5 fF (at most 300)
        fail capacitance/func/fast_1p32V_m40C: 4 pins over; worst g_bank[3].bank.s3_operand[3]$_DFF_P_/Q 320.5 fF (at most 300)
        fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[6] and 7 more
    OPEN  slack        32 of 39 items passed
        fail setup/func/slow_1p08V_125C: -1.3331 ns (at least 0), g_bank[3].bank.waiter_dout_a[9]$_DFFE_PP_/Q to g_port[3].port.g_slot[3].status_q[1]$_DFF_P_/D; 134 of 31462 endpoints miss, by 43.29 ns in all
        fail hold/func/slow_1p08V_125C: -0.025925 ns (at least 0), g_bank[1].bank.lane_hold[0][13]$_DFF_P_/Q to g_bank[1].bank.waiter_array.macro/A_DIN[13]; 1 of 31456 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.10939 ns (at least 0), g_bank[3].bank.h6_word[15]$_DFF_P_/Q to g_bank[3].bank.s4_older_word[13]$_DFF_P_/SCD; 44 of 31456 endpoints miss
    OPEN  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 317.93 ps (at most 150), g_bank[3].bank.s5_word[8]$_DFF_P_/CLK; 42 of 14932 pins over

The shift mode repeats the func mode's electrical, hold and clock-slew figures. rtl repeated signoff-01's two
``tool:`` items (7,658 of 14,782 registers and 206 macro inputs). The drc, goals and faults checks were still running at the
landing, so this run has no summary line and no record in ``runs/signoff.csv``. Of the DRC decks, the back-end deck
had finished with the same 46 ``TM1.a`` items as on full-04, the front-end, well and three of the six extra decks
with none, and three extra decks were still running after an hour of CPU each (on full-04 the slowest took 3.4
hours).

Against full-04 (signoff-01): setup -1.33 ns on 134 endpoints against -1.96 ns on 1,538; hold -0.11 ns on 44
endpoints at the fast corner against -0.45 ns on 540; 16 slew misses at the slow corner against 286; 45 capacitance
misses against 75; no fanout miss against one. The ``port_buffers`` item failed in signoff-01 too, where the summary
left it out: scan stitching ties each ``scan_in`` straight to the first flop of its chain, and ``buffer_ports``
skips inputs under case analysis, such as ``scan_mode``. The two antenna nets are new.

Run signoff-04 (``signoff run signoff/smu.toml --record``, eight jobs, at commit 2891f9e on the same final database
of full-05) ran beside the flow runs of full-06 and finished its checks in about 3 hours 20 minutes, the two slowest
DRC decks taking about 3 hours each. Its verdict is ``SIGNOFF OPEN smu (not signed off): 23 passed; open: rtl,
antenna, drc, slack, clocks, electrical``, so every failing item is on ``signoff/pending``. It repeats signoff-03's figures for antenna,
electrical, slack, clocks and rtl, and the DRC decks mark the 46 ``TM1.a`` items and nothing else. The tool's own
lines are in ``runs/signoff-04.txt`` and its 19 figures in ``runs/signoff.csv``, among them 1.98 mm2 of cell area,
198 mW of power and 7.57 m of wire.

The project's own checks on full-05
===================================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - utilization
     - passes, 54.03% of the core on the placed database (45% to 55%)
   * - clock_tree
     - passes: ``clk`` insertion 2.609 ns at an SRAM clock pin and 2.064 ns at the earliest flop, 0.545 ns of skew at
       the slow corner; 1.262 ns and 0.364 ns at the fast corner; ``ring_clk`` 0.50 ns and 0.013 ns. Signoff-03's
       parasitics, both modes
   * - clock_slew
     - passes: no mode's constraints set a clock-path slew limit
   * - clock_layers
     - fails: 845 of 1,015 clock trunk nets have wire on Metal1 to Metal3 beyond 1.5 um of a pin (4,956 shapes,
       12.0 mm), mostly short jogs of the detailed router's pin access
   * - padding
     - fails: 5 sides of the 23,404 padded cells have less than one free site (12 in full-04)
   * - reserved_tracks
     - passes: every reserved Metal4 and Metal5 track is clear
   * - electromigration
     - passes: worst Metal1 segment at 74.6% of its DC limit (VDD), vias at most 17.0%, Metal4 and Metal5 under 2%
   * - topmetal2_spacing
     - passes: no TopMetal2 shape
   * - x_check
     - passes: no control output unknown after reset on the RTL (elaborated by Yosys), the synthesized and the final
       netlists
   * - scan_shift
     - passes: ``scan_chains 8, lengths 1866 to 1867, scan_shift_errors 0`` on the final netlist

Repair on the routed database
=============================

A repair stage on the routed database ahead of fill was tried on full-04's routed database (trial eco-01): extract
with OpenRCX and read the SPEF back, ``repair_design``, setup repair without buffer moves, hold repair, legalizing,
destroying the wires of every net whose pins changed or moved, an incremental global route and detailed routing. On
the extracted parasitics the repair took setup from -1.38 ns to -0.41 ns (71 endpoints) with 143 cells sized up,
and fixed 774 hold endpoints with 779 buffers; 4,960 nets were to be routed again. Detailed routing then stopped with
``DRT-1010 Unsupported non-orthogonal wire`` on 18 to 34 of them, nets to ports on the south edge and to SRAM pins,
both when run in the same session and when run in a fresh session on the saved database. The stage is not part of
the flow yet. The flow's own extraction also reads setup 0.58 ns better than sign-off's on full-04's worst path.

What the next pass changes
==========================

Each item below traces one of the open rows of ``signoff/pending`` to its cause, as read on full-05:

- ``port_buffers``: global placement buffers the ports before the scan chains are stitched, when ``scan_in`` and
  ``scan_out`` still have no logic, and skips ``scan_mode`` under case analysis. On full-05 the ports that meet logic
  directly are ``scan_in[0]`` to ``scan_in[3]``, ``scan_in[6]``, ``scan_in[7]``, ``scan_out[1]``, ``scan_out[2]`` and
  ``scan_out[4]`` to ``scan_out[6]`` (each also a functional output of its chain's last flop), and ``scan_mode``. The
  stitching script is to put a buffer at each of these ports.
- ``TM1.a``: the rail stacks' ``TopVia1`` at the core's bottom rail landed 0.96 um below the end of its TopMetal1
  strap. Since commit 677044a the grid script lands each stack at the nearest clear Metal5 position whose pad stays
  inside the strap. On a new floorplan of the same netlist (trial tm1) no ``TopVia1`` pad of VDD or VSS lies outside
  a strap, against 46 on full-05's floorplan, with the same 15,208 stacks, and the floorplan check passes. It has not
  been placed, routed or signed off.
- Setup: the worst paths run from the SRAM read registers (``waiter_dout_a``) to the ports' status registers, and
  inside the ring's event counters. The flow's extraction reads about 0.6 ns better than sign-off's, so the repairs
  after the tree and after global routing need that margin.
- The repair on the routed database needs detailed routing to accept nets whose pins lie off the routing grid (ports
  on the die edge and SRAM pins), the cause of ``DRT-1010`` in eco-01.
