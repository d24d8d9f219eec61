Constraints
===========

Each level has one constraint file for each mode, in ps and fF as the
ASAP7 libraries give them. The same files serve synthesis, layout and
sign-off.

Release 3.0 is a speed grade of the design. It closes ``clk`` at 909 ps
(1.1 GHz) with the same function, cycle for cycle at every port, as at the
specification's 1.0 GHz, which the grade contains (section Specification
clock).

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
     - 909 ps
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
once the tree is built. The minimum delay of every port of the top is 0,
so hold is checked there as if the outside took no time at all. The slice's
minimums follow from the top and are given below.

The specification's top budgets of 400, 550 and 500 ps are 40%, 55% and
50% of its 1.0 ns cycle. The top takes the same shares of the grade's
period, rounded up to the picosecond.

.. list-table::
   :header-rows: 1
   :widths: 42 14 12 16 16

   * - Top ports
     - Clock
     - Share
     - ``func``
     - ``shift``
   * - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out, ``free*`` out
     - ``clk``
     - 40%
     - 364 ps
     - 4000 ps
   * - ``copy*_valid``, ``copy*_data`` out, ``copy*_credit`` in
     - ``clk``
     - 55%
     - 500 ps
     - 4000 ps
   * - ``txd*_valid``, ``txd*_handle`` in, ``txd*_ready`` out
     - ``clk``
     - 50%
     - 455 ps
     - 4000 ps
   * - ``ring_in*``, ``ring_out*``
     - ``ring_clk``
     - 40%
     - 4000 ps
     - 4000 ps
   * - ``scan_in``, ``scan_out`` of the core chains, ``scan_en``, ``test_mode``
     - ``clk``
     - 40%
     - 364 ps
     - 4000 ps
   * - ``scan_in``, ``scan_out`` of the ring chains (bits 3, 7, 11, 15, 19)
     - ``ring_clk``
     - 40%
     - 4000 ps
     - 4000 ps

The block keeps the rest of the cycle, before the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Top ports
     - Outside, grade
     - Inside, grade
     - Outside, 1.0 GHz
     - Inside, 1.0 GHz
   * - West
     - 364 ps
     - 545 ps
     - 400 ps
     - 600 ps
   * - Copy links
     - 500 ps
     - 409 ps
     - 550 ps
     - 450 ps
   * - Transmit-done links
     - 455 ps
     - 454 ps
     - 500 ps
     - 500 ps

Every inside share is smaller at the grade than at the specification's
clock with the specification's budgets, so a block that closes at the grade
leaves its neighbours at least those budgets when it runs at 1.0 GHz.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is one partition placed four times, so each budget covers the
longest leg over the four copies. In the floorplan the slices are 64.6 um
wide, with west edges at x = 79.5, 156.0, 232.4 and 308.9 um and channels of
11.9 um between them. Their copy pins lie on the east edge, their count,
request and credit pins on the south edge, and their ring and scan pins on
the north edge, under the top's own ring and scan pins. Inside the slice
every port has a buffer at its pin and a port register next to it, or, for
a scan port, the first or last flop of its chain.

Most slice ports are driven or captured by a register of the top. The scan
ports and the ring ports of ``u_slice0`` are wired straight to the top's own
pins, and the ring runs straight from each slice's ring node into the next
slice's, with no register of the top between.

