Random bank order, cache top entries and the free port reset
============================================================

This record covers three additions to the testbench and the mutant run of
the top that followed them. Figures come from ``make sim`` at commit
``a5a6481`` unless a run names another source.

Random bank order
-----------------

The buffer manager reissues freed handles in any order, so the sustained
rate is now measured with ``handle[1:0]`` drawn at random for every
descriptor (``+test=random_banks``, seed 14), with the queue managers
answering as in the in-turn workload. This run gives the three rate goals
of sign-off. The in-turn run (``+test=workload``) stays and prints its
rates as ``in_turn_*``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Descriptors
     - Copies
     - Transmit-dones
   * - In turn (``workload``, seed 1)
     - 1000
     - 4000
     - 4000
   * - Random bank order (``random_banks``, seed 14)
     - 765
     - 3057
     - 3058

Figures are per 1000 cycles over a window of 3000 cycles. In the random
run ``txd_ready`` was never low, so the loss is in ``desc_ready``: a bank
that takes several descriptors in a row runs out of increment credits.
The counter banks chapter (section Increment credits) puts the need at
about nine credits per bank, and depth 16 grants five. The run checks
every copy, freed handle and error count, and leaves the rate to the goals,
so that the mutant runs still have a passing bench. The three goals stand
in ``signoff/pending``.

Cache filled to its top entries
-------------------------------

``fill_top`` in the ``free_burst`` run fills the cache of each bank eight
times. Eight last transmit-dones in four files fill the free queue, and
after a gap of 0 to 3 cycles 64 distinct last transmit-dones follow, four a
cycle. Five descriptors of the bank spend its increment credits during the
burst, with 64, 124, 4, 6 and 2 copies, so that increments of those counts
take entries while the burst keeps the bank from granting new credits.
Odd trials add handles with two copies, whose transmit-dones arrive
together (a change of -2), and surplus transmit-done pairs on idle counters
in consecutive cycles, which merge into an entry without an increment.
Keys are drawn at random from the bank's free handles. Pass and fail come
from the ports: every freed handle, the drain and the error counts.

The occupancy probe of ``tb/erc_bus_monitor.sv`` reported the highest entry
taken in each bank. The three depths other than 16 were run from copies of
``erc_top.sv`` under ``build/`` with another default, since the bench may
not override the parameter.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Depth
     - Runs before ``fill_top``
     - With ``fill_top``
     - Outcome
   * - 8
     - not run
     - no entry
     - Every run fails: the top accepts no descriptor
   * - 12
     - not run
     - entry 9 in every bank
     - ``free_burst`` passes
   * - 16
     - entry 13 never taken in bank 3 (mutant survivor 26)
     - entry 13 in every bank, 13 entries in use
     - every run passes
   * - 32
     - not run
     - entry 29 in every bank
     - ``free_burst`` failed on the bench's own bound of 40 cycles for a
       descriptor with no copy (41 measured), and passes with the bound of
       46 at commit ``f012d93``

At depth 16 entry 13 held 22 or 23 of its 23 key, file, change and
increment bits at both values in every bank.

The highest entry reached is ``CACHE_DEPTH`` - 3 at every depth. The bank's
rules bound it as follows. Let U be the entries in use at the start of a
cycle, A the decrement lanes that take an entry in it, H the credits
outstanding and I the RMWs that issue at its closing edge. Hold rises after
a cycle in which U - I + H + A reaches ``CACHE_DEPTH`` - 8, so the last cycle
with ``hold`` staying low has at most ``CACHE_DEPTH`` - 9, and two more
groups of four follow it. Hold falls after a cycle with at most
``CACHE_DEPTH`` - 5, and one group follows. Either way U + A + H stays at or
below ``CACHE_DEPTH`` - 1 - I. Entries are taken in index order among those
free at the start of the cycle, so the highest entry a cycle can take is
U + A - 1.

* Entry ``CACHE_DEPTH`` - 1 would need U + A = ``CACHE_DEPTH``, which the
  bound forbids. No legal sequence takes it: the hold rule leaves one entry
  unused whatever the traffic. This is a finding for the specification,
  which says the cache holds ``CACHE_DEPTH`` entries. A mutant in that
  entry can only survive.
* Entry ``CACHE_DEPTH`` - 2 needs H = 0, U - I + A exactly at the threshold,
  four new keys in each following group and I = 0 at the edge before the
  last group. I = 0 with entries waiting needs the free queue rule to stop
  every RMW, that is, queued handles and RMWs in flight filling all eight
  places, and that never lasts two cycles, because the queue drains one
  handle a cycle. The trials did not reach it, and no sequence was found
  that does.

