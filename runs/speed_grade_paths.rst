Path classes of release 2.0 at 0.909 ns
=======================================

Before any change for the speed grade, release 2.0's RTL, floorplan and
layout scripts were laid out at both levels with the grade's constraints
(``clk`` at 909 ps, the top's west, copy and transmit-done budgets at 364,
500 and 455 ps, the slice's budgets at their shares of the cycle). This is
run A of ``runs/speed_grade.rst``, made at commit 88311e8 with four threads
(``make slice``, then ``make top``). Its failing paths were listed at
placement and after the clock tree with ``make top-paths`` and
``make slice-paths`` (every endpoint below +200 ps, each with its worst path)
and sorted into classes by ``scripts/path_classes.py``.

Stages
------

Slack is the layout flow's own, from placement estimates before routing and
from its extraction after. Sign-off is ``signoff run --only
slack,clocks,electrical`` on the finished layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Failing endpoints
   * - Top, placement
     - -93.0
     - -457.4
     - +4.6
     - 63,910
     - 24
   * - Top, clock tree
     - -142.8
     - -2,311.8
     - -76.8
     - 67,410
     - 60
   * - Top, routed, before the ECO round
     - -37.1
     - -243.7
     - -34.2
     - 67,410
     - 14
   * - Top, after the ECO round
     - +13.5
     - 0
     - +4.8
     - 67,641
     - 0
   * - Top, sign-off
     - +14.1
     - 0
     - +3.0 (FF)
     -
     - 0
   * - Slice, placement
     - -8.8
     - -10.7
     -
     -
     - 2
   * - Slice, clock tree
     - +6.6
     - 0
     -
     -
     - 0
   * - Slice, sign-off
     - +15.9
     - 0
     - +8.4
     -
     - 0

Sign-off passed the slack, clocks (port skew 33.3 ps against 50) and
electrical checks at both levels, so release 2.0 meets the grade once the
layout flow's ECO round has repaired it. The repair, not the design, closes
it: after the clock tree the top misses by 143 ps, and after routing by
37 ps. The classes below are where that time goes.

Classes
-------

Each row is one class at one stage: its failing endpoints, the endpoints
listed (below +200 ps), its worst slack and total negative slack, and its
worst path with the number of cells after the launching register and the
path's delay split into cells (the launching register's clock-to-output
included), wires, memory clock-to-output and the capture clock's arrival
less the launch clock's. Classes with no endpoint below +200 ps at the top
are the bus stations, the clock-gate enables of the register files and the
west inputs; at the slice, every class not named in the table.

.. include:: speed_grade_paths_2_0.inc

Causes
------

Copy outputs (-142.8 ps, 47 endpoints after the tree). The copy port
register of ``copy2_data[14]`` stands 51 um from its pin, but the path runs
from the east fence to an output buffer in the channel between slices 1
and 2, 150 um west, and back through four repeaters: 194 ps of wire and
283 ps of cells. Of the top's 510 port buffers, 479 stood over 30 um from
their pins. The buffers are made in global placement with the logic they
serve, and the fences at the east and west edges reach the die's edge, so
legalization moved them out of the fences, often far.

Transmit-done inputs and ready (-49.5 and -41.4 ps). The same cause: 126
and 172 ps of wire between the pins and their registers in the east fence.

Transmit-done skid and credit registers (-60.8 ps, 8 endpoints). A path of
26 cells from a skid counter to a credit counter: the head select (skid
buffer or port register, 190 ps), the 14-bit comparisons of the four heads
(170 ps), the leaders, ranks and send rule (200 ps), and the count of
groups sent and the counter's subtraction (300 ps). The credit counter's
register was also clocked 68 ps before the skid counter's.

Cache match, merge and allocation (+3.1 ps, 3,017 endpoints listed). 20
cells from a free-rank register to an entry's increment flag, with two nets
of fanout 21 and 22 that broadcast the allocation to every entry.

Read-modify-write and free queue behind the register files (+6.1 ps). The
register file's read data takes 239.8 ps at the slow corner with its 10%
derate, then 18 cells to the free queue's count.

Bank flow control (+10.1 ps), scan ports (+31.5 ps), the slices' walk
credits into the ingress (+55.0 ps), underflow counters (+65.2 ps, the worst
path of release 2.0 at sign-off) and the count merge into the caches
(+110.2 ps) follow. At the slice, the scan inputs (+6.6 ps against the
636 ps budget), the walk queue to the copy port (+39.7 ps), the memory
clock-gate enables (+55.3 ps, the gate clocked 206 ps before the
registers) and the head lookup (+64.5 ps) are the nearest classes.

Plan
----

The two classes that fail after the tree have causes that the layout
repair can't remove, so they are fixed at the cause:

1. Port buffers at their pins, in the fence there, before design repair
   (copy outputs, transmit-done inputs and ready).
2. The transmit-done port's send and credit logic shortened without a new
   stage: the head kept in registers of its own, and the credit counters
   taken from the count of group leaders instead of the groups sent
   (transmit-done skid and credit registers).

The bank classes pass after the tree and are left to the layout's repair,
with the clock tree and the ECO round's margin as they are in release 2.0.
Each attempt and its figures are in ``runs/speed_grade.rst``.
