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
     - Increment from the increment register of ``erc_count_merge`` beside
       the bank. A count of 0 frees the handle at once
   * - ``inc_credit``
     - out
     - 1
     - Registered pulse, one increment credit for ``erc_ingress``
   * - ``dec_valid``, ``dec_handle``
     - in
     - 4, 4 x 14
     - Decrements straight from the skid output registers of
       ``erc_txd_port`` in the east margin, one per link. ``dec_valid``
       is the register's own valid bit for this bank, so the wire across
       the strip carries no logic. The bank's lane registers take them
   * - ``hold``
     - out
     - 1
     - Registered. It ends at a register of ``erc_txd_port`` beside the
       skid buffers, and no other logic reads it in the same cycle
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
works at every depth from 18 to 32 and keeps the sustained rate from its
floor of 27 (section Derived sizes). Elaboration fails below 18.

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

Cache and match stage
---------------------

The cache holds ``CACHE_DEPTH`` entries. An entry holds a key, a signed
change of 10 bits and a flag that records an increment. A change stays
within -512 to 511. Beyond these limits no outcome differs, because a
counter lies between 0 and 255 and the error amounts saturate at 255.

The inputs of the cache are the four lane registers and the increment
register. Each lane register takes the decrement of one link whose handle
belongs to this bank. An update passes two stages before it reaches an
entry.

The match stage compares each of the five inputs with every waiting entry,
with the groups in the match register, and with the other inputs. The match
register keeps, for each input, its key, its change, whether it leads the
inputs of its key (the lowest input of the key), its hits on the entries and
its hits on the groups of the match register. A hit on a group of the match
register is a forward. That group merges or takes its entry at the edge
that loads the match register, so its entry is not yet in the entry array
when the compare is made.

The cache stage merges or allocates from the match register. Inputs with
the same key form one group, whose change is the increment's count, if the
group holds the increment, less one for each decrement lane. A group whose
forward is set goes to the entry that its forwarding group reached at the
last edge, which the cache stage records for each group as a one-hot
vector. A group whose hit is set goes to the entry hit, unless that entry
issued at the last edge. The cache keeps a register of the entries that
issued at the last edge, and a group whose only hit is on such an entry
takes a new entry. Any other group takes a free entry. Entries are taken in
index order among those that were free at the start of the cycle, so an
entry released by an RMW in one cycle is free for the next. Back-to-back
decrements of one handle merge into one entry in every cycle.

Each register file issues at most one RMW a cycle, for the oldest entry of
its file that may issue. The cache keeps an age order of all entries.
Entries taken in one cycle are ordered by index. An entry that takes a merge
in a cycle does not issue in that cycle, and its file issues its next
oldest entry instead. Whether an entry takes a merge follows from the
registered hits, forwards and issued entries alone. An issued entry leaves
the cache at the issuing edge.

One RMW per handle can be in flight, and a handle never has two waiting
entries. An update whose entry issued before the compare finds no entry,
and one whose entry issued at the edge between compare and merge is turned
away by the issued mask. Either takes a new entry, which may issue at the
next edge, when the write has landed, so a read never meets the write of
its own counter.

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
     - The skid output register in the east margin loads the decrement and
       one valid bit for the bank of its handle
   * - 2
     - The bank's lane register loads it beside the bank
   * - 3
     - The match register loads the hits, forwards and grouping
   * - 4
     - The cache merges or allocates the entry
   * - 5
     - The file takes the read address of the oldest entry that may issue,
       and the entry leaves the cache for the file's pending register
   * - 6
     - The file writes the counter byte, and a freed handle enters the free
       queue
   * - 7
     - The strip register drives ``free_valid``
   * - 8
     - The error amounts of the RMWs written at edge 6 reach
       ``underflow_add`` and ``overflow_add``

An increment takes the same stages from its increment register on. The
increment register loads at edge 8 of the plan chapter's increment table,
the match register at edge 9 and the cache entry at edge 10.

Between edges 5 and 6 the read word, its byte, the pending change and the
outcome are computed, and the write data goes to the file directly. The
written byte is replicated into all eight byte positions and the mask
selects one. The register file's read data are used only in the cycle after
a read.

