Alpena-ERC interface
====================

Alpena-ERC takes one descriptor a cycle from the buffer manager, sends one
copy of it to every port of its multicast group, and keeps an 8-bit reference
count for every buffer handle of its quadrant. A handle is freed when the
transmit-done of its last copy has been counted. This manual gives what is
seen at the ports of ``erc_top`` and of the partition ``erc_slice``, the table
and register formats, and the outcome wherever two requests meet on one
address or resource.

All times are in cycles of ``clk`` unless ``ring_clk`` is named. A transfer
on a valid/ready link happens at a rising edge of ``clk`` at which both are
high. Every output of ``erc_top`` and ``erc_slice`` is driven by a register,
and every input is captured by a register, so that a figure "at the port
register" means the register that captures or drives that port.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.0 GHz, and 1.1 GHz (0.909 ns) in the speed grade of
       release 3.0
   * - ``ring_clk``
     - in
     - 1
     - north
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - Ring reset, active low, asynchronous
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 48
     - west
     - Descriptor from the buffer manager
   * - ``desc_ready``
     - out
     - 1
     - west
     - Descriptor accepted when high with ``desc_valid``
   * - ``freeN_valid``, ``freeN_handle``
     - out
     - 1, 14
     - west
     - Freed handle of bank N (N = 0 to 3), no flow control
   * - ``copyN_valid``, ``copyN_data``
     - out
     - 1, 62
     - east
     - Copy for a port of slice N
   * - ``copyN_credit``
     - in
     - 1
     - east
     - One credit returned for copy link N in each cycle it is high
   * - ``txdN_valid``, ``txdN_handle``
     - in
     - 1, 14
     - east
     - Transmit-done (one decrement) from queue manager N
   * - ``txdN_ready``
     - out
     - 1
     - east
     - Transmit-done accepted when high with ``txdN_valid``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - north
     - Ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - north
     - Ring output, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - north
     - Bypasses the synchronizers for scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - north
     - Scan chains. Chains 4k to 4k+3 run through ``u_sliceK``, chains 16 to
       19 through the top's own registers, 16 to 18 on ``clk`` and 19 on
       ``ring_clk``

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``desc_data``
     - Meaning
   * - ``handle``
     - 13:0
     - Buffer handle of the head cell
   * - ``group``
     - 23:14
     - Multicast group, the index of the group head entry in every slice
   * - ``dport``
     - 29:24
     - Destination port of a unicast descriptor. ``dport[5:4]`` is the
       slice and ``dport[3:0]`` its port
   * - ``length``
     - 43:30
     - Packet length, carried into every copy
   * - ``class``
     - 46:44
     - Traffic class, carried into every copy
   * - ``mcast``
     - 47
     - 1 for multicast, 0 for unicast

Copy format
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``copyN_data``
     - Meaning
   * - ``port``
     - 3:0
     - Port within slice N (global port 16N + ``port``)
   * - ``handle``
     - 17:4
     - The descriptor's handle
   * - ``length``
     - 31:18
     - The descriptor's length
   * - ``class``
     - 34:32
     - The descriptor's class
   * - ``tag``
     - 50:35
     - The node's tag, zero for a unicast copy
   * - ``group``
     - 60:51
     - The descriptor's group
   * - ``last``
     - 61
     - 1 on the final copy of the descriptor from this slice

Tables
------

Each slice holds a group head table and a replication node table of 1,024
entries of 32 bits. A table is stored as 512 words of 64 bits in two
256x64 SRAMs. Entry ``i`` lies in word ``i >> 1``, in bits 31:0 when ``i``
is even and bits 63:32 when it is odd. Word ``w`` lies in SRAM ``w[8]`` at
address ``w[7:0]``.

.. list-table:: Group head entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``count``
     - 4:0
     - Copies this slice makes of the group, 0 to 31
   * - ``first``
     - 14:5
     - Index of the first node
   * - unused
     - 31:15
     - Stored and read back, otherwise ignored

.. list-table:: Replication node entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``port``
     - 3:0
     - Port within the slice
   * - ``tag``
     - 19:4
     - Tag copied into the copy
   * - ``next``
     - 29:20
     - Index of the next node
   * - unused
     - 31:30
     - Stored and read back, otherwise ignored

Replication
-----------

Every slice receives every descriptor. For a multicast descriptor, slice K
reads its head entry for ``group`` and makes ``count`` copies, visiting
``first`` and then following ``next`` for ``count`` nodes in all. The copy
of a node carries the node's ``port`` and ``tag``. A ``count`` of zero makes
no copy. For a unicast descriptor, the slice ``dport[5:4]`` makes one copy
to ``dport[3:0]`` with ``tag`` zero and ``last`` set, reads no table, and the
other slices make none.

