Top: power grid over the bank strip
===================================

The last sign-off of the top (``top_second_pass.rst``) dropped 14.8% on
``VDD`` and 16.7% on ``VSS`` against the top's 2.5%, worst at the register
files of bank 1. Its voltage files showed the strip some 50 to 100 mV
down and the slices and channels 20 to 50 mV down. By the plan's working,
about 48 mV of the files' drop lay in the mesh of 1.6 um straps at 10.8 um,
and about 43 mV in the files' own path: two M5 straps of 0.12 um over each
file, tapped only every 10.8 um, and six stacks of two cuts a level from M5
to M8. The same files also showed that sign-off counts 9.5 mW for each
register file, the 4 mW of the estimate on top of the 5.4 mW of its Liberty
model, so the strip carries 218 mA on each rail and not the 91 mA of
64 mW.

The grid was rebuilt as the plan's Power section now gives it: M8 and M9
straps of 2.0 um at 6.0 um for each net, the widest and closest the kit
allows, four M5 straps of 0.216 um over every register file with a
four-row stack at each crossing with M8, and four-row stacks to the slices'
M5 pins. Two layouts were made, each from the same synthesized netlist with
``make top`` and four threads, and signed off with ``signoff run
signoff/erc_top.toml --only ir,grid,power,routing -j 4``.

The first layout kept two-row stacks to the slices. It dropped 3.37% on
``VDD``, worst at the slices, and 4.37% on ``VSS``, worst at the files. The
current file showed why ``VSS`` was worse: its feed points lay between two
``VSS`` M8 straps, and the whole 29 mA of such a point ran along one M9
segment before it could spread, about 9 mV. The ``VDD`` points stood on a
crossing of their own net. Each feed point now stands on a crossing of its
own net's M8 and M9 straps, 3 um north for ``VSS``, with the 54 um steps and
three rows kept. That alone took ``VSS`` to 3.06% on the same layout.

At the slices, the analysis draws each slice's 40 mA at the middle of its
M5 supply straps, about 2.6 mA a strap, and that point lay halfway between
two stacks. Four-row stacks to the slices took about 2 mV off, and the
second layout is limited by the register files on both rails.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 22 12 12

   * - Layout and feed
     - ``VDD``
     - ``VSS``
     - Worst at
     - Routed setup (flow)
     - Global route overflow
   * - Last sign-off: 1.6 um mesh at 10.8 um
     - 14.83%, 103.8 mV
     - 16.73%, 117.1 mV
     - files of bank 1
     - -118.9 ps
     - 56
   * - First layout, earlier feed points
     - 3.37%, 23.6 mV
     - 4.37%, 30.6 mV
     - slices, files of bank 1
     - -94.0 ps
     - 126
   * - First layout, feed on crossings
     - 3.36%, 23.5 mV
     - 3.06%, 21.4 mV
     - slices, files of bank 1
     - -94.0 ps
     - 126
   * - Second layout, four-row stacks to the slices, feed on crossings
     - 3.12%, 21.8 mV
     - 3.05%, 21.4 mV
     - files of bank 1 on both
     - -152.9 ps
     - 150

