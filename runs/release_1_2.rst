Release 1.2
===========

Release 1.2 is commit ``6691041``. Against release 1.1 it changes:

* the flat timing, which now joins the two levels' parasitics across the
  slices' edges (``scripts/stitch_spef.py``; ``top_placement_repair.rst``);
* the slice's constraints: minimums of -30 ps on the west inputs and the
  ring outputs, as on the copy link and scan ports (``doc/constraints.rst``);
* the top's layout flow (run E of ``top_placement_repair.rst``): the placer
  keeps none of its own buffers, design repair waits for the ECO round, nets
  left in violation by the router are routed again, the Vt recovery leaves
  clock drivers alone, and the ECO round keeps 35 ps of hold at the slices'
  pins;
* the planned size, corrected from the measured counts to 86,927 placed
  cells (``doc/plan.rst``, Size).

The RTL and the testbench are those of release 1.1.

In a fresh clone of that commit with an empty ``build/``, ``make signoff``
ran every step in one piece (4,260 s, 71 minutes, on 15 cores, with a
sign-off of run E3 outside the clone sharing them for the first 48
minutes), followed by ``make views`` and ``signoff run --release`` on each
level, each with its own output folder. The run recorded its figures in
``runs/signoff.csv`` (``--record``), and the top's feed points came out as
committed. ``make signoff`` exited 0.

Verdicts
--------

.. code-block:: text

   slice        PASS, 59 s
   signoff-slice  SIGNOFF PASS erc_slice: 27 passed; not applicable: frozen, antenna,
                  rebuilt, levels, goals, faults, record
   top          PASS, 628 s
   signoff-top  SIGNOFF OPEN erc_top (not signed off): 28 passed; open: drc;
                  not applicable: frozen, antenna, rebuilt, faults, record
     OPEN  drc  fail rule/M4.W.3: 275 markers [open: tool: ...]
   bus-routes, flat-timing, slice-budgets, bus-plan, scan-sim, xprop-sim,
   check-targets  PASS

   signoff run --release, erc_slice: SIGNOFF PASS erc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run --release, erc_top:   SIGNOFF FAIL erc_top (not signed off): 29 passed; failed: drc (the M4.W.3 tool row, which --release does not accept as open)

Excerpts of both sign-off runs and of the flat timing stand in
``runs/signoff_excerpts/``.

Project checks
--------------

Flat timing read both levels with their extracted parasitics, each slice
under its instance and every net across a slice's edge joined, at SS and FF
in both modes, and every item passed:

.. code-block:: text

   PASS flat_timing.func.setup.all_paths: 11.5 ps at SS, ending at u_bank3/g_sram[2].u_rmw.u_counters.u_regfile/wdata_in[60]
   PASS flat_timing.func.setup.inside_slices: 121.3 ps at SS, ending at u_slice3/u_node_ram1.u_ram/ce_in
   PASS flat_timing.func.hold.all_paths: 5.0 ps at FF, ending at u_bank0/u_cache.g_entry[8].delta_q[7]$_DFF_P_/SI
   PASS flat_timing.func.hold.inside_slices: 9.8 ps at FF, ending at u_slice0/u_copy_port.credit_in$_SDFF_PP0_/SI
   PASS flat_timing.func.hold.joined: 0 partly annotated drivers at FF
   PASS flat_timing.shift.setup.all_paths: 407.9 ps at SS, ending at u_slice0/u_table_access.acknowledge_data[50]$_DFF_P_/D
   PASS flat_timing.shift.hold.all_paths: 5.0 ps at FF, ending at u_bank0/u_cache.g_entry[8].delta_q[7]$_DFF_P_/SI
   PASS slice_budgets: 56 port groups in 2 modes within budget, least margin 15.4 ps (func in_desc_data[*] min)
   PASS bus_plan: 20 buses, wire and flat slack in doc/bus_table.inc; worst 5.1 ps (txd_to_banks, func hold)

The scan shift simulation flushed every chain, the four-state simulation
found every control output known after reset, and the target check passed
every item:

