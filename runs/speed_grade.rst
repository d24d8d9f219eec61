Speed grade: closure at 0.909 ns
================================

Release 3.0 is the block's 1.1 GHz speed grade: the function of release
2.0, cycle for cycle at every port, with ``clk`` at 909 ps. Run A laid out
release 2.0 at the grade's constraints, and its path classes at placement
and after the clock tree are in ``runs/speed_grade_paths.rst``. The changes
below answer those classes, each judged at placement or after the clock tree
before the next, and the chosen layout was then finished and timed by
sign-off (``signoff run --only slack,clocks,electrical``). Every run used
four threads. The slice was laid out once at the grade (run A), with the
RTL and scripts of release 2.0.

Attempts
--------

Slack, TNS and hold are the layout flow's own, in ps, from the top's stage
reports; the routed figures are before the ECO round and the final ones
after it. Cells are the top's, without taps and fillers.

.. list-table::
   :header-rows: 1
   :widths: 7 33 12 12 12 12 12

   * - Run
     - Change, and the class it answers
     - Placement
     - Clock tree
     - Routed
     - Final
     - Sign-off
   * - A
     - None: release 2.0 at 0.909 ns
     - -93.0 / -457 (24)
     - -142.8 / -2,312 (60)
     - -37.1 / -244
     - +13.5, hold +4.8, 67,641 cells
     - +14.1, hold +3.0; port skew 33.3 ps
   * - B1
     - Port buffers moved to their pins and fences after design repair,
       their chained buffers removed and the design repaired again (copy
       outputs, transmit-done inputs and ready)
     - -66.2 / -309 (9)
     - -61.4 / -300 (12)
     - not run
     - not run
     - not run
   * - B2
     - B1, and the transmit-done credit compares and differences decoded
       ahead of the selects (skid and credit registers)
     - -84.3 / -963 (32)
     - not run
     - not run
     - not run
     - not run
   * - B3
     - B1, with the heads kept in registers and the credit counters taken
       from the leaders counted in a loop over the links
     - -89.9 / -12,428 (66 transmit-done, 459 bank)
     - not run
     - not run
     - not run
     - not run
   * - B4
     - B3 with the leaders of each bank summed in one balanced count and
       the counters stopping at zero
     - -13.2 / -13 (1)
     - -68.4 / -90 (3)
     - not run
     - not run
     - not run
   * - B5
     - B4's logic, with the port buffers moved before design repair
       instead of after it
     - -43.4 / -966 (118)
     - -43.1 / -3,603 (317)
     - -50.1 / -2,908
     - +16.2, hold +5.7, 66,187 cells
     - +24.3, hold +5.0; port skew fails, 60.4 ps at SS
   * - B8
     - B5, with the port registers held near the mean clock arrival at all
       the clock's registers, in the tree's step and again in the ECO round
       (port skew)
     - -43.4 / -966 (118)
     - -27.1 / -116 (10)
     - -24.8 / -105
     - +21.7, hold +5.1, 66,633 cells
     - +27.2, hold +4.3; port skew passes
   * - B9
     - B8, with the top's logic mapped in synthesis for 50 ps more than the
       constraints (bank classes)
     - -83.0 / -5,329
     - -82.5 / -285
     - -13.6 / -22
     - -2.1 (a scan output of ``u_slice2``), hold +4.7, 70,372 cells
     - +36.1, hold +1.3; port skew 44.5 ps; clock slew fails at two root
       buffers (0.379 ns against 0.32)

Figures in brackets count failing endpoints. B8 is release 3.0's layout.

Copy outputs and transmit-done ports
------------------------------------

Global placement put each port buffer with the logic it serves, and the
fences at the east and west edges reach the die's edge, so legalization
moved 479 of the 510 buffers over 30 um from their pins
(``runs/speed_grade_paths.rst``). Each buffer on the east and west edges
is now moved to its pin and into the fence there before design repair
(``flow/top/port_places.tcl``). In run B1 the move came after repair, which
then ran a second time; that second repair laid 11 more slew buffers on the
core reset to ``u_slice0`` (-68.4 ps after the tree in B4). Before repair,
in B5, the buffers are placed once. From B4 on, no copy output or
transmit-done port fails at placement or after the tree, and the top has
about 1,000 fewer cells than run A.

