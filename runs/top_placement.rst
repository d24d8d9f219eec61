Top: first floorplans, placement and routing trials
===================================================

The top was laid out with the slice's views from the slice flow (abstract
64.584 by 109.35 um, slow and fast timing views) and the functional
constraints. The first runs used a placeholder bank of about 3,400 cells,
since the bank RTL was not written yet. Later runs used the bank RTL as it
stood in the working tree, synthesized with module boundaries kept for the
cell names, and the last ones the committed RTL (``make top-gds``). Timing is at the slow
corner with placement parasitics. The layout stages run in 1 to 2 minutes
each on four threads.

Outline
-------

The outline is derived in the flow from the slice's abstract and the banks'
synthesized area. The slices are smaller than the plan's 87 by 118 um, so
the 2.5:1 outline leaves end margins of about 42 um. The banks fill the
strip from the east margin westward, and their width follows their cell
area at a density of 40%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist
     - Die
     - Strip
     - Bank width
   * - Placeholder bank, 476 um2 of cells a bank
     - 380.1 x 152.0 um
     - 40.5 um
     - 65.2 um
   * - Bank RTL, 1,061 um2 of cells a bank
     - 417.8 x 167.1 um
     - 55.6 um
     - 74.7 um

With the bank RTL, 296 um of strip for the four banks does not fit in the
40.5 um strip, so the strip is grown until 15 um remain for the count merge.

Placement with the bank RTL
---------------------------

Synthesis gives 37,279 cells and 4,771 registers, of which each bank has
8,251 cells. After placement and setup repair there are 53,448 cells besides
9,788 taps. The banks fill 50 to 52% of their regions, the east margin 13%,
the ring node's region 9% and the west region 2%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Worst paths between units
     - Worst slack
     - Cause
   * - ``u_txd_port`` to each bank's cache
     - -142 ps (-66 in a run before the banks were widened)
     - About 380 ps of wire and fanout from the decrement registers in the
       east margin across the bank region, then 630 ps of the cache's
       match, merge and allocation in the same cycle
   * - ``u_count_merge`` to the banks' caches
     - -96 ps
     - About 385 ps from the west end of the strip to the far banks, then
       600 ps of cache logic
   * - Inside each bank, ``entry_valid`` to ``delta_q``
     - -90 to -123 ps
     - The cache's own logic

Placement varies by 50 to 80 ps between runs with small changes of the
outline. The two paths into the caches cannot meet 1.0 ns with the
decrement and increment registers at the ends of the strip.

Fences and free cells
---------------------

Every unit is fenced into its region. The placer keeps every cell of no
fence outside all fences, so glue from synthesis and buffers from repair
were first packed into the one open channel.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Placeholder bank, placement
     - Worst slack
   * - Fences only: repair buffers of every unit in channel 0 to 1
     - -1,206 ps
   * - Cells whose neighbours lie in one fence join it
     - -631 ps
   * - An open band of eight rows under the slices, cells between fences
       join the nearest within 5 um
     - -119 ps (the placeholder's own increment path)

The same rule now runs before every legalization of the flow, since the
stock steps legalize right after the tree and after each repair.

Routing
-------

With the placeholder bank, the first routes left 1,519 to 2,501 faults,
most of them M4 spacing and end-of-line faults at the register files' pin
edges, where the M4 supply bars end 48 nm from the pins. A run that put the
16 files on the eight places of the 0.432 um grid showed which places route
clean at each orientation; 0.216 um past a grid line was clean at both, and
the faults at the files fell to a few.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Placeholder bank
     - Global overflow
     - Route faults
     - Hotspot
   * - Files on the site grid
     - 1,131
     - 1,519
     - file pin edges
   * - Files at the clean place of the grid
     - 962
     - 155
     - bank logic between the files
   * - M5 straps at 4.32 um, M8 pairs clear of the band
     - 855
     - 388
     - top of the files, x 180 to 260 um
   * - Banks placed at 40% rather than 50%
     - 351
     - 244
     - top of the files

The router's last call stops when it judges that the faults left do not
move, so none of the placeholder's routes closed. With the bank RTL, whose
banks are wider and placed at 55 to 59% after the tree, global routing left
an overflow of 70 tracks and detailed routing closed with no fault.

Clock tree
----------

Each fence has a tap buffer at the middle of its registers, and the tree
under each tap stays in its region (skew 1 to 2 ps under a tap). The register
files' clock pins join their banks' register trees after the build. With the
placeholder bank, hold closed to -4 ps at the fast corner, but the latency
at the registers ranged from 218 to 426 ps between regions, since the trunk
does not balance the taps' own trees and the gated branches. The port
registers' 30 ps window is not met yet.

Through GDS with the bank RTL
-----------------------------

``make top-gds`` with the bank RTL's netlist routed without faults and
merged the slice's GDS into the top's (108 MB). Timing below is from the
stage report on the final database with extracted parasitics, at the slow
corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup
     - Hold
     - Cells (besides taps, fillers, decaps)
   * - Placement, setup repaired
     - -142 ps
     - not repaired
     - 53,448
   * - Clock tree, repaired
     - -117 ps
     - -24 ps
     - 61,351
   * - Final, extracted
     - -100 ps
     - -20 ps
     - 62,226

The worst setup paths are still the decrements from ``u_txd_port`` and the
increments from ``u_count_merge`` into the caches (-100 and -69 ps), then
the caches' own paths (-43 to -65 ps). The worst hold paths are the scan
inputs of the slices (-22 ps) and cache keys into the register files
(-21 ps). The flow's own drop analysis, fed at every M9 strap and with the
flow's default activity, read 4.8 mV on average and 65 mV at worst on VDD
(87 mV on VSS). It is not the sign-off figure, which uses the real sources
and 4 mW for each register file, and the worst spot was not located.

Clock arrival at the registers ranged from 153 to 447 ps. Within a bank it
spans about 100 ps, because the gated branches still end later than the
free ones, and between regions about 140 ps.

With the committed RTL
----------------------

The committed bank RTL adds, for each bank, its own copies of the increment
and decrement registers, which the floorplan places in that bank's region.
The leg from each port register to its copies then has a cycle of its own,
and the paths into the caches shrank to a short wire.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup
     - Hold
     - Cells (besides taps, fillers, decaps)
   * - Placement, setup repaired
     - -20 ps
     - not repaired
     - 52,990
   * - Clock tree, repaired
     - -89 ps
     - -6 ps
     - 59,357
   * - Final, extracted, no route fault
     - -85 ps
     - +1 ps
     - 63,749

After placement the worst path is ``u_ingress.port_valid`` to
``u_ingress.bank_credits``, inside the ingress (-20 ps), then the copies of
``u_count_merge`` into bank 1's cache (-12 ps). After the tree the worst
paths lie inside the banks and from the decrement copies into the caches
(-80 to -85 ps), where the clock reaches a bank's registers between 188 and
365 ps. The tree, not the RTL, costs those 65 ps. Making the clock gates
leaves of the tree (``set_cts_config -leaf_gates``) spread the arrivals
further (300 to 528 ps in a bank) and gave -107 ps, so it was dropped.

Not run
-------

Early sign-off, sign-off and equivalence were not run from these layouts
by the flow's own targets. The floorplan check passed on the placed and
final DEFs of the run with the bank RTL of the working tree.
