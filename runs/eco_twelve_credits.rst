ECO: twelve copy credits after a core reset
===========================================

In release 1.4 each copy link of a slice starts with 12 credits after a
core reset, where release 1.3 starts with 16. The RTL change is one reset
value in ``slice_copy_port`` (``eco/rtl.patch``). The release's RTL,
constraints and flow stay as they are, so ``make`` still rebuilds the
release 1.3 databases, and the change is made as an ECO on the routed
slice (``eco/layout.mk``, ``make eco``). The top's layout is not changed.

Method
------

``make eco-slice-synth`` synthesizes the patched RTL with the release's
synthesis script and settings. ``eco/cones.py`` then compares the new
netlist with the routed slice's netlist. It gives every net a signature by
random simulation (8,192 patterns over register outputs, ports and memory
outputs), finds the registers of ``u_copy_port.credits`` whose next state
changed, and traces each changed register's fan-in cone in the new netlist
back to the first nets whose signature a net of the routed slice has. Only
the gates behind those nets are new. Equivalence of the result is proved
by sign-off's ``equiv`` and ``rtl`` checks, not by the signatures.

``eco/slice_eco.tcl`` runs the round on the release's ``6_final.odb``, read
with its own extraction:

#. the new gates are created and wired to the reused nets, and the changed
   registers are moved to their new data nets;
#. gates whose outputs drive nothing are removed, back through their
   inputs until a net still has a load;
#. each new gate starts at its register, the fill within 2 um and a row of
   it is taken out, every other cell is set to ``LOCKED`` for
   ``detailed_placement`` and back to ``PLACED`` after it;
#. the wires of every net whose pins changed are destroyed, and incremental
   global routing and ``detailed_route`` route them anew;
#. the gaps are filled again.

A database is written after each stage (``eco_1_netlist.odb``,
``eco_2_place.odb``, ``eco_3_route.odb``, then ``6_1_fill.odb``). The
flow's own final report and GDS merge then extract the slice and write its
DEF, netlist and GDS, and the views are written from an SDC without
``set_driving_cell``, one session for each corner, as the release's are.
For the top, the flow's final report and GDS merge run again on the
release's filled top database, with the ECO'd slice's LEF, Liberty and GDS.

The patch's cones
-----------------

The reset value 16 is ``10000`` and 12 is ``01100``, so bits 0 and 1 keep
their next state, bits 2 and 3 now reset to 1 and bit 4 to 0. In both
netlists each of these bits is the sum of the credit adder (a full adder's
inverted sum ``SN``) gated by the core reset in one gate, so the cone that
changes is that gate alone:

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value, 1.3 to 1.4
     - Removed gate
     - Added gate
     - Its inputs
   * - ``u_copy_port.credits[0]``, ``[1]``
     - 0, 0
     - none
     - none
     -
   * - ``u_copy_port.credits[2]``
     - 0 to 1
     - ``_5180_`` NOR2x1
     - ``eco_cell_0`` NAND2x1
     - adder sum ``_3404_``, core reset ``net181``
   * - ``u_copy_port.credits[3]``
     - 0 to 1
     - ``_5182_`` AND2x2
     - ``eco_cell_1`` OR2x2
     - adder sum ``_3407_``, inverted core reset ``_2149_``
   * - ``u_copy_port.credits[4]``
     - 1 to 0
     - ``_5184_`` OR2x2
     - ``eco_cell_2`` AND2x2 (SLVT)
     - adder sum ``_3410_``, core reset ``net181``

.. code-block:: text

   unchanged u_copy_port.credits[0]
   unchanged u_copy_port.credits[1]
   changed u_copy_port.credits[2]: register u_copy_port.credits[2]$_SDFF_PP0_, old data net _3405_
   changed u_copy_port.credits[3]: register u_copy_port.credits[3]$_SDFF_PP0_, old data net _3408_
   changed u_copy_port.credits[4]: register u_copy_port.credits[4]$_SDFF_PP1_, old data net _3411_
   registers changed: 3
   gates in the old cones: 64
   gates added: 3 (AND2x2_ASAP7_75t_SL, NAND2x1_ASAP7_75t_L, OR2x2_ASAP7_75t_L)
   nets reused: 5

