Bus plan
========

The top-level buses of ``erc_top`` join the west port registers, the four
slices, the count merge, the four banks and the east port registers. The
slices route M1 to M5 and the top routes M2 to M7, so a top bus that passes a
slice does so on M6 (east and west) and drops to the slice's pins on M7 in a
channel. M8 and M9 carry the supply mesh and no signal. Stations and
repeaters stand in the channels and in the strip below the slices.

This chapter describes the routed top that the sign-off run of 24 December
2026, started at 01:43 UTC, reads (``build/signoff/erc_top/layout/final.def``).
Its floorplan is smaller than the estimate of the plan, because the placed
slice came out at 64.6 x 109.4 um.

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
     - 4 x 18 (14 handle, one valid bit per bank) from the east margin, 16 x
       15 into the lane registers
     - From the skid output registers in the east margin west along the
       strip to the lane registers beside the banks, partly over the south
       part of the slices on M6
     - East port registers, skid buffers and skid output registers
       ``u_txd_port.g_link[I]`` in the east margin. Lane registers of
       ``u_bankB``, one per link, beside each bank
     - 1, east port register to skid output register, 1 to the lane
       register, and 2 more to the cache entry
   * - Decrement credits
     - 4 x 3
     - Strip, from each bank east to ``u_txd_port`` in the east margin
     - None. ``u_bankB.u_flow.dec_credit`` ends at its landing register
       beside the skid buffers of ``u_txd_port``, which feeds the send
       decision and the bank's credit counter. The landing register of
       ``u_bankB.sweep_done`` for the ready registers stands beside it
     - 1 to the landing register, 1 more to the skid output register, and
       4 for a credit to go round
   * - Decrement stalls
     - 4
     - East margin, from ``u_txd_port`` north to ``u_ring_top``
     - None. ``u_txd_port.dec_stall`` ends at the step register of
       ``u_ring_top``'s core side
     - 1, status only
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
     - 9
   * - Descriptor with no copy to freed handle
     - 14
     - none
     - 15

The descriptor-to-copy figure holds for every link, since every link has
one station. Of the 9 cycles, ``u_ingress`` takes 1 from the west port
register to the broadcast register, the descriptor and copy buses take 3 on
every link, and the slice takes 5 from its ingress register to its copy
register. The measured figures are those of the RTL before the match stage
and the decrement credits of the bank chapter, and the RTL stages column gives
the pipeline of that chapter. Of its 9 transmit-done cycles, the
transmit-done bus takes 2 (skid output register and lane register), the
bank 5 (match register, cache entry, read, write and output register) and
the freed-handle bus 2 (station and west free port register).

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
     - 289
     - 292
     - 725
     - 1,003
     - 728
     - 4,838
     - 1,170
     - 8,755
     - 4,126 / 966
   * - Descriptor, station to ``u_slice2`` and ``u_slice3``
     - 584
     - 548
     - 2,116
     - 777
     - 1,282
     - 3,716
     - 581
     - 9,022
     - 3,359 / 245
   * - Copy link of ``u_slice0``
     - 1,034
     - 997
     - 2,299
     - 1,650
     - 3,296
     - 14,701
     - 1,792
     - 24,734
     - 13,072 / 956
   * - Copy link of ``u_slice1``
     - 807
     - 678
     - 2,028
     - 1,452
     - 2,855
     - 9,330
     - 1,652
     - 17,995
     - 8,406 / 1,079
   * - Copy link of ``u_slice2``
     - 273
     - 340
     - 656
     - 798
     - 1,560
     - 4,626
     - 1,396
     - 9,376
     - 4,032 / 268
   * - Copy link of ``u_slice3``
     - 72
     - 18
     - 238
     - 571
     - 739
     - 228
     - 184
     - 1,977
     - 20 / 60
   * - Copy credits
     - 43
     - 76
     - 108
     - 51
     - 137
     - 303
     - 100
     - 775
     - 258 / 38
   * - Count reports
     - 120
     - 717
     - 192
     - 751
     - 118
     - 742
     - 154
     - 2,675
     - 230 / 77
   * - Slot requests
     - 29
     - 37
     - 46
     - 111
     - 108
     - 296
     - 62
     - 661
     - 230 / 49
   * - Walk credits
     - 57
     - 151
     - 62
     - 164
     - 33
     - 408
     - 278
     - 1,095
     - 228 / 140
   * - Descriptor handle to the count merge
     - 53
     - 63
     - 139
     - 299
     - 105
     - 628
     - 212
     - 1,447
     - 532 / 123
   * - Increments, count merge to the register copies
     - 988
     - 2,723
     - 2,068
     - 4,264
     - 1,438
     - 4,220
     - 1,217
     - 15,931
     - 1,533 / 658
   * - Increments, register copies into the banks
     - 641
     - 1,708
     - 3,203
     - 3,497
     - 1,411
     - 1,248
     - 304
     - 11,370
     - 5 / 1
   * - Increment credits and sweep done
     - 121
     - 236
     - 170
     - 328
     - 102
     - 1,083
     - 271
     - 2,190
     - 519 / 135
   * - Transmit-done, east port registers to the skid register copies
     - 2,317
     - 5,384
     - 4,896
     - 8,973
     - 3,597
     - 22,122
     - 4,512
     - 49,486
     - 10,334 / 2,075
   * - Transmit-done, skid register copies into the banks
     - 1,749
     - 4,636
     - 7,426
     - 8,482
     - 3,078
     - 3,343
     - 910
     - 27,875
     - 0 / 0
   * - Hold
     - 25
     - 94
     - 52
     - 228
     - 16
     - 79
     - 31
     - 501
     - 30 / 26
   * - Freed handles, banks to the station
     - 738
     - 1,805
     - 1,393
     - 2,175
     - 1,875
     - 5,782
     - 1,259
     - 14,289
     - 934 / 351
   * - Freed handles, station to the west free port registers
     - 358
     - 301
     - 501
     - 858
     - 517
     - 1,223
     - 1,082
     - 4,482
     - 842 / 785
   * - Ring
     - 273
     - 414
     - 413
     - 1,552
     - 312
     - 3,851
     - 273
     - 6,814
     - 3,051 / 216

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
``5a108eb`` of the script, on the layout that the sign-off run started at
01:43 UTC reads, over the sign-off netlists and parasitics of both levels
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
     - 382.6 ps
     - 10.1 ps
     - ``scan_out[16]``, through the top's chain
   * - Copy links
     - 222.6 ps
     - 9.9 ps
     - ``g_copy[1].g_near.u_copy_station``
   * - Copy credits
     - 502.3 ps
     - 11.4 ps
     - Port register of ``u_slice0``
   * - Count reports
     - 238.5 ps
     - 70.4 ps
     - ``u_count_merge.count_q``
   * - Slot requests and walk credits
     - 207.5 ps
     - 16.1 ps
     - ``u_ingress.walk_credits``
   * - Descriptor handle to the count merge
     - 587.6 ps
     - 13.0 ps
     - ``u_count_merge.line_valid[0]``
   * - Increments, to the register copies
     - 149.8 ps
     - 1.5 ps
     - ``u_count_merge.g_bank[3].copy_count``
   * - Increments, from the register copies into the banks
     - -61.4 ps
     - 0.8 ps
     - ``u_bank3/u_flow.hold``
   * - Increment credits and sweep done
     - -77.3 ps
     - 11.3 ps
     - ``u_txd_port.txd_ready[0]``, from ``u_bank3/sweep_done``
   * - Transmit-done, to the skid register copies
     - -22.9 ps
     - 4.1 ps
     - ``u_txd_port.g_link[0].g_bank[2].copy_handle``
   * - Transmit-done, from the skid register copies into the banks
     - -67.3 ps
     - 0.1 ps
     - ``u_bank3/u_flow.hold``
   * - Hold
     - 70.4 ps
     - 16.1 ps
     - ``u_txd_port.g_link[1].g_bank[3].copy_valid``
   * - Freed handles
     - 68.0 ps
     - 10.3 ps
     - ``u_free_station``
   * - Ring (``ring_clk``)
     - 5711.9 ps
     - 41.8 ps
     - Ring node of ``u_slice0``

