Bank decrement credits: benches and synthesis
=============================================

The bank no longer drives ``hold``. It grants 0 to 4 decrement credits a
cycle on the registered ``dec_credit``, and keeps a register of the
decrement credits owed, which a grant raises and which falls when a group
reaches the lane registers. A group is the set of valid lanes that carry one
key, and the bank finds the groups with the leader bits that the match stage
already forms from a compare of the lane registers' keys. The committed
count is the entries in use, the increment credits held, the decrement
credits owed and the leaders of the match register, every term a register.
The increment grant comes first, then the largest decrement grant that keeps
the credits in flight within ``DEC_CREDITS`` and the count within the depth.
The credit maxima follow the split of the bank chapter's section Credits by
depth (12 increment and 9 decrement credits from depth 27, floor 13), and
elaboration stops outside depths 8 to 32 or where the maxima do not fit.

The top now sends each bank's ``dec_credit`` to the transmit-done port and
the port's ``dec_stall`` to the status registers 8 to 11. The port and the
ring top are those of the transmit-done port's own run record, merged
unchanged. ``CACHE_DEPTH`` stays 27 by default. No layout was run.

Unit testbench
--------------

``make sim-bank`` runs the bank's unit testbench at depths 8, 13, 16, 20, 27
and 32 with seed 1. Its port model queues each link's transfers, sends the
heads that carry one handle as a group for one credit, in the order from a
first link that loads the link of the first group refused, and keeps a
landing register and a counter for the bank. In every cycle the bench
computes the committed count from the bank's registers, checks it against
the depth and against the bank's own count, and checks that the credits
owed equal ``dec_credit``, the landing register, the counter, the groups in
the skid output registers and the groups in the lane registers. After each
drain the bank must have granted every increment and decrement credit.

Cases added to the earlier ones: one handle with 5, 8 and 16 copies and with
four more than four times ``DEC_CREDITS``, four a cycle, with the bank idle,
which must never wait and must free 9 cycles after the last decrement;
handles in turn with queue-manager delays of 0, 16, 32 and 48 cycles; and
four links that offer distinct handles of one file in every cycle, on which
every link must make progress; and the bank's share of handles in random
bank order, at equal and at staggered delays. Below the floor of 13 the rate and waiting
checks are not applied and their figures are only recorded.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 20 22 22

   * - Depth
     - Result
     - Latency, idle, 1 and 2 cycles ahead, one handle
     - Staggered delays, decrements per 1,000 cycles, credit waits
     - One file, decrements per 1,000 cycles, slowest link
     - Longest wait of a link head, one file
   * - 8
     - pass
     - 9 in every case
     - 500, 700 (below the floor)
     - 572, 142
     - 9 cycles
   * - 13
     - pass
     - 9 in every case
     - 1,000, 525
     - 1,000, 250
     - 5 cycles
   * - 16
     - pass
     - 9 in every case
     - 1,000, 525
     - 1,002, 250
     - 7 cycles
   * - 20
     - pass
     - 9 in every case
     - 1,000, 0
     - 1,010, 252
     - 5 cycles
   * - 27
     - pass
     - 9 in every case
     - 1,000, 0
     - 1,020, 255
     - 4 cycles
   * - 32
     - pass
     - 9 in every case
     - 1,000, 0
     - 1,032, 257
     - 3 cycles

At 13 and 16 the staggered delays make the port wait for credits in three
cycles of four, and the rate still holds with at most one transfer left
waiting on a link, as the review of the chapter found for the floor. The
sustained workload with equal delays never waits at any depth, because a
group of four equal decrements costs one credit. The same six depths pass in
the four-state simulator (``make sim-bank-four-state``), and ``make
lint-bank`` reports nothing at any of them. At depth 7 and 33 the lint run
stops on the depth checks.

Checks seen to fail
-------------------

Each new check was run once against a changed copy of the bank, built
outside the repository, with the simulation continuing past the first
error so that every check that fires is seen.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Change
     - Depth
     - Checks that fire
   * - Decrement grant without the room of the increment grant
     - 8, 13
     - Count above the depth (first at 9 of 8, and at 14 of 13); at 27 the
       maxima leave room and no check fires
   * - One credit returned for each lane instead of each group
     - 27
     - Credits-owed identity, port counter above the maximum, count above
       the depth, credits left after a drain
   * - ``DEC_CREDITS`` one less than the bench's table
     - 27
     - Credits left after each drain (8 of 9)
   * - Count without the groups of the match register
     - 27
     - Bank's count against the bench's, count above the depth, no free
       cache entry, bank does not drain
   * - Credit returned at the match register, a five-cycle loop
     - 13
     - Credits-owed identity, count above the depth, one handle waiting
       with the bank idle, staggered rate and its backlog

