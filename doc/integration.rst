==============================
HAZELNUT-SMU integration notes
==============================

The synchronization unit ``smu`` is delivered as one hard block for the cluster, on IHP SG13G2 with its own clock tree
and power grid. These notes tell you how to place it, supply it, clock it, connect it and test it. The ports,
registers and modes are specified in the interface specification, and the design in the specification.

These notes describe the hand-off views of run full-25, a ``make signoff`` of variant ``base``: commit d7fb450 built
it from an empty build to the repaired routed database, and commit 36373a1, which adds the notch patch after that
stage, built the rest in the same build. The layout of these views is signed off. The sign-off step of that build,
signoff-23, gives SIGNOFF PASS with 29 groups passing, every recorded figure within 2% of the record. The release run,
signoff-24, gives SIGNOFF PASS with 30 groups passing, the record compared and met. The project's own checks (own-25)
all pass. Sign-off results gives the figures of the sign-off. Every figure below names the run that measured it on
full-25.

Run full-24 (variant ``rel9``, hand-off views handoff-12) came from the same RTL and constraints, with its repair
stage on the routed database run step by step; full-25's views replace its views. Release 1.1 (commit 62c15b0, run
full-18, variant ``rel4``) is an earlier signed-off layout. Its sign-off run,
signoff-18, gives SIGNOFF PASS, and its hand-off views are those of run handoff-09. It differs from full-25 in two
ways. Its RTL lets every enabled port take one request when ``bist_en`` rises again during the clear after a memory
test, where full-25 keeps every ``req_ready`` low, as Memory test describes. Its die is 2685.6 x 1701.0 um (1.579:1),
against full-25's die of 1.6:1 in Placement and supply.


Views
=====

``make handoff FLOW_VARIANT=VARIANT`` writes every view of a flow variant's final database into
``build/handoff/VARIANT/`` and checks them against each other, and ``manifest.txt`` there lists each file with its
SHA-256 sum. Run handoff-13, the ``make handoff`` step of full-25's ``make signoff``, wrote them from the layout of
full-25, and its check passed (``PASS check_handoff: every view is there and complete``). The manifest names 36373a1 as
their source.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - View
     - Content
     - File
   * - GDS
     - full layout, Metal1 to TopMetal1
     - ``smu.gds``
   * - LEF
     - abstract with the signal pins on Metal2 and their antenna areas, VDD and VSS on their TopMetal1 straps,
       obstructions on Metal1 to TopMetal1, and the reserved Metal4 and Metal5 tracks left open
     - ``smu.lef``
   * - Liberty
     - timing model of the routed block in the ``func`` mode, one for each of the slow, fast and typical corners,
       with VDD and VSS as supply pins
     - ``smu_slow.lib``, ``smu_fast.lib``, ``smu_typ.lib``
   * - netlist
     - Verilog of the routed block with scan chains, supply ports and antenna diodes, without fill cells
     - ``smu.v``
   * - SPEF
     - parasitics of the routed block at each corner, with the capacitance of the nominal extraction rules times 1.12
       at the slow corner and 0.88 at the fast corner
     - ``smu_slow.spef``, ``smu_fast.spef``, ``smu_typ.spef``
   * - SDC
     - constraints of the ``func`` and ``shift`` modes, which read no file and call no helper
     - ``smu_func.sdc``, ``smu_shift.sdc``
   * - pin order
     - one line for each signal pin with its edge, layer and position
     - ``pin_order.txt``

The check (``flow/check_handoff.py``) compares the pins of the LEF, the three timing models, the netlist and the pin
order, their names, directions, edges, layers and positions, the die size, the obstructions around the reserved
tracks, the antenna data of each pin, the scale of each corner's parasitics, and that each SDC file stands alone and
keeps every committed exception with its comment. ``make test-handoff-check`` feeds it eleven broken views, one fault
each, and it must fail on every one.


Pins and their order
====================

The block has 1,044 signal pins and two supply pins. Each signal pin is a 0.20 x 0.72 um rectangle on Metal2 at the
die edge. The pin centres sit on the 0.48 um Metal2 track grid at a mean pitch of 2.1 um, so neighbours are 1.92 or
2.40 um apart.

The 872 port-channel pins sit on the south edge, from x = 435.360 to 2264.640 um, with port 0 at the west end. Place
the block with its south edge facing the cluster fabric. Counting positions from 0 at the west end, bit ``b`` of a
signal of port ``p`` is at position ``109 * p + offset + b``, with the offsets of the interface specification,
section Pin order.