At depth 8 the bank grants a credit only while fewer than
``CACHE_DEPTH`` - 8 = 0 entries are committed, so it never grants one, and
``desc_ready`` never rises after the reset. The counter banks chapter says
the bank works at every depth from 8 to 32. The RTL must either keep
``CACHE_DEPTH`` at 9 or more, or let R fall below 8 at small depths.

Top entries with decrement credits
----------------------------------

With the match stage and decrement credits, ``fill_top`` at depth 27 takes
entry 13 as its highest in every bank, with 13 entries in use at the peak
(``free_burst``, seed 6). Neither fourteen descriptors in place of five,
which spend every increment credit, nor increments sent from 0 to 21
cycles after the burst starts raised it. A probe of bank 0's count in a
copy of the bench showed the increment credits held at 12, the bank's
``CREDITS``, in every cycle with 12 or more entries in use:

.. code-block:: text

   used 13 held 12 owed 0 match 1 room 1   (201 cycles)
   used 13 held 12 owed 1 match 0 room 1   (4 cycles)

The bank grants its increment credit ahead of the decrement credits
whenever one entry of room is left, and a credit counts as held from its
grant until its increment loads the match register. Every RMW frees an
entry, so at an RMW a cycle the room goes back to increment credits, and
the held count drops below ``CREDITS`` only while no RMW issues. The free
queue rule never stops every RMW for two cycles in a row. The entries in
use therefore stay at or below ``CACHE_DEPTH`` - ``CREDITS``, 15 of 27
here, less the decrement credits in flight and the groups of the match
register, and entries 14 to 26 are not reached by any sequence found. Exact decrement credits do not
change this, and a mutant in those entries can only survive. The test is
unchanged.

Free port reset
---------------

The ``reset_traffic`` run now applies four more core resets of 40 ns, the
specification's minimum, while freed handles stream to the west ports,
started in four consecutive cycles of the stream. The bench checks that
every output is low from the fifth ``clk`` edge after ``rst_n`` falls (from
the fourth since ``runs/bench_review_cases.rst``), and
that no freed handle appears in the first cycle after the reset or during
the sweep.

The survivor "``free_reset_n`` stuck at 1" takes the reset away from the
free port register. That register then follows the free station, whose
flags are cleared at the same edge, so the port shows a stale handle for
one cycle, at the fourth edge after ``rst_n`` falls, and is low from the
fifth. The specification allows exactly that. A copy of the RTL with the
mutant and a copy of the bench that checks from the fourth edge show it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``reset_traffic``, seed 10
     - Outputs low from edge 5 (committed)
     - Outputs low from edge 4
   * - RTL as committed
     - pass
     - pass
   * - RTL with ``free_reset_n`` stuck at 1
     - pass
     - fail, ``free_valid 1000`` and 5 more during the reset

Every output of the RTL is low from the fourth edge (two synchronizer
stages, the distribution register and the reset of the port register).
Stating the fourth edge in the specification's section Resets would let
the bench catch this mutant. The bench keeps the fifth, as specified.

Mutants
-------

