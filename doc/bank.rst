Counter banks
=============

Each of the four banks ``erc_bank`` keeps the 8-bit reference counters of
the handles with ``handle[1:0]`` equal to its number. A bank takes up to four
decrements and one increment a cycle, merges the updates of each handle in
its pending-update cache, and applies them to the counter with one
read-modify-write (RMW) of a register file. A handle whose counter reaches
zero leaves on the bank's free link. The bank pays out two kinds of credit,
each worth one cache entry: increment credits, which ``erc_ingress`` spends
on descriptors, and decrement credits, which the transmit-done port spends
on decrements of this bank's handles, one credit for all the decrements of
one handle that it sends in one cycle.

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
       the bank. A count of 0 frees the handle, unless copies of it are
       outstanding
   * - ``stage_valid``, ``stage_key``
     - in
     - 3, 3 x 12
     - Stages 3 to 5 of the handle line of ``erc_count_merge``: a valid bit
       for each stage that holds a descriptor of this bank, and its
       ``handle[13:2]``. Only the free decision reads them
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
   * - ``dec_credit``
     - out
     - 3
     - Registered, 0 to 4 decrement credits granted at the last edge. It
       ends at a landing register of ``erc_txd_port`` beside the skid
       buffers, and no other logic reads it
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
works at every depth from 8 to 32, keeps the sustained rate with handles in
turn from a depth of 13, and in random bank order from its floor of 19
(section Derived sizes). The credit maxima ``CREDITS`` and ``DEC_CREDITS``,
the decrement credits kept under way outside a burst, ``BASE_CREDITS``, and
the number of increment credits that take room, ``COUNTED_CREDITS``, follow
from the depth. Elaboration fails outside 8 to 32.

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

