Bank unit testbench at depth 19
===============================

From depth 19 the bank counts one increment credit held (``COUNTED_CREDITS``
is 1), grants up to 14 increment credits, and has 8 decrement credits at
depth 19 and 9 from depth 20. Every increment grant still needs room, the
room is signed, and the count can reach ``CACHE_DEPTH`` + 1. The free queue
keeps one place back while it is empty. The unit testbench
``tb/unit/erc_bank_tb.sv`` still had the earlier credit maxima and checked
that the count never exceeded the depth. On the new RTL it failed at depth
19 in the first cycles after the sweep:

.. code-block:: text

   fail: 134: bank counts 9 entries committed, bench 10

The bench took every increment credit held into its own count, where the
bank takes at most ``COUNTED_CREDITS`` of them.

Changes
-------

The credit maxima follow the counter banks chapter (sections Credits,
Entries beyond the count and Derived sizes), with ``COUNTED_CREDITS`` added
and the bench's count taking the credits held up to it. The count check is
replaced by the bounds of section Entries beyond the count and section Free
queue, which the bench checks in every cycle:

* every group that needs a new entry finds a free one, so the entries in
  use never exceed ``CACHE_DEPTH``;
* the count never exceeds ``CACHE_DEPTH`` + 1, and never exceeds
  ``CACHE_DEPTH`` where every credit held is counted (below depth 19);
* a count of ``CACHE_DEPTH`` + 1 occurs only while ``COUNTED_CREDITS``
  increment credits are held;
* the free queue has at least one place in every cycle, after its queued
  handles and the RMWs in flight, less the place kept back while it is
  empty.

The other checks are unchanged. Depth 19 joins ``BANK_TB_DEPTHS``, which
is now 8, 13, 16, 19, 20, 27 and 32.

A new case offers descriptors of one file of bank 0 (``handle[3:0]`` equal)
to the bank one a cycle for 1,000 cycles, each with four copies that the
four links return at delays of 0, 16, 32 and 48 cycles, so that
transmit-dones for those handles wait on every link. Increments and
decrements then share the file's one RMW a cycle. Had the bank granted
uncounted increment credits without room, the increments would keep the
count full and no decrement credit would be granted while they came. The
case checks that decrement credits are granted with no gap longer than 64
cycles, that no link head waits longer than 64 cycles and every link sends,
and that the ingress never waits longer than 64 cycles for an increment
credit. The chapter gives no cycle bound for this case, so 64 is the
bench's own, more than twice the longest wait seen at any depth.

Results
-------

``make sim-bank THREADS=4`` (Verilator, seed 1) passed at all seven depths,
and ``make sim-bank-four-state THREADS=4 CHECK_SIM_THREADS=4`` (the
simulator, four states) passed at all seven as well. Figures of the new
case and of the count are below, from the Verilator runs. The simulator
gave the same figures for them.

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 13 13 13 13 12

   * - Depth
     - Descriptors per 1,000 cycles
     - Decrements per 1,000 cycles
     - Slowest link per 1,000 cycles
     - Longest head wait
     - Longest gap without a decrement grant
     - Longest ingress wait
     - Peak count
   * - 8
     - 365
     - 360
     - 85
     - 10
     - 18
     - 8
     - 8
   * - 13
     - 556
     - 443
     - 104
     - 8
     - 15
     - 4
     - 13
   * - 16
     - 888
     - 151
     - 35
     - 26
     - 19
     - 2
     - 16
   * - 19
     - 516
     - 503
     - 117
     - 8
     - 15
     - 2
     - 19
   * - 20
     - 516
     - 505
     - 117
     - 10
     - 15
     - 3
     - 20
   * - 27
     - 559
     - 620
     - 145
     - 15
     - 15
     - 8
     - 27
   * - 32
     - 560
     - 626
     - 144
     - 16
     - 15
     - 9
     - 32

The count reached the depth at every depth and never went past it
(``bank_count_past_depth_cycles`` 0). The latency was 9 cycles idle and after a decrement one and two
cycles ahead at every depth, the staggered workload ran at 1,000 decrements
per 1,000 cycles from depth 13 and 500 at depth 8, and in random bank order
the bank took 258 descriptors per 1,000 cycles with equal delays from depth
16 and 967 decrements per 1,000 cycles with staggered delays from depth 19.

At depth 16, where all 8 credits held are counted, the increments took most
of the file in the new case (888 descriptors against 151 decrements per
1,000 cycles). Both kinds still flowed and every link sent, so the case
passes there.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Depth
     - Earlier bench on the new RTL
     - This bench
   * - 8, 13, 16
     - PASS
     - PASS
   * - 19, 20, 27, 32
     - FAIL at edge 134, count differs from the bank's
     - PASS

Checks seen to fail
-------------------

Each check was run on copies of the RTL made in the build folder, built
into a copy of the bench with Verilator at the depth named and an error
limit high enough to list every failure. No faulty copy was committed.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Faulty copy
     - Depth
     - Failures
   * - Uncounted increment credits granted without room
     - 19, 27
     - New case only: ``15 decrement credits granted, longest gap 958
       cycles`` and ``a link waited 961 cycles, slowest link sent 0`` at 19,
       30 credits and a gap of 950 cycles at 27. Descriptors ran at 1,000
       per 1,000 cycles and decrements at 23
   * - Increment grant only with a room of 5 or more
     - 19
     - New case, increments: ``217 descriptors taken, longest ingress wait
       90 cycles``
   * - No place kept back while the free queue is empty
     - 19
     - Burst of last decrements: ``free queue has no place, 4 handles queued
       and 4 RMWs in flight`` at edge 4119
   * - Decrement grant without room
     - 19
     - ``21 entries committed, more than one past the depth`` at edge 4124,
       then ``no free cache entry, 15 entries in use and 5 groups to
       place``, and from edge 24345 ``20 entries committed with 0
       increment credits held``
   * - Decrement grant without the room of a counted increment grant
     - 16
     - ``17 entries committed with every increment credit counted`` at
       edge 867

The first fault passes at depth 16, where every credit held is counted and
the two rules agree. The third passes at depth 8, where the cache is too
small for eight RMWs to issue in two cycles after an empty queue. The
fifth passes at depth 19, where an increment grant is counted only when no
other increment credit is held.

Not run and open
----------------

No run reached a count of ``CACHE_DEPTH`` + 1, so the two checks of that
count were seen to fail only on faulty copies. Only seed 1 was run. The
top's testbench, the bank's lint target, mutants and sign-off were not run
on this bench.

The counter banks chapter is not yet consistent with the RTL that this bench
follows. Its list of grants in section Credits and section Entries beyond
the count still say that an uncounted increment credit is granted whatever
the room. The table of section Credits by depth still gives 8 and 7 credits
at depth 19, 9 and 8 from 20 and up to 12 and 9 from 27. Section Liveness
still says that ``CREDITS`` + ``DEC_CREDITS`` never exceeds the depth, which
14 + 8 at depth 19 does, although ``COUNTED_CREDITS`` + ``DEC_CREDITS``
does not. Section Unit testbench still names depths 8, 13, 16 and 27. The
bench takes 14 increment credits from depth 19, 8 decrement credits at 19
and 9 from 20, and a room for every increment grant.