Every functional budget of the slice is a share of the core cycle, rounded
to the picosecond, and the slice keeps the rest of the cycle inside. With
shares, a change of period moves the top's legs and the slice's paths
together, and each level's repair closes its own part of the shorter
cycle. A budget held at a fixed value would put the whole change on the
slice. Release 2.0's
slice met the 700 ps budget of ``scan_in[0]`` at 1.0 GHz by 36.2 ps, with
about 234 ps inside the slice besides the setup uncertainty. At 909 ps the
same path misses by 55 ps with the budget held, and by 19 ps with the top
pin's 364 ps plus a fixed 300 ps for the top's leg. Its share of 70% is
636 ps, which leaves about 9 ps on release 2.0's inside path, and the slice
laid out again at the grade meets it (release 3.0's table below). The shares
are those of the budgets at 1.0 ns, which were set from the legs of an
earlier top, as the two sections after the table describe.

.. list-table::
   :header-rows: 1
   :widths: 22 24 14 14 14 12

   * - Ports
     - Top register or pin
     - Longest leg
     - Outside, max and min
     - Inside
     - Clock
   * - ``in_desc_valid``, ``in_desc_data``, ``in_slot``, ``in_slot_slice``
     - Broadcast register (``u_slice0``, ``u_slice1``), descriptor station
       (``u_slice2``, ``u_slice3``)
     - 110 um
     - 545 ps (60%), -30 ps
     - 364 ps
     - ``clk``
   * - ``copy_valid``, ``copy_data``
     - Copy station in channel 2 to 3 (``u_slice0``, ``u_slice1``), east
       port registers (``u_slice2``, ``u_slice3``)
     - 160 um, ``u_slice0`` to its station
     - 636 ps (70%), -30 ps
     - 273 ps
     - ``clk``
   * - ``copy_credit``
     - East port registers, or the copy station
     - 160 um
     - 545 ps (60%), 0
     - 364 ps
     - ``clk``
   * - ``count_valid``, ``count``
     - ``u_count_merge.count_q``, mid-strip
     - 145 um, ``u_slice0``
     - 636 ps (70%), -30 ps
     - 273 ps
     - ``clk``
   * - ``slot_req``, ``walk_credit``
     - ``u_ingress`` in the west margin (``u_slice0``, ``u_slice1``), the
       credit station in the strip (``u_slice2``, ``u_slice3``)
     - 155 um, ``u_slice1`` to ``u_ingress``
     - 636 ps (70%), -30 ps
     - 273 ps
     - ``clk``
   * - ``core_reset_n``
     - Reset register at the north end of the slice's channel
     - 50 um
     - 273 ps (30%), 0
     - 636 ps
     - ``clk``
   * - ``slice_id``
     - None, tied at the top
     - none
     - 182 ps (20%), 0
     - 727 ps
     - ``clk``
   * - ``scan_en``, ``test_mode``
     - Top pins ``scan_en``, ``test_mode``
     - north edge
     - 364 ps (40%), 0 (4000 ps in ``shift``)
     - 545 ps
     - ``clk``
   * - ``scan_in[2:0]``
     - Top pins ``scan_in[4k+2:4k]``, no register
     - north edge
     - 636 ps (70%), -30 ps (4500 ps in ``shift``)
     - 273 ps
     - ``clk``
   * - ``scan_out[2:0]``
     - Top pins ``scan_out[4k+2:4k]``, no register
     - north edge
     - 682 ps (75%), -30 ps (4500 ps in ``shift``)
     - 227 ps
     - ``clk``
   * - ``ring_in_valid``, ``ring_in_data``, ``scan_in[3]``, ``scan_out[3]``
     - Top pins ``ring_in*`` and ``scan_*[4k+3]``, or the ring node of the
       slice to the west
     - north edge, or one channel
     - 4500 ps, -30 ps
     - 5500 ps
     - ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - Ring node of the slice to the east, or ``u_ring_top``
     - one channel, or 100 um
     - 4000 ps (40%), -30 ps
     - 6000 ps
     - ``ring_clk``
   * - ``ring_reset_n``
     - Ring reset register at the north end of channel 1 to 2
     - 140 um, ``u_slice0``
     - 350 ps, 0
     - 9650 ps
     - ``ring_clk``

Outputs
^^^^^^^

The outside time of an output is the leg from the slice's pin to the top's
capture register, that register's setup time, and the difference between
the slice's mean clock arrival and the capture register's. The legs run on
M6 over the slices and in the strip, and the top's repair splits them with
repeaters. The capture registers are clocked earlier than the slice's
registers, whose clock passes the top's tree and then the slice's own
(about 200 ps at SS).

The shares of the outputs and inputs come from a top laid out at 1.0 GHz
before release 1.0 (``runs/slice_port_budgets.rst``). Its worst copy path
showed the three parts. The station register of ``u_slice1``'s copy link
was clocked 118 ps before the slice's copy register, the leg from the
slice's output buffer to the station took 505 ps through 21 repeaters and
repair buffers, and the setup time was 27 ps. The copy, count, request and
credit outputs took up to 643 ps outside there (``copy_data`` of
``u_slice1``), more than the 60% of the cycle that they had, so the outputs
take 70%. Every input leg of that top fitted 60%, which the inputs keep.

At the grade 70% leaves the slice 243 ps inside after the setup
uncertainty. On that layout the port register's clock-to-output, the output
buffer and the hold buffers at the pins took up to 176 ps at SS
(``copy_data``).

The minimum of every output is -30 ps. Some of the top's capture registers
are clocked after the slice's registers at FF, and a hold check there asks
for more than the slice's own 0 gave. On that top ``copy_data[8]`` of
``u_slice3`` needed 1.8 ps more, and ``scan_out[3]`` 12.5 ps. With the
-30 ps minimums at the outputs and at the scan and ring inputs, the
slice's hold repair added 466 buffers after the clock tree and 119 after
global routing, against 282 and 69 before.

The west inputs and the ring outputs kept a minimum of 0 until the top was
laid out without the placer's kept buffers (``runs/top_placement_repair.rst``,
run E). Its hold repair, which reads the slice's timing view, met every
slice pin, but flat timing showed the descriptor stations' data reaching
``u_slice2/in_desc_data[15]`` 8.5 ps before that slice's mean clock at FF, and
``u_slice3``'s ring outputs a leg 10.8 ps shorter than the minimum of 0
asked. The stations stand at the top's west end and are clocked ahead of
the slices, and the ring's next register may be clocked after the slice's.
Both minimums are now -30 ps, as on the copy link and the scan ports, so
that the slice's own hold repair covers that share.