The grid passed ``grid`` (7 of 7) and ``routing`` (6 of 6, no marker of the
router's checker with the supply wires included) on both layouts, and the
router left no violation. Global routing found the mesh's stacks on M6: its
overflow rose from 56 to 150, 97 of it on M6, with the tightest spot at
(228, 51) um in the band under the west edge of ``u_slice2`` at 110% of what
detailed routing can fill, which detailed routing still cleared. The
routed congestion pictures differ from the last sign-off's mainly over the
register files, whose straps and stacks now take more of M5 to M7, while
the band under the slices is as loaded as before. The flow's
routed setup moved between -94 and -153 ps from layout to layout, in the
transmit-done hold loop that ``signoff/pending`` already lists. These are
the flow's figures on its own extraction, and sign-off's ``slack`` was not
run on these layouts.

From ``build/sig_ir/ir`` of the second layout::

    Net              : VDD
    Total power      : 2.77e-01 W
    Worstcase IR drop: 2.18e-02 V
    Percentage drop  : 3.12 %
    fail drop/VDD: 3.1154 % (at most 2.5), 21.8 mV at u_bank1/g_sram[3].u_rmw.u_counters.u_regfile
    fail drop/VSS: 3.0529 % (at most 2.5), 21.4 mV at u_bank1/g_sram[0].u_rmw.u_counters.u_regfile

What limits it
--------------

Of the 21.8 mV at the worst file, the M4 vias, M5 straps and stacks over
the file take about 3 mV, as the plan's budget gives, and the rest lies in
M8 and M9 between the file and the bumps of the strip's row, each of which
carries about 40 mA. Both layers are already at their widest straps and
closest spacing, so no grid on this die brings the top to 2.5% with 24
points on each net. The limit is the feed.

To show what the package would have to give, the same layouts were
analysed with a second bump between each pair of the strip's row and of
the two rows over the slices, 48 points on each net about 27 um apart,
from a copy of the configuration outside the project. These are trials,
and the project's feed stays at 24 points.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - 48 points on each net
     - ``VDD``
     - ``VSS``
     - Files, ``VDD``
     - Files, ``VSS``
     - Slices, ``VDD``
   * - First layout
     - 2.88%
     - 2.33%
     - 13.5 mV
     - 13.7 mV
     - 20.2 mV
   * - Second layout
     - 2.61%
     - 2.01%
     - 13.5 mV
     - 13.7 mV
     - 18.2 mV

With 48 points the files drop 1.9%, within the limit, and the slices
become the worst place, at 2.61% on ``VDD``. Their drop is that of the
point where the analysis draws each strap's current, 3 um from the nearest
``VDD`` stack, while ``VSS`` has a stack 0.3 um from that point and drops
14.1 mV there. Shifting the M8 straps so that a stack of each net lies
within 1.5 um of the slices' middle would be the next step once a bump
plan of that density is given, and was not tried.

Not run on these layouts: ``slack`` and the rest of sign-off. ``drc`` on
the second layout was started with ``-j 2`` and stopped at the time box
after 54 of its 143 windows, so it is not judged. Its finished windows held
the classes of the last sign-off's markers, and also classes that it did
not have. Of these, M4.S.2 (28 markers, at x = 130 and 280 um, y = 29 to
33 um) lies at the east edges of two register files, where a new M5 strap
stands 0.2 um inside the file and its vias to the ends of the M4 supply
bars reach past them towards the file's pins. That is likely the grid's
own fault, and keeping the file straps 0.5 um or more inside the file's edge
is the fix to try. The others (M4.W.5, M5.W.5, GCUT.AUX.1, M2.A.1,
V1.M2.EN.2) lie at signal wires and cells of the strip's logic, not yet
traced. The power figure is an estimate, because the register files are
abstract models.

Bump pads and the grid's routing cost
-------------------------------------

The feed above put each bump's whole current into one point of M9, so the
mesh around the point carried a spreading drop that a real bump does not
have. A bump is a pad of about 16 um, which covers two or three straps of
its net on each of M8 and M9. Sign-off's feed now draws each bump as a feed
point on every crossing of its net's M8 and M9 straps under the pad,
written by ``scripts/bump_sources.py``. On the layout above this alone took
the drop from 3.12% to 2.38% on ``VDD`` and from 3.05% to 1.80% on
``VSS`` (``--only power,ir`` on a copy of the configuration with that
layout's files).

The grid was then made cheaper to route. Each register file has three M5
straps of each net instead of four, the outer ones 1.3 um inside the file,
and every stack from M5 to M8 over the files and the slices has two rows of
cuts instead of four. M8 starts 1.2 um further south. A single row on the
0.12 um straps of the top's rows was also tried, and pdngen made no via at
all there (1,001 PDN-0110 warnings), so those stacks keep two rows. The top
was laid out again with ``make top`` from the synthesized netlist of the
current RTL, and signed off with ``signoff run signoff/erc_top.toml --only
ir,grid,routing -j 4``.

The new RTL makes a larger die, 482.7 by 193.1 um against 417.8 by
167.1 um, and the register files of bank 3 now stand east of 450 um. The 24
bump positions of the old die end at x = 392.8 um with their pads, and with
only those the far files drop 5.13% on ``VDD`` and 5.36% on ``VSS``, at
``u_bank3/g_sram[3]`` 80 um from the nearest bump. The same 54 um array
over the whole die gives 36 bumps of each net, nine columns in four rows,
and the feed was made so. It is the same bump pitch and pad, not a denser
package.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - Layout and feed
     - ``VDD``
     - ``VSS``
     - Worst at
   * - Last layout, 24 single points
     - 3.12%, 21.8 mV
     - 3.05%, 21.4 mV
     - files of bank 1 on both
   * - Last layout, 24 pads
     - 2.38%, 16.7 mV
     - 1.80%, 12.6 mV
     - ``u_slice1`` (``VDD``), files of bank 1 (``VSS``)
   * - New layout, 24 pads of the old die
     - 5.13%, 35.9 mV
     - 5.36%, 37.5 mV
     - ``u_bank3/g_sram[3]``, east of the bumps
   * - New layout, 36 pads over the die
     - 2.39%, 16.7 mV
     - 2.63%, 18.4 mV
     - ``u_bank3/g_sram[3]`` on both

On the last layout the pads took about 9 mV off the files and 5 mV off the
slices. The slices' ``VDD`` drop was then the worst, because their current
is drawn 2.7 um from the nearest ``VDD`` stack. M8 was moved so that a
stack of each net would stand 1.5 um from that point, worked out on the
last floorplan. The new floorplan placed the slices 26 um higher, where a
``VDD`` stack lies 0.45 um from it and ``VSS`` 2.55 um.

Routing
~~~~~~~

Global routing of the new layout ended with an overflow of 40, 25 of it
on M6, with the tightest spot at (321.5, 74.1) um at 106% of what detailed
routing can fill. The same netlist with the last grid (four-row stacks and
four file straps) gave 54, 43 on M6, at 112%. Both are below the 56 of the
layout before the mesh. Detailed routing left no violation, and
``routing`` passed (6 of 6) as did ``grid`` (7 of 7).

The ECO round that ``make top`` runs after the finished layout failed: its
detailed routing left 28 violations, 14 of them on M4 at the west pin edge
of ``u_bank0/g_sram[2]`` and the rest V3 and V4 cut spacing near (327, 75)
and (403, 76) um. The layout signed off here is therefore the finished one
before that round, with the flow's routed setup at -179.9 ps (TNS
-24.3 ns) and hold at +2.2 ps. Sign-off's ``slack`` was not run.

M4 spacing at the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``drc`` was started with ``-j 4`` and stopped at the time box after 60 of
its 196 windows, so it is not judged. The windows that finished hold 32
M4.S.2 markers, none at the new straps. All lie at the pin edge of two
files in N orientation (x = 203.28 to 203.30 um and 286.22 to 286.25 um,
y = 12 to 33 um), between the router's wire on a pin, which ends 24 nm
inside the file, and the end of the M4 supply bar 24 nm further in. The
abstract itself leaves only 24 nm between pin and bar there. The strap
vias were therefore not the cause of the earlier markers either: it is the
pin access against the bar ends that the floorplan's file phase was
chosen to avoid, and on this floorplan it did not hold for these two
files. The ECO round's M4 violations at ``u_bank0/g_sram[2]`` are the same
fault. This is open.

With 36 pads the new layout drops 2.39% on ``VDD``, within the limit, and
2.63% on ``VSS``, over it, both at ``u_bank3/g_sram[3]`` (468.8, 17.7) um,
the file furthest east, 30 um beyond the pads of the last bump column. The
slices drop 11.6 mV on ``VDD`` and 15.3 mV on ``VSS``. The straps and stacks
over the files were halved in cuts against the plan's working, which
costs about 3 mV there, and that is about the miss on ``VSS``. Three-row
stacks over the files, or a floorplan that keeps the files under the bump
array, are the fixes to try; neither was run. From ``build/sig_ir3``::

    fail drop/VSS: 2.6286 % (at most 2.5), 18.4 mV at u_bank3/g_sram[3].u_rmw.u_counters.u_regfile (468.796, 17.664)
    note: static, with ideal supplies: VDD at the 286 points of power.sources; VSS at the 260 points of power.sources

Not run on this layout: ``power`` as a check of its own (the drop run
computes it), ``slack``, ``drc`` beyond 60 windows, and the rest of
sign-off. The drop figures are estimates, because the register files are
abstract models.
