Alpena-ERC plan
===============

Alpena-ERC replicates multicast descriptors into per-port copies and keeps
the reference count of every buffer handle of one buffer quadrant. It takes
one descriptor a cycle from the buffer manager at the west edge and sends up
to four copies a cycle to the egress queue managers at the east edge. It
takes their transmit-done decrements, up to four a cycle, and returns a
handle to the free list at the west edge once its count is back at zero.
The chip carries four instances, one for each quadrant.

The design has two levels. The partition ``erc_slice`` is hardened once and
placed four times, as ``u_slice0`` to ``u_slice3`` from west to east. A
slice serves a group of 16 ports. It holds a group head table and a
replication node table and walks the port list of each descriptor's group.
The top ``erc_top`` holds the descriptor ingress, the count merge, four
counter banks with their update caches, the transmit-done ports, the bus
stations and the last ring node. The kit is ASAP7. The specification's
core clock ``clk`` is 1.0 GHz at the SS corner (0.63 V, 100 C). Release 3.0
is closed with ``clk`` at 0.909 ns (1.1 GHz), a speed grade that contains
the specification's clock, and its function is the same cycle for cycle at
every port.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Unit
     - Function
   * - Slice
     - ``slice_ingress``
     - Registers the broadcast at the slice's west pins and decides whether
       the slice has copies of the descriptor
   * - Slice
     - ``slice_head_lookup``
     - Reads the group head entry at a fixed latency, drives the count
       report and writes the walk queue
   * - Slice
     - ``slice_walk_queue``
     - Holds 16 pending walks and slot markers, and returns walk credits
   * - Slice
     - ``slice_walker``
     - Follows the node list one node a cycle, with no gap between lists,
       and forms the copies
   * - Slice
     - ``slice_copy_port``
     - Copy link register and copy credit counter
   * - Slice
     - ``slice_table_access``
     - Core side of a ring access. Requests a maintenance slot and makes
       the table access in it
   * - Slice
     - ``slice_ring_node``
     - Ring node on ``ring_clk``
   * - Top
     - ``erc_ingress``
     - Descriptor port register, walk credits, increment credits,
       maintenance slots and the broadcast register
   * - Top
     - ``erc_count_merge``
     - Handle delay line and the sum of the four count reports into one
       increment
   * - Top
     - ``erc_txd_port``
     - Transmit-done port registers, skid buffers, ``txdN_ready``, the
       decrement credit counters and the send decision
   * - Top
     - ``erc_bank`` (four)
     - Update cache, read-modify-write over four counter register files,
       free queue, counter sweep and both credit grants
   * - Top
     - ``erc_free_port``
     - Freed-handle port registers
   * - Top
     - ``erc_station``
     - Pipeline station of a given width on a long bus
   * - Top
     - ``erc_ring_top``, ``erc_ring_top_core``
     - Last ring node and its core side with the error, stall and
       occupancy registers
   * - Both
     - ``erc_sram_256x64``, ``erc_rf_128x64``, ``erc_clock_gate``,
       ``erc_sync``, ``erc_reset_sync``
     - Wrappers of the memories, the clock gate cell and the synchronizers

One hardened view serves all four instances, because the slice takes no
parameter. Its index enters on the tied pins ``slice_id``. The top's
one sizing parameter is ``CACHE_DEPTH``, the entries of each bank's cache
(27 or more planned, 8 to 32 accepted, set from the placed cell count).

Data flow
---------

The west port register in ``erc_ingress`` takes a descriptor and the
broadcast register sends it to all four slices. Each slice reads its head entry
for the group at a fixed latency, reports its copy count to the top, and
queues a walk when it has copies to make. The walker follows the node list
and sends one copy a cycle on the slice's copy link to the east edge. A
unicast descriptor reads no table. Only the slice named by ``dport[5:4]``
makes its one copy, which the walker forms without a read.

The four count reports of a descriptor reach ``erc_count_merge`` at fixed
offsets. The descriptor's handle arrives there from the broadcast register
through a delay line of the same length, and the sum leaves as one increment
for the bank of the handle. Transmit-done decrements enter at the east edge
and pass the skid buffers of ``erc_txd_port`` to the banks. A bank merges
the updates of a handle in its cache and applies them to the counter with
one read-modify-write of a register file. When the count reaches zero, the
handle is queued on the bank's free link and runs west along the strip to
the free port registers.

Tables are loaded over a register ring on ``ring_clk``. It enters at the
north edge, passes the four slices and the top's node, and leaves at the
north edge. A ring access to a table uses a maintenance slot in the
descriptor stream.

Pipeline
--------

Each table below gives the clock edge at which a stage's register loads,
counted from the edge at which the first register of the path takes the
transfer. A channel is named by the slices on its two sides
(channel 1 to 2 lies between ``u_slice1`` and ``u_slice2``).

.. list-table:: Descriptor to copy
   :header-rows: 1
   :widths: 40 24 18 18

   * - Stage
     - Unit
     - ``u_slice0``, ``u_slice1``
     - ``u_slice2``, ``u_slice3``
   * - West port register
     - ``erc_ingress``
     - 0
     - 0
   * - Broadcast register
     - ``erc_ingress``
     - 1
     - 1
   * - Descriptor station in channel 1 to 2
     - ``erc_station``
     -
     - 2
   * - Slice ingress register
     - ``slice_ingress``
     - 2
     - 3
   * - Head table read
     - ``slice_head_lookup``
     - 3
     - 4
   * - Head entry register
     - ``slice_head_lookup``
     - 4
     - 5
   * - Count report register and walk queue entry
     - ``slice_head_lookup``
     - 5
     - 6
   * - First node read
     - ``slice_walker``
     - 6
     - 7
   * - Copy register
     - ``slice_copy_port``
     - 7
     - 8
   * - Copy station in channel 2 to 3
     - ``erc_station``
     - 8
     -
   * - East port register
     - ``erc_top``
     - 9
     - 9