When the previous decrement of the handle is one edge ahead, the later one
forwards to the entry that the earlier one takes at edge 3 and merges into
it at edge 4. The merge keeps the entry from issuing at edge 4, so it issues
at edge 5 with both decrements, as in the idle case. When the previous
decrement is two edges ahead, its entry issues at edge 3, the issued mask
turns the later hit away, and the later decrement takes a new entry at
edge 4, again as in the idle case.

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

The bank bounds the entries that its earlier decisions may still need
without any cache match: the entries in use, every valid input of the lane
registers and of the match register counted as a new entry, and the credits
outstanding. It calls the rest of ``CACHE_DEPTH`` the free entries. No
release is counted, not even the RMWs issuing at the same edge, so neither
the compare nor the issue select reaches ``hold`` or the grant. A credit
counts as outstanding from its pulse on ``inc_credit`` until its increment
loads the match register, from which edge the match register counts it.

The bank raises ``hold`` at the next edge when R or fewer entries are free.
R is 16 while ``hold`` is low and 12 while it is high. The bank grants a
credit only while ``hold`` is low and more than R entries are free, only
after the sweep, and only while fewer than its credit maximum are
outstanding. An increment on ``inc_valid`` returns its credit in the same
cycle, so a new credit can be granted at the edge at which the increment
loads the match register.

``erc_txd_port`` keeps a register of each bank's ``hold`` beside the skid
buffers. It loads its skid output registers with a new group of decrements
only at an edge that follows a cycle in which all four of these registers
were low, and it otherwise clears the valid bits. ``txdN_ready`` is a
register that follows the same four registers, so it falls at the second
edge after a bank's ``hold`` rises. The bank accepts every decrement that
it is sent.

Derived sizes
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Quantity
     - Value
     - Rule
   * - R, while ``hold`` is low
     - 16
     - Four groups of four decrements
   * - R, while ``hold`` is high
     - 12
     - Three groups of four decrements
   * - Credit round trip
     - 12 cycles
     - Pulse to the grant made as the increment loads the match register
   * - Increment credits per bank, handles in turn
     - 5
     - Three increments under way in 12 cycles, and two kept back by
       ``erc_ingress``
   * - Increment credits per bank, handles in random bank order
     - 11
     - Rate loss below 1 in 10,000 descriptors
   * - Working set, handles in turn
     - 5
     - One group of four on the lane or match register, and the increment
   * - Working set, handles in random bank order
     - 11
     - Exceeded in fewer than 1 in 25,000 cycles
   * - Skid buffer of ``erc_txd_port``
     - 2 per link
     - Transfers under way when the skid output register stops
   * - Free queue
     - 8 keys
     - Four RMWs in flight and four issuing
   * - Floor of ``CACHE_DEPTH``
     - 27
     - R + 1 + credits + working set, handles in turn
   * - Depth for handles in random bank order
     - 39
     - The same rule with the random-order figures, beyond the depth of 32
   * - Transmit-done to freed handle, idle or back-to-back
     - 9 cycles
     - Pipeline above, against the bound of 10

R
~~~

A decision made in one cycle reaches the skid output registers three edges
later. The bank's ``hold`` loads at the edge that ends the deciding cycle,
its copy beside the skid buffers at the next edge, and the send decision
that reads the copy acts on the skid output register at the edge after.
The bound counts the lane and match registers, so every group still in the
east margin or on the strip is missing from it: the group in the skid
output registers during the deciding cycle, the two groups that the
earlier, low values of ``hold`` let through, and, when the decision keeps
``hold`` low, the group that this decision lets through. R is therefore
four groups of four, and the grant's one entry more than R keeps the
credit that it pays out.

While ``hold`` is high the group let through by the deciding cycle's own
``hold`` is stopped. Up to two groups that earlier low values let through
may still be on their way, since ``hold`` may have risen at the last edge,
and lowering ``hold`` lets one more follow. R is therefore 12 while
``hold`` is high. The two figures differ so that a bank with its credits
all outstanding and an empty cache always lowers ``hold``. The bank has no
record of how long ``hold`` has been high, so the figure does not fall to
one group after three edges of ``hold``.

Increment credits
~~~~~~~~~~~~~~~~~

