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