The table holds for a slice whose walk queue is empty and whose link has a
credit. Each later node of a list is read one cycle after the one before,
because the node word read in one cycle gives the next address in the next.
Every path holds one top station, on its longer leg. It is on the copy bus
for ``u_slice0`` and ``u_slice1`` and on the descriptor bus for ``u_slice2``
and ``u_slice3``, which gives all four links the same latency.

.. list-table:: Increment
   :header-rows: 1
   :widths: 58 28 14

   * - Stage
     - Unit
     - Edge
   * - West port register
     - ``erc_ingress``
     - 0
   * - Broadcast register
     - ``erc_ingress``
     - 1
   * - Handle delay line, first of six registers
     - ``erc_count_merge``
     - 2
   * - Count reports of ``u_slice0`` and ``u_slice1``
     - ``slice_head_lookup``
     - 5
   * - Count reports of ``u_slice2`` and ``u_slice3``, report registers of
       the first two
     - ``slice_head_lookup``, ``erc_count_merge``
     - 6
   * - Report registers of the last two, sum of the first two
     - ``erc_count_merge``
     - 7
   * - Increment register, one copy beside each bank
     - ``erc_count_merge``
     - 8
   * - Match register
     - ``erc_bank``
     - 9
   * - Cache entry
     - ``erc_bank``
     - 10

The increment joins the transmit-done path below at the match register. A
descriptor whose four counts are all zero has its handle at the
west free port register at edge 15 when the bank is idle.

.. list-table:: Transmit-done to freed handle, bank idle
   :header-rows: 1
   :widths: 58 28 14

   * - Stage
     - Unit
     - Edge
   * - East port register
     - ``erc_txd_port``
     - 0
   * - Skid output register, east margin
     - ``erc_txd_port``
     - 1
   * - Lane register beside the bank
     - ``erc_bank``
     - 2
   * - Match register
     - ``erc_bank``
     - 3
   * - Cache entry
     - ``erc_bank``
     - 4
   * - Register file read address
     - ``erc_bank``
     - 5
   * - Add, write and free queue
     - ``erc_bank``
     - 6
   * - Bank output register
     - ``erc_bank``
     - 7
   * - Freed-handle station
     - ``erc_station``
     - 8
   * - West free port register
     - ``erc_free_port``
     - 9

When the previous decrement of the same handle is one cycle ahead, the later
one merges into the entry of the earlier one, which then issues at edge 5.
When it is two cycles ahead, the later one takes a new entry at edge 4. In
both cases the handle reaches the west free port register at edge 9, as in
the idle case. The bound holds with the bank idle, which leaves it at
least ``BASE_CREDITS`` credits and spends one a cycle on the decrements of
one handle, and with no transfer for another bank ahead of the last
decrement on its link. A descriptor of the handle without copies, accepted
at the last decrement's edge or up to six edges before it, is the one case
outside the bound: its count is known only at edge 8 of its own path, so
the handle reaches the west free port register at edge 15 of that path, 9
to 15 cycles after the decrement (section Ordering rule).

.. list-table:: Latency bounds, in cycles of ``clk``
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - Specification
     - Pipeline
     - Margin
   * - Descriptor at the west port register to first copy at the east port
       register
     - 11
     - 9
     - 2
   * - Last decrement at the east port register to freed handle at the west
       port register, bank idle
     - 10
     - 9
     - 1

The counts are the same at the speed grade as at 1.0 GHz. The testbench
checks exactly 9 cycles on each path, so the grade adds no stage to either
of them, and timing at the shorter period is closed within the stages
above.

The stations divide the two long buses where the wire alone would set the
cycle, as superpipelining divides the longest stages of a pipeline
("Techniques to Improve Performance Beyond Pipelining: Superpipelining,
Superscalar, and VLIW", Gaudiot, Kang and Ro, section 0.2.1, Concepts and
Benefits). Section 0.2.2 of the same text, Design Challenges, sets the
limit of such division by register delay and clock skew. A bus therefore
gets one station on its long leg and no more, and the clock tree bounds the
skew at the slice ports.

Ordering rule
-------------

A descriptor counts from the edge at which it is accepted, ahead of every
transmit-done of its handle transferred at that edge or later. The rule
covers the transmit-dones of its own copies and those of an earlier
descriptor of the handle whose copies are still out. The increment path has
a fixed length and never stalls, because a descriptor is accepted only with
an increment credit for the bank of its handle. The increment loads the
match register at edge 9 and enters the cache at edge 10.

The earliest copy leaves the east port register at edge 9. A queue manager
that registers it at edge 10 and returns its transmit-done in the next cycle
gives a transmit-done at the east port register at edge 11, which enters the
cache at edge 15. For its own copies the rule asks for one cycle between the
two and the pipeline gives five, a margin of four cycles. A stall on the
copy or decrement side only adds to it.

A transmit-done of an earlier descriptor's copy can transfer at any edge. One
transferred at edge 5 or later is compared in the match stage at most one
cycle before the increment, so the two join one group, the increment
forwards to it, or it hits the increment's entry. One transferred at edges 0
to 4 reaches the cache ahead of the increment, and with the bank idle its
RMW is pending at its own edge 5, which is edge 5 to 9 of the increment. The bank keeps such a zero from freeing the
handle. Each RMW compares its key with the five places that an increment
passes in those cycles, stages 3 to 5 of the handle line (the registers
that load at edges 5, 6 and 7 of the table above), the increment register
and the match register. A zero whose key matches one of them is written,
and its key passes through the free queue marked dead, without a free. The increment then reaches an entry that issues
after that write, and its RMW frees the handle if the counter nets to zero
there. Otherwise the last transmit-done of the new copies frees it.

In the pending cycle of an RMW of an idle bank the five places hold exactly
the descriptors accepted at the transfer edge of its last transmit-done or
in the four edges before it. A transmit-done transferred before the
acceptance therefore frees the handle, and the descriptor then counts and
frees on its own. An increment past edge 9 is already in the RMW's entry
or in an entry that issued before it, because one waiting entry at
most is kept per handle and a hit on an entry that has just issued takes a
new one.

