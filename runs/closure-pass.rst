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
