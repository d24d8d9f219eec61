Bus plan
========

The top-level buses of ``erc_top`` join the west port registers, the four
slices, the count merge, the four banks and the east port registers. The
slices route M1 to M5 and the top routes M2 to M7, so a top bus that passes a
slice does so on M6 (east and west) and drops to the slice's pins on M7 in a
channel. M8 and M9 carry the supply mesh and no signal. Stations and
repeaters stand in the channels and in the strip below the slices.

This chapter describes the routed top that the sign-off run of 24 December
2026 reads (``build/signoff/erc_top/layout/final.def``). Its floorplan is
smaller than the estimate of the plan, because the placed slice came out at
64.6 x 109.4 um.

.. list-table:: Floorplan as routed
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Extent
   * - Die
     - 417.8 x 167.1 um
   * - ``u_slice0`` to ``u_slice3``
     - West edges at x = 61.8, 138.2, 214.7 and 291.2 um, from y = 56.7 um
       to the north edge
   * - Channels
     - 11.9 um wide, channel 1 to 2 from x = 202.8 um, channel 2 to 3 from
       x = 279.3 um
   * - Strip
     - y = 0 to 56.7 um, the whole width. The 16 register files stand in
       one row along its south edge, from x = 109.5 to 408.2 um
   * - West margin
     - x = 0 to 61.8 um
   * - East margin
     - x = 355.8 to 417.8 um

Buses
-----

Each bus below starts and ends at a register. The cycle counts are those of
the RTL, counted from the clock edge at which the first register of the bus
loads to the edge at which its last register loads.

