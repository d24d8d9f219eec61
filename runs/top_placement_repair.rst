Top: setup repair at placement
==============================

Release 1.0 placed 20,326 cells of setup repair at the top, 36% of the
57,312 synthesized cells, and read -118.0 ps at placement. The three
variants below were run on the release's netlist (commit ``3d29bfc``) and
the slice laid out against the 350 ps ring reset budget. They change only
the layout settings, at four threads, in the working build folder. None of
them is in the release flow, whose settings are those of release 1.0.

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

Outcome
-------

The placer's kept buffers are the cause of the setup repair at placement.
Without them the logic of the banks and the port meets at placement with
1.9% of setup repair, and the top signs off with 15,745 fewer cells. The
release keeps the flow of release 1.0, because the flow without them has
not yet passed flat hold and a clean route in one run. The next run is run
C with the hold margins of run D applied only in the ECO round, after the
route.