The top's own hold repair reads the slice's timing view, in which the copy
link's clock-to-output stands about 75 ps after the slice's mean register
clock at FF, so it takes a top path that reaches its register well ahead
of the -30 ps minimum as safe. The top's ECO round therefore gives the 254
registers that take a copy link 45 ps more hold uncertainty
(``flow/top/eco.tcl``). The other slice outputs keep 29 ps or more of
their minimum budgets without it.

Scan and ring ports at the top's pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top wires ``scan_in``, ``scan_out``, ``ring_in_valid`` and
``ring_in_data`` of the slices straight to its own pins. The outside time
of such a port is the top pin's own budget, which was as large as the
slice's, plus the top's leg from its pin, so on the top laid out before
release 1.0 these ports took up to 271 ps more than their budgets. The
minimum was no better. The top's pin has a minimum delay of 0 counted from
the top's registers, and at FF the slices' mean clock arrival lies 10 to 30
ps after the top's. ``scan_out[3]`` needed 12.5 ps more than the slice's 0
outside, and ``scan_in[8]`` reached ``u_slice2/scan_in[0]`` early enough
that the top's own sign-off read hold -1.45 ps at that pin and flat timing
-3.0 ps at the first scan flop behind it.

Two remedies were open: budgets that give these ports the arrivals that
the top really gives them, or a register or a lock-up latch of the top
between each pin and its slice. The budgets were chosen. They need no
change of the top's RTL, chains or ring protocol, each level's own hold
repair then covers its own share, and the hold delay that the top's
sign-off asked for at these pins moves into the slice, whose timing view
then asks the top for 23 to 33 ps less at ``scan_in[0]``. A
register would have added a flop to every chain through a slice and a
cycle to the ring, and a lock-up latch would have served the chains alone.

The budgets are the top pin's own 40% plus an allowance for the top's leg.
On that top the legs took up to 271 ps into ``scan_in`` and 260 ps from
``scan_out`` in ``func``, mostly the top's port buffer, repeaters and the
hold buffers that the old view asked for. The allowance is 30% of the cycle
on the inputs and 35% on the outputs (300 and 350 ps at 1.0 ns), which
gives 70% and 75%. At the grade that is 636 and 682 ps, 272 and 318 ps
over the top pin's 364 ps, and it leaves the slice 243 and 197 ps inside
after the setup uncertainty for its first and last flops and the hold
buffers that the -30 ps minimum adds. The outputs get the larger allowance
because the inputs' inside time also holds those hold buffers. In
``shift`` and on the ring clock the slice needs little of the 10 ns inside,
so these ports take 4500 ps, 500 ps over the top pin's 4000 ps. The minimum
is -30 ps, as for the outputs. The top's own budgets at its pins stay the
specification's shares.

The ring between slices has no register of the top either. The ring node's
output register drives the next slice's input pin across one channel, which
takes well under a nanosecond of the 10 ns, so these ports keep the ring
budgets above.

The reset pins have a short outside leg, since each slice's reset
registers stand at the north end of its channel, and the most time inside,
where the reset fans out to every register of its clock. ``slice_id`` is a
constant at the top. Its paths into the ring node are held to the bound of
a crossing, so its budget is kept small. In the shift mode the functional
slice ports keep the budgets of the 1.0 ns period (600 ps on the west
inputs and the copy credit, 700 ps on the outputs, 300 ps on the core reset
and 200 ps on the slice index). They exceed the functional ones, and the
top's registers meet them at the 10 ns shift period.