.. list-table::
   :header-rows: 1
   :widths: 16 9 29 30 16

   * - Bus
     - Bits
     - Route
     - Stations (instance)
     - Cycles
   * - Descriptor broadcast
     - 52 (48 data, valid, slot flag, 2 slot slice)
     - From the broadcast register in the strip under ``u_slice0``, over
       ``u_slice0`` and ``u_slice1`` on M6, down to the west pins of
       ``u_slice0`` in the west margin and of ``u_slice1`` in channel 0 to 1,
       and to the station. From the station over ``u_slice2`` on M6 to
       the west pins of ``u_slice2`` and ``u_slice3``
     - Broadcast register ``u_ingress`` (``in_desc_data``,
       ``in_desc_valid``, ``in_slot``, ``in_slot_slice``).
       ``u_broadcast_station`` in channel 1 to 2 (x = 204 to 208 um), for
       ``u_slice2`` and ``u_slice3``
     - 1 to ``u_slice0`` and ``u_slice1``, 2 to ``u_slice2`` and
       ``u_slice3``
   * - Copy link of ``u_sliceK``
     - 63 (62 data, valid)
     - From the east pins of ``u_sliceK`` over the slices east of it on M6,
       with M7 drops in the channels, to the east port registers in the east
       margin
     - ``g_copy[0].g_near.u_copy_station`` and
       ``g_copy[1].g_near.u_copy_station`` in channel 2 to 3 (x = 280 to
       289 um), for ``u_slice0`` and ``u_slice1``. East port registers
       ``copy_port_valid``, ``copy_port_data``
     - 2 for ``u_slice0`` and ``u_slice1``, 1 for ``u_slice2`` and
       ``u_slice3``, slice copy register to east port register
   * - Copy credits
     - 4
     - East margin to the east pins of each slice, the reverse of the copy
       link
     - ``copy_port_credit``. Bit 0 of each copy station for ``u_slice0``
       and ``u_slice1``
     - 1 to the slice's port register, 2 for ``u_slice0`` and
       ``u_slice1``
   * - Count reports
     - 4 x 5
     - From the south pins of each slice down into the strip to the count
       merge under ``u_slice0``
     - Report registers ``u_count_merge.count_q``, then
       ``u_count_merge.near_sum`` for ``u_slice0`` and ``u_slice1``
     - 1 to ``count_q``. The report of ``u_slice0`` or ``u_slice1``
       reaches the increment register 3 cycles after its slice's count
       register, that of ``u_slice2`` or ``u_slice3`` 2 cycles after
   * - Slot requests
     - 4
     - South pins along the strip to ``u_ingress``
     - ``u_credit_station`` (bits 3:2) in the strip under ``u_slice0``, for
       ``u_slice2`` and ``u_slice3``
     - 1 for ``u_slice0`` and ``u_slice1``, 2 for ``u_slice2`` and
       ``u_slice3``
   * - Walk credits
     - 4
     - South pins along the strip to ``u_ingress``
     - ``u_credit_station`` (bits 1:0), for ``u_slice2`` and ``u_slice3``
     - As the slot requests
   * - Descriptor handle to the count merge
     - 15 (14 handle, valid)
     - Strip, from the broadcast register to the count merge, both under
       ``u_slice0``
     - The six registers of ``u_count_merge.line_handle`` and
       ``u_count_merge.line_valid``
     - 7, broadcast register to increment register
   * - Increments
     - 4 x 22 (valid, 14 handle, 7 count)
     - Strip, from the count merge east along the register files to the
       four banks
     - ``u_count_merge.g_bank[B].copy_valid``, ``copy_handle`` and
       ``copy_count``, one copy beside each bank
     - 1, increment register to cache entry
   * - Increment credits and sweep done
     - 4 x 2
     - Strip, from each bank west to ``u_ingress``
     - None. ``u_bankB.u_flow.inc_credit`` and ``u_bankB.sweep_done`` drive
       the counters of ``u_ingress`` directly
     - 1
   * - Transmit-done
     - 4 x 15 at the port, 16 x 15 into the banks
     - From the east port registers in the east margin west along the strip
       to the skid register copies beside the banks, partly over the south
       part of the slices on M6
     - East port registers and skid buffers ``u_txd_port.g_link[I]``. Skid
       register copies ``u_txd_port.g_link[I].g_bank[B].copy_valid`` and
       ``copy_handle``, one set beside each bank
     - 1, east port register to skid register, and 1 more to the cache entry
   * - Hold
     - 4
     - Strip, from each bank to ``u_txd_port`` in the east margin
     - None. ``u_bankB.u_flow.hold`` drives the ready register of
       ``u_txd_port``
     - 1
   * - Freed handles
     - 60 (4 x 14 handle, 4 valid)
     - Strip, from the free queues of the banks west to the station under
       ``u_slice0``, then to the west free port registers
     - ``u_bankB.u_free_queue`` output register. ``u_free_station`` in the
       strip under ``u_slice0`` (x = 100 to 108 um). ``u_free_port`` in the
       west margin and strip
     - 2, bank output register to west free port register
   * - Ring
     - 17 each way
     - North band. From the ``ring_in`` pins to ``u_slice0``, from each
       slice's north pins across the channel to the next, and from
       ``u_slice3`` to ``u_ring_top`` at the north end of the east margin
     - None at the top. Each ``slice_ring_node`` and ``u_ring_top``
       register the ring on ``ring_clk``
     - 1 ``ring_clk`` cycle between nodes, 2 through a slice's node

Every descriptor-to-copy path has exactly one top station, on the copy bus
for ``u_slice0`` and ``u_slice1`` and on the descriptor bus for ``u_slice2``
and ``u_slice3``, so every link has the same latency.

Latency in the testbench
------------------------

The testbench's latency run (``+test=latency``, seed 2) in the sign-off run
of ``erc_top`` prints these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Path
     - Measured
     - Bound
     - RTL stages
   * - Descriptor at the west port register to first copy at the east port
       register (``FIGURE desc_to_copy_cycles``)
     - 9
     - 11
     - 9
   * - Last transmit-done at the east port register to freed handle at the
       west free port register, bank idle and with the previous decrement one
       cycle ahead (``FIGURE txd_to_free_cycles``)
     - 7
     - 10
     - 7
   * - Descriptor with no copy to freed handle
     - 14
     - none
     - 14

The descriptor-to-copy figure holds for every link, since every link has
one station. Of the 9 cycles, ``u_ingress`` takes 1 from the west port
register to the broadcast register, the descriptor and copy buses take 3 on
every link, and the slice takes 5 from its ingress register to its copy
register. Of the 7 transmit-done cycles, the transmit-done bus takes 2 (skid
register and cache entry), the bank 3 and the freed-handle bus 2 (station
and west free port register).

Wire by layer
-------------

The wire of each bus was measured on the routed top with the command below,
which reads the layout that sign-off read, or the DEF named by ``BUS_DEF``.

.. code-block:: sh

   openroad -no_splash -exit scripts/bus_routes.tcl