.. code-block:: text

   PASS check_targets.all.slvt_share: 3.6% (3149 SLVT of 86927 cells, four slices and the top; at most 25%)
   PASS check_targets.all.placed_cells: 86927 (four slices of 4428 and the top's 69215; 86927 +/- 5%)
   PASS check_targets.erc_slice.utilization: 55.0% (cells 868 um2 and macros 2809 um2 over a core of 6691 um2; 54 +/- 2)
   PASS check_targets.erc_top.channels: channels 11.88, 11.88, 11.88 um wide (at most 12)
   PASS check_targets.erc_top.outline: 417.8 by 167.1 um, 2.50 to 1 (2.5 +/- 0.1)
   PASS check_targets.erc_top.desc_to_copy_cycles: worst 9 cycles over 1 figures of passing runs (run.test=latency,seed=2.log; at most 11)
   PASS check_targets.erc_top.txd_to_free_cycles: worst 9 cycles over 1 figures of passing runs (run.test=latency,seed=2.log; at most 10)
   PASS check_targets.all.ir_drop_VDD: 2.28% through both levels (erc_slice 0.15%, erc_top 2.14%; at most 3%)
   PASS check_targets.all.ir_drop_VSS: 2.37% through both levels (erc_slice 0.13%, erc_top 2.24%; at most 3%)

``make bus-plan`` wrote ``doc/bus_floorplan.inc``, ``doc/bus_table.inc`` and
``runs/erc_top_buses.png`` from the release layout, and ``make
slice-budgets`` wrote ``doc/slice_budgets.inc``. ``make views`` passed its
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
     - +52.7 ps
     - +11.5 ps (+155.8 ps at TT)
   * - Hold at FF
     - +9.8 ps
     - +5.0 ps
   * - Static drop
     - 0.15%
     - 2.24%
   * - Synthesized cells
     - 3,323
     - 57,282
   * - Placed cells, final
     - 4,428
     - 69,215
   * - Setup repair at placement
     - not counted
     - 955 cells, 1.7% of the synthesized cells (``top_layout_cells.rst``)
   * - Die
     - 64.6 x 109.4 um
     - 417.8 x 167.1 um, 69,827 um2
   * - Mutants caught, all and control logic
     - 86.7%, 85%
     - 100%, 75%
   * - Power, sign-off's workload
     - 28.2 mW
     - 283 mW, with the SRAMs' and register files' power an estimate
   * - DRC
     - 0
     - 275 M4.W.3 markers over the slices' stand-in memories (tool row)

All 275 M4.W.3 markers of ``drc/violations.txt`` lie inside the outlines of
the stand-in memories of the four slices (6 of the 16 carry markers), placed
from the slice's DEF at the four instance origins (a short script over the
marker list, not committed). The README's layout picture,
``runs/erc_top_layout.png``, is the flow's final picture of this run, scaled
to 800 pixels.

Not run or open
---------------

* ``erc_top`` is not signed off: DRC stays open on the M4.W.3 ``tool:`` row,
  retried in this run with sign-off 1.6d (275 markers, all over the slices'
  memories).
* The top's hold margin is +5.0 ps at FF, on scan shift paths inside the
  banks, and its setup margin +11.5 ps at SS.
* Five control-logic mutants of the top survive the bench (75%, against
  the sign-off's floor of 70%), all in the bank cache: ``match_has_inc[0]``
  of bank 2 stuck at 0 in the merge of entry 6, ``allocated[16]`` of bank 3
  and ``allocated[18]`` of bank 0 stuck at 1 for their entries' SRAM
  marks, ``released_file[0]`` of rank 17 in bank 0 stuck at 0, and the
  value taken into ``new_has_inc`` of entry 15 of bank 2 stuck at 0. The
  RTL and the bench are those of release 1.1, whose records do not give
  the control figure. After the release a testbench run ``cache_corners``
  was written that catches 95 and 102 on hand-mutated copies of the RTL,
  and an analysis from the bank chapter's count bound found 103 and 107
  equivalent at depth 19 (entry 18 is never taken, and the rank term of
  entry 17 matters only past the count); 104 stayed uncaught. With it, the
  top's function checks passed again on the release layouts (``--only``,
  control mutants 85%) and the slice signed off again in full (28 passed),
  but as a 13th run it failed sign-off's design check in CI (``bench/runs:
  13 runs (at most 12)``, commit ``0c0d191``), which the ``--only`` run had
  left out. The run was therefore taken out of main again (commits
  ``e2ed551`` to ``a83068b``); it has to be folded into one of the 12 runs.
  The survivors above stand.
* Seven mutants of the slice survive its bench (86.7% over all modules,
  85% in control logic), none with a better test yet: 3 (the clock of
  ``u_table_access.u_access_gate`` inverted), 8
  (``u_ring_node.u_core_reset_sync.stage2`` stuck at 1), 15 (bit 7 of the
  walker's idle pointer stuck at 0), 19, 90 and 106 (terms of the slot wait
  of ``u_table_access``) and 91 (``slot_slice == slice_id`` stuck at 1 in
  ``u_ingress``).
* CI (``.ci/run`` with an empty HOME, in a fresh clone) passed 7 of 7
  steps in 1,204 s at commit ``bb0ac75``, which holds the release and its
  records, while the two ``--release`` runs shared the cores. After the
  testbench run was taken out again, CI passed 7 of 7 steps in 1,028 s at
  ``a83068b``, whose code is that of the release.
