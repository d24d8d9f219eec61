Slice: first routed layout and its sign-off
===========================================

The slice was taken to GDS (``make slice-gds``) and its timing views
written (``make slice-views``). Three runs decided settings along the way.

SRAM seam
---------

The first route left 4 M4 spacing faults, all on the seam where the two
SRAMs of a stack abutted (y = 59.18 um, from x = 1.13 to 17.80 um and from
47.38 to 64.05 um): the macros' own M4 shapes on either side of the seam
stand too close. A gap of 0.96 um (twenty M4 pitches) between the stacked
SRAMs removed them; detailed routing now ends with no fault, and the
outline became 62.4 by 107.2 um of core.

Scan order and hold buffers
---------------------------

With the chains ordered by location alone, hold repair after the clock
tree added 952 buffers, 810 of them on scan inputs. Of the 1,514 links
between scan flops, the 428 between flops behind one clock gate needed 2
buffered links, and the 1,086 between branches of the tree needed 804. The
chains now keep the flops of each clock gate together, in location order,
and hold repair added 184 buffers at the same margin.

The hold margin of the layout flow was then chosen by the signed-off hold
slack:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``HOLD_SLACK_MARGIN``
     - Hold buffers, tree and global route
     - Signed-off hold slack
     - Signed-off setup slack
   * - 10 ps
     - 184 + 57
     - +5.6 ps
     - +172 ps
   * - 14 ps
     - 282 + 69
     - +8.1 ps
     - +169 ps
   * - 20 ps
     - 973 + 612
     - +12.2 ps
     - +161 ps

14 ps is kept: flat timing can read hold inside a block some ps worse than
the block alone, and 20 ps would add over a thousand buffers for 4 ps more.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Cells
     - Hold buffers
     - Utilization
   * - Synthesis
     - 3,300
     -
     -
   * - Placement
     - 3,713
     -
     - 53.9%
   * - Clock tree and hold repair
     - 4,113
     - 282
     - 54.5%
   * - Routed
     - 4,182
     - 351
     -

Counts leave out the 1,032 tap cells, the fill and the four SRAMs. The
clock trees have 122 cells. The die is 64.6 by 109.4 um.

Sign-off
--------

``signoff run`` was run group by group on the routed layout with a
configuration that adds the slice's port budgets, the two modes, the final
DEF and GDS, the scan ports as inserted in layout and the crossings. The
committed configuration lacks these entries.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Groups
     - Result
   * - timing
     - PASS: parasitics, slack, electrical, corners, clocks, constrained,
       exceptions, sdc, in both modes at SS, TT and FF. Setup +169 ps,
       hold +8.1 ps
   * - layout
     - PASS: placement, grid, macros, routing; antenna N/A. power and ir
       end in ERROR, since the top-level bench does not build without
       ``erc_bank``
   * - logic
     - PASS: size, structure, equiv, rtl, crossings
   * - decks
     - PASS: drc, lvs

The first timing run failed electrical on ``scan_out[0]``, ``[2]`` and
``[3]``, which the chains reached with no port buffer; the stitch now gives
such a port a buffer. The run after that failed parasitics on the buffers'
output nets, which were named apart from their ports; the nets now carry
the ports' names.

Not run here: the function group (bench, coverage, mutants, gate
simulation), power and IR drop, and the project's own scan shift
simulation.
