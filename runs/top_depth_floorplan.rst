Top: cache depth and the strip's floorplan after the bank change
=================================================================

The bank's match stage and decrement credits were taken through the top's
layout at several depths and with the count merge, the stations and the
transmit-done port in different places. Slack before routing is the layout
flow's own reading with estimated parasitics and ideal clocks at placement.
Cells are the top's own, without taps and fill.

Depth
-----

The first placements ran at depth 27 with the outline rule of the plan at
the time (each bank's synthesized cells at 40% of its region, the west
region as wide as the margin and half of ``u_slice0``).

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Run
     - Die (um)
     - Bank region
     - Placement WNS
     - Placed cells
   * - Depth 27, outline as before
     - 482.7 x 193.1
     - 41% to 51%
     - -55.7 ps
     - 95,606
   * - Depth 27, banks over the west strip, same die
     - 482.7 x 193.1
     - 30% to 39%
     - -205 ps
     - 94,520
   * - Depth 27, banks at 55% of their region
     - 420.6 x 168.2
     - 56% to 68%
     - -114 ps
     - 94,092
   * - Depth 27, ranks and counts registered in the bank
     - 482.7 x 193.1
     - 41% to 51%
     - -39.5 ps
     - 106,075

The banks' own paths were the worst in each run, and their slack followed
the density of their regions: sparse regions spread the cache's logic and
dense ones left repair no room. A region filled to about 42% by the
synthesized cells, and about 55% once placed, gave the best slack, and the
outline rule now sizes the banks so. The first depth-27 run that went on to
routing failed detailed routing with 248 violations, all in one spot of
bank 2 under the band.

With the outline rule at 42% and the banks over the whole strip but a
column for the west ports, three depths were placed:

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 16 14 16

   * - Depth
     - Die (um)
     - Synthesized
     - Placement WNS
     - Placed
     - Both levels placed
   * - 20
     - 431.3 x 172.5
     - 59,142
     - +14.1 ps
     - 82,688
     - 99,416
   * - 24
     - 444.9 x 177.9
     - 68,494
     - detailed placement failed, 685 sites short
     - none
     - none
   * - 27
     - 455.7 x 182.3
     - 76,414
     - -272 ps, one credit path; banks -68 ps
     - 105,888
     - 122,616

Clock tree, hold repair and routing add about 13,000 cells to the top
(depth 20 routed: 95,457), so the total of both levels at depth 20 came to
112,185 and at depth 27 it comes to about 136,000, against the planned
103,000.

``CACHE_DEPTH`` is 26. The plan's size rule takes the depth at or above the
floor whose placed total comes nearest 103,000, and the floor of the
sustained rate is the depth at which handles in random bank order meet one
descriptor, four copies and four decrements a cycle: 26 in the bank
chapter's count. The bench meets it at 26 and at 27 (``random_banks``:
1,000, 4,000 and 4,000 per 1,000 cycles; all twelve runs pass at 26).
Depth 20 sustains handles in turn and gives about 993 descriptors per 1,000
cycles in random order. Every depth from 26 is above 103,000 placed cells,
so 26 is the nearest. At 27 the top's synthesis gave 75,271 cells, over the
size check of 1.5 times the planned 50,000, and at 26 it gives 73,736.

Positions in the strip
----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Run (depth)
     - Worst after
     - Worst paths
   * - Count merge at the west end, port at the east edge (20)
     - routed -229 ps; ECO -94 ps; final -154 ps
     - ``u_count_merge.near_sum`` to the increment register beside bank 3,
       350 um; slice 3's count pins to the report registers; the skid
       output registers to bank 0's lane registers (-64 ps)
   * - Count merge mid-strip, report registers free, port east (20)
     - clock tree -163 ps
     - skid output registers to the lane registers of bank 0, 390 um
   * - Port but its port registers mid-strip (27)
     - placement -417 ps
     - ``txd2_valid`` to the port registers, whose enable follows the skid
       buffer mid-strip
   * - Skid output registers mid-strip, rest of the port east (27)
     - placement -502 ps, routed -283 ps
     - the send decision's own gates, drawn apart between the east edge and
       the strip
   * - Whole port mid-strip with the merge (27)
     - clock tree -329 ps
     - the port's inputs from the east pins (-327 ps) and the error counts
       of the far banks to the status registers
   * - Count merge mid-strip, port east (26)
     - placement -98.6 ps, clock tree -125 ps, routed -152 ps
     - bank 3's decrement grant (``held`` to ``owed``), the send decision
       of the transmit-done port (skid read index to the credit counters),
       the merge into an entry's change, the register files' read data to
       the free queue's count
   * - The same with lower layers held back in global routing (26)
     - routed -197 ps
     - the same paths; not kept

The last of these is the floorplan of the plan. Its first route left 38
violations, shorts at the pins of the register files that face west, with
the grid of three M5 straps kept in the middle of each file and two-row
stacks. The grid of four straps and four-row stacks, which had routed clean
at depth 20, was restored for the final run.

What is left is in the logic of a cycle rather than in the floorplan: the
decrement grant, the send decision and the merge each take about 1.1 ns at
SS after the clock tree, and only more pipeline stages, with the latency
and the credit loops derived again, would bring them under the clock.

