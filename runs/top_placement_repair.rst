Top: setup repair at placement
==============================

Release 1.0 placed 20,326 cells of setup repair at the top, 36% of the
57,312 synthesized cells, and read -118.0 ps at placement. The three
variants below were run on the release's netlist (commit ``3d29bfc``) and
the slice laid out against the 350 ps ring reset budget. They change only
the layout settings, at four threads, in the working build folder. Runs B
to D are not in the release flow; run E, below, is that of release 1.2.

Cause
-----

The cells were counted in the placement databases of release 1.0 by the
names that the steps give them. The 19,826 buffers named ``rebuffer`` were
all present after global placement, before the placement's own design and
setup repair, which added 659 remapped gates and no buffer. They come from
the timing-driven placer, which buffers and sizes at two of its overflow
steps and keeps those changes. It times every path there on the wires of a
half-spread placement, scan_en to every scan flop and clock gate included,
since the layout's constraints leave the test controls free. By location,
10,400 of them lie in the banks' own hierarchy, 4,800 more are top cells in
the bank regions, and 4,100 lie elsewhere.

Runs
----

Run B keeps none of the placer's changes (``GPL_KEEP_OVERFLOW = 0``), so
design and setup repair start from the settled placement. Run C also skips
the repair at global route (``SKIP_INCREMENTAL_REPAIR = 1``), which leaves
design, hold and setup repair after routing to the ECO round. Run D adds
two hold margins to the layout's own constraints of run C: 40 ps at the
slices' ``clk`` pins and 100 ps on ``ring_clk``. Slacks are the flow's own
reports at SS (setup) and FF (hold), and sign-off's where it ran.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0
     - Run B
     - Run C
     - Run D
   * - Setup at placement
     - -118.0 ps
     - +7.6 ps
     - +7.6 ps
     - -1.6 ps
   * - Setup repair at placement
     - 20,326 cells (36%)
     - 1,117 cells (1.9%)
     - 1,117 cells (1.9%)
     - not counted
   * - Design repair at placement
     - 1,235 cells
     - 5,195 cells
     - 5,195 cells
     - not counted
   * - Cells at placement
     - 78,112
     - 63,409
     - 63,409
     - 63,426
   * - Setup after the clock tree
     - -137.8 ps
     - -46.2 ps
     - -46.2 ps
     - -83.6 ps
   * - Global route
     - no overflow
     - overflow, stopped
     - no overflow
     - no overflow
   * - Detailed route
     - clean
     - not run
     - clean
     - 27 violations
   * - Final cells
     - 84,886
     - not routed
     - 69,141
     - not finished
   * - Top sign-off, setup and hold
     - +3.8 ps, +6.1 ps
     - not run
     - +9.0 ps, +0.7 ps
     - not run
   * - Flat timing, hold at FF
     - +6.1 ps
     - not run
     - -10.3 ps
     - not run

At placement, run B meets every path with the ideal clock, the bank and
transmit-done port paths included, and its setup repair is 1,117 remapped
gates. Its repair at global route then read 13,955 slew violations and
12,468 long wires on the global routes, added 33,510 buffers in 30,004 nets
and left an overflow of 692,612 (``GRT-0232``). In release 1.0 the same
step had no room for its cells and took its changes back.

Run C routed clean. On the extracted wires the ECO round found one slew
violation where global route had read 13,955, and added 209 hold buffers
and 7 repair buffers. Its sign-off (own output folder, no record) passed
every check of the top but two: ``levels`` (the slice's report in the build
folder was a run that failed only its record) and ``record`` (cell area
10,924 um2 against 11,624, wire length 745,880 um against 895,980). DRC
was open on the ``M4.W.3`` tool row alone, with 483 markers. Flat timing met
setup at SS in both modes, but failed hold at FF::

  FAIL flat_timing.func.hold.all_paths: -10.3 ps at FF, ending at u_slice3/u_ingress.data[28]$_DFF_P_/D
  FAIL flat_timing.func.hold.budget.in_desc_data[*]: input min budget 0 ps, -22.4 ps outside at u_slice3/in_desc_data[28], margin -22.4 ps (192 pins)
  FAIL flat_timing.func.hold.budget.ring_out_valid: output min budget 0 ps, -3.9 ps outside at u_slice3/ring_out_valid, margin -3.9 ps (4 pins)
  FAIL flat_timing.func.hold.budget.ring_out_data[*]: output min budget 0 ps, -30.7 ps outside at u_slice3/ring_out_data[5], margin -30.7 ps (64 pins)

The same rows failed in the shift mode. Through the slice's fast timing
view the top read +12.9 ps of hold at ``u_slice3/in_desc_data[28]``, 23 ps
better than flat timing, and the ring outputs' legs at the top are shorter
than the slice's minimum budget allows. In release 1.0 the hold repair at
global route, with its 5 ps margin and 2,202 buffers, covered both.

Run D keeps those margins in the layout's constraints. The pin margin was
checked first on run C's database, where it lowered the hold slack at
``u_slice3/in_desc_data[28]`` from +12.9 to -19.1 ps, as intended. The
placement came out different (-1.6 ps on one port path), the clock tree's
hold buffers took 83.6 ps of setup, and the detailed route left 27
violations after six rounds, shorts on eight nets in the banks. It was
stopped before the ECO round.

