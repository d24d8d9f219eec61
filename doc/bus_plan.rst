Bus plan
========

The top-level buses of ``erc_top`` join the west port registers, the four
slices, the count merge, the four banks and the east port registers. The
slices route M1 to M5 and the top routes M2 to M7, so a top bus that passes a
slice does so on M6 (east and west) and drops to the slice's pins on M7 in a
channel. M8 and M9 carry the supply mesh and no signal. Stations and
repeaters stand in the channels and in the strip below the slices.

The positions, wire lengths and slacks of this chapter come from
|bus_plan_run|.

Floorplan
---------

The four slices stand in a row above the strip, with a channel between each
pair and a margin at each end of the row. The register files of the banks
stand in one row along the south edge of the strip. The two tables below are
written by ``make bus-plan`` from the routed top named above, which is also
the database of the wire and slack tables and of the picture. Coordinates
are in um from the south-west corner of the die, and every position that
this chapter gives is one of theirs.

The second table gives the extent of the registers of each group of the
top's own logic. A group is counted in the strip where most of its
registers are.

.. include:: bus_floorplan.inc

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
     - From the broadcast register over ``u_slice0`` and ``u_slice1`` on
       M6, down to the west pins of ``u_slice0`` and ``u_slice1`` and to the
       station. From the station over ``u_slice2`` on M6 to the west pins of
       ``u_slice2`` and ``u_slice3``
     - Broadcast register ``u_ingress`` (``in_desc_data``,
       ``in_desc_valid``, ``in_slot``, ``in_slot_slice``).
       ``u_broadcast_station``, for ``u_slice2`` and ``u_slice3``
     - 1 to ``u_slice0`` and ``u_slice1``, 2 to ``u_slice2`` and
       ``u_slice3``
   * - Copy link of ``u_sliceK``
     - 63 (62 data, valid)
     - From the east pins of ``u_sliceK`` over the slices east of it on M6,
       with M7 drops in the channels, to the east port registers
     - ``g_copy[0].g_near.u_copy_station`` and
       ``g_copy[1].g_near.u_copy_station``, for ``u_slice0`` and
       ``u_slice1``. East port registers
       ``copy_port_valid``, ``copy_port_data``
     - 2 for ``u_slice0`` and ``u_slice1``, 1 for ``u_slice2`` and
       ``u_slice3``, slice copy register to east port register
   * - Copy credits
     - 4
     - East port registers to the east pins of each slice, the reverse of
       the copy link
     - ``copy_port_credit``. Bit 0 of each copy station for ``u_slice0``
       and ``u_slice1``
     - 1 to the slice's port register, 2 for ``u_slice0`` and
       ``u_slice1``
   * - Count reports
     - 4 x 5
     - From the south pins of each slice down into the strip to the count
       merge
     - Report registers ``u_count_merge.count_q``, then
       ``u_count_merge.near_sum`` for ``u_slice0`` and ``u_slice1``
     - 1 to ``count_q``. The report of ``u_slice0`` or ``u_slice1``
       reaches the increment register 3 cycles after its slice's count
       register, that of ``u_slice2`` or ``u_slice3`` 2 cycles after
   * - Slot requests
     - 4
     - South pins along the strip to ``u_ingress``
     - ``u_credit_station`` (bits 3:2), for ``u_slice2`` and ``u_slice3``
     - 1 for ``u_slice0`` and ``u_slice1``, 2 for ``u_slice2`` and
       ``u_slice3``
   * - Walk credits
     - 4
     - South pins along the strip to ``u_ingress``
     - ``u_credit_station`` (bits 1:0), for ``u_slice2`` and ``u_slice3``
     - As the slot requests
   * - Descriptor handle to the count merge
     - 15 (14 handle, valid)
     - From the broadcast register to the count merge
     - The six registers of ``u_count_merge.line_handle`` and
       ``u_count_merge.line_valid``
     - 7, broadcast register to increment register
   * - Increments
     - 4 x 22 (valid, 14 handle, 7 count)
     - Strip, from the count merge along the register files to the four
       banks
     - ``u_count_merge.g_bank[B].copy_valid``, ``copy_handle`` and
       ``copy_near`` and ``copy_far``, one copy beside each bank, summed there
     - 2, increment register to cache entry through the match register
   * - Handle line stages to the free decisions
     - 3 x 13 (valid, 12 of the handle)
     - Strip, from the count merge along the register files to the four
       banks
     - None. Stages 3 to 5 of ``u_count_merge.line_handle`` and
       ``line_valid`` drive the compares of every register file's free
       decision
     - 1, line register to the dead bit of the bank's free queue
   * - Increment credits and sweep done
     - 4 x 2
     - Strip, from each bank to ``u_ingress``
     - None. ``u_bankB.u_flow.inc_credit`` and ``u_bankB.sweep_done`` drive
       the counters of ``u_ingress`` directly
     - 1
   * - Transmit-done
     - 4 x 18 (14 handle, one valid bit per bank) from the skid output
       registers, 16 x 15 into the lane registers
     - From the skid output registers along the strip to the lane registers
       beside the banks, partly over the south part of the slices on M6.
       Each link still carries its own handle when the links of one handle
       are sent together
     - East port registers, skid buffers and skid output registers
       ``u_txd_port.g_link[I]``. Lane registers of
       ``u_bankB``, one per link, beside each bank
     - 1, east port register to skid output register, 1 to the lane
       register, and 2 more to the cache entry
   * - Decrement credits
     - 4 x 3
     - Strip, from each bank to ``u_txd_port``
     - None. ``u_bankB.u_flow.dec_credit`` ends at its landing register
       beside the skid buffers of ``u_txd_port``, which feeds the send
       decision and the bank's credit counter. A credit covers the
       decrements of one handle sent in one cycle, and the bank takes it
       back from the distinct handles of its lane registers. The landing
       register of ``u_bankB.sweep_done`` for the ready registers stands
       beside it
     - 1 to the landing register, 1 more to the skid output register, and
       4 for a credit to go round
   * - Decrement stalls
     - 4
     - From ``u_txd_port`` to ``u_ring_top``
     - None. ``u_txd_port.dec_stall`` ends at the step register of
       ``u_ring_top``'s core side
     - 1, status only
   * - Freed handles
     - 60 (4 x 14 handle, 4 valid)
     - Strip, from the free queues of the banks to the station, then to the
       west free port registers
     - ``u_bankB.u_free_queue`` output register. ``u_free_station``. West free
       port registers ``u_free_port``
     - 2, bank output register to west free port register
   * - Ring
     - 17 each way
     - North band. From the ``ring_in`` pins to ``u_slice0``, from each
       slice's north pins across the channel to the next, and from
       ``u_slice3`` to ``u_ring_top``
     - None at the top. Each ``slice_ring_node`` and ``u_ring_top``
       register the ring on ``ring_clk``
     - 1 ``ring_clk`` cycle between nodes, 2 through a slice's node

