Slice: first placement and clock tree
=====================================

The slice RTL of commit 782b50b was synthesized at SS and taken through
floorplan, scan insertion, global and detailed placement and the clock tree
with hold repair (``make slice-cts``). Timing is at the slow corner with
placement parasitics, from the functional constraints.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - Cells
     - Registers
     - Taps
     - SLVT
   * - Synthesis
     - 3,300
     - 1,526
     -
     - 15
   * - Detailed placement (scan flops, port buffers, repair)
     - 3,704
     - 1,526
     - 1,022
     - 11
   * - Clock tree and hold repair
     - 4,688
     - 1,526
     - 1,022
     - 45

The four SRAMs come on top of every row. After the tree, 952 of the cells
are hold buffers and 111 are clock tree cells. The slice is about 15% of
the 22,000 cells that the plan estimated, so the outline that 54%
utilization gives is 65.2 by 108.3 um (core 63.0 by 106.1 um) instead of
87 by 118 um. The height is set by the two stacked SRAMs (84 um) with a
6 um north band and a 16 um south band for the pins below the stacks.

The floorplan's growth figure for the cells (``SLICE_CELL_GROWTH``) was
1.5 in the first run, which left the placed design at 52%. It is 1.30 now,
the ratio of the globally placed cell area (794 um2) to the synthesized
617 um2, and the placed utilization is 53.9% (cells 794 um2 and SRAMs
2,809 um2 over a core of 6,687 um2). Hold buffers take it to about 55%.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, slow corner
     - Worst setup slack
     - Worst path
     - Hold
   * - Detailed placement, ideal clocks
     - +221 ps
     - ``u_copy_port.copy_data[37]`` to its pin, 600 ps budget
     - not repaired yet
   * - Clock tree, after repair
     - +184 ps
     - ``slice_id`` into ``u_ring_node.state``, crossing bound
     - +24 ps

The worst register-to-register path after placement runs from
``u_head_lookup.stage2_multicast`` through the walk queue's occupancy sum
(five full adders) to ``u_walk_queue.used[4]``, with +279 ps. After the tree
it runs from ``u_walk_queue.read_pointer[2]`` to ``addr_in`` of
``u_node_ram1``, with +202 ps: the tree clocks the SRAMs about 150 ps
before the registers (79 ps against 221 to 247 ps). That early clock costs
the paths into the SRAMs and lets their 50 ps hold pass without buffers, so
the hold buffers sit on the scan inputs, between registers of different
clock gates. No path needs an RTL change; the slack at the placed slow
corner is far above the -50 ps aimed at.

The port registers are clocked 13 to 24 ps after the mean arrival of
``clk`` (220.6 ps): the 52 descriptor registers at 233.6 to 243.4 ps, the
63 copy registers at 239.8 to 244.0 ps.

Placement
---------

Global placement ended at an overflow of 0.099, with a routing estimate of
0.87 of the target in the top 1% of bins. The layout picture shows the
logic in the lower half of the column between the stacks, next to the
node SRAMs' read data pins, and the port registers in the south band by
their pins. The congestion picture (RUDY) shows low demand in the logic
column; only the SRAMs, which block M1 to M4, read high.

Sign-off before routing
-----------------------

``signoff run --early`` on the globally placed DEF of ``make slice-ci``
gave SIGNOFF PARTIAL: lock, placement (taps), constrained, sdc and
exceptions pass in both modes. It ran with a configuration that adds the
slice's port budgets as ``[[timing.port]]`` entries, the placed DEF as
``files.def`` and the two modes; the committed configuration lacks them.
Without the budget entries the sdc check fails on every port, since
nothing bounds them.

Not yet run: routing, extraction, the fast corner after routing, and the
whole sign-off.
