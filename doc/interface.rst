===========================
HAZELNUT-SMU interface
===========================

This document specifies what you see at the ports and registers of the synchronization unit ``smu``, fully enough to
verify it without reading the RTL. How the unit reaches this behaviour is in the specification. All figures are for the
default of four banks unless a ``NUM_BANKS`` value is named.


Conventions
===========

Every channel uses a valid and ready handshake on the rising edge of its clock. A transfer happens in each cycle in
which both valid and ready are high. The unit keeps an output valid and its payload stable until the transfer. The
unit places no rule on an input request that is withdrawn before it is taken. A ready output never depends on the
valid input of the same cycle.

Per-port buses are packed by port, so port ``p`` owns bits ``[w*p+w-1 : w*p]`` of a bus with ``w`` bits per port.
Cycle 0 of a request is the cycle in which ``req_valid`` and ``req_ready`` are both high for it. Every cycle figure in
this document counts rising edges of ``clk`` from the edge that ends cycle 0 (for a request, the edge that takes it) to
the first edge that samples the result. This holds for the latencies, the 260 and 258 cycles to the first
``req_ready`` after a reset and the 4 cycles of a test-bus read.


Ports
=====

Every port is driven by an ``sg13g2_buf_4`` and loaded with 10 fF. A budget is the largest delay outside the block,
counted from the mean clock arrival at the block's registers. Minimum delays are 0. In the ``shift`` mode every port
has 18 ns in and out, against a 40 ns clock.

Clocks and resets
-----------------

==============  ===  =====  ===========================================================
Port            Dir  Width  Description
==============  ===  =====  ===========================================================
``clk``         in   1      core clock, 7.14 ns
``rst_n``       in   1      core reset, active low, asserted asynchronously
``ring_clk``    in   1      ring clock, 40 ns, asynchronous to ``clk``
``ring_rst_n``  in   1      ring reset, active low, asserted asynchronously
==============  ===  =====  ===========================================================

Request, response and wakeup channels
-------------------------------------

All these ports are clocked by ``clk``.

===============  ===  =====  ========  ==========================================================
Port             Dir  Width  Budget    Description
===============  ===  =====  ========  ==========================================================
``req_valid``    in   8      3.2 ns    request offered
``req_ready``    out  8      3.6 ns    request can be taken, from a flop
``req_opcode``   in   32     3.2 ns    4 bits per port, see Opcodes
``req_thread``   in   32     3.2 ns    4 bits per port, thread 0 to 15
``req_index``    in   80     3.2 ns    10 bits per port, lock index
``req_operand``  in   256    3.2 ns    32 bits per port, see Operations
``rsp_valid``    out  8      3.6 ns    response offered, from a flop
``rsp_ready``    in   8      3.2 ns    response taken
``rsp_data``     out  256    3.6 ns    32 bits per port, see Response data
``rsp_status``   out  24     3.6 ns    3 bits per port, see Status codes
``rsp_thread``   out  32     3.6 ns    4 bits per port, thread of the request answered
``wak_valid``    out  8      3.9 ns    wakeup offered, from a flop
``wak_ready``    in   8      3.2 ns    wakeup taken
``wak_index``    out  80     3.9 ns    10 bits per port, lock index of the grant
``wak_thread``   out  32     3.9 ns    4 bits per port, thread woken
===============  ===  =====  ========  ==========================================================

Ring
----

All these ports are clocked by ``ring_clk`` and have 18 ns in and out.

===================  ===  =====  ==========================================================
Port                 Dir  Width  Description
===================  ===  =====  ==========================================================
``ring_in_valid``    in   1      flit offered by the previous node
``ring_in_ready``    out  1      flit can be taken, from a flop
``ring_in_data``     in   16     flit
``ring_out_valid``   out  1      flit offered to the next node, from a flop
``ring_out_ready``   in   1      flit taken by the next node
``ring_out_data``    out  16     flit, from a flop
===================  ===  =====  ==========================================================

Scan
----

==============  ===  =====  ===========================  ===============================================
Port            Dir  Width  Budget                       Description
==============  ===  =====  ===========================  ===============================================
``scan_en``     in   1      3.2 ns in func, 18 in shift  shift enable, and test enable of every clock gate
``scan_mode``   in   1      3.2 ns in func, 18 in shift  test mode, bypasses the reset synchronizers
``scan_in``     in   8      3.2 ns in func, 18 in shift  chain inputs
``scan_out``    out  8      3.6 ns in func, 18 in shift  chain outputs
==============  ===  =====  ===========================  ===============================================

In the ``func`` mode hold ``scan_en`` and ``scan_mode`` low.

Memory test
-----------

