Top: flow against sign-off
==========================

The layout flow judges each stage by its own report (``stage_report.tcl``,
functional constraints, clocks propagated once the tree is built, the
router's extraction after routing). Sign-off extracts the layout again with
the kit's rules and times each mode and corner in a session of its own.
The two were compared on the routed top of the last sign-off (the run
"margin 0, clock and scan fixes" of ``top_second_pass.rst``) by timing the
same database in the flow's timer with each difference switched on alone.

Remaining gap per run
---------------------

A positive gap means that the flow read better than sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 10 14 14

   * - Run
     - Flow setup
     - Sign-off setup
     - Gap
     - Flow hold
     - Sign-off hold
   * - Count reports registered (``top_closure.rst``, ``top_signoff.rst``)
     - +9.5 ps
     - -63 ps
     - +72.5 ps
     - -21.7 ps
     - met
   * - Tap nets renamed, setup margin 0 (``top_second_pass.rst``)
     - -84.6 ps
     - -77 ps
     - -7.6 ps
     - met
     - not kept
   * - Margin 0, clock and scan fixes (``top_second_pass.rst``)
     - -118.9 ps
     - -121.4 ps
     - +2.5 ps
     - +1.09 ps
     - -0.04 ps
   * - ECO round on that layout, design and hold repair (``top_eco.rst``)
     - -119.0 ps
     - -121.6 ps
     - +2.6 ps
     - +2.30 ps
     - +1.74 ps
   * - ECO round with setup repair added (``top_eco.rst``)
     - -96.7 ps
     - -95.0 ps
     - -1.7 ps
     - +2.37 ps
     - +1.73 ps

The databases of the first two runs were not kept, so their gaps are
recorded and not taken apart. The first sign-off of the first run found 27
clock nets without parasitics (the tap nets, which shared their buffers'
names), so that the registers behind those taps were timed there with
clock arrivals that the flow did not see. The names were fixed before the
second run.

Sources of the gap
------------------

Each row below was timed on the routed top of the third run. Setup is at
the slow corner and hold at the fast one, in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Session
     - Setup
     - Hold
   * - Flow's stage report: extraction in the session, both corners
     - -118.94 ps
     - +1.09 ps
   * - Flow's extraction written to SPEF and read for each corner
     - -118.94 ps
     - +1.09 ps
   * - The same, fast corner alone in its session
     - not timed
     - +1.09 ps
   * - Sign-off's SPEF for each corner, in the flow's timer
     - -121.65 ps
     - +0.01 ps
   * - Sign-off's SPEF, one corner in each session
     - -121.65 ps
     - +0.01 ps
   * - Sign-off
     - -121.39 ps
     - -0.04 ps

Parasitics make the gap. With sign-off's SPEF, the flow's timer comes
within 0.26 ps of sign-off on setup and 0.05 ps on hold at the worst
endpoint. The flow's own extraction and sign-off's use the same rules file
of the kit but not the same extractor, and no setting of the flow brings
them together. Setting the platform's via resistances on the cut layers
before the flow's extraction, as sign-off does, left the SPEF unchanged to
the byte.

Endpoint by endpoint, the flow's extraction is not uniformly optimistic:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 12

   * - Endpoints (flow minus sign-off)
     - Count
     - Median
     - Worst
     - 99th percentile
   * - Setup at SS, within 50 ps of failing at sign-off
     - 1,014
     - -10.95 ps
     - +2.45 ps
     - -1.38 ps
   * - Hold at FF, registers within 10 ps of failing
     - 49
     - +0.41 ps
     - +2.63 ps
     - +2.63 ps
   * - Hold at SS, registers within 10 ps of failing
     - 1
     - +1.17 ps
     - +1.17 ps
     - +1.17 ps

The following were found equal between the flow and sign-off, or made no
difference on this layout:

- SPEF read once for both corners or once for each. The kit has one set of
  extraction rules, so both corners get the same wires.
- Derates. The flow's reports read the same constraint file, with 5% on
  cells and nets and 10% on the register files, whose view is typical only.
- Clock propagation. Both time propagated clocks after the tree.
- The slice's Liberty views. The flow loads the slow and fast views in one
  session, and the slack of every endpoint was the same with one corner
  alone.
- The register files' typical-only model. Both read the same view at every
  corner, so every path through a register file is an estimate in both.

These differences remain, and no setting aligns them:

- Hold on paths from input ports reads about 25 ps better in the flow's
  timer than at sign-off, even on sign-off's SPEF (the transmit-done
  handles into ``u_txd_port``, the slices' scan inputs and the descriptor
  bits into ``u_ingress``). The offset is constant, about one driving cell,
  and was not traced further. The least of these ends has 11 ps at
  sign-off, so the hold margin below does not cover them.
- Setup at the fast corner reads 17 ps worse in the flow's timer (+234.8
  against +252.0 ps). No limit binds there.
- Sign-off also times the typical corner, with the slice's typical view,
  which the flow never loads. It read hold +3.5 ps there on the last run,
  above the fast corner's.

The flow's stock final report is not comparable: it reads the constraints
with the flow's own addition, which leaves ``scan_en`` and ``test_mode``
free so that shift paths get hold repair, and so it times paths from
``test_mode`` that no mode has (-486.7 ps on the last run).

Margins
-------

``HOLD_SLACK_MARGIN`` goes from 10 to 5 ps. The flow read hold up to
2.63 ps above sign-off at the register ends that came within 10 ps of
failing, and 5 ps covers that with room for the estimates of the wires that
the ECO round routes anew. The port ends above stay outside it.

``SETUP_SLACK_MARGIN`` goes from 0 to 3 ps, over the 2.45 ps by which the
flow's worst setup ends read better than sign-off's. A larger margin is not
useful: most ends near failing already read 11 ps worse in the flow, and
the 60 ps margin of ``top_second_pass.rst`` made the top worse.

The ECO round repaired the routed top with these margins. The flow then
read hold +2.37 ps and sign-off +1.73 ps, and setup -96.7 ps against
sign-off's -95.0 ps.

Not run
-------

The margins were not yet taken through a full layout run from the
floorplan. The comparison covers the functional mode. Sign-off read the
same hold in the shift mode, and over 450 ps of setup there.
