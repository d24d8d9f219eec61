Counter banks
=============

Each of the four banks ``erc_bank`` keeps the 8-bit reference counters of
the handles with ``handle[1:0]`` equal to its number. A bank takes up to four
decrements and one increment a cycle, merges the updates of each handle in
its pending-update cache, and applies them to the counter with one
read-modify-write (RMW) of a register file. A handle whose counter reaches
zero leaves on the bank's free link. The bank holds the transmit-done links
when its cache runs short, and it pays out the increment credits that
``erc_ingress`` spends on descriptors.

This chapter uses the terms of the interface chapter. The outcome of an RMW
is the table in its section Reference counts, and the bank applies it
unchanged.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``reset_n``
     - in
     - 1, 1
     - Clock and synchronous reset from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates
   * - ``inc_valid``, ``inc_handle``, ``inc_count``
     - in
     - 1, 14, 7
     - Increment from ``erc_count_merge``, already steered to this bank.
       A count of 0 frees the handle at once
   * - ``inc_credit``
     - out
     - 1
     - Registered pulse, one increment credit for ``erc_ingress``
   * - ``dec_valid``, ``dec_handle``
     - in
     - 4, 4 x 14
     - Decrements from the skid registers of ``erc_txd_port``, steered to
       this bank
   * - ``hold``
     - out
     - 1
     - Registered. While it is high, ``erc_txd_port`` sends no decrement
   * - ``free_valid``, ``free_handle``
     - out
     - 1, 14
     - Freed handle, one a cycle at most, from the strip register
   * - ``sweep_done``
     - out
     - 1
     - Low from reset until the counter sweep has ended
   * - ``underflow_add``, ``overflow_add``
     - out
     - 8, 8
     - Amounts to add to the bank's error counts, saturated at 255
   * - ``occupancy``
     - out
     - 6
     - Cache entries in use, one cycle late

The bank has one parameter, ``CACHE_DEPTH``, the number of cache entries. It
works at every depth from 8 to 32.

Counters
--------

The bank has four register files ``fakeregfile_128x64`` behind
``erc_rf_128x64``, one per value of ``handle[3:2]``. A file holds 128 words
of eight counters. ``handle[10:4]`` selects the word and ``handle[13:11]``
the byte. Each file reads one word and writes one word a cycle, and a write
touches one byte through the bit mask, so an RMW of one counter never
disturbs another counter of its word. The 12 bits ``handle[13:2]`` are the
handle's key inside the bank.

After a reset the bank writes zero to words 0 to 127 of all four files, one
word a cycle, and ``sweep_done`` rises at the edge of the last write. The
bank grants no credit before then, and it expects no update. The sweep takes
128 cycles.

Cache
-----

The cache holds ``CACHE_DEPTH`` entries. An entry holds a key, a signed
change of 10 bits and a flag that records an increment. A change stays
within -512 to 511. Beyond these limits no outcome differs, because a
counter lies between 0 and 255 and the error amounts saturate at 255.

The five inputs of a cycle are combined first. Inputs with the same key form
one group, whose change is the increment's count, if the group holds the
increment, less one for each decrement lane. A group whose key matches a
waiting entry merges into it. Any other group takes a free entry. Entries
are taken in index order among those that were free at the start of the
cycle, so an entry released by an RMW in one cycle is free for the next.
Back-to-back decrements of one handle merge into one entry in every cycle.

Each register file issues at most one RMW a cycle, for the oldest entry of
its file that may issue. The cache keeps an age order of all entries.
Entries taken in one cycle are ordered by index. An entry that takes a merge
in a cycle does not issue in that cycle, and its file issues its next
oldest entry instead. An issued entry leaves the cache at the issuing edge.

One RMW per handle can be in flight, and a handle never has two waiting
entries. An update that arrives while its handle's RMW is in flight finds no
entry and takes a new one. That entry may issue in the next cycle, when the
write has landed, so a read never meets the write of its own counter. When
the previous decrement of a handle is one cycle ahead, the later one merges
into the waiting entry and stops its issue for one cycle, and the freed
handle still leaves 7 cycles after the last transmit-done.

Read-modify-write pipeline
--------------------------

Edges are counted from the east port register of ``erc_txd_port``, as in
the plan chapter's latency table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 1
     - The skid register loads the decrement onto ``dec_handle``
   * - 2
     - The cache combines the inputs and merges or allocates the entry
   * - 3
     - The file takes the read address of the oldest entry that may issue,
       and the entry leaves the cache for the file's pending register
   * - 4
     - The file writes the counter byte, and a freed handle enters the free
       queue
   * - 5
     - The strip register drives ``free_valid``
   * - 6
     - The error amounts of the RMWs written at edge 4 reach
       ``underflow_add`` and ``overflow_add``

