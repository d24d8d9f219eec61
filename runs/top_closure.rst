Top: paths into the banks, and the first route
==============================================

The first top placement with the bank RTL (commit 07ebdc8, top placement
record) missed the slow corner by 142 ps, with 82.7 ns of total negative
slack. Three groups of paths failed, all ending in the banks' caches.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Failing paths
     - Cause
     - Fix
   * - ``u_txd_port`` to each bank's cache, -142 ps, 1,000 endpoints
     - The skid register that drives the decrements stood in the east margin
       and fed all four banks, so about 380 ps of wire across the bank strip
       came before 630 ps of cache match, merge and allocation
     - One copy of the skid register for each bank (fd0025b), fenced into the
       bank's region (9691f65)
   * - ``u_count_merge`` to the banks, -96 ps
     - The same for the increment register at the west end of the strip
     - One copy of the increment register for each bank (fd0025b)
   * - Inside each bank, -90 to -123 ps
     - The bank's gates had no module path in the flat netlist, so repair
       buffers and glue were placed outside the bank fences
     - Synthesis keeps ``erc_bank`` in place (9acd129), and every bank cell
       joins its fence
   * - ``u_slice3`` to the increment registers, -63 ps (after the first two
       fixes)
     - The far slices' count reports now ran a strip's length to the copies
       beside the banks within the adder's cycle
     - Every count report is registered where it enters the strip
       (f961733), one cycle more on the increment path.
       The ordering margin falls from four cycles to three

Figures
-------

Slow corner, functional constraints, placement parasitics until the route.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Worst setup
     - Total negative
     - Worst hold
     - Cells placed
   * - Bank RTL, one skid register (before)
     - -142.0 ps
     - -82.7 ns
     - -2.6 ps
     - 53,448
   * - Per-bank copies, bank kept in place, placed
     - -69.6 ps
     - -0.81 ns
     - -5.2 ps
     - 54,141
   * - Count reports registered, placed
     - -97.3 ps
     - -1.38 ns
     - -7.6 ps
     - 55,324
   * - Same, clock tree and repair
     - -116.7 ps
     - -53.4 ns
     - -23.7 ps
     - 61,809
   * - Same, routed and repaired
     - +9.5 ps
     - 0
     - -21.7 ps
     - 63,745

The placed runs differ by up to 80 ps with small changes of the netlist.
The worst placed path of the last run lies inside the bank, from a
decrement key through the cache match and the count of entries that the
decrement lanes take to the bank's ``held`` register, about 1,040 ps of
logic and wire. The repair after the tree and the route closed it.

After the route, global routing ended with an overflow of 33 tracks that
detailed routing cleared: the router reports no violation. Hold misses
at the fast corner remain on 11 endpoints, worst -21.7 ps: scan inputs to
the slices' chains, descriptor broadcast bits into ``u_slice0``, a copy
credit into ``u_slice3``, and two cache keys into a register file of bank 3.
They are the next work, by an ECO on the routed database.

Not run here: sign-off of the routed top, flat timing across both levels.