A credit goes round in 12 cycles. It is counted in ``erc_ingress`` at the
edge after its pulse and raises ``desc_ready`` one edge later. The
descriptor that spends it transfers at the next edge, its increment loads
the match register 9 edges after that, and the bank grants the next credit
at that edge. The match stage adds no cycle to the round trip, because the
bound counts the increment from the match register on. In the sustained
workload a bank takes every fourth descriptor, so it has at most three
increments under way in 12 cycles. ``erc_ingress`` keeps two credits of
every bank back for the descriptor in its port register and the one that
may transfer at the next edge. Five credits keep one descriptor a cycle
flowing. Below the floor the bank grants ``CACHE_DEPTH`` - 22 credits, and
at least one.

With handles in random bank order, a bank sees a descriptor in a cycle with
probability one in four, and more than three of them in 12 cycles often. A
count of the descriptors lost at the ingress over a random bank sequence of
200,000 cycles, with the round trip of 12 cycles and two credits kept back,
gives the following (``model/bank_rates.py``, which prints this table and
the working-set count below).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Credits per bank
     - Descriptors accepted per 1,000 cycles
   * - 5
     - 561
   * - 8
     - 966
   * - 9
     - 993
   * - 10
     - 999.1
   * - 11
     - 999.93

Eleven credits keep the loss below one descriptor in 10,000 cycles, which
is 1,000 descriptors in 1,000 cycles in any practical run.

Skid buffer
~~~~~~~~~~~

``txdN_ready`` and the send decision read the same registered copies of
``hold``. When a copy rises, the transfer held in the east port register
and the one taken at the next edge, while ``txdN_ready`` is still high,
find the skid output register stopped. Each link's skid buffer therefore
holds two transfers. The copies delay ready and the send decision alike, so
they add no transfer to the two.

Free queue depth
~~~~~~~~~~~~~~~~

With four RMWs in flight, four more may issue only if the queue has eight
places left. A queue of eight keys lets an idle bank issue in all four files
in every cycle, and it drains one key a cycle when every RMW frees.

Smallest depth
~~~~~~~~~~~~~~

In the sustained workload with handles in turn, the four copies of a
descriptor leave the four slices in one cycle and the queue managers answer
at one fixed delay, so a bank sees one group of four decrements of one
handle and one increment every four cycles. The bound counts the group as
four in the lane register and four in the match register, one cycle each,
then as one entry for one cycle, since the entry issues at the edge after it
is taken. The increment counts for one cycle in the match register and one
in the entry array. The working set is therefore five, and the bank stays
out of ``hold`` with all five credits outstanding while 16 + 1 + 5 + 5 = 27
entries are available. When the queue managers answer at staggered delays,
the four decrements of a cycle belong to consecutive handles and so to
different banks, and the working set is four.

Between 18 and 26 the bank works with fewer credits and raises ``hold`` in
the sustained workload. Below 18 a bank with one credit outstanding and an
empty cache has no more than R free entries, so it never lowers ``hold``.

Random bank order
~~~~~~~~~~~~~~~~~

With handles in random bank order a bank receives each of the four
decrements of a cycle with probability one in four, on any lane, and the
four files of its entries at random. A count of the bound's working set over
400,000 cycles of such traffic, with the oldest entry of each file issuing
in every cycle, exceeds 10 in 1 cycle of 4,200 and 11 in 1 cycle of 26,000.
A rise of ``hold`` stops all four transmit-done links, so the working set
for the full rate is 11, the figure exceeded in fewer than one cycle of
25,000. With 11 credits the
bank needs 16 + 1 + 11 + 11 = 39 entries, beyond the depth of 32. At 32
entries the 15 left after R and the grant's entry give, for example, eight
credits (966 descriptors in 1,000 cycles) and a working set of seven, which
``hold`` exceeds in about one cycle of 50.

The rate in random bank order therefore needs either a depth of 39 or a
shorter hold loop. Each edge taken out of the loop between the bound and
the skid output register lowers R by one group. Counting the match
register's new entries from its registered hits instead of its valid
inputs lowers the working set by up to four when lanes repeat a handle, but
not in random order, where they seldom do.

Timing
------

