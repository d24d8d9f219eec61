Bank model with decrement credits per group
===========================================

With a credit for every decrement, an idle bank that was sent five
decrements of one handle within one credit loop (two of them from one
slice) spent its four credits in the first cycle, and the fifth waited for
the credits to come round. The handle was then freed 12 cycles after its
last decrement, against the bound of 10. The transmit-done port now sends
the oldest transfers of all links that carry one handle together for one
credit, and the bank takes back one credit for each distinct handle of its
lane registers and counts the groups of its match register. A registered
first link for each bank, which loads the first link refused, keeps links
that offer one bank from starving.

``make model`` and ``make model-alternatives`` were run with three threads
and passed, in 5 min 59 s together.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Model
     - States
     - Time
     - Result
   * - Update protocol, unchanged
     - 291,120
     - 200 s
     - No error found
   * - Bank pipeline, depth 3
     - 108,750
     - 41 s
     - No error found
   * - Bank pipeline, depth 5
     - 131,442
     - 82 s
     - No error found

The three verifiers of ``make model`` took 323 s together, so ``make
model`` alone is over the five minutes aimed at. The update protocol model
takes 200 s of it and is unchanged, and the pipeline model grew from 28
and 48 s to 41 and 82 s with the groups.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Alternative, which must fail
     - Cycles
     - Invariant that failed
   * - Grants without the decrement credits owed
     - 4
     - ``commitments fit the cache``
   * - Credit returned at the skid output register
     - 4
     - ``commitments fit the cache``
   * - Decrement grant without the room of the increment grant
     - 7
     - ``commitments fit the cache``
   * - No forward from the match register's groups
     - 10
     - ``one waiting entry per handle, none while its RMW is in flight``
   * - No mask of the entries issued at the edge between
     - 10
     - ``each counter equals its sum``
   * - Credits spent per group at the port, returned per lane at the bank
     - 7
     - ``decrement credits add up``

The new alternative's trace sends a copy decrement and a surplus decrement
of handle 0 on both lanes in one cycle for one credit, and the bank takes
back two credits when they leave the lane registers::

   Rule "clock", c0: 4, c1: 1, take: 0 fired.
   port_credits:1
   ...
   dec_owed:0

``model/bank_rates.py`` counts the rates of the four banks with the groups,
the first links, the skid buffers and the count, 100,000 cycles for each
point. The split of each depth was chosen with ``bank_rates.py search``
(10,000 cycles for each split), as the least loss in random bank order at
both delays among the splits that keep handles in turn at full rate.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - Depth
     - Credits, increment and decrement
     - In turn, staggered delays, descriptors / decrements
     - Random order, equal delays, descriptors / decrements
     - Random order, staggered delays, descriptors / decrements
   * - 12
     - 4, 4
     - 666.6 / 3,999.9
     - 367.0 / 4,000
     - 366.9 / 3,916
   * - 13
     - 5, 4
     - 999.95 / 3,999.95
     - 561.1 / 4,000
     - 560.7 / 3,648
   * - 16
     - 8, 7
     - 999.95 / 3,999.97
     - 950.6 / 4,000
     - 952.8 / 3,948
   * - 26
     - 11, 9
     - 999.95 / 4,000
     - 999.85 / 4,000
     - 999.85 / 3,998.3
   * - 27
     - 12, 9
     - 999.95 / 4,000
     - 999.95 / 4,000
     - 999.95 / 3,998.3

Against the credits per decrement, the floor falls from 14 to 13 and the
depth for random bank order from 27 to 26. At depth 16 random order rises
from 884 to 951 descriptors per 1,000 cycles.

The rotation run of the count offers four distinct handles of one file of
one bank on every link, the starvation case of the second review::

   first link  depth  credits  dec_credits  decrements  slowest link  longest wait
   by_one         14        5            4     1499.55         0.19      99925
   refused        14        5            4     1000.07       250.01          7
   refused        27       12            9     1555.70       388.92          5

A first link that moved on by one after each refusal starved one link at
that split, so the first link loads the first link refused instead.

Not run: no RTL follows the groups or the first links yet, and no bench
case has run on them. The rates are estimates from the count, whose
traffic offers a transmit-done on every link in every cycle independently
of the descriptors. The Murphi models leave out the send order among the
links and the first link, which only the count covers. The latency of
the second review's cases (five copies at depth 14, eight at 16) rests on
the argument in the bank chapter, not on a run.
