Integration notes
=================

``erc_top`` is handed to chip integration as a hard block of 417.8 x
167.1 um in ASAP7. It contains four instances of the hardened partition
``erc_slice`` (``u_slice0`` to ``u_slice3``, west to east), 16
``fakeregfile_128x64`` register files in the strip along its south edge, and
the top's own logic. The block uses M1 to M7 for signals and M8 and M9 for
its supply mesh. Its pins lie on the west, east and north edges. The south
edge has no pin.

Hand-off views
--------------

``make views`` writes the views of both levels from their final layouts
into ``build/views/erc_slice/`` and ``build/views/erc_top/``. ``make
views-slice`` and ``make views-top`` write one level each. The views are
those of the final database at hand. A level is laid out first only where
its final database is missing, and ``make slice`` and ``make top`` lay it
out again.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - File (``LEVEL`` is ``erc_slice`` or ``erc_top``)
     - Content
   * - Layout
     - ``LEVEL.gds``
     - The top's GDS has the slice's layout merged in. The register files
       and the slice's ``fakeram_256x64`` memories have no layout of their
       own
   * - Abstract
     - ``LEVEL.lef``
     - Outline, signal pins, the supply pins ``VDD`` and ``VSS``, and
       obstructions on every layer that the level uses
   * - Timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Extracted timing model at SS, TT and FF, in the functional mode
   * - Netlist
     - ``LEVEL.v``
     - The final netlist. The top's instantiates ``erc_slice`` without
       defining it, so a flat netlist needs both files
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Extracted at each corner. The top's leave out the slices' insides
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Each mode's constraints as the final layout resolves them
   * - Database
     - ``LEVEL.odb``, ``LEVEL.def``
     - The layout flow's own database, and the same layout in DEF for other
       tools

Each timing model is written in a session of its own in which only its
corner is loaded. With several corners loaded, a model takes parts of the
slow corner's timing (the minimum period, for one). The models are written
from the functional constraints without the driving cell of the inputs,
because a model counts that cell into every arc. They rest on the layout
flow's own extraction. The slice's models are the same files that the top's
layout reads.

Each SPEF is extracted afresh in its corner's session. ASAP7's extraction
rules hold one corner, so the three files of a level carry the same
parasitics, and differ from each other only in the rounding of a few
coupling capacitors.

The constraint files are ``constraints/LEVEL_MODE.sdc`` read on the final
layout at SS and written out again in plain SDC. The port budgets there
count from the mean clock arrival at the registers, which the written file
gives as the register clock pin nearest that mean (``-reference_pin``), so
it needs no other file.

``make views`` fails unless every file is present and not empty, and the
views agree with each other. ``scripts/check_views.py`` compares the design
name and the signal pins with their directions in LEF, DEF, Liberty, SPEF
and netlist, the GDS top cell and its extent with the LEF, and the ports
that each mode's constraints name. It requires ``scan_en`` to be held at 0
in ``func`` and at 1 in ``shift``, and every output's clock-to-output and
every clock's minimum period to fall from the slow to the typical to the
fast model. ``make views-selftest`` runs the check on damaged copies of the
slice's views, and ``make views-pin-table`` writes the pin tables below
from the LEF views.

Pins
----

Every signal pin has one rectangle on the block's edge. The north pins of
the top lie on M7 above the slices, which route no higher than M5. The
ports, their formats and their protocols are given in the interface
chapter. The slice's pin positions count from its own origin. Each
instance stands in R0 with its origin at y = 56.736 um and x = 61.776,
138.240, 214.704 and 291.168 um for ``u_slice0`` to ``u_slice3``.

.. include:: integration_pins.inc

Supply
------

The block has one supply, ``VDD`` and ``VSS``, on an M8 and M9 mesh over the
whole die. Both layers have straps 2.0 um wide at a pitch of 6.0 um for each
net, M8 running east and west and M9 north and south, and the block's
supply pins lie on the M9 straps. The first VSS strap is centred 3.78 um from the
west edge of the die and the first VDD strap 3.0 um east of it. Below the
mesh the top has M1 and M2 rails in its own rows and M5 straps at a pitch of
4.32 um. The slices' supply pins are their own M5 straps, at the same pitch,
which the mesh reaches through via stacks from M5 to M8. The register files'
M4 supply bars are strapped on M5 under the mesh.