The bank is pipelined for 1.0 GHz at the SS corner. No path from the east
margin reaches a bank's state in one cycle, and no path from a bank's state
reaches the east margin in one cycle: the decrement crossing starts at the
skid output register and ends at a lane register, and the hold crossing
starts at ``hold`` and ends at its copy beside the skid buffers. The deepest
paths are the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Logic in one cycle
   * - Skid output register to lane register
     - Wire across the strip only, 300 um at the most
   * - ``hold`` to its copy
     - Wire across the strip only
   * - Hold copies to skid output register
     - OR of four copies, skid count, bypass select and bank select, all in
       the east margin
   * - Lane register to match register
     - Key compare of five inputs against every entry and against the five
       groups of the match register, and the grouping compare among the
       inputs
   * - Match register to entry
     - Hits masked by the issued entries, allocation rank, free-entry
       select, data select, and the 10-bit add with saturation of a merge
   * - Entry to read address
     - Merge mask from registers, oldest-entry select, one-hot word select,
       and the file's 50 ps setup
   * - Cache issue
     - The same select, the free queue rule, the clearing of the issued
       entries and the issued register
   * - Bound to ``hold`` and ``inc_credit``
     - Count of the valid entries, lane inputs and match inputs, the credits
       outstanding, and two compares
   * - Read data to free queue
     - 218 ps clock-to-output, byte select, 11-bit add, outcome, place of
       the push among the four files, slot enable of the free queue
   * - Read data to write
     - The same add and outcome, replicated write data, and the file's
       50 ps setup

Each entry keeps its file one-hot, so the oldest-entry select is a single
AND over the other entries' age bits with no compare and no priority chain.
The free-entry ranks, the files of the entries and the places of the free
queue relative to its write index come from registers, and they are ready
when the late signals arrive. The file's read enable follows the candidate
of each file rather than the free queue rule, which keeps the rule off the
path to the file's pins. A read that the rule then stops is discarded.

Each entry's key, file, change and flag sit behind their own clock gate. The
gate opens for a merge, or for a free entry that a group of the match
register may take, both known from registers, so that the allocation select
ends at the data inputs and not at the gate's enable.

The pipeline of this chapter has not been synthesized. The register file's
clock-to-output of 218 ps is an estimate on an abstract model, and with a
derate of 10% the path from the read data to the free queue is about 20 ps
short in an earlier synthesis of the bank. The remedy, should the layout
confirm it, is a staging register for each file's freed handle, which moves
the queue's select logic to the next cycle without adding a cycle to the
free path, at the price of four more places in the queue.

Model checking
--------------

Two Murphi models were checked with Rumur before the bank was written: a
model of the update protocol and a cycle-by-cycle model of the bank's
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
     - 199 s
     - Two handles in one file, two slices, one credit, queue of two
   * - Bank pipeline, depth 9
     - 123,472
     - 49 s
     - Two lanes, two files, three handles, one credit, one copy per
       descriptor, queue of two
   * - Bank pipeline, depth 10
     - 195,652
     - 81 s
     - As above, with ``hold`` low at rest

Times are for three threads, liveness included. The update protocol model
carries each descriptor through its count reports, the count merge, the
increment, the copies, queue managers that may answer in the cycle after a
copy, the transmit-done path, the cache, the counter, the free queue and
the free link back to the buffer manager, which may reuse the handle. A
message that its receiver does not expect is an error: a decrement before
its handle's increment, a far count report without the near one, an
increment that meets the previous life's free, and a free of a handle that
is not live or whose last copy is still owed. Its transmit-done path has
one register between the port and the cache and its increment enters the
cache at edge 9, so the gap between an increment and the first decrement of
its copies is one edge shorter in the model than in the bank, and the
model's ordering is the harder case.

The pipeline model computes every edge as the bank does, with the skid
output registers and their registered hold, the lane registers, the match
register with its hits and forwards, the cache as an age-ordered list, the
pending register of each file, which also serves as the issued mask, the
free queue and its rule, ``hold`` and the credits from the bound. Its
environment loads the skid output registers only after a cycle in which the
registered hold was low, spends credits, and may add one surplus decrement.
At two lanes a group is two decrements, so R is 8 while ``hold`` is low and
6 while it is high.