Every descriptor-to-copy path has exactly one top station, on the copy bus
for ``u_slice0`` and ``u_slice1`` and on the descriptor bus for ``u_slice2``
and ``u_slice3``, so every link has the same latency.

Latency in the testbench
------------------------

The testbench's latency run (``+test=latency``, seed 2) prints these
figures, in sign-off and in ``make sim``.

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
     - 9
     - 10
     - 9
   * - Descriptor with no copy to freed handle
     - 15
     - none
     - 15

The descriptor-to-copy figure holds for every link, since every link has
one station. Of the 9 cycles, ``u_ingress`` takes 1 from the west port
register to the broadcast register, the descriptor and copy buses take 3 on
every link, and the slice takes 5 from its ingress register to its copy
register. Of the 9 transmit-done cycles, the transmit-done bus takes 2
(skid output register and lane register), the bank 5 (match register, cache
entry, read, write and output register) and the freed-handle bus 2 (station
and west free port register).

The transmit-done figure also covers a handle with five copies, two of them
from one slice, and one with eight copies, two from each slice, whose
decrements arrive in two consecutive cycles. The latency run measures 9
cycles for both at the default depth and in copies of the top built at
depths 13, 14 and 16 (``runs/bench_review_cases.rst``). A last decrement
that waits on its link behind transfers for a bank short of credits is
outside the bound, as the counter banks chapter states. The ``hot_handle``
run places one behind 24 transfers for a busy bank and measures 12 cycles
(``FIGURE head_of_line_txd_to_free_cycles``).