The other 172 pins sit on the north edge, from x = 1261.440 to 1633.440 um. ``clk`` is at x = 1349.760 um above the
block's spine, with three empty pin places on each side. West of it, going west, come ``rst_n``, ``ring_clk``,
``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_ready`` and
``ring_out_data``, each bus with bit 0 nearest ``clk``. East of it, going east, come ``scan_en``, ``scan_mode``,
``scan_in``, ``scan_out``, ``bist_en``, ``bist_active``, ``bist_sel``, ``bist_port``, ``bist_men``, ``bist_wen``,
``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_bm`` and ``bist_dout``, each bus with bit 0 nearest ``clk``.

``pin_order.txt`` gives every signal pin on a line of its own: its name, its edge, its layer and the position of its
centre in um from the west edge. It lists the south edge and then the north edge, each from west to east. It is
written from the same pin table that places the pins in the layout, and the check compares it with the LEF pin by
pin.


Placement and supply
====================

The die is 2700.000 x 1687.500 um, with the long side horizontal. It holds the logic and eight SRAM macros.

The block routes on Metal1 to TopMetal1 and draws nothing on TopMetal2. Its grid uses horizontal Metal5 straps and
vertical TopMetal1 straps, and the TopMetal1 straps are its supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Pin
     - Use
     - Straps
   * - ``VDD``
     - power
     - 46 TopMetal1 straps, 3.6 um wide, centred at x = 32.4 + n x 57.6 um up to 2624.4 um, from y = 18.68 to
       1682.32 um
   * - ``VSS``
     - ground
     - 46 TopMetal1 straps, 3.6 um wide, centred at x = 61.2 + n x 57.6 um up to 2653.2 um, from y = 18.27 to
       1682.73 um, except the 26 that cross an SRAM, which end at y = 1682.32 um

Connect your TopMetal2 grid to the straps with TopVia2. Where your TopMetal2 lines are wider than 5 um and run side by
side for over 50 um, keep 5 um between them, over the block too.

Static IR drop
--------------

The block is held to a static IR drop of 3% of the supply on each rail, measured from its TopMetal1 pins at 1.2 V.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Run
     - VDD
     - VSS
     - Layout
   * - signoff-23
     - 5.29 mV, 0.441%
     - 2.63 mV, 0.2195%
     - full-25, the layout of these views

The drop of signoff-23 comes from the current of the sustained workload, 195.5 mW at the typical corner. The block
thus takes about a seventh of its own 3% allowance. The drop in your grid down to the block's pins adds to these
figures, so the chip's budget for this block is the sum of your grid's share and the block's own drop on VDD.

Reserved tracks
---------------

Every fifth Metal4 track outside the SRAMs and every fifth Metal5 track over the whole block are empty, power
included, and the LEF abstract leaves them open for your feedthrough nets. Each track is clear for 0.31 um on either
side of its centre. The first lines of the LEF repeat these figures. The project's own check finds every reserved
track clear on full-25 (own-25).

.. list-table::
   :header-rows: 1
   :widths: 14 42 44

   * - Layer
     - Track centres
     - Open
   * - Metal4
     - x = 2.400 + n x 2.400 um, 1,124 tracks up to x = 2697.600 um
     - over the whole height, except where the track would cross an SRAM
   * - Metal5
     - y = 2.100 + n x 2.100 um, 803 tracks up to y = 1686.300 um
     - over the whole width


Antenna data
============

The LEF gives each signal pin three figures from the routed database and the cells' LEF antenna areas, all on the
pin's layer, Metal2.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Statement
     - Content
     - Range (handoff-13)
   * - ``ANTENNAGATEAREA``
     - gate area of every cell input on the pin's net, on 537 inputs
     - 0.1092 to 1.4508 um2
   * - ``ANTENNADIFFAREA``
     - diffusion area of the net's driver and antenna diodes, on 596 pins, which are the 507 outputs and the 89
       inputs that carry a diode
     - 0.7068 to 6.0462 um2
   * - ``ANTENNAPARTIALMETALAREA``
     - the pin's own Metal2, from the pin to the first via, pin shape included, on all 1,044 signal pins
     - 0.1879 to 34.0220 um2

A tool that reads these figures counts the pin's partial metal area together with your own Metal2 wire to the pin,
against the gate and diffusion areas behind it. The pins carry no ``ANTENNAMAXAREACAR`` and no partial cut area, so
the block's metal beyond the first via is not given. The block's own nets pass the kit's antenna ratios, with no net
over a rule on full-25 (signoff-23), so assume no further cumulative ratio from inside the block.


