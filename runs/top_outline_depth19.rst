Top at depth 19: outline, placement and route
=============================================

Two placements of the top at ``CACHE_DEPTH`` 19, with the bank count that
takes one increment credit held, decided the outline and one RTL change.
Both ran ``make top-place`` at 8 threads on the slice views of the last
routed slice. Figures are the flow's placement report before the clock
tree (ideal clocks, SS).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Depth 26, last top
     - Depth 19, first
     - Depth 19, outline change
   * - Die
     - 453.0 x 181.2 um, 82,061 um2
     - 428.7 x 171.5 um, 73,492 um2
     - 417.8 x 167.1 um, 69,827 um2
   * - Strip, bank width
     - 69.7 um, 102.8 um
     - 59.9 um, 96.8 um
     - 55.6 um, 98.1 um
   * - Synthesized cells
     - 73,736
     - 57,096
     - 57,288
   * - Cells at placement
     - 104,507 (depth 27)
     - 78,287
     - 79,350
   * - Setup repair at placement
     - 23,376 (depth 20)
     - 20,310
     - 19,889
   * - Worst setup at placement
     - 
     - -185.8 ps
     - -192.1 ps
   * - Worst bank path
     - 
     - -77.5 ps
     - -38.4 ps

The first placement kept the outline rules of depth 26: banks at 42% of
their regions and a 16 um column of the strip for the west ports. Its worst
path ran from the report registers of the count merge, mid-strip, through
the two adds of the four slices' counts to bank 3's increment register, 
-185.8 ps. The sum now forms beside each bank from three partial counts
that each increment register keeps (commit message "Count merge"), and
in the second run no count-merge path misses.

The second placement puts the west ports in the west end of the slice row,
which the slices leave open (about 62 um wide), and fills the bank regions
to 45%. The outline script then gives 417.8 by 167.1 um, within the goal of
70,000 um2, and the banks' worst path improved from -77.5 to -38.4 ps
(placed utilization 55 to 56%). Its worst paths are now the ring status
step registers (-192 ps, from ``status_reset_n`` across the strip) and the
transmit-done port's send decision into its credit counters (-86.6 ps).

.. code-block:: text

   failing top to u_ring_top        worst   -192.0 ps, 35 endpoints
   failing u_txd_port to u_txd_port worst    -86.6 ps, 15 endpoints
   failing u_bank1 to u_bank1       worst    -38.4 ps, 3 endpoints
   failing u_bank0 to u_bank0       worst    -37.6 ps, 9 endpoints

Setup repair at placement is still about 35% of the synthesized cells, far
above the few percent that logic fitting the clock would need. The ring
status path was then changed in the RTL: the step registers of the ring
node lost their reset, so the bank's own reset register, in the bank's
region, is the only one on the path.

Routed runs
-----------

Three runs to GDS followed, with ``make top`` at 8 threads on the slice
views of the last routed slice.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Run 1
     - Run 2, stopped
     - Run 3
   * - Fence rule for free cells
     - one fenced neighbour
     - every neighbour fenced
     - every neighbour fenced for buffers only
   * - Worst setup at placement
     - -60.9 ps
     - -248.1 ps
     - -65.3 ps (before the tree)
   * - Worst setup after route
     - -326.2 ps
     - not reached
     - +9.4 ps
   * - After the ECO round, flow's timing
     - -323.0 ps setup
     - 
     - +10.4 ps setup, +3.4 ps hold
   * - Cells, final
     - 89,074
     - 
     - 85,609

Run 1 missed by 323 ps from ``u_bank0/sweep_done`` to the landing register
in the transmit-done port, and by 316 ps from bank 0's error amounts to the
ring node, both at the east end:

.. code-block:: text

   -322.95 u_bank0/sweep_done -> u_txd_port.sweep_landed[0]
   -316.19 u_bank0/underflow_add[4] -> u_ring_top.u_core.underflow_step[4]

Both paths ran through about 60 repeaters named in bank 0's hierarchy, all
legalized inside bank 0's region. Before each legalization the flow gives a
free cell to the fence of its neighbours, and one fenced neighbour was
enough, so each repeater joined bank 0's fence after the one before it. Run
2 required every neighbour to be fenced for every cell, which left the
transmit-done port's logic outside its fence (-248 ps at placement), and it
was stopped at the clock tree. Run 3 applies the rule to buffers only: a
repeater joins by its neighbours only when none of them is free, and
otherwise only when placed within 5 um of a fence.

Run 3 is the layout that the sign-off run below read. Cells by kind
(``scripts/layout_cells.py``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Kind
     - floorplan
     - placement
     - clock tree
     - route
     - ECO, final
   * - synthesized logic
     - 57,312
     - 56,455
     - 56,396
     - 56,396
     - 56,396
   * - setup repair
     - 0
     - 20,406
     - 20,555
     - 20,555
     - 20,555
   * - design repair
     - 0
     - 1,465
     - 1,711
     - 1,711
     - 1,711
   * - hold repair
     - 0
     - 0
     - 3,259
     - 5,606
     - 5,648
   * - clock tree
     - 0
     - 0
     - 1,251
     - 1,251
     - 1,251
   * - cells
     - 57,312
     - 78,374
     - 83,220
     - 85,567
     - 85,609

Sign-off of run 3
-----------------

``signoff run signoff/erc_top.toml`` at 6 cores on run 3 (commit
``b2d50ee``) passed setup (+18.5 ps at SS), hold,
crossings, equivalence, LVS, grid, routing, gate simulation, mutants and
the bench. It failed only where its inputs were stale or missing: the
pending rows of setup, hold and the die area had nothing left under them,
the recorded figures were those of depth 26, and power, drop and levels
found no slice sign-off report in that build. DRC was open on the M4.W.3
tool row (966 markers). The die came to 69,827 um2, within the goal of
70,000.