Two orders are free, and the interface states both. A transmit-done that
waited for a credit, or in a busy bank, may be counted after a descriptor
of its handle accepted after its transfer, and the handle is then freed
once, after that descriptor's copies. A descriptor without copies has its
RMW pending at edge 11, when the five places hold the descriptors accepted
two to six edges after it, and one accepted at the next edge has joined its
entry by a forward. A later descriptor of the handle accepted one to six
edges after it therefore takes over its free, in an idle or a busy bank, and
the handle is freed once, after the later descriptor's copies.

An increment and decrements of one handle that reach a bank in the same
cycle are combined into one change before the cache, and the entry records
that it holds an increment.

Maintenance slots
-----------------

The lookup reads a head table and the walker a node table in almost every
cycle of the sustained workload. A ring access takes its table cycle from
a maintenance slot instead. The slice's ring node collects a request packet and
raises a request to the core side. ``slice_table_access`` copies the
request's operands into ``clk`` registers and pulses ``slot_req``.
``erc_ingress`` grants pending requests one at a time, in round-robin order
from the slice served last. It holds ``desc_ready`` low in the cycle after
the grant. The broadcast that carries ``in_slot``, with the granted slice in
``in_slot_slice``, then carries no descriptor.

In the granted slice a head-table access is made at once, in the lookup
stage that a descriptor would have used. A node-table access enters the walk
queue as a marker, behind the walks queued before the slot, and the walker
spends one cycle on the access when it reaches the marker. Every walk
queued before the slot reads the old node word, and every later walk the
new one. An access reads or writes one 64-bit word, two adjacent entries,
because ``fakeram_256x64`` has no write mask.

The slot flag enters a marker only in the slice named by ``in_slot_slice``,
and only for that slice's pending node-table access. That access is made
only at its own marker. The marker takes the one walk queue entry kept
outside the ingress's credits and returns no credit when it leaves. Since a
slice has at most one ring access outstanding, the kept entry is free
whenever a slot arrives.

The walker keeps its node pointer and node word in registers while it
serves a marker or waits for a copy credit. It uses SRAM output only in the
cycle after a read, since the SRAM model drives unknown data after a cycle
without one.

Flow control
------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Credit or signal
     - Held by
     - Rule
   * - Walk credits
     - ``erc_ingress``, 15 for each slice
     - Each descriptor takes one credit of each slice. The slice returns
       it on ``walk_credit`` when the walk leaves its queue, or after the
       lookup for a descriptor without copies there
   * - Copy credits
     - ``slice_copy_port``, 12 for each link (16 in release 1.3)
     - A copy is sent only with a credit. ``copyN_credit`` returns one
   * - Increment credits
     - ``erc_ingress``, for each bank
     - A descriptor is accepted only with a credit for the bank of its
       handle, which keeps one cache entry free until the increment arrives
   * - Decrement credits
     - ``erc_txd_port``, a counter for each bank
     - The decrements of one handle sent from the east margin in one cycle
       take one credit of its bank. ``dec_credit`` grants up to four a
       cycle, and a link waits only while its own head's bank has none
   * - ``txdN_ready``
     - ``erc_txd_port``, for each link
     - Follows the link's own port register and skid buffer

The walk queue has 16 entries, the 15 that the credits cover and the one
kept for a marker. A walk credit of ``u_slice2`` or ``u_slice3`` passes one
station each way. With the walker keeping up, it is counted again in
``erc_ingress`` and can admit a descriptor 11 cycles after the descriptor
that took it. Fifteen credits thus sustain one descriptor a cycle.

The copy credits of ``u_slice0`` and ``u_slice1`` pass the copy station in
channel 2 to 3 on their way west. The credit loop is then 8 cycles for
``u_slice0`` and ``u_slice1`` and 6 cycles for ``u_slice2`` and
``u_slice3`` with a queue manager that answers in the next cycle. The 12
credits of each link sustain one copy a cycle while the queue managers keep
to the turnaround limits of the interface chapter (section Copy link
credits).

Because the increment path cannot stall, cache entries for increments are
reserved at the ingress. ``erc_ingress`` starts each bank at zero increment
credits after a core reset. A bank grants credits on ``inc_credit`` once its
sweep has ended, up to its maximum.

Decrements are covered by credits in the same way. Each bank grants
decrement credits on ``dec_credit``, up to four a cycle, and
``erc_txd_port`` counts them for each bank beside its skid buffers. A bank
keeps its full number of decrement credits under way only in a burst, while
its lane registers see two or more groups in a cycle, and fewer otherwise,
since credits that wait at the port count as entries. The
oldest transfers of the links that carry one handle are sent together for
one credit, and a registered first link of each bank, which moves to the
first link refused, keeps the links of one bank in turn. A link sends its
oldest transfer only when the credits of that transfer's bank cover it, so
a link waits only for its own head's bank and the other links go on. ``txdN_ready`` of each link follows that link's own port register
and skid buffer, two entries deep, and no transfer is lost. A bank grants a
credit of either kind only while its registered count of committed entries
(entries in use, increment credits held up to ``COUNTED_CREDITS``,
decrement credits granted and not
yet past its lane registers, and the groups of its match register) stays
within ``CACHE_DEPTH``. An increment whose credit was not counted can take
the count one past the depth (two at depths 8 and 9), and the bank chapter
shows that the entries in use never exceed it. A bank stops nothing but its
own decrements. ``dec_credit`` crosses the strip
from the bank to a landing register beside the skid buffers, and the
decrements cross it from the skid output registers to the lane registers
beside the banks, so no single-cycle path runs between the east margin and
a bank's state. The register files issue in each cycle at most as many
read-modify-writes as the free queue has places left after its queued
handles and the read-modify-writes in flight, less one while the queue is
empty, so the queue never overflows.

The bank chapter derives both credit maxima for each depth, the skid depth,
the free queue depth and the floor of ``CACHE_DEPTH``. The sustained
workload with handles in turn runs at full rate from a depth of 13, also
with queue-manager delays that put four handles of one file into one bank,
and with handles in random bank order from 19, where the bank's count takes
only one increment credit held, an estimate until the testbench measures
it. From 19 the handles of one bank alone also run at one descriptor a
cycle. ``CACHE_DEPTH`` is 19, its floor.