All these ports are clocked by ``clk``.

===============  ===  =====  ========  ==========================================================
Port             Dir  Width  Budget    Description
===============  ===  =====  ========  ==========================================================
``bist_en``      in   1      3.2 ns    request memory-test mode (level)
``bist_active``  out  1      3.6 ns    memory-test mode entered, from a flop
``bist_sel``     in   4      3.2 ns    macro: 2 x bank for the lock array, 2 x bank + 1 for the waiter array
``bist_port``    in   1      3.2 ns    macro port, 0 for A and 1 for B
``bist_men``     in   1      3.2 ns    memory enable of the selected port
``bist_wen``     in   1      3.2 ns    write enable
``bist_ren``     in   1      3.2 ns    read enable
``bist_addr``    in   8      3.2 ns    word address
``bist_din``     in   32     3.2 ns    write data, waiter arrays use bits 15:0
``bist_bm``      in   32     3.2 ns    bit mask, 1 writes the bit
``bist_dout``    out  32     3.6 ns    registered read data, waiter arrays give 0 in bits 31:16
===============  ===  =====  ========  ==========================================================


Pin order
=========

The 872 port-channel pins sit on the south edge. Port 0 is at the west end, and each port takes 109 consecutive
positions. Counting positions from 0 at the west end, bit ``b`` of a port signal of port ``p`` is at position
``109 * p + offset + b``, with these offsets.

=============  ======  ====
Signal         Offset  Bits
=============  ======  ====
req_valid      0       1
req_ready      1       1
req_opcode     2       4
req_thread     6       4
req_index      10      10
req_operand    20      32
rsp_valid      52      1
rsp_ready      53      1
rsp_data       54      32
rsp_status     86      3
rsp_thread     89      4
wak_valid      93      1
wak_ready      94      1
wak_index      95      10
wak_thread     105     4
=============  ======  ====

The other 172 pins sit on the north edge, centred on the block's vertical centre line, with ``clk`` on that line.
West of ``clk`` the pins run outward from it in this order, each bus with bit 0 nearest ``clk``: ``rst_n``,
``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``, ``ring_out_valid``,
``ring_out_ready``, ``ring_out_data``, so that ``ring_out_data[15]`` is the westernmost pin. East of ``clk`` they run
outward in this order, each bus with bit 0 first: ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, ``bist_en``,
``bist_active``, ``bist_sel``, ``bist_port``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``,
``bist_bm``, ``bist_dout``.


Locks and entries
=================

Lock index ``i`` maps to bank ``i mod NUM_BANKS`` and entry ``i div NUM_BANKS``. An entry of 256 or more does not exist
and is answered with ``RANGE``, which happens only with three banks, for indices 768 to 1023.

Each entry holds a 32-bit word and a type, plain or header. After a reset or a memory test every word is 0. A word
whose value is 0 is free and takes any operation, whatever its type. A nonzero word takes ``READ`` and the operations
of its own kind only.

Header word
-----------

======  ========  ==============================================================
Bits    Field     Content
======  ========  ==============================================================
31      kind      0 for a ticket lock, 1 for a semaphore
30:24   count     1 while a lock is held, or the semaphore's value 0 to 127
23:16   waiters   number of waiting threads, 0 to 128
15:8    head      anchor node of the waiter list
7:0     tail      last node of the waiter list
======  ========  ==============================================================

A header whose count and waiters are both 0 is written as 0, so it is free again. Head and tail are 0 when waiters is
0. Otherwise their values are node numbers chosen by the bank and are not specified, so a verifier compares only bits
31:16 of a header that has waiters. A semaphore with waiters always has count 0, and a lock with waiters is always
held.


Opcodes and status
==================

Opcodes
-------

======  ============  =============
Code    Operation     Kind
======  ============  =============
0x0     ``READ``      any word
0x1     ``SWAP``      plain
0x2     ``TAS``       plain
0x3     ``CAS``       plain
0x4     ``FADD``      plain
0x8     ``ACQUIRE``   ticket lock
0x9     ``RELEASE``   ticket lock
0xA     ``WAIT``      semaphore
0xB     ``SIGNAL``    semaphore
======  ============  =============

Any other code is answered with ``OPCODE``.

Status codes
------------

======  ============  ====================================================================
Code    Status        Meaning
======  ============  ====================================================================
0       ``OK``        executed
1       ``QUEUED``    the thread joined a waiter list and will be woken
2       ``BUSY``      the thread already had a request outstanding
3       ``TYPE``      the word is nonzero and of another kind
4       ``RANGE``     the index has no entry
5       ``OVERFLOW``  ``SIGNAL`` on a semaphore at count 127 without waiters
6       ``STATE``     ``RELEASE`` of a free word
7       ``OPCODE``    unknown opcode
======  ============  ====================================================================