The 64 gates of the old cones are the whole fan-in of the three data pins
back to registers and ports (the adder, the issue decision of the walk
queue and the reset), of which all but the three reset gates still serve.
The registers keep their instance names, whose suffix gives the release's
reset value, so that the clock tree's sinks and the placement stay as
they are. The new netlist names them after the new values.

The goals of the ECO's sign-off configuration follow from these cones:

* cells added, at most 3: one reset gate for each changed register;
* cells removed, at most 3: the reset gate that each replaces;
* cells moved, 0: every other cell is locked;
* nets rerouted, at most 15: the 3 old and 3 new data nets, and the nets
  that the new and removed gates read, 6 input pins each, of which the 3
  adder sums are read by both (6 + 6 - 3 = 9).

The cones lie inside the slice, so the top's configuration holds each of
the four figures to 0, and freezes its netlist, placement, base layers,
clock tree, pins, pin order, outline and the wires and vias of M1 to M9.

``eco/cones.py`` was seen to stop on a bad input: given the release's own
synthesized netlist in place of the patched one, it finds every credit
register unchanged and exits 1 with "no register among the patterns has a
changed next state".

Results
-------

.. code-block:: text

   eco: removed _5180_ (NOR2x1_ASAP7_75t_L)
   eco: removed _5182_ (AND2x2_ASAP7_75t_L)
   eco: removed _5184_ (OR2x2_ASAP7_75t_L)
   eco: 32 fill cells taken out around the new cells
   eco: 0 cells of the release moved
   eco: 3 cells added, 3 removed, 0 moved, 9 nets routed anew: _2149_ _3404_ _3407_ _3410_ eco_net_0 eco_net_1 eco_net_2 net181 net290
   [INFO DRT-0199]   Number of violations = 0.

The router left no violation after its second iteration (one M4 spacing
marker in the first). The new gates were placed within 0.6 um of their
starting points. Sign-off's frozen check counts 12 nets rerouted, the 9
above and the 3 old data nets that were removed. ``make eco-slice``, from
synthesis to the three corner views, took 16 s, and ``make eco-top`` 18 s.

Setup is at SS and hold at FF, both in the functional mode. Sign-off's
figures of the release are those of release 1.2's ``make signoff``
(``runs/signoff.csv``), on the same layouts that release 1.3 rebuilds. The
flow's own figures come from ``make eco-slice-timing`` for the slice (the
flow's extraction, functional mode) and ``make eco-top-timing`` for the top
(the release's stage report, with the test controls free).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO (release 1.4)
   * - Slice setup, sign-off
     - +52.7 ps
     - +52.6 ps
   * - Slice hold, sign-off
     - +9.8 ps
     - +9.8 ps
   * - Slice setup and hold, flow (SS, FF)
     - +51.3 ps, +9.7 ps
     - +51.2 ps, +9.7 ps
   * - Slice hold at SS, setup at FF, flow
     - +23.2 ps, +131.8 ps
     - +23.2 ps, +131.8 ps
   * - Slice cells added, removed, moved
     -
     - 3, 3, 0
   * - Slice nets rerouted (sign-off)
     -
     - 12
   * - Slice cell area, wire length
     - 837.9 um2, 44,131 um
     - 837.9 um2, 44,168 um
   * - Slice power (workload)
     - 28.19 mW
     - 28.19 mW
   * - Top setup, sign-off
     - +11.5 ps
     - +11.5 ps
   * - Top hold, sign-off
     - +5.0 ps
     - +5.0 ps
   * - Top setup and hold, flow
     - +4.77 ps, +5.13 ps
     - +4.77 ps, +5.13 ps
   * - Top cells added, removed, moved, nets rerouted
     -
     - 0, 0, 0, 0

The worst path into the changed registers at SS ends at ``credits[4]``
through the new gate, with 182 ps of slack, as
``build/eco/slice/timing_eco.log`` shows:

.. code-block:: text

   55.18  961.06 v _5183_/SN (FAx1_ASAP7_75t_L)
   27.06  988.12 v eco_cell_2/Y (AND2x2_ASAP7_75t_SL)
    0.04  988.16 v u_copy_port.credits[4]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)