Clocks
======

``clk`` (7.14 ns) and ``ring_clk`` (40 ns) are asynchronous. The cluster asks for at most 2.7 ns of insertion and
0.6 ns of skew at every register and macro clock pin of the block. The tree of full-25 meets both targets at both
corners (own-25).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - full-25 with signoff-23's parasitics (own-25)
     - slow, 1.08 V, 125 C
     - fast, 1.32 V, -40 C
     - Target
   * - ``clk``, latest insertion
     - 2.515 ns
     - 1.202 ns
     - 2.7 ns
   * - ``clk``, earliest insertion
     - 2.007 ns
     - 0.913 ns
     -
   * - ``clk``, skew
     - 0.508 ns
     - 0.290 ns
     - 0.6 ns
   * - ``ring_clk``, latest insertion
     - 0.588 ns
     - 0.265 ns
     - 2.7 ns
   * - ``ring_clk``, skew
     - 0.014 ns
     - 0.013 ns
     - 0.6 ns

The project's own clock tree check measures these figures over 14,929 ``clk`` and 61 ``ring_clk`` sinks, and the
``func`` and ``shift`` modes give the same ones. At the slow corner the latest ``clk`` pin is on
``g_bank[3].bank.waiter_dout_a[12]`` and the earliest on ``g_port[7].port.g_store[1].data_q[24]``. The worst
clock-pin slew is 62.28 ps at the typical corner (on ``g_bank[0].bank.waiter_dout_a[13]``), and none of the 14,974
pins is over the limit of 150 ps (signoff-23).

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. Balance the
cores' clock so that their registers see ``clk`` at the block's mean arrival, and the budgets below hold as stated.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mean arrival (handoff-13)
     - slow, 1.08 V, 125 C
     - typical, 1.20 V, 25 C
     - fast, 1.32 V, -40 C
   * - ``clk``
     - 2.000 ns
     - 1.320 ns
     - 0.933 ns
   * - ``ring_clk``
     - 0.478 ns
     - 0.311 ns
     - 0.220 ns

The model runs read the constraints without the input driving cells, so these figures count from the clock pins
themselves, without the ``sg13g2_buf_4`` driver that the SDC files and the sign-off assume.

A port register's own clock arrival stays close to the mean of its clock in the ``func`` mode.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Largest distance from the mean (signoff-23)
     - slow
     - typical
     - fast
     - Limit
   * - ``clk``, 3,217 port registers
     - 0.181 ns
     - 0.119 ns
     - 0.089 ns
     - 0.5 ns
   * - ``ring_clk``, 53 port registers
     - 0.008 ns
     - 0.007 ns
     - 0.006 ns
     - 1.2 ns


Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget outside
     - Note
   * - ``req_*`` inputs, ``rsp_ready``, ``wak_ready``, ``bist_*`` inputs, ``scan_*`` inputs
     - 3.2 ns
     - ready inputs drive queue logic directly
   * - ``req_ready``, ``rsp_*`` outputs, ``bist_*`` outputs, ``scan_out``
     - 3.6 ns
     - from flops
   * - ``wak_*`` outputs
     - 3.9 ns
     - from flops, they cross the cluster to the cores' sleep logic
   * - ``ring_*``
     - 18 ns against ``ring_clk``
     -
   * - every port in the ``shift`` mode
     - 18 ns against a 40 ns clock
     -

Minimum delays outside are 0. The budgets assume an ``sg13g2_buf_4`` driving each input and a 10 fF load on each
output. ``rst_n`` and ``ring_rst_n`` carry no clocked budget, since each is released through a synchronizer, and they
are bounded to 7.14 ns from their pins.

The sign-off times the budgets against the arrival of each clock at the clock pin nearest the mean arrival of its
registers, at every corner. The hand-off SDC files write that arrival as a number, measured at the slow corner on the
extracted layout of full-25 with the ``sg13g2_buf_4`` driver on each clock pin (handoff-13).

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - Clock
     - Reference pin
     - Late
     - Early
   * - ``clk``
     - ``g_bank[3].bank.type_bits[178]$_DFFE_PN0P_/CLK``
     - 2.181 ns
     - 1.973 ns
   * - ``ring_clk``
     - ``ring_reset_sync.release_sync.meta$_DFF_PN0_/CLK``
     - 0.579 ns
     - 0.524 ns