Clocks
------

``clk`` (0.909 ns, the 1.1 GHz speed grade) and ``ring_clk`` (10 ns) enter
at the north edge and are asynchronous to each other. In the ``shift`` mode
both run at 10 ns. The specification's ``clk`` is 1.0 ns. The grade
contains it, since every latency in cycles is the same and the block's
share of every port path is smaller at the grade. The constraints chapter
(section Specification clock) gives the flat timing that checks the
layouts at 1.0 ns.

The top's ``clk`` tree drives the four slices' clock pins, the top's
registers, and the clock gates of the 16 register files' read and write
ports, which sit in their banks' trees. Each slice has a tree behind its
clock pin. Every memory takes its clock through a clock gate of its own,
enabled by the memory's own enable (a slice SRAM's ``enable``, a register
file port's ``read_enable`` or ``write_enable``), so a memory sees a clock
edge only in a cycle with an access. The memories' timing views charge
their clock-pin energy on every edge, enabled or not, and in release 1.4
that energy was 129 mW of the 285 mW drawn on the workload
(``runs/power_breakdown.rst``). A register file's two gates stand beside
its clock pins and drive them directly. The top's tree delays its registers by the slices' insertion
delay, so the registers on the two sides of every slice port lie within
5% of the period (45.45 ps) of the mean clock arrival at all the clock's
registers at every corner, as sign-off checks. ``ring_clk`` has a separate small tree to
the ring node in each slice's north band and to ``erc_ring_top``.

Each ring node meets the core in a four-phase handshake. The table lists
the crossings of one node, the same at all five, and those of the two reset
pins.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Signal
     - From
     - To
     - Crossing
   * - Request
     - ``ring_clk``
     - ``clk``
     - ``erc_sync``
   * - Ring reset
     - ``ring_clk``
     - ``clk``
     - ``erc_reset_sync``, which clears the core side's acknowledge and
       read data
   * - Request operands (write, space, word, data)
     - ``ring_clk``
     - ``clk``
     - No synchronizer. Held while the request is high, and copied into
       ``clk`` registers once when the synchronized request rises
   * - Acknowledge
     - ``clk``
     - ``ring_clk``
     - ``erc_sync``
   * - Core reset
     - ``clk``
     - ``ring_clk``
     - ``erc_reset_sync``, which lets the ring node answer an
       unacknowledged access as aborted
   * - Read data and abort flag
     - ``clk``
     - ``ring_clk``
     - No synchronizer. Held while the acknowledge is high
   * - ``rst_n`` pin
     - none
     - ``clk``
     - ``erc_reset_sync`` at the top
   * - ``ring_rst_n`` pin
     - none
     - ``ring_clk``
     - ``erc_reset_sync`` at the top

The core side's acknowledge and read data are cleared by the falling
request or by the ring reset, and the core reset alone never clears them.
An acknowledged access therefore completes, and only an unacknowledged one
is aborted. Held operands and read data are stable for two cycles of the
receiving clock or more before they are used, and the constraints chapter
gives the bound that it places on every crossing.

Resets
------

Each reset has one synchronizer at the top, near its pin on the north edge.
Its output is a synchronous reset, and one register in each destination's
path carries it to each top unit and to the slices' ``core_reset_n`` and
``ring_reset_n`` pins. All these paths have the same depth, and the four
slices and the top's units leave reset at the same edge. Every register
except the synchronizers has a synchronous reset or none, and the contents
of a register without one are used only under a valid bit that has one.

A core reset acts on all units at the fourth edge of ``clk`` after
``rst_n`` falls at the latest, three edges for the synchronizer with a late
resolution and one for the reset register. The output port registers are
low after the fifth edge. A ring reset acts in the same way on
``ring_clk``, and ``ring_out_valid`` is low after the fifth edge of
``ring_clk``.

The input register of each slice's ring node has no reset and samples the
ring during a ring reset. Each ring node counts flits only after an idle
cycle at its last reset edge or later, so a packet that the end of the
reset cuts is dropped whole by ``u_slice0``, and the later nodes never see
it. Packets are separated by an idle cycle, so one whose first flit arrives
at the fifth edge after ``ring_rst_n`` rises is taken with either
synchronizer resolution.

After a core reset each bank writes zero to one word of each of its four
register files per cycle, 128 cycles in all. ``desc_ready`` and the four
``txdN_ready`` stay low, and the banks grant no increment credit and the
copy ports drop returned credits, until the sweep ends. The bound of 140
cycles from ``rst_n`` rising to ``desc_ready`` rising is met as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles, at most
   * - Synchronizer, with one edge for a late resolution
     - 3
   * - Reset register to the units
     - 1
   * - Counter sweep
     - 128
   * - Sweep done, first increment credit and its count in ``erc_ingress``
     - 3
   * - ``desc_ready`` register
     - 1
   * - Total
     - 136

The interface chapter gives both resets a minimum length of 40 ns, four
``ring_clk`` periods. A reset must be taken cleanly, at one edge at least,
by each synchronizer that samples it, and the slowest of these run on
``ring_clk``. A low level of 40 ns spans four rising edges of ``ring_clk``
or more. Only an edge close to either end of the level can leave the first
synchronizer stage to resolve either way, so three edges at least take the
reset cleanly. This holds for ``ring_rst_n`` at its synchronizer, and for
the core reset at each ring node, whose synchronizer sees the level after
the ``clk`` synchronizer and the reset register have delayed each of its
ends by 3 to 4 ``clk`` cycles (2.7 to 3.6 ns). The synchronized ring reset
then lasts three ``ring_clk`` cycles at least, which is 33 ``clk`` cycles
at the core side's synchronizer, where two edges suffice. One clean edge
clears a pipeline of any depth, since the reset register only delays the
level and all stages reset together. Each side of a handshake thus sees the
other side's reset at one clean edge of its clock at least. Two
``ring_clk`` periods would already give one clean edge, and the other two
periods are margin.