Copies on one link leave in the order of their descriptors, and the copies
of one descriptor in the order of its list. Links are independent, so no
order holds between links.

Copy link credits
-----------------

Each copy link starts with a fixed number of credits after a core reset. A
copy is sent only with a credit, and each cycle in which ``copyN_credit`` is
high returns one. The number of credits is that of the revision:

.. list-table::
   :header-rows: 1

   * - Revision
     - Credits per copy link after a core reset
     - Copies a queue manager must hold per link
   * - Release 1.3
     - 16
     - 16
   * - Release 1.4 (ECO)
     - 12
     - 12
   * - Release 2.0
     - 12
     - 12
   * - Releases 3.0 to 3.2
     - 12
     - 12

A copy is held by the queue manager from the cycle in which ``copyN_valid``
is high up to and including the cycle in which ``copyN_credit`` returns a
credit for it. A copy that arrives while the queue manager already holds
the revision's number of copies of its link is a fault of the block. Releases 1.4 and 2.0
change nothing else at the ports, the copy format or the order of copies.

After a core reset a queue manager returns no credit before it has received
a copy. The block ignores ``copyN_credit`` while ``rst_n`` is low and until
its counter sweep has ended. It counts the pin from the cycle before the
earliest cycle in which ``desc_ready`` can be high, so a pulse in the cycle
before ``desc_ready`` first rises may be counted, and any later one is.

The turnaround of a queue manager is the number of cycles from a cycle in
which ``copyN_valid`` is high to the cycle in which ``copyN_credit`` returns
a credit for that copy. A queue manager that registers ``copyN_valid`` and
drives ``copyN_credit`` from that register has a turnaround of one cycle.
The credit loop is counted from the edge at which a slice's credit counter
takes a credit for a copy to the first edge at which the same credit can be
taken again. With a turnaround of one cycle the registers of the loop, as
edges after the one that takes the credit, are:

.. list-table::
   :header-rows: 1

   * - Register
     - ``u_slice0``, ``u_slice1``
     - ``u_slice2``, ``u_slice3``
   * - Copy register of the slice (``copy_valid``)
     - 1
     - 1
   * - Copy station ``g_copy[K].g_near.u_copy_station``
     - 2
     - none
   * - East port register (``copy_port_valid``), ``copyN_valid`` high after it
     - 3
     - 2
   * - Queue manager's credit register, ``copyN_credit`` high after it
     - 4
     - 3
   * - East port credit register (``copy_port_credit``)
     - 5
     - 4
   * - Credit bit of the copy station
     - 6
     - none
   * - Credit register of the slice (``credit_in``)
     - 7
     - 5
   * - Credit taken again by a copy
     - 8
     - 6

The slice spends a credit in its credit register in the same cycle, so the
loop is 8 cycles for ``u_slice0`` and ``u_slice1`` and 6 cycles for
``u_slice2`` and ``u_slice3``. Each further cycle of turnaround lengthens
the loop by one. A link sends one copy a cycle while its credits cover the
loop, and otherwise as many copies in each loop as it has credits. For its
link to carry one copy a cycle, a queue manager must keep its turnaround
within the limit of the revision:

.. list-table::
   :header-rows: 1

   * - Revision
     - Credits
     - Longest turnaround at one copy a cycle, links 0 and 1
     - The same, links 2 and 3
   * - Release 1.3
     - 16
     - 9 cycles
     - 11 cycles
   * - Releases 1.4 and 2.0
     - 12
     - 5 cycles
     - 7 cycles

One cycle over the limit the loop is 13 cycles with 12 credits, and the link
sends 12 copies in 13 cycles.

Reference counts
----------------

When a descriptor is accepted, its handle's counter is raised by the total
number of copies of all four slices, 0 to 124. Each transfer on a
transmit-done link lowers the counter of its handle by one. The counter lives
in bank ``handle[1:0]``, counter SRAM ``handle[3:2]``, word ``handle[10:4]``
and byte lane ``handle[13:11]``.

An update is applied to the counter by a read-modify-write. Updates to one
handle that wait together in the bank's cache are merged into one signed
change, and an entry records whether it holds an increment. The outcome of a
read-modify-write with stored value ``old`` and merged change ``d`` is:

.. list-table::
   :header-rows: 1

   * - Case
     - Written
     - Freed
     - Error counters
   * - ``old + d`` from 1 to 255
     - ``old + d``
     - no
     - none
   * - ``old + d`` above 255
     - 255
     - no
     - overflow raised by ``old + d - 255``
   * - ``old + d`` zero or below, and ``old`` above zero or the entry holds
       an increment
     - 0
     - once
     - underflow raised by ``-(old + d)``
   * - As the row above, while the increment of a later descriptor of the
       handle is still on its way to the cache (section Requests that meet)
     - 0
     - no, the increment's own read-modify-write or a later transmit-done
       frees it
     - underflow raised by ``-(old + d)``
   * - ``old + d`` below zero, ``old`` zero and no increment in the entry
     - 0
     - no
     - underflow raised by ``-d``

A descriptor may be sent for a handle whose copies are still outstanding.
Its copies count from the edge at which it is accepted, before any
transmit-done transferred at that edge or later, whichever descriptor the
transmit-done's copy belongs to. A handle is freed only after the
transmit-done of its last outstanding copy has transferred. A descriptor
whose four counts are all zero frees its handle only when no copies of it
are outstanding: 15 cycles after it was accepted when the bank is idle, and
otherwise with the transmit-done of the last outstanding copy. Apart from
the orders that section Requests that meet leaves free, and with a correct
queue manager, the freed handles and the underflow count do not depend on
how updates were merged. The overflow count does, because it saturates.

A free leaves the west port 9 cycles after the transmit-done that brought
its counter to zero with the bank idle, or 15 cycles after the acceptance
of a descriptor without copies. It can therefore follow the acceptance of
a later descriptor of the handle by up to 8 cycles. Such a free covers only
the copies counted before that descriptor, whose own copies are counted
afresh and free the handle again. The buffer manager must not take a free
of a handle as covering a descriptor of it accepted in the 8 cycles before
the free.

The error counts are statistics with limits of their own. A merged change
saturates at -512 and 511, and each bank adds at most 255 to each error
count in one cycle, however many read-modify-writes it writes in that
cycle. A faulty queue manager that sends more than 255 surplus
transmit-dones of one handle while they merge (for example 75 a link on all
four links, which merge into one change of -300) therefore raises the
underflow count by 255, not by the surplus.

The free link of bank N carries only handles with ``handle[1:0] = N``, at
most one a cycle. Freed handles of one bank leave in the order of their
read-modify-writes, which the cache's timing decides, so the order of freed
handles is free.

Flow control
------------

``desc_ready`` is low during a core reset and its counter sweep, in a cycle
given to a maintenance slot, and while any slice or bank lacks a credit. The
free links are never stopped.

Each ``txdN_ready`` follows its own link only. It is low during a core reset
and its counter sweep. Afterwards it is a register that is high in a cycle
when at most two transfers of the link are held in its port register and
skid buffer. A link's transfers wait while the counter bank of the oldest
one has no decrement credit left, and the other links go on, so a link stops
only for the bank of its own oldest transfer. Transfers behind it wait as
well, whatever their bank, so a transmit-done for an idle bank can wait
behind one for a busy bank, and the latency bound of the last decrement
then holds only from the cycle in which it becomes the oldest. When that
transfer stops,
``txdN_ready`` stays high for two more transfers and falls at the second
edge. It rises at the edge at which that transfer moves on. Every transfer
made while ``txdN_ready`` is high is kept, however many follow one another,
so no transmit-done is ever lost. Transmit-done transfers of one link reach
the counter banks in the order of the link. Those of different links reach
them in an order that is free, except that the oldest transfers of the
links that carry one handle in the same cycle move on together. Among links
waiting for one bank, every link is served within four groups of one handle sent to that bank.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An increment and up to four decrements of one handle in one cycle
     - Combined into one change before the cache
   * - A descriptor, and a transmit-done of its handle transferred at its
       acceptance edge or later
     - The descriptor counts first, whichever descriptor's copy the
       transmit-done belongs to, so the handle is not freed while the
       descriptor's copies are outstanding
   * - A transmit-done transferred before the acceptance of a descriptor of
       its handle
     - With the bank idle the transmit-done counts first. If it waited for a
       decrement credit or in a busy bank the order is free. When it counts
       after the descriptor its zero frees nothing, and the handle is freed
       once, after the transmit-done of the descriptor's last copy
   * - A descriptor without copies, and a later descriptor of its handle
     - A later descriptor accepted 1 to 6 cycles after it takes over its
       free, so the handle is freed once, after the transmit-done of the
       later descriptor's last copy. One accepted later finds the handle
       freed, 15 cycles after the first when the bank is idle, and counts
       afresh. With the bank busy the order is free
   * - A decrement for a handle whose entry waits in the cache
     - Merged into that entry, whose read-modify-write then waits one cycle.
       Back-to-back decrements of one handle are taken every cycle
   * - An update for a handle whose read-modify-write is in flight
     - Takes a new entry, which waits until the write has completed
   * - Two updates of different counters in one SRAM word
     - Independent. The write touches only its own byte lane
   * - A descriptor and a ring access on one slice's tables
     - Never in one cycle. The ring access takes a maintenance slot in which
       ``desc_ready`` is low
   * - A ring write of a node that a queued walk will read
     - The write waits for its slot's marker in the walk queue, so every walk
       queued before the slot reads the old node and every later one the new
   * - A ring write of a head entry and a descriptor of that group
     - A descriptor accepted before the slot reads the old entry, one after
       it the new
   * - A ring access during a core reset
     - Completes if it was acknowledged, else is answered as aborted. An
       access is acknowledged once its table read or write, or its register
       access, has been made, so a node-table access whose marker the reset
       clears from the walk queue is answered as aborted. An aborted access
       carries zero data and has not changed the table