Codes 2 to 7 are errors. An error changes nothing. Where several errors apply, the first in the order ``BUSY``,
``RANGE``, ``OPCODE``, ``TYPE``, ``STATE``, ``OVERFLOW`` is reported.

Response data
-------------

For ``OK`` and ``QUEUED`` the response data is the word as it was just before the operation, including the effect of
every operation on that entry that executed before it. For every error it is 0.


Operations
==========

Plain operations
----------------

==========  ==============================  ==================================================================
Operation   Operand                         Effect
==========  ==============================  ==================================================================
``READ``    ignored                         none, on any word
``SWAP``    new value                       word := operand
``TAS``     ignored                         word := 1
``CAS``     [31:16] expected, [15:0] new    if word = {16'b0, expected} then word := {16'b0, new}
``FADD``    addend                          word := word + operand, modulo 2\ :sup:`32`
==========  ==============================  ==================================================================

Each answers ``OK``, or ``TYPE`` on a nonzero header. ``CAS`` answers ``OK`` whether or not it swapped, and you
compare the returned data with ``{16'b0, expected}`` to see whether it did. A word whose upper half is nonzero never
matches.

Lock and semaphore operations
-----------------------------

Their operand is ignored. The table lists each case of the word as the operation finds it.

=============  =====================================  ==============================================  ============
Operation      Word found                             Effect                                          Status
=============  =====================================  ==============================================  ============
``ACQUIRE``    free                                   lock held, word 0x01000000                      ``OK``
``ACQUIRE``    held lock                              caller appended, waiters + 1                    ``QUEUED``
``RELEASE``    held lock without waiters              word := 0                                       ``OK``
``RELEASE``    held lock with waiters                 oldest waiter granted, waiters - 1, stays held  ``OK``
``RELEASE``    free                                   none                                            ``STATE``
``WAIT``       semaphore with count above 0           count - 1                                       ``OK``
``WAIT``       semaphore at count 0, or free          caller appended, waiters + 1                    ``QUEUED``
``SIGNAL``     semaphore with waiters                 oldest waiter granted, waiters - 1              ``OK``
``SIGNAL``     semaphore without waiters, below 127   count + 1                                       ``OK``
``SIGNAL``     semaphore at 127 without waiters       none                                            ``OVERFLOW``
``SIGNAL``     free                                   semaphore at count 1, word 0x81000000           ``OK``
=============  =====================================  ==============================================  ============

A ``WAIT`` on a free word makes a semaphore at count 0 with one waiter. A lock or semaphore operation on a nonzero word
of another kind (a plain word, or a header of the other kind) answers ``TYPE``.

Type rule
---------

An operation that answers ``OK`` or ``QUEUED``, other than ``READ``, sets the entry's type to its own kind. A nonzero
word therefore always has the type of the last operation that wrote it, and the lock array clear makes every entry a
free plain word.


Threads and wakeups
===================

Thread rule
-----------

A thread has at most one request outstanding. The port keeps a busy bit per thread. It is set when a request is taken,
and cleared when that request's response is taken, or, if the response was ``QUEUED``, when the thread's wakeup is
taken. A request taken while its thread is busy passes through its bank at the normal latency, changes nothing and is
answered with ``BUSY``. That response leaves the busy bit as it is. A request taken in the same cycle as the response
or wakeup that clears its thread's busy bit is not answered with ``BUSY``. It executes normally and sets the busy bit
again.

Wakeups
-------

A grant sends one wakeup, with the lock index and the thread, on the waiter's port. A thread's wakeup is offered only
after its ``QUEUED`` response has been taken, at the earliest two cycles after the cycle in which it was taken. If the
response is taken after the grant, the wakeup is offered in the later of cycle 10 of the granting ``RELEASE`` or
``SIGNAL`` and the second cycle after the cycle in which the response was taken, when the bank's manager is idle and no
other wakeup is pending at that port. Each port serves its pending wakeups round-robin over the threads, so a pending
wakeup waits behind at most 15 others of that port.


Order and meeting points
========================

Wherever requests can meet, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting point
     - Outcome
   * - one port, one bank (so one lock)
     - executed in the order taken, each seeing every earlier one's result, back to back included
   * - one port, different banks
     - free. A younger request may overtake an older one for a busy bank, and its response may come first.
       ``rsp_thread`` names the request answered.
   * - different ports, one bank or one lock
     - executed one at a time in the order that the bank's round-robin takes them, which is free. Every port is
       served, and the result is that of some serial order that keeps each port's order.
   * - grants of one lock or semaphore
     - in the order in which the waiters were appended
   * - a ``BUSY`` response and the busy thread's earlier request
     - free, the ``BUSY`` response may come first
   * - a ``QUEUED`` response and its thread's wakeup
     - the response always comes first
   * - wakeups of different threads at one port
     - free, round-robin over the threads
   * - responses and wakeups at one port
     - independent channels, free
   * - a ``PORT_ENABLE`` write and a port's requests
     - every request taken while ``req_ready`` was high is executed and answered. ``req_ready`` falls a few cycles
       after the write is performed and before the write's packet leaves ``ring_out`` with done set. The exact count
       is free. Responses and wakeups of a disabled port are still delivered.
   * - a ring read and counter events
     - the read returns the counts up to the ``clk`` cycle in which it is performed
   * - a ``COUNTER_CLEAR`` write and an event in the same cycle
     - free, the event may or may not be counted
   * - ring packets
     - leave ``ring_out`` in the order they arrived at ``ring_in``, one packet at a time


Latency
=======

Without contention, a response is offered in cycle 7 of its request (limit 8). A wakeup is offered in cycle 10 of the
``RELEASE`` or ``SIGNAL`` that granted it (limit 10), when the bank's manager is idle, the thread's ``QUEUED`` response
has been taken and no other wakeup is pending at that port. Every response leaves its bank at the same fixed latency,
so a port can deliver a response in every cycle.

=====================================  =========  ======  =====
Figure                                 Nominal    Limit   Bench
=====================================  =========  ======  =====
request to response, atomic            7 cycles   8       7
``RELEASE`` or ``SIGNAL`` to wakeup    10 cycles  10      10
=====================================  =========  ======  =====


Register ring
=============

Packets
-------

A packet is two 16-bit flits, the header first and the data second.

======  ========  ==============================================================
Bits    Field     Content
======  ========  ==============================================================
15      write     1 for a write, 0 for a read
14      done      0 on the way to the node, 1 once served
13:8    node      node number, 0 for this block
7:0     address   register address
======  ========  ==============================================================

The node serves a packet whose node field matches its own and whose done bit is 0. It holds the packet while the access
crosses to ``clk``, then sends it on with done set to 1. For a read, the data flit it sends carries the read data, and
the incoming data flit is ignored. Every other packet is sent on unchanged. The node holds one packet at a time, and
``ring_in_ready`` is low while it holds one, during a ring reset and during a core reset. It takes the next header at
the earliest in the cycle after the held packet's data flit has been taken, so each packet, served or only passed on,
occupies the node for at least 4 ``ring_clk`` cycles.

Registers
---------

Registers are 16 bits wide and live in the ``clk`` domain.

=========  ===================  ======  ========  =====================================================================
Address    Name                 Access  Reset     Content
=========  ===================  ======  ========  =====================================================================
0x00       ``IDENT``            ro      0x534D    identification
0x01       ``PORT_ENABLE``      rw      0x00FF    port p accepts requests while bit p is set, bits 15:8 read 0
0x02       ``COUNTER_CLEAR``    wo                writing 1 to bit 0 clears all four counters and their latched
                                                  upper halves, reads 0
0x03       ``STATUS``           ro                bit 0 lock arrays cleared, bit 1 memory-test mode active,
                                                  bit 8 + b input of bank b closed now, for b from 0 to
                                                  NUM_BANKS - 1, other bits read 0
0x10       ``OPERATIONS_LO``    ro      0         operations answered by the banks, errors included, bits 15:0
0x11       ``OPERATIONS_HI``    ro      0         bits 31:16
0x12       ``CLOSED_LO``        ro      0         bank-cycles with a bank input closed outside the lock-array clear,
                                                  bits 15:0
0x13       ``CLOSED_HI``        ro      0         bits 31:16
0x14       ``GRANTS_LO``        ro      0         wakeups sent by the managers, bits 15:0
0x15       ``GRANTS_HI``        ro      0         bits 31:16
0x16       ``ERRORS_LO``        ro      0         responses with status 2 to 7, bits 15:0
0x17       ``ERRORS_HI``        ro      0         bits 31:16
=========  ===================  ======  ========  =====================================================================

Counters are 32 bits and wrap. Each adds the number of banks with an event in a cycle. Reading a ``_LO`` register
latches that counter's upper half, which the matching ``_HI`` register returns until the next ``_LO`` read or
``COUNTER_CLEAR`` write. ``PORT_ENABLE`` stores bits 7:0 of a write and ignores the rest. Other addresses read 0.
Writes to read-only or unused addresses are ignored, and the packet still returns with done set.


Resets
======

Each reset is asserted asynchronously and released through a synchronizer in its own clock domain. Both clocks must
run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - Reset
     - What it does when asserted alone
     - Minimum
     - Why
   * - ``rst_n``
     - Every ``clk`` register resets. ``req_ready``, ``rsp_valid``, ``wak_valid`` and ``bist_active`` go low, and all
       lock state, queued requests, responses and wakeups are lost. A core reset during memory-test mode ends the
       test. If ``bist_en`` is still high, the mode is entered again after the clear, and ``req_ready`` stays low.
       The ring node stays up. It sends on a packet for another node that it already holds, and holds
       ``ring_in_ready`` low until it sees the core out of reset. A register access caught in the crossing is
       performed after the core reset ends, so a read may return the value from before or after the reset and a
       written register may show the written value or its reset value. Its packet always returns with done set.
     - 120 ns
     - ``rst_n`` reaches the ring node through a two-flop synchronizer on ``ring_clk``, and three ring periods are
       sampled by at least two ``ring_clk`` edges.
   * - ``ring_rst_n``
     - Only the ring node resets. ``ring_in_ready`` and ``ring_out_valid`` go low and a packet held by the node is
       lost. If the node was sending a packet and its header had been taken, the next node receives the header
       without the data flit. A register access caught in the crossing is performed once or not at all, with the data
       it was sent with.
       Registers, counters, port enables and traffic are undisturbed.
     - 120 ns
     - the core side drops its acknowledge within three ``clk`` periods of the cleared request (21.4 ns), and the ring
       side's synchronizer follows within two ``ring_clk`` periods (80 ns)

After ``rst_n`` is released, the banks clear their lock arrays, type bits and free lists in 256 cycles. No ``req_ready``
rises before the clear is done, and ``STATUS[0]`` then reads 1. When ``rst_n`` rises half a ``clk`` period before an edge, the first
``req_ready`` is high 260 cycles after that edge (258 in ``scan_mode``, which bypasses the two synchronizer flops). After ``ring_rst_n`` is released,
``ring_in_ready`` rises once the node's synchronizer has released it and the core is out of reset.


Memory-test mode
================

Entry
-----

Raise ``bist_en`` and hold it high at least until ``bist_active`` has risen, and then for the whole test. Every
``req_ready`` falls. Requests already taken still execute and are answered, and responses and wakeups already in the
port queues are delivered normally. Once every port's request queue is empty, every bank is idle and every bank's
lock-array clear is done, for 8 cycles in a row after ``bist_en`` is sampled high, the macros' ``BIST_EN`` rises.
Every macro enable stays low for 3 cycles on each side of that change, and ``bist_active`` then rises. ``STATUS[1]``
reads 1 while the mode is active.

Test bus
--------

Drive commands only while ``bist_active`` is high. A command is executed only while ``bist_en`` and ``bist_active``
are both high, and it goes to the macro that ``bist_sel`` selects, on the port that ``bist_port`` selects. Values of
``bist_sel`` without a macro (8 and above with four banks) select nothing, and ``bist_dout`` reads 0 for them. Word
``e`` of a bank's lock array holds the 32-bit word of entry ``e``. The type bits are kept in flops and are not on the
test bus.

============  ============  ============  ================================================
``bist_men``  ``bist_ren``  ``bist_wen``  Operation on the selected macro port
============  ============  ============  ================================================
0             any           any           none
1             0             0             none
1             1             0             read
1             0             1             write of ``bist_din`` under ``bist_bm``
1             1             1             write-through
============  ============  ============  ================================================

The bus is registered once on its way in, and the macro's read data is registered on its way out. If a read command is
on the pins in cycle 0, its data is on ``bist_dout`` in cycle 4. ``bist_dout`` is specified only in that cycle of each
read.

Exit
----

Stop driving commands, then lower ``bist_en``. A low of one cycle ends the test, and ``bist_en`` may rise again at
once for the next one. ``bist_active`` falls and the bus closes. ``BIST_EN`` then falls with 3 cycles of low macro
enables on each side, and the lock arrays, type bits and free lists are cleared. Every thread that was still waiting
in a list has its wait cancelled. Its busy bit clears and no wakeup follows. If its ``QUEUED`` response is still in
the response queue, the busy bit clears when that response is taken. A thread whose wakeup is already pending at its
port, arriving from a bank or in the wakeup output register keeps that wakeup, and its busy bit clears when the wakeup
is taken. ``req_ready`` rises on every enabled port once the clear is done, unless ``bist_en`` is high again by then.
A memory test erases all lock state, so software must set up its locks and semaphores again afterwards.
