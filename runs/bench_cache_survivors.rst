Bank cache survivors of the release mutant run
==============================================

The release sign-off drew mutants of ``erc_top`` and left five in the
control logic of ``erc_bank_cache.sv`` alive: 95, 102, 103, 104 and 107.
Three of them are now caught by phases added at the end of the testbench
run ``free_burst``, and two are equivalent at the top's depth of 19.

An earlier form of the first two phases ran as a 13th run,
``cache_corners``, which sign-off's design check refuses (at most 12 runs),
so it was taken out again. The phases now run after every check of
``free_burst`` has been made, and the other 11 runs are unchanged.

Every mutant was run on sign-off's own mutant build of release 1.2 (the
mutated netlist of ``erc_top``, which switches one mutant on with
``+signoff_mutant=N``), built again with this testbench, with both of
sign-off's run lines (the second with random register reset and its soft
CPU limit). Number 150, outside the list, leaves the design unmutated, and
with it every run passes.

.. list-table::
   :header-rows: 1
   :widths: 8 44 20 28

   * - Mutant
     - Change
     - Outcome
     - Test
   * - 95
     - Bank 2, entry 6: ``match_has_inc[0]`` stuck at 0 in the merge, so the
       increment mark of a merging group led by lane 0 is dropped
     - caught
     - ``free_burst``, ``surplus_with_increment``
   * - 102
     - Bank 3, entry 16: the file bits load at every clock of the entry, not
       only when it is taken
     - caught
     - ``free_burst``, ``fill_merges``
   * - 103
     - Bank 0, rank of entry 17: the term for files 0, 2 and 3 released
       together is dropped from the count of free entries below it
     - equivalent
     - none
   * - 104
     - Bank 2, entry 15: the increment mark of a taking group led by lane 0
       or lane 1 is dropped
     - caught
     - ``free_burst``, ``surplus_pair_at_top``
   * - 107
     - Bank 0, entry 18: as 102
     - equivalent
     - none

Added phases
------------

The phases follow the last error count check of ``free_burst`` and end with
one of their own. Each phase drains, so every freed handle is checked at the
free links as it appears, and the error counts are compared with the
reference model at the end.

* ``surplus_with_increment`` sends 12 last transmit-dones of counter SRAM 0
  of bank 2 on links 1 to 3, three a cycle, with a surplus transmit-done of
  a further handle at place 7 or 8 of the burst. A descriptor of one copy
  for that handle is offered at the same time, and a second surplus is sent
  on link 0, 3 to 6 cycles after its acceptance. Eight trials cover both
  places and the four offsets.
* ``fill_merges`` is ``fill_depth`` with every handle of the burst in a
  descriptor of two copies (group 10), whose second transmit-done follows
  the first on the same link one or two rows later. It runs in bank 3 on
  SRAMs 1 and 2.
* ``surplus_pair_at_top`` fills the cache of bank 2 from SRAM 1 with 30
  last transmit-dones on links 1 to 3, and from ten cycles into the burst
  offers 48 descriptors of SRAM 1, one a cycle. Their increments keep the
  cache full below entry 15 while three decrement credits wait unused at
  the port. Five cycles after the acceptance of descriptor 4 (and, in a
  second trial, 10), a surplus of that descriptor's handle is sent on link
  1 and a surplus of an idle counter of SRAM 2 on link 0.

The outcome table of the interface specification (section Reference
counts) fixes the result of every trial whatever the merges. A handle with
one copy and k surplus transmit-dones is freed exactly once and adds k to
its bank's underflow count, and the idle counters of the last phase add one
each without a free.

The run grows from 94,537 to 100,339 cycles, 4,577 of them for
``surplus_with_increment`` and ``fill_merges`` and 1,225 for the two trials
of ``surplus_pair_at_top``.

Mutant 95
---------

The increment mark decides the outcome only when the counter reads zero and
the merged change is zero or below. An entry without the mark that the
increment of its handle joins holds decrements that arrived ahead of the
increment, which only surplus transmit-dones can be (section Requests that
meet). The mutant needs that entry to be entry 6 and the joining group to
be led by lane 0, so a second surplus must arrive on link 0 in the cycle of
the increment. The faulty queue manager of ``counter_errors`` sends its
extra transmit-dones after the copy, so it never builds this case.

In ``surplus_with_increment`` the first surplus takes entry 6 behind the
burst of SRAM 0, which keeps it waiting, and the second meets the increment.
With the mark dropped the RMW writes zero and frees nothing:

