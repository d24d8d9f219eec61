Release 1.4
===========

Release 1.4 is commit ``0cec6bd``, the twelve-credit ECO of release 1.3.
Each copy link of a slice starts with 12 credits after a core reset, where
release 1.3 starts with 16, because the egress queue managers' copy input
buffers now hold 12 copies per link (``doc/interface.rst``, Copy link
credits). The RTL, the constraints and the layout scripts are release
1.3's, so ``make`` builds release 1.3's databases first. The change then
comes as patches and a scripted ECO:

* ``eco/rtl.patch`` changes the reset value of the credit counter in
  ``slice_copy_port``, and ``eco/tb.patch`` gives the testbench's queue
  managers 12 copies per link, with a failure on a 13th outstanding copy
  and a workload at the queue managers' turnaround limits
  (``eco_twelve_credits_bench.rst``);
* the ECO of the routed slice replaces three reset gates of the credit
  counter, with every other cell locked and only the changed nets routed
  again, and the top's layout takes the ECO'd slice's views and GDS
  unchanged (``eco_twelve_credits.rst``);
* ``signoff/erc_slice_eco.toml`` and ``signoff/erc_top_eco.toml`` sign off
  the ECO revision, with the release's locked limits, a ``[frozen]`` table
  that starts from the release's databases, and goals on the cells added,
  removed and moved and the nets rerouted.

In a fresh clone of that commit with an empty ``build/``, ``make signoff``
ran every step in one piece and exited 0 (5,606 s, 93 minutes, on 15 cores
that it shared with two CI runs and, from the ECO's slice on, with the
``--release`` runs). It built the slice, patched the RTL and the testbench,
ran the ECO of the routed slice and signed it off beside the top's layout,
merged the top again with the ECO'd slice, signed it off, and ran every
project check on the ECO revision's layouts. It was followed by ``make
eco-views`` and ``signoff run --release`` on each ECO configuration, each
with its own output folder. Each ``--release`` run started once its level's
ECO layout was built, while the sign-off runs of ``make signoff`` went on.
A first clean run, at ``4c9898f``, failed the slice's design check on a
missing ``build/eco/tb``, since its ECO lane patched only the RTL. It was
stopped, and ``0cec6bd`` patches the testbench in the same lane.

Verdicts
--------

.. code-block:: text

   slice          PASS, 42 s
   eco-patch      PASS, 0 s
   eco-slice      PASS, 20 s
   signoff-slice  SIGNOFF PASS erc_slice_eco: 29 passed; not applicable: antenna,
                  rebuilt, levels, faults, record
   top            PASS, 656 s
   eco-top        PASS, 19 s
   signoff-top    SIGNOFF OPEN erc_top_eco (not signed off): 29 passed; open: drc;
                  not applicable: antenna, rebuilt, faults, record
     OPEN  drc  fail rule/M4.W.3: 275 markers [open: tool: ...]
   bus-routes, flat-timing, slice-budgets, bus-plan, scan-sim, xprop-sim,
   check-targets  PASS

   signoff run --release, erc_slice_eco: SIGNOFF PASS erc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run --release, erc_top_eco:   SIGNOFF FAIL erc_top_eco (not signed off): 30 passed; failed: drc (the M4.W.3 tool row, which --release does not accept as open)

``make eco-views`` wrote the hand-off views of both ECO levels (GDS, LEF,
Liberty for each corner, netlist, SPEF, SDC and database) under
``build/eco/views`` and passed its check on both (39 s). Excerpts of the
sign-off runs and of the flat timing stand in ``runs/signoff_excerpts/``
(``*_eco*.txt``).

ECO figures
-----------