In random bank order the ingress offers a descriptor in every cycle, which
is this bank's with a chance of one in four and then waits for an
increment credit. The other three banks are not modelled, so a wait here
stops only this bank's share and the figures below are not the four-bank
rates of the chapter. Over 4,000 cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Depth
     - Descriptors per 1,000 cycles, equal, staggered
     - Cycles waiting for an increment credit, equal, staggered
     - Decrements per 1,000 cycles, staggered
     - Cycles with a credit wait, equal
     - Cycles with a credit wait, staggered
   * - 8
     - 243, 228
     - 311, 202
     - 502
     - 17
     - 4,029
   * - 13
     - 260, 239
     - 32, 30
     - 942
     - 0
     - 3,847
   * - 16
     - 258, 241
     - 1, 0
     - 966
     - 0
     - 2,968
   * - 20
     - 258, 241
     - 0, 0
     - 967
     - 0
     - 359
   * - 27
     - 258, 241
     - 0, 0
     - 967
     - 0
     - 4
   * - 32
     - 258, 241
     - 0, 0
     - 967
     - 0
     - 3

The decrement figure counts the transfers sent up to the end of the
schedule, so a backlog left at that point shows as a lower figure (8 and
13). Waits in random order are recorded, not judged.

The check that the sustained workload with equal delays never waits was
not seen to fail: with a group costing one credit, that workload spends one
credit in four cycles, and none of the changes above made it wait.

Top testbench
-------------

``make sim`` in Verilator passes 8 of its 12 runs. The workload run gives
1,000 descriptors, 4,000 copies and 4,000 decrements per 1,000 cycles, and
the latency run measures 9 cycles from descriptor to copy and 9 from the
last transmit-done to the free. The four failures come from the bench's own
expectations of the design before this change, not from its reference
model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cause
   * - latency
     - It expects 14 cycles for a descriptor with no copies and 7 from the
       last transmit-done, and measures 15 and 9, the figures of the bank
       chapter
   * - replication, hot_handle, free_burst
     - It expects the four ``txdN_ready`` to be equal, which held while
       one ``hold`` stopped every link. Each link now follows its own
       occupancy. With that check taken out of a copy of the bench,
       replication passes, and hot_handle and free_burst fail only where
       they compare registers 8 to 11 with the cycles in which
       ``txd0_ready`` was low (628 against 461 cycles on hot_handle).
       These registers now count the cycles in which a head of the bank
       was refused a credit

The transmit-done port's unit testbench (``make sim-txd-port``) passes its
14 runs after the merge.

Synthesis
---------

``make top-synth`` at depth 27, and the same script on a copy of the RTL
with the top's default set to 28 or 30. The miss is the synthesis estimate
of the layout at 1 ns, which no layout has confirmed.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - Depth
     - Cells per bank
     - Top cells
     - Registers
     - Estimated miss, latest path
   * - 27, before this change
     - 15,207
     - 65,271
     - 9,025
     - 19 ps, register file read data to the free queue
   * - 27
     - 15,617
     - 67,640
     - 9,097
     - 0 ps, entry valid bits to an entry's change
   * - 28
     - 15,745
     - 68,179
     - 9,353
     - 11 ps, entry valid bits to an entry's change
   * - 30
     - 17,974
     - 77,048
     - 9,877
     - 10 ps, entry valid bits to an entry's key

The credits, the groups and the port's send rule add about 400 cells a bank
and 2,400 to the top at 27. Before buffering, the worst path at 27 runs from
a copy handle register of the count merge, with a fan-out of 63, through the
grouping compare to the match register's change (113 ps short by the
ideal-clock timing).

Not run
-------

Equivalence, the layout, sign-off and the models were not run on
this RTL. The transmit-done port moves its first link on by one link after a
refusal, while the bank chapter now asks that it load the link of the first
group refused. The bank's bench models the chapter's rule, so the port's own
rule is exercised only in the port's unit testbench and in the top bench.