.. code-block:: text

   ERROR at 98936.0 ns: surplus merged with the increment in bank 2, link 0 due 5 cycles after acceptance, burst place 7: not drained after 4000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 1 (handle 5938, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   ERROR at 107112.0 ns: surplus merged with the increment in bank 2, link 0 due 3 cycles after acceptance, burst place 8: not drained after 4000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 2 (handle 5938, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   ERROR at 115288.0 ns: surplus merged with the increment in bank 2, link 0 due 5 cycles after acceptance, burst place 8: not drained after 4000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 3 (handle 5938, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   ...
   10 errors
   BENCH FAIL

Three of the eight trials put the group into entry 6 (place 7 with an
offset of 5, place 8 with offsets of 3 and 5). Once a handle is lost, the
drains of the later trials and phases fail as well.

Mutant 102
----------

With the condition stuck at 1 the file bits of entry 16 load the new entry's
file bits at every clock of the entry. A merge opens the clock without a
take, so the bits become zero. The entry then matches no key, never issues,
and its change is lost. A merge needs a decrement of the entry's handle
while the entry waits near the top of the cache, which the one-copy bursts
of the other phases never give. ``fill_merges`` on SRAM 1 with a gap of one
row merges into entry 16 of bank 3, and the handle is never freed:

.. code-block:: text

   ERROR at 116042.0 ns: merges in the cache of bank 3 at its depth from counter SRAM 1, second transmit-done 1 rows later: not drained after 20000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 1 (handle 7991, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   ERROR at 136180.0 ns: merges in the cache of bank 3 at its depth from counter SRAM 2, second transmit-done 2 rows later: not drained after 20000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 1 (handle 7991, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   ...
   4 errors
   BENCH FAIL

Mutant 104
----------

The mutated net is the mark of ``new_has_inc`` after lanes 0 and 1 in the
entry's take logic, so the mark is lost when entry 15 of bank 2 is taken by
a group led by lane 0 or lane 1 that also holds the increment of its
handle. A decrement can meet its own increment only as a surplus, and the
increment then decides the outcome only with a counter of zero and a
merged change of zero or below. Lane 0's group takes the lowest free entry,
and lane 1's group ranks behind lane 0's when both allocate. Entry 15 is
therefore reached by lane 1's group when exactly one entry below 15 is free
and lane 0 carries a new key in the same cycle. Both groups need a
decrement credit at the port in that cycle, and a cache filled to entry 15
normally leaves none.

``surplus_pair_at_top`` builds that state. Once the burst has been sent,
the increments alone keep entries 0 to 14 in use, one of them freed and
taken again in every cycle, while entry 15 stays free and three credits
wait at the port. The two surpluses then go out together and reach the lane
registers in the cycle in which the increment is in the increment register.
The group of link 0 takes the freed entry, and the group of link 1 and the
increment takes entry 15 with a change of 1 - 1 = 0 on a counter of zero.
With the mark dropped the RMW writes zero and frees nothing:

.. code-block:: text

   ERROR at 117292.0 ns: surplus pair with increment 4 of counter SRAM 1 in bank 2, cache held below entry 15: not drained after 20000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 1 (handle 918, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   ERROR at 137434.0 ns: surplus pair with increment 10 of counter SRAM 1 in bank 2, cache held below entry 15: not drained after 20000 cycles: descriptor pending 0, copies owed 0 0 0 0, frees owed 2 (handle 918, counter 0), transmit-dones queued 0 0 0 0, txd_ready 1111
   2 errors
   BENCH FAIL

Both trials lose their handle. The sequence was found with a scratch copy
of the phase, run alone from reset, and a scratch monitor of the cache,
neither of which is in the repository. Bursts of 24 to 72 last
transmit-dones with a surplus on link 0 alone never brought an increment's
group to entry 15. In every take of entry 15 that those runs showed, the
increment ranked second behind a lane group that took a free entry below.
With the pair on links 0 and 1 the monitor saw entry 15 taken by the group
of lane 1 and the increment for every descriptor from 3 to 14, and with
seeds 3, 5, 7 and 9 for descriptor 3. Descriptor 2 missed it.

Equivalent mutants 103 and 107
------------------------------

Both rest on the count of section Entries beyond the count of the counter
banks chapter, V + O + M + C (entries in use, decrement credits owed,
groups of the match register, increment credits counted), which the RTL
forms from registers in ``erc_bank_flow.sv``. At the top's depth of 19,
``DEC_CREDITS`` is 8 and ``COUNTED_CREDITS`` is 1. The argument below was
checked again against the RTL and the chapter. It holds as the earlier
record gave it.

The count never exceeds 19 at depth 19. An edge raises it only by an
increment whose credit was not counted, by one, and lowers it by one for
each RMW issued and each group merged, while the grants of a cycle stay
within the room (section Credits). While an entry waits, each edge issues
an RMW or merges a group, because the free queue leaves a place in every
cycle and only a merge hint, which marks an entry that takes a merge, keeps
an entry from issuing. Going past 19 would need an edge at which no entry
waits, and after such an edge V is at most 5, O at most 8, M at most 5 and
C at most 1.

Let t be a cycle whose cache stage takes entries, V and M the entries in
use and groups in t, and I and G the RMWs issued and the groups merged at
the edge that began t. The entries in use and groups of cycle t - 1 are
the V entries of t, the I that issued and the G that merged. The groups of
t were, in cycle t - 1, lane groups counted in O, or the increment in the
increment register. The credit of that increment is still held in t - 1,
and the count then takes one held credit, so C is 1. The count of t - 1 is
therefore at least V + M + I + G.

* Mutant 107 changes entry 18 only while it is valid, since the bits of a
  free entry are never read and a take loads them in both designs. Taking
  entry 18 needs V + M of 19 or more in t, so the count of t - 1 is at
  least 19 + I + G and I + G is zero. Yet V is at least 14, so at least 9
  entries waited at the edge before t, and I + G is at least one. Entry 18
  is never taken at depth 19, whatever the traffic.
* Mutant 103 drops the term of ``released_below[2]`` for files 0, 2 and 3
  (the mutated netlist has it on that term alone), so entry 17 reads one
  free entry fewer below it after exactly those three files issued from
  entries below it. The rank, its copy in ``free_rank_q`` and the binary
  count that follows both differ only if the cache stage takes at least F
  groups in t, F being the free entries below entry 17, three of them the
  entries just issued. Then I is at least 3, V at least 17 - F and M at
  least F, so the count of t - 1 is at least 20, which never happens. The
  only other use of the rank, the clock enable of a free entry, can open the
  clock of entry 17 with no take or merge, and the entry then keeps its
  value.

Run figures
-----------

``make sim`` (Verilator, all 12 runs with the bus monitor) was run before
the change, at the release bench, and after it. The mutant build's columns
are the unmutated design (``+signoff_mutant=150``) on sign-off's mutant
netlist with the bench before and after, with sign-off's run lines. Wall
times on the shared machine move by several percent from one run to the
next, as the runs whose bench did not change show.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - ``make sim`` before (ms)
     - ``make sim`` after (ms)
     - Mutant build before (CPU s)
     - Mutant build after (CPU s)
   * - ``workload``
     - 438
     - 437
     - 0.52
     - 0.52
   * - ``random_banks``
     - 406
     - 371
     - 0.44
     - 0.48
   * - ``latency``
     - 552
     - 587
     - 0.69
     - 0.70
   * - ``replication``
     - 773
     - 756
     - 0.94
     - 0.96
   * - ``answer_timing``
     - 1,408
     - 1,407
     - 1.75
     - 1.80
   * - ``hot_handle``
     - 495
     - 513
     - 0.60
     - 0.64
   * - ``free_burst``
     - 3,464
     - 3,572
     - 4.20
     - 4.54
   * - ``counter_errors``
     - 957
     - 947
     - 1.19
     - 1.27
   * - ``ring_traffic``
     - 1,400
     - 1,401
     - 1.60
     - 1.60
   * - ``credit_stall``
     - 720
     - 695
     - 0.88
     - 0.87
   * - ``reset_traffic``
     - 1,852
     - 1,767
     - 2.25
     - 2.21
   * - ``reset_sweep``
     - 2,491
     - 2,454
     - 3.07
     - 3.10
   * - Total
     - 14,956
     - 14,907
     - 18.13
     - 18.68

Every run passes before and after in both builds.

The logs of the 11 other runs are identical line for line, apart from the
simulator's closing report. In ``free_burst`` every ``FIGURE`` line is
identical but ``cycles`` (94,537 before, 100,339 after), which grows by the
length of the added phases, and the summary line counts the added
descriptors (8,048 before, 8,532 after). The bus monitor's cache figures of
``free_burst`` (``cache_peak`` 17, ``cache_top_entry`` 17 and
``cache_taken_peak`` 18 in every bank) are unchanged.

Not checked
-----------

The mutants were run in Verilator only, on ``free_burst``, which is the run
that catches them. Sign-off's own mutant check (``signoff run --only
bench,mutants``) was not repeated, so the draw's verdicts are not yet
updated, and no other mutant of either level was run again. Mutant 95 took
9.96 s of CPU time against sign-off's limit of 12 s, because its drains
time out one after another. The slice's mutant build, which runs the same
bench, was not rebuilt. Its ``free_burst`` took 2.8 s at the release, about
3.0 s at the new length by the cycle count, which was not measured. The
four-state simulator was not run on the changed bench. The equivalence of
103 and 107 rests on the rules of the counter banks chapter quoted above
and on the runs, not on a formal proof, and sign-off's proof step left an
empty log for each of the five mutants.
