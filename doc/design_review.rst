============================
HAZELNUT-SMU design review
============================

Before design work the plan was reviewed against the implementation requirements by reviewers who had no part in it,
working concrete cases through it step by step. Findings R1 to R11 come from that review and cases C1 to C5 from a
second review of the plan. Rows M1 and M2 are the two counterexamples that the pipeline model found in the first
free-node rules of the bank, and row M3 is a fault in the bank's wait for room that was found by reading its RTL. Rows
V1 to V4 come from reviews of the RTL changes of the closure pass by reviewers who had no part in them. The design was
fixed where the table says so, and the specification and the interface specification carry the fixes.

Bench runs are selected with ``+test=NAME`` and are described in the testbench plan, ``tb/plan.rst``. All twelve
runs pass on the built design, and so do the model runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
     - Outcome
   * - R1
     - Each port offered only its queue head. Eight saturated ports reached 3.27 operations per cycle with a random
       bank per request, and 3.57 with each bank visited once in every four requests.
     - high
     - Each bank picks among the oldest request for it in each port's four-entry queue, and a port sends one per
       cycle. Responses carry ``rsp_thread``. The target is set on the balanced spread, and the random-spread figure
       is reported.
     - ``workload`` (4.000 operations per cycle, goal at least 3.99), ``random`` (3.516)
     - fixed
   * - R2
     - Back-to-back signals on a semaphore with 32 waiters filled the grant queue after 16. Stalling the pipeline then
       moved a fetch-add's response onto another bank's response for the same port, and one was lost.
     - high
     - The pipeline never stalls. Only the bank input closes, with room for every operation still in flight. Appends
       bypass the grant queue, and back-to-back grants on one lock merge.
     - ``locks`` (96 waiters on one semaphore signalled from every port back to back), ``model/pipeline.m``
     - fixed
   * - R3
     - With every acquire appending and every release granting, the waiter array needs 2.0 accesses per operation,
       its whole capacity, so any collision or free-list access loses rate for good.
     - high
     - Manager reads and the anchor write on port A, appends and spills on port B, merged grants, and a stated mix
       that needs about 0.7 accesses per operation.
     - ``workload``, ``contended`` (2.207 operations per cycle)
     - fixed
   * - R4
     - 128 threads waited on 128 semaphores in one bank, were signalled and waited again. One threaded free list
       refilled a node every two cycles, and the sixth first waiter found the FIFO empty with 238 nodes free. A last
       grant that freed one node leaked its anchor.
     - high
     - Two threaded free lists popped in turn, refill ahead of demand, bank input closed while the supply cannot
       cover the operations in flight, and the last grant frees anchor and tail.
     - ``barrier``, ``nodes``, ``model/pipeline.m`` (free plus used nodes equal 256 in every state)
     - fixed
   * - R5
     - A wait answered as queued left its thread free to wait again. Sixteen threads waiting on nine semaphores each
       needed 288 nodes, and one thread sending 255 waits exhausted a bank.
     - high
     - A busy bit per thread, held until the response or, for a queued response, until the wakeup. A request from a
       busy thread is answered ``BUSY`` at the normal latency.
     - ``directed``, ``rules``, ``model/protocol.m``
     - fixed
   * - R6
     - One core held ``wak_ready`` low. Its wakeup queue filled, a bank's manager stopped, the bank closed, and every
       port stalled within tens of cycles.
     - high
     - A wakeup slot per thread at each port, so a grant never waits for a port.
     - ``rules`` (port 7 holds ``wak_ready`` low while the other ports keep at least 3.9 operations per cycle)
     - fixed
   * - R7
     - A wait was answered queued and a signal followed a cycle later. With ``rsp_ready`` held low, the wakeup
       reached the core before the response and was lost.
     - high
     - A thread's wakeup is offered only after its queued response has been taken.
     - ``rules`` (``rsp_ready`` held low across a grant), ``model/protocol.m``
     - fixed
   * - R8
     - ``ring_rst_n`` was asserted just after the core side saw a register write. The ring-side data cleared while the
       core side captured it, and the port enables became 0.
     - high
     - The crossing's address and data registers have no reset, only its request and acknowledge flags. The ring
       reset's minimum length is stated against the acknowledge.
     - ``resets`` (a ring reset at every ``clk`` period of a register write, ``PORT_ENABLE`` checked)
     - fixed
   * - R9
     - A memory test started during the lock-array clear with MEN high. Nothing cleared the array afterwards, a test
       pattern read as a header with waiters, and a release granted a node that was never allocated.
     - high
     - A memory-test mode that closes the ports, drains the banks, waits for the clear, switches ``BIST_EN`` from a
       second register stage with the memory enables low around the change, and clears all lock state on exit.
     - ``bist`` (entered in mid-traffic and after reset, lock state checked clear)
     - fixed
   * - R10
     - Rows repeat every 3.78 um and reserved Metal5 tracks every 2.1 um, so three rails in five cannot take a via
       stack to TopMetal1 without covering a reserved track.
     - high
     - Scripted rail vias that step on Metal4 to a clear Metal5 position, TopMetal1 strap centres on a grid that
       keeps the step between reserved Metal4 tracks, and a count of unconnected rails.
     - floorplan check in the flow (no unconnected rail, no shape on a reserved track), routed rule count
     - fix in the floorplan script, routed count to be measured
   * - R11
     - A ready input was captured in a flop. The core took a response, the output register had not yet seen it and
       offered the same response again, and the core took it twice.
     - high
     - Ready outputs come from flops. Ready inputs drive the pop and output logic directly, within the 3.2 ns input
       budget.
     - ``rules`` (``rsp_ready`` and ``wak_ready`` toggled every cycle, then random, nothing repeated or dropped)
     - fixed
   * - C1
     - 126 threads waited on 126 semaphores in one bank, using 252 nodes. With four nodes free, the check for three
       first waiters in flight closed the bank for good, and the signals that would free nodes could not enter.
     - high
     - The stay-open rule. The node condition of the input closing does not apply while both free lists are empty
       and nothing spills, because the thread bound then guarantees enough nodes.
     - ``barrier`` (126 waiters in one bank, then signals), ``nodes``
     - fixed
   * - C2
     - A signal emptied a semaphore's list, a wait rebuilt it with a new anchor, and a second signal followed while the
       grant queue was busy. The two grants merged under the old anchor, a stale requester was woken, and the new
       waiter never was.
     - high
     - The merge rule. A grant merges into the newest queued entry only if the anchor is equal, that entry has not
       started, it does not hold the list's last grant, and the queue holds at least two entries.
     - ``locks`` (a list emptied and rebuilt behind a busy grant queue at eight timings), ``nodes`` (a merged entry
       that holds the last grant)
     - fixed
   * - C3
     - Nothing told a plain word from a header. A fetch-add on a semaphore header moved its tail to another lock's
       node, and a signal on a plain counter woke an idle thread.
     - high
     - A type bit per entry in flops, cleared and forwarded with the word. An operation of the other kind on a nonzero
       word answers ``TYPE`` and changes nothing.
     - ``directed``, ``rules`` (type errors on lists with waiters, which still grant correctly)
     - fixed
   * - C4
     - A thread waiting in a list when memory-test mode was entered lost its place when the lists were cleared, so its
       busy bit stayed set and every later request was answered ``BUSY`` until reset.
     - medium
     - ``cancel_waits`` on exit. Waits still in a list are cancelled and their busy bits cleared without a wakeup. A
       thread whose wakeup is pending, arriving or in the output register keeps it.
     - ``bist`` (entered with waiting threads, which are then released without a wakeup)
     - fixed
   * - C5
     - The ring input had no ready. A register access arriving just after a ring reset, during a core reset or while a
       crossing was in progress was lost without notice.
     - high
     - ``ring_in_ready`` and ``ring_out_ready`` added. ``ring_in_ready`` comes from a flop and is low in a ring reset,
       in a core reset and while the node holds a packet.
     - ``resets`` (a ring access in the first cycle after a ring reset), ``ring`` (``ring_out_ready`` random)
     - fixed
   * - M1
     - With the node counter used up and four nodes in the FIFO, a first ``ACQUIRE`` and, a cycle later, a first
       ``WAIT`` were admitted against those four nodes. A spill then moved two of them onto the free lists, and the
       ``WAIT`` found the FIFO empty while three free nodes sat on the lists.
     - high
     - A spill takes only nodes beyond two for each ``ACQUIRE`` or ``WAIT`` in the read, access and execute stages and
       for each unseen operation, plus one, counting the nodes that a lane frees in the same cycle.
     - ``nodes`` (five bursts in which last grants meet first waiters), ``make model-counterexamples``,
       ``model/pipeline.m``
     - fixed
   * - M2
     - A lane finished the last grant of a list and freed its anchor and tail, and with a merged grant the node before
       them too, into a FIFO that the spill margin of M1 kept from draining. The FIFO overflowed.
     - high
     - A lane goes only when its frees fit or a spill in the same cycle makes room. A single last grant starts only
       with two free places. The spill and refill levels, 24 and 20 in the 32-entry FIFO, leave room for three frees.
     - ``nodes`` (three signals in one cycle on a list of three, under lock traffic and under waits that take units),
       ``make model-counterexamples``
     - fixed
   * - M3
     - A lane waiting for room needed a spill, and the spill needed the margin of M1. A stream of ``ACQUIRE`` and
       ``WAIT`` operations that take no node, with one in every three cycles, kept the margin from forming, and the
       last wakeup of a merged entry waited as long as the stream lasted.
     - high
     - The spill counts the frees of the lane that goes in the same cycle, and the lane goes in the cycle in which the
       spill makes room. A wait for room closes the input only while the supply is below the spill margin, and it
       ends within 12 cycles.
     - ``nodes`` (the waiter was woken 11 cycles after the third signal's response, while the stream ran on for
       another 346 cycles)
     - fixed
   * - V1
     - A change of the closure pass moved the port decode of responses and wakeups into the banks and took the
       cancellation out of the busy check (commit 9d33791). Its reviewer found a new carry of the ring counters that no
       run read across a 16-bit wrap, so a counter that lost its carry passed every run.
     - medium
     - The ``ring`` run counts past 70,000 operations and reads each counter's halves against the model during and
       after the traffic.
     - ``ring``; the mutant of the carry register is caught
     - fixed
   * - V2
     - With three or five banks, the wakeup index that the bank rebuilds from its 8-bit entry needs a multiply and
       add behind the wakeup flop, on the path across the die into the ports. With four banks it is wiring only.
     - low
     - None for the built design, which has four banks. A three- or five-bank build must register the rebuilt index
       inside the bank.
     - none; no three- or five-bank build is made
     - open
   * - V3
     - The busy check of a new request no longer sees a cancellation of waits in the same cycle. It would answer
       ``BUSY`` where the old check answered ``OK``, if a port took a request in the cycle that memory-test mode ends.
     - low
     - None needed. The ports are closed from the drain until after the cancellation, at least 18 cycles on either
       side. Every bench run checks that no request is taken while memory-test mode is active, and that a cancelled
       thread's first request after the exit is answered ``OK``.
     - every run (memory-test exit check), ``bist``
     - no fault
   * - V4
     - The execute stage now runs the operation on each of its three candidate words and selects the outcome last
       (commit 6616ef8). The change must leave every output of the bank as it was, and keep the one-cycle forwarding
       loop and the latencies.
     - medium
     - None needed. A Yosys equivalence proof of the bank against the previous version (the SRAM wrappers and clock
       gates as black boxes) proved all 3,015 compared signals equal, and failed on two broken copies (select
       priority swapped, carry order changed). No register was added. The specification's execute stage and
       forwarding table now describe the new order.
     - every bench run; the equivalence proof of the review
     - no fault; the change was withdrawn, since runs full-09 and full-10 read the loop 0.4 to 0.7 ns worse at global
       routing than full-07 and synthesis still mapped the add to a ripple