Each input delay is its budget plus the arrival and each output delay its budget less the arrival, the late one in a
``-max`` delay and the early one in a ``-min`` delay. The request inputs of ``smu_func.sdc``, for example, have
3.2 + 2.181 = 5.381 ns and 0 + 1.973 = 1.973 ns. The comments of each file give these figures where they are used,
and every exception keeps its comment. With these numbers every port's slack at the slow corner is the one that the
committed constraints give in both modes, with no difference at the comparison's resolution of 1 ps (handoff-13).
The build fails if a port's slack comes out better by more than 1 ps.

The slow corner is taken because the budgets are setup budgets against the core period, which binds there. At the
other corners the tree is faster, as the table of mean arrivals shows, so with these files the clock at the ports
would arrive up to 1.12 ns later than the block's own tree does. That is the difference between signoff-23's mean
``clk`` arrivals of 2.077 ns at the slow corner and 0.960 ns at the fast corner, both with the driver. Time the
typical and fast corners with the block's Liberty models, whose arcs count from the ``clk`` pin, or with the numbers
replaced by that corner's arrival.

Without contention a response is on the pins in cycle 7 of its request, and a wakeup in cycle 10 of the release or
signal that granted it, as the bench of signoff-23 measures them. The limits are 8 and 10 cycles. The interface
specification, section Latency, gives the conditions.


Modes and timing models
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Pins
     - Timing
   * - ``func``
     - ``scan_en`` and ``scan_mode`` low
     - Liberty model at each corner, ``smu_func.sdc``
   * - ``shift``
     - ``scan_en`` and ``scan_mode`` high, both clocks at 40 ns
     - ``smu_shift.sdc``, no Liberty model
   * - memory test
     - ``func`` pins, ``bist_en`` high
     - the ``func`` model and constraints, since the test bus runs on ``clk`` with the ``func`` budgets

The timing models cover the ``func`` mode only, with scan held off, and their arcs have one value each for setup and
hold. The shift mode has no model of its own. It runs at 25 MHz, and every port has 18 ns outside against its 40 ns
clock, so the chip's scan wiring needs only to meet those budgets. Time it against ``smu_shift.sdc``, whose numbers
count from the same register as the ``func`` ones. Inside the block, the ``shift`` mode's worst setup slack is
5.116 ns at the slow corner, its worst recovery slack on a reset pin 2.664 ns there, and its worst hold slack 0.078 ns
at the fast corner (signoff-23).

The worst slacks of the models' own runs (handoff-13, committed constraints without the input driving cells) are
these. No corner has a setup or hold violation.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Setup
     - Hold
     - Model
   * - slow, 1.08 V, 125 C
     - 0.028 ns
     - 0.175 ns
     - ``smu_slow.lib``
   * - typical, 1.20 V, 25 C
     - 1.742 ns
     - 0.106 ns
     - ``smu_typ.lib``
   * - fast, 1.32 V, -40 C
     - 2.442 ns
     - 0.047 ns
     - ``smu_fast.lib``


Resets
======

Assert each reset asynchronously with both clocks running. Either may be asserted alone. Each is released through a
two-flop synchronizer in its own clock domain.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - What it clears
   * - ``rst_n``
     - 120 ns
     - Every ``clk`` register. ``req_ready``, ``rsp_valid``, ``wak_valid`` and ``bist_active`` go low, and all lock
       state, queued requests, responses and wakeups are lost. The ring node stays up and holds ``ring_in_ready`` low
       until the core is out of reset. After the release the banks clear their lock arrays, type bits and free lists
       in 256 cycles, ``STATUS[0]`` then reads 1, and with ``bist_en`` low the first ``req_ready`` rises 260 cycles
       after the first ``clk`` edge that follows the release.
   * - ``ring_rst_n``
     - 120 ns
     - Only the ring node. ``ring_in_ready`` and ``ring_out_valid`` go low and a packet that the node holds is lost.
       Registers, counters, port enables and traffic are undisturbed.

The minimum of ``rst_n`` is three ``ring_clk`` periods, so that the ring node's synchronizer sees it whatever the
phase. The minimum of ``ring_rst_n`` lets the crossing between the clocks settle before the node leaves reset.


Ring
====

