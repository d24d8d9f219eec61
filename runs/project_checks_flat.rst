Project checks on the last layouts of both levels
=================================================

The project's checks beside sign-off were run on copies of the last
sign-off results of both levels: the slice's run that gave SIGNOFF PASS and
the top's run started at 02:29 UTC on 24 December 2026, which failed on the
misses that ``signoff/pending`` lists. Every check read the final layouts,
the netlists that sign-off wrote from them and its extracted parasitics.

Flat timing in the shift mode
-----------------------------

The earlier ``make flat-timing`` gave the shift mode no result. Both of its
runs stopped at once::

  Error: cannot read file build/signoff/erc_top/layout/final.v.
  Error: cannot read file build/signoff/erc_top/parasitics/FF.spef.

They had started while a new sign-off run of the top was emptying its
output folder, and the make rule reported only that no verdict line was
printed. Run again on a complete copy, the old script gave figures in both
modes. Its shift groups were the functional ones, so they said nothing of
the scan paths.

The script now checks every input before it reads any, and a missing file
ends the run with a failure that names it. It times in each mode the whole
design, the paths that end inside the slices, each bus of the bus plan and
each slice port against its budget, and fails on a bus or port without a
timed path unless the mode holds it constant or the top leaves it unread.
It also fails on a loaded net without parasitics (none was found; the tie
cells and the unloaded second outputs of the adders have none).

A second cause then showed in the shift mode. The descriptor handle bus
had no path, and the slice inputs that the broadcast register drives had
no arrival. Tracing back from the count merge reached
``u_ingress.in_desc_data[0]``, whose clock pin had no arrival either::

  u_ingress.in_desc_data[0]$_DFF_P_/QN SDFHx1_ASAP7_75t_L arr=-INF sim=X
      in u_ingress.in_desc_data[0]$_DFF_P_/CLK arr=-INF sim=X
      in u_ingress.in_desc_data[0]$_DFF_P_/SE arr=-INF sim=1

The timer passes no rising edge through a clock gate whose test enable is
held at 1, and the shift mode's case analysis holds ``scan_en`` at 1, so
every register behind a clock gate lost its clock. The script now lifts the
case analysis from the two test control ports and holds their buffer trees'
loads at the same values instead, all but the clock gates' test enables.