Budgets against flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tables below compare every slice port's budget with the time that the
top leaves outside the slice in the flat timing of the final layouts of
both levels, with the extracted parasitics of each level and each slice
under its own instance. Each level's extraction ends at the slice's pins, so
before the timer reads them, ``scripts/stitch_spef.py`` joins every net
across a slice's edge into one network: the top's wire up to the pin and
the slice's wire from its port to its first cells. Read as two networks,
the timer had counted neither wire on the 607 nets across the edges, which
made inputs arrive early and outputs late (21.2 ps of wire at FF up to
``u_slice3/in_desc_data[28]`` alone), and the flat run fails if any driver
remains partly annotated. The flat timing script reads the budgets from the
slice's constraint file of each mode as written. It reads the top's
constraints as the top's own sign-off resolved them at each corner, so
that the top's port budgets count from the same reference pins as there.
For an input the flat figure is the arrival at the port buffer next to the
pin. For an output it is the period less the setup uncertainty and the
required time at the port buffer (for the minimum, the required time less
the hold uncertainty, negated).
Both are counted from the mean clock arrival at the registers of that
slice on the port's clock. The maximum is taken at SS and must not exceed
the ``-max`` budget. The minimum is taken at FF and must not fall below the
``-min`` budget. Each row is the worst over the port's bits and the four
slices, and a negative margin fails ``make slice-budgets``.

``count_valid`` is unread at the top, ``slice_id`` is tied there and the
test controls are held by each mode, so none of them is timed.

The tables below are those of release 3.0, timed at the grade's 909 ps
against the budgets above. The least margin is 4.0 ps, on the ring
output's minimum budget, and the least on a maximum budget is 73.4 ps, on
``core_reset_n``. The flat timing at 1.0 GHz (section Specification clock)
checks the same ports against the budgets of the 1.0 ns period, with no
miss.

.. include:: slice_budgets.inc

Crossings and asynchronous inputs
---------------------------------

``clk`` and ``ring_clk`` are asynchronous in both modes. Every path between
them is bounded by ``set_max_delay -ignore_clock_latency`` of 909 ps, one
core period, and has no hold check. Every crossing enters a synchronizer,
or is data that a synchronized request or acknowledge holds stable, so one
core period leaves the synchronizer most of a cycle to settle and the held
data two cycles of the receiving clock before it is used. In the shift mode
the same bound covers the paths through the bypassed synchronizers.

At the top ``rst_n`` and ``ring_rst_n`` are asynchronous and have no input
delay. Each is bounded from its pin by 909 ps, with no hold check. In the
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
   * - ``set_max_delay 909 -ignore_clock_latency`` between ``clk`` and
       ``ring_clk``, both ways
     - Asynchronous clocks; each crossing is synchronized or held stable
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - No hold relation between asynchronous clocks
   * - ``set_max_delay 909 -ignore_clock_latency`` and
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

Sign-off holds every port register of ``clk`` within 5% of the period
(45.45 ps) of the mean clock arrival at all the clock's registers, each
arrival taken midway between its early and late value. The layout reads
arrivals the same way at the slow corner. Once the tree is built, a fence
whose port registers stand more than 20 ps before the mean gets buffers
ahead of its tap, and a port register more than 20 ps after the mean takes
its clock from a higher net of its own fence's tree, through buffers alone.
The ECO round repeats both on the extracted routed tree, and either step
stops with an error where a register cannot be brought within 20 ps. The
trunk balances the taps only at their inputs, so a fence with a deeper tree
under a weaker trunk leaf, as bank 1's, clocks its registers after the
mean. The port registers of ``ring_clk`` are left, since 500 ps are allowed.

Specification clock
-------------------

The specification's core clock is 1.0 GHz, with budgets of 400 ps at the
west edge, 550 ps on the copy links and 500 ps on the transmit-done links.
The grade's period is shorter and the block's share of every port path is
smaller, so the grade contains the specification.

``make flat-timing-1ghz`` checks this on the layouts closed at the grade.
It times both levels flat in the functional mode, setup at SS and hold at
FF, with the following constraints.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Grade
     - 1.0 GHz check
   * - ``clk`` period, crossing and reset bounds
     - 909 ps
     - 1000 ps
   * - Top west ports, core scan ports and test controls
     - 364 ps
     - 400 ps
   * - Top copy links
     - 500 ps
     - 550 ps
   * - Top transmit-done links
     - 455 ps
     - 500 ps
   * - Slice west inputs and ``copy_credit``
     - 545 ps
     - 600 ps
   * - Slice copy and south outputs, ``scan_in[2:0]``
     - 636 ps
     - 700 ps
   * - Slice ``scan_out[2:0]``
     - 682 ps
     - 750 ps
   * - Slice ``core_reset_n``
     - 273 ps
     - 300 ps
   * - Slice ``slice_id``
     - 182 ps
     - 200 ps
   * - Slice ``scan_en``, ``test_mode``
     - 364 ps
     - 400 ps

``scripts/spec_clock_sdc.py`` writes these constraints from the grade's
own. It fails where the period or a bound is not the grade's 909 ps, and
where a port delay on ``clk`` does not scale to one of the values above.
Minimum delays and the ring clock's budgets are kept. The check fails on
any setup, hold or budget miss, and ``make signoff`` runs it beside the
grade's flat timing.