``rst_n`` is asserted only together with the resets of the buffer manager
and the queue managers, as the interface chapter states.

Scan and test
-------------

Every register except the synchronizers is a scan flop with a synchronous
reset, since ASAP7's scan flops have no asynchronous reset. A chain holds
registers of one clock only.

.. list-table::
   :header-rows: 1
   :widths: 25 25 15 35

   * - Chains
     - ``scan_in`` bits
     - Clock
     - Registers
   * - 4k, 4k+1, 4k+2
     - ``scan_in[4k+2:4k]``
     - ``clk``
     - ``u_sliceK`` core
   * - 4k+3
     - ``scan_in[4k+3]``
     - ``ring_clk``
     - ``u_sliceK`` ring node
   * - 16, 17, 18
     - ``scan_in[18:16]``
     - ``clk``
     - Top core
   * - 19
     - ``scan_in[19]``
     - ``ring_clk``
     - Top ring node

Clock gates are ``ICGx*_ASAP7_75t_L`` cells behind ``erc_clock_gate``, with
the test enable tied to ``scan_en``, which lets each gated register shift. The
synchronizers are on no chain, and ``test_mode`` bypasses them, which puts
the reset pins and the handshake paths under direct control during test.
The chains are stitched in placement order after the first global
placement, and
the scan ports have 40% of the 10 ns shift period on each side.

Floorplan
---------

The die is 417.8 um wide and 167.1 um tall, 2.50:1 and 69,827 um2. The
four slices stand in a row from west to east, each 64.6 um wide and
109.4 um tall, with channels of 11.9 um between them, flush with the north
edge. A strip 55.6 um tall runs beneath them along the south edge and holds
the four banks with their register files. The ends of the row, about 62 um
wide each, hold the ports and the ring node. The strip's height follows
from the banks' synthesized cells at 45% of their regions and the width
from the aspect ratio, as the outline script derives it
(``runs/top_outline_depth19.rst``).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Region
     - Contents
   * - West end of the row, down to the band over the banks
     - Descriptor and free port registers, ``erc_ingress``
   * - Strip, west to east
     - Banks 0 and 1, the count merge with the freed-handle and credit
       stations, banks 2 and 3, each bank 98.1 um wide with its four
       register files
   * - East margin
     - Copy and transmit-done ports, ``erc_txd_port``, and
       ``erc_ring_top`` at its north end
   * - Channel 1 to 2
     - Descriptor station
   * - Channel 2 to 3
     - Copy station of ``u_slice0`` and ``u_slice1``
   * - North band of each slice
     - Ring node, table access path, ring, clock, reset and scan pins
   * - North ends of the channels
     - Reset synchronizers and reset registers, below the top's clock and
       reset pins

The positions follow the worst paths at placement and after routing,
measured at the 1.0 ns period of the earlier releases. The banks take the
strip's whole width, and their own paths were best with their synthesized
cells at 42 to 45% of their regions: at 30% the cache's logic spread and
lost 150 ps, and at 56% it lost 60 ps and left repair no room. At depth 19
and 45% the banks' worst path at placement was -38 ps, against -77 ps at
42% with the west ports in a column of the strip. The count merge stands
mid-strip between banks 1 and 2, so that no bank's increment register lies
more than half the strip from the sum, after the merge at the west end
missed by 229 ps to bank 3. The transmit-done port stands at the east edge:
its port registers hold a transfer while the skid buffer is full, and
placed mid-strip the port's inputs missed by 327 ps. The decrements and
their credits therefore cross up to the whole strip to banks 0 and 1,
register to register. Each bank's four register files stand in two pairs,
one at the west side of the bank's logic, mirrored so that their pins face
east, and one at its east side with their pins facing west. A gap behind
the inner file of a pair leaves room for the outer file's pins.

Inside a slice the two head-table SRAMs are stacked at the west side,
mirrored so that their pins face east, and the two node-table SRAMs are
stacked at the east side with their pins facing west. The lookup, walk
queue and walker lie between the stacks, which keeps the node pointer loop
(SRAM output to the next SRAM address in one cycle) short. The slice pins
are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Edge
     - Slice pins
     - Slice bits
     - Top bits
   * - West
     - ``in_desc_valid``, ``in_desc_data``, ``in_slot``, ``in_slot_slice``,
       below the head-table stack
     - 52
     - 110
   * - East
     - ``copy_valid``, ``copy_data``, ``copy_credit``, below the node-table
       stack
     - 64
     - 320
   * - South
     - ``count_valid``, ``count``, ``slot_req``, ``walk_credit``,
       ``slice_id``
     - 10
     - 0
   * - North
     - Clocks, resets, ring, ``scan_en``, ``test_mode``, scan chains
     - 48
     - 80

The top's west edge carries the descriptor and free links, the east edge the
copy and transmit-done links, and the north edge the ring, clocks, resets
and scan. Because the slices reach the north edge, the top's north pins lie
on M7 and reach the slices' north pins from above, since the slices use no
layer above M5.

Bus plan
--------