Between edges 3 and 4 the read word, its byte, the pending change and the
outcome are computed, and the write data goes to the file directly. The
written byte is replicated into all eight byte positions and the mask
selects one. The register file's read data are used only in the cycle after
a read.

Free queue
----------

The free queue holds eight keys. At each edge up to four freed handles enter
it in register-file order, and the strip register takes its oldest handle.
``free_handle[1:0]`` is the bank's own number, which every update it
receives carries in ``handle[1:0]``.

A zero can come from every RMW, so the queue must have a place for the
result of every RMW that is in flight or issuing. In each cycle the register
files issue at most as many RMWs as the queue has places left after its
queued handles and the RMWs in flight. When this limit stops some of them,
the files issue in a rotating order, which moves on by one file every cycle.
A burst of last decrements therefore fills the cache and raises ``hold``,
and the queue never overflows.

Hold and increment credits
--------------------------

The bank counts the entries that its earlier decisions may still need: the
entries in use less those whose RMW issues at this edge, the credits
outstanding, and the decrement groups on the lanes that find no waiting
entry of their handle. It calls the rest of ``CACHE_DEPTH`` the free
entries. The entries issuing at this edge are counted out because their
release is certain. No later release is counted, since the free queue rule or
a merge can stop every RMW of a cycle. A credit counts as outstanding from
its pulse on ``inc_credit`` until its increment arrives. The bank raises ``hold`` at the
next edge when R or fewer entries are free. R is 8 while ``hold`` is low and
4 while it is high. The bank grants a credit only while ``hold`` is low
and more than R entries are free, only after the sweep, and only while fewer
than its credit maximum are outstanding. For the grant the free entries are
counted from a bound that needs no cache match: every valid decrement lane
counts as a new entry and no issue as a release. The bound is never below
the count that ``hold`` uses, so the grant can only come later than the
exact count would allow, and the models' rule holds. In the sustained
workload the bound blocks the grant in one cycle of four, which leaves three
for the one credit that a bank spends in four cycles. An arriving increment returns its credit in the same cycle,
so a new credit can be granted at the edge at which the increment enters
the cache.

``erc_txd_port`` must load its skid registers with a new group of
decrements only at an edge that follows a cycle in which every bank's
``hold`` was low, and it must otherwise clear ``dec_valid``. The bank
accepts every decrement that it is sent.

Derived sizes
-------------

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Quantity
     - Value
     - Rule
   * - R, while ``hold`` is low
     - 8
     - Two groups of four decrements
   * - R, while ``hold`` is high
     - 4
     - One group of four decrements
   * - Increment credits per bank
     - 5
     - 5 from depth 16, ``CACHE_DEPTH`` - 11 below it, at least 1
   * - Skid buffer of ``erc_txd_port``
     - 2 per link
     - Transfers under way when the skid register stops
   * - Free queue
     - 8 keys
     - Four RMWs in flight and four issuing
   * - Smallest ``CACHE_DEPTH``
     - 16
     - R + 1 + credits + working set
   * - Transmit-done to freed handle, idle or back-to-back
     - 7 cycles
     - Pipeline above

R
~~~

A decision made in one cycle acts on the skid register at the edge after
the next. By then two more groups can reach the cache: the group that the
skid register loaded at the edge that ended the deciding cycle, and the
group that it loads at the next edge, when ``hold`` is still low. The group
already on the lanes is counted among the entries needed. R is therefore
two groups of four, and it counts no retirement beyond the RMWs issuing at
the deciding edge. While ``hold`` is already high
the skid register has stopped, so only the group that a falling ``hold``
lets through can follow, and R is 4. The lower figure is what lets a depth
of 8 work at all. A credit needs one entry more than R, so a bank that
grants never leaves fewer than R free entries behind.

Increment credits
~~~~~~~~~~~~~~~~~

A credit goes round in 12 cycles. It is counted in ``erc_ingress`` at the
edge after its pulse and raises ``desc_ready`` one edge later. The
descriptor that spends it transfers at the next edge, its increment enters
the cache 9 edges after that, and the bank grants the next credit at that
edge. In the sustained workload a bank takes every fourth descriptor, so it
has at most three increments under way in 12 cycles. ``erc_ingress`` keeps
two credits of every bank back for the descriptor in its port register and
the one that may transfer at the next edge. Five credits keep one
descriptor a cycle flowing, and four would allow about 91%. A deeper cache
keeps five and leaves its further entries to the decrements. Below depth 16
the bank grants what R, one more entry and a working set of two leave over,
``CACHE_DEPTH`` - 11, and at least one.

