Release 1.0
===========

Release 1.0 is commit ``3d29bfc``. In a fresh clone of that commit with an
empty ``build/``, ``make signoff`` ran every step in one piece
(3,659 s, 61 minutes, on 15 cores), followed by ``make views`` and ``signoff run --release`` on
each level, each with its own output folder. The run recorded its figures
in ``runs/signoff.csv`` (``--record``) and rewrote the top's feed points in
``signoff/erc_top.toml`` from the final DEF, and both files are committed as
the run left them.

A first clean run at commit ``b744d58`` failed one item, which decided the
last change before the release:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst rebuffer13504/A 0.3246 ns (at most 0.32)
   SIGNOFF FAIL erc_top (not signed off): 27 passed; failed: electrical; open: drc

The ECO round's design repair took only nets within 5% of their slew limit
by the flow's own extraction, and that net read 324.6 ps at sign-off. The
repair now aims 10% below the limit and runs again after the Vt recovery
(commit ``3d29bfc``). A copy of the first run's layout repaired that way
passed sign-off's electrical check alone, and the release run passes it.

Verdicts
--------

.. code-block:: text

   slice        PASS, 36 s
   signoff-slice  SIGNOFF PASS erc_slice: 27 passed; not applicable: frozen, antenna,
                  rebuilt, levels, goals, faults, record
   top          PASS, 658 s
   signoff-top  SIGNOFF OPEN erc_top (not signed off): 28 passed; open: drc;
                  not applicable: frozen, antenna, rebuilt, faults, record
     OPEN  drc  fail rule/M4.W.3: 762 markers [open: tool: ...]
   bus-routes   PASS, 18 s
   flat-timing  FAIL, 285 s
   slice-budgets FAIL, 0 s
   bus-plan     PASS, 2 s
   scan-sim     PASS, 16 s
   xprop-sim    PASS, 2 s
   check-targets PASS, 8 s
   make signoff exit 2 after 3659 s

   signoff run --release, erc_slice: SIGNOFF PASS erc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run --release, erc_top:   SIGNOFF FAIL erc_top (not signed off): 29 passed; failed: drc (the M4.W.3 tool row, which --release does not accept as open)

Project checks
--------------

Flat timing read both levels with their extracted parasitics, each slice
under its instance, at SS and FF in both modes:

.. code-block:: text

   PASS flat_timing.func.setup.all_paths: 3.8 ps at SS, ending at u_bank2/g_sram[1].u_rmw.u_counters.u_regfile/wdata_in[63]
   PASS flat_timing.func.hold.all_paths: 6.1 ps at FF, ending at u_bank2/u_cache.match_forward[6]$_DFF_P_/SI
   PASS flat_timing.shift.setup.all_paths: 355.1 ps at SS
   PASS flat_timing.shift.hold.all_paths: 6.1 ps at FF
   PASS flat_timing.func.setup.inside_slices: 140.8 ps at SS
   FAIL flat_timing.func.setup.budget.ring_reset_n: input max budget 300 ps, 303.0 ps outside at u_slice0/ring_reset_n, margin -3.0 ps (4 pins)
   FAIL flat_timing.shift.setup.budget.ring_reset_n: input max budget 300 ps, 303.0 ps outside at u_slice0/ring_reset_n, margin -3.0 ps (4 pins)
   FAIL slice_budgets.func: ring_reset_n max margin -3.0 ps at u_slice0/ring_reset_n
   FAIL slice_budgets.shift: ring_reset_n max margin -3.0 ps at u_slice0/ring_reset_n

Every bus meets setup and hold flat (worst 6.2 ps, ``txd_to_copies`` hold
in the shift mode). The one miss is the top's leg to the ring reset pin of
``u_slice0``, 3.0 ps over the slice's budget of 300 ps. The scan shift
simulation flushed all 20 top chains and the 4 chains of each slice, and
the four-state simulation found every control output known after reset.
The target check passed every item:

.. code-block:: text

   PASS check_targets.all.slvt_share: 3.8% (3891 SLVT of 102162 cells, four slices and the top; at most 25%)
   PASS check_targets.all.placed_cells: 102162 (four slices of 4319 and the top's 84886; 103000 +/- 5%)
   PASS check_targets.erc_slice.utilization: 54.8% (cells 856 um2 and macros 2809 um2 over a core of 6691 um2; 54 +/- 2)
   PASS check_targets.erc_top.channels: channels 11.88, 11.88, 11.88 um wide (at most 12)
   PASS check_targets.erc_top.outline: 417.8 by 167.1 um, 2.50 to 1 (2.5 +/- 0.1)
   PASS check_targets.erc_top.desc_to_copy_cycles: worst 9 cycles (at most 11)
   PASS check_targets.erc_top.txd_to_free_cycles: worst 9 cycles (at most 10)
   PASS check_targets.all.ir_drop_VDD: 2.29% through both levels (erc_slice 0.15%, erc_top 2.14%; at most 3%)
   PASS check_targets.all.ir_drop_VSS: 2.41% through both levels (erc_slice 0.17%, erc_top 2.24%; at most 3%)

``make bus-plan`` wrote ``doc/bus_floorplan.inc``, ``doc/bus_table.inc`` and
``runs/erc_top_buses.png`` from the release layout, and ``make
slice-budgets`` wrote ``doc/slice_budgets.inc``. The bus plan names the
commit as ``3d29bfc-dirty``, because the run had already rewritten
``runs/signoff.csv`` and the top's feed points when it read the checkout.

Views
-----

``make views`` wrote the GDS, LEF, Liberty at three corners (each in a
session of its own), netlist, SPEF at three corners, the SDC of both modes
and the database of each level, and its check passed:

.. code-block:: text

   VIEWS PASS erc_slice
   VIEWS PASS erc_top

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``erc_slice``
     - ``erc_top``
   * - Setup at SS, functional
     - +51.5 ps
     - +3.8 ps
   * - Hold at FF
     - +7.6 ps
     - +6.1 ps
   * - Static drop
     - 0.17%
     - 2.24%
   * - Synthesized cells
     - 3,285
     - 57,282
   * - Placed cells, final
     - 4,319
     - 84,886
   * - Die
     - 64.6 x 109.4 um
     - 417.8 x 167.1 um, 69,827 um2
   * - Mutants caught
     - 86.7%
     - 100%
   * - Power, sign-off's workload
     - 28.2 mW
     - 282 mW, with 4 mW for each active SRAM (an estimate)
   * - DRC
     - 0
     - 762 M4.W.3 markers over the slices' stand-in memories (tool row)

The drop and power figures rest on the register files' and SRAMs'
typical-only abstract models and are estimates. The layout picture of the
README, ``runs/erc_top_layout.png``, is the flow's final picture of this
run, scaled to 800 pixels.

Not run or open
---------------

* ``erc_top`` is not signed off: DRC stays open on the M4.W.3 ``tool:`` row.
  All 762 markers of ``drc/violations.txt`` lie inside the outlines of the
  16 stand-in memories of the four slices, placed from the slice's DEF at
  the four instance origins (a short script over the marker list, not
  committed).
* The ring reset leg to ``u_slice0`` misses the slice's budget by 3.0 ps
  (flat timing and slice budgets). A budget of 350 ps is the next step; it
  was not tried, since it needs the slice laid out and signed off again.
* The top's setup slack is +3.8 ps at SS, and the flow read +3.5 ps after
  its ECO round, so the layout closes with little margin.
* Setup repair adds about 20,500 cells at placement, 36% of the top's
  synthesized cells, where logic that fits the clock would need a few
  percent (``runs/top_outline_depth19.rst``).
* CI (``.ci/run`` with an empty HOME, in a fresh clone) passed 7 of 7
  steps in 949 s at commit ``b744d58`` and again in 953 s at ``29ce977``,
  which holds the release and its records.