The slices route M1 to M5. The top's buses pass over the slices on M6, which
runs east and west, drop to the slice pins on M7 in the channels, and place
their repeaters and stations in the channels and the strip. Buses in the
strip and the margins use the top's layers up to M7. M8 and M9 carry power.
The measured columns are filled from the flat timing of the routed die and
from the testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 6 26 8 18 13 13

   * - Bus
     - Bits
     - Route
     - Layers
     - Stations
     - Flat slack
     - Latency in the testbench
   * - Descriptor broadcast
     - 52
     - Broadcast register over the slices, down to each slice's west pins
       in the west margin or a channel
     - M6, M7
     - One in channel 1 to 2, for ``u_slice2`` and ``u_slice3``
     - not yet measured
     - not yet measured
   * - Copy link of ``u_sliceK``, copy and credit
     - 64
     - East pins of ``u_sliceK`` over the slices east of it to the east
       port registers
     - M6, M7
     - One in channel 2 to 3, both ways, for ``u_slice0`` and ``u_slice1``
     - not yet measured
     - not yet measured
   * - Count reports
     - 4 x 6
     - South pins into the strip
     - up to M7
     - None. The reports of ``u_slice0`` and ``u_slice1`` are summed one
       cycle early
     - not yet measured
     - not yet measured
   * - Walk credits and slot requests
     - 4 x 2
     - South pins along the strip to ``erc_ingress``
     - up to M7
     - One for ``u_slice2`` and ``u_slice3``
     - not yet measured
     - not yet measured
   * - Handle to the count merge
     - 15
     - Strip, ``erc_ingress`` to ``erc_count_merge``
     - up to M7
     - The six delay registers
     - not yet measured
     - not yet measured
   * - Increments
     - 25
     - Strip, ``erc_count_merge`` to the banks
     - up to M7
     - None
     - not yet measured
     - not yet measured
   * - Handle line stages 3 to 5 to the free decisions
     - 39
     - Strip, ``erc_count_merge`` to every register file of the banks
     - up to M7
     - None
     - not yet measured
     - not yet measured
   * - Increment credits and sweep done
     - 8
     - Strip, banks to ``erc_ingress``
     - up to M7
     - None
     - not yet measured
     - not yet measured
   * - Decrements
     - 72
     - East margin to the banks
     - up to M7
     - None
     - not yet measured
     - not yet measured
   * - Decrement credits
     - 12
     - Banks to ``erc_txd_port``
     - up to M7
     - None
     - not yet measured
     - not yet measured
   * - Decrement stalls
     - 4
     - ``erc_txd_port`` to the top's ring node
     - up to M7
     - None
     - not yet measured
     - not yet measured
   * - Freed handles
     - 60
     - Strip, banks to the west free port registers
     - up to M7
     - One, under ``u_slice1`` and ``u_slice2``
     - not yet measured
     - not yet measured
   * - Ring
     - 17 each way
     - North band, through each slice and across the channels
     - up to M5 in the slices
     - None. Each node registers it
     - not yet measured
     - not yet measured

Power
-----

Each slice has M1 and M2 rails and M5 straps, and its supply pins are its M5
straps. The top has rails in its rows and M5 straps there, and a mesh of M8
and M9 over the whole die, which carry nothing else. Via stacks join the
mesh to the top's M5 straps, to the slices' M5 straps and to M5 straps laid
over each register file, which meet the files' M4 supply bars. The chip
feeds the mesh from its bumps on M9.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Layer
     - Width
     - Pitch, each net
     - Joins
   * - M1, M2
     - 0.018 um
     - rows
     - The top's cells. M2 to M5 by stacks under each M5 strap
   * - M5, top rows
     - 0.12 um
     - 4.32 um
     - M8 by stacks of two rows of cuts
   * - M5, slices
     - 0.216 um
     - 4.32 um
     - The slices' own straps and supply pins. M8 by stacks of two rows
   * - M5, register files
     - 0.216 um
     - 2.16 um
     - Three straps of each net in the middle of every file, at least
       1.3 um from its edges, to each M4 supply bar below and by stacks of
       two rows to every M8 strap above
   * - M8, east to west
     - 2.0 um
     - 6.0 um
     - M9 at every crossing, by a full array. The first ``VSS`` strap is
       centred 1.88 um from the die's south edge, which puts a ``VDD``
       strap 0.45 um from the middle of the slices' M5 straps
   * - M9, north to south
     - 2.0 um
     - 6.0 um
     - The bumps, each a pad of 16 um over several straps of its net

M8 and M9 are as dense as the kit allows, since 2.0 um is the widest strap
of either layer and straps that wide need 1.0 um between them. The stacks
hold two rows of cuts so that each takes only a few M6 and M7 tracks from
the buses that pass over the slices and the strip. A single row is not
made on the 0.12 um straps of the top's rows.

The 3% static drop limit per rail is shared between the levels, whose drops
add. A slice may drop 0.5% and the top 2.5%. The split follows the measured
figures: the slice drops 0.22%, so its share of 0.5% leaves it margin, and
the top takes the rest of the 3%.

Drop budget
~~~~~~~~~~~

The drop is analysed at the typical corner (0.70 V), where 2.5% is 17.5 mV,
with the power of the sustained workload. Each active SRAM is given 4 mW,
an estimate, because the kit's memories are abstract models. The analysis
adds it to the 5.4 mW that the register file's Liberty model gives at the
workload, so each file counts 9.5 mW. The table gives the figures of the
sign-off run of release 1.2 (``runs/top_power_grid.rst``). They bound
release 2.0, whose memory clock gates take a register file's Liberty power
from 5.4 mW to about 0.5 mW and a slice's run from 28.2 mW to 19.9 mW. Its
drops through both levels are 1.63% on ``VDD`` and 1.68% on ``VSS``
(``runs/release_2_0.rst``). All these figures were measured with ``clk``
at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power
     - Current, each rail
     - Share of 395 mA
   * - Register file, each of 16
     - 9.5 mW
     - 13.6 mA
     - 3.4%
   * - Slice, each of four (its own run)
     - 28.2 mW
     - 40.3 mA
     - 10.2%
   * - The top's cells
     - 11.6 mW
     - 16.6 mA
     - 4.2%
   * - Die
     - 276.5 mW
     - 395 mA
     - 100%

The 16 files put 218 mA into the bank region, about 40 mA on each 54 um
of it. The bumps are 54 um apart, nine columns in four rows over the die,
36 of each net, so a bump of the row through the strip carries about
40 mA. Each bump is a pad of 16 um, which the analysis feeds at every
crossing of its net's M8 and M9 straps under it.

Resistances are the kit's: 0.463 ohm per square on M5, 0.38 on M6 and 0.401
on M7, M8 and M9, and 11.8 ohm for a V4 or V5 cut, 8.2 for V6 and V7 and 6.3
for V8. The path from the worst file to its bump takes the following shares.

