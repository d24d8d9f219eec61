Bank pipeline model with the match stage and the hold copies
============================================================

The top's sign-off missed setup by 121 ps on paths from the skid buffers'
state through the send decision, which read all four banks' ``hold``, to
the decrement copies beside the banks. Inside a bank, the path from a
decrement key through the cache match and the count of new entries to the
hold count was about 1,040 ps at placement. The bank chapter now specifies
a registered copy of each ``hold`` beside the skid buffers, one skid output
register per link in the east margin, lane registers beside the banks, a
match stage between the lane registers and the cache, and a hold count and
credit grant from a bound that needs no match. The pipeline model was
rewritten to that pipeline before any RTL, and ``make model`` and
``make model-alternatives`` were run with three threads.

A first version with two copies per descriptor and two credits explored
1,325,693 states in 78 s at depth 9 and was still proving liveness after
ten minutes. One copy per descriptor and one credit bring it under five
minutes, and the bank chapter lists what this leaves out.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Model
     - States
     - Time
     - Result
   * - Update protocol, unchanged
     - 291,120
     - 199 s
     - No error found
   * - Bank pipeline, depth 9
     - 123,472
     - 41 s
     - No error found
   * - Bank pipeline, depth 10
     - 195,652
     - 81 s
     - No error found

Each alternative below must fail, and ``make model-alternatives`` passes
only when its verifier stops on the invariant named. The verifier runs
three threads, so the trace that it reports first can differ from run to
run. Three runs of the first alternative stopped after 11, 12 and 17
cycles on the same invariant.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Alternative
     - Cycles
     - Invariant that failed
   * - R one group smaller (6 and 4 at two lanes)
     - 11 to 17
     - ``commitments fit the cache``
   * - No forward from the match register's groups
     - 13
     - ``one waiting entry per handle, none while its RMW is in flight``
   * - No mask of the entries issued at the edge between
     - 8
     - ``each counter equals its sum``

Not run: the sustained-rate figures of the bank chapter come from the
counts of the credit loop and of the bound's working set that
``model/bank_rates.py`` prints, not from the models, and no RTL follows this pipeline yet, so no bench case has run on
it.
