Bank match stage: benches and synthesis
=======================================

The bank now takes its decrements from four lane registers beside it, loaded
from one skid output register per link in the east margin, and it compares
them with the entries and with the groups of a match register one cycle
before the merge. The hold and credit bound counts registers only, with R at
16 while ``hold`` is low and 12 while it is high, and ``hold`` ends at a copy
beside the skid buffers. The runs below are on that RTL, at the top's new
default depth of 27 unless a depth is named. No layout was run.

The credit maximum below the floor is never less than three, since the
ingress keeps two credits of every bank back and takes a descriptor only
with a third. A bank of 18 or 19 entries cannot pay out three credits and
keep ``hold`` low at rest, so elaboration fails below 20.

Unit testbench
--------------

``make sim-bank`` builds the bank's unit testbench at depths 20, 27 and 32
and runs each with seed 1. ``make lint-bank`` reads the bank's RTL with
every lint warning enabled at the same depths, and reports none.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 20 18 18

   * - Depth
     - Result
     - Latency idle, cycles
     - Previous decrement 1 or 2 cycles ahead
     - Hold cycles
     - Cycles run
   * - 20
     - pass
     - 9
     - 9, 9
     - 1,850
     - 5,576
   * - 27
     - pass
     - 9
     - 9, 9
     - 306
     - 5,114
   * - 32
     - pass
     - 9
     - 9, 9
     - 170
     - 5,100

``make sim-bank-four-state`` runs the same bench in the four-state
simulator at the same depths, and all three pass.

``hold`` never rose in the sustained workload at 27 or 32. It does rise
when the handles left in the workload's ring follow back to back at its
end, four new keys a cycle, so the bench judges ``hold`` only up to the
workload's last group.

Each check that the bench gained was seen to fail on a copy of the RTL with
one rule removed, at depth 27.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Rule removed
     - First failure
   * - Forward from the groups of the match register
     - Edge 204, in the latency case with the previous decrement one cycle
       ahead: "entry 1 waits while its RMW is in flight in file 1"
   * - Mask of the entries issued at the edge between
     - Edge 20,231, with the previous decrement two cycles ahead: the bank
       does not drain. With that case and the back-to-back cases left out,
       the case of an entry that waits behind an older one fails at a gap
       of three cycles, also by not draining
   * - R one group smaller (12 and 8)
     - Edge 4,110, in the first burst: "bound and groups on the way promise
       29 entries". Without that check the run passes at 20 and 27, since
       the bound's reserve for outstanding credits and lane inputs keeps the
       cache itself from overflowing in these cases
   * - Depth 18
     - Elaboration stops: "CACHE_DEPTH 18 is outside 20 to 32"

Top-level testbench
-------------------

``make sim`` passes 11 of its 12 runs. The latency run fails on its
expected figures only, which are those of the pipeline before the match
stage::

  ERROR at 13122.0 ns: descriptor with no copy to free on an idle bank 15 to 15 cycles, specified 14
  ERROR at 13122.0 ns: transmit-done to free latency of an idle bank 9 to 9, specified 7
  ERROR at 13122.0 ns: transmit-done to free latency after a decrement one cycle ahead 9 to 9, specified 7

The new figures (9, 9 and 15 cycles) are the bank chapter's, and the bound
of 10 cycles holds. The workload run still gives 1,000 descriptors, 4,000
copies and 4,000 decrements per 1,000 cycles, and descriptor to first copy
stays at 9 cycles.

The top's smoke bench, which has no make target, was built and run in
Verilator. Before this change it stopped at its zero-copy latency, which
it expected as 13 cycles from acceptance against 14 measured. With its
figures set to the new pipeline (15 cycles, and 9 from the last
transmit-done to the free) it passes every case.

Synthesis
---------

``make top-synth`` at depth 27, and the same script on a copy of the RTL
with the top's default set to 24 or 32. The last row is the RTL before the
match stage at depth 27, for the cost of the stage itself. The timing
figure is the synthesis estimate of the layout's miss at 1 ns, which the
layout has not confirmed.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - RTL, depth
     - Cells per bank
     - Top cells
     - Registers
     - Estimated miss, latest path
   * - match stage, 24
     - 13,458
     - 58,253
     - 8,277
     - 5 ps, entry valid bits to an entry's increment flag
   * - match stage, 27
     - 15,207
     - 65,271
     - 9,025
     - 19 ps, register file read data to the free queue
   * - match stage, 32
     - 19,043
     - 80,604
     - 10,349
     - 64 ps, entry valid bits to an entry's change
   * - before the stage, 27
     - 13,704
     - 59,571
     - 7,201
     - 22 ps, entry valid bits to an entry's change

The match stage costs about 1,500 cells a bank at depth 27. The rest of the
growth from the 37,985 cells of the top at depth 16 comes from the depth
itself, since the age order and the oldest-entry select grow with the
square of the depth. At every depth the top is above its planned 50,000
cells. Before buffering, the deepest path of the match stage at 27 runs from
a lane register's handle bit, with a fan-out of 37, through the grouping
compare and the 8-bit change of the group to the match register (58 ps
short by the ideal-clock timing).

A second synthesis at 27 kept the decrement count and the increment's count
in the match register instead of the group's change, and formed the change
in the cache stage. It gave 66,438 cells and an estimated miss of 23 ps,
with the latest path from the entry valid bits to an entry's file, so the
change is still formed in the match stage. The fan-out of the lane
registers' key bits is left to buffering.

Not run
-------

The workload in random bank order was not added to the bank's unit
testbench. Equivalence, the layout, sign-off and the models were not run
on this RTL, and the top-level testbench was not run in the four-state
simulator.
