Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and at the fast corner for hold. Before routing, it comes from the
layout flow's own report with estimated parasitics, and after it from
sign-off where a sign-off run was made. Cells exclude taps and fill. The
flow-to-sign-off gap is the flow's own slack less sign-off's on the same
layout, so a positive gap means that the flow read better.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 10 10 8 12 10

   * - Level
     - Run (record)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - slice
     - first placement (``slice_placement.rst``)
     - clock tree
     - +184 ps
     - 0
     - +24 ps
     - 0.099 (placement)
     - not routed
     - 4,688
   * - slice
     - hold margin 14 ps, SRAM gap (``slice_route.rst``)
     - GDS, sign-off
     - +169 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 4,182, 7,062 um2 die
   * - slice
     - sign-off with bench fixes (``signoff_excerpts/erc_slice.txt``)
     - SIGNOFF PASS
     - +169 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 4,182, 7,062 um2 die
   * - top
     - placeholder bank (``top_placement.rst``)
     - routing trials
     - -119 ps
     - not kept
     - -4 ps
     - 351
     - 244
     - not kept
   * - top
     - bank RTL (``top_placement.rst``)
     - placement
     - -142 ps
     - -82.7 ns
     - -2.6 ps
     - not routed
     - not routed
     - 53,448
   * - top
     - per-bank registers, bank kept (``top_closure.rst``)
     - placement
     - -69.6 ps
     - -0.81 ns
     - -5.2 ps
     - not routed
     - not routed
     - 54,141
   * - top
     - count reports registered (``top_closure.rst``)
     - GDS
     - +9.5 ps
     - 0
     - -21.7 ps
     - 33 (global), cleared
     - 0
     - 63,745, 69,822 um2 die
   * - top
     - first sign-off of that GDS (``top_signoff.rst``)
     - sign-off, FAIL
     - -63 ps
     - -1.09 ns
     - met
     - 0
     - not read
     - 63,745
   * - top
     - setup margin 60 ps (``top_second_pass.rst``)
     - GDS
     - -313 ps
     - -12.2 ns
     - +1.3 ps
     - 0
     - 0
     - 60,911
   * - top
     - margin 0, clock and scan fixes, sign-off (``top_second_pass.rst``);
       flow-to-sign-off gap +2.5 ps setup, +1.1 ps hold
       (``flow_signoff_gap.rst``)
     - sign-off, FAIL
     - -121 ps
     - -2.32 ns
     - -0.04 ps
     - 0
     - 0
     - 63,700, 69,822 um2 die
   * - both
     - hand-off views of the signed-off layouts (``views.rst``)
     - views, check passed
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - top
     - taps of early port registers delayed, port buffers kept (``top_drc_skew_ports.rst``)
     - GDS, sign-off of timing and DRC only
     - -106 ps
     - -1.11 ns
     - 0.0 ps
     - 0
     - 0
     - 63,379
   * - top
     - ECO round on that layout, setup repair included (``top_eco.rst``);
       flow-to-sign-off gap -1.7 ps setup, +0.6 ps hold
     - ECO, slack and electrical checks
     - -95.0 ps
     - -2.23 ns
     - +1.73 ps
     - none reported
     - 0
     - 63,703, 69,822 um2 die
   * - both
     - flat timing and project checks on that run (``project_checks_flat.rst``)
     - flat, both modes
     - -121.4 ps
     - not read
     - -0.04 ps
     - 0
     - 0
     - 80,382 (four slices and the top)
   * - top
     - bank match stage, depth 27 (``bank_match_stage.rst``)
     - synthesis
     - -19 ps, estimate
     - not measured
     - not measured
     - not placed
     - not routed
     - 65,271 synthesized
   * - top
     - bank decrement credits, depth 27 (``bank_decrement_credits_rtl.rst``)
     - synthesis
     - 0 ps, estimate
     - not measured
     - not measured
     - not placed
     - not routed
     - 67,640 synthesized
   * - top
     - mesh of 2.0 um at 6.0 um, two-row stacks to the slices
       (``top_power_grid.rst``)
     - GDS, sign-off of ir, grid, power and routing
     - -94 ps (flow)
     - -6.46 ns (flow)
     - +0.8 ps (flow)
     - 126 (global), cleared
     - 0
     - 63,079, 69,822 um2 die
   * - top
     - mesh of 2.0 um at 6.0 um, stacks over the files and to the slices
       (``top_power_grid.rst``)
     - GDS, sign-off of ir, grid, power and routing
     - -153 ps (flow)
     - -4.38 ns (flow)
     - +1.9 ps (flow)
     - 150 (global), cleared
     - 0
     - 64,242, 69,822 um2 die
   * - top
     - bank ranks and counts from registers, depth 27
       (``bank_cache_timing.rst``)
     - placement
     - -39.5 ps (banks -34.4 ps)
     - -0.83 ns
     - +1.4 ps
     - not read
     - not routed
     - 106,075 placed, 76,406 synthesized
   * - top
     - new RTL, three file straps and two-row stacks, bump pads
       (``top_power_grid.rst``)
     - GDS before the ECO round, sign-off of ir, grid and routing
     - -180 ps (flow)
     - -24.3 ns (flow)
     - +2.2 ps (flow)
     - 40 (global), cleared
     - 0
     - 107,908, 93,176 um2 die
   * - top
     - depth 27, outline rule at 40%, merge at the west end
       (``top_depth_floorplan.rst``)
     - detailed route, failed
     - -82.5 ps (clock tree)
     - -21.2 ns
     - -12.9 ps
     - not read
     - 248 left by the router
     - 102,490 after the tree, 93,176 um2 die
   * - top
     - depth 27, banks over the west strip; banks at 55%
       (``top_depth_floorplan.rst``)
     - placement
     - -205 ps; -114 ps
     - -184.6 ns; -20.0 ns
     - not read
     - not read
     - not routed
     - 94,520; 94,092
   * - top
     - depth 20, banks across the strip, merge at the west end
       (``top_depth_floorplan.rst``)
     - ECO, GDS
     - -154 ps (flow, final)
     - -2.53 ns
     - +6.4 ps
     - none left
     - 0
     - 95,457, 74,410 um2 die
   * - top
     - depth 27, merge, port or its skid output registers mid-strip
       (``top_depth_floorplan.rst``)
     - clock tree, stopped
     - -329 ps
     - -17.8 ns
     - not read
     - not read
     - not routed
     - 111,593
   * - top
     - depth 26, merge mid-strip, port at the east edge, three file straps
       (``top_depth_floorplan.rst``)
     - detailed route, 38 violations
     - -152 ps (routed)
     - -5.70 ns
     - not read
     - not read
     - 38 left by the router
     - 115,701, 82,061 um2 die
   * - top
     - final: depth 26, merge mid-strip, four file straps, ECO round
       (``top_depth_floorplan.rst``, ``signoff_excerpts/erc_top.txt``)
     - GDS, sign-off FAIL
     - -21.7 ps (sign-off), -35.2 ps (flow)
     - -77 ps (sign-off)
     - -1.45 ps
     - none left
     - 518 M4.W.3 (tool), router 0
     - 116,759, 82,061 um2 die
   * - slice
     - sign-off again on the final testbench (``signoff_excerpts/erc_slice.txt``)
     - SIGNOFF PASS
     - +169 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 4,182, 7,062 um2 die
   * - top
     - bank unit testbench at depths 8 to 32, with 19 and 20
       (``bank_unit_depth19.rst``)
     - unit testbench, 7 of 7 pass in both simulators
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top
     - testbench at depth 19, cache overflow check and fill to the top entry
       (``bench_cache_depth19.rst``)
     - RTL simulation, 12 of 12 runs pass
     - not measured
     - not measured
     - not measured
     - not placed
     - not routed
     - not synthesized
   * - slice
     - budgets from the final top (``slice_port_budgets.rst``)
     - SIGNOFF PASS
     - +51.5 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 4,319, 7,062 um2 die
   * - top
     - depth 19, outline of depth 26 (``top_outline_depth19.rst``)
     - placement
     - -185.8 ps
     - -4.89 ns
     - -0.53 ps
     - not read
     - not routed
     - 78,287, 73,492 um2 die
   * - top
     - depth 19, west ports in the west end, banks at 45%
       (``top_outline_depth19.rst``)
     - placement
     - -192.1 ps
     - -4.84 ns
     - -2.47 ps
     - not read
     - not routed
     - 79,350, 69,827 um2 die
   * - top
     - run 1, repeaters drawn into bank 0's fence (``top_outline_depth19.rst``)
     - GDS, ECO
     - -323.0 ps (flow)
     - -0.66 ns (flow)
     - +4.8 ps (flow)
     - not read
     - not read
     - 89,074, 69,827 um2 die
   * - top
     - run 2, every neighbour fenced for every cell, stopped
       (``top_outline_depth19.rst``)
     - clock tree
     - -311.9 ps
     - -41.7 ns
     - -1.34 ps
     - not read
     - not routed
     - 90,328, 69,827 um2 die
   * - top
     - run 3, fence rule for buffers only, sign-off on it
       (``top_outline_depth19.rst``)
     - GDS, ECO, sign-off FAIL on stale rows
     - +18.5 ps (sign-off), +10.4 ps (flow)
     - 0
     - met (sign-off), +3.4 ps (flow)
     - none left
     - 966 M4.W.3 (tool)
     - 85,609, 69,827 um2 die
   * - both
     - first clean ``make signoff`` at ``b744d58`` (``release_1_0.rst``)
     - GDS, sign-off: slice PASS, top FAIL on one slew pin
     - +3.8 ps (top)
     - 0
     - +6.1 ps (top)
     - none left
     - 762 M4.W.3 (tool)
     - 102,161, 69,827 um2 die
   * - both
     - release 1.0, ``make signoff`` at ``3d29bfc`` in a fresh clone, 61 min
       (``release_1_0.rst``)
     - GDS, sign-off: slice PASS, top OPEN (tool row)
     - +3.8 ps (top), +51.5 ps (slice)
     - 0
     - +6.1 ps (top), +7.6 ps (slice)
     - none left
     - 762 M4.W.3 (tool), slice 0
     - 102,162, 69,827 um2 die
   * - top
     - DRC again on the release 1.0 layout, sign-off 1.6d
       (``release_1_1.rst``)
     - sign-off ``drc`` only: OPEN on the tool row
     - not timed
     - not timed
     - not timed
     - not read
     - 762 M4.W.3 (tool), as before
     - 102,162, 69,827 um2 die
   * - slice
     - ``ring_reset_n`` budget of 350 ps (``release_1_1.rst``)
     - GDS, sign-off: all passed but the record of the old layout's figures
     - +49.3 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 7,062 um2 die
   * - top
     - run B, the placer keeps none of its buffers (``top_placement_repair.rst``)
     - global route, stopped on overflow after 33,510 repair buffers
     - +7.6 ps (placement), -46.2 ps (clock tree)
     - 0 (placement)
     - +1.8 ps (placement)
     - 692,612
     - not routed
     - 63,409 at placement, 69,827 um2 die
   * - top
     - run C, as B without repair at global route (``top_placement_repair.rst``)
     - GDS, ECO, sign-off without record; flat hold fails
     - +9.0 ps (sign-off), +4.9 ps (flow)
     - 0
     - +0.7 ps (sign-off), flat -10.3 ps
     - none left
     - 483 M4.W.3 (tool)
     - 69,141, 69,827 um2 die
   * - top
     - run D, as C with hold margins at the slices' pins and on the ring
       (``top_placement_repair.rst``)
     - detailed route, 27 violations, stopped
     - -1.6 ps (placement), -46.2 ps (route)
     - -365.7 ps (route)
     - -16.3 ps (route)
     - 0
     - 27 (router)
     - 71,199 at the clock tree, 69,827 um2 die
   * - both
     - release 1.1, ``make signoff`` at ``4b22975`` in a fresh clone, 87 min
       (``release_1_1.rst``)
     - GDS, sign-off: slice PASS, top OPEN (tool row), every project check PASS
     - +6.5 ps (top), +49.3 ps (slice)
     - 0
     - +4.7 ps (top), +8.5 ps (slice)
     - none left
     - 866 M4.W.3 (tool), slice 0
     - 102,096, 69,827 um2 die
   * - both
     - flat timing with the nets across the slices' edges joined, on run C
       and on release 1.1 (``top_placement_repair.rst``)
     - flat timing: run C meets setup and hold, misses two minimum budgets;
       release 1.1 as before
     - run C +9.0 ps, release 1.1 +6.5 ps
     - 0
     - run C +0.7 ps, release 1.1 +4.7 ps
     - not read
     - not read
     - as the runs read
   * - slice
     - minimums of -30 ps on the west inputs and ring outputs
       (``doc/constraints.rst``)
     - GDS, sign-off PASS (no record)
     - +52.7 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 4,428, 7,062 um2 die
   * - top
     - run E1, run C settings with that slice (``top_placement_repair.rst``)
     - detailed route, 39 markers at register file pins; extraction refused
     - +6.7 ps (placement), -10.5 ps (route)
     - -33.5 ps (route)
     - +3.6 ps (route)
     - 0
     - 39 (router)
     - 69,047 routed, 69,827 um2 die
   * - top
     - run E2, nets in violation routed again (``top_placement_repair.rst``)
     - GDS, ECO, sign-off without record, flat timing
     - +11.5 ps (sign-off)
     - 0
     - +0.4 ps (sign-off); ``in_desc_data`` budget -0.4 ps (flat)
     - 0
     - 275 M4.W.3 (tool)
     - 69,187, 69,827 um2 die
   * - top
     - run E3, clock drivers keep their Vt, 35 ps of hold at the slices'
       pins in the ECO round (``top_placement_repair.rst``)
     - GDS, ECO, sign-off without record, stopped in DRC to free the cores
       for the release run once timing, LVS, grid, IR and gate simulation
       had passed; flat timing: every path and budget met
     - +11.5 ps (sign-off, flat)
     - 0
     - +5.0 ps (sign-off, flat)
     - 0
     - 0 (router)
     - 69,215, 69,827 um2 die
   * - both
     - release 1.2, ``make signoff`` at ``6691041`` in a fresh clone, 71 min
       (``release_1_2.rst``)
     - GDS, sign-off: slice PASS, top OPEN (tool row), every project check PASS
     - +11.5 ps (top), +52.7 ps (slice)
     - 0
     - +5.0 ps (top), +9.8 ps (slice)
     - none left
     - 275 M4.W.3 (tool), slice 0
     - 86,927, 69,827 um2 die
   * - both
     - testbench run ``cache_corners`` for the top's surviving mutants, at
       ``0c0d191`` (``release_1_2.rst``); taken out again
     - top ``--only`` function checks PASS (control mutants 85%), slice
       sign-off PASS; CI FAIL on sign-off's design check (13 bench runs, at
       most 12)
     - not timed again
     - not timed again
     - not timed again
     - not read
     - not run
     - 86,927, as the release
   * - top
     - bank cache survivors folded into ``free_burst``
       (``bench_cache_survivors.rst``)
     - RTL simulation, 12 of 12 runs pass; mutants 95, 102 and 104
       caught on sign-off's mutant build, 103 and 107 equivalent
     - not measured
     - not measured
     - not measured
     - not placed
     - not routed
     - not synthesized
   * - slice
     - slice survivors 8 and 15 caught in ``reset_sweep`` and
       ``answer_timing``, 3, 19, 90, 91 and 106 argued unreachable
       (``bench_ring_survivors.rst``, ``bench_slice_survivors.rst``)
     - RTL simulation, 12 of 12 runs pass; mutants run on sign-off's
       mutant build
     - not measured
     - not measured
     - not measured
     - not placed
     - not routed
     - not synthesized
   * - both
     - release 1.3, ``make signoff`` at ``cfab25f`` in a fresh clone, 86 min
       (``release_1_3.rst``)
     - GDS, sign-off: slice PASS, top OPEN (tool row), every project check
       PASS; mutants slice 93.3% (control 85%), top 100% (control 90%)
     - +11.5 ps (top), +52.7 ps (slice)
     - 0
     - +5.0 ps (top), +9.8 ps (slice)
     - none left
     - 275 M4.W.3 (tool), slice 0
     - 86,927, 69,827 um2 die
   * - slice
     - release 1.4 testbench, 12 copy credits, on the patched RTL and on the
       released RTL (``eco_twelve_credits_bench.rst``)
     - RTL simulation, 12 of 12 runs pass on the patched RTL, 4 of 12 fail
       on the released RTL as they must; ECO slice ``--only
       design,bench,mutants`` PASS in 648 s
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized
   * - slice
     - ECO of twelve copy credits on the release's routed slice
       (``eco_twelve_credits.rst``)
     - ECO round, GDS, views, sign-off PASS
     - +52.6 ps (sign-off)
     - 0
     - +9.8 ps (sign-off)
     - not read (incremental global route)
     - 0
     - 4,428 (3 added, 3 removed, none moved), 7,062 um2 die
   * - top
     - ECO of twelve copy credits: the release's top with the ECO'd slice
       (``eco_twelve_credits.rst``)
     - final report and GDS merge again, sign-off FAIL on the M4.W.3 tool
       row alone (row added during the run), flat timing PASS
     - +11.5 ps (sign-off, flat)
     - 0
     - +5.0 ps (sign-off, flat)
     - as the release
     - 275 M4.W.3 (tool)
     - 69,215, as the release, 69,827 um2 die
   * - both
     - release 1.4, the twelve-credit ECO, ``make signoff`` at ``0cec6bd``
       in a fresh clone, 93 min (``release_1_4.rst``)
     - ECO of both levels, GDS, sign-off: slice ECO PASS, top ECO OPEN
       (tool row), every project check PASS on the ECO revision
     - +11.5 ps (top), +52.6 ps (slice)
     - 0
     - +5.0 ps (top), +9.8 ps (slice)
     - not read (incremental global route)
     - 275 M4.W.3 (tool), slice 0
     - 86,927 (3 cells added and 3 removed in each slice), 69,827 um2 die
   * - both
     - power breakdown of release 1.4: its layouts rebuilt at ``0cec6bd``,
       ``signoff run --only power`` on both ECO configurations
       (``power_breakdown.rst``)
     - power check PASS on both levels: top 285.0 mW (171.6 mW its own),
       slice 28.36 mW
     - not read
     - not read
     - not read
     - as release 1.4
     - not read
     - as release 1.4
   * - top
     - run A of the power recovery: memory clock gates and gated
       read-modify-write registers (``power_recovery.rst``)
     - GDS; sign-off slack and electrical PASS, clocks FAIL (port skew, 110
       of 436 port registers over 50 ps); power 169.1 mW
     - +9.6 ps (sign-off)
     - 0
     - +5.1 ps (sign-off)
     - not read
     - not read
     - 67,344 placed (flow), 69,827 um2 die
   * - top
     - run B of the power recovery: memory clock gates alone, register file
       gates beside their pins, the ECO round aiming 20 ps above zero
       (``power_recovery.rst``)
     - GDS; sign-off slack, clocks and electrical PASS; power 171.5 mW,
       slice 19.93 mW
     - +26.4 ps (sign-off)
     - 0
     - +2.3 ps (sign-off)
     - not read
     - not read
     - 67,652 placed (flow), 69,827 um2 die
   * - top
     - run C of the power recovery: run B with ``repair_timing
       -recover_power`` after the ECO round's repairs
       (``power_recovery.rst``)
     - GDS; the repair took its own change back, since every downsizing
       cost the round's 20 ps margin
     - +15.2 ps (flow)
     - 0
     - +5.1 ps (flow)
     - not read
     - not read
     - as run B
   * - both
     - release 2.0, the power recovery, ``make signoff`` at ``aee7c7d`` in
       a fresh clone, 75 min (``release_2_0.rst``)
     - GDS, sign-off: slice PASS, top OPEN (tool row), every project check
       PASS; power 171.5 mW against 285.0 mW
     - +26.4 ps (top), +36.2 ps (slice), flat +26.4 ps
     - 0
     - +2.3 ps (top, TT; +4.3 ps at FF), +11.8 ps (slice), flat +4.3 ps
     - not read
     - 327 M4.W.3 (tool), slice 0
     - 85,600 (four slices of 4,487 and a top of 67,652), 69,827 um2 die
   * - both
     - run A of the speed grade: release 2.0 at 0.909 ns
       (``speed_grade_paths.rst``, ``speed_grade.rst``)
     - GDS; sign-off slack, clocks and electrical PASS at both levels
     - +14.1 ps (top), +15.9 ps (slice), sign-off; -142.8 ps after the
       top's tree
     - -2,312 ps after the top's tree, 0 at sign-off
     - +3.0 ps (top), +8.4 ps (slice)
     - not read
     - not read
     - top 67,641 (flow)
   * - top
     - runs B1 to B4 of the speed grade: port buffers at their pins, the
       transmit-done port's send and credit logic in three forms
       (``speed_grade.rst``)
     - placement or clock tree
     - -13.2 ps (B4, placement) to -89.9 ps (B3)
     - -13 to -12,428 ps
     - not read
     - not read
     - not read
     - not read
   * - top
     - run B5 of the speed grade: port buffers moved before design repair
       (``speed_grade.rst``)
     - GDS; sign-off slack and electrical PASS, clocks FAIL (port skew
       60.4 ps at SS, 45.45 allowed)
     - +24.3 ps (sign-off)
     - 0
     - +5.0 ps (sign-off)
     - not read
     - not read
     - 66,187 (flow)
   * - top
     - run B8 of the speed grade: port registers held near sign-off's mean
       clock arrival (``speed_grade.rst``)
     - GDS; sign-off slack, clocks and electrical PASS
     - +27.2 ps (sign-off)
     - 0
     - +4.3 ps (sign-off)
     - not read
     - not read
     - 66,633 (flow)
   * - top
     - run B9 of the speed grade: B8 with the top's logic mapped for 50 ps
       more (``speed_grade.rst``), withdrawn
     - GDS; sign-off slack and clocks PASS, electrical FAIL (two clock
       root buffers over the slew limit)
     - +36.1 ps (sign-off), -2.1 ps (flow)
     - 0
     - +1.3 ps (sign-off)
     - not read
     - not read
     - 70,372 (flow)
   * - both
     - memory read timing assertions (``memory_read_assertions.rst``)
     - simulation: every late-read copy stopped by its assertion
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - both
     - release 3.0, the 1.1 GHz speed grade, ``make signoff`` at
       ``7c7b1d4`` in a fresh clone, 84.5 min (``release_3_0.rst``)
     - GDS, sign-off: slice PASS, top OPEN (tool row), every project check
       PASS with the flat timing at 1.0 GHz; power 172.5 mW
     - +27.2 ps (top), +15.9 ps (slice), flat +27.2 ps; at 1.0 GHz flat
       +118.2 ps
     - 0
     - +4.3 ps (top, FF; +9.9 ps at TT), +8.4 ps (slice), flat +4.3 ps
     - not read
     - 427 M4.W.3 (tool), slice 0
     - 84,769 (four slices of 4,534 and a top of 66,633), 69,827 um2 die
   * - top
     - frees of a handle sent again while its copies are out
       (``reused_handle_frees.rst``)
     - simulation: smoke testbench 23 of 48 cases on release 3.0, 48 of 48
       with the bank's free decision mended
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - both
     - ring packets cut by the end of a ring reset, RTL mend of the ring
       nodes (``ring_reset_cut_packets.rst``)
     - RTL simulation: the new cases fail on release 3.0 and pass after;
       every unit testbench and ``make sim`` pass
     - not synthesized
     - not synthesized
     - not synthesized
     - not placed
     - not routed
     - not synthesized
   * - top
     - bank credits: one handle a cycle at every depth, 12 decrement
       credits from depth 19 (``bank_credit_bound.rst``)
     - RTL simulation: bank unit testbench 7 of 7 in both simulators, top
       smoke 4,000.0 decrements per 1,000 cycles in random bank order
     - not synthesized
     - not synthesized
     - not synthesized
     - not placed
     - not routed
     - not synthesized
   * - top
     - F1, release 3.1 RTL with the free compare ANDed into the push
       (``release_3_1_layout.rst``)
     - routed
     - -84.4 ps (flow)
     - -7,005 ps
     - -21.7 ps (flow)
     - not read
     - 57 after routing
     - 69,573
   * - top
     - F2, the withheld zero as a dead key in the free queue, and the wider
       route repair (``release_3_1_layout.rst``)
     - GDS (finishing stage started by hand)
     - -26.9 ps routed (flow); after the ECO round not used
     - -559 ps routed
     - -6.9 ps routed (flow)
     - not read
     - 0 after the route repair (9 nets left by the earlier repair)
     - 68,143 after the tree
   * - both
     - release 3.1 run, ``make signoff`` at ``a2ffb8c`` with the ECO round
       of ``5b0e074`` (``release_3_1.rst``)
     - GDS, sign-off: slice PASS, top FAIL on port skew (50.7 ps of
       45.45, early west port registers) and OPEN on the tool row; every
       project check PASS; power 173.8 mW
     - +25.1 ps (top), +18.7 ps (slice), flat +25.1 ps; at 1.0 GHz flat
       +116.1 ps
     - 0
     - +4.9 ps (top, FF; +10.2 ps at TT), +8.1 ps (slice), flat +4.9 ps
     - not read
     - 466 M4.W.3 (tool), slice 0
     - 87,655 (four slices of 4,507 and a top of 69,627), 69,827 um2 die
   * - top
     - ECO round with the 20 ps tap threshold (``2306fc0``,
       ``release_3_1.rst``)
     - GDS, sign-off: FAIL on port skew (47.1 ps, a late bank register) and
       hold at TT (-0.03 ps at ``u_ingress.port_data[29]``), OPEN on the
       tool row
     - +26.3 ps
     - 0
     - -0.03 ps at TT, +5.0 ps at FF
     - not read
     - M4.W.3 (tool) only
     - 69,731
   * - both
     - release 3.1, the ECO round with the input ports' hold margin
       (``76f1b5a``, ``release_3_1.rst``)
     - GDS, sign-off: slice PASS, top FAIL on port skew (47.1 ps of 45.45,
       2 of 496 port registers) and OPEN on the tool row; every project
       check PASS; power 173.8 mW
     - +26.3 ps (top), +18.7 ps (slice), flat +26.3 ps; at 1.0 GHz flat
       +117.3 ps
     - 0
     - +5.0 ps (top, FF; +10.9 ps at TT), +8.1 ps (slice), flat +5.0 ps
     - not read
     - 358 M4.W.3 (tool) on the windows drawn, slice 0
     - 87,950 (four slices of 4,507 and a top of 69,922), 69,827 um2 die
   * - top
     - one bank's descriptor rate, decrement credits past 8 only in a burst
       (``one_bank_rate.rst``)
     - RTL simulation: top smoke one bank 1,000.0 descriptors per 1,000
       cycles at depths 19 and 20 (977.1 and 996.7 before), random bank
       order 3,999.7 decrements; bank unit testbench 7 of 7 in both
       simulators
     - not synthesized
     - not synthesized
     - not synthesized
     - not placed
     - not routed
     - not synthesized
   * - top
     - late port registers moved up their fence's tree, release 3.1
       netlist (``4b43561``, ``release_3_2_layout.rst``)
     - GDS, sign-off clocks and timing only: port skew 20.3 ps at SS
     - +29.5 ps
     - 0
     - +3.5 ps
     - not read
     - not run
     - 69,978
   * - both
     - release 3.2 run, ``make signoff`` at ``221a768`` (``release_3_2.rst``)
     - GDS, sign-off: slice PASS, top FAIL on the die goal (70,741 um2 of
       70,000) and OPEN on the tool row; port skew 15.9 ps at SS
     - +25.9 ps (top), +18.7 ps (slice)
     - 0
     - +4.2 ps (top, FF), +8.1 ps (slice)
     - not read
     - M4.W.3 (tool), slice 0
     - 70,741 um2 die
   * - both
     - release 3.2, the banks' region density 47% (``9993a80``,
       ``release_3_2.rst``)
     - GDS, sign-off: slice PASS, top OPEN on the tool row alone; every
       project check PASS; power 172.9 mW
     - +24.6 ps (top), +18.7 ps (slice), flat +24.6 ps; at 1.0 GHz flat
       +115.6 ps
     - 0
     - +4.2 ps (top, FF; +5.4 ps at TT, +1.2 ps at SS), +8.1 ps (slice),
       flat +4.2 ps
     - not read
     - 375 M4.W.3 (tool) on the windows drawn, slice 0
     - 88,659 (four slices of 4,507 and a top of 70,631), 69,827 um2 die