The chip must feed the mesh from bumps over the block, not from its edge.
This is a requirement on the chip: supply bumps of each net over the whole
block at a pitch of 54 um in both directions, 24 of each net, each with a
pad of at least 16 um square on M9. The block is signed off with that feed.
A pad is drawn as a feed point on every crossing of its own net's M8 and M9
straps under it, which gives 207 points for ``VDD`` and 207 for ``VSS``, a
design value set by the outline, the bumps and the strap pitch. A single
point at each bump's centre would add a spreading drop in the mesh around
the point, which a pad that covers several straps of its net does not have.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Net
     - x of the bump centres (um)
     - y of the bump centres (um)
     - Bumps
   * - ``VDD``
     - 6.78 + 54 k, k = 0 to 7
     - 30.08 + 54 j, j = 0 to 2
     - 24
   * - ``VSS``
     - 3.78 + 54 k, k = 0 to 7
     - 33.08 + 54 j, j = 0 to 2
     - 24

The first M8 strap of ``VSS`` is centred 1.88 um from the south edge of the
die and the first of ``VDD`` 3.0 um north of it. Feeding every M9 strap
instead, as a flat supply at the block's pins, would leave out most of the
drop in the mesh, which is where the block's drop lies. The chip's bumps
must therefore be at least as dense and as large as these, and a chip with
sparser or smaller bumps must analyse the drop again with its own.

The static drop limit of 3% per rail is shared between the levels. A slice
may drop 0.5% and the top 2.5%, with 4 mW for each active SRAM, an estimate
since the memories are abstract models. The README gives the drop of each
level and of both together for the release that the views hold.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - The top's registers and register files, and the four slices' clock
       pins
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - The ring node in each slice's north band and ``u_ring_top``

The functional ``clk`` is that of the 1.1 GHz speed grade. The
specification's 1.0 ns, with the budgets of that clock below, is checked on
the same layouts by flat timing (constraints chapter, section Specification
clock).

The two clocks are asynchronous to each other. Every crossing is inside the
block, so the chip need not relate them. The top's tree delays its own
registers by the slices' insertion delay, so that the registers on both
sides of each slice port lie within 5% of the period (45.45 ps) of the mean
clock arrival at all the clock's registers, as sign-off checks at every
corner.

The README gives the mean clock arrival at the top's ``clk`` registers at
SS, counted from the ``clk`` pin, for the release that the views hold. The
shift mode has the same tree as the functional one.

The port budgets of the top count from this mean arrival, so the chip's
budget for a path into or out of the block counts from that arrival, not
from the ``clk`` pin. The chip's clock tree must therefore be balanced
between the neighbours' registers and the block's registers, which lie
behind the ``clk`` pin by that arrival. The timing models carry the arrival
in their arcs, since they are written with the tree propagated, a few
percent earlier than sign-off's figure because of their extraction.

Copy links
----------

Each egress queue manager takes one copy link and returns its credits on
``copyN_credit``, one credit in each cycle that the pin is high. Release 1.4
is an ECO of release 1.3 for queue managers whose copy input buffers hold 12
copies per link instead of 16. In release 1.4 each copy link starts with 12
credits after a core reset, so no more than 12 copies of one link are ever
outstanding. The ECO changes the reset value of the copy credit counter in
each slice and nothing else at the copy links: the pins, their budgets, the
copy format and the order of copies are those of release 1.3. Release 2.0
holds the 12 credits in its RTL.

.. list-table::
   :header-rows: 1

   * - Revision
     - Credits per link
     - Longest ``copyN_valid`` to ``copyN_credit`` at full rate, links 0 and 1
     - The same, links 2 and 3
   * - Release 1.3
     - 16
     - 9 cycles
     - 11 cycles
   * - Releases 1.4 and 2.0
     - 12
     - 5 cycles
     - 7 cycles

The credit loop is 8 cycles for links 0 and 1, whose buses pass a station
each way, and 6 cycles for links 2 and 3, with a queue manager that raises
``copyN_credit`` in the cycle after ``copyN_valid``. The interface chapter
(section Copy link credits) counts it register by register. The table gives
the longest turnaround at which a link still sends one copy a cycle. A
slower queue manager still receives every copy, at less than one copy a
cycle on its link. Release 1.4 shortens these limits by 4 cycles, so the
turnaround of each queue manager must be confirmed against the release 1.4
column before the ECO is integrated. The requirements give no turnaround
for the queue managers.

A queue manager with 12-copy buffers must be paired with release 1.4 only,
because release 1.3 sends up to 16 copies ahead of their credits. A queue
manager that holds 16 copies receives every copy from either release, but
at full rate from release 1.4 only within the release 1.4 limits. At a
turnaround of 9 cycles on link 0, for example, release 1.3 sends one copy
a cycle and release 1.4 sends 12 copies in 16 cycles.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each must be held low for at least 40 ns, four ``ring_clk`` periods, alone
or together. Each enters one synchronizer at the top, and its synchronized
output reaches every unit and slice after the same number of registers.