Transmit-done skid and credit registers
---------------------------------------

The send rule of ``erc_txd_port`` compares the four links' heads, ranks the
groups of each bank and sends those ranked below the bank's credits; the
credit counters then fall by the groups sent. Two changes shorten it
without a stage. Each link's head (the skid buffer's oldest transfer, or
the port register) is kept in registers of its own, loaded with the next
cycle's head, so the 14-bit comparisons start at a register. And since the
leaders of one bank hold the ranks 0 up to their count less one, the groups
sent are the fewer of the leaders and the credits, so each counter falls by
the bank's leaders down to zero, with the ranks off its path. Run B2
decoded the comparisons instead, and synthesis rebuilt the subtraction
after the select; run B3 counted the leaders in a loop over the links,
which synthesis built as four chained adders. B4's balanced count left the
class at -7.1 ps at placement and -16.5 ps after the tree (B5), against
-48.6 and -60.8 ps in run A.

The retimed port is proved equal to release 2.0's from a reset and, with
its registers free, four cycles after power-up (``make retime-equiv``,
which fails on a copy whose credit counter stops at one). The testbench
(12 runs), the port's unit testbench (14 runs) and a lockstep simulation of
both versions in the review of the change (``doc/design_review.rst``) pass.

Port skew
---------

Run B5 passed setup and hold at sign-off but failed port skew: at the slow
corner the copy stations' and east port registers stood up to 60.4 ps
before the mean clock arrival, against 45.45 ps allowed (5% of 909 ps).
Sign-off takes the mean over every register of the clock, and the banks'
7,000 registers set it, while the tree's step held the port registers near
the mean of the port registers alone. With the banks' trees deeper in B5,
the two means were 52 ps apart. The tree's step and the ECO round now take
sign-off's mean (``flow/top/port_registers.tcl``), and the ECO round pads a
tap on the extracted routed tree when its earliest port register stands
over 30 ps early. In B8 the tree's step delayed the east and west taps by
one buffer each and the ECO round needed none.

Synthesis margin, withdrawn
---------------------------

After the tree and after routing the banks' caches, read-modify-writes and
flow control fail (B8: -27.1 ps after the tree, -24.8 ps routed), and the
ECO round repairs them. Synthesis had met the grade with 1 ps to spare by
its own estimate. Run B9 mapped the top's logic for 50 ps more: 589 more
cells and 8.9% SLVT in the netlist (7.9%) and a routed top at -13.6 ps.
Sign-off read setup +36.1 ps, but hold +1.3 ps, port skew 44.5 ps of the
45.45 ps allowed and two clock root buffers over the slew limit, and the
flow's final top missed by 2.1 ps on the port path of ``u_slice2``'s scan
output. It was taken back.

What remains
------------

Run B8's failing endpoints at placement and after the tree (``make
top-paths``, every endpoint below 0 ps) are all in the banks, with one
transmit-done path at -0.2 ps after the tree:

.. include:: speed_grade_paths_3_0.inc

They are closed by the layout's repair alone, with the 20 ps of margin that
the ECO round aims at. The register file's read (239.8 ps with its derate)
and 17 cells to the free queue's count, the flow control's 23 cells, and
the cache's allocation broadcast are each one stage of the bank's pipeline,
whose cycle counts the specification fixes. At sign-off the top keeps
+4.3 ps of hold at FF and its port registers stand up to 40.6 ps from the
mean at SS, of 45.45 ps allowed. The slice keeps release 2.0's RTL and
layout scripts and was laid out again at the grade's constraints: setup
+15.9 ps and hold +8.4 ps, against +36.2 and +11.8 ps at 1.0 GHz, with its
scan inputs (+6.6 ps after the tree) its nearest class.