The slice's LEF view is the release's, line for line. Its Liberty views
were written anew, and the top is timed with them. The top's DEF, as the
final report writes it again, equals the release's apart from its header
line.

Sign-off
--------

.. code-block:: text

   signoff run signoff/erc_slice_eco.toml --out build/signoff/erc_slice_eco -j 4 --record
   SIGNOFF PASS erc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   signoff run signoff/erc_top_eco.toml --out build/signoff/erc_top_eco -j 4 --record
   FAIL  drc          3 of 4 items passed, 4150 s
           fail rule/M4.W.3: 275 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL erc_top_eco (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, faults, record

The top's only failure is the M4.W.3 rule, with 275 markers, the count of
the release 1.2 top. All of them lie inside the outlines of the slices'
stand-in memories, which is the tool row that the release's top carries in
``signoff/pending``. The row for the ECO's configuration
(``erc_top_eco:drc:rule/M4.W.3``) was written while this run was under
way, and the run did not take it up, so its verdict is FAIL and not
OPEN. The clean run of release 1.4 (``release_1_4.rst``) read the row and
gave ``SIGNOFF OPEN erc_top_eco: 29 passed; open: drc``.

On the patched RTL, the patched testbench's workload run measured 4,000
copies per 1,000 cycles at the top, and its latency runs 9 cycles from
descriptor to first copy and 9 from last decrement to freed handle (at
most 11 and 10).

Flat timing across both ECO levels (``make flat-timing``, which judges the
ECO revision by default, from the two sign-off runs) passed every item in both modes at both corners, with no
slice budget missed:

.. code-block:: text

   PASS flat_timing.func.setup.all_paths: 11.5 ps at SS, ending at u_bank3/g_sram[2].u_rmw.u_counters.u_regfile/wdata_in[60]
   PASS flat_timing.func.setup.inside_slices: 121.2 ps at SS, ending at u_slice3/u_node_ram1.u_ram/ce_in
   PASS flat_timing.func.hold.all_paths: 5.0 ps at FF, ending at u_bank0/u_cache.g_entry[8].delta_q[7]$_DFF_P_/SI
   PASS flat_timing.func.hold.inside_slices: 9.8 ps at FF, ending at u_slice1/u_copy_port.credit_in$_SDFF_PP0_/SI

The excerpts stand in ``runs/signoff_excerpts/erc_slice_eco.txt`` and
``erc_top_eco.txt``.

A first whole run of the slice, with a design file that still named the
release's testbench, failed its bench in ``ring_traffic`` and
``credit_stall`` on the 16-credit expectation ("stalled link 1 holds 12
copies, expected 16"), and with it coverage, mutants and gate simulation.
Every layout, timing and logic check passed in that run too. The run
above uses the ECO's design file, whose testbench expects 12 credits.

What failed or stayed unchecked
-------------------------------

* The figures of this section come from the ECO's development runs. The
  clean run of release 1.4 gave the same ECO figures and verdicts, and ran
  every project check on the ECO's layouts, all of which passed; ``make
  eco-views`` wrote and checked the hand-off views of both ECO levels
  (``release_1_4.rst``).
* The signatures of ``eco/cones.py`` only select the nets to reuse. That
  the patched slice equals the patched RTL rests on sign-off's ``equiv``
  and ``rtl`` checks, which passed. The script reads netlists with named
  connections only, and stops on an ``assign``.
* The slice's DRC ran on 36 of the die's 77 windows, as sign-off draws them.
