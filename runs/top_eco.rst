Top: ECO round on the routed layout
===================================

The last sign-off of the top left two slew pins over the limit and one
hold endpoint at -0.04 ps (``top_second_pass.rst``). Both are now repaired
by a scripted round on the finished database (``flow/top/eco.tcl``), which
``make top`` runs after the stock flow's final stage. It was tested on a
copy of that routed top, with ``make build/top/final.gds`` in a build folder
of its own, and checked with ``signoff run signoff/erc_top.toml --only
slack,electrical`` and ``--only clocks``.

The round reads the finished database with the flow's extraction at each
corner, repairs, legalizes with every unchanged cell locked, destroys the
wires of each net whose pins changed or moved, routes those anew
(incremental global route, then detailed route), fills, and hands the
database to the stock final report and GDS merge as a flow variant of its
own. It stops if the router leaves a violation, and make runs it again only
when the finished layout, its extraction, the script, the settings or the
constraints change.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Before (last sign-off)
     - Design and hold repair
     - Setup repair added
   * - Slew at SS, worst pin
     - 0.391 and 0.339 ns on two pins (limit 0.32)
     - 0.296 ns, none over
     - 0.296 ns, none over
   * - Hold, worst (FF)
     - -0.04 ps on one endpoint
     - +1.74 ps
     - +1.73 ps (SS +10.1, TT +5.4)
   * - Setup at SS
     - -121.4 ps, 153 endpoints, -2.32 ns
     - -121.6 ps, 153 endpoints, -2.33 ns
     - -95.0 ps, 153 endpoints, -2.23 ns
   * - Ports into logic without a buffer
     - 4
     - 0
     - 0
   * - Cells placed
     - 63,654
     - 63,703 (+49)
     - 63,703 (+49)
   * - Nets routed anew
     -
     - 553
     - 612
   * - Router violations
     - 0
     - 0
     - 0
   * - Flow's own setup and hold
     - -118.9 ps, +1.09 ps
     - -119.0 ps, +2.30 ps
     - -96.7 ps, +2.37 ps

The round as committed includes setup repair. Sign-off's electrical check
passes, and its slack check fails only on the setup miss that stands in
the pending list, so the pending rows for slew and hold are removed.

Design and hold repair made these changes:

.. code-block:: text

   eco: 3 nets within the margins of their slew or load limits
   [INFO RSZ-0038] Inserted 15 buffers in 3 nets.
   eco: 4 input ports given a buffer
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0132] Resized 238 instances.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   eco: 289 cells legalized, 0 moved over 10 um, farthest 0.0 um
   eco: 49 cells added, 63414 locked, 553 nets routed anew

Hold repair stopped at +2.30 ps in the flow's reading, short of its 5 ps
margin, and took 238 resized cells for 12 endpoints. The port buffers mend
a miss of the electrical check (``port_buffers``: ``copy0_credit`` to
``copy2_credit`` and ``scan_in[16]`` wired straight into logic) that the
last sign-off had reported but that the pending list did not name.

Setup repair, in the functional mode alone, resized 21 cells (7 of them to
another threshold voltage) and then repaired hold again on two endpoints.
It gained 27 ps at the worst endpoint, but the same 153 endpoints still
miss: the miss is the architectural one of ``top_second_pass.rst``.
``signoff run signoff/erc_top.toml --only clocks`` on this layout passed 13
of 16 items, as before, and failed only on the port skew of the pending
list (136 ps at SS).

.. code-block:: text

   [INFO RSZ-0094] Found 392 endpoints with setup violations.
   [INFO RSZ-0051] Resized 21 instances: 12 up, 0 up match, 2 down, 7 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-9489] The clock tree has skew on purpose, so hold is repaired again.

Earlier runs
------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run
     - Cells added
     - Flow setup
     - Far moves
   * - Design repair on every net, new cells given the fence of their
       neighbours
     - 1,111
     - -923.5 ps
     - 899 over 12 rows, up to 217 um
   * - Design repair on the three nets near their limit only
     - 45
     - -200.7 ps
     - 15, up to 183 um
   * - A new cell joins only the fence that it stands in (the round
       above before the port buffers and setup repair)
     - 45
     - -119.0 ps
     - none

Let loose on the whole routed top, design repair buffered 611 nets, 386 of
them into or over the slices. The round now repairs only nets whose slew
or load is within the margin of its limit, and leaves every other net
under ``dont_touch`` while it runs.

That still cost 82 ps. The worst path, from ``u_slice3/count[4]`` to
``u_count_merge.count_q[19]``, runs along the band under the slices, a
190 um wire that repair had buffered where it lies. The flow's rule gives a
new cell the fence of its neighbours, and these buffers went to the merge
fence at the wire's far end, 183 um away. The wire's driver, which repair
had turned into a hold buffer (HB1xp67), then drove those 183 um alone,
with 823 ps of slew. A new cell now joins only the fence that it stands
in, and stays free elsewhere.

The first attempt also ran hold repair with the flow's earlier margin of
10 ps, which resized 1,037 cells and added 99 buffers without reaching it.
The margins now come from the measured gap (``flow_signoff_gap.rst``).

Checks of the round's own guards
--------------------------------

The round's test of the router's report, run alone, stopped with an error
on a copy of a route report with violations and on a missing report. Its
reading of the limit report, run alone, stopped on a file with a heading
and no rows.

Not run
-------

DRC, LVS, antennas, IR drop and the sign-off checks other than slack,
electrical and clocks were not run on the layout of the ECO round, nor was
flat timing. The hand-off views are still written from the stock flow's
final stage and not from the ECO round's.
