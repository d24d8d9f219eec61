First runs of the project's own checks
======================================

The project's checks beside sign-off were first run on the layouts and
netlists that existed before either level was routed. No level had been
through ``signoff run`` yet, so the flat timing and the target check could not
yet read extracted parasitics, the final netlists, the bench's figures or the
static drop.

Floorplan check on the placed slice
-----------------------------------

``make check-floorplan-slice`` on the slice placed by its CI run (global
placement, chains stitched) passed every item::

  PASS check_floorplan.erc_slice.routing_layers: MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M5 (wanted M5)
  PASS check_floorplan.erc_slice.utilization: 53.8% (cells 793 um2 and macros 2809 um2 over a core of 6693 um2; 54 +/- 2)
  PASS check_floorplan.erc_slice.keepouts: 4 memories with a keep-out of 1.0 um or more on every side inside the core
  PASS check_floorplan.erc_slice.macro_orientation: head tables west, pins east; node tables east, pins west
  PASS check_floorplan.erc_slice.pin_sides: 174 pins on their stated sides
  PASS check_floorplan.erc_slice.scan_chains: 1518 scan flops; chains 0: 466 on clk, 1: 466 on clk, 2: 466 on clk, 3: 120 on ring_clk
  PASS check_floorplan.erc_slice.scan_enable: every scan flop and clock gate enabled from scan_en

The utilization tolerance is 2 points. The core is sized for 54% from the
cell area, which moves by a few percent with each synthesis and repair, so a
tighter bound would fail runs whose outline is right. The same slice after
its clock tree read 55.2%.

Floorplan check on the placed top
---------------------------------

The top was placed from a stand-in netlist of the banks and the slice's
stand-in abstract, before its scan flops were swapped and stitched. Four items
failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Finding
     - Cause and what followed
   * - ``channels``
     - 11.99, 12.04 and 11.99 um
     - The slices stood on different site grids. The top flow now places them
       on a common grid, and the next placement read 11.99 um three times.
   * - ``macro_orientation``
     - Register files "not in mirrored pairs"
     - The first rule took a pair to face itself. Each bank places two pairs
       side by side that face the cache logic from either side, which also
       meets the plan, so a pair became any two neighbouring files of one
       bank, each with its pins toward the cells it drives. All 16 pass.
   * - ``scan_chains``, ``scan_enable``
     - Chains 16 to 19 tied low, 2,985 plain flops
     - Scan not yet inserted at the top.

The next placement of the top, with its flops swapped and chains 16 to 19
stitched, passed every item::

  PASS check_floorplan.erc_top.channels: channels 11.99, 11.99, 11.99 um wide (at most 12)
  PASS check_floorplan.erc_top.outline: 401.9 by 160.7 um, 2.50 to 1 (2.5 +/- 0.1)
  PASS check_floorplan.erc_top.scan_chains: 3482 scan flops; chains 16: 1125 on clk, 17: 1125 on clk, 18: 1124 on clk, 19: 108 on ring_clk, 0: through u_slice0, ...

Scan shift on the placed slice
------------------------------

Before the top's netlist existed, the bench was run on the placed slice's
netlist (written from its DEF) four times over, behind a stand-in top with
one flop on each of chains 16 to 19. The lengths and inversions came from the
floorplan check's trace of the same DEF. All 20 chains passed, 64 or more bits
each. With chain 5 given one flop too few, the bench failed::

  chain 5: cycle 466, scan_out 1, expected 0
  chain 5: 465 flops, 65 bits checked, 32 wrong
  ERROR: tb/scan_shift_tb.sv:131: SCAN FAIL: 1 of 20 chains

Four-state run on the RTL
-------------------------

With the banks' stand-in RTL, every control output was known in all 400 core
and 40 ring cycles after both resets of 40 ns. A first run kept the design's
assertions, and those in ``erc_count_merge`` (lines 66 and 68),
``erc_ingress`` (186) and ``erc_txd_port`` (104) failed in the first cycles:
``disable iff (!reset_n)`` does not disable an assertion while ``reset_n`` is
still unknown. The four-state run now leaves assertions to the testbench. On a
stand-in netlist whose outputs were undriven the bench failed as it should::

  XPROP FAIL: 440 unknown control outputs in 400 core and 40 ring cycles

Flat timing
-----------

The script was run on the synthesized top and slice netlists, with no
parasitics, in the functional mode. It found every bus group. The transmit-done
group was reported as "no path found" because the stand-in banks left the
``txd`` inputs unread, and hold failed at the fast corner because no clock
tree had been built (-76.1 ps at ``copy_port_data[0]``), which shows that the
check fails on negative slack. A second run took the placed top's netlist, the
slice's netlist after its clock tree and the top's functional constraints. It
took 50 seconds, found every group, and failed setup in all of them (down to
-1371 ps, at a copy port's clock gate), as the top had no clock tree yet.
None of these figures is a result for the design.

Target check
------------

On the placed slice (after its clock tree) and the placed top, the target
check read::

  PASS check_targets.erc_slice.slvt_share: 1.0% (45 SLVT of 4688 cells; at most 25%)
  PASS check_targets.erc_top.slvt_share: 16.7% (3771 SLVT of 22603 cells; at most 25%)
  PASS check_targets.all.slvt_share: 9.6% (3951 SLVT of 41355 cells, four slices and the top; at most 25%)
  FAIL check_targets.all.placed_cells: 41355 (four slices of 4688 and the top's 22603; 103000 +/- 5%)
  PASS check_targets.all.macros: 32 (four slices of 4 and the top's 16; 32 wanted)

It failed on the latency figures and the static drop, which no run had yet
produced, and on the placed cell count: each slice holds about a fifth of the
22,000 cells that the plan estimated.

Runs on the routed slice and the routed top
-------------------------------------------

Before either level had been through ``signoff run``, the checks were run on
the slice's final layout and on a top routed against the slice's stand-in
abstract, with netlists written from their DEFs. The flat timing read
parasitics extracted here by OpenROAD with the kit's rules, not sign-off's, so
its figures are estimates and none is a result for the design.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - All 20 chains shift with their traced lengths: 466, 466, 466 and 120
       flops in each slice, 1125, 1125, 1124 and 108 at the top
   * - ``make xprop-sim-rtl``, with the banks' own RTL
     - Control outputs known in 400 core and 40 ring cycles after reset
   * - ``make xprop-sim-netlist``
     - Control outputs known in 400 core and 40 ring cycles after reset
   * - Flat timing, functional mode, setup at SS
     - Negative in the credits (-41.0 ps), transmit-done (-45.1 ps) and all
       paths (-279.3 ps, in ``u_bank1``); the other groups positive
   * - Flat timing, functional mode, hold at FF
     - Negative in the descriptor (-48.5 ps, into ``u_slice1``), copy
       (-0.5 ps) and free (-40.2 ps) groups
   * - Target check
     - SLVT 2.3% in the slice, 24.4% at the top and 16.4% overall; 46,015
       placed cells against about 103,000; latency figures absent, because
       the bench's latency run failed and a failed run's figures are not
       counted; no static drop yet

The latency run had printed ``desc_to_copy_cycles 9`` and
``txd_to_free_cycles 7`` before it failed on its own check of the
back-to-back case. The target check now takes figures only from runs that
end in ``BENCH PASS``.
