Bus plan
========

The top-level buses of ``erc_top`` join the west port registers, the four
slices, the count merge, the four banks and the east port registers. The
slices route M1 to M5 and the top routes M2 to M7, so a top bus that passes a
slice does so on M6 (east and west) and drops to the slice's pins on M7 in a
channel. M8 and M9 carry the supply mesh and no signal. Stations and
repeaters stand in the channels and in the strip below the slices.

This chapter describes the routed top that the sign-off run of 24 December
2026, started at 02:29 UTC, reads (``build/signoff/erc_top/layout/final.def``).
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

Wire by layer and flat slack
----------------------------

The two tables below are generated by ``make bus-routes flat-timing
bus-plan`` from the routed top and the netlists and parasitics that the
sign-off runs of both levels read (for ``erc_top`` the run started at
02:29 UTC on 24 December 2026). The picture shows the same buses on the
routed top.

.. image:: ../runs/erc_top_buses.png
   :alt: top-level buses of erc_top by kind over the slice and register file outlines

The colours are: descriptor red, copy links and credits green, slot
requests, walk credits, count reports and the handle to the count merge
orange, increments purple, transmit-done and hold blue, freed handles
magenta and the ring brown. Slices are drawn light grey and the register
files of the banks dark grey.

``scripts/bus_routes.tcl`` follows each bus from its driving registers or
slice pins through the repeaters and hold buffers to the next other cell,
and from its sink registers back through them. It sums the routed wire of
those nets by layer, and the part of the M6 and M7 wire that lies over the
slices' outlines, and lists the registers whose data input or output is on
one of the nets, grouped by name with the indices dropped. A net that feeds
two buses is counted in each, which concerns the handle bits of the
broadcast register (descriptor broadcast and handle to the count merge). A
bus that matches no net fails the script. Lengths are in um.

The slack of a bus is that of the worst path through any of its nets, in
the flat timing of both levels (``scripts/flat_timing.tcl``), setup at SS
and hold at FF, in each mode. The memories are timed by their typical views
with the derates of the constraints, so the slack of paths through them is
an estimate. Many hold paths end at a scan input (``SI``), where the chain
passes from a bus register to its neighbour.

.. include:: bus_table.inc

No bus uses M1, M8 or M9. The buses that cross the slices (descriptor,
copy links, ring) carry most of their wire on M6, and nearly all of it over
the slices, as planned. The copy link of ``u_slice0`` is the longest. The
strip buses use every layer from M2 to M7. The transmit-done bus and the
increments are the largest of them, because each of their registers is
copied beside all four banks, which stand along 300 um of the strip.

In the functional mode five buses miss setup, all at the banks' flow
control and the transmit-done port in the east part of the strip. The
worst, -121.4 ps, runs from the skid buffers of the transmit-done port to
the skid register copies beside bank 1. The paths into
``u_bank3/u_flow.hold`` miss by 84.3 and 88.1 ps from the increment and
transmit-done register copies, the increment credits and sweep done miss
``u_ingress.desc_ready`` by 49.9 ps and the hold signals miss the skid
register copies by 38.0 ps. This is the hold loop of the top's own setup
miss (``runs/top_second_pass.rst``). Every bus meets setup in the shift
mode. Hold is met on every bus in both modes except the increments into
the banks, which end at the scan input of ``u_bank0/u_cache.age[0][7]`` at
-0.04 ps, the top's own hold miss.
