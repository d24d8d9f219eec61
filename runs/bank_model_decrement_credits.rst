Bank pipeline model with decrement credits
==========================================

With ``hold`` registered at the transmit-done port, the bank kept R = 16
entries for the decrements that its earlier decisions might still let
through, the floor of ``CACHE_DEPTH`` rose to 27, and handles in random bank
order needed a depth of 39. The cause was that ``hold`` reserved for four
groups of decrements whether or not any was under way, and a rise stopped
all four links. The bank chapter now replaces ``hold`` with decrement
credits that each bank grants from a registered count of its committed
entries and that ``erc_txd_port`` counts for each bank beside its skid
buffers. A credit is reserved only for a decrement that can be sent, and
only the links whose head needs a short bank wait.

The pipeline model was rewritten to the credit loop before any RTL.
``make model`` and ``make model-alternatives`` were run with three threads.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Model
     - States
     - Time
     - Result
   * - Update protocol, unchanged but for a comment
     - 291,120
     - 203 s
     - No error found
   * - Bank pipeline, depth 3
     - 90,674
     - 28 s
     - No error found
   * - Bank pipeline, depth 5
     - 117,130
     - 48 s
     - No error found

Each alternative below must fail on the invariant named, and ``make
model-alternatives`` passed, which took 5 min 13 s together with ``make
model``. The verifier runs three threads, so the trace that it reports
first can differ from run to run. The credit returned at the skid output
register failed after 4 cycles in a single-thread run and after 5 in the
three-thread run.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Alternative
     - Cycles
     - Invariant that failed
   * - Grants without the decrement credits owed
     - 4
     - ``commitments fit the cache``
   * - Credit returned at the skid output register
     - 4 to 5
     - ``commitments fit the cache``
   * - Decrement grant without the room of the increment grant
     - 7
     - ``commitments fit the cache``
   * - No forward from the match register's groups
     - 9
     - ``one waiting entry per handle, none while its RMW is in flight``
   * - No mask of the entries issued at the edge between
     - 9
     - ``each counter equals its sum``

Returning the credit at the match register instead of the lane register
(``RETURN_AT_LANE`` false) was run once by hand at depth 3 and passes, with
90,674 states, as expected of a rule that only counts a decrement twice for
one cycle. Its cost is a five-cycle credit loop, which the bank chapter
rejects.

``model/bank_rates.py`` counts the rates of four banks with the credit
loops, the send decision, the skid buffers and the count, 200,000 cycles for
each point.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 29 29

   * - Depth
     - Increment credits
     - Decrement credits
     - In turn, descriptors / decrements per 1,000 cycles
     - Random order, descriptors / decrements per 1,000 cycles
   * - 13
     - 4
     - 4
     - 666.7 / 4,000
     - 367.5 / 2,800
   * - 14
     - 5
     - 4
     - 1,000 / 4,000
     - 560.4 / 2,798
   * - 16
     - 7
     - 6
     - 1,000 / 4,000
     - 883.5 / 3,243
   * - 26
     - 10
     - 10
     - 1,000 / 4,000
     - 998.9 / 3,996.7
   * - 27
     - 11
     - 12
     - 1,000 / 4,000
     - 999.9 / 3,997.7
   * - 32
     - 11
     - 12
     - 1,000 / 4,000
     - 999.9 / 3,999.99

A first form of the count took ``txdN_ready`` from the occupancy before
the send decision, to keep the decision off the ready register's path. In
turn at depth 14 it gave 3,000 decrements per 1,000 cycles instead of
4,000. The credit loop leaves no cycle to spare with handles in turn, so
the backlog left by the first credit wait after reset never drained, and
with two transfers waiting that ready fell one cycle in four. The ready
register now counts the head sent in the same cycle, and the figures above
are from that form.

Against the registered ``hold``, the floor falls from 27 to 14 and the depth
for random bank order from 39 to 27, within the accepted 8 to 32.

Not run: no RTL follows this pipeline yet, so no bench case has run on it,
and the rates are estimates from the count, whose traffic offers a
transmit-done on every link in every cycle independently of the
descriptors. The send decision's order among four links and the skid
buffer are in the count but not in the models.