``scripts/bus_routes.tcl`` follows each bus from its driving registers or
slice pins through the repeaters and hold buffers to the next other cell,
and from its sink registers back through them, and sums the routed wire of
those nets by layer. It also sums the part of the M6 and M7 wire that lies
over the slices' outlines. A net that feeds two buses is counted in each,
which concerns the handle bits of the broadcast register (descriptor
broadcast and handle to the count merge). A bus that matches no net fails
the script. Lengths are in um.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 8 8 8 9 8 9 13

   * - Bus
     - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - M6 / M7 over slices
   * - Descriptor, broadcast register to ``u_slice0``, ``u_slice1`` and
       the station
     - 205
     - 160
     - 514
     - 481
     - 940
     - 5,558
     - 1,554
     - 9,208
     - 5,021 / 1,254
   * - Descriptor, station to ``u_slice2`` and ``u_slice3``
     - 617
     - 710
     - 2,056
     - 798
     - 1,604
     - 4,228
     - 615
     - 10,012
     - 3,840 / 293
   * - Copy link of ``u_slice0``
     - 910
     - 541
     - 1,769
     - 1,050
     - 2,255
     - 15,860
     - 2,022
     - 23,497
     - 14,080 / 733
   * - Copy link of ``u_slice1``
     - 767
     - 494
     - 1,844
     - 1,056
     - 2,367
     - 10,516
     - 2,098
     - 18,375
     - 9,518 / 1,269
   * - Copy link of ``u_slice2``
     - 231
     - 251
     - 417
     - 792
     - 1,658
     - 5,148
     - 860
     - 9,126
     - 4,601 / 236
   * - Copy link of ``u_slice3``
     - 73
     - 67
     - 212
     - 565
     - 371
     - 676
     - 343
     - 2,234
     - 445 / 191
   * - Copy credits
     - 50
     - 93
     - 112
     - 105
     - 64
     - 341
     - 66
     - 782
     - 297 / 31
   * - Count reports
     - 102
     - 640
     - 152
     - 913
     - 71
     - 588
     - 44
     - 2,408
     - 142 / 23
   * - Slot requests
     - 29
     - 316
     - 25
     - 156
     - 7
     - 12
     - 0
     - 515
     - 0 / 0
   * - Walk credits
     - 48
     - 290
     - 54
     - 263
     - 52
     - 131
     - 31
     - 820
     - 35 / 19
   * - Descriptor handle to the count merge
     - 42
     - 33
     - 137
     - 150
     - 194
     - 777
     - 252
     - 1,542
     - 645 / 162
   * - Increments, count merge to the register copies
     - 833
     - 1,901
     - 1,485
     - 4,276
     - 1,339
     - 6,291
     - 1,393
     - 16,685
     - 2,047 / 536
   * - Increments, register copies into the banks
     - 695
     - 1,527
     - 3,428
     - 3,365
     - 2,012
     - 1,492
     - 519
     - 12,344
     - 0 / 0
   * - Increment credits and sweep done
     - 92
     - 109
     - 138
     - 139
     - 119
     - 1,000
     - 270
     - 1,775
     - 465 / 95
   * - Transmit-done, east port registers to the skid register copies
     - 2,279
     - 6,209
     - 4,495
     - 9,536
     - 3,112
     - 22,590
     - 3,996
     - 49,938
     - 11,176 / 1,800
   * - Transmit-done, skid register copies into the banks
     - 1,847
     - 4,486
     - 8,767
     - 8,596
     - 4,758
     - 4,492
     - 2,688
     - 33,787
     - 0 / 0
   * - Hold
     - 22
     - 66
     - 40
     - 178
     - 13
     - 121
     - 0
     - 418
     - 0 / 0
   * - Freed handles, banks to the station
     - 689
     - 930
     - 1,104
     - 1,863
     - 1,601
     - 6,623
     - 1,879
     - 13,999
     - 4,059 / 1,078
   * - Freed handles, station to the west free port registers
     - 425
     - 283
     - 562
     - 825
     - 665
     - 706
     - 714
     - 3,756
     - 469 / 525
   * - Ring
     - 203
     - 443
     - 325
     - 1,084
     - 268
     - 4,347
     - 255
     - 6,723
     - 3,324 / 228