Ring
----

The ring runs from ``ring_in`` through ``u_slice0``, ``u_slice1``,
``u_slice2``, ``u_slice3`` and the top's node to ``ring_out``. Each node
registers the ring on ``ring_clk``. A packet is five consecutive flits with
``valid`` high, header first, and packets are separated by at least one
idle cycle.

.. list-table:: Header flit
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``response``
     - 15
     - 0 in a request, 1 in a response
   * - ``node``
     - 14:12
     - 0 to 3 for ``u_slice0`` to ``u_slice3``, 4 for the top
   * - ``write``
     - 11
     - 1 for a write
   * - ``space``
     - 10:9
     - 0 head table, 1 node table, 2 registers. 3 is reserved, and in a
       response marks an access aborted by a core reset. A request for
       space 3 is therefore always answered as aborted
   * - ``address``
     - 8:0
     - Table word, or register number

Flits 1 to 4 carry data bits 15:0, 31:16, 47:32 and 63:48. A read request
carries zero data. A node takes each request addressed to it off the ring,
performs it, and then sends a response with the request's header fields,
``response`` set, and the word read (for a read) or the request's word (for a
write). Every other packet is passed on unchanged. The top's node, the last on
the ring, takes off every request that it does not serve, so a request for
a node that does not exist, or for a node that is still serving an earlier
one, produces nothing at ``ring_out``. The host sends a request only
when no earlier request is outstanding. ``ring_clk`` may stop while no ring
access is outstanding.

With the core out of reset, the response to a table or register access
begins at ``ring_out`` within 60 ``ring_clk`` cycles of the last flit of its
request at ``ring_in``. For a node-table access the bound holds when the
walks queued ahead of it in the slice hold 16 copies or fewer each and the
slice's copy link sends one copy a cycle, because the access waits for its
marker, which waits for those walks. A stalled copy link delays it without
bound. After a ring reset, a table access of a slice that is still
completing one taken before the reset is served once that access has
completed, outside the 60-cycle bound.

A table access reads or writes one whole 64-bit word, that is two adjacent
entries, in one maintenance slot. A slice has no registers. Space 2 and 3 of
a slice, and space 0, 1 and 3 of the top, answer with zero data and write
nothing. These accesses, and register accesses, take no maintenance slot.

.. list-table:: Top registers (node 4, space 2)
   :header-rows: 1

   * - Address
     - Register
     - Access
   * - 0 to 3
     - Underflow count of bank 0 to 3, 16 bits, saturating
     - read, a write clears
   * - 4 to 7
     - Overflow count of bank 0 to 3, 16 bits, saturating
     - read, a write clears
   * - 8 to 11
     - Cycles in which a transmit-done for bank 0 to 3 waited for a
       decrement credit, 16 bits, saturating
     - read, a write clears
   * - 12 to 15
     - Entries in use in the cache of bank 0 to 3
     - read

Registers read as zero above bit 15 and at unlisted addresses. A write
clears the counter, and events of the cycle in which the clear acts are
counted after it, so none is lost.

Resets
------

Both resets are active low and asynchronous at the top's pins. Each is held
low for at least 40 ns (four ``ring_clk`` periods).

A core reset (``rst_n``) clears every register on ``clk`` in both levels and
then clears every counter by a sweep of 128 cycles. ``desc_ready`` and every
``txdN_ready`` stay low, and ``copyN_valid`` and ``freeN_valid`` low, from
the fifth ``clk`` edge after ``rst_n`` falls until the sweep ends.
``desc_ready`` and every ``txdN_ready`` rise at most 140 cycles after
``rst_n`` rises. The tables keep their contents. The ring keeps running, and
a ring access that the core had not acknowledged is answered as aborted.

