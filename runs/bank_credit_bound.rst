Bank credits: one handle a cycle at every depth, 12 decrement credits from depth 19
===================================================================================

Two shortfalls of the bank's credit count were found at release 3.0
(``6e4c786``), both in ``erc_bank_flow``.

At depths 8 to 10 a stream of decrements of one handle, one a cycle, was not
taken every cycle. The count held all four increment credits of those depths,
the stream's waiting entry (which merges every cycle and does not issue), its
group in the match register and the four decrement credits that one group a
cycle keeps under way. That is 10 entries, and the next grant needs an 11th.
The bank's unit testbench at depth 8 sent the 16th cycle of such a stream
9 cycles late, on one lane and on four.

With handles in random bank order and staggered queue-manager delays, depth
19 took 3,970.7 decrements per 1,000 cycles. Its 8 decrement credits were the
most that the drain bound of the bank chapter then allowed,
``DEC_CREDITS`` + ``COUNTED_CREDITS`` + 10. That bound assumed that while
the count passes the depth, six waiting entries are needed before one
issues, because merge hints can hold five back. A hinted waiting entry takes
a merge, though, and a merge lowers the count as much as an issue does, so
one waiting entry is enough. The bound is now ``DEC_CREDITS`` +
``COUNTED_CREDITS`` + 5, with ``COUNTED_CREDITS`` at least 1 (section Entries
beyond the count), which allows up to 13 decrement credits at depth 19.

Fix
---

``CACHE_DEPTH`` stays 19. The split is now:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Depth
     - ``CREDITS``
     - ``DEC_CREDITS``
     - ``COUNTED_CREDITS``
     - Was
   * - 8
     - 3
     - 4
     - 1
     - 4, 4, 4
   * - 9
     - 4
     - 4
     - 2
     - 4, 4, 4
   * - 10 to 12
     - 4
     - 4
     - 1
     - 4, 4, 4
   * - 13 to 18
     - unchanged
     - unchanged
     - unchanged
     -
   * - 19 to 32
     - 14
     - 12
     - 1
     - 14, 8 (9 from 20), 1

One decrement a cycle needs ``COUNTED_CREDITS`` no larger than the depth less
7. Depths 8 and 9 lie below the new bound, and for them a search of every
state of one bank's count (``python3 model/bank_rates.py excess``) shows that
the cache never overflows with at most two credits left out, while the count
may pass the depth by two. The same search fails with four increment
credits and one counted at 8 or 9, with none counted at 8, and with 14
decrement credits at 19. The logic of the flow is unchanged, and at depth
19 the registers keep their widths.

The 12 decrement credits were chosen with the top's smoke testbench at depth
19: 10 gave 3,998.4, 11 gave 3,999.9, 12 and 13 gave 4,000.0 decrements per
1,000 cycles. The transmit-done port's counter holds 15, and its unit
testbench already runs with 12 credits.

Tests
-----

The bank's unit testbench sends 16 cycles of decrements of one handle, on
one lane and then on all four, at every depth, and checks that each cycle's
group is sent in the cycle after the one before, with no credit wait, and
that the handle is freed 9 cycles after the last. The testbench now allows a
count two past the depth at depths 8 and 9.

The top's smoke testbench runs the random bank order workload: one multicast
descriptor a cycle with one copy on every link, handles in random bank order,
each credit returned 1 to 5 cycles (links 0 and 1) or 1 to 7 cycles (links 2
and 3) after its copy, each transmit-done offered 20, 36, 52 and 68 cycles
after its copy on links 0 to 3, measured over 20,000 cycles after 3,000. It
fails below 3,996 decrements per 1,000 cycles.

Release 3.0, bank unit testbench at depth 8::

  FIGURE bank_stream_1_lanes_cycles 25
  %Error: ... 16 cycles of decrements of one handle on 1 lanes took 25 cycles, 9 credit waits
  FIGURE bank_stream_4_lanes_cycles 25
  %Error: ... 16 cycles of decrements of one handle on 4 lanes took 25 cycles, 9 credit waits

Release 3.0, top smoke testbench::

  random banks, staggered answers: 20000 descriptors, 80000 copies, 79414 decrements in 20000 cycles
  random banks, staggered answers: txd_ready low 142 149 149 146 cycles
  random banks, staggered answers: 3970.7 decrements per 1000 cycles
  %Error: ... 79414 decrements in 20000 cycles, below 3,996 per 1,000

After the fix::

  random banks, staggered answers: 20000 descriptors, 80000 copies, 80000 decrements in 20000 cycles
  random banks, staggered answers: txd_ready low 0 0 0 0 cycles
  random banks, staggered answers: 4000.0 decrements per 1000 cycles

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 3.0
     - After
   * - Depth 8, 16 cycles of one handle, one lane and four
     - 25 cycles, 9 credit waits
     - 16 cycles, no wait
   * - Depth 8, last decrement to free after the stream
     - 9 cycles
     - 9 cycles
   * - Depth 19, random bank order, staggered answers, decrements per
       1,000 cycles
     - 3,970.7
     - 4,000.0 (3,999.6 to 4,000.0 over four seeds)
   * - Depth 19, cycles with ``txdN_ready`` low in 20,000
     - 142 to 149
     - 0 to 4
   * - Depth 8, random bank order, descriptors per 1,000 cycles (model)
     - 323
     - 175

The last row is the cost at depth 8, where four increment credits with one
counted overflow the cache in the search. Depths 9 to 12 keep their
descriptor rates.

Not checked
-----------

No synthesis or layout was run. The flow's logic and register widths at
depth 19 are unchanged, so the decrement grant's path is expected to stay
as it was, but that is not measured. The top-level testbench was run on the
RTL only. Depth 18 could take the split of depth 19 within the new bound,
which was not tried. The argument for depths 8 and 9 rests on the search of
the count, not on a derivation.
