Top: second pass after the first sign-off
=========================================

The fixes from the first sign-off (``top_signoff.rst``) were taken through
the top's layout in three more runs. The flow's own figures after the
route are read on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Routed setup
     - Total negative
     - Routed hold
     - Cells
   * - Tap nets renamed, scan chain ends moved, credit grant bound; setup
       margin 0 (sign-off of this GDS: -77 ps, 131 endpoints)
     - -84.6 ps
     - -3.2 ns
     - met
     - 63,749
   * - The same with a setup margin of 60 ps
     - -313 ps
     - -12.2 ns
     - +1.3 ps
     - 60,911
   * - The same with the skid buffers left free of the east fence
     - -313 ps
     - -12.2 ns
     - +1.3 ps
     - 60,911

The setup margin made things worse. The worst paths ran from the skid
buffers' state in the east margin through the send decision to the
decrement copies beside bank 0, over a chain of about 30 slew buffers laid
along the open band under the slices, because the fences leave repair
buffers no other room. The copies beside the banks moved the long wire
from after the skid register to before it, and the hold signal of bank 0
now crosses the strip twice in one cycle, to the skid decision in the east
margin and back to the copy beside the bank.

Leaving the skid buffers out of the east fence changed nothing: the rule
that gives free cells to the fence of their neighbours put them back. The
margin went back to 0 for the next run.

The sign-off of the first of these runs also failed ``equiv`` on the
clocks of the four register files of bank 3, which the clock tree script
had hung on a leaf behind a clock gate. The script now takes only leaves of
the bank's free-running tree.

What is left is architectural: the decision to send a decrement depends on
the hold of all four banks and must reach every bank in one cycle. A
register for each bank's copy of ``hold`` beside the skid buffers, with R
derived again for the extra cycle, or the skid buffers placed over the
middle of the bank strip by a fence of their own, are the next steps.

Last run and its sign-off
-------------------------

With the margin back at 0, the route read -118.9 ps on the flow's own
extraction (4.5 ns in all). ``signoff run signoff/erc_top.toml --record``
on that layout gave:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - equiv, rtl, crossings, structure, gatesim, parasitics, lvs, routing,
       grid, power, placement, macros, coverage, bench, sdc, constrained,
       exceptions, corners
     - PASS, where the first sign-off had failed equiv, rtl, crossings,
       structure, gatesim and parasitics
   * - slack
     - ``setup/func/SS: -0.12139 ns``, 153 of 12,932 endpoints, from
       ``u_txd_port.g_link[0].skid_count[0]`` to the copy of the decrement
       beside bank 1; hold -0.04 ps on one endpoint
   * - electrical
     - Slew 0.391 and 0.339 ns against 0.32 ns on two repair buffers
   * - clocks
     - Port skew 136 ps against 50 ps, ``slice_core_reset_n[0]`` at
       0.165 ns against a mean of 0.301 ns
   * - ir
     - ``drop/VDD: 14.827 %``, 104 mV at a register file of bank 1;
       ``drop/VSS: 16.728 %``, with the 24 feed points of the
       configuration

The drop is the first figure with bump-like feed points: the register
files' 64 mW in the bank strip need a denser mesh there than the plan's
(review finding D12), which has not been built.

The same run also failed ``drc`` on rule M4.W.3 with 672 markers around
(217, 84) um, at the west edge of ``u_slice2``, and ``levels``, because the
slice's passing run predated the last RTL change of the top's units, which
the slice's bench runs. The slice was signed off again afterwards (SIGNOFF PASS), and ``--only levels`` on the top then passed.
