==============================
HAZELNUT-SMU integration notes
==============================

The synchronization unit ``smu`` is delivered as one hard block for the cluster, on IHP SG13G2 with its own clock tree
and power grid. These notes tell you how to place it, supply it, clock it and connect it. The ports, registers and
modes are specified in the interface specification, and the design in the specification.


Views
=====

``make handoff`` writes every view of the final database into ``build/handoff/VARIANT/`` and checks them, and
``manifest.txt`` there lists each file with its SHA-256 sum. The views are built from the routed layout of run
full-05, which is not signed off, so none of them is delivered yet.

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
     - abstract with the signal pins on Metal2, VDD and VSS on their TopMetal1 straps, obstructions on Metal1 to
       TopMetal1, and the reserved Metal4 and Metal5 tracks left open
     - ``smu.lef``
   * - Liberty
     - timing model of the routed block in the ``func`` mode, one file for each of the slow, fast and typical corners
     - ``smu_slow.lib``, ``smu_fast.lib``, ``smu_typ.lib``
   * - netlist
     - Verilog of the routed block with scan chains, supply ports and antenna diodes, without fill cells
     - ``smu.v``
   * - SPEF
     - parasitics of the routed block at each corner, with the capacitance of the nominal extraction rules times 1.12
       at the slow corner and 0.88 at the fast corner
     - ``smu_slow.spef``, ``smu_fast.spef``, ``smu_typ.spef``
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
     - ``smu_func.sdc``, ``smu_shift.sdc``
   * - pin order
     - the order of the south and north edge pins, also given in the interface specification, section Pin order
     - ``pin_order.txt``

The timing models carry the ``func`` mode only, with scan held off, and their arcs have one value each for setup and
hold. The SDC files source a helper of the sign-off installation for the mean clock arrival, so read them in a session
that has it. The LEF abstract has no antenna data on its pins yet.

The block is not yet signed off. Its figures below are limits until the first routed run measures them.


Placement and supply
====================

All 872 port-channel pins sit on the south edge at 2.1 um pitch, port 0 at the west end. Place the block with its
south edge facing the cluster fabric. Clocks, resets, the ring, scan and the memory-test bus sit on the north edge,
centred. The outline is a rectangle of aspect 1.6:1 with the long side horizontal. On commit dfaf622 the die is
2685.6 x 1701.0 um (run ci-02 in the runs table), larger than the estimate of about 30,000 cells gave: with four
banks the synthesis has 77,035 logic cells and 14,667 flops in 1.26 mm2 of logic area (run place-04). The eight SRAM
macros add 0.615 mm2. The outline is not frozen yet and will follow the logic until the design is signed off.

The block routes on Metal1 to TopMetal1 and draws nothing on TopMetal2. Its grid uses Metal5 and TopMetal1, and the
vertical TopMetal1 straps are its supply pins (VDD and VSS). Connect your TopMetal2 grid to them with TopVia2. Where
your TopMetal2 lines are wider than 5 um and run side by side for over 50 um, keep 5 um between them, over the block
too.

The block keeps its static IR drop within 3% of the supply on each of VDD and VSS, measured from its TopMetal1 pins.
The drop in your grid down to those pins adds to it, so leave room for both in the chip's budget.

Every fifth Metal4 track outside the SRAMs and every fifth Metal5 track over the whole block are empty, power
included, and the LEF abstract leaves them open. You can route feedthrough nets on them. The offset of the first
reserved track is given with the LEF abstract.


Clock
=====

``clk`` (7.14 ns) and ``ring_clk`` (40 ns) are asynchronous. Inside the block, clock insertion is at most 2.7 ns and
skew at most 0.6 ns at every register and macro clock pin, to match the cluster. The built tree's insertion and skew
are to be measured.

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. Balance the
cores' clock so that their registers see ``clk`` at the block's mean insertion delay, and the budgets below hold as
stated.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget outside
     - Note
   * - ``req_*`` inputs, ``rsp_ready``, ``wak_ready``, ``bist_*`` inputs
     - 3.2 ns
     - ready inputs drive queue logic directly
   * - ``req_ready``, ``rsp_*`` outputs, ``bist_*`` outputs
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

The budgets assume an ``sg13g2_buf_4`` driving each input and a 10 fF load on each output.

Without contention a response is on the pins in cycle 7 of its request, and a wakeup in cycle 10 of the release or
signal that granted it, as the bench measures them. The limits are 8 and 10 cycles. The interface specification,
section Latency, gives the conditions.


Resets and ring
===============

Assert ``rst_n`` and ``ring_rst_n`` asynchronously, for at least 120 ns each, with both clocks running. Either may be
asserted alone. A core reset erases all lock state, and the block then clears its lock arrays for 256 cycles before
any ``req_ready`` rises. ``STATUS[0]`` reads 1 when the clear is done. A ring reset alone leaves the registers,
counters and traffic undisturbed.

Connect ``ring_in_*`` to the previous node of the register ring and ``ring_out_*`` to the next. The hardened block
answers to node number 0. Every other packet passes through unchanged and in order. The node holds one packet at a
time, so each packet occupies it for at least 5 ``ring_clk`` cycles, and a packet that only passes through costs the
same. The node holds ``ring_in_ready`` low during either reset, so it takes no flit that it cannot store, and the ring
upstream of the block waits until the reset ends.

A ring reset drops the packet that the node holds. If the node is sending a packet when ``ring_rst_n`` is asserted,
the next node may receive the header without the data flit. Assert ``ring_rst_n`` while no packet passes through the
block, or reset the ring nodes together.


Memory test
===========

Your memory-test controller drives the ``bist_*`` bus on ``clk``. Raise ``bist_en`` and wait for ``bist_active``. The
block first closes its request ports and lets the requests already taken finish. It enters the mode once its queues
and banks have been empty and its lock arrays cleared for 8 cycles in a row, and it keeps every macro enable low for 3
cycles on each side of the ``BIST_EN`` change. Drive commands only while ``bist_active`` is high. A read command on
the pins in cycle 0 gives its data on ``bist_dout`` in cycle 4. Stop driving commands before you lower ``bist_en``.
On exit the block clears all lock state and cancels every wait still in a list, so software must set up its locks and
semaphores again after a memory test.


Scan
====

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Hold ``scan_mode`` high for the whole test
and ``scan_en`` high while shifting, at 25 MHz. ``scan_mode`` bypasses the block's reset synchronizers, so drive
``rst_n`` and ``ring_rst_n`` inactive during the test unless you mean to reset. Chains that cross between the clock
domains pass a lockup latch. The chain lengths are to be measured. In functional use, tie ``scan_en`` and
``scan_mode`` low.
