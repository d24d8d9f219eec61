Release 1.1
===========

Release 1.1 is commit ``4b22975``. It differs from release 1.0 in one
constraint: the slice's ``ring_reset_n`` input takes 350 ps in both modes,
since the top's leg from the ring reset register in channel 1 to 2 to
``u_slice0`` (about 140 um) took 303.0 ps against 300. In a fresh clone of
that commit with an empty ``build/``, ``make signoff`` ran every step in one
piece (5,222 s, 87 minutes, on 15 cores, with a run outside the clone
sharing them for its first 30 minutes), followed by ``make views`` and
``signoff run --release`` on each level, each with its own output folder.
The run recorded its figures in ``runs/signoff.csv`` (``--record``), and
the top's feed points came out as committed. ``make signoff`` exited 0.

Verdicts
--------

.. code-block:: text

   slice        PASS, 62 s
   signoff-slice  SIGNOFF PASS erc_slice: 27 passed; not applicable: frozen, antenna,
                  rebuilt, levels, goals, faults, record
   top          PASS, 1019 s
   signoff-top  SIGNOFF OPEN erc_top (not signed off): 28 passed; open: drc;
                  not applicable: frozen, antenna, rebuilt, faults, record
     OPEN  drc  fail rule/M4.W.3: 866 markers [open: tool: ...]
   bus-routes, flat-timing, slice-budgets, bus-plan, scan-sim, xprop-sim,
   check-targets  PASS

   signoff run --release, erc_slice: SIGNOFF PASS erc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run --release, erc_top:   SIGNOFF FAIL erc_top (not signed off): 29 passed; failed: drc (the M4.W.3 tool row, which --release does not accept as open)

Project checks
--------------

Flat timing read both levels with their extracted parasitics, each slice
under its instance, at SS and FF in both modes, and every item passed:

.. code-block:: text

   PASS flat_timing.func.setup.all_paths: 6.5 ps at SS, ending at u_bank3/g_sram[0].u_rmw.u_counters.u_regfile/wdata_in[56]
   PASS flat_timing.func.setup.inside_slices: 124.7 ps at SS, ending at u_slice2/u_node_ram1.u_ram/ce_in
   PASS flat_timing.func.hold.all_paths: 4.7 ps at FF, ending at u_bank2/u_cache.g_entry[12].sram_q[0]$_DFFE_PP_/SI
   PASS flat_timing.func.hold.inside_slices: 10.3 ps at FF, ending at u_slice0/u_copy_port.credit_in$_SDFF_PP0_/SI
   PASS flat_timing.shift.setup.all_paths: 281.0 ps at SS, ending at u_ring_top.u_core.read_data[15]$_DFFE_PP_/D
   PASS flat_timing.shift.hold.all_paths: 4.7 ps at FF, ending at u_bank2/u_cache.g_entry[12].sram_q[0]$_DFFE_PP_/SI
   PASS slice_budgets: 56 port groups in 2 modes within budget, least margin 10.7 ps (func core_reset_n min)
   PASS bus_plan: 20 buses, wire and flat slack in doc/bus_table.inc; worst 8.3 ps (txd_to_copies, func hold)

The ring reset leg to ``u_slice0`` now takes 302.3 ps against 350 (47.7 ps
of margin). The scan shift simulation flushed every chain, the four-state
simulation found every control output known after reset, and the target
check passed every item:

.. code-block:: text

   PASS check_targets.all.slvt_share: 2.8% (2900 SLVT of 102096 cells, four slices and the top; at most 25%)
   PASS check_targets.all.placed_cells: 102096 (four slices of 4315 and the top's 84836; 103000 +/- 5%)
   PASS check_targets.erc_slice.utilization: 54.8% (cells 857 um2 and macros 2809 um2 over a core of 6691 um2; 54 +/- 2)
   PASS check_targets.erc_top.channels: channels 11.88, 11.88, 11.88 um wide (at most 12)
   PASS check_targets.erc_top.outline: 417.8 by 167.1 um, 2.50 to 1 (2.5 +/- 0.1)
   PASS check_targets.erc_top.desc_to_copy_cycles: worst 9 cycles over 1 figures of passing runs (run.test=latency,seed=2.log; at most 11)
   PASS check_targets.erc_top.txd_to_free_cycles: worst 9 cycles over 1 figures of passing runs (run.test=latency,seed=2.log; at most 10)
   PASS check_targets.all.ir_drop_VDD: 2.29% through both levels (erc_slice 0.15%, erc_top 2.14%; at most 3%)
   PASS check_targets.all.ir_drop_VSS: 2.37% through both levels (erc_slice 0.13%, erc_top 2.24%; at most 3%)

``make bus-plan`` wrote ``doc/bus_floorplan.inc``, ``doc/bus_table.inc`` and
``runs/erc_top_buses.png`` from the release layout, and ``make
slice-budgets`` wrote ``doc/slice_budgets.inc``. The bus plan names the
commit as ``4b22975-dirty``, because the run had already rewritten
``runs/signoff.csv`` when it read the checkout. ``make views`` passed its
check on both levels.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``erc_slice``
     - ``erc_top``
   * - Setup at SS, functional
     - +49.3 ps
     - +6.5 ps (+125.7 ps at TT)
   * - Hold at FF
     - +8.5 ps
     - +4.7 ps
   * - Static drop
     - 0.15%
     - 2.24%
   * - Synthesized cells
     - 3,323
     - 57,282
   * - Placed cells, final
     - 4,315
     - 84,836
   * - Die
     - 64.6 x 109.4 um
     - 417.8 x 167.1 um, 69,827 um2
   * - Mutants caught
     - 86.7%
     - 100%
   * - Power, sign-off's workload
     - 28.2 mW
     - 282 mW, with the SRAMs' and register files' power an estimate
   * - DRC
     - 0
     - 866 M4.W.3 markers over the slices' stand-in memories (tool row)

All 866 markers of ``drc/violations.txt`` lie inside the outlines of the 16
stand-in memories of the four slices, placed from the slice's DEF at the
four instance origins (a short script over the marker list, not
committed). The README's layout picture, ``runs/erc_top_layout.png``, is the
flow's final picture of this run, scaled to 800 pixels.

Not run or open
---------------

* ``erc_top`` is not signed off: DRC stays open on the M4.W.3 ``tool:`` row.
  A second run of the DRC alone on the release 1.0 layout, with the same
  sign-off version, gave the same 762 markers.
* The top's setup slack is +6.5 ps at SS and its hold +4.7 ps at FF, so the
  layout closes with little margin.
* Setup repair still adds 20,228 cells at placement in the release flow,
  35% of the top's synthesized cells. ``runs/top_placement_repair.rst`` traces them to the timing-driven
  placer and shows a flow without them that signs off the top but fails
  flat hold, and a register stage in the transmit-done port that is not in
  the design.
* CI (``.ci/run`` with an empty HOME, in a fresh clone) passed 7 of 7
  steps in 972 s at commit ``546993a``, which holds the release and its
  records.