Bus monitors
~~~~~~~~~~~~

``tb/erc_bus_monitor.sv`` watches the first and last register of every bus
in the table of section Buses, in every run of ``make sim`` and of the
four-state simulation. For each transfer it matches the value that the
first register loaded with the one that the last register loads, counts
the edges between them, prints ``FIGURE latency_<bus>`` at the end of the
run, and fails the run when a transfer takes other than the cycles below.
A transfer that the monitor cannot match (a value lost or changed on the
way) also fails the run. The expected counts stand in one block of
parameters at the head of the monitor, taken from the table of section
Buses. Each bus is watched from the first cycle after its reset has reached
every destination register, so the registers that a reset clears start no
transfer.

The monitors read registers inside ``erc_top`` by hierarchical name.
Sign-off's bench may not reach inside the design, because it also runs on the
netlists, so the monitor file is bound into the testbench only by
``tb/tb.mk`` and is not among the bench files of ``design.json``. The
latency figures below are therefore the project's own and not sign-off
figures.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 8 10

   * - Bus (figure)
     - First register
     - Last register
     - Cycles
     - Measured
   * - Descriptor broadcast (``descriptor_sliceK``)
     - ``u_ingress.in_desc_valid``, ``in_desc_data``
     - Ingress register of ``u_sliceK``
     - 1, 2 for slices 2 and 3
     - 1, 1, 2, 2
   * - Copy link (``copy_linkK``)
     - Copy register of ``u_sliceK``
     - ``copy_port_valid``, ``copy_port_data``
     - 2, 1 for slices 2 and 3
     - 2, 2, 1, 1
   * - Copy credits (``copy_creditK``)
     - ``copy_port_credit``
     - Credit register of ``u_sliceK``
     - 2, 1 for slices 2 and 3
     - 2, 2, 1, 1
   * - Count reports (``count_report_sliceK``)
     - Count register of ``u_sliceK``
     - ``u_count_merge.g_bank[B].copy_valid``
     - 3, 2 for slices 2 and 3
     - 3, 3, 2, 2
   * - Slot requests (``slot_request_sliceK``)
     - ``slot_req`` register of ``u_sliceK``
     - ``u_ingress.slot_pending``
     - 1, 2 for slices 2 and 3
     - 1, 1, 2, 2
   * - Walk credits (``walk_credit_sliceK``)
     - ``walk_credit`` register of ``u_sliceK``
     - ``u_ingress.walk_credits``
     - 1, 2 for slices 2 and 3
     - 1, 1, 2, 2
   * - Descriptor handle to the count merge (``handle_line``)
     - ``u_ingress.in_desc_valid``, handle bits
     - ``u_count_merge.g_bank[B].copy_valid``, ``copy_handle``
     - 7
     - 7
   * - Increments (``increment_bankB``)
     - ``u_count_merge.g_bank[B].copy_valid``
     - The cache entry of ``u_bankB`` that holds the handle with its
       increment mark
     - 2
     - 2
   * - Increment credits (``inc_credit_bankB``)
     - ``u_bankB.u_flow.inc_credit``
     - ``u_ingress.bank_credits``
     - 1
     - 1
   * - Handle line stages to the free decisions (no figure)
     - Stages 3 to 5 of ``u_count_merge.line_handle``
     - Dead bit of the free queue's slot in ``u_bankB``
     - 1
     - not measured. The monitor file does not follow this bus; the top
       smoke testbench's reused-handle cases check the frees that it holds
   * - Sweep done (``sweep_done``)
     - ``sweep_done`` of the last bank to finish
     - ``u_ingress.sweep_over``
     - 1
     - 1
   * - Transmit-done (``txd_skid_linkI``)
     - East port register of ``u_txd_port.g_link[I]``, at the edge that
       loads a new transfer
     - Skid output register, with the valid bit of the handle's bank
     - 1, more while the link's head waits for a credit
     - 1
   * - Decrements to the lane registers (``txd_lane_bankB``)
     - Skid output register with the valid bit of ``u_bankB``
     - Lane register of ``u_bankB`` for the same link
     - 1
     - 1
   * - Decrements into the cache (``lane_cache_bankB``)
     - Lane register of ``u_bankB``
     - The cache entry that holds the handle
     - 2
     - 2
   * - Decrement credits (``dec_credit_bankB``)
     - ``u_bankB.u_flow.dec_credit``, when not zero
     - Landing register of ``u_txd_port`` for bank B, same amount
     - 1
     - 1
   * - Decrement stalls (``dec_stall_bankB``)
     - ``u_txd_port.dec_stall``
     - Step register of ``u_ring_top.u_core`` (``stall_step``)
     - 1
     - 1
   * - Freed handles (``free_bankB``)
     - ``u_bankB.u_free_queue`` output register
     - ``u_free_port.port_valid``, ``port_handle``
     - 2
     - 2
   * - Ring, between nodes (``ring_sliceK_to_sliceK+1``)
     - Ring output register of ``u_sliceK``
     - Ring input register of the next slice
     - 1 ``ring_clk``
     - 1
   * - Ring, through a node (``ring_through_sliceK``, ``ring_through_top``)
     - Ring output register of the previous slice
     - Ring output register of the node, for flits it passes on
     - 2 ``ring_clk``, 1 through ``u_ring_top``
     - 2, 2, 2, 1
   * - Core reset distribution (``reset_core``)
     - ``u_core_reset_sync.stage1``
     - One register per destination (``slice_core_reset_n``,
       ``bank_reset_n``, ``ingress_reset_n``, ``merge_reset_n``,
       ``txd_reset_n``, ``free_reset_n``, ``copy_reset_n``,
       ``station_reset_n``, ``status_reset_n``)
     - 2
     - 2
   * - Ring reset distribution (``reset_ring``)
     - ``u_ring_reset_sync.stage1``
     - ``slice_ring_reset_n``, ``status_ring_reset_n``
     - 2 ``ring_clk``
     - 2