With handles in random order of banks instead of in turn, the credit
round trip asks for about nine credits per bank to keep one descriptor a
cycle. That needs a depth of 20.

Skid buffer
~~~~~~~~~~~

``txdN_ready`` is a register that follows the holds of the cycle before.
When ``hold`` rises, the transfer held in the east port register and the
one taken at the next edge, while ``txdN_ready`` is still high, find the
skid register stopped. Each link's skid buffer therefore holds two
transfers.

Free queue depth
~~~~~~~~~~~~~~~~

With four RMWs in flight, four more may issue only if the queue has eight
places left. A queue of eight keys lets an idle bank issue in all four files
in every cycle, and it drains one key a cycle when every RMW frees.

Smallest depth
~~~~~~~~~~~~~~

In the sustained workload the four copies of a descriptor leave the four
slices in one cycle and the queue managers answer at one fixed delay, so a
bank sees one group of four decrements of one handle and one increment
every four cycles. Each entry issues at the edge after it was taken, so the
working set, the entries that wait beyond their first cycle and the lanes
that take a new entry, is two at most. The bank stays out of ``hold`` while
the entries it needs leave more than R free. With five credits this asks for
8 + 1 + 5 + 2 = 16 entries. The unit testbench measures an entry peak of two
in that workload, with ``hold`` low throughout. When the queue managers
answer at staggered delays, the four decrements of a cycle belong to
consecutive handles and so to different banks, and ``hold`` stays low at
depth 16 as well. A depth below 16 works but lets fewer credits out
and holds the links more often. At depth 8 an idle bank holds in every
other cycle.

Timing
------

The bank is pipelined for 1.0 GHz at the SS corner. The deepest paths are
the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Logic in one cycle
   * - Read data to free queue
     - 218 ps clock-to-output, byte select, 11-bit add, outcome, place of
       the push among the four files, slot enable of the free queue
   * - Read data to write
     - The same add and outcome, replicated write data, and the file's
       50 ps setup
   * - Decrement to merged change
     - Key compare of five inputs against every entry, the merge's sum of
       the increment and the decrement lanes, 10-bit add with saturation
   * - Cache to read address
     - Key compare, merge stall, oldest-entry select, one-hot word select,
       and the file's 50 ps setup
   * - Cache issue and hold
     - The same select, the free queue rule, the clearing of the issued
       entries, and the count of issues into ``hold`` and the credit

Each entry keeps its file one-hot, so the oldest-entry select is a single
AND over the other entries' age bits with no compare and no priority chain.
The free-entry ranks, the files of the entries and the places of the free
queue relative to its write index come from registers, and they are ready
when the late signals arrive. The file's read enable follows the candidate
of each file rather than the free queue rule, which keeps the rule off the
path to the file's pins. A read that the rule then stops is discarded.

Each entry's key, file, change and flag sit behind their own clock gate. The
gate opens for a merge, or for a free entry that one of the cycle's inputs
may take, so that the allocation select ends at the data inputs and not at
the gate's enable.

Synthesis of the bank alone at depth 16, with the SS libraries and its
estimate of the layout, meets 1.0 GHz with 8,529 cells, 829 of them
registers. The latest paths are the read data to the free queue and the
decrement to the merged change, and both meet. The estimate takes the
register file's clock-to-output at 218 ps without a derate. With the
derate of 10% the path to the free queue is about 20 ps short, which is
an estimate on an abstract register file model. The remedy, should the
layout confirm it, is a staging register for each file's freed handle,
which moves the queue's select logic to the next cycle without adding a
cycle to the free path, at the price of four more places in the queue.

Model checking
--------------

