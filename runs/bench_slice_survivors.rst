Slice survivors 91 and 15
=========================

Release 1.2 left mutants 91 and 15 of ``erc_slice`` uncaught by the top's
testbench. The mutant builds below are sign-off's own builds of release 1.2,
compiled again with the testbench of commit ``3b3f9b5``. Every copy of the
slice in ``erc_top`` carries the mutant in those builds, since all four
instances are of the one mutated module. A mutant counts as caught when a
run does not end in ``BENCH PASS``, exits with an error or passes 12 s of
CPU time. With no mutant switched on, all 12 runs pass.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
     - Run and phase
   * - 15
     - ``slice_walker.sv`` line 80: bit 7 of the walker's start index
       (first node of a list, or the word of a node-table marker) stuck
       at 0
     - Caught
     - ``answer_timing``, lists over the whole table
   * - 91
     - ``slice_ingress.sv`` line 55: ``slot_slice == slice_id`` stuck at
       1, so every maintenance slot counts as the slice's own
     - Not caught. Equivalent under the ring host rule (argued below, not
       proved by a tool)
     - none

Mutant 15
---------

Every list that the runs loaded began at node 0 to 31, and the scratch words
of the ring accesses (0 to 15, 300 to 303, 400 to 407) all have bit 6 of the
word clear, which is index bit 7. The mutant reads node ``i & ~128`` where a
walk starts at node ``i``, and moves a ring access to node word ``w`` to
``w & ~64``, so nothing that the runs did could tell.

``answer_timing`` now ends with a phase that loads two pairs of lists in
every slice. The two lists of a pair begin in node words ``w`` and
``w | 64``, with the other entry of the same word as their second node and
an entry of word ``w | 32`` as their third. Bit 8 of ``w`` selects the
pair, so each pair lies in its own SRAM, and bit 7 is drawn. The first tags
of the two lists differ in every bit. The head words of the two pairs are
drawn from the lower and the upper half of the head table. After 200
descriptors of these groups have drained, both node words of every pair are
read back over the ring. With the mutant the copies of these lists carry
the wrong port and tag, because the walk starts in the wrong node and the
ring writes of words ``w | 64`` landed in words ``w``. The first error
appears 10 cycles after its descriptor:

.. code-block:: text

   ERROR at 45979.5 ns: link 0: copy (port 0 handle 8803 length 3397 class 7 tag 0000 group 191 last 0), expected (port 0 handle 8803 length 3397 class 7 tag b07c group 191 last 0) of the descriptor accepted at edge 45969
   ERROR at 45979.5 ns: link 1: copy (port 0 handle 8803 length 3397 class 7 tag 0000 group 191 last 1), expected (port 14 handle 8803 length 3397 class 7 tag a727 group 191 last 1) of the descriptor accepted at edge 45969
   BENCH FAIL

Errors on all four links show that every slice carries the mutant.

Mutant 91
---------

A slice acts on a slot only while its own access waits for one
(``slot_wait`` in ``slice_table_access``), so the mutant changes the design
only when a slot granted to another slice reaches a slice that is waiting
for its own slot. The ingress grants a pending slot in the cycle after the
request, whatever else is going on, and the slot reaches the slices about
five cycles later. Two slices must therefore start accesses within a few
``clk`` cycles of each other, and with a host that keeps one request
outstanding, as the specification requires, that does not happen:

* A slice starts an access only for a request that its ring node has taken.
  The host sends the next request after the response to the previous one,
  and a head access finishes in its slot, a node access at its marker, both
  after the slot.
* After a ring reset the host may send again while an orphaned node write
  still waits at its marker. That write's slot was granted within a few
  cycles of its start, long before the 40 ns of the reset and the five
  ``ring_clk`` edges that follow. A new request to the same slice waits for
  the orphan (the slice is busy) and then asks for its own slot, with no
  other access waiting.
* A core reset clears the slot requests, the grants in flight and every
  slice's waiting access at the same edge.

Two requests sent back to back on the ring, against that rule, still reach
their slices at least six ``ring_clk`` cycles apart, far longer than a slot
takes. The mutant can show only when a slice that is busy with an orphaned
access and has a second request queued is released in the same few cycles as
another slice's access. No such sequence is made, because it needs two
outstanding requests.

The phase that the mutant was meant to meet is in the bench anyway, as the
specification states its outcome. In the sustained workload each slice in
turn takes a node write and a head write, and after each the same words of
the other three slices are read back (they were loaded with data that names
their slice). Before and after those slots, copy link ``k`` is withheld with
48 descriptors that make one copy in every slice. Each time exactly 32 are
taken (16 copy credits, 15 queued walks and the walk that waits in the
walker for a credit), on every link. The count was seen to fail with mutant
28 (a walk credit that waits to be returned is lost), which took 18 to 23
descriptors:

.. code-block:: text

   ERROR at 71393.0 ns: link 0 withheld: 18 descriptors accepted, expected 16 credits, 15 queued walks and the one walk waiting for a credit

Mutant 91 passes the phase and all the other runs, as the argument above
predicts.

Figures and run times
---------------------

``make sim`` before (release 1.2 bench) and after (``3b3f9b5``), three
threads, on the same machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (ms)
     - After (ms)
     - FIGURE lines
   * - ``workload``
     - 443
     - 434
     - unchanged
   * - ``random_banks``
     - 371
     - 368
     - unchanged
   * - ``latency``
     - 550
     - 550
     - unchanged
   * - ``replication``
     - 759
     - 758
     - unchanged
   * - ``answer_timing``
     - 1,405
     - 2,436
     - unchanged but ``cycles``, 37,982 to 64,894
   * - ``hot_handle``
     - 486
     - 483
     - unchanged
   * - ``free_burst``
     - 3,449
     - 3,430
     - unchanged
   * - ``counter_errors``
     - 953
     - 955
     - unchanged
   * - ``ring_traffic``
     - 1,415
     - 1,415
     - unchanged
   * - ``credit_stall``
     - 705
     - 698
     - unchanged
   * - ``reset_traffic``
     - 1,784
     - 1,822
     - unchanged
   * - ``reset_sweep``
     - 2,497
     - 2,519
     - unchanged
   * - Total
     - 14,817
     - 15,868
     -

``FIGURE cycles`` is the run's length, so it grows with the new phase. All
946 other ``FIGURE`` lines are the same. Placed at the end of
``replication`` first, the phase raised that run's cache peaks (bank 0 from
3, 3 and 4 to 4, 5 and 6), so it went to ``answer_timing``, whose sustained
workload already reaches those peaks.

Not checked
-----------

Mutant 91 stays a survivor. Its equivalence under the host rule is argued
here, not proved, and no run breaks the rule to show it. The
before-and-after comparison of the withheld counts was not seen to fail,
since mutant 28 loses the same credits in both counts. Only the absolute
count was. Sign-off's own bench and mutant checks were not run on this
commit.
