Top: cells that layout adds, by kind and stage
===============================================

``scripts/layout_cells.py`` sorts every cell of a stage's DEF by the name
that the repair, clock tree and scan steps give their cells. The tables
below are its output on three routed tops. Taps, fill, decaps and macros are
left out, and scan flops are counted among the synthesized logic as well.

The first table is the last top of the bank before its change, at depth 16,
whose setup repair chased the hold loop of the transmit-done port
(``top_second_pass.rst``).


.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Kind
     - floorplan
     - placement
     - clock tree
     - route
     - final
   * - synthesized logic
     - 37,995
     - 37,243
     - 37,089
     - 37,036
     - 37,036
   * - scan flops
     - 5,121
     - 5,121
     - 5,121
     - 5,121
     - 5,121
   * - port buffers
     - 0
     - 45
     - 45
     - 45
     - 45
   * - setup repair
     - 0
     - 14,262
     - 14,634
     - 14,681
     - 14,681
   * - design repair
     - 0
     - 1,439
     - 1,433
     - 5,126
     - 5,126
   * - hold repair
     - 0
     - 1
     - 3,998
     - 5,662
     - 5,662
   * - clock tree
     - 0
     - 0
     - 1,104
     - 1,104
     - 1,104
   * - cells
     - 37,995
     - 52,990
     - 58,303
     - 63,654
     - 63,654
   * - SLVT
     - 5,185 (13.6%)
     - 15,013 (28.3%)
     - 16,278 (27.9%)
     - 18,353 (28.8%)
     - 18,353 (28.8%)

Scan flops are counted among the synthesized logic as well. Taps, fill,
decaps and macros are left out.

The second is the bank with its match stage and decrement credits at depth
20, with the count merge at the west end (``top_depth_floorplan.rst``).


.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Kind
     - floorplan
     - placement
     - clock tree
     - route
     - ECO, final
   * - synthesized logic
     - 59,138
     - 58,003
     - 57,957
     - 57,949
     - 57,949
   * - scan flops
     - 8,701
     - 8,701
     - 8,701
     - 8,701
     - 8,701
   * - port buffers
     - 0
     - 56
     - 56
     - 56
     - 56
   * - setup repair
     - 4
     - 23,376
     - 23,467
     - 23,469
     - 23,469
   * - design repair
     - 0
     - 1,458
     - 1,458
     - 5,987
     - 6,039
   * - hold repair
     - 0
     - 0
     - 4,522
     - 6,902
     - 6,926
   * - clock tree
     - 0
     - 0
     - 1,018
     - 1,018
     - 1,018
   * - cells
     - 59,142
     - 82,893
     - 88,478
     - 95,381
     - 95,457
   * - SLVT
     - 431 (0.7%)
     - 9,085 (11.0%)
     - 9,706 (11.0%)
     - 12,971 (13.6%)
     - 3,058 (3.2%)

Scan flops are counted among the synthesized logic as well. Taps, fill,
decaps and macros are left out.

The third is the final top, at depth 26 with the count merge mid-strip.


.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Kind
     - floorplan
     - placement
     - clock tree
     - route
     - ECO, final
   * - synthesized logic
     - 73,746
     - 72,871
     - 72,887
     - 72,823
     - 72,823
   * - scan flops
     - 10,489
     - 10,489
     - 10,489
     - 10,489
     - 10,489
   * - port buffers
     - 0
     - 47
     - 47
     - 47
     - 47
   * - setup repair
     - 0
     - 25,902
     - 25,902
     - 25,994
     - 25,994
   * - design repair
     - 0
     - 2,881
     - 2,881
     - 7,254
     - 7,277
   * - hold repair
     - 0
     - 2
     - 5,492
     - 8,724
     - 8,761
   * - clock tree
     - 0
     - 0
     - 1,857
     - 1,857
     - 1,857
   * - cells
     - 73,746
     - 101,703
     - 109,066
     - 116,699
     - 116,759
   * - SLVT
     - 4,617 (6.3%)
     - 15,966 (15.7%)
     - 15,238 (14.0%)
     - 20,376 (17.5%)
     - 6,008 (5.1%)

Scan flops are counted among the synthesized logic as well. Taps, fill,
decaps and macros are left out.

Setup repair did not fall with the change of the bank: it added 14,681
cells at depth 16, 23,469 at depth 20 and 25,994 at depth 26. The hold loop
is gone, but the top holds twice the logic, and the long wires of the strip
between the banks, the merge and the ports take most of the repair. Nearly all of it is added at placement, where
the flow reads estimated wires. Hold repair grew from 5,662 to 8,761 cells with the
registers of the deeper caches.

The SLVT share of the routed top fell from 28.8% to 5.1%. Synthesis and
repair use SLVT cells, and the ECO round returns each of them to its LVT
twin wherever 40 ps of setup slack remains through the cell
(``flow/top/vt_recover.tcl``). The slice holds 2.3% SLVT cells on its routed
layout.

The fourth is the top of release 1.2 at depth 19, run E of
``top_placement_repair.rst``, whose placer keeps none of its own buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Kind
     - floorplan
     - placement
     - clock tree
     - routed
     - final
   * - synthesized logic
     - 57,312
     - 56,736
     - 56,689
     - 56,689
     - 56,689
   * - scan flops
     - 8,453
     - 8,453
     - 8,453
     - 8,453
     - 8,453
   * - port buffers
     - 0
     - 499
     - 497
     - 497
     - 497
   * - setup repair
     - 0
     - 955
     - 1,075
     - 1,075
     - 1,075
   * - design repair
     - 0
     - 5,762
     - 5,758
     - 5,758
     - 5,774
   * - hold repair
     - 0
     - 9
     - 3,679
     - 3,679
     - 3,831
   * - clock tree
     - 0
     - 0
     - 1,349
     - 1,349
     - 1,349
   * - cells
     - 57,312
     - 63,961
     - 69,047
     - 69,047
     - 69,215
   * - SLVT
     - 4,009 (7.0%)
     - 9,521 (14.9%)
     - 10,832 (15.7%)
     - 10,832 (15.7%)
     - 2,773 (4.0%)

Scan flops are counted among the synthesized logic as well. Taps, fill,
decaps and macros are left out.

Setup repair at placement is 955 cells, 1.7% of the 57,312 synthesized
cells, against 20,326 (35%) in release 1.1, and the top ends at 69,215
cells against 84,836. Hold repair is 3,831 cells, most of it after the
clock tree. The ECO round keeps the 1,022 SLVT clock drivers, so the final
SLVT share is 4.0%.
