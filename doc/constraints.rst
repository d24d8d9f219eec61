Constraints
===========

Each level has one constraint file for each mode, in ps and fF as the
ASAP7 libraries give them. The same files serve synthesis, layout and
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - File
     - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``constraints/erc_slice_func.sdc``, ``constraints/erc_top_func.sdc``
     - ``func``
     - 1000 ps
     - 10000 ps
     - 0
     - 0
   * - ``constraints/erc_slice_shift.sdc``, ``constraints/erc_top_shift.sdc``
     - ``shift``
     - 10000 ps
     - 10000 ps
     - 1
     - 1

``scan_en`` and ``test_mode`` are held by case analysis. In the functional
mode every scan flop takes its data input and every synchronizer is in the
path. In the shift mode every scan flop takes its scan input, every clock
gate is held open and the synchronizers are bypassed.

Clocks, margins and loads
-------------------------

Both clocks have a setup uncertainty of 30 ps and a hold uncertainty of
8 ps in every mode. Cell and net delays are derated by 5% early and late.
The SRAMs (``fakeram_256x64`` and ``fakeregfile_128x64``) have a typical
view only, so their cell delays are derated by 10%. Once the clock tree is
built (``::clock_tree_built`` set to 1) the clocks are propagated.

The files set no maximum transition (``set_max_transition``), on clock
paths or elsewhere. There is therefore no clock-path slew limit of the
project's own and no check of it, and the slew limits are those of the
Liberty files, which sign-off checks.

Every input is driven by ``BUFx4_ASAP7_75t_L``, clocks included. Outputs
carry the loads of the top's limits: 5 fF on ``desc_ready`` and ``free*``,
15 fF on the copy and transmit-done outputs and 10 fF on the rest. The
slice's outputs carry 10 fF.

Port budgets
------------

A port budget is the time outside the level, counted from the mean clock
arrival at the level's registers. The files set it with
``at_mean_arrival`` from the sign-off helper, which gives ``-clock`` before
the tree and adds a ``-reference_pin`` at the register nearest the mean
once the tree is built. The minimum delay of every port is 0, so hold is
checked as if the outside took no time at all.

The top's budgets are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Top ports
     - Clock
     - ``func``
     - ``shift``
   * - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out, ``free*`` out
     - ``clk``
     - 400 ps
     - 4000 ps
   * - ``copy*_valid``, ``copy*_data`` out, ``copy*_credit`` in
     - ``clk``
     - 550 ps
     - 4000 ps
   * - ``txd*_valid``, ``txd*_handle`` in, ``txd*_ready`` out
     - ``clk``
     - 500 ps
     - 4000 ps
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 4000 ps
     - 4000 ps
   * - ``scan_in``, ``scan_out`` of the core chains, ``scan_en``, ``test_mode``
     - ``clk``
     - 400 ps
     - 4000 ps
   * - ``scan_in``, ``scan_out`` of the ring chains (bits 3, 7, 11, 15, 19)
     - ``ring_clk``
     - 4000 ps
     - 4000 ps

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is driven or captured by one register of the top, whose
distance from the pin is set by the floorplan and the bus plan: four slices
87 um wide with 12 um channels, the descriptor station in channel 1 to 2,
the copy station in channel 2 to 3, and the count merge and credit station
in the strip under ``u_slice1`` and ``u_slice2``. The slice is one
partition placed four times, so each budget covers its longest leg over the
four copies. The slice as first placed is 65 um wide, not 87, which only
shortens these legs. Inside the slice every port has a buffer at its pin and
a port register next to it.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 12 12 12

   * - Ports
     - Top register
     - Longest leg
     - Outside
     - Inside
     - Clock
   * - ``in_desc_valid``, ``in_desc_data``, ``in_slot``, ``in_slot_slice``
     - Broadcast register (``u_slice0``, ``u_slice1``), descriptor station
       (``u_slice2``, ``u_slice3``)
     - 110 um, west margin to ``u_slice1``
     - 600 ps
     - 400 ps
     - ``clk``
   * - ``copy_valid``, ``copy_data`` out, ``copy_credit`` in
     - Copy station (``u_slice0``, ``u_slice1``), east port registers
       (``u_slice2``, ``u_slice3``)
     - 205 um, ``u_slice0`` to channel 2 to 3
     - 600 ps
     - 400 ps
     - ``clk``
   * - ``count_valid``, ``count``
     - Alignment registers of ``erc_count_merge``
     - 200 um, ``u_slice0`` into the strip
     - 600 ps
     - 400 ps
     - ``clk``
   * - ``slot_req``, ``walk_credit``
     - ``erc_ingress``, or the credit station (``u_slice2``, ``u_slice3``)
     - 150 um along the strip
     - 600 ps
     - 400 ps
     - ``clk``
   * - ``core_reset_n``
     - Reset register at the north end of the slice's channel
     - 50 um
     - 300 ps
     - 700 ps
     - ``clk``
   * - ``slice_id``
     - None, tied at the top
     - none
     - 200 ps
     - 800 ps
     - ``clk``
   * - ``scan_en``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - Top pins and the top's chains
     - north edge
     - 40%: 400 ps, 4000 ps in ``shift``
     - 60%
     - ``clk``
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``scan_in[3]``, ``scan_out[3]``
     - Ring node of the next slice west or east, or the top's ring node
     - 100 um, across one channel
     - 4000 ps (40%)
     - 6000 ps
     - ``ring_clk``
   * - ``ring_reset_n``
     - Ring reset register at the north end of the slice's channel
     - 50 um
     - 300 ps
     - 9700 ps
     - ``ring_clk``

