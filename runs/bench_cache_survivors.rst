Bank cache survivors of the release mutant run
==============================================

The release sign-off drew mutants of ``erc_top`` and left five in the
control logic of ``erc_bank_cache.sv`` alive: 95, 102, 103, 104 and 107.
Two of them are now caught by a new testbench run, two are equivalent, and
one is still uncaught. Each mutant was applied by hand to a copy of
``erc_bank_cache.sv`` under ``build/``, active only in the bank that the
report names and chosen at run time, and built with the bench files that
sign-off takes (without the bus monitor). Figures are from Verilator.

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - Mutant
     - Change
     - Outcome
     - Test
   * - 95
     - Bank 2, entry 6: the increment mark of a merging group led by lane 0
       is dropped
     - caught
     - ``cache_corners``, surplus with the increment
   * - 102
     - Bank 3, entry 16: the file bits load on every clock of the entry,
       not only when it is taken
     - caught
     - ``cache_corners``, merges at the depth
   * - 103
     - Bank 0, rank of entry 17: the term for files 0, 2 and 3 released
       together is dropped from the count of free entries below it
     - equivalent
     - none
   * - 104
     - Bank 2, entry 15: the increment mark of a taking group led by lane 0
       or lane 1 is dropped
     - uncaught
     - none
   * - 107
     - Bank 0, entry 18: as 102
     - equivalent
     - none

New run
-------

``+test=cache_corners +seed=12`` joins the design's run list. It has two
parts.

* ``surplus_with_increment`` sends 12 last transmit-dones of counter SRAM
  0 of bank 2 on links 1 to 3, three a cycle, with a surplus transmit-done
  of a further handle at place 7 or 8 of the burst. A descriptor of one
  copy for that handle is offered at the same time, and its acceptance
  schedules a second surplus on link 0, 3 to 6 cycles later. Eight trials
  cover both places and the four offsets.
* ``fill_merges`` is ``fill_depth`` with every handle of the burst in a
  descriptor of two copies (group 10), whose second transmit-done follows
  the first on the same link one or two rows later. It runs in bank 3 on
  SRAMs 1 and 2.

The outcome table of the interface specification (section Reference
counts) fixes the result of every trial whatever the merges: the handle of
the surplus trial is freed once and the underflow count of bank 2 rises by
two, one for each surplus, and every handle of ``fill_merges`` is freed
once. The bench
checks this at the ports, through ``drain`` and the error counts, as in the
other runs.

The run takes 6,734 cycles and 0.39 s in Verilator, the shortest of the 13
runs. The other 12 runs give the same ``FIGURE`` lines as the release
run of sign-off's bench, and the bus monitor still reports
``fill_depth_top_entry_bankN 17`` in every bank.

Mutant 95
---------

The increment mark decides the outcome only when the counter reads zero
and the merged change is zero or below. An entry without the mark that the
increment of its handle joins holds decrements that arrived ahead of the
increment, which the interface specification (section Requests that meet)
leaves to surplus transmit-dones of a faulty queue manager. The mutant
needs that entry to be entry 6 and the joining group to be led by lane 0,
so a second surplus must arrive on link 0 in the cycle of the increment.
The fault runs of ``counter_errors`` send their extra transmit-dones after
the copy.

In ``surplus_with_increment`` the first surplus takes entry 6 behind the
burst of SRAM 0, which keeps it waiting, and the second meets the
increment. With the mark dropped the RMW writes zero and frees nothing:

.. code-block:: text

   ERROR at 6596.0 ns: surplus merged with the increment in bank 2, link 0 due 5 cycles after acceptance, burst place 7: not drained after 4000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 1 (handle 14706, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   ...
   8 errors
   BENCH FAIL

Three of the eight trials put the group into entry 6. Once a handle is
lost, the drains of the later trials fail as well.

Mutant 102
----------

With the condition stuck at 1 the file bits of entry 16 load the new
entry's file bits at every clock of the entry. A merge opens the clock
without a take, so the bits become zero: the entry then matches no key,
never issues, and its change is lost. A merge needs a decrement of the
entry's handle while the entry waits, near the top of the cache, which the
one-copy bursts of ``free_burst`` never give.

``fill_merges`` on SRAM 1 with a gap of one row merges into entry 16 of
bank 3, and the handle is never freed:

.. code-block:: text

   ERROR at 23660.0 ns: merges in the cache of bank 3 at its depth from counter SRAM 1, second transmit-done 1 rows later: not drained after 20000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 1 (handle 10231, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   ERROR at 43798.0 ns: merges in the cache of bank 3 at its depth from counter SRAM 2, second transmit-done 2 rows later: not drained after 20000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 1 (handle 10231, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   2 errors
   BENCH FAIL

Equivalent mutants 103 and 107
------------------------------

Both rest on the count of section Entries beyond the count of the counter
banks chapter, V + C + O + M (entries in use, increment credits counted,
decrement credits owed, groups of the match register), and on two rules of
that section: the count rises at an edge only by an increment whose credit
was not counted, and while an entry waits every edge issues an RMW or
merges a group, each of which lowers the count by one.

The count never exceeds 19 at depth 19. An edge that would take it past 19
needs no RMW and no merge, so no entry waits at that edge, and after it V
is at most 5, O at most 8, M at most 5 and C at most 1. In every one of the
13 runs a scratch monitor saw a largest count of 19 and no edge with a
waiting entry and neither an RMW nor a merge.

Let t be the cycle in which the cache stage takes, V and M the entries in
use and groups at t, and I and G the RMWs issued and the groups merged at
the edge before t. The entries in use and groups of cycle t - 1 are exactly
the V entries of t, the I that issued and the G that merged. The groups at
t were, in cycle t - 1, lane groups counted in O or the increment on
``inc_valid``, whose credit is still held and counted in that cycle. The
count of cycle t - 1 is therefore at least V + M + I + G.

* Mutant 107 changes entry 18 only while it is valid. Taking it needs
  V + M = 19 at t, so I + G is zero. Yet at least 9 entries waited at that
  edge, so I + G is at least one. Entry 18 is never taken at depth 19,
  whatever the traffic.
* Mutant 103 drops the term for files 0, 2 and 3 of the count of free
  entries below entry 17, so entry 17 reads one free entry fewer below it
  after those three files issue together from entries below it. Its rank,
  its copy in ``free_rank_q`` and the binary count that follows both change
  only if the cache stage takes at least F groups at t, F being the free
  entries below entry 17 (three of them the files just issued). Then I is
  at least 3, V at least 17 - F and M at least F, so the count of cycle
  t - 1 is at least 20, which never happens. The only other use of the
  rank, the clock enable of a free entry, opens the clock of entry 17
  without a take or a merge, and the entry then keeps its value.

Mutant 104
----------

The mark is lost when entry 15 of bank 2 is taken by a group led by lane 0
or lane 1 that also holds the increment, that is a surplus transmit-done
meeting the increment of its handle. Lane 0's group takes the lowest free
entry, so entries 0 to 14 must all be in use. Lane 1's group ranks behind
lane 0's, so exactly one entry below 15 must be free, with a new key on
lane 0 in the same cycle. The bound above excludes neither case. In the
scratch monitor's traces, with 14 or more entries in use the room was 0 or
1, one lane group arrived per cycle and a surplus waited for its credit,
so neither case was reached. Surpluses timed to their increments behind
bursts started 8 to 36 cycles ahead, one a descriptor during
``fill_depth``, and pairs of a new key on link 0 with the surplus on link 1
during a fill on links 2 and 3, met their increments on lane 0 or 1 only
with entries 0 to 12 in use. None of these trials was kept in the bench. The mutant stays a survivor. Catching it
needs a sequence that leaves two decrement credits unused at the top of
the fill, then sends a new key on link 0 and the surplus on link 1 in the
cycle of the increment.

Not checked
-----------

The mutants were run in Verilator only. The new run passes in the
four-state simulator (``make sim-four-state-run``), where it took 6,814
cycles, and no mutant was run there. Sign-off's own mutant check
(``signoff run --only bench,mutants``) was not repeated, so the draw's
verdicts for 95 and 102 are not yet updated. The equivalence of 103 and
107 rests on the two rules of the counter banks chapter quoted above and
on the runs, not on a formal proof.