.. list-table::
   :header-rows: 1
   :widths: 22 48 16 14

   * - Part
     - Build and working
     - Resistance
     - Drop
   * - M4 bars to M5
     - 132 vias of two cuts on each net, 11.8 / 264
     - 0.045 ohm
     - 0.6 mV
   * - M5 straps
     - Three of 0.216 um, 2.14 ohm/um, each carrying 4.5 mA over 33 um and
       tapped every 6 um, i r L\ :sup:`2` / 8
     - 
     - 1.3 mV
   * - Stacks, M5 to M8
     - About 16 a file, each 6 cuts on V5, V6 and V7: 1.97 + 1.37 + 1.37
       ohm
     - 0.29 ohm
     - 4.0 mV
   * - M8 and M9
     - Each layer a sheet of 0.401 x 6.0 / 2.0 = 1.2 ohm per square in its
       own direction. 40 mA spread from the pad's edge (r0 = 9 um, the
       radius of a disc of the pad's area) over a share of R = 27 um:
       I R / 2 pi (ln(R / r0) - 1/2)
     - 0.11 ohm
     - 4.6 mV
   * - Total
     -
     -
     - 10.5 mV, 1.5%

The straps and stacks over the files take 6 mV, twice the 3 mV of four
straps and four-row stacks, which buys back M6 and M7 tracks for the buses.
The working underrates the mesh. With a single feed point at each bump
(r0 = 1 um) it gives 21 mV where sign-off measured about 18 mV, but with
pads it gives 4.6 mV where the last layout measured about 10 mV at the
files, because the analysis feeds a pad only at its crossings. Taking the
measured mesh share, the files drop about 16 mV, 2.3%, within the 17.5 mV
of the limit.

The routed top with this grid and 36 pads drops 2.39% on ``VDD`` and 2.63%
on ``VSS`` at the register file furthest east, 30 um beyond the last
column of pads (``runs/top_power_grid.rst``), so ``VSS`` misses the limit
by about the 3 mV that the thinner straps and stacks cost.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 12 26 16 46

   * - Level
     - Cells
     - Macros
     - Area estimate
   * - Slice
     - 22,000
     - 4 x 702 um2
     - 2,700 um2 of cells, 5,500 um2 in all, 10,200 um2 at 54%
   * - Top
     - 15,000 at ``CACHE_DEPTH`` 16
     - 16 x 281 um2
     - 1,900 um2 of cells, 6,400 um2 in all
   * - Die
     - 103,000
     - 32
     - About 64,000 um2

The 103,000 cells are placed cells. Layout adds hold buffers at the macro
inputs (the SRAMs need 50 ps of hold at every corner), scan hold repair and
the clock tree. The cells are therefore counted at the first synthesis and
again after the first placement with hold repair. ``CACHE_DEPTH`` is then
set, at or above its floor and within 8 to 32, to the value whose placed
total comes nearest 103,000 cells. A cache entry takes roughly 170 cells,
and the 64 entries of depth 16 are about 10,900 of the top's 15,000. Each
step of depth changes the die by about 680 cells, which gives about 97,600
cells at depth 8 and 113,900 at depth 32 before layout.

The first placed slice came out at about a fifth of its estimated cells, as
its run record shows. The slice outline, the die and the choice of
``CACHE_DEPTH`` therefore follow the placed sizes.

.. list-table:: Placed sizes (runs/index.rst)
   :header-rows: 1
   :widths: 30 23 23 24

   * - Level
     - Synthesis
     - Placed, after hold repair and routing
     - Estimate
   * - Slice, each of four
     - 3,286
     - 4,182
     - 22,000
   * - Top, at depth 16
     - 37,985
     - 63,749
     - 15,000
   * - Die
     - 51,129
     - 80,477
     - 103,000

The runs above are at ``CACHE_DEPTH`` 16, with the bank of the first RTL.
The buffer manager frees and reissues handles in any order of banks, and
with handles in random bank order the bank chapter's count needs a depth of
26 while every increment credit held takes room. With one increment credit
counted, the floor is 19, set by the chapter's bound on the entries in use,
and the testbench meets the rate there (``random_banks``: 1,000
descriptors, 4,000 copies and 4,000 decrements per 1,000 cycles). Each
step of depth adds about 2,400 synthesized cells at the top (73,736 at 26
against 57,282 at 19), about 3,000 once placed, so depth 20 would place
about 105,000 over both levels against the 102,000 of depth 19, and
``CACHE_DEPTH`` is 19, its floor.

.. list-table:: Sizes by depth (runs/top_outline_depth19.rst, runs/release_1_0.rst)
   :header-rows: 1
   :widths: 30 23 23 24

   * - Level
     - Synthesis
     - Placed, final
     - Estimate
   * - Top, depth 26
     - 73,736
     - 116,759
     - 15,000
   * - Top, depth 19
     - 57,282
     - 84,886
     - 15,000
   * - Slice, each of four
     - 3,285
     - 4,319
     - 22,000
   * - Both levels, depth 19
     - 70,422
     - 102,162
     - 103,000

The total of both levels at depth 19 lies within 5% of the estimate of
103,000, which the target check compares against. By kind it differs from
the estimate a great deal: each slice places about a fifth of its 22,000
cells, and the top about five times its 15,000, of which layout adds about
28,000 (setup repair on the strip's long wires about 20,500, hold repair
about 5,600, the clock tree about 1,250; ``runs/top_layout_cells.rst``,
``runs/top_outline_depth19.rst``). No logic is added or removed to reach a
size.

Without the placer's kept buffers the top's layout adds about 12,000 cells
instead of 28,000 (``runs/top_placement_repair.rst``, run E): setup repair
955 cells at placement and 1,075 in all, design repair about 5,800, hold
repair 3,831 and the clock tree 1,349. The slice's west inputs and ring
outputs took a minimum of -30 ps at the same time, and its hold repair
grew to 690 buffers.

.. list-table:: Planned size, corrected from the measured counts (run E)
   :header-rows: 1
   :widths: 30 23 23 24

   * - Level
     - Synthesis
     - Placed, final
     - First estimate
   * - Slice, each of four
     - 3,323
     - 4,428
     - 22,000
   * - Top, depth 19
     - 57,312
     - 69,215
     - 15,000
   * - Both levels, depth 19
     - 70,604
     - 86,927
     - 103,000