The outside time of a data port holds the top register's clock-to-output
(about 80 ps at SS, its inverting output included), the wire over the
slices and channels on M6 with the drop on M7, and the port registers'
spread about the mean clock arrival, which the top's tree holds within
30 ps. A leg of 205 um on M6, at 11.9 ohm and 0.18 fF per um, has about
2.4 kohm and 36 fF. Driven by a buffer and split by one repeater it takes
about 100 ps. The longest leg thus needs about 210 ps of its 600 ps, and the
rest covers coupling, the repeaters' placement in the channels and the
top's own repair. The inside time needs less: the pin's buffer and a short
wire to the port register, or the port register's clock-to-output and the
output buffer, about 200 ps in the placed slice. The split gives the top
the larger share because its legs are the long ones.

The reset pins have a short outside leg, since each slice's reset
registers stand at the north end of its channel, and the most time inside,
where the reset fans out to every register of its clock. ``slice_id`` is a
constant at the top. Its paths into the ring node are held to the bound of
a crossing, so its budget is kept small. The ring and its chain run at
10 ns and take 40% of the period outside, as the top's ring pins do. The
test controls and the chains on ``clk`` take 40% of their clock's period in
each mode.

In the shift mode the functional slice ports keep their functional
budgets. They are met by the top's registers at any period, and only the
scan ports, the test controls and the ring change with the mode.

Budgets against flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tables below compare every slice port's budget with the time that the
top leaves outside the slice in the flat timing of the final layouts of
both levels, with the extracted parasitics of each level and each slice
under its own instance. The flat timing script reads the budgets from the
slice's constraint file of each mode as written, so the tables hold exactly
the budgets that the slice is closed against. For an input the flat figure
is the arrival at the port buffer next to the pin. For an output it is the
period less the setup uncertainty and the required time at the port buffer
(for the minimum, the required time less the hold uncertainty, negated).
Both are counted from the mean clock arrival at the registers of that
slice on the port's clock. The maximum is taken at SS and must not exceed
the ``-max`` budget. The minimum is taken at FF and must not fall below the
``-min`` budget. Each row is the worst over the port's bits and the four
slices, and a negative margin fails ``make slice-budgets``.

.. include:: slice_budgets.inc

Every minimum budget is met. Three functional outputs take more than their
600 ps outside on the final top: ``copy_valid`` (629.6 ps), ``count``
(638.8 ps) and ``walk_credit`` (647.8 ps), in both modes. The scan and ring
ports that the top wires straight from or to its own pins, with no register
of its own between, miss by 79 to 192 ps in both modes, because their
outside time is the top's own port budget, which is as large as the
slice's, plus the top's wire. The whole paths still meet setup flat, since
the slice uses less than its share inside. These misses stand in
``signoff/pending``. ``count_valid`` is unread at the top, ``slice_id`` is
tied there and the test controls are held by each mode, so none of them is
timed.

Crossings and asynchronous inputs
---------------------------------

``clk`` and ``ring_clk`` are asynchronous in both modes. Every path between
them is bounded by ``set_max_delay -ignore_clock_latency`` of 1000 ps, and
has no hold check. Every crossing enters a synchronizer, or is data that a
synchronized request or acknowledge holds stable, so one core period leaves
the synchronizer most of a cycle to settle and the held data two cycles of
the receiving clock before it is used. In the shift mode the same bound
covers the paths through the bypassed synchronizers.

At the top ``rst_n`` and ``ring_rst_n`` are asynchronous and have no input
delay. Each is bounded from its pin by 1000 ps, with no hold check. In the
functional mode they reach only their synchronizers, and in the shift mode
they pass the bypassed synchronizers to the reset registers.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Exception
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - Each mode holds the test controls
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``clk`` and
       ``ring_clk``, both ways
     - Asynchronous clocks; each crossing is synchronized or held stable
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - No hold relation between asynchronous clocks
   * - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - Asynchronous pins into their synchronizers

There is no other false path, multicycle path, disabled arc or clock group.

In layout
---------

The layout flow releases the case analysis on ``scan_en`` and
``test_mode``, so that the scan enable gets a buffer tree and the shift
paths get hold repair. It reads the functional constraints again once the
clock tree is built, so that the port budgets count from the tree's mean
arrival before timing repair. Sign-off reads each mode's file as it stands.
