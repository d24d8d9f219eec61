Frees of a handle sent again while its copies are out
=====================================================

Release 3.0 freed a handle while the copies of a later descriptor of it
were still out, and then freed it a second time. The increment of a
descriptor accepted at edge t reaches its bank's match register at t + 9,
while a transmit-done reaches it three edges after its transfer. A
transmit-done of an earlier descriptor's copy transferred at t to t + 4
therefore reached the cache first, and its read-modify-write took the
counter to zero and freed the handle. The increment then raised the counter
again, and the handle was freed once more after the new copies returned.
The ordering rule of the plan chapter covered only the transmit-dones of a
descriptor's own copies.

Fix
---

Each read-modify-write of a bank now compares its key with the five
registers that an increment passes in its last cycles before the cache:
stages 3 to 5 of the count merge's handle line, the increment register and
the match register. A zero whose key matches is written and not freed, and
the increment's own read-modify-write frees the handle when it nets to
zero, or the last transmit-done of the new copies does. With the bank idle
those five registers hold, in the pending cycle of the RMW, exactly the
descriptors accepted at the transfer edge of its last transmit-done or in
the four edges before it (plan chapter, Ordering rule). The compares start
at registers and are ready long before the read data, so they add at most
one input of the last gate to the path from the read data to the free
queue. The estimate is about 1,300 cells for the 16 register files (five
10-bit compares each), about 20 for the bank decode in the count merge and
about 100 buffers for the fanout of the stage keys to 16 files, some 2% of
the top's own logic. Neither synthesis nor the layout has been run with the
change.

Test
----

``reused_handle_frees`` in the top smoke testbench (``make sim-top-smoke``)
drives the case of the fault at the top's ports. Group 7 makes one copy on
every link and group 8 none. Descriptor A of the handle at edge 2 makes four
copies, three of whose transmit-dones return at edges 34 to 36, descriptor B
follows at t = 62, and A's last transmit-done (or all four) transfers at
t - 3 to t + 6. B's transmit-dones return at t + 35 to t + 38. A last group
sends a descriptor without copies at t and one with copies 1 to 8 edges
later. The bench checks the edges of all frees of the handle.

Release 3.0 (``6e4c786``) with the new testbench, every case run
(``+verilator+error+limit+1000``), edges counted from the start of each
case::

  handle 7015, B with copies, last transmit-done at t+0: frees at edges 71 109, expected 109
  handle 7115, B without copies, last transmit-done at t+0: frees at edges 71 77, expected 77
  handle 7205, no copies at t, four copies at t+2: frees at edges 77 111, expected 111
  reused handle: 23 of 48 cases freed as specified
  BENCH FAIL with 25 errors

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Case
     - Release 3.0
     - With the fix
   * - Last transmit-done (or all four) at t - 3 to t - 1
     - A at its edge + 9, then B: right
     - The same
   * - Last transmit-done (or all four) at t to t + 4, B with copies
     - At its edge + 9 and at t + 47
     - At t + 47 only
   * - The same, B without copies
     - At its edge + 9 and at t + 15
     - At t + 15 only
   * - Last transmit-done (or all four) at t + 5 or t + 6
     - Once: right
     - The same
   * - Descriptor without copies at t, one with copies at t + 1
     - Once, after the later copies
     - The same
   * - The same at t + 2 to t + 6
     - At t + 15 and after the later copies
     - Once, after the later copies
   * - The same at t + 7 or t + 8
     - At t + 15 and after the later copies
     - The same

With the fix all 48 cases pass. The bank's unit testbench (all depths, in
both simulators), the transmit-done port's and the slice's unit
testbenches, the top-level testbench and the late-read checks pass as
before.

Removing any one of the five compares fails five of the 48 cases (the four
at the offset that the compare covers and one of the last group), so each
is needed.

Not checked
-----------

The top-level testbench takes a handle from its pool only after its free,
so it never sends a descriptor for a handle with copies out. A copy of the
RTL that printed every withheld free showed none in its 12 runs, so a
mutant of the new compares survives that testbench and is killed only by
the smoke testbench. The protocol models of the bank do not send such a
descriptor either. Timing and the cell count of the change rest on the
estimate above until the next layout. The layout then showed the compare
on the read-to-count path, and the withheld zero became a dead key in the
free queue (``release_3_1_layout.rst``).