A ring reset (``ring_rst_n``) clears every register on ``ring_clk`` that
holds state. ``ring_out_valid`` is low from the fifth ``ring_clk`` edge after
``ring_rst_n`` falls, and after the reset until a packet arrives. After
``ring_rst_n`` rises, the ring takes a packet whose first flit arrives at
the fifth ``ring_clk`` edge or later, also when the synchronizer resolves
the rise one edge late. One that begins earlier is either taken whole or
lost whole. A lost packet produces nothing at ``ring_out`` and changes no
table. The core keeps running and no descriptor, copy or count is
affected. A table write that the core had already taken is completed, and
no response is sent for it. A ring reset can also cut a response that is
leaving ``ring_out``, so the host discards a packet of fewer than five
flits, and no request is outstanding after a ring reset.

With both resets together no response is sent for an access that was under
way, and a table write is made only if the core had made it before the core
reset acted.

The neighbours' resets
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asserted only together with the resets of the buffer manager
and the queue managers, so that no handle, copy, credit or transmit-done from
before the reset survives it. A copy or transmit-done from before a core
reset would otherwise meet counters that the sweep has cleared.

Latency
-------

The descriptor-to-copy latency is counted from the edge at which the west
port register takes the descriptor to the edge at which the east port
register takes its first copy. It is 9 cycles on every link when the
slice's walk queue is empty and the link has a credit, against a bound of
11.

The transmit-done-to-free latency is counted from the edge at which the east
port register takes the last transmit-done of a handle to the edge at which
the west free port register takes the handle. The bank is idle when it
holds no update of another handle in its cache, its read-modify-writes or
its free queue. The latency is then 9 cycles at every
spacing of the handle's own decrements, against a bound of 10. A descriptor
of the handle without copies, accepted at the last transmit-done's edge or
up to six cycles before it, holds the free until its own count is known:
the handle is then freed 15 cycles after that acceptance, 9 to 15 cycles
after the transmit-done.

Slice ports
-----------

The slice ``erc_slice`` takes no parameter. Its index enters on
``slice_id``, which the top ties. Its resets are synchronous, from the top's
reset pipeline.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - north
     - Clocks
   * - ``core_reset_n``, ``ring_reset_n``
     - in
     - 1, 1
     - north
     - Synchronous resets on ``clk`` and ``ring_clk``
   * - ``slice_id``
     - in
     - 2
     - south
     - Slice index, tied at the top
   * - ``in_desc_valid``, ``in_desc_data``
     - in
     - 1, 48
     - west
     - Descriptor broadcast
   * - ``in_slot``, ``in_slot_slice``
     - in
     - 1, 2
     - west
     - Maintenance slot, and the slice it was granted to
   * - ``copy_valid``, ``copy_data``
     - out
     - 1, 62
     - east
     - Copy link
   * - ``copy_credit``
     - in
     - 1
     - east
     - Copy credit return
   * - ``count_valid``, ``count``
     - out
     - 1, 5
     - south
     - Count report of one descriptor
   * - ``slot_req``
     - out
     - 1
     - south
     - One-cycle pulse asking for one maintenance slot
   * - ``walk_credit``
     - out
     - 1
     - south
     - One walk queue credit returned in each cycle it is high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - north
     - Ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - north
     - Ring output
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - north
     - Chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``

The slice's ingress register takes ``in_desc_valid``, ``in_desc_data``,
``in_slot`` and ``in_slot_slice`` in every cycle. ``count_valid`` and
``count`` are driven by a register that loads at the third edge after the
ingress register loaded the descriptor, for every descriptor (``count`` is
zero when the slice makes no copy), so the count report has a fixed
latency. A cycle with ``in_slot`` high has ``in_desc_valid`` low.

Every descriptor takes one walk credit of every slice. The slice returns it
on ``walk_credit`` after the lookup for a descriptor with no copy in the
slice, and otherwise when its walk leaves the walk queue, that is, when the
walker starts it, whether or not its link has a copy credit. The walk queue
has 16 entries, of which 15 are the ingress's credits and one is kept for a
slot marker.

A slice with a table access raises ``slot_req`` once. In the slot granted to
it, a head-table access is made at once in the lookup stage. A node-table
access enters the walk queue as a marker in the requesting slice only, in
the entry kept for it, and the walker spends one cycle there on the access.
A slice has at most one ring access outstanding.