Two Murphi models were checked with Rumur before the bank was written:
a model of the update protocol and a cycle-by-cycle model of the bank's
pipeline. ``make model`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Model
     - States
     - Time
     - Size
   * - Update protocol
     - 291,120
     - 225 s
     - Two handles in one file, two slices, one credit, queue of two
   * - Bank pipeline, depth 5
     - 193,566
     - 74 s
     - Two lanes, two files, three handles, two credits, queue of two
   * - Bank pipeline, depth 7
     - 347,872
     - 218 s
     - As above, with ``hold`` low at rest

Times are for three threads. The update protocol model carries each
descriptor through its count reports, the count merge, the increment, the
copies, queue managers that may answer in the cycle after a copy, the
transmit-done path, the cache, the counter, the free queue and the free
link back to the buffer manager, which may reuse the handle. A message that
its receiver does not expect is an error: a decrement before its handle's
increment, a far count report without the near one, an increment that meets
the previous life's free, and a free of a handle that is not live or whose
last copy is still owed. The pipeline model computes every edge as the bank
does, with the cache as an age-ordered list, the pending register of each
file, the free queue and its rule, ``hold`` and the credits, against an
environment that sends decrements under the ``hold`` contract, spends
credits, and may add one surplus decrement.

Both models check that no handle is freed early or twice, that every
counter equals the sum of its updates once nothing is pending, and that from
every state all handles can come back once the buffer manager stops
sending. The pipeline model also checks that the entries promised by
``hold`` and the credits never exceed the cache, that the entries free at
the start of a cycle cover the credits outstanding and the lanes that take
an entry, that the places promised
by the free queue rule never exceed the queue, that a handle has one waiting
entry at most and none while its RMW is in flight, that a read never meets
the write of its own counter, and that each underflow equals the surplus
decrements.

The models leave out the counter sweep, the skid buffer and
``txdN_ready`` (the pipeline model drives the skid register under the
``hold`` contract, and the protocol model stops the transmit-done path while
a bank holds), counts above 255, the byte mask, the physical entry indices,
and every size above the ones in the table. Their queue holds two keys, so
that three handles can fill it. Two rules are not put to the test at these
sizes: the credit rule's limit of more than R free entries, and the count
of the RMWs that issue rather than of the files that have a candidate.
Granting without the limit, or counting candidates, passes the models, and
both rules rest on the argument under R.

The writer of the models had to decide the following, and the bank does the
same.

* An entry that takes a merge waits a cycle, instead of issuing with an
  update arriving for a new entry behind it.
* Entries taken in one cycle are ordered by index.
* Every RMW counts against the free queue, whatever its change.
* Files that the free queue rule stops take turns.
* The decrements on the lanes count once for each group that finds no
  waiting entry, and the entries issuing at the deciding edge count as
  released.
* R falls to 4 while ``hold`` is high.

Counterexamples
~~~~~~~~~~~~~~~

Each alternative below was checked in the models and failed, and each
failure is a case of the unit testbench.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Alternative
     - Failure
     - Testbench case
   * - R less one retirement a cycle
     - Promised entries exceed the cache in 7 cycles
     - Burst of last decrements with increments alongside
   * - One R, also while ``hold`` is high
     - At depth 5 the bank holds for good with its credits unspent, and
       owed decrements never arrive
     - Every case at depth 8
   * - Free queue rule without the RMWs issuing in the same cycle
     - The queue overflows in 9 cycles
     - Burst of last decrements, four a cycle
   * - Free queue rule without the RMWs in flight
     - The queue overflows in 9 cycles
     - Burst of last decrements, four a cycle
   * - An entry that takes a merge still issues
     - A new entry waits beside its handle's RMW and reads the counter at
       the edge at which the write lands
     - Back-to-back decrements of one handle
   * - Free only when the old counter is above zero
     - A surplus decrement merged with the waiting increment, or a count of
       zero, never frees its handle
     - Merged decrements past zero, and a descriptor with no copies
   * - Free on every result of zero or below
     - A surplus decrement of a free handle frees it twice
     - Decrement of a zero counter
   * - Decrements on the lanes counted once per cycle
     - Promised entries exceed the cache in 9 cycles
     - Random traffic with handles repeated across lanes
   * - Copies five cycles earlier, so that a decrement can meet its
       increment
     - A decrement reaches the cache in the cycle of its increment
     - Transmit-done assertion of the top's testbench

Unit testbench
--------------

The unit testbench drives the bank's ports alone, as ``erc_txd_port`` and
``erc_ingress`` would. It runs the latency cases, a decrement past zero
merged and alone, a count of zero, counts above 255, back-to-back decrements
of one handle on one lane and on four, random increments and decrements over
36 handles that share words and files, a burst of 128 last decrements four
a cycle with increments alongside, and the bank's share of the sustained
workload. It checks every freed handle against its reference count, the
error amounts, the free entries, the free queue's places and the credits,
and that the bank drains. It passes at depths 8, 12, 16 and 32, and in the
four-state simulator.
