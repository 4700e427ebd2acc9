==========================
HAZELNUT-SMU specification
==========================

The synchronization unit (SMU) gives the eight DSP cores of the baseband cluster hardware ticket locks, counting
semaphores and atomic operations on common words. Each core owns one port with a request, a response and a wakeup
channel. A request names a lock index and an operation. It waits in its port's queue, crosses an 8x4 crossbar to one
of four banks, executes there against a lock array and a waiter array, and is answered through a 4x8 crossbar. A core
that has to wait for a lock or a semaphore is told so at once and is later woken on its wakeup channel. A register
ring gives software the port enables and four event counters.

The block is one flat level, ``smu``, on IHP SG13G2 at 140 MHz (7.14 ns) with OpenROAD-flow-scripts. This document
describes how the unit works and how it is laid out. What you see at the ports and registers, with every table needed
to verify the unit, is in the interface specification.


Function
========

Locks and entries
-----------------

A lock index ``i`` (10 bits) selects bank ``i mod NUM_BANKS`` and entry ``i div NUM_BANKS`` in that bank. With the
planned four banks these are the two low bits and the eight high bits of the index. Each bank holds 256 entries, so
three banks leave indices 768 to 1023 without an entry, and such requests are answered with an error.

An entry is a 32-bit word in the bank's lock array plus a type bit kept in flops beside the SRAM. The type bit says
whether the word is a plain atomic word or a header of a ticket lock or semaphore. A word whose value is 0 is free and
takes any operation. A nonzero word takes only the operations of its own kind, and ``READ`` works on every word. This
keeps one core's wrong opcode from rewriting another lock's list pointers (case C3 of the design review).

Operations
----------

The unit executes nine operations. The interface specification, section Operations, gives their codes, operand
packing, results and status codes.

=============  ====================================  ==========================================================
Kind           Operations                            Effect in short
=============  ====================================  ==========================================================
any word       ``READ``                              returns the word
plain word     ``SWAP``, ``TAS``, ``CAS``, ``FADD``  read-modify-write of the 32-bit word, returning the old value
ticket lock    ``ACQUIRE``, ``RELEASE``              take a free lock or join its waiter list, and on release
                                                     hand the lock to the oldest waiter
semaphore      ``WAIT``, ``SIGNAL``                  take a unit of the count or join the waiter list, and on
                                                     signal wake the oldest waiter or raise the count
=============  ====================================  ==========================================================

A lock or semaphore header holds the count, the number of waiters, and the head and tail of the waiter list. A waiter
that is handed the lock or a unit of the semaphore receives one wakeup carrying the lock index and its thread.

Threads and order
-----------------

Each port carries 16 threads, and a thread has at most one request outstanding. The port keeps a busy bit per thread
and answers a request from a busy thread with ``BUSY`` after it has passed through its bank unchanged. A queued
acquire or wait stays outstanding until its wakeup has been taken. This bounds the unit to 128 waiting threads, which
sizes the waiter array below.

Requests of one port to one bank execute in arrival order. Requests from different ports meet in the bank's
round-robin order, and grants of one lock follow the order in which its waiters joined the list.


Structure
=========

==================  =====================  =====  ======================================================
Unit                Module                 Count  Content
==================  =====================  =====  ======================================================
port                ``smu_port``           8      four-entry request queue with look-ahead, eight-entry
                                                  response queue with credits, busy bit and wakeup slot
                                                  per thread
request crossbar    ``smu_request_xbar``   1      per bank a round-robin choice over the ports' oldest
                                                  request for that bank, and a transport register
bank                ``smu_bank``           4      ALU pipeline, waiter-list manager, free-node engine,
                                                  lock array and waiter array
response crossbar   ``smu_response_xbar``  1      responses and grants from the banks to the ports,
                                                  without arbitration
ring interface      ``smu_ring``           1      ring node on ``ring_clk``, registers and counters on
                                                  ``clk``, handshake crossing
memory test         ``smu_bist``           1      memory-test mode, registered test bus, read-data
                                                  multiplexer
==================  =====================  =====  ======================================================

The wrappers ``smu_lock_array``, ``smu_waiter_array``, ``smu_clock_gate``, ``smu_sync`` and ``smu_reset_sync`` give
the SRAM macros, the clock gate cell and the synchronizers one interface each.