No bus uses M1, M8 or M9. The buses that cross the slices (descriptor,
copy links, ring) carry most of their wire on M6, and nearly all of it over
the slices, as planned. The copy link of ``u_slice0`` is the longest. It
runs from the slice's east pins at x = 126 um past the station at x = 285 um
to the east port registers at x = 368 um. The copy link of ``u_slice3`` lies
almost wholly in the east margin.

The strip buses use every layer from M2 to M7. The transmit-done bus and
the increments are the largest of them, because each of their registers is
copied beside all four banks, which stand along 300 um of the strip. The
copies feed their banks within the strip. The paths to the copies, and the
freed handles on their way west, run partly on M6 over the south part of
the slices, above the strip's own band of tracks. The lengths include the
repeater and hold-buffer chains on the way.

Flat slack
----------

The flat slack of each bus was measured on 24 December 2026 at commit
``5a108eb``, over the sign-off netlists and parasitics of both levels
(``build/signoff/erc_slice`` and ``build/signoff/erc_top``), in the
functional mode, with

.. code-block:: sh

   BUS_ROLE=slow sta -no_splash -threads 2 -exit scripts/bus_slack.tcl
   BUS_ROLE=fast sta -no_splash -threads 2 -exit scripts/bus_slack.tcl

``scripts/bus_slack.tcl`` reads both netlists flat, each slice's SPEF under
its instance, and the top's functional constraints, and reports for each
bus the worst path that starts at its registers, ends at them, or passes
its slice pins. Setup is taken at ``SS`` and hold at ``FF``. The memories
are timed by their typical views with the derates of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 44

   * - Bus
     - Setup, SS
     - Hold, FF
     - Worst setup path ends at
   * - Descriptor broadcast
     - 544.8 ps
     - 9.5 ps
     - ``u_broadcast_station``
   * - Copy links
     - 304.7 ps
     - 12.4 ps
     - ``g_copy[1].g_near.u_copy_station``
   * - Copy credits
     - 432.9 ps
     - 21.2 ps
     - Port register of ``u_slice2``
   * - Count reports
     - 230.2 ps
     - 104.7 ps
     - ``u_count_merge.count_q``
   * - Slot requests and walk credits
     - 246.4 ps
     - 16.0 ps
     - ``u_ingress.walk_credits``
   * - Descriptor handle to the count merge
     - 636.6 ps
     - 13.3 ps
     - ``u_count_merge.line_valid[0]``
   * - Increments, to the register copies
     - 207.0 ps
     - 8.2 ps
     - ``u_count_merge.g_bank[2].copy_count``
   * - Increments, from the register copies into the banks
     - -49.8 ps
     - 3.1 ps
     - ``u_bank1/u_flow.inc_credit``
   * - Increment credits and sweep done
     - 58.4 ps
     - 13.7 ps
     - ``u_ingress.desc_ready``
   * - Transmit-done, to the skid register copies
     - 29.5 ps
     - 5.7 ps
     - ``u_txd_port.g_link[1].g_bank[0].copy_valid``
   * - Transmit-done, from the skid register copies into the banks
     - -63.0 ps
     - 0.8 ps
     - ``u_bank0/u_flow.held``
   * - Hold
     - 64.5 ps
     - 11.6 ps
     - ``u_txd_port.g_link[0].g_bank[1].copy_valid``
   * - Freed handles
     - 99.0 ps
     - 10.3 ps
     - ``u_free_port.port_handle``
   * - Ring (``ring_clk``)
     - 5722.8 ps
     - 23.9 ps
     - Ring node of ``u_slice0``

Every bus meets hold. Two fail setup, both on the step from the register
copies beside a bank into that bank's flow control, where the hold
threshold and the increment credit are decided from the entries that the
incoming updates will take (``u_bankB.u_flow``). The wire of these buses
ends at the copies, which meet setup with 207 ps and 29.5 ps. The same
worst path, -63.0 ps from ``u_txd_port.g_link[2].g_bank[0].copy_handle`` to
``u_bank0/u_flow.held[2]``, heads the top's own sign-off timing at ``SS``.
Many hold paths end at a scan input (``SI``), where the chain passes from a
bus register to its neighbour.

The top's SPEF names 2,447 connections on the clock nets of the top's
clock taps and register files that the sign-off netlist does not hold, so
those nets are partly unannotated in the flat run. The top's own sign-off
timing lists the same nets as unannotated.