``rst_n`` must be asserted only together with the resets of the buffer
manager and the queue managers, so that no handle, copy, credit or
transmit-done from before the reset survives it. After ``rst_n`` rises the
block clears its counters by a sweep of 128 cycles. ``desc_ready`` and
every ``txdN_ready`` stay low until then, and rise at most 140 cycles after
``rst_n`` rises. ``copyN_credit`` is ignored until the sweep has ended, and
a queue manager returns no credit before its first copy after the reset
(interface chapter, section Copy link credits).
Each copy link starts again with its full credits, 16 in release 1.3 and 12
in release 1.4.

``ring_rst_n`` clears the ring alone and leaves the core running. The ring
takes a packet whose first flit arrives at the fifth ``ring_clk`` edge after
``ring_rst_n`` rises, or later.

Ring host
---------

The ring host drives ``ring_in`` and reads ``ring_out`` on ``ring_clk``. It
sends a request of five flits only when no earlier request is outstanding,
that is after the response of the previous one has left ``ring_out``. A
request to node 5, 6 or 7 is taken off the ring without a response, so the
host addresses nodes 0 to 4 only. The interface chapter (section Ring)
bounds the time to the response and gives the cases that the bound leaves
out.

After a ring reset the host waits until the fifth ``ring_clk`` edge after
``ring_rst_n`` rises before it sends the first flit. A packet begun earlier
is taken whole or lost whole. A core reset answers an access that the core had not
acknowledged as aborted (space 3 in the response). An aborted access has not
changed the table, so the host can send it again.

Scan
----

Every register except the synchronizers is a scan flop on one of 20 chains,
11,193 in all. A chain holds registers of one clock only. Chain N runs from
``scan_in[N]`` to ``scan_out[N]``, and every chain is stitched without
inversion. The lengths were traced in the final layouts by the floorplan
check, in the run of the run record Hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Chains
     - Clock
     - Registers
     - Length
   * - 4k, 4k+1, 4k+2 (k = 0 to 3)
     - ``clk``
     - Core of ``u_sliceK``
     - 466 each
   * - 4k+3
     - ``ring_clk``
     - Ring node of ``u_sliceK``
     - 120
   * - 16, 17, 18
     - ``clk``
     - The top's core
     - 1,671, 1,671, 1,670
   * - 19
     - ``ring_clk``
     - ``u_ring_top``
     - 109

``scan_en`` high selects the scan inputs and holds every clock gate open.
``test_mode`` high bypasses the synchronizers, which puts both resets and
every crossing under direct control. Both are held low in functional
operation. Shifting runs both clocks at 10 ns, with 40% of the period
budgeted outside the block on each scan port. A full load of the longest
chain takes 1,671 shift cycles, 16.7 us.

Budgets of the neighbours
-------------------------

The block is timed with the budgets below outside its pins, counted from
the mean clock arrival at its registers. Each functional budget on ``clk``
is the same share of the cycle at both periods. The minimum delay of every
port is 0. Every input is driven by ``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 11 11

   * - Ports
     - Neighbour
     - ``func``, 0.909 ns
     - ``func``, 1.0 ns
     - ``shift``
     - Output load
   * - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out,
       ``freeN_valid``, ``freeN_handle`` out
     - Buffer manager
     - 364 ps
     - 400 ps
     - 4000 ps
     - 5 fF
   * - ``copyN_valid``, ``copyN_data`` out, ``copyN_credit`` in
     - Queue manager N
     - 500 ps
     - 550 ps
     - 4000 ps
     - 15 fF
   * - ``txdN_valid``, ``txdN_handle`` in, ``txdN_ready`` out
     - Queue manager N
     - 455 ps
     - 500 ps
     - 4000 ps
     - 15 fF
   * - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
       ``ring_out_data`` out
     - Ring host
     - 4000 ps
     - 4000 ps
     - 4000 ps
     - 10 fF
   * - ``scan_in``, ``scan_out`` on ``clk``, ``scan_en``, ``test_mode``
     - Test controller
     - 364 ps
     - 400 ps
     - 4000 ps
     - 10 fF
   * - ``scan_in``, ``scan_out`` bits 3, 7, 11, 15 and 19, on ``ring_clk``
     - Test controller
     - 4000 ps
     - 4000 ps
     - 4000 ps
     - 10 fF

``rst_n`` and ``ring_rst_n`` have no budget. Each is bounded from its pin to
its synchronizer by one ``clk`` period, 909 ps.

Estimates
---------

The register files and the slices' ``fakeram_256x64`` memories have a
typical model only, which every corner reads with its delays derated by 10%
either way. Every arc of the timing models that passes through a memory,
the minimum period that such a path sets, and the static drop above are
therefore estimates, as are the figures of the sign-off runs that rest on
them.

Sign-off state
--------------

The README gives the sign-off state of each level for the release that the
views hold, with every item that it misses and its figure. The views of a
release are written from the layouts that its sign-off runs judged, with
the same GDS.