Each bank has one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` lock array (702.83 x 136.97 um) and one
``RM_IHPSG13_2P_256x16_c2_bm_bist`` waiter array (419.95 x 136.97 um). Both macros have two ports with a bit mask.
Port A only reads, except for the manager's anchor write, and port B only writes. ``A_DLY`` and ``B_DLY`` are tied
to 1 as the datasheet requires.


Bank pipeline
=============

Cycles count from the cycle in which the request is taken at the pins. The bank accepts one operation per cycle,
including back-to-back operations on one entry, and every operation answers at the same fixed latency.

=====  =========  ==========================================================================================
Cycle  Stage      Work
=====  =========  ==========================================================================================
0      port       The request is written into the port's queue. The index is split into bank and entry, and
                  the busy and range checks are made.
1      crossbar   Each bank whose input is open picks one port round-robin among the ports' oldest requests
                  for it. The port accepts one pick, and the payload is written into the bank's transport
                  register in the crossbar.
2      transport  The payload travels from the transport register up the spine and is written into the bank
                  input register.
3      read       The lock array is addressed on port A from the input register. The type bit is read from
                  its flops.
4      access     The SRAM read data is captured in a flop beside the DOUT pins. The entry is compared with
                  the three older operations, the compares are registered, and the word of the operation two
                  or three cycles older is selected and registered.
5      execute    The forwarding multiplexer selects the current word, the ALU and the header update run,
                  nodes are allocated, the list command and the response are formed, and the result is
                  registered with a one-hot select of the requesting port.
6      write      The lock array is written on port B. The response crosses the response crossbar into the
                  port's response queue. An append is written on waiter-array port B, and a grant starts the
                  manager or enters the grant queue.
7      port       The response is on the pins.
=====  =========  ==========================================================================================

The transport register gives the request wires up the spine a cycle of their own. Inside the bank the stages keep
their spacing from the input register, and a response leaves the bank four cycles after its operation was on the
bank's input. The response crossbar has no transport register.

Each bank registers a one-hot select of the requesting port with its response, and the response crossbar selects by
it without a compare. The busy check of a new request reads only the port's own registers and handshakes, and never a
response or wakeup that arrives from a bank in the same cycle, because that path would cross the die from the
farthest bank and then pass the check within one cycle.

An SRAM read takes two cycles because the macro's clock-to-output delay is 5.3 to 5.6 ns at the slow corner. The data
therefore goes straight into a flop placed beside the macro's pins, and the ALU works on it a cycle later.

The bank never stalls inside its pipeline. An operation that has reached the bank's input answers four cycles later
whatever the manager or the free-node engine is doing. Back-pressure is applied only at the bank's input (see Bank
input closing), so a port's responses keep their spacing and the response crossbar never needs to arbitrate. This is
the fix of finding R2.

Forwarding
----------

An operation reads the lock array in cycle 3, but the three operations ahead of it have not yet written their results.
The operation one cycle older is executing in the same cycle as the read, the one two cycles older writes a cycle
after the read, and the one three cycles older writes in the same cycle as the read. Two accesses to one address on
both ports in one cycle give undefined read data, so that case is forwarded too.

===================  =============================================  ================================================
Older operation      Where its result is                            How it reaches this operation's cycle 5
===================  =============================================  ================================================
one cycle older      result register, in this operation's cycle 5   loops straight back into the ALU input
two cycles older     result register, in this operation's cycle 4   selected in cycle 4 and registered
three cycles older   holding register, in this operation's cycle 4  selected in cycle 4 and registered
four or more older   written before the read                        SRAM read data
===================  =============================================  ================================================

The youngest matching older operation wins. The type bit travels with the word through the same registers and is
forwarded the same way. An operation that changes nothing passes on the word it read, so errors need no exception in
the forwarding. Because the compares and the older words are settled in cycle 4, cycle 5 holds only a two-way
multiplexer, the 32-bit adder and the result select. The adder works in byte blocks that form both carries and select
by the incoming carry. The estimate for this loop is about 3.8 ns of the 7.14 ns period, and its placed slack is to
be measured.


Waiter lists
============

Each lock or semaphore with waiters has a singly linked list in its bank's waiter array. A node is 16 bits wide.

======  ================================================================
Bits    Content
======  ================================================================
15      0
14:8    requester ``{port[2:0], thread[3:0]}`` of the next waiter
7:0     pointer to the next waiter's node
======  ================================================================

The list uses an anchor node. A list with ``n`` waiters holds ``n + 1`` nodes, the anchor and one node per waiter.
The anchor holds the oldest waiter ``R1`` and the pointer ``P1``. Node ``Pk`` holds ``R(k+1)`` and ``P(k+1)``. The
last node ``Pn`` is the tail, and its content is not yet written. The header's head field points at the anchor for
the whole life of the list, and its tail field points at ``Pn``.

The first waiter allocates two nodes ``A`` and ``T``, writes ``node[A] := {R1, T}``, and sets head to ``A``, tail to
``T`` and waiters to 1. Each later waiter allocates one node ``T'``, writes ``node[tail] := {R, T'}`` and sets tail to
``T'``. An append is a single write on waiter-array port B in cycle 6 and is never queued.

A grant reads the anchor, wakes the requester found there, reads the next node and copies its content into the
anchor. The header changes only in its counts, so the ALU pipeline never waits for the pointer chase.

Because at most 128 threads wait at once and a list with ``n`` waiters holds at most ``2n`` nodes, the bank never
needs more than 128 waiter nodes plus 128 anchors, which is exactly the 256 words of the waiter array.


Grant queue and manager
=======================

Each release or signal that finds waiters forms a grant command in cycle 5. In cycle 6 the grant starts the manager
at once if the queue is empty and port A is free, and otherwise enters the bank's grant queue of 16 entries. An entry
holds the lock's entry number, its anchor and tail, a count ``k`` of 1 to 128 grants, and a flag that marks the list's
last grant. The bank number is the same for every lock of a bank, so it is stored nowhere in the manager, and the
bank adds it to the entry number when it sends the wakeup's index.

A grant merges into the newest queued entry only if all four of these hold.

- The anchor is the same.
- That entry has not started.
- That entry does not already hold the list's last grant.
- The queue holds at least two entries.

Otherwise the grant takes a new entry. The third condition covers a list that was emptied and rebuilt between two
grants (case C2). Such a list can get the same lock but a new anchor, and merging its grant into the old entry would
wake a stale requester. The fourth condition keeps the merge away from the entry that may start in the same cycle, so
the merge needs no part of the start decision.

The manager processes an entry on waiter-array port A, which carries every manager read, the anchor write and the
refills of the free FIFO.

#. Read the anchor, giving ``{R1, P1}``, and wake ``R1``.
#. For ``i`` from 2 to ``k``, read node ``P(i-1)``, giving ``{Ri, Pi}``, wake ``Ri`` and free ``P(i-1)``.
#. If the entry holds the last grant, free the anchor and the tail ``Pk``.
#. Otherwise read node ``Pk``, giving ``{R(k+1), P(k+1)}``, write it into the anchor and free ``Pk``.

A read returns its data two cycles after its address cycle, and each read needs the previous pointer. An entry
therefore uses port A every other cycle, and two lanes interleave on the odd and even cycles. Port A goes to a lane
first, then to a refill of the free FIFO, then to the start of a new entry. A new entry may not start while the other
lane is working on the same lock, nor while a lane waits for room in the free FIFO (see Free nodes). The table shows a
single grant (``k = 1``, not last) whose release executes in cycle 5 while the manager is idle.

=====  ===========================================================================
Cycle  Lane 0 on waiter-array port A
=====  ===========================================================================
6      anchor read addressed
7      anchor data ``{R1, P1}`` captured, and the wakeup for ``R1`` registered
8      node ``P1`` read addressed and ``P1`` freed, while the wakeup leaves the bank
9      ``{R2, P2}`` captured
10     anchor write of ``{R2, P2}``
=====  ===========================================================================

Lane 1 uses cycles 7, 9 and so on in the meantime. One entry of ``k`` grants that is not the last takes ``k + 2``
port-A cycles, so merging saves the intermediate anchor writes of a long chain of grants.

The wakeup leaves the bank from a flop in cycle 8, crosses the response crossbar into the waiter's thread slot at its
port at the end of cycle 8, is written into the wakeup output register at the end of cycle 9, and is on the pins in
cycle 10. The requester's port and thread come out of the SRAM in cycle 7, too late for any decode ahead of the
capture flop. The bank decodes the port into one select wire per port right after that flop, and the port compares
the thread to choose the slot.


Free nodes
==========

Nodes come from three sources, and every node is in exactly one of the free sources or in a list. Free plus used
nodes equal 256 in every bank at every cycle. The pipeline model checks this in every state, and the reference model
checks it under random traffic.

- A counter hands out the nodes that have not been used since the last clear, so the waiter array needs no
  initialization.
- A FIFO of 32 node indices in flops serves allocation, up to two nodes per operation, and takes freed nodes, up to
  three per cycle. Allocation takes FIFO nodes first and counter nodes after them.
- Two free lists are threaded through the free nodes' pointers. A node spills from the FIFO onto the shorter list
  with a write on port B, in a cycle without an append, and never onto a list that a refill is reading.

When the FIFO holds 20 nodes or fewer, it refills from the two lists, popped in turn. A pop needs the previous node's
pointer and so yields one node every two cycles per list, and two lists give one node per cycle, which is what finding
R4 showed a single list could not supply. The FIFO and the counter together are the bank's supply of nodes.

The bank cannot see the operation in the transport register nor the one that the crossbar picks in the current cycle.
It counts each of these unseen operations at its worst, as one that needs two nodes and one grant-queue entry,
whenever its input was open in the cycle of that operation's pick. The rules below use the operations in the read,
access and execute stages together with the unseen ones.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Action
     - Rule as built
   * - spill
     - The FIFO holds at least 24 nodes, and the supply, with the nodes a lane frees in the same cycle, still covers
       two nodes for each ``ACQUIRE`` or ``WAIT`` in the three stages and for each unseen operation, plus one.
   * - refill
     - The FIFO holds 20 nodes or fewer, a list holds a node, and no lane uses port A in that cycle.
   * - lane step
     - A lane goes when its frees fit into the FIFO, or when a spill in the same cycle makes room for them.
   * - single last grant
     - An entry whose only grant is the list's last starts only with two free places in the FIFO, for its anchor
       and tail.
   * - wait for room
     - While a lane or a single last grant waits for room, no new entry starts. The input closes for the wait only
       while the supply is below the spill margin. A wait for room ends within 12 cycles.

The spill margin keeps a spill from taking nodes that operations already admitted will need (counterexample M1 of the
design review). The lane's wait and the two free places for a single last grant keep the three frees of a last grant
from overfilling the FIFO (counterexample M2). The spill level of 24 leaves room for those three frees below the top
of the FIFO, and the refill level of 20 keeps the FIFO above the 12 nodes that the input closing needs at most. A
nearly full FIFO therefore holds more than any spill needs, and at this size a wait for room never closes the input.

The spill counts the frees of the lane that goes in the same cycle, and the lane may go in the cycle in which the
spill makes room. Without this, a lane waiting for room needed a spill, and the spill needed a supply margin that a
steady stream of acquires and waits that take no node kept from forming. A wakeup then waited for as long as the
stream lasted (finding M3).


Bank input closing
==================

The bank's input to the crossbar is enabled by a registered ``open`` signal. When the bank computes ``open`` for the
next cycle, the crossbar may still deliver the two unseen operations and the one it picks next, if ``open`` stays
high. Counted from the first cycle in which ``open`` is low, up to four accepted operations have not executed yet,
the one in the transport register and those in the read, access and execute stages. The input closes while any of
these holds.

- The lock-array clear is running.
- The supply, less a spill in the same cycle, is below two nodes for each ``ACQUIRE`` or ``WAIT`` in the three stages
  and for each unseen operation, plus two for the next pick. This condition does not apply while both free lists are
  empty and nothing spills.
- The grant queue's free entries are fewer than the ``RELEASE`` and ``SIGNAL`` operations in the three stages, the
  grant in the write stage, the unseen operations and the next pick.
- A lane or a single last grant waits for room, and the supply is below the spill margin.

The exception in the second condition is the fix of case C1. Once both lists are empty, every free node is in the FIFO
or the counter. Only the 128 threads can hold nodes, each at most two, and an operation that may need nodes comes from
a thread that holds none, so the nodes it needs are then always present. The ``CLOSED`` ring counter counts the
bank-cycles in which an input is closed outside the lock-array clear. Each bank's input is still closed in the cycle
after a clear ends, so a clear adds one count per bank. In the workload run the counter read 4, the four cycles after
the reset's clear, so no input closed during the traffic.


Ports and crossbars
===================

Each port writes one request per cycle into a four-entry queue. Every cycle, the port offers each bank its oldest
request for that bank, provided a response credit is free. Each bank whose input is open picks one offering port
round-robin, each port accepts the oldest of the picks it received, and the bank's priority mask moves past a port
only when that port accepted. The accepted payload goes into the bank's transport register. Its valid flop is reset,
and its payload flops sit on a gated clock without reset and are used only while valid is high.

A response queue slot is reserved as a credit when a request leaves its port in cycle 1, and it returns when the
response is taken, in cycle 7 at the earliest. A port that sends one request per cycle therefore holds seven credits,
and the eighth entry of the response queue is spare. A core that holds ``rsp_ready`` low stops only its own port.

Each port has 16 wakeup slots, one per thread, each with a pending bit and the lock index. A thread is owed at most
one wakeup, so grants from several banks to one port in one cycle always land in different slots and a grant never
waits for a port. A slot is offered only after its thread's ``QUEUED`` response has been taken (finding R7). A core
that holds ``wak_ready`` low therefore stalls nobody else (finding R6).

A request is answered ``BUSY`` if its thread's busy bit is set in the cycle it is taken, unless the response or wakeup
that clears the bit is taken in that same cycle. ``BUSY`` is decided before ``RANGE``. When memory-test mode ends, a
port cancels the wait of every thread that is still in a list. The ports are closed through memory-test mode, so a
cancellation never meets a new request, and the busy check does not look at it. A thread whose wakeup is already
pending in its slot, arriving from a bank or in the wakeup output register keeps that wakeup, and its busy bit clears
when the wakeup is taken.


Latency
=======

The requirements limit an uncontended atomic operation to 8 cycles from request pins to response pins, and a wakeup to
10 cycles from the release or signal on the pins to the wakeup on the pins.

===========================================  ==========  =========  ========  ==========
Path                                         Nominal     Limit      Spare     Bench
===========================================  ==========  =========  ========  ==========
atomic, request to response                  7 cycles    8 cycles   1 cycle   7 cycles
release or signal to wakeup, manager idle    10 cycles   10 cycles  none      10 cycles
===========================================  ==========  =========  ========  ==========

The atomic path is the pipeline table above. The wakeup path is cycles 0 to 5 of the release and the anchor read
addressed in cycle 6, followed by the anchor data and the requester registered at the end of cycle 7, the thread slot
at the end of cycle 8 and the wakeup output register at the end of cycle 9, which drives the pins in cycle 10.

The transport register in the request crossbar used one of the atomic path's two spare cycles and the wakeup path's
only spare cycle. No stage may be added to the wakeup path, and that includes a transport register in the response
crossbar. Any change that adds a stage gets a design review before it is made. The latency run measures both figures
on the bench as ``FIGURE atomic_latency_cycles`` and ``FIGURE wakeup_latency_cycles``.


Throughput
==========

The unit must sustain four operations per cycle on a mixed lock and semaphore workload with requests spread evenly
over the banks. A port queue that offered only its head would block behind a busy bank and limit eight ports on four
banks to 3.27 operations per cycle with a random bank per request (finding R1). With the look-ahead over four
entries, the cycle model of the crossbar and the bench give these figures in operations per cycle.

===============================================================  ===========  ==============================
Traffic                                                          Cycle model  Bench
===============================================================  ===========  ==============================
balanced, each port visits every bank once per four requests     4.000        4.000 (``workload``)
random bank per request, one pick and accept round per cycle     3.516        3.516 (``random``)
random bank per request, two rounds per cycle                    3.774        not built
every acquire queued and every release granting                               2.207 (``contended``)
===============================================================  ===========  ==============================

The random spread stays below the 3.80 that the architecture, section Request crossbar and throughput, expected,
because the crossbar makes one pick and accept round per cycle. The registered ``req_ready`` also leaves only three
entries to pick from while a port issues every cycle. A cycle model with a second round in the same cycle gives 3.77.
The second round is not built, because the requirement is set on the balanced spread, which reaches 4.0.

The throughput workload is defined by its mix. Atomics, ticket locks and semaphores take equal shares over 64 locks per
bank, and about half of the acquires and waits are queued. The workload run reached a queued share of 0.496. Per
operation, one sixth are queued acquires or waits, each costing one append write, and one sixth are grants, each
costing at most an anchor read, a node read and an anchor write. In fully contended traffic every acquire appends and
every release grants.

==================================================  ==========  ==========  ==========
Waiter-array accesses per operation                 Port A      Port B      Total
==================================================  ==========  ==========  ==========
throughput mix                                      0.5         0.17        about 0.7
fully contended                                     1.5         0.5         2.0
==================================================  ==========  ==========  ==========

The mix leaves port A half free for refills. Fully contended traffic needs 1.5 port-A accesses per operation without
merging, which limits a bank to about 0.67 operations per cycle until grants merge. The contended run, in which every
lock keeps at least two waiters, reaches 2.207 operations per cycle for the unit.


Register ring
=============

The ring node runs on ``ring_clk`` (40 ns). It serves packets addressed to its node number and forwards all others
unchanged. A register access crosses to ``clk`` by a four-phase request and acknowledge with two-flop synchronizers
both ways. The address, write-data and read-data registers of the crossing have no reset, and only the request and
acknowledge flags are reset, so a reset of either side in mid-transfer cannot load cleared or moving data into the
other (finding R8). The held packet's flits serve as the crossing's address and data registers. The ring side starts a
new request only when its own request and the synchronized acknowledge are both low.

The node holds one packet at a time, whether it serves the packet or only forwards it. It takes the two flits, sends
the two flits on, and only then takes the next header, so each packet occupies the node for at least 4 ``ring_clk``
cycles. ``ring_in_ready`` comes from a flop and is low while the node holds a packet, during a ring reset and during a
core reset (case C5). A ring reset drops a held packet, and it cuts a packet that the node is sending after its header
if the data flit has not yet been taken. The registers and counters live in the ``clk`` domain, so a ring reset alone
does not disturb traffic. ``PORT_ENABLE`` stores bits 7:0 only, and a ``COUNTER_CLEAR`` write clears the counters
together with their latched upper halves. The interface specification, section Register ring, gives the packet format
and the register map.


Floorplan
=========

Outline and cell count
----------------------

The outline is a rectangle of aspect 1.6:1 with the long side horizontal. The floorplan script sizes it from the
synthesized cell area for 50% utilization with the macros counted. The eight macros take
4 x (702.83 + 419.95) x 136.97 um2 = 0.615 mm2. On commit dfaf622 the floorplan script gave a core of 2661.6 x 1663.2
um, and the floorplan database measured 0.500 utilization with the scan flops, tie cells and macros counted (run ci-02
in the runs table). That core is kept. The die around it is 2700.0 x 1687.5 um (1.6:1, 4,556,250 um2), the narrowest
at the aspect whose core corner lies on the 2.4 um grid of sites and Metal4 periods and the 18.9 um grid of rows and
Metal5 periods. The core's lower-left corner is at (19.2, 18.9) um, which leaves 5.4 um above it. The floorplan check
tests the aspect of both the core and the die.

The implementation requirements, section Size, estimate about 30,000 cells and accept 3 to 5 banks after trial
synthesis. With ``NUM_BANKS`` = 4 the synthesis runs of the runs table give these figures.

=================================================  ==============  ==============
Figure                                             synth-01        place-04
=================================================  ==============  ==============
logic cells, with buffers, ties and macros left    65,868          77,035
out
flops                                              12,967          14,667
clock gates                                        240             240
logic area                                         1.10 mm2        1.26 mm2
=================================================  ==============  ==============

Run synth-01 is the first synthesis of the full RTL. Run place-04 (commit 6117cf0) adds the transport registers, the
32-entry free FIFOs and the timing restructuring. Synthesized alone, a port has about 2,850 cells and a bank about
6,500 (before the 32-entry FIFO).

The count is more than twice the estimate, and the bank count cannot bring it near. The ports' storage flops, about
6,600, alone exceed the cells that dropping one bank would save, so no ``NUM_BANKS`` from 3 to 5 comes near 30,000
cells. Three banks would also cap the unit at 3.0 operations per cycle, below the goal of 3.99 and the required four
per cycle. Five banks would add cells, and with four-entry port queues they lower the balanced figure to 3.79
operations per cycle. ``NUM_BANKS`` therefore stays 4.

Placement
---------

::

   north      clk rst_n ring_* scan_* bist_*  (centred on the spine)
   +-----------------------------------------------------------------------+
   |      | L2 (pins down)          |   | L3 (pins down)          |        |
   |      |     bank 2 logic        | s |     bank 3 logic        |        |
   |      |          W2 (pins up)   | p | W3 (pins up)            |        |
   | side | L0 (pins down)          | i | L1 (pins down)          |  side  |
   |      |     bank 0 logic        | n |     bank 1 logic        |        |
   |      |          W0 (pins up)   | e | W1 (pins up)            |        |
   +-----------------------------------------------------------------------+
   | port 0 | port 1 | port 2 | port 3 | port 4 | port 5 | port 6 | port 7 |
   |         request and response crossbars (centre, under the spine)      |
   +-----------------------------------------------------------------------+
   south      port 0 pins (west) ... port 7 pins (east), 872 signals

Each bank is a tile of its lock array, with its pins facing down, over its waiter array, with its pins facing up. The
bank logic sits in the channel between the two pin edges, and the read-data flops sit beside the DOUT pins on the
macro's clock leaf. The waiter arrays stand at the spine side of each tile, which leaves 702.83 - 419.95 = 283 um of
each tile's south side open on Metal1 to Metal3. The four tiles stand two by two around a vertical spine at the centre.
The spine carries the bank request buses up, the response and wakeup buses down, the clock trunk and the test bus.
Halos around the macros are 40 um. Two lock arrays with their halos take 2 x 782.8 = 1566 um across the core, which
leaves the spine and the two side columns the rest of the width.

The port slices lie along the south edge under their own pins, and both crossbars sit in the centre of the south band.
Only the four bank request buses of 55 bits and the response and wakeup buses climb the spine. The request path splits
at the transport register. About 0.9 mm of wire along the south band shares the crossbar cycle with the arbitration,
and about 1.0 mm up the spine has the transport cycle to itself.

Pins
----

The 872 port signals (8 ports x 109) sit on the south edge in the cluster fabric's order, port 0 at the west end and
each port's bits contiguous and ascending. At five tracks of the flow's 0.42 um Metal2 grid, a pin takes 2.1 um and
the pins need 872 x 2.1 = 1831 um of the south edge. Each port's group is 109 x 2.1 = 229 um wide. Clocks, resets, the
ring, scan and the memory-test bus (172 pins, 361 um) sit on the north edge, centred on the spine. The interface
specification, section Pin order, gives both orders.


Clocking and timing budgets
===========================

``clk`` clocks everything except the ring node, which runs on ``ring_clk``. The two clocks are asynchronous. The clock
tree is rooted at the north-edge pin and runs down the spine. Insertion delay is at most 2.7 ns and skew at most 0.6 ns
at every register and macro clock pin, to match the cluster. The estimate is 1.7 to 1.9 ns of insertion. The built
tree's insertion and skew are to be measured.

Clock gates (``sg13g2_slgcp_1`` behind ``smu_clock_gate``) gate the bank pipeline registers, the transport registers'
payload and the port queues. The first synthesis has 244 of them. Clock nets from the root down to the last buffer
level route on Metal4 and Metal5 only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - SRAM read data to its capture flop
     - 7.14 - 0.20 (setup uncertainty) - 5.57 x 1.05 (Liberty maximum with the 5% late derate) = 1.09 ns for wire,
       setup and the skew between the macro's clock pin and the flop. The flop therefore sits beside the pins on the
       same clock leaf.
   * - flop to SRAM input
     - about 5.5 ns after up to 1.0 ns of setup on MEN, WEN and REN. Hold on the SRAM inputs is worst at the slow
       corner (about 0.9 ns against 0.36 ns of clock to output), so about one delay cell per driven SRAM input is
       expected.
   * - same-address loop (cycle 5)
     - about 3.8 ns of 7.14 ns
   * - request crossbar
     - about 0.9 ns of wire, in one cycle with the arbitration, up to the transport register
   * - transport register to bank input register
     - about 1.0 mm of spine wire in a cycle of its own, and the bank's shallow decode of the incoming operation
   * - port inputs and ready inputs
     - 3.2 ns outside, 3.94 ns inside. A ready input drives its queue's pop and output logic directly, because
       capturing it in a flop would repeat or drop a transfer (finding R11).
   * - responses and ``req_ready``
     - 3.6 ns outside, 3.54 ns inside, from flops
   * - wakeup outputs
     - 3.9 ns outside, 3.24 ns inside, from flops
   * - ring ports
     - 18 ns against ``ring_clk``
   * - crossings and asynchronous resets
     - ``set_max_delay`` of at most 7.14 ns with ``set_false_path -hold``

The inside figures are before the 0.2 ns setup uncertainty. Every port budget counts from the mean clock arrival at
the registers, because the cluster's clock reaches the cores with the same insertion delay. The target for placed slack at
the slow corner is no worse than -0.36 ns (5% of the period). The placement of commit dfaf622 with timing repair (run
place-07 in the runs table) reached -1.70 ns, with the request crossbar's payload mux and the forwarding loop as the
worst paths, and is still open.


Power grid and layers
=====================

Signals route on Metal1 to TopMetal1. The grid uses Metal5 horizontal straps and TopMetal1 vertical straps, and the
TopMetal1 straps are the block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip. Metal5 straps
cross every macro's Metal4 supply pins (``VDD!``, ``VSS!`` and ``VDDARRAY!``). Static IR drop is at most 3% of the
supply on each of VDD and VSS, and the grid stays within the kit's DC electromigration limits. The static IR drop of
the routed block is to be measured.

Three manufacturability rules are derived by script from the kit's files and measured on the routed database, each
with a count of zero.

- Every fifth Metal4 track outside the SRAMs and every fifth Metal5 track everywhere stays empty, power included, for
  the chip's feedthrough nets. The LEF abstract leaves those tracks open.
- Scan flops and cells with five or more signal pins get one site (0.48 um) of padding on each side.
- Clock nets from the root down to the last buffer level route on Metal4 and Metal5 only.

The reserved Metal5 tracks are 5 x 0.42 = 2.1 um apart. A Metal5 strap between two of them can be at most
2.1 - 0.20 - 2 x 0.24 = 1.42 um wide (the reserved wire and the wide-metal spacing on each side).

Rail vias
---------

The Metal1 rails repeat every 3.78 um. Since 5 x 3.78 = 9 x 2.1 = 18.9 um, the rails fall at five different distances
from the nearest reserved Metal5 track, repeating every five rows: 0, 0.42, 0.84, 0.84 and 0.42 um. A via stack to
TopMetal1 needs a 0.62 um Metal5 pad under the TopVia1 cut, which must stay 0.31 + 0.21 + 0.10 = 0.62 um from a
reserved track's centre. Three rails in five are too near, about 198 of the 331 rails of a 1250 um core (finding R10).

The floorplan script therefore places the stacks itself. Where the stack at the rail would touch a reserved track, it
steps on Metal4 to the nearest clear Metal5 position. The TopMetal1 strap centres sit on a grid that puts this
Metal4 step between reserved Metal4 tracks. The floorplan check counts unconnected rails and shapes on reserved tracks
after the grid, and both must be zero.


Memory-test mode
================

The macros' BIST ports are reached through one test bus on ``clk``. Raising ``bist_en`` closes every ``req_ready``.
Requests already in the port queues still execute and are answered. The mode is entered once every port's request
queue is empty, every bank is idle and every bank's lock-array clear is done, and all of this has held for 8 cycles in
a row after ``bist_en`` was sampled high. The macros' ``BIST_EN`` then changes from a second register stage, with the
functional and the BIST memory enables held low for 3 cycles on each side of the change, and ``bist_active`` rises.

Every test bus pin is registered once on the way in, and the read data of the selected macro and port is registered
on the way out. A read command in cycle 0 gives its data on ``bist_dout`` in cycle 4.

Lowering ``bist_en`` lowers ``bist_active`` and closes the bus, and ``BIST_EN`` falls the same way, with 3 cycles of
low memory enables on each side. The lock arrays, type bits and free lists are then cleared, the waits of threads
still in a list are cancelled without a wakeup (case C4), and ``req_ready`` rises again once the clear is done unless
``bist_en`` is high again by then. A memory test therefore erases all lock state. Responses and wakeups already in
the port queues are delivered normally. This closes finding R9, where a test started during the clear left test
patterns to be read as list headers.


Resets
======

Each reset asserts asynchronously and deasserts through a two-flop synchronizer in its own clock domain. Both clocks
must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Reset
     - Effect when asserted alone
     - Minimum
     - Reason for the minimum
   * - ``rst_n``
     - Every ``clk`` register resets and all lock state is lost. The ring node stays up but holds ``ring_in_ready``
       low until the core is out of reset. After release the lock arrays are cleared (256 cycles) before any
       ``req_ready`` rises.
     - 120 ns
     - ``rst_n`` reaches the ring node through a two-flop synchronizer on ``ring_clk``. Three ring periods are sampled
       by at least two ``ring_clk`` edges whatever the phase, so the node always sees the core reset.
   * - ``ring_rst_n``
     - Only the ring node resets. A packet it holds is dropped, and a packet it is sending can be cut after its
       header. Registers, counters and traffic are undisturbed.
     - 120 ns
     - The core side sees the request flag fall within three ``clk`` periods (21.4 ns) and lowers its acknowledge,
       which then passes the ring side's synchronizer within two ``ring_clk`` periods (80 ns). The 101.4 ns total
       fits in three ring periods, so the crossing is idle when the node leaves reset.

The lock-array clear writes one entry per cycle in every bank at once and also resets the type bits and the free
lists. ``STATUS[0]`` shows when it is done. The first ``req_ready`` comes 260 cycles after the first ``clk`` edge
that follows the release of ``rst_n``, and the bench checks that figure exactly.


Scan
====

Full scan uses eight chains balanced in length, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the north edge. Scan
flops replace the flops in synthesis, before placement, and the chains are stitched in the flow. The RTL ties
``scan_out`` low. In the ``shift`` mode both clocks run at 40 ns with the same edges, since the tester drives them
from one source. Every path between them is timed for setup and hold, except hold from ``ring_clk`` into the ``D``
pins of ``clk`` flops, which capture nothing while ``scan_en`` is high.

- ``scan_mode`` bypasses every reset synchronizer, so ``rst_n`` and ``ring_rst_n`` reach the flops directly from the
  pins during test.
- ``scan_en`` drives the test enable (SCE) of every clock gate, which opens them during shift.
- A chain that crosses between ``clk`` and ``ring_clk`` flops passes a lockup latch.
- No chain ends on the first stage of a synchronizer.

The flow stitches the chains by location after global placement (``flow/scan_stitch.tcl``). It cuts the core into
eight vertical strips with equal numbers of flops, and chain *i* runs from ``scan_in[i]`` down the west half of strip
*i* and back up its east half to ``scan_out[i]``, crossing bands 30 um high alternately west and east so that each
step is short. The 60 ``ring_clk`` flops lead chain 3 and pass a lockup latch (``sg13g2_dllrq_1``, open while
``ring_clk`` is low, reset tied high) into that chain's ``clk`` flops. The latch holds the last ``ring_clk`` flop's
value for half a cycle, so the shift does not depend on the skew between the two clock trees. The table gives the
stitch of run full-25 (own-25).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Scan flops
     - 14,973 (14,913 on ``clk``, 60 on ``ring_clk``)
   * - Chain lengths
     - 1,871 to 1,872 flops
   * - Lockup latches
     - 1, on chain 3
   * - Shift simulation
     - every chain shifts a random pattern through (``make own-scan-shift``)

The flow leaves ``scan_en`` free with the ``shift`` mode's 18 ns input budget, so that the scan data pins get hold
repair, and bounds the paths from ``scan_en`` by the 40 ns shift period, since it only changes on the tester's clock.
The paths into the scan data pins keep the 7.14 ns clock for setup. Sign-off holds ``scan_en`` by case analysis in
each mode.


Verification
============

Models
------

``make test`` in ``model`` runs the tests of the Python reference model, ``model/smu_model.py``, which models the
unit at transaction level with typed words, real waiter lists and the node count of every bank. The same file holds
the cycle model of the crossbar that gives the figures under Throughput. ``make model`` runs two Murphi models with
Rumur.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Model
     - Scope and result
     - Left out
   * - ``model/protocol.m``
     - The messages between cores, ports, banks and managers, with two ports of one thread each, a ticket lock and a
       semaphore. It checks lock ownership, the semaphore count, grant order, deadlock and that every core can return
       to idle. 46,765 states in 2 s, no error found.
     - cycle timing, the crossbar, error statuses other than ``BUSY``, memory-test mode and resets
   * - ``model/pipeline.m``
     - One bank cycle by cycle with the transport register, the forwarding, appends, the grant queue, both lanes and
       the free-node rules of this specification. It checks every forwarded word, grant order, the node count,
       allocation, FIFO and queue overflow and stuck states. At 6 nodes, a FIFO of 5 and a grant queue of 2 it
       explores 4,822,586 states in 68 s, no error found.
     - ``READ``, ``SWAP``, ``TAS`` and ``CAS``, ``BUSY`` and ``RANGE``, the port and the crossbar's pick,
       memory-test mode, the wakeup delay, and the liveness check. At its size no grant merges and no lane waits for
       room, so the merge rule and the wait for room are covered by the bench.
   * - ``model/pipeline_first.m``
     - The first free-node rules. ``make model-counterexamples`` passes only while it still reproduces
       counterexamples M1 and M2 of the design review.
     -

Bench
-----

The self-checking testbench selects a run with ``+test=NAME``. A latency is counted in rising edges of ``clk`` from
the edge at which the request is taken to the first edge at which the answer is sampled valid. All twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - Content
     - Figures
   * - ``directed``
     - every opcode and status, chains on one address at distances 1 to 4 from one and from eight ports
     -
   * - ``locks``
     - locks and semaphores with 0 to 24 waiters, 96 waiters granted back to back, a list emptied and rebuilt
       behind a busy grant queue at eight timings
     -
   * - ``workload``
     - the throughput mix on the balanced spread, fails below 3.99
     - 4.000 operations per cycle, queued share 0.496
   * - ``latency``
     - uncontended atomics and wakeups with an idle manager
     - atomic 7 cycles, wakeup 10 cycles
   * - ``random``
     - the workload mix with a random bank per request
     - 3.516 operations per cycle
   * - ``contended``
     - at least two waiters on every lock throughout the window
     - 2.207 operations per cycle
   * - ``ring``
     - registers, passing packets, ``PORT_ENABLE``, counters, ``ring_out_ready`` random
     -
   * - ``resets``
     - each reset alone and both together in mid-traffic and at the minimum length, a reset in each cycle of a
       register write across the clocks
     -
   * - ``bist``
     - memory-test mode in mid-traffic and after reset, patterns on all eight macros, waiting threads released
     -
   * - ``rules``
     - thread rule, type rule, ``rsp_ready`` held low across a grant, ready inputs toggled, one core holding
       ``wak_ready`` low
     -
   * - ``barrier``
     - 126 waiters in one bank, then rounds of 127 first waiters that draw every node from the free lists
     -
   * - ``nodes``
     - the node counter used up, last grants meeting first waiters in one cycle, three frees in one cycle under
       traffic, a last wakeup under a stream of operations that take no node, and in every bank a full free FIFO
       taking a pair of frees at each slot and every node in use
     -

The testbench plan, ``tb/plan.rst``, describes each run in full, and the design review table names the run that
covers each finding.


RTL freeze
==========

The RTL is frozen at commit dfaf622, the last commit that changed ``rtl/``. The first full pass through placement,
clock tree and routing was made from it, and timing at placement was closed by the flow alone. From here on, a change
to ``rtl/`` needs a reason from a report, from the design review or from a failing test, and the commit that makes it
names that reason.