Register stage in the transmit-done port
----------------------------------------

A head register per link ahead of the send decision was built and run on
the port's unit testbench, the full testbench in both simulators and the
random_banks case (1,000 descriptors, 4,000 copies and 4,000 decrements per
1,000 cycles). At synthesis it took the port's worst path from -77.5 to
+54.5 ps for 1,006 more cells, and the transmit-done to free latency from
9 to 10 cycles, the bound. Two forms that kept the port cycle for cycle
equal ended at -93 and -91 ps, since a head can be the transfer that the
port register took at the last edge. The stage is not in the design: in
run B the port meets at placement without it, and it would leave the
latency bound no margin.

Flat timing across the slices' edges
------------------------------------

The flat timing that failed run C read each level's parasitics as two
networks. A net across a slice's edge kept the top's network, whose loads
inside the slice are not among its nodes, so the timer gave the top's wire
no delay up to the slice's first cell and the slice's wire none at all
(report_parasitic_annotation: 607 partly annotated drivers). On run C's
database the path to ``u_slice3/u_ingress.data[28]`` read 0.00 ps of wire
from ``load_slew97332`` to ``u_slice3/input27``, where the top's own view
reads 21.2 ps and a slew of 70.8 ps, and the slice's clock pin lost 3.9 ps.
``scripts/stitch_spef.py`` now joins both sides of every such net before
the flat run, which fails on any partly annotated driver. Read again so:

* run C: hold +0.7 ps at FF and setup +9.0 ps at SS over all paths, in both
  modes; two minimum budgets missed: ``in_desc_data`` by 8.5 ps
  (``u_slice2/in_desc_data[15]``) and ``ring_out_data`` by 10.8 ps
  (``u_slice3/ring_out_data[2]``);
* release 1.1: unchanged, setup +6.5 ps and hold +4.7 ps, every budget met.

The 23 ps that run D put into the layout's constraints was therefore the
flat timing's own error, and run D's margins are not used.

Run E
-----

Run E is run C with the slice laid out again against minimums of -30 ps on
its west inputs and ring outputs (``doc/constraints.rst``), as on its copy
link and scan ports. It took three rounds, each from the floorplan, since
the flow starts again there when a hook changes.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - E1
     - E2
     - E3
   * - Change
     - run C settings, new slice
     - nets in violation routed again after the router
     - Vt recovery leaves clock drivers alone; ECO keeps 35 ps of hold at
       the slices' pins
   * - Setup at placement
     - +6.7 ps
     - +6.7 ps
     - +6.7 ps
   * - Setup repair at placement
     - 955 cells (1.7%)
     - 955 cells
     - 955 cells
   * - Detailed route
     - 39 markers on M4 at 13 register file pins, stopped at extraction
     - clean after one round of 8 nets (10 s)
     - clean, as E2
   * - ECO
     - not run
     - 140 cells, hold +5.1 ps after repair and +0.4 ps after Vt recovery
     - 168 cells, hold +5.1 ps
   * - Final cells
     - not finished
     - 69,187
     - 69,215
   * - Top sign-off, setup and hold
     - not run
     - +11.5 ps, +0.4 ps
     - +11.5 ps, +5.0 ps
   * - Flat timing
     - not run
     - setup +11.5 ps, hold +0.4 ps; ``in_desc_data`` minimum budget
       missed by 0.4 ps (-30.4 ps outside)
     - setup +11.5 ps, hold +5.0 ps, both modes; every budget met, the
       least minimum margin 15.4 ps (``in_desc_data``)

E1's markers were shorts to the supply and end-of-line spacing on M4 at
the register files' west pins, where the router's last rounds found pins
hemmed in by their own supply bars. Routing the eight nets again with every
other wire in place cleared them, as the ECO round already did for its own
nets, so the flow now does so after detailed routing
(``flow/top/route_repair.tcl``, at most three rounds).

In E2 the Vt recovery, which puts SLVT cells back to LVT where setup
allows, also slowed 1,022 SLVT clock buffers and clock gates. A slower
clock driver delays every capture behind it, so the banks' scan shift hold
fell from +5.1 to +0.4 ps. Clock drivers now keep their Vt.

E2 also missed the new ``in_desc_data`` minimum. The top's hold repair
reads the slice's timing view, which meets a pin as soon as the slice's own
registers are safe, and the slice's hold repair leaves its input paths up to
59.4 ps of hold beyond their budgets. The view thus let the descriptor
stations, which the tree clocks ahead of the slices, deliver 30.4 ps before
the slice's mean clock. E3's ECO round keeps 30 ps of hold beyond the
clock's 8 ps at the slices' clock pins (``flow/top/eco_hold.sdc``), so that
every input keeps its budget with at least 5.6 ps to spare; it took 28
more cells than E2.

Outcome
-------

The placer's kept buffers were the cause of the setup repair at placement.
Without them every bank and port path meets at placement with +6.7 ps, more
than the 2.6 ps by which the flow reads better than sign-off
(``flow_signoff_gap.rst``), and setup repair adds 955 cells there, 1.7% of
the 57,312 synthesized cells (``top_layout_cells.rst``). Run E's settings
are the release flow from release 1.2 (``release_1_2.rst``).