``signoff run signoff/erc_top.toml --only bench,mutants`` at commit
``fe259e7`` (the monitor file is not part of sign-off's bench) passed the
bench and caught 27 of the 30 mutants drawn over all modules, against 26
needed, and 18 of the 20 in control logic. The run failed only because the
pending row of the mutants had nothing left to cover, and that row is
removed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Run
     - All modules
     - Control logic
   * - Last sign-off of the top
     - 24 of 30
     - 18 of 20
   * - This run
     - 27 of 30
     - 18 of 20
   * - Repeated at commit ``f012d93``
     - 28 of 30
     - 18 of 20

The survivors in entries 6 and 13 and the allocation select of the last
entries (new change bit 3 of entry 6, ``take`` stuck at 1, entry 13's valid
bit in ``take``) are now caught. Three survive in the draw over all modules:

* ``free_reset_n`` stuck at 1, which the specification's reset window
  allows, as above.
* Bit 3 of the entry count in ``u_bank0.u_flow`` stuck at 0. The count
  then reads 8 less from 8 entries on, ``hold`` rises later, and the cache
  must run out of entries before an update is lost. No run took bank 0
  that far under the mutant.
* The increment mark of entry 4 of bank 3 stuck at 1 on a merge. It frees
  a handle only when surplus transmit-dones of an idle counter merge in
  entry 4 of bank 3, which three surplus pairs a trial did not hit. With six
  pairs a trial and the zero-copy bound of 46 (commit ``f012d93``) the run
  was repeated, and ``free_burst`` caught it, for 28 of 30.

In control logic, ``issued`` stuck at 0 for one entry of bank 0, which
the draw does not name, and the increment mark of entry 15 of bank 2 at
allocation survive. Entry 15 is never taken at depth 16.

Not checked
-----------

Entry ``CACHE_DEPTH`` - 2 was not reached at any depth. Depths 8, 12 and 32
were run for ``free_burst``, ``workload``, ``hot_handle`` and (at 12)
``latency`` only, from copies outside the repository. At depth 32 the
bench's own bound of 40 cycles for freeing a descriptor with no copy was
too tight for ``fill_top``, because such a descriptor can wait behind a
full cache. The bound is now 14 cycles plus one per entry of the deepest
cache (46).

Entries above the increment credits
-----------------------------------

At depth 27 the bench was asked to take every entry of each bank. The
bank's own count shows that entry 26 is out of reach for every sequence,
and that the entries above 14 need a pattern of RMWs that the free queue
rule allows only in part. No test was added, and the highest entry stays
13 in every bank (``FIGURE cache_top_entry_bankN`` of the monitor,
``free_burst``, seed 6).

An update group takes entry e at an edge only if the entries below e are
all in use or taken at that edge, so the entries in use V and the groups
of the match register that take an entry (k) satisfy V + k >= e + 1. The
count of section Credits of the counter banks chapter is V + H + O + M,
with H the increment credits held, O the decrement credits owed and M >= k
the groups of the match register, and it never exceeds 27. Hence

   e <= 26 - H - O

at the edge that takes entry e. Entry 26 needs H = 0 and O = 0, entry 18
needs H + O <= 8.

H counts a credit from its grant until its increment loads the match
register. A credit granted in cycle t is on ``inc_credit`` in t + 1, raises
``desc_ready`` in t + 2, and its descriptor loads the west port register at
the end of t + 2 and the increment register eight edges later, so H at the
edge T still holds every credit granted in cycles T - 11 to T - 1.

An increment credit is granted in every cycle that has room, once H is
below ``CREDITS``, and every RMW issued in cycle t leaves at least one
entry of room in t + 1. While six or more entries wait, at least one is
eligible, because the five inputs of the match register can hold back five
entries at most. An eligible entry is stopped only by the free queue rule,
and that needs every place of the queue taken: the queue empty in the cycle
before, with four RMWs in flight whose results are all zero and four more
issuing. The queue then holds at least four handles, drains one a cycle,
and cannot be empty again for four cycles, so at most one cycle in five
issues no RMW.

Of the eleven cycles T - 12 to T - 2, at most three issue no RMW, and H at
the edge T is at least 8 (with H at ``CREDITS`` inside the window the
bound is 9). Entry 26 would need eleven cycles in a row without an RMW.
One of T - 3 and T - 2 would then hold five entries or fewer, and at five
new entries an edge the cache holds at most 15 at T, so entry 26 is never
taken. Entries 19 to 25 are not taken while six or more entries wait
throughout those cycles. Only a cache that held five entries or fewer a few
cycles before T, all taking merges, and then grew by up to five entries a
cycle could escape this bound, and no sequence of that kind was found.

Entries 15 to 18 are not excluded. They need H to fall from 12, which
happens only in a cycle with an increment arriving and no room, that is
after a cycle stopped by the free queue rule. In a period of five cycles
(four RMWs of non-zero result with the queue empty, a stopped cycle, four
and then two RMWs of non-zero result while the queue drains, four RMWs of
last decrements) H falls by one when an increment arrives in every cycle
and the transmit-done port spends the rest of the room on decrement
credits. The ingress keeps ``desc_ready`` high only while it holds credits
beyond the eleven cycles of the loop, so H falls below about 11 only in the
last cycles before T, which leaves entries 15 to 18 for the stopped cycles
of the last window. Driving that pattern from the ports needs the order of
the oldest entry in each file, the zero or non-zero result of each RMW and
the ranks of the transmit-done port cycle by cycle, and it was not built
within this task.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entries
     - What takes them
   * - 0 to 13
     - Reached by ``fill_top`` in every bank, with every key, change and
       increment bit at both values in entry 13
   * - 14
     - The steady state with H = 12 and no decrement credit owed, when the
       last entry of room goes to a decrement group. Not reached
   * - 15 to 18
     - Only increments arriving after cycles stopped by the free queue
       rule, in the last eleven cycles of a descriptor burst. Not reached
   * - 19 to 25
     - Not reached while six or more entries wait in the last twelve
       cycles, as above
   * - 26
     - Never taken: it needs eleven cycles in a row without an RMW