With the test enables free, the scan enable reached them as data, and the
first run read -4160 ps at ``u_slice0/u_ring_node.g_chunk[0].u_gate.u_icg/SE``
(the top's scan enable input delay of 4000 ps against the ring clock). The
mode holds that pin at 1 throughout, so it now ends no path, as it would
under the case analysis. 166 test enables are released so in the shift
mode and none in the functional mode.

The bus tracing followed a sink register back from every input pin, so the
scan enable tree joined the increments, the transmit-done bus and the freed
handles, and the scan enable's paths were counted as theirs. It now
follows only the data input. The increments to the register copies fell
from 1,017 nets and 16,428 um to 615 nets and 10,234 um, and their flat
setup from -81.6 ps (a scan enable path into ``u_bank3/u_flow.hold``) to
+140.8 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Before
     - After
     - Verdict
   * - Flat setup, functional, SS
     - -77.3 ps (layout of the run before)
     - -121.4 ps at ``u_txd_port.g_link[0].g_bank[1].copy_handle[10]``
     - FAIL, the top's own setup miss
   * - Flat hold, functional, FF
     - 0.1 ps
     - -0.04 ps at the scan input of ``u_bank0/u_cache.age[0][7]``
     - FAIL, the top's own hold miss
   * - Flat setup, shift, SS
     - no result
     - +403.8 ps at a ring node register of ``u_slice2``
     - PASS
   * - Flat hold, shift, FF
     - no result
     - -0.04 ps at the same scan input of bank 0's cache
     - FAIL, the top's own hold miss
   * - Hold inside the slices, flat, FF
     - not measured
     - 12.2 ps in both modes (8.1 ps in the slice's own sign-off)
     - PASS
   * - Slice budgets
     - not measured
     - Every minimum met. Maximum over by 29.6 to 47.8 ps on
       ``copy_valid``, ``count`` and ``walk_credit``, and by 79 to 192 ps
       on the scan and ring ports that pass straight to the top's pins
     - FAIL
   * - Scan shift, 20 chains
     - placed layouts
     - 466, 466, 466 and 120 flops in each slice, 1671, 1671, 1670 and
       109 at the top, 0 wrong bits
     - PASS
   * - Four-state run, RTL and final netlists
     - placed layouts
     - control outputs known in 400 core and 40 ring cycles after reset
     - PASS
   * - Target check
     - SLVT at synthesis
     - SLVT 2.3% slice, 28.8% top, 23.3% overall; drop 15.04% on VDD and
       16.93% on VSS through both levels
     - FAIL, SLVT of the top and the drop

The slice budgets miss in two ways. The top's legs to its capture
registers take more than the 600 ps outside that the slice leaves them on
``copy_valid``, ``count`` and ``walk_credit``. Whether the top's wire or
the clock arrival of those registers against the slice's mean takes the
extra time was not separated. The scan chains
through the slices and the ring into ``u_slice0`` run from the top's pins
to the slice's with no register between, so their outside time is the
top's own port budget (as large as the slice's) plus the top's wire. Every
such path meets setup flat, and each budget miss stands in
``signoff/pending``. Hold inside the slices read 4.1 ps better flat than in
the slice's own sign-off, not worse, at a different endpoint.

Bad inputs
----------

``make checks-selftest`` runs every check on a bad input from
``tests/cases`` and passes only when each fails with the expected lines.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Case
     - Bad input
     - Line that failed it
   * - ``checks_flat_timing_missing``
     - A sign-off folder without netlist or parasitics
     - ``FAIL flat_timing.func.setup: no result at SS, missing
       .../layout/final.v, .../parasitics/SS.spef``, and the same for the
       other three runs
   * - ``checks_flat_timing_budget``
     - The west inputs' budget cut from 600 to 100 ps, a bus of one unknown
       net
     - ``FAIL flat_timing.func.setup.budget.in_desc_valid: input max budget
       100 ps, 167.3 ps outside at u_slice0/in_desc_valid, margin -67.3 ps``
       and ``FAIL flat_timing.func.setup.bus.descriptor_near: 1 of 1 nets not
       in the netlist``
   * - ``checks_flat_timing_unjoined``
     - The slice's parasitics without the port net of ``in_desc_data[28]``
     - ``FAIL flat_timing.func.setup: no result at SS, the parasitics across
       the slices' edges were not joined: ... no port net for
       u_slice0/in_desc_data[28], which the top's net _02281_ reaches``
   * - ``checks_bus_routes_empty``
     - A DEF with the die alone
     - ``FAIL bus_routes: 20 buses matched no net``
   * - ``checks_bus_picture_empty``
     - No wire segment
     - ``FAIL bus_picture: no bus wire in ...``
   * - ``checks_bus_plan_missing``
     - No flat timing
     - ``FAIL bus_plan: no flat timing func setup; ...``
   * - ``checks_slice_budgets_miss``
     - A negative margin, and no shift mode
     - ``FAIL slice_budgets.func: copy_credit max margin -12.5 ps`` and
       ``FAIL slice_budgets.no flat timing of shift setup``
   * - ``checks_targets_no_ir``
     - A top report without its ir check, no bench log
     - ``FAIL check_targets.erc_top.ir_report: no ir check in ...`` and
       ``FAIL check_targets.erc_top.desc_to_copy_cycles: no FIGURE ...``
   * - ``checks_scan_short_chain``
     - Chain 5 given 465 flops for 466
     - ``chain 5: 465 flops, 1270 bits checked, 663 wrong`` and
       ``SCAN FAIL: 1 of 20 chains``
   * - ``checks_xprop_cut_output``
     - The driver of ``desc_ready`` cut from its port in the final netlist
     - ``XPROP FAIL: 400 unknown control outputs in 400 core and 40 ring
       cycles``

All nine failed as expected. The tenth case, ``checks_flat_timing_unjoined``,
came with the joining of the parasitics across the slices' edges
(``top_placement_repair.rst``); on the layout of run E3 all ten failed as
expected.

Not checked
-----------

The clock-path slew is not checked, because the constraints set no limit
on it. The flat timing reads the memories' typical views, so paths through
them are estimates. ``make signoff`` as a whole was not run here: the
levels were not rebuilt, and every check above read copies of the last
results.