Sign-off's ``frozen`` check compared each level with the release's
database. The slice passed 7 items, with its placement's three removed
gates under ``except``, and the top all 25. Its goals hold the ECO to the
bounds that ``eco_twelve_credits.rst`` derives from the patch's cones:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - ``erc_slice_eco``
     - ``erc_top_eco``
   * - Cells added
     - at most 3, top 0
     - 3
     - 0
   * - Cells removed
     - at most 3, top 0
     - 3
     - 0
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - at most 15, top 0
     - 12
     - 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Slice setup at SS, hold at FF
     - +52.7 ps, +9.8 ps
     - +52.6 ps, +9.8 ps
   * - Top setup at SS, hold at FF
     - +11.5 ps, +5.0 ps
     - +11.5 ps, +5.0 ps
   * - Flat timing, setup and hold, both modes
     - +11.5 ps, +5.0 ps
     - +11.5 ps, +5.0 ps
   * - Least slice budget margin
     - 15.4 ps
     - 15.4 ps
   * - Placed cells, SLVT share
     - 86,927, 3.6% (3,149 SLVT)
     - 86,927, 3.6% (3,153 SLVT)
   * - Static drop through both levels, VDD and VSS
     - 2.28%, 2.37%
     - 2.30%, 2.38%
   * - Power, sign-off's workload, slice and top
     - 28.2 mW, 283 mW
     - 28.4 mW, 285 mW
   * - Copies per 1,000 cycles, ``workload`` and ``random_banks``
     - 4,000
     - 4,000, and 1,000 on every link at the turnaround limits
   * - Descriptor to first copy, last decrement to freed handle
     - 9, 9 cycles
     - 9, 9 cycles
   * - Mutants caught, slice, all and control logic
     - 93.3%, 85%
     - 93.3%, 85%
   * - Mutants caught, top, all and control logic
     - 100%, 90%
     - 100%, 90%
   * - DRC at the top
     - 275 M4.W.3 (tool row)
     - 275 M4.W.3 (tool row)

The new SLVT cell is the ECO's AND gate of ``credits[4]``. Power and
static drop differ because the patched testbench's workload is longer (the
turnaround phases) and gives sign-off other activity. The same seven
mutants survive as in release 1.3, none in ``slice_copy_port``. The bus
plan and slice budgets were written again from the ECO revision
(``doc/bus_floorplan.inc`` names ``build/eco/top/final.def`` at commit
``0cec6bd``), with the same least margins. The layout picture of the
README is release 1.3's, since the ECO moves no cell of the top and changes
three cells in each slice.

Continuous integration
----------------------

CI now has a fourth lane, the patched testbench and the slice's mutants on
the patched RTL (``signoff/erc_slice_eco.toml --only design,bench,mutants``).
``.ci/run`` with an empty HOME in a fresh clone passed 8 of 8 steps at each
commit it ran on:

.. list-table::
   :header-rows: 1

   * - Commit
     - Cores: top, slice, ECO slice
     - Time
     - Machine
   * - ``e64587e``
     - 6, 2, 3
     - 1,754 s
     - shared with ``make signoff`` of release 1.4
   * - ``0cec6bd``
     - 6, 2, 3
     - 1,560 s
     - shared with ``make signoff`` of release 1.4
   * - ``dfc20a4``
     - 6, 3, 3
     - 1,430 s
     - shared with the top's ``--release`` run for 20 minutes
   * - ``346bbcd``
     - 6, 3, 3
     - 1,461 s
     - quiet; lanes 1,185 s, 1,460 s and 1,037 s
   * - ``dadb2af``
     - 7, 5, 3
     - 1,365 s
     - quiet; lanes 1,364 s, 1,036 s and 1,258 s

The new test phases made the slice's bench and mutants the longest lane,
so ``dadb2af`` gives the lanes cores in proportion to their measured work.
That took the slice's lane from 1,460 s to 1,036 s, but the top's and the
ECO's lanes slowed as the cores filled, and the whole run still took 1,365
s, 2.75 minutes over the aim of 20 minutes.

Not run or open
---------------

* ``erc_top_eco`` is not signed off: DRC stays open on the M4.W.3
  ``tool:`` row, with the 275 markers of release 1.3, all inside the slices'
  stand-in memories. ``erc_slice_eco`` signs off.
* The queue managers' turnaround limits of 5 and 7 cycles are a rule of the
  interface that the requirements do not give. Each queue manager's
  turnaround must be confirmed before the ECO is integrated
  (``doc/design_review.rst``, E2).
* A credit pulse in the one counted cycle before ``desc_ready`` first rises
  after a core reset is not tested (E3). A correct queue manager sends none
  there.
* The top's margins stay at +5.0 ps of hold and +11.5 ps of setup.
* Seven mutants survive, each with the argument of ``release_1_3.rst``.
* ``signoff/pending`` holds this run's one miss, the M4.W.3 row of
  ``erc_top_eco``. Release 1.3's row for ``erc_top`` was taken out, since
  this run signs off only the ECO configurations. A run with
  ``REVISION=release`` would show that row's 275 markers again, as
  ``release_1_3.rst`` records them.
* CI misses its aim of 20 minutes: 1,365 s on a quiet machine at
  ``dadb2af``, with the ECO's lane added.
