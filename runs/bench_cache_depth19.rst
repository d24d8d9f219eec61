Top testbench at cache depth 19
===============================

The bank now counts one increment credit held from depth 19, grants
increment credits up to 14, and keeps one free-queue place
back while the queue is empty. ``CACHE_DEPTH`` is 19, with 8 decrement
credits. The bank RTL of that change lands on its own. The figures below are
from ``make sim THREADS=4`` on that RTL with the bench of commit ``81c06da``,
which adds an overflow check to the bus monitor and a directed fill of each
bank to the top of its cache.

Overflow check
--------------

The monitor reads the match register of each cache before every edge. A
group needs a new entry when it leads its key, has no forward and hits no
entry other than one that left at the last edge. The run fails when these
groups outnumber the entries free at the start of the cycle, and when the
entries that are valid after the edge and were not before differ from their
number, which is how a group that found no entry shows. The monitor also
prints the most entries in use and taken at one edge as
``FIGURE cache_taken_peak_bankN``.

The check was seen to fail on a copy of ``erc_bank_flow.sv`` under
``build/`` whose room was computed against a depth of 21 instead of 19 (the
count two entries short). ``free_burst`` then failed with 196 errors, the
first ones from the new check, before the increment monitor noticed the lost
update:

.. code-block:: text

   ERROR at 17722.5 ns: bus monitor: cache of bank 0: 3 groups of the match register need a new entry at edge 17723 with 17 of 19 entries in use
   ERROR at 17723.5 ns: bus monitor: cache of bank 0: 3 groups of the match register needed a new entry at edge 17723, 2 were taken
   ERROR at 17723.5 ns: bus monitor: increment_bank0: no cache entry holds the increment of handle 2016 two cycles after its register
   BENCH FAIL

Top entry
---------

``fill_depth`` in the ``free_burst`` run takes 64 handles of one counter
SRAM of one bank with one copy each and sends their last transmit-dones four
a cycle. Forty-eight descriptors of the same SRAM follow one a cycle, so
their increments reach the bank one a cycle while the file issues one RMW a
cycle. The count then stays at the depth, the bank grants no decrement
credit and the groups already granted all take entries. It runs twice in
each bank, on SRAMs b and 3 - b.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, ``free_burst``, seed 6
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - Highest entry in ``fill_depth``
     - 17
     - 17
     - 17
     - 17
   * - Highest entry in the run
     - 17
     - 17
     - 17
     - 17
   * - Most entries in use after an edge
     - 17
     - 17
     - 17
     - 17
   * - Most entries in use and taken at one edge
     - 18
     - 18
     - 18
     - 18

The derivation below was made on the first form of the change, in which an
increment credit that would not be counted was granted whatever the room.
The final RTL grants every increment credit only with room (design review
B11). ``make sim THREADS=4`` at commit ``f7dc465``, on the final RTL, again
passed 12 of 12 runs with ``FIGURE fill_depth_top_entry_bankN 17`` in every
bank. Under the final rule the credits held can fall below
``COUNTED_CREDITS`` while the count stays at the depth, so the first point
below no longer holds in every cycle, and entry 18 is not excluded by this
argument. No sequence found takes it.

On the first form, entry 18 is never taken, by any sequence. The counter banks chapter
(section Entries beyond the count) allows the count one past the depth after
an uncounted increment, but at depth 19 that never happens. With D the
depth, V the entries in use, O the decrement credits owed, M the groups of
the match register and C the increment credits counted, the count is
V + O + M + C.

* The credits held never fall below ``COUNTED_CREDITS`` once they reach it,
  two cycles after the sweep. While that many are held the increment grant
  needs no room, so every increment that returns a credit gets one back in
  the same cycle, up to ``CREDITS``. C is therefore ``COUNTED_CREDITS`` in
  every cycle with traffic. The probe below saw 14 credits held in every
  cycle of the runs that apply no core reset after the start.
* An edge raises the count only by an increment whose credit was not
  counted, and an issued RMW or a group that merges lowers it by one, while
  the grants stay within the room. Above the depth the count would
  therefore need an edge with no RMW and no merge. An entry waiting at such
  an edge is either eligible, so an RMW issues (the free queue always leaves
  one place), or hinted, and a hint is a merge. The cache is therefore
  empty in that cycle. After the edge V is at most 5, O at most
  ``DEC_CREDITS`` and M at most 5, so the count is at most
  ``DEC_CREDITS`` + ``COUNTED_CREDITS`` + 10, which is 19. From depth 19 the
  count never exceeds the depth.
* Entries are taken in index order among those free at the start of the
  cycle, so an edge that takes entry e has V + A at least e + 1, with A the
  groups that take an entry (A at most M). Hence
  V + A is at most D - ``COUNTED_CREDITS`` - O - (M - A), which is 18.

The highest entry taken is therefore D - 1 - ``COUNTED_CREDITS``, entry 17,
and only at an edge with no decrement credit owed at which every group of
the match register takes an entry. ``fill_depth`` reaches it in every bank.
After an edge at most D - 1 - ``COUNTED_CREDITS`` entries are in use, because
a cache with six or more waiting entries issues an RMW at every edge. This
is the bound for the chapter to state. A mutant in entry 18 can only
survive.

A copy of the bench's monitor under ``build/`` that also read the bank's
room and its credits held confirmed the first two points in every run of
``make sim``. The room never fell below 0, and it reached 0 only in
``free_burst``. A copy of ``erc_bank_flow.sv`` with ``COUNTED_CREDITS`` at 0
took entry 18 in every bank with 19 entries in use and taken at one edge
(18 in use after it), and ``free_burst`` still passed with no overflow, as
the same bound with C = 0 predicts. The check therefore does not fail on a
cache that is exactly full.

Bench figures
-------------

Every run passed in Verilator (``12 passed, 0 failed``) and in the
four-state simulator (``make sim-four-state``, 12 of 12). The bus latencies
of the monitor are the bus plan's in every run that moves each bus.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Figures
   * - ``workload``, seed 1
     - 1000 descriptors, 4000 copies, 4000 decrements per 1000 cycles
       (in turn), highest entry 1
   * - ``random_banks``, seed 14
     - 1000 descriptors, 4000 copies, 4000 transmit-dones per 1000 cycles,
       ``txd_ready`` never low, highest entry 3
   * - ``latency``, seed 2
     - ``desc_to_copy`` 9 cycles (bound 11), ``txd_to_free`` 9 cycles
       (bound 10)
   * - ``hot_handle``, seed 5
     - 12 cycles behind a busy bank, highest entry 12 in banks 0 and 1
   * - ``free_burst``, seed 6
     - highest entry 17 in every bank, as above
   * - ``counter_errors``, seed 7
     - 255 added for 300 surplus transmit-dones
   * - Others
     - highest entry 5 or less

Not run
-------

The unit testbench of the bank (``make sim-bank``) was not run, and it has
no build at depth 19. Only ``free_burst`` ran on the two altered copies of
``erc_bank_flow.sv``. The sign-off bench, mutants and coverage were not
run. The figures rest on seed 6 for ``free_burst`` and on the seeds of the
design's run list elsewhere.
