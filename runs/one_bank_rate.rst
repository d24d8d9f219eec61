One bank's descriptor rate at depths 19 and 20
==============================================

Release 3.1 (``76f1b5a``) took 977 descriptors per 1,000 cycles when the
buffer manager sent the handles of one bank alone, one descriptor a cycle
with one copy on every link and every transmit-done 20 cycles after its
copy. The bank chapter and the plan give one descriptor a cycle for one
bank from depth 19.

Cause
-----

A bank granted decrement credits until 12 were under way, whether or not a
transmit-done waited for them. At one group a cycle the loop needs four,
so about eight waited in the transmit-done port's counter, and each counts
as an entry. The bank owed 11.95 credits on average over the run, which left
19 - 12 - 1 = 6 places at depth 19 for the entries in use and the match
register's groups. A random handle each cycle puts two or three waiting
entries into one file at times, and the increment grant, which needs room,
was refused in 459 of 20,000 cycles (``desc_ready`` low as often). Sending
the handles in turn over the four files, as the count model of the bank
chapter does, never filled the room, so the model's estimate of 1,000 stood.

Fix
---

From depth 19 the bank keeps 8 decrement credits under way, and 12 only in
a burst: a cycle in which two or more groups reach its lane registers, and
the 8 cycles after the last one (``8537bd5``). One group a cycle is the most
that the transmit-dones of one descriptor bring. Several groups in one
cycle come from links that carry different handles of the bank, which
random bank order with staggered answers does, and which needs the 12.

Three other rules were tried on copies of the RTL and left. A decrement
grant that always leaves one place to the next increment grant gave 1,000.0
and 3,999.8, but the search of the count's states then reaches no more
than 18 entries and match groups at depth 19, so the cache's top entry
would never be used, and the bank's unit testbench at depth 27 saw no
decrement credit granted for 951 cycles while descriptors of one file
came one a cycle. Keeping that place only beyond four credits in flight
ended the wait but still left the top entry unused. A limit of 8 raised to
12 for a cycle after the transmit-done port reports a refused head gave
3,990.2 in random bank order with staggered answers, since the report
comes after the burst has waited.

Results
-------

The top smoke testbench, 20,000 cycles after 3,000, at its default seed
(``make sim-top-smoke``, which runs depths 19 and 20):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 3.1, depth 19
     - Release 3.1, depth 20
     - ``8537bd5``, depth 19
     - ``8537bd5``, depth 20
   * - One bank, descriptors per 1,000 cycles
     - 977.1
     - 996.7
     - 1,000.0
     - 1,000.0
   * - One bank, cycles with ``desc_ready`` low
     - 457
     - 66
     - 0
     - 0
   * - Random bank order, staggered answers, decrements per 1,000 cycles
     - 4,000.0
     - 4,000.0
     - 3,999.7
     - 3,999.7

At ``8537bd5`` over seeds 1 to 4, from the same testbench built at each
depth:

.. list-table::
   :header-rows: 1

   * - Depth
     - Random bank order, staggered answers, decrements per 1,000 cycles
     - One bank, descriptors per 1,000 cycles
   * - 19
     - 3,999.3 to 3,999.8
     - 1,000.0
   * - 20
     - 3,999.7 to 3,999.9
     - 1,000.0
   * - 21, 22, 24, 27, 32
     - 3,999.7 to 3,999.9
     - 1,000.0

Depths 23, 25, 26 and 28 to 31 were not run. The bank's unit testbench
passes at its seven depths (``make sim-bank``), and it checks in every cycle
that no credit past 8 is granted outside a burst. A copy of the RTL that
stays in a burst fails that check in the 134th cycle. The top-entry case
now starts with two groups in one cycle, so that the port holds all 12
credits, and still takes entry 18 at depth 19 and 19 at depth 20. The
search of the count's states (``model/bank_rates.py excess``), with either
limit allowed in any cycle, finds every group an entry at every depth from
8 to 32, the largest excess one at depths 19 to 22, and fails the four
splits that must fail. The locked testbench passes its 12 runs (``make
sim``).
