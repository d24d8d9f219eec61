Release 1.3
===========

Release 1.3 is commit ``cfab25f``. Against release 1.2 it changes the
testbench and the build scripts only. The RTL, the constraints and the
layout scripts are those of release 1.2, and so are the layouts:

* the testbench catches more of the mutants that release 1.2 left. New
  phases at the end of ``free_burst``, ``answer_timing`` and
  ``reset_sweep`` catch the top's mutants 95, 102 and 104 and the slice's
  mutants 8 and 15 (``bench_cache_survivors.rst``,
  ``bench_slice_survivors.rst``, ``bench_ring_survivors.rst``). The bench
  keeps its 12 runs;
* ``make signoff`` runs its phases from ``scripts/signoff_run.sh``, and CI's
  lanes run their steps through ``scripts/run_steps.sh``. The bus plan's
  commit is read at the start of the run, before sign-off renews
  ``runs/signoff.csv``, so it no longer names a dirty tree.

In a fresh clone of that commit with an empty ``build/``, ``make signoff``
ran every step in one piece and exited 0 (5,138 s, 86 minutes, on 15 cores
that it shared with two sign-off runs of the ECO revision and a function
check of both levels). It was followed by ``make views`` and ``signoff run
--release`` on each level, each with its own output folder. The slice's
``--release`` run started while the slice's own sign-off of ``make
signoff`` was still running, on the same layout.

Verdicts
--------

.. code-block:: text

   slice          PASS, 40 s
   signoff-slice  SIGNOFF PASS erc_slice: 27 passed; not applicable: frozen, antenna,
                  rebuilt, levels, goals, faults, record
   top            PASS, 508 s
   signoff-top    SIGNOFF OPEN erc_top (not signed off): 28 passed; open: drc;
                  not applicable: frozen, antenna, rebuilt, faults, record
     OPEN  drc  fail rule/M4.W.3: 275 markers [open: tool: ...]
   bus-routes, flat-timing, slice-budgets, bus-plan, scan-sim, xprop-sim,
   check-targets  PASS

   signoff run --release, erc_slice: SIGNOFF PASS erc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run --release, erc_top:   SIGNOFF FAIL erc_top (not signed off): 29 passed; failed: drc (the M4.W.3 tool row, which --release does not accept as open)

Excerpts of the sign-off runs and of the flat timing stand in
``runs/signoff_excerpts/``.

What differs from release 1.2
-----------------------------

The layouts are the same. The routed top's DEF has the same SHA-256
(``e6291cbce834``) as release 1.2's, and every figure that sign-off
records in ``runs/signoff.csv`` came out equal, so the file is unchanged.
Setup, hold, power, static drop, cell counts, wire length and the 275
M4.W.3 markers equal release 1.2's. Only the bench's own figures differ:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Mutants caught, slice, all and control logic
     - 86.7%, 85%
     - 93.3%, 85%
   * - Mutants caught, top, all and control logic
     - 100%, 75%
     - 100%, 90%
   * - ``FIGURE cycles`` of ``free_burst``, ``answer_timing``,
       ``reset_sweep``
     - 94,537, 37,982, 69,914
     - 100,339, 64,894, 81,578

Every other ``FIGURE`` line of the 12 runs is unchanged, since the new
phases come after each run's own checks. The slice's control-logic figure
stays at 85%, since its two new catches (8 and 15) belong to the draw over
all modules, and the control draw's survivors 90, 91 and 106 remain. ``doc/bus_floorplan.inc`` now names commit
``cfab25f``, where release 1.2's named ``6691041-dirty``.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 10 45 35

   * - Level
     - Mutant
     - Outcome
     - Record
   * - top
     - 95, 102, 104
     - caught by the phases at the end of ``free_burst``
     - ``bench_cache_survivors.rst``
   * - top
     - 103, 107
     - survive; equivalent at depth 19 by the bank chapter's count bound
       (entry 18 is never taken, and the rank term of entry 17 matters only
       past the count). Argued, not proved by a tool
     - ``bench_cache_survivors.rst``
   * - slice
     - 8, 15
     - caught by ``reset_sweep`` (requests inside a core reset of minimum
       length) and ``answer_timing`` (lists over the whole of both tables)
     - ``bench_ring_survivors.rst``, ``bench_slice_survivors.rst``
   * - slice
     - 3
     - survives; in the zero-delay simulation its registers load the held
       operands half a cycle early and are read only in the slot
     - ``bench_ring_survivors.rst``
   * - slice
     - 19, 90, 106, 91
     - survive; a slot is granted 6 or 8 cycles after its start while
       exactly one slice waits for it, since the ring host keeps one
       request outstanding. Argued, not proved by a tool
     - ``bench_ring_survivors.rst``, ``bench_slice_survivors.rst``

Project checks
--------------

Every project check passed with the figures of release 1.2: flat timing
setup +11.5 ps at SS and hold +5.0 ps at FF in both modes, every slice
budget with at least 15.4 ps of margin, the bus plan (worst 5.1 ps on
``txd_to_banks``), the scan shift simulation through every chain, the
four-state simulation, and the target check (86,927 placed cells, SLVT
3.6%, static drop 2.28% on VDD and 2.37% on VSS). ``make views`` wrote the hand-off views of both levels and passed its check
on both (53 s).

Not run or open
---------------

* ``erc_top`` is not signed off: DRC stays open on the M4.W.3 ``tool:``
  row, retried in this run with sign-off 1.6d (275 markers, all over the
  slices' stand-in memories, as in release 1.2).
* The top's margins are unchanged: hold +5.0 ps at FF and setup +11.5 ps
  at SS.
* Seven mutants survive, two of the top and five of the slice, each with
  its argument in the records above. None of the arguments was proved by
  a tool, and no run breaks the ring host's one-request rule to show the
  slot-wait mutants changing an output.