Every bus meets hold. Four rows fail setup, all at the banks' flow control
and the transmit-done port in the east part of the strip. The two largest
misses end at ``u_bankB.u_flow.hold``, which decides the hold threshold from
the entries that the updates arriving from the register copies will take.
``u_bank3/sweep_done`` misses the ready registers of ``u_txd_port`` by
77.3 ps, and the leg from the transmit-done skid buffers to the skid
register copies of the farther banks misses by 22.9 ps. The increments meet
setup up to their register copies. The top's own sign-off timing at ``SS``
is headed by the same paths (-77.3 ps from ``u_bank3/sweep_done`` to
``u_txd_port.txd_ready[0]``, -71.7 ps into ``u_bank0/u_flow.hold``). Many
hold paths end at a scan input (``SI``), where the chain passes from a bus
register to its neighbour.

The layout that the earlier sign-off run read (started at 01:23 UTC) gave
-63.0 ps into ``u_bank0/u_flow.held`` and -49.8 ps into
``u_bank1/u_flow.inc_credit``, with every other bus meeting setup.

Flat timing by group
~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` was run on 24 December 2026 at commit ``7f10644``,
after the sign-off run of ``erc_top`` had given its verdict (FAIL). Its
groups join several buses each. The functional mode gave the figures below.
Both runs of the shift mode failed with no result, because
``build/signoff/erc_top/layout/final.v`` could not be read by then.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Setup, SS
     - Hold, FF
   * - ``descriptor``
     - 188.6 ps
     - 9.5 ps
   * - ``copy_links``
     - 152.4 ps
     - 8.7 ps
   * - ``count_reports``
     - 238.5 ps
     - 70.4 ps
   * - ``credits``
     - 207.5 ps
     - 11.4 ps
   * - ``free_path``
     - 249.1 ps
     - 10.3 ps
   * - ``transmit_done``
     - 45.4 ps
     - 10.7 ps
   * - ``all_paths``
     - -77.3 ps, at ``u_txd_port.txd_ready[0]``
     - 0.1 ps