Connect ``ring_in_*`` to the previous node of the register ring and ``ring_out_*`` to the next. The hardened block
answers to node number 0. Every other packet passes through unchanged and in order. The node holds one packet at a
time, so each packet occupies it for at least 4 ``ring_clk`` cycles, and a packet that only passes through costs the
same. The node holds ``ring_in_ready`` low during either reset, so it takes no flit that it cannot store, and the ring
upstream of the block waits until the reset ends.

A ring reset drops the packet that the node holds. If the node is sending a packet when ``ring_rst_n`` is asserted,
the next node may receive the header without the data flit. Assert ``ring_rst_n`` while no packet passes through the
block, or reset the ring nodes together.


Memory test
===========

Your memory-test controller drives the ``bist_*`` bus on ``clk``.

Entry
  Raise ``bist_en`` and hold it high until ``bist_active`` has risen, and then for the whole test. Every
  ``req_ready`` falls, and the requests already taken finish and are answered. Once the request queues are empty,
  every bank is idle and the lock-array clear is done, for 8 cycles in a row after ``bist_en`` is sampled high, the
  macros enter their test mode with every macro enable held low for 3 cycles on each side of the change, and
  ``bist_active`` rises. ``STATUS[1]`` reads 1 while the mode is active.

Test
  Drive commands only while ``bist_active`` is high. ``bist_sel`` selects the macro (2 x bank for a lock array,
  2 x bank + 1 for a waiter array) and ``bist_port`` its port. A read command on the pins in cycle 0 gives its data
  on ``bist_dout`` in cycle 4.

Exit
  Stop driving commands, then lower ``bist_en``. A low of one cycle ends the test, and ``bist_en`` may rise again at
  once for the next one. ``bist_active`` falls, the macros leave their test mode with 3 cycles of low enables on each
  side, and the block clears its lock arrays and cancels every wait still in a list. ``req_ready`` rises once the
  clear is done, unless ``bist_en`` is high again by then. Software must set up its locks and semaphores again after a
  memory test.


Scan
====

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, 1,871 to 1,872 flops long (own-25, measured
on the final netlist of full-25). Hold ``scan_mode`` high for the whole test and ``scan_en`` high while shifting, at
25 MHz. ``scan_mode`` bypasses the block's reset synchronizers, so drive ``rst_n`` and ``ring_rst_n`` inactive during
the test unless you mean to reset, and change them only while both clocks are stopped. The 60 ``ring_clk`` flops lead
chain 3 and pass one lockup latch into that chain's ``clk`` flops, so ``scan_in[3]`` is timed against ``ring_clk`` in
the ``shift`` mode. In functional use, tie ``scan_en`` and ``scan_mode`` low.

While shifting, drive ``clk`` and ``ring_clk`` from one tester source with the same edges. The ``shift`` constraints
time the two clocks together, so the step through the lockup latch is checked for setup and hold at every corner. No
mode times a capture cycle in which both clocks pulse, so pulse ``clk`` and ``ring_clk`` in separate capture
cycles.


Sign-off results
================

Every group of the sign-off that applies passes on full-25, the layout of these views (signoff-23). Hold, the slew and
fanout limits and the clock-pin slew pass at every corner in both modes, and the comparisons with the synthesized
netlist and with the RTL pass. The table gives the figures of the other main items.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Item
     - Figure
     - Run
   * - setup
     - 0.0280 ns at the slow corner in the ``func`` mode, from ``g_bank[0].bank.s4_match_older`` to
       ``g_bank[0].bank.s5_word[29]``. No endpoint misses.
     - signoff-23
   * - capacitance
     - no pin over its limit at any corner in either mode. The worst is
       ``g_bank[0].bank.lock_array.macro/A_DOUT[4]`` at 60.87 fF against 64 fF at the slow corner.
     - signoff-23
   * - routing and LVS
     - no short, no open among the 109,490 signal nets and no routing violation
     - signoff-23
   * - record of figures
     - every recorded figure within 2% of the record, which record-24 wrote from the layout of full-24
     - signoff-23
   * - clock layers
     - 0 of 1,494 clock trunk nets with Metal1 to Metal3 wire beyond 1.5 um of a pin, so every trunk, the port nets
       of ``clk`` and ``ring_clk`` included, runs on Metal4 and Metal5
     - own-25, the project's own checks
   * - release verdict
     - ``signoff run --release`` gives SIGNOFF PASS with 30 groups passing, the record compared and met
     - signoff-24
   * - DRC, the kit's extra decks
     - not run on full-25, since the configuration and the release bar leave them out above 10,000 cells. The main
       decks (590 rules) give 0 items on full-25.
     - signoff-23
