Top at depth 19: outline and placement
======================================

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
above the few percent that logic fitting the clock would need. Neither run
was taken past placement. The ring status path is changed in the RTL
beside these runs (status amounts registered beside each bank).
