Release 3.2 layout: port registers brought within the skew limit
==================================================================

Release 3.1's top failed sign-off's clocks check at SS, where two port
registers stood past 5% of the period (45.45 ps) after the mean clock
arrival at all the ``clk`` registers:

::

    port_skew/func/SS/clk: 0.047116 ns (at most 0.04545),
      u_bank1/u_cache.match_key[41]$_DFF_P_/CLK at 0.3936, mean 0.3465;
      2 of 496 port registers over

Cause
-----

Both registers are scan chain ends, ``u_bank1/u_cache.match_key[41]``
after ``scan_in[17]`` and ``u_count_merge.g_bank[1].copy_near[5]`` before
``scan_out[16]``, which stitching by location placed under
``clock_tap_bank1``. The trunk balances the taps only at their inputs. Bank
1's tap hangs on a weak trunk leaf (its input at 230 ps against 194 to
211 ps for the other banks) and drives six levels of buffers (113) against
four or five in the other banks, so its 1,752 registers stood about 50 ps
after the mean.

The layout did not see it. It took each register's late arrival and
compared it with a mean taken midway between early and late, as sign-off
takes it, so every port register read about 25 ps late: the ECO round read
the west tap 14 ps early where it stood 38 ps early, and the bank 1 chain
ends 76 ps late where sign-off read 47 ps. And no step could bring a late
register earlier; the tree step only printed ``port registers of
clock_tap_bank1 75.4 ps after the mean``.

Fix
---

``cab273b`` reads every arrival midway between early and late at the slow
corner. With that, the flow's own extraction gave 47.2 ps for
``match_key[41]`` against sign-off's 47.1 ps. ``c89e4ce`` adds a step to the
clock tree stage: a ``clk`` port register more than 20 ps after the mean
takes its clock from the lowest net above it in its own fence's tree whose
loads stand within 20 ps, passing through buffers alone and stopping at the
fence's tap. Where no net qualifies, or the move would leave the register
more than 20 ps early, the step stops with an error. A first run that also
took ``ring_clk`` stopped with that error on
``u_ring_top.ring_out_data[11]``. ``4b43561`` repeats the step in the ECO
round on the extracted routed tree and logs the port registers' spread.

Results
-------

On release 3.1's netlist, the same slice and the same flow otherwise
(``4b43561``), sign-off's clocks and timing checks on the new top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (``76f1b5a``)
     - ``4b43561``
   * - Port skew at SS, TT, FF
     - 47.1, 36.0, 28.2 ps, 2 over
     - 20.3, 22.1, 23.4 ps, none over
   * - Farthest port register
     - ``u_bank1/u_cache.match_key[41]``, late
     - ``g_copy[1].g_near.u_copy_station.out_data[0]``, early
   * - Setup at SS
     - +26.3 ps
     - +29.5 ps
   * - Hold at FF, TT, SS
     - +5.0, +10.9, +16.6 ps
     - +3.5, +10.4, +16.2 ps
   * - Top cells
     - 69,922
     - 69,978
   * - Delay buffers, tree step and ECO round
     - 15 and 3
     - 24 and 4

The tree step moved three registers, from about +42 ps as the flow then
read them to between +7 and +10 ps. The ECO round found none late on that
layout, so its move was run only on release 3.1's database in a session of
its own, where it moved the same registers at 20 ps and stopped with its
error at 3 ps. In the ECO round a moved pin has no extracted wire until it
is routed again, so the choice rests on the arrival at the new net's other
loads.

On release 3.2's netlist the tree step moved four reset and sweep registers
of banks 2 and 3 (23 to 29 ps after the mean to within 4 ps), and the ECO
round read the port registers from -16.9 to +7.5 ps of the mean; the
release run (``runs/release_3_2.rst``) gives sign-off's figures.

The imbalance itself stands: the trunk still balances the taps at their
inputs only, and the banks set most of the mean. The earliest port
registers are now the margin. The ECO round's early-tap step delayed all of
``clock_tap_bank3`` for its two port registers, and hold at FF fell 1.5 ps
on a scan path from bank 2 to bank 3.