The measured column is from every run of ``make sim`` and of the four-state
simulation after the bank's match stage and decrement credits
(``runs/bench_review_cases.rst``), where each figure was the same in all
twelve runs that moved the bus. A transmit-done whose head waits for a
credit takes longer, so that bus is judged by its shortest transfer, and
none may be shorter. The rows into the cache check that an entry holds the
handle two cycles after the increment or lane register, which is the
match stage and the cache stage.

The scan chains are out of the bench's reach. The testbench holds
``scan_en`` and ``test_mode`` low and the top's own chains are stitched in
the layout, so the shift path is covered by the scan shift simulation of
the netlists and not by these monitors.

Wire by layer and flat slack
----------------------------

The two tables below are generated by ``make bus-routes flat-timing
bus-plan`` from the routed top of section Floorplan and the netlists and
parasitics that the sign-off runs of both levels read. The picture shows
the same buses on that routed top.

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

No bus uses M1, M8 or M9. The buses that cross slices (descriptor, the
copy links of ``u_slice0`` to ``u_slice2``, ring) carry more of their wire
on M6 than on any other layer, and most of that M6 wire lies over the
slices, as planned. The copy link of ``u_slice0`` is the longest of them.
The strip buses use every layer from M2 to M7. The transmit-done bus and
the increments are the largest of them, because each reaches all four
banks, whose register files stand along most of the strip.

|bus_slack_summary|