Both models check that no handle is freed early or twice, that every
counter equals the sum of its updates once nothing is pending, and that from
every state all handles can come back once the buffer manager stops
sending. The pipeline model also checks that the bound, the groups in the
skid output registers and one group for each low value of ``hold`` and of
its copy never exceed the cache, that the places promised by the free queue
rule never exceed the queue, that a handle has one waiting entry at most
and none while its RMW is in flight, that a read never meets the write of
its own counter, that every hit and forward finds its entry, and that each
underflow equals the surplus decrements.

The models leave out the counter sweep, the skid buffer and ``txdN_ready``
(the pipeline model drives the skid output registers under the ``hold``
contract, and the protocol model stops the transmit-done path while a bank
holds), counts above 255, the byte mask, the physical entry indices and the
one-hot record of the entry that each group reached, and every size above
the ones in the table. Their queue holds two keys, so that three handles
can fill it. The pipeline model gives each descriptor one copy and the bank
one credit, because two of either took it past five minutes, so two
decrements of one handle meet only as a copy and its surplus decrement.
Three rules are not put to the test at these sizes: the credit rule's limit
of more than R free entries, the count of the RMWs that issue rather than of
the files that have a candidate, and the sustained-rate figures, which rest
on the derivations above.

The writer of the models had to decide the following, and the bank does the
same.

* An entry that takes a merge waits a cycle, instead of issuing with an
  update arriving for a new entry behind it.
* Entries taken in one cycle are ordered by index.
* Every RMW counts against the free queue, whatever its change.
* Files that the free queue rule stops take turns.
* Every valid input of the lane and match registers counts as a new entry,
  and no release is counted.
* A forward is taken from every group of the match register, whether that
  group merges or allocates, and it wins over a hit on an entry.
* A hit on an entry that issued at the edge between takes a new entry.
* R is three groups while ``hold`` is high, whatever its history.

Counterexamples
~~~~~~~~~~~~~~~

Each alternative below was checked in the models and failed, and each
failure is a case of the unit testbench. ``make model-alternatives`` runs
the first three and passes only when each stops on its own invariant.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Alternative
     - Failure
     - Testbench case
   * - R one group smaller (three groups while ``hold`` is low, two while
       it is high)
     - With three handles live, full groups on two consecutive cycles leave
       the promised entries above the cache, in 11 cycles in the shortest
       trace found
     - Burst of decrements, four a cycle on new handles, with increments
       alongside, at the floor depth
   * - No forward from the groups of the match register
     - Decrements of one handle on consecutive cycles take two entries,
       and the second waits while the first one's RMW is in flight, in 13
       cycles
     - Back-to-back decrements of one handle, one cycle apart, on different
       lanes, bank idle
   * - No mask of the entries issued at the edge between
     - A decrement hits an entry that waited a cycle behind an older entry
       of its file and issued at the next edge, merges into the freed entry
       and is lost, so a counter differs from its sum in 8 cycles
     - Decrement of a handle whose entry waits one cycle behind another of
       its file
   * - R less one retirement a cycle
     - Promised entries exceed the cache in 7 cycles
     - Burst of last decrements with increments alongside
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
   * - Copies five cycles earlier, so that a decrement can meet its
       increment
     - A decrement reaches the cache in the cycle of its increment
     - Transmit-done assertion of the top's testbench

The first three rows were run on the pipeline of this chapter. The others
were run on the models' form before the match stage, and the rules they
test are unchanged.

Unit testbench
--------------

The unit testbench drives the bank's ports alone, as ``erc_txd_port`` and
``erc_ingress`` would, with the skid output registers and the hold copies
modelled at the bank's ports. It runs the latency cases, a decrement past
zero merged and alone, a count of zero, counts above 255, back-to-back
decrements of one handle on one lane and on four, one and two cycles apart,
a decrement whose entry waits behind another of its file, random increments
and decrements over 36 handles that share words and files, a burst of 128
last decrements four a cycle with increments alongside, the bank's share of
the sustained workload with handles in turn, and the same workload in
random bank order, which records ``hold`` and the credits without a pass
limit on the rate. It checks every freed handle against its reference
count, the error amounts, the bound, the free queue's places and the
credits, and that the bank drains. It runs at depths 18, 27 and 32, and in
the four-state simulator. It has not yet run on a bank with the pipeline of
this chapter.