A zero frees nothing while an increment of the same handle is still on its
way to the cache. Each file compares its pending key with five registers
that an increment passes in its last five cycles before the cache: stages 3
to 5 of the handle line of ``erc_count_merge`` (loaded at edges 5, 6 and 7
of the plan chapter's increment table), which reach the bank on
``stage_valid`` (one bit per stage, already decoded for the bank) and
``stage_key`` (``handle[13:2]`` of each stage), the increment register and
the increment input of the match register. On a match the RMW writes the
zero and its key enters the free queue marked dead, so that it leaves the
queue without a free, and the increment's own RMW frees the handle if it
nets to zero there (plan chapter, Ordering rule). The compares start at
registers and end at the dead bit of the queue's slot, so the path from
the read data to the queue's count does not pass them.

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
A key marked dead (a zero whose handle has an increment on its way) leaves
in its turn with ``free_valid`` low, so it delays the keys behind it by one
cycle.
``free_handle[1:0]`` is the bank's own number, which every update it
receives carries in ``handle[1:0]``.

A zero can come from every RMW, so the queue must have a place for the
result of every RMW that is in flight or issuing. In each cycle the register
files issue at most as many RMWs as the queue has places left after its
queued handles and the RMWs in flight, less one while the queue is empty.
When this limit stops some of them, the files issue in a rotating order,
which moves on by one file every cycle. A burst of last decrements
therefore fills the cache and slows the credit grants, and the queue never
overflows.

The place kept back while the queue is empty leaves at least one place in
every cycle. With q handles queued and f RMWs in flight at the start of a
cycle, an empty queue takes at most f handles and at most 7 - f RMWs issue,
and a queue that is not empty passes one handle to the strip register and
takes at most f, while at most 8 - q - f RMWs issue. Either way q + f is 7
or less at the next edge, so the limit is at least one. Without the place
kept back, eight RMWs that all free in two cycles after an empty queue stop
every file in the third cycle. The cost is one RMW in a cycle that starts
with an empty queue and four RMWs in flight.

Credits
-------

Every update that reaches the cache was covered by a credit before it left
its port. The bank keeps a count of the entries that it has committed, and
every term of the count is a register, so neither the compare nor the issue
select reaches a grant. An increment credit can wait in ``erc_ingress`` for
any number of cycles, and in random bank order most of the credits held wait
there, so the count takes only the first ``COUNTED_CREDITS`` of the increment
credits held. Section Entries beyond the count shows why the cache never
runs out of entries.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Term
     - Rises
     - Falls
   * - Entries in use
     - An entry is taken
     - An entry issues
   * - Increment credits held, up to ``COUNTED_CREDITS``
     - A pulse on ``inc_credit``
     - The increment loads the match register
   * - Decrement credits owed
     - A grant on ``dec_credit``, by its amount
     - A group leaves the lane registers for the match register
   * - Groups of the match register, each as a new entry
     - A group loads
     - The cache stage takes it

A group is the set of valid inputs that carry one key, and the match
register already marks the lowest input of each key as its leader. The
count takes the leaders, so a group of four equal decrements, or equal
decrements with the increment of their handle, counts as one entry. In the
lane registers the bank counts the distinct keys among its valid lanes,
from a compare of the lane registers' keys with one another, and these are
the credits that the lanes hold. The port spends one credit for each
distinct handle that it sends to the bank in a cycle, and all the lanes of
one cycle come from one send decision, so the distinct keys equal the
credits spent exactly.

The decrement credits owed include the groups in the lane registers. The
credits in flight, granted and not yet at a lane register, are the credits
owed less the distinct keys of the valid lanes. A group thus returns its
credit to the credit maximum when it reaches the lane registers, and its
entry stays in the count until the cache stage has taken it. A group that
merges simply never becomes an entry, and no release is counted, not even
an RMW issuing at the same edge. Returning a credit for each lane instead
would give back more credits than the port spent whenever two lanes carry
one handle.

After the sweep the bank grants in every cycle, from the registered count:

* one increment credit, if the credits held, less an increment on
  ``inc_valid`` in this cycle, are fewer than ``CREDITS`` and the count
  leaves at least one entry free;
* the largest number of decrement credits, up to four, that keeps the
  credits in flight within the limit of the cycle and the count, with a
  counted increment credit of the same cycle, within ``CACHE_DEPTH``. The
  limit is ``DEC_CREDITS`` in a burst and ``BASE_CREDITS`` outside one.

A burst starts in a cycle in which the lane registers hold two or more
groups and lasts until eight cycles have passed without one. One group a
cycle, the most that one handle or a stream of transmit-dones of one
descriptor brings, needs only the four credits of the loop (section
Decrement credit loop), while several groups in one cycle mean that the
links carry handles of this bank in different queue-manager order, which
the larger limit serves. Credits that the bank grants wait in the
transmit-done port's counter until a head spends them and count as entries
all the while. From depth 19 ``BASE_CREDITS`` is 8, against 12 for
``DEC_CREDITS``. With 12 kept under way at one group a cycle, the handles of
one bank alone left the increment grant without room in about 2% of
cycles. Below depth 19 both limits are ``DEC_CREDITS``.

The increment grant goes first because it never takes more than one entry
a cycle, and each kind has its own maximum, so neither starves the other.
An increment credit that will not be counted still needs room. Without that
rule, descriptors of one file of one bank at one a cycle keep the count
full, each uncounted increment filling the place that the file's one RMW
frees, and the bank grants no decrement credit for as long as they come.
An increment on ``inc_valid`` returns its credit in the same cycle, so a new
credit can be granted at the edge at which the increment loads the match
register.

From one edge to the next, a group of the lane registers moves from the
credits owed to the match register, where it forms one group or joins the
increment's, an increment moves from the credits held to the match
register, a group of the match register takes one entry or none, and an
entry issues. None of these raises the count, except an increment whose
credit was not counted, and the grants of a cycle fit within
``CACHE_DEPTH`` less the count of that cycle. Where every credit held is
counted (``COUNTED_CREDITS`` equal to ``CREDITS``, at depths 13 to 18),
the count therefore never exceeds the depth, and the entries in use, one of its
terms, never do.

Entries beyond the count
~~~~~~~~~~~~~~~~~~~~~~~~

Below depth 13 and from depth 19 the count takes ``COUNTED_CREDITS`` of
the increment credits held (one, or two at depth 9), and the bank grants
increment credits up to ``CREDITS`` while the count leaves room. An
increment whose credit was not counted raises the count by one at the edge
at which it loads the match register, without a grant, so the count can
exceed the depth. The entries in use still never do. Let D be
``CACHE_DEPTH``, V the entries in use, O the decrement credits owed (at
most ``DEC_CREDITS``), M the groups of the match register (at most five)
and C the increment credits counted, so that the count is V + O + M + C and
its excess is the count less D.

In every cycle that starts with a waiting entry the count falls by one at
least. An entry is kept from issuing only by a merge hint, and the group of
the match register that gives the hint merges, into that entry or by its
forward. A merge lowers the count as much as an issue does, because the
merging group was counted as a new entry. Where no waiting entry is hinted,
the oldest entry of some file issues, because the free queue leaves a place
in every cycle (section Free queue).

* The excess never exceeds one. From an excess of zero or less, the grants
  of a cycle fit within the room, so only an uncounted increment, at most
  one a cycle, can make the excess positive, and then one at most. With an
  excess of one the bank grants nothing, and V is at least
  D + 1 - ``DEC_CREDITS`` - 5 - ``COUNTED_CREDITS``, one or more when D is
  at least ``DEC_CREDITS`` + ``COUNTED_CREDITS`` + 5. The count then falls,
  and the excess at the next edge is again one at most.
* The excess is one only after an edge that loaded an uncounted
  increment, since in every other cycle with an excess of one the count
  falls. That increment was uncounted because more than
  ``COUNTED_CREDITS`` credits were held before it, so ``COUNTED_CREDITS``
  credits are still held and counted after it. V + M, the most entries
  that can be in use once the match register's groups have taken theirs,
  is then at most D + 1 - ``COUNTED_CREDITS``, which is D. With an excess
  of zero or less it is at most D - O - C.

The depth must therefore be at least ``DEC_CREDITS`` + ``COUNTED_CREDITS`` +
5, with ``COUNTED_CREDITS`` at least 1. The bound uses the most that O and
M can hold together. At depths 13 to 18 the bank counts every increment
credit held.

At depths 8 and 9 the depth is below that bound, and at most two increment
credits held are left out of the count. There the excess can reach two, and
the groups of the match register still find free entries. This rests on a
search of every state of one bank's count from reset
(``model/bank_rates.py excess``), under the bank's grants with either
decrement credit limit in any cycle, with decrement
credits spent at any edge from the third after their grant, increment
credits spent at any edge, and any number of merges and issues but at least
one while an entry waits. At every depth from 8 to 32 it finds no state in
which V + M exceeds the depth. The largest excess is two at depths 8 and 9,
one at 10 and at 19 to 22, and zero at the others. The search fails, as it
must, with four increment credits and one counted at depth 8 or 9, with no
credit counted at depth 8, and with 14 decrement credits at depth 19.

The highest entry that a cycle can take is bounded by the count as well.
Entries are taken in index order among those free at the start of the
cycle, so an edge that takes entry e has V + A at least e + 1, where A is
the groups of the match register that take an entry, and V + A is at most
D - C - O - (M - A) while the count is within the depth. With an excess
of one, V + A can reach D, so the top entry, D - 1, is taken when an
uncounted increment has raised the count past the depth and the match
register's groups all take entries. At depth 19 that follows, for example,
from a bank at rest after a burst, with all ``DEC_CREDITS`` credits waiting
at its port, whose links then offer distinct handles of one file, two in
the first cycle and four in every cycle after, while an uncounted increment
arrives in every cycle from the fourth, as in ``top_entry`` of the bank's
unit testbench.
The entries in use still never exceed the depth. The testbench's directed
fill reaches entry 17 at depth 19 in every bank
(``runs/bench_cache_depth19.rst``), and ``top_entry`` of the bank's unit
testbench reaches entry 18. The count passes the depth only in a cycle
without a waiting entry, where it is at most ``DEC_CREDITS`` +
``COUNTED_CREDITS`` + 5 and the grant at most four, so with one credit
counted the top entry is taken this way only up to depth 22, and deeper
banks reach D - 2 unless every increment credit has been spent.

The count is at most D + 1, or D + 2 at depths 8 and 9, and the room, D
less the count, is signed, so that with any excess the bank grants nothing. The
decrement grant is the largest number from 0 to 4 that fits the room.

``erc_txd_port`` places, beside the skid buffers in the east margin, a
landing register for each bank's ``dec_credit`` and a 4-bit credit counter
for each bank. The head of a link is the oldest transfer in its skid
buffer, or the one in its port register when the skid buffer is empty.
Heads for one bank that carry the same handle form a group, which is sent
whole for one credit. Each bank has a registered first link, and a group's
rank is the number of other groups for that bank whose first head comes
earlier in the order that starts at the first link. A group is sent if its
rank is below the counter of its bank plus the landing register. Groups
are sent in rank order within a bank, so the rule needs no chain through
the sends of other links. The counter then loads itself plus the landing
register less the groups sent for its bank. Each link's skid output
register loads the handle and a one-hot valid for the bank of the handle,
so the lane registers of a bank hold one handle on several lanes when a
group was sent. A link therefore stalls only while the bank of its own head
is short of credits, and the other links go on. At rest a bank has
``BASE_CREDITS`` credits waiting in its counter, or up to ``DEC_CREDITS``
after a burst.

In a cycle in which a group for bank b is refused, the first link of b
loads the link of the first group refused, in the order of that cycle.
That link is served with the next credit of the bank, and it stays first
until it has been, so every link that offers a transmit-done is served
within four groups sent to its bank. A first link that moves on by one link
after each refusal is not enough, because refusals and grants can fall
into a period of four cycles that brings the same link first whenever
credits arrive. With four links offering distinct handles of one file of
one bank, depth 14 and 5 increment and 4 decrement credits, the count of
section Credits by depth (its rotation run) then left one link waiting for
99,925 of 100,000 cycles. The rule above gave the longest wait of any link
as 8 cycles or fewer in the same case at every depth counted.

``txdN_ready`` is a register of each link. It loads high when the
transfers that the link's port register and skid buffer will hold after the
edge, counting the transfer accepted and the head sent in this cycle,
number two or fewer, so it follows the link's own occupancy alone. It is
low during a core reset and until the end of the sweep has reached a register beside the skid
buffers. ``erc_txd_port`` also drives ``dec_stall``, a register with one bit
for each bank that is high in a cycle after one in which a head for that
bank was not sent. The top counts these cycles in its registers 8 to 11 of
the interface chapter.

Derived sizes
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Quantity
     - Value
     - Rule
   * - Decrement credit loop
     - 4 cycles
     - Grant, landing register, send, lane register, and the next grant
   * - Decrement credits per bank, least
     - 4
     - One group a cycle for a loop of four cycles: the decrements of one
       handle in consecutive cycles with the bank idle, and handles in
       turn at queue-manager delays of 0, 16, 32 and 48 cycles
   * - Increment credit loop
     - 12 cycles
     - Pulse to the grant made as the increment loads the match register
   * - Increment credits per bank, handles in turn
     - 5
     - Three increments under way in 12 cycles, and two kept back by
       ``erc_ingress``
   * - Increment credits per bank, from depth 19
     - 14
     - One descriptor a cycle for one bank: 12 under way in a loop of
       12 cycles, and two kept back
   * - Decrement credits per bank, from depth 19
     - 12
     - The most that the transmit-done port's unit testbench runs, kept
       under way in a burst (section Credits)
   * - Decrement credits per bank outside a burst, from depth 19
     - 8
     - Twice the loop's four. With 12 at one group a cycle, one bank's
       handles lost 2.3% of their descriptors at depth 19 (section Credits
       by depth)
   * - Increment credits counted, below depth 13 and from depth 19
     - 1, or 2 at depth 9
     - Section Entries beyond the count, and at most the depth less 7 for
       one decrement a cycle (section Decrement credit loop)
   * - Depth for handles in turn, every credit counted
     - 13
     - ``CREDITS`` + ``DEC_CREDITS`` + four entries of one file, handles
       in turn at staggered delays
   * - ``CACHE_DEPTH`` of the design
     - 19
     - The split with 14 increment credits, one of them counted, and 12
       decrement credits keeps random bank order and one bank's handles at
       full rate. Its bound in
       section Entries beyond the count is 18, which is not built: the
       rates and layouts are measured at 19
   * - Skid buffer of ``erc_txd_port``
     - 2 per link
     - Two transfers after the head stops, with the ready register's latency
   * - Decrement credit counter
     - 4 bits per bank
     - Up to 12 credits
   * - Free queue
     - 8 keys
     - Four RMWs in flight and four issuing, less the place kept back
       while the queue is empty
   * - Transmit-done to freed handle, idle or back-to-back
     - 9 cycles
     - Pipeline above, against the bound of 10, with no transfer for
       another bank waiting ahead on the link

Decrement credit loop
~~~~~~~~~~~~~~~~~~~~~

A credit granted at edge k loads ``dec_credit`` at that edge and the landing
register at edge k+1. The send decision reads the landing register in the
next cycle, the decrement loads the skid output register at edge k+2 and its
lane register at edge k+3. The bank sees the lane input in the following
cycle and grants the credit again at edge k+4. A bank that is sent one
group in every cycle therefore needs four credits, with no cycle to spare.
With handles in turn and equal queue-manager delays a bank receives one
group of four equal decrements every four cycles, which costs one credit.
At delays of 0, 16, 32 and 48 cycles the four links carry four handles of
one bank and one file in the same cycle (descriptors d, d - 16, d - 32 and
d - 48 share ``handle[3:0]``), which are four groups every four cycles, so
four credits are needed again. Returning the credit at the match register
instead would lengthen the loop to five cycles and need five credits.

Because a handle costs one credit a cycle whatever the number of links that
carry it, an idle bank has at most one group under way for each cycle of
the loop. Such a stream of one handle holds in the count its waiting entry,
which merges in every cycle and does not issue while the stream lasts, its
group in the match register and four decrement credits owed. With the
increment credits counted that is 6 + ``COUNTED_CREDITS`` entries, and the
next grant needs one more, so ``COUNTED_CREDITS`` is at most the depth less
7. Every split of section Credits by depth meets this, so its
``DEC_CREDITS`` of four or more carry one decrement of a handle a cycle and
cover the last decrement at every depth. The latency bound therefore holds
with the bank idle, as the requirements state it, provided the
link's transfers ahead of the last decrement are for this bank or none. A
transfer for a busy bank at the head of the link waits for that bank's
credits, and the last decrement behind it waits too, because the link
sends in order. Separate heads for each bank would need 12 places for
each link, and the design does not have them.

Increment credits
~~~~~~~~~~~~~~~~~

A credit goes round in 12 cycles. It is counted in ``erc_ingress`` at the
edge after its pulse and raises ``desc_ready`` one edge later. The
descriptor that spends it transfers at the next edge, its increment loads
the match register 9 edges after that, and the bank grants the next credit
at that edge. In the sustained workload a bank takes every fourth
descriptor, so it has at most three increments under way in 12 cycles.
``erc_ingress`` keeps two credits of every bank back for the descriptor in
its port register and the one that may transfer at the next edge. Five
credits keep one descriptor a cycle flowing.

Depth for handles in turn
~~~~~~~~~~~~~~~~~~~~~~~~~

With every credit counted, as at depths 13 to 18, in the sustained workload
with handles in turn, the four copies of a descriptor leave the four slices
in one cycle. With equal queue-manager delays a bank sees one group of four
decrements of one handle and one increment every four cycles. The count
holds the five increment credits and the four decrement credits, the group
as one group of the match register and the increment in the match register
or the entry array, and the group's entry until it issues, 11 at the most in
the count below. With the delays of 0, 16, 32 and 48 cycles the four handles
of a cycle belong to one file, take four entries and issue at four
consecutive edges, while the next four, four cycles later, belong to the
next file. The count then reaches 13, the nine credits and four entries, and
the rate holds, so handles in turn need a depth of 13. At 12 the four
increment credits of the split below admit two descriptors in three. The
floor of 19 comes from random bank order (section Derived sizes).

Credits by depth
~~~~~~~~~~~~~~~~

The rates depend on how handles spread over the banks and on the delays of
the queue managers. Three handle distributions are counted: handles in
turn, handles in random bank order, and the handles of one bank only. Each
is counted with equal delays, where the four transmit-dones of one cycle
are copies of one descriptor, and with delays of 0, 16, 32 and 48 cycles,
where they are copies of four descriptors. ``CREDITS`` is never below 3,
which ``erc_ingress`` needs (two kept back and one to spend), and
``DEC_CREDITS`` never below 4, which the latency bound needs.
``COUNTED_CREDITS`` + ``DEC_CREDITS`` never exceeds the depth, so an idle
bank has room for every credit that its count takes.

At depths 13 to 18 every increment credit held is counted, and the split of
each depth is the one that gave the least loss in random bank order among
those that keep handles in turn at full rate. Below 13 the bank takes the
least decrement credits, four, and counts one increment credit held (two at
depth 9, the most that one decrement a cycle leaves room for). It takes
four increment credits, but three at depth 8, where four fail the search of
section Entries beyond the count. From depth 19 one credit is counted,
``CREDITS`` is 14, enough for one bank to take a descriptor in every cycle
of its loop of 12 with two kept back, and ``DEC_CREDITS`` is 12, of which
the bank keeps ``BASE_CREDITS``, 8, under way outside a burst.

The rates come from a cycle count of the four banks, the credit loops, the
send decision with its groups and first links, the skid buffers, the count
and the merges, with the oldest entry of each file issuing in every cycle
(``model/bank_rates.py``, 100,000 cycles for each point, with every link
offered a transmit-done in every cycle and one descriptor waiting at the
ingress). The count leaves out the free queue rule and the merge hints, so
its rates are estimates. The measured rate is given below the table.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 18 18 18

   * - ``CACHE_DEPTH``
     - ``CREDITS``
     - ``DEC_CREDITS``
     - Counted
     - Descriptors per 1,000 cycles, random order
     - Decrements per 1,000 cycles, random order, staggered delays
     - Descriptors per 1,000 cycles, one bank
   * - 8
     - 3
     - 4
     - 1
     - 175
     - 3,472
     - 83
   * - 9
     - 4
     - 4
     - 2
     - 367
     - 3,918
     - 167
   * - 10 to 12
     - 4
     - 4
     - 1
     - 367
     - 3,781 at 10, 3,926 at 12
     - 167
   * - 13 to 15
     - depth less 8
     - 4
     - as ``CREDITS``
     - 561 at 13, 744 at 14
     - 3,648 at 13, 3,903 at 14
     - 250 at 13, 333 at 14
   * - 16 to 18
     - 8
     - 7
     - 8
     - 951 at 16, 964 at 18
     - 3,948 at 16, 3,941 at 18
     - 500
   * - 19 to 32
     - 14
     - 12
     - 1
     - 999.95
     - 4,000
     - 1,000

Handles in turn run at 1,000 descriptors and 4,000 decrements per 1,000
cycles from depth 13 at both delays, at 667 descriptors at depths 9 to 12
with the four increment credits of the split, and at depth 8 with three
at 333 with equal delays and about 308 with staggered ones (3,692
decrements). In random bank order with equal delays the four decrements of a
cycle form one group and cost one credit, so the decrements keep their full
rate at every depth and only the descriptors lose below depth 19. From 19,
where uncounted increment credits take no room, random bank order keeps
both rates in the count.

The top's smoke testbench measures the decrement rate at depth 19 with one
multicast descriptor a cycle and one copy on every link, handles in random
bank order, queue managers that return each credit 1 to 5 cycles (links 0
and 1) or 1 to 7 cycles (links 2 and 3) after its copy and offer its
transmit-done 20, 36, 52 and 68 cycles after it, one a cycle in copy
order. Over 20,000 cycles after 3,000 it takes 1,000 descriptors, 4,000
copies and 3,999.7 decrements per 1,000 cycles at depths 19 and 20
(``make sim-top-smoke``), and 3,999.3 to 3,999.9 over four seeds at every
depth from 19 to 32 that ``runs/one_bank_rate.rst`` lists. The run fails
below 3,996.

A second run sends the handles of bank 0 alone, each cycle a random one of
2,048 that is not under way, with every queue manager returning the credit
1 cycle after the copy and offering the transmit-done 20 cycles after it,
so that the four transmit-dones of a cycle form one group. It takes 1,000.0
descriptors and 4,000.0 decrements per 1,000 cycles at depths 19 and 20,
and at every depth and seed of the same record, and fails below 999
descriptors. Random handles put several entries into one file at times,
which the count above, with handles in turn over the files, does not do.

With the handles of one bank only and every credit counted, the bank takes
at most one descriptor for each of its increment credits beyond the two kept
back in a loop of 12 cycles, (``CREDITS`` - 2) / 12 descriptors a cycle.
From depth 19 that is one a cycle. With equal delays its decrements run at
3,333 to 3,667 per 1,000 cycles at depths 8, 9 and 13 to 16, and at full
rate at 10 to 12 and from 18. With staggered delays the four links offer
four handles of one file in every cycle, and the file takes one RMW a cycle,
so the bank can take no more than about 1,000 decrements per 1,000 cycles
below depth 19. The count gives 877 to 1,000 at depths 8 to 16, and every
link makes progress (219 to 250 transfers per 1,000 cycles on the slowest).
Higher counts (1,111 at 18 and 1,936 to 3,000 from 19) come from links that
drift apart until two carry the same handle, and are no rate to rely on.

Skid buffer
~~~~~~~~~~~

``txdN_ready`` is a register, so a link may accept one transfer after the
edge at which ready falls. In steady flow one transfer waits in the port
register and leaves as the next one is accepted, so ready stays high. When
the head stops, the transfer accepted at the next edge raises the count to
two and ready stays high for one more transfer, after which the port
register and two skid entries are full and ready is low. The skid buffer
therefore holds two transfers, and no transfer made while ``txdN_ready`` is
high is lost. Ready rises again at the edge at which the head leaves.

The port register loads at every edge at which ``txdN_ready`` is high,
whatever ``txdN_valid`` is, and holds its transfer at every other edge. Its
load enable is therefore a register beside the pins, and neither the skid
buffer nor the send decision lies between a pin and the port register. The
load never overwrites a transfer. Ready is high only in a cycle in which
the port register and the skid buffer hold two transfers or fewer, so a
transfer in the port register has at most one skid entry beside it. At that
edge it is either sent, when the skid buffer is empty and its group has a
credit, or it enters the skid buffer, which has room. A load with
``txdN_valid`` low clears the valid bit and leaves a handle that nothing
reads. The ready register takes ``txdN_valid`` last, as the select between
its two next values with and without a new transfer, which are formed
from the registers and the send decision.

The ready register counts the head sent in the current cycle, which puts
the send decision on its path. A ready that left the send out would need
the same two skid entries, but it would fall whenever two transfers wait.
Where the decrement credits have no cycle to spare, as with one credit
for each decrement and handles in turn, a backlog left by one short wait
never drains, and such a ready then admits three transfers in four (3,000
decrements per 1,000 cycles at depth 14 in an earlier form of the count of
section Credits by depth, before credits were spent per group).

Liveness
~~~~~~~~

No credit waits on the other kind. Entries always drain, because the free
link has no flow control and the free queue drains one key a cycle, and the
RMWs depend on no credit. An increment credit returns when its increment
reaches the match register, which waits on nothing. A decrement credit
returns when its group reaches the lane registers, and a waiting head
needs only the credits of its own bank, which the bank grants as its count
falls. The first link of the bank reaches a waiting head within four groups
sent to that bank (section Credits), so no link starves while others offer
the same bank. Since ``COUNTED_CREDITS`` + ``DEC_CREDITS`` never exceeds
the depth, a bank whose entries have drained has room for every credit that
its count takes, and it grants ``CREDITS`` and at least ``BASE_CREDITS``,
one increment credit a cycle, whatever traffic waits. While increments of one file keep the count near
the depth, the room that each RMW frees goes to an increment credit and to
the decrement grant of the same cycle alike, since an uncounted increment
credit takes none of it, so both kinds go on.

Free queue depth
~~~~~~~~~~~~~~~~

With four RMWs in flight, four more may issue only if the queue has eight
places left. A queue of eight keys lets a bank whose queue holds a handle
issue in all four files while three RMWs or fewer are in flight, and one
whose queue is empty issue in three files while four RMWs are in flight,
because of the place kept back. It drains
one key a cycle when every RMW frees. An idle bank, with no RMW in flight,
issues in all four files.

Latency
-------

Edges are counted from the east port register as in the pipeline above. An
idle bank holds its decrement credits in its counter in the east margin,
and a handle spends one of them a cycle at most, which the bank grants back
four cycles later (section Decrement credit loop), so its decrements never
wait. The cases below assume that the link holds no transfer for another
bank ahead of the last decrement (section Decrement credit loop).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Freed handle at the west free port register
     - Bound
   * - Last decrement, bank idle
     - Edge 9
     - 10
   * - Previous decrement of the handle one cycle ahead
     - Edge 9
     - 10
   * - Previous decrement of the handle two cycles ahead
     - Edge 9
     - 10
   * - Descriptor with no copies, from the west port register
     - Edge 15
     - none
   * - Last decrement of an earlier descriptor's copies, transferred at the
       acceptance of a descriptor of the handle with no copies or up to six
       cycles after it
     - Edge 15 from that descriptor's west port register, 9 to 15 cycles
       after the decrement
     - none
   * - Decrement that waits for a credit, or behind a transfer for a busy
       bank on its link
     - Edge 9 plus the wait
     - none

Timing
------

The bank is pipelined for 1.0 GHz at the SS corner, and closed at the
1.1 GHz speed grade with the same stages. No path from the east margin
reaches a bank's state in one cycle, and no path from a bank's state
reaches the east margin in one cycle: the decrement crossing starts at the
skid output register and ends at a lane register, and the credit crossing
starts at ``dec_credit`` and ends at its landing register beside the skid
buffers. The deepest paths are the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Logic in one cycle
   * - Skid output register to lane register
     - Wire across the strip only, 300 um at the most
   * - ``dec_credit`` to landing register
     - Wire across the strip only
   * - Credit counter and landing register to skid output register
     - 4-bit add, bank select of the head, 14-bit compares of the heads'
       handles in pairs from the head registers, rank of the head's group
       from the first link, its compare, skid pop and bypass select, all in
       the east margin
   * - Credit counter update
     - The heads' compares, the group leaders counted for each bank, and a
       4-bit add and a subtract that stops at zero, since the groups sent
       are the fewer of the leaders and the credits
   * - Send decision to the head registers
     - The link's send bit, the skid occupancy after the edge, and the
       select of the next head among the port register, the skid entries
       and the incoming handle
   * - First link of each bank
     - The refusals in the order from the first link and a 2-bit select
   * - Send decision to ``txdN_ready``
     - The link's send bit, the occupancy after the edge and a compare
   * - Lane register to match register
     - Key compare of five inputs against every entry and against the five
       groups of the match register, and the grouping compare among the
       inputs
   * - Match register to entry
     - Hits masked by the issued entries, allocation rank, its match with
       the registered free-entry rank, data select, and the 10-bit add with
       saturation of a merge
   * - Free-entry rank
     - Two small thermometer-code operations on registers, then the rank
       register
   * - Entry to read address
     - Merge hint from registered summaries, oldest-entry select, one-hot
       word select, and the file's 50 ps setup
   * - Cache issue
     - The same select, the free queue rule, the clearing of the issued
       entries and the issued register
   * - Entries in use
     - Count of the valid entries, plus the groups that allocate, less the
       files that issue
   * - Count to ``inc_credit`` and ``dec_credit``
     - Registered entries in use and the leaders of the match register,
       added to the counted credits held and the credits owed, the
       distinct keys of the lane registers, the signed room left, and the
       decrement grant as the largest number from 0 to 4 within the
       credits in flight below ``DEC_CREDITS`` and the room after a
       counted increment grant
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
Each port of a file takes its clock through a clock gate enabled by the
port's own enable: the read port by the candidate, the write port by a
valid operand or the counter sweep. The read enable therefore also meets
the gate's setup, ahead of the file's clock pin.

Each entry's key, file, change and flag sit behind their own clock gate. The
gate opens for a merge, or for a free entry that a group of the match
register may take, both known from registers, so that the allocation select
ends at the data inputs and not at the gate's enable.

The pipeline of this chapter has not been synthesized. The register file's
clock-to-output of 218 ps is an estimate on an abstract model, and with a
derate of 10% the path from the read data to the free queue is about 20 ps
short in an earlier synthesis of the bank. The path is judged at
placement. A staging register for each file's freed handle would move the
queue's select to the next cycle, but the strip register would then load
one edge later, and the latency of 10 cycles would leave no margin to the
bound, so it is not part of the design.

Registered ranks and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three results that would otherwise count across all entries in the cycle
that uses them are kept in registers: the free-entry ranks, the entries in
use and the merge set seen by the issue select. The rules of the sections
above are unchanged, and the bank takes and issues the same entries and
grants the same credits in every cycle.

The rank of a free entry is the number of free entries below it. For each
entry the bank keeps its rank of the last cycle, in binary and, saturated
at 5, as a thermometer code, in which bit k is set when the count exceeds
k. It also keeps the files whose entry issued below it at the last edge
and the number of groups that allocated at the last edge. Those groups
took the free entries of the lowest ranks, so the number taken below an
entry is the smaller of its last rank and the allocations. The rank in this
cycle is the last rank, less those taken, plus those issued. In thermometer
code the minimum is a bitwise AND, and the sum or difference of two small
counts is an AND-OR of two levels, so the rank for the allocation select is
ready a few gates after the edge. The binary rank is updated by the same
rule for the next cycle and is never recounted from the valid bits, so the
unit testbench compares the entries taken with those of a count over the
valid bits in every cycle. A rank of 5 or more takes no entry in this
cycle.

A conservative free set, the entries free at the start of the last cycle
and not taken since, was tried first. Its ranks need no issued term, but an
entry released by an RMW then stays out of use for one more cycle and must
stay in the count for as long. In the unit testbench at depths 13 and 16
the staggered workload fell to 871 decrements per 1,000 cycles (run record
Bank cache stage timing), so the exact rank was kept.

The entries in use are a register loaded with the count of the valid
entries, plus the groups that allocate at the edge, less the files that
issue. Every term of the credit count is then a register or the leaders of
the match register.

An entry that takes a merge is not eligible to issue. The merge set of the
cache stage passes through each group's choice between its forward and its
hit and through the issued mask, so the issue select uses a hint instead.
An entry is hinted when a group of the match register hit it, or when a
group of the match register forwards to the group that landed on it at the
last edge. Both summaries load with the match register. The hint differs
from the merge set only on entries that issued at the last edge, which are
not waiting, so the eligible entries are the same. The unit testbench
checks in every cycle that the eligible entries equal the waiting entries
that take no merge.

Placed on the top at depth 27, the bank's worst paths are still about 30 ps
short: the merge into an entry's change, the oldest-entry select to the
read address, and the decrement grant (run record Bank cache stage
timing).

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
     - 201 s
     - Two handles in one file, two slices, one credit, queue of two
   * - Bank pipeline, depth 6
     - 174,490
     - 80 s
     - Two lanes, two files, three handles, two increment credits of which
       one is counted, two decrement credits, one copy per descriptor,
       queue of four
   * - Bank pipeline, depth 5
     - 194,226
     - 96 s
     - As above, one entry below the model's floor

Times are for four threads, liveness included. The update protocol model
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

The pipeline model computes every edge as the bank does, with the landing
register and the credit counter of the east margin, the skid output
registers, the lane registers, the match register with its hits and
forwards, the cache as an age-ordered list, the pending register of each
file, which also serves as the issued mask, the free queue and its rule
with the place kept back while the queue is empty, and both grants from
the count. The count takes the first ``COUNTED_CREDITS`` increment credits
held, an increment credit that will not be counted is granted whatever the
room, the decrement grant leaves room only for a counted increment grant,
and the room is signed. Its environment sends no more groups in a cycle
than the counter and the landing register cover, spending one credit for
the two lanes when they carry one handle, spends increment credits, and may
add one surplus decrement. Each rule of the bank that the model tests is a
switch, so the rule that it replaced can be run as an alternative.

The model's queue holds four keys for two files, as eight keys serve four
files. A smaller queue cannot keep a place back and still let an RMW issue
in every cycle, because with the queue empty and one RMW in flight its limit
would be zero.

The model's depth of 6 is the bound of section Entries beyond the count at
these sizes, ``DEC_CREDITS`` + ``COUNTED_CREDITS`` plus one entry for each
of the three inputs of the match register. At an excess of one the entries
in use are then at least one, and a waiting entry either issues or takes a
merge.

Both models check that no handle is freed early or twice, that every
counter equals the sum of its updates once nothing is pending, and that from
every state all handles can come back once the buffer manager stops
sending. The pipeline model also checks the following in every state:

* every group of the match register that does not merge finds an entry
  that was free at the start of the cycle, so the entries in use never
  exceed the depth;
* the count exceeds the depth by one at most;
* the free queue rule leaves at least one place for an RMW that issues;
* the places promised by the free queue rule never exceed the queue;
* the decrement credits owed equal those in ``dec_credit``, the landing
  register, the counter, and the distinct handles of the skid output
  registers and of the lane registers, and the increment credits held
  equal those at the ingress, in the credit pulse and in the increment
  register;
* a handle has one waiting entry at most and none while its RMW is in
  flight, a read never meets the write of its own counter, every hit and
  forward finds its entry, and each underflow equals the surplus
  decrements.

With three handles and one waiting entry for each, the entries in use never
exceed three, so at depths 5 and 6 the first check cannot fail and the
second carries the argument. The first bites at depth 3 with four handles
(section Counterexamples). With four handles at depth 6 the model reaches
about 2.5 million states, and every state check passed in about 930 s on
one thread, but the liveness check had not ended after 1,200 s. That run is not
part of ``make model``.

The models leave out the counter sweep, the skid buffer, the send decision
among links with its first link, and ``txdN_ready`` (the pipeline model's
environment spends the credits directly, and the protocol model stops the
transmit-done path while the bank has no credit), counts above 255, the
byte mask, the physical entry indices and the one-hot record of the entry
that each group reached, the two credits that ``erc_ingress`` keeps back,
and every size above the ones in the table. The pipeline model gives each
descriptor one copy, so two decrements of one handle meet only as a copy
and its surplus decrement. Its lane 1 carries no surplus decrement. Four
rules are not put to the test at these sizes: the count of the RMWs that
issue rather than of the files that have a candidate, the send decision's
order among four links, an excess of one held by a run of uncounted
increments in consecutive cycles while many entries wait (the model has one
uncounted credit), and the sustained-rate figures, which rest on the
derivations and counts above.

The writer of the models had to decide the following, and the bank does the
same.

* An entry that takes a merge waits a cycle, instead of issuing with an
  update arriving for a new entry behind it.
* Entries taken in one cycle are ordered by index, and an entry that
  issues is free for a group only in the next cycle.
* Every RMW counts against the free queue, whatever its change.
* Files that the free queue rule stops take turns.
* Every group of the match register counts as a new entry, the decrements
  of one handle in the lane registers count as one credit owed until they
  leave them, and no release is counted.
* An increment credit is counted when the credits held after the
  increment of the cycle are fewer than ``COUNTED_CREDITS``, and only then
  does its grant need room and take room from the decrement grant.
* A forward is taken from every group of the match register, whether that
  group merges or allocates, and it wins over a hit on an entry.
* A hit on an entry that issued at the edge between takes a new entry.

Counterexamples
~~~~~~~~~~~~~~~

Each alternative below was checked in the models and failed. The last
column gives the testbench case that covers each failure, and the unit
testbench does not yet hold those of the first three rows. ``make
model-alternatives`` runs the first seven and passes only when each stops
on its own invariant. The
cycles are those of the trace that the verifier printed with four threads,
which need not be the shortest.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Alternative
     - Failure
     - Testbench case
   * - No free queue place kept back while the queue is empty, four
       handles
     - Two RMWs issue from an empty queue, two more issue in the next
       cycle, and the first two free, so the queue holds two handles with
       two RMWs in flight and stops both files, in 14 cycles
     - Burst of last decrements and descriptors with no copies, four a
       cycle, after an empty queue
   * - Depth 3, below the model's floor
     - Two uncounted increments in consecutive cycles while no entry waits
       take the count two past the depth, in 5 cycles
     - Increments of every credit held, with the decrement credits
       waiting at the port, at the depth of section Derived sizes
   * - Depth 3, four handles, count check left out
     - Three groups of the match register and one waiting entry need four
       entries, in 8 cycles
     - Same, with the occupancy probe checked against the depth
   * - Grants without the decrement credits owed, counting only the lane
       registers, depth 5
     - The credits waiting in the east margin are missing from the count,
       so the decrement grant meets an uncounted increment, and the count
       exceeds the depth by two in 9 cycles
     - Idle bank with every decrement credit waiting at the port, then
       descriptors at the full credit rate and decrements of every credit
   * - No forward from the groups of the match register
     - Decrements of one handle on consecutive cycles take two entries,
       and the second waits while the first one's RMW is in flight, in
       13 cycles
     - Back-to-back decrements of one handle, one cycle apart, on different
       lanes, bank idle
   * - No mask of the entries issued at the edge between
     - A decrement hits an entry that waited a cycle behind an older entry
       of its file and issued at the next edge, merges into the freed entry
       and is lost, so a counter differs from its sum in 14 cycles
     - Decrement of a handle whose entry waits one cycle behind another of
       its file
   * - Credits spent for each group at the port but returned for each
       lane at the bank
     - Two lanes of one handle give back two credits for the one spent,
       and the credits owed no longer add up, in 11 cycles
     - Decrements of one handle on two or more links in one cycle,
       followed by decrements on every credit
   * - Count less one retirement a cycle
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

The first seven rows were run on the pipeline of this chapter. The others
were run on the models' earlier forms, the fourth from the end with the
hold threshold in place of the count, and the rules they test are
unchanged.

The trace at depth 3 runs as follows, one line for each edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - State after the edge
   * - 1
     - The bank grants one counted increment credit and two decrement
       credits, so the count is 3
   * - 2
     - It grants the second increment credit, which is not counted, and
       the count stays 3
   * - 3
     - A descriptor of handle 0 loads the increment register
   * - 4
     - The increment loads the match register uncounted, so the count is
       4, and the bank grants its credit again. A descriptor of handle 1
       loads the increment register
   * - 5
     - Handle 0 takes an entry, which cannot issue before the next edge,
       and the increment of handle 1 loads the match register, again
       uncounted. The count is 5, two past the depth

At the bound of section Entries beyond the count the excess of one at
edge 4 finds a waiting entry, which issues or takes a merge at edge 5, so
this trace needs a depth below the bound.

Four alternatives no longer fail at these sizes, and ``make
model-alternatives`` does not run them. Counting no increment credit
(``COUNTED_CREDITS`` 0) passed at depth 6 (173,218 states) and depth 5. It
can only fail in the first check, and with at most four handles that needs
a depth of 3, where the rule with one counted credit fails already, so the
reduced model cannot show it. A room that wraps as a 7-bit difference, the
decrement grant without room for the increment grant, and the credit
returned at the skid output register passed at depths 5 and 6 (at most
194,670 states). At depth 6 the first two reached exactly the states of
the bank's own rules, so the room never decided a grant there. Returning the
credit at the match register instead of the lane register was run on the
form before the groups and passed, because it only counts a decrement twice
for one cycle. It is rejected for the longer loop (section Decrement credit
loop).

Unit testbench
--------------

The unit testbench drives the bank's ports alone, as ``erc_txd_port`` and
``erc_ingress`` would, with the skid output registers and the credit
counters modelled at the bank's ports. It runs the latency cases, the cases
of the counterexamples above, a decrement past zero merged and alone, a
count of zero, counts above 255, back-to-back decrements of one handle on
one lane and on four, one and two cycles apart, 16 cycles of decrements of
one handle on one lane and on four, each sent in the cycle after the one
before with the handle freed 9 cycles after the last, at every depth, more
decrements of one handle within one credit loop than ``DEC_CREDITS`` (five
copies, two from one slice, at depth 14, and eight copies, two from each
slice, at depth 16), with the latency checked against the bound, a decrement
whose entry waits behind another of its file, random increments and
decrements over 36 handles that share words and files, a burst of 128 last
decrements four a cycle with increments alongside, the bank's share of the
sustained workload with handles in turn at equal delays and at delays of 0,
16, 32 and 48 cycles, the same workload in random bank order, which records
the credit waits against the rates of section Credits by depth, and four
links offering distinct handles of one file of this bank in every cycle, in
which every link must make progress, and descriptors of one file of this
bank at one a cycle with their transmit-dones waiting, in which decrement
credits must keep being granted (design review B11). It checks every freed
handle against its reference count, the error amounts, that every group
finds a free entry, that the count never exceeds the depth by more than one
(two at depths 8 and 9), from depth 10 only while ``COUNTED_CREDITS``
credits are held, and never where every credit is counted, the free queue's
place in every cycle, both kinds of credit, and that the bank drains with
all its credits granted. Its task ``top_entry`` sends distinct handles of
one file from rest with an uncounted increment in every cycle from 3 to 14,
and fails unless the top entry, D - 1, is taken at depths 19 and 20 (entry
18 at edge 9 at depth 19). It runs at depths 8, 13, 16, 19, 20, 27 and 32,
in Verilator and in the four-state simulator (``runs/bank_unit_depth19.rst``).
