Top: port skew, port buffers and the M4.W.3 markers
====================================================

Three failures of the top's last sign-off (``top_second_pass.rst``) were
taken up on one new layout of the top, built with ``make top`` from the
same netlist and the signed-off slice. The layout was checked with
``signoff run signoff/erc_top.toml --only clocks,electrical,slack`` and,
once, ``--only drc``.

Port skew
---------

The last sign-off read ``port_skew/func/SS/clk: 0.13627 ns (at most 0.05),
slice_core_reset_n[0]$_DFF_P_/CLK at 0.1648, mean 0.3011``, with the same
two registers over at TT and FF. The trunk from the ``clk`` pin balances
the tap buffers of the fences at their inputs only. The tap of the reset
fence drives its seven registers directly, while the taps of the west,
east and bank fences drive trees of two to seven levels, so the reset
registers arrive about two buffer levels early. The taps of the merge
strip, the descriptor station, the west margin and the ring node were
early by less.

After the tree is built, the clock tree step now finds the registers of
every port (the fan-out of each input and the fan-in of each output, the
clocks and the test controls left out), takes the mean arrival at them
for each clock, and gives each tap whose port registers arrive more than
25 ps early one buffer ahead of it at a time, until they are within 20 ps.
The run added 6 buffers ahead of the reset fence's tap, 6 ahead of the
merge strip's, 5 ahead of the descriptor station's, 3 ahead of the west
margin's and 2 ahead of the ring node's. The constraints are then read
again, so that the port budgets follow the new mean, before timing repair.

Port buffers
------------

The last sign-off read ``port_buffers: 4 ports meet logic with no buffer
or pad between: copy0_credit, copy1_credit, copy2_credit, scan_in[16]``.
The stock flow buffers the ports before global placement. The credit
inputs met their AND gates directly by the end of placement, and the
top's chains are stitched to ``scan_in[16]`` to ``scan_in[19]`` only after
the port buffering. A hook after the placement's design repair now gives
a buffer to each port that meets anything but buffers, and marks every
port buffer so that later repair neither removes nor resizes it. It added
16 buffers in this run (the four ports above, ``scan_in[19]``, ten
handle bits of ``txd0`` and one of ``txd3``) and kept 508.

M4.W.3
------

The last sign-off read ``rule/M4.W.3: 672 of 'M4 vertical width may not be
an even integer multiple of its minimum width' at (217.69, 83.66) in
erc_top``. The markers were traced in the merged GDS with KLayout. Each
marks one of the 216 by 96 nm M4 pads of the slice grid's two-cut M4 to
M5 vias (``VIA_via4_5_216_96_2_1_250_58``, in the slice's own cell), with
no other M4 shape joined to it. All 672 lie inside the outlines of the 16
stand-in memories of the four slices, where the grid lands on the
memories' M4 pins. Neither the top's routing nor the slice's pin or
obstruction shapes take part. The deck runs on 143 of the die's 714
windows, so the memories hold more such pads than the markers count.

The kit's memory has no layout, so the slice's GDS holds it as an empty
cell. Sign-off draws a black box as its LEF pins and sets aside the
markers among those pins, but only for instances of the level's own
database. In the slice's run the memories are such instances, the pads
join the drawn 16.6 um pin strips, and DRC passes. At the top the
memories lie inside the slice's GDS and are not drawn, so the pads stand
alone. The DRC of the new layout gave the same 672 markers, all inside
the memories, and no other rule beyond those that stock blocks break.

Drawing the memory's LEF pins into the top cell of the merged GDS was
tried on a 20 by 45 um cut around one memory with the sign-off deck: the
M4.W.3 markers there went from 896 to 0, and M4.S.2 rose from 0 to 72,
between the ends of the LEF's own power strips and its signal pins 24 nm
away, which the slice's run also finds and sets aside as the abstract's
own. That is no fix, and it was not kept. The rule stands in
``signoff/pending`` as a fault of the sign-off command, with the slice's
own DRC, which judges the same shapes with the memories drawn, in its
place.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Last sign-off
     - This layout
   * - Port skew of ``clk`` at SS, TT, FF (limit 50 ps)
     - 136, 104, 86 ps
     - 29.8, 29.2, 28.9 ps
   * - Port skew of ``ring_clk`` at SS (limit 500 ps)
     - 10.5 ps
     - 29.9 ps
   * - Mean ``clk`` arrival at port registers, SS, TT, FF
     - 301, 230, 191 ps
     - 326, 249, 209 ps
   * - Ports meeting logic with no buffer
     - 4
     - 0
   * - Setup at SS, functional
     - -121 ps, 153 endpoints, 2.32 ns
     - -106 ps, 65 endpoints, 1.11 ns
   * - Hold, worst over the corners
     - -0.04 ps at FF
     - 0.0 ps at FF
   * - Slew at SS (limit 0.32 ns)
     - 2 pins, worst 0.391 ns
     - 5 pins, worst 0.500 ns
   * - M4.W.3 markers
     - 672
     - 672, all inside the memories
   * - Placed cells
     - 63,654
     - 63,379

The worst setup path is no longer in the transmit-done hold loop but from
``status_reset_n`` through about 30 repair buffers to the counters of the
top's ring node (``u_ring_top.u_core.overflow_step[20]``). Both ends hang
on the ring node's tap, so the buffers ahead of it do not change that
path. The hold loop follows at -60 ps. The slew misses lie on the long
wires from ``u_slice3``'s count pins to the west, as before.

Not run
-------

Only the checks named above were run on this layout. Equivalence, the
RTL match, gate simulation, LVS, routing, the grid and the drop were not,
and ``runs/signoff.csv`` and the integration notes' clock arrival table
still give the last whole run's figures. The flow's own report read
-110.7 ps of setup (2.08 ns in all) after the route, and the router left no
violation.