At its floor of 19 the placed total is 15.6% below the first estimate of
103,000. The size rule above would take ``CACHE_DEPTH`` to about 25 (some
2,900 placed cells a step) to come nearest that figure, but the entries
above the floor hold a key in no sequence found, so they would be logic
added to reach a size. ``CACHE_DEPTH`` stays at its floor, and the planned
size is corrected to the measured 86,927 placed cells: 4,428 for each slice
(3,311 of logic and scan flops, 164 port buffers, 127 of setup repair,
690 hold buffers and 136 clock buffers) and 69,215 for the top. The target check compares the placed
total with this figure, within 5%. The first estimate of 103,000 stands
beside it in the README.

Release 2.0 places 85,600 cells, 1.5% fewer: 4,487 in each slice and
67,652 in the top (``runs/release_2_0.rst``). Its clock gates add 4 cells
to each slice and 32 to the top. In the slice the layout adds 40 more setup
repair and 48 more hold buffers and 21 fewer clock buffers. At the top the
layout adds 641 more hold buffers and 95 more clock buffers, and leaves
2,454 fewer logic cells after timing repair than release 1.4's layout did.
Synthesis gives 57 cells more than in release 1.4, so that difference comes
from the layout's repair, whose cause was not traced.

Sizes and margins
-----------------

Placed outline
   The placed slice holds 815 um2 of cells (4,182 cells after hold repair)
   and 2,809 um2 of SRAMs. At 54% they need 6,690 um2 of core. The two
   stacked SRAMs with the gap that clears their M4 seam take 84.96 um, and
   the north band and the south pin band bring the core to 107.2 um, so the
   core is 62.4 um wide and the slice 64.6 by 109.4 um with its ring. The
   strip holds a register file (33.6 um) and the banks' logic over it at
   45% of the bank regions. At depth 19 each bank has about 1,775 um2 of
   synthesized cells, so the strip is 55.6 um tall and the die is 109.4 +
   55.6 + 2.2 = 167.1 um tall. At 2.5:1 it is 417.8 um wide, and the four
   slices with three channels of 11.9 um take 294 um of it, which leaves
   about 62 um at each end. The four banks of 98.1 um run from 8 um inside
   the east edge to the west edge, with the count merge (15 um) between
   banks 1 and 2. The west ports stand in the west end beside ``u_slice0``.
   At depth 26 the same rule with a 16 um column of the strip for the west
   ports gave 453.0 by 181.2 um (82,061 um2).

The rest of this section gives the estimates that the plan was made from.

Slice outline
   At about 0.12 um2 a cell, 22,000 cells take 2,700 um2, and the four
   ``fakeram_256x64`` take 4 x 16.72 x 42.0 um, about 2,800 um2. At 54%
   utilization the 5,500 um2 need 10,200 um2, which an outline of 87 x
   118 um gives. The height holds the two stacked SRAMs (84 um) with 34 um
   for the north band and the south pins. The width holds the two SRAM
   columns (33.4 um) with 53 um for the logic between them.

Die
   The width is 8 + 4 x 87 + 3 x 12 + 8 = 400 um and the height 118 + 42 =
   160 um, which gives the 2.5:1 outline and about 64,000 um2.

Channels
   The channels are 12 um wide, the most allowed. The larger station, in
   channel 2 to 3, holds 128 registers, which with their repeaters take
   about 5% of the channel's 1,400 um2. The rest carries the M7 drops to
   the slice pins (52 bits at 0.064 um pitch take 3.4 um) and the via
   stacks of the power mesh.

Strip
   A ``fakeregfile_128x64`` is 8.36 x 33.6 um. The strip's 42 um holds
   one row of register files with 8.4 um for routing. The bank region under
   ``u_slice2`` and ``u_slice3`` (186 x 42 um, about 7,800 um2) holds the
   16 files (4,500 um2) and leaves about 3,300 um2 for the banks' logic.
   The cache entries take about 1,400 um2 of cells at depth 16 and about
   2,700 um2 at depth 32, which would fill the region. The region is
   lengthened westward, or the strip made taller, at depths above
   about 24.

Tracks
   Each slice is 118 um tall, about 1,840 M6 tracks. The most loaded is
   ``u_slice3``, under the copy links of the three slices to its west (192
   bits), about 10% of its tracks. This leaves room for via stacks between
   the buses and for spacing where the flat timing shows coupling.

Wire legs
   With the stations placed as planned, a leg of a top bus is about 200 um
   at most, the distance from ``u_slice0``'s east pins to channel 2 to 3.
   The one longer leg is the increment credits from the banks to
   ``erc_ingress``, up to about 380 um. It runs from a register to one
   counter, and the flat timing of the first placed run decides whether it
   needs a station, which would lengthen the credit loop by one cycle.

Port budgets
   The specification's budgets of 400, 550 and 500 ps for the neighbours
   at the west edge, the copy links and the transmit-done links are 40%,
   55% and 50% of its 1.0 ns cycle. The grade takes the same shares of
   0.909 ns, 364, 500 and 455 ps, which leave 545 ps inside for the west
   ports, 409 ps for the copy ports and 454 ps for the transmit-done ports,
   before the 30 ps setup uncertainty. At 1.0 ns the specification's
   budgets leave 600, 450 and 500 ps, so every inside share is larger
   there. Each top port register
   sits in a margin within 8 um of its pin, so its inside path is a short
   wire and one buffer. At a slice data port the top's register and its
   leg of up to about 200 um get 60% of the cycle on an input and 70% on an
   output (545 and 636 ps), and the slice keeps the rest. Every slice
   budget is a share of the cycle, so a change of period moves the top's
   legs and the slice's paths together. The constraints chapter gives every
   budget of both levels and the legs that set them.

RTL freeze
----------

The RTL is frozen at commit d883237, the last change that a report called
for (the bank's credit grant, from the first sign-off of the top). From
there on the RTL changes only for a reason that a report, a review or a
failing test gives, and each such change is recorded in ``runs/``.
