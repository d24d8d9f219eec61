Slice survivors of the ring node and the table access
=====================================================

A ring access reaches a slice's core side through a four-phase handshake.
The ring node ``u_ring_node`` collects the request packet and raises its
request on ``ring_clk``. The core side ``u_table_access`` synchronizes the
request to ``clk``, copies the held operands once into registers clocked
through ``u_access_gate``, pulses ``slot_req`` and waits for its
maintenance slot (register ``slot_wait``). In the slot it makes the head
access or enters the node marker. The ring node also synchronizes the core
reset (``u_core_reset_sync``) and answers a request that it holds while the
core is in reset as aborted, without a handshake.

Five of the seven slice mutants that survived release 1.2 lie in this
path. One is caught by a new phase of ``reset_sweep``. The other four
cannot be told apart from the design at the ports, for the reasons given
below, and stay listed.

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 34

   * - Mutant
     - Change
     - Outcome
     - Run and phase
   * - 8
     - ``u_ring_node.u_core_reset_sync.stage2`` stuck at 1
     - caught
     - ``reset_sweep``, requests whose last flit meets a core reset of
       40 ns
   * - 3
     - clock of ``u_table_access.u_access_gate.u_icg`` inverted
     - equivalent in simulation
     - none
   * - 19
     - next value of ``slot_wait`` inverted
     - not reachable
     - none
   * - 90
     - ``slot_wait`` stuck at 1 in ``slot_wait & ~slot_here``
     - not reachable
     - none
   * - 106
     - ``slot_here`` stuck at 0 in ``~slot_here``
     - not reachable
     - none

Mutants were run as sign-off runs them: sign-off's mutant build of release
1.2 (``mutated.v``, ``nets.v``, the unmutated copy and the cell models),
compiled with this testbench, each of the 12 runs with
``+signoff_mutant=N`` and a CPU limit of 12 s, and judged by the last line
and the exit status. A number outside the list (150) gives the unmutated
design, which passed all 12 runs. Mutant 0, which the release caught,
failed with the release's testbench in this build as well. In that build
the mutated module replaces ``erc_slice`` in all four instances, so a slice
mutant acts in every slice.

Mutant 8: the ring node never sees a core reset
-----------------------------------------------

With ``stage2`` stuck at 1 the node always raises its request, also while
the core is in reset. The core side then answers it as aborted through the
handshake as long as its own reset lasts. ``reset_sweep`` starts a core
reset in each cycle of an access, but it accepts a completed access as well
as an aborted one there, because it does not place the request against the
reset, so the mutant passed. The outcome differs only when the request
reaches the core side after the reset has ended. The node raises the
request two ``ring_clk`` edges after it takes the last flit, and the core
side sees it two ``clk`` edges later, while the core leaves reset about 3
ns after ``rst_n`` rises. A request whose last flit arrives in roughly the
last 18 ns of a 40 ns reset is therefore performed instead of aborted.

The interface chapter (Resets, and Requests that meet) states that a ring
access which the core had not acknowledged is answered as aborted, with
zero data, and has not changed the table. The new phase holds the core
reset at its minimum of 40 ns, which spans four ``ring_clk`` edges, and
times it so that the slice's node takes the last flit of a request at each
of these edges in turn. The two ``ring_clk`` edges of each slice node in
the bus plan's table give the edge at which slice K takes it. For every
slice, a write at each of the four edges and a read at the last one must be
answered as aborted, and a read after ``desc_ready`` rises must return the
word written before the reset. The phase runs at the end of ``reset_sweep``
with its light unicast traffic still on, 20 resets in all.

The unmutated design aborted all 20 accesses. Mutant 8 failed the run with
24 errors, at edges 3 and 4 of every slice::

  ERROR at 65175.4 ns: ring: write of slice 0 space 0 word 310 taken at edge 3 of a 40 ns core reset ended with status 0, not aborted
  ERROR at 65416.3 ns: ring: slice 0 space 0 word 310 read 890a8cffd7c5f08c, written 2c48bbaa7bc3579b
  ERROR at 65667.3 ns: ring: write of slice 0 space 1 word 310 taken at edge 4 of a 40 ns core reset ended with status 0, not aborted
  ERROR at 66159.1 ns: ring: read of slice 0 space 0 word 310 taken at edge 4 of a 40 ns core reset ended with status 0, not aborted
  24 errors
  BENCH FAIL

Mutant 3: the access registers load half a cycle early
------------------------------------------------------

With ``CLK`` inverted, the clock gate's latch is transparent while ``clk``
is high and closes at its falling edge, and the gated clock rises at that
falling edge. ``start`` comes from registers on the rising edge of ``clk``
only, so it is steady while the latch is open and the gated clock has no
glitch. The four registers behind the gate (``access_write``,
``access_node``, ``access_word``, ``access_data``) therefore take the
request operands at the falling edge inside the cycle in which ``start`` is
high, half a cycle before the design takes them at the next rising edge.

The values are the same. The plan (Clocks) has the ring node hold the
operands while the request is high, and ``start`` needs the
synchronized request, so they are steady across that cycle. The registers
are read only in the slot (``head_access``, ``node_marker``) and at the
walker's marker, and the slot comes 6 cycles after ``start`` for slices 0
and 1 and 8 for slices 2 and 3, since ``slot_req``, the grant and the
broadcast are registers. In the ``start`` cycle ``busy`` is low, so
``slot_wait`` is low as well and no slot can use them. Every port therefore
sees the same values in the same cycles. The change shortens the path
from the ring node's operands by half a cycle, which only a timing
simulation could show, and the bench runs none.

Mutants 19, 90 and 106: the slot wait
-------------------------------------

``slot_wait`` matters only in a cycle with ``slot_here`` high. Mutants 90
and 106 keep it high in more cycles than the design does (90 in every cycle
but the one after a slot, 106 from the first access until a core reset),
and mutant 19 makes it toggle from the cycle after ``start``, so that it is
high 2, 4, 6 and 8 cycles after ``start``. Each changes an outcome only if
a slot reaches the slice in a cycle in which the design's ``slot_wait`` is
low (90, 106), or an odd number of cycles after ``start`` or while no
access waits (19).

Neither can happen. A slice asks for one slot per access and has at most
one access outstanding. The host sends a request only when no earlier one
is outstanding, so only one slice at a time waits for a slot, and
``erc_ingress`` grants a lone request at once. A request lost to a ring
reset does not change this, because the host then waits for the ring
reset to end and five more edges, far longer than the 8 cycles of a slot.
A core reset clears the slot pipeline, ``slot_wait`` and the access at the
same edge in the top and in all four slices. The slot thus always arrives
while ``slot_wait`` is high, exactly 6 or 8 cycles after ``start``, and the
three mutants give the design's head accesses and markers in every case of
a ring access meeting the walks: a head access in the slot among
descriptors of its own group, a node marker behind queued walks, and a
marker behind a stalled link, all of which ``ring_traffic`` already runs.
A test at the ports would need two slices waiting for slots at once, which
the interface does not allow.

A probe, written for this analysis and not committed, read ``start``,
``slot_wait``, ``slot_here``, ``head_access``, the walker's marker access
and the request operands in every slice, for all 12 runs of the unmutated
design with this testbench. It found every slot 6 cycles (slices 0 and 1)
or 8 cycles (slices 2 and 3) after its ``start``, no slot with
``slot_wait`` low, no ``start`` in a slot cycle or a cycle that used the
access registers, and operands unchanged across every ``start`` cycle.
It saw 943 slots. The only ``start`` inside a slot wait came in the first
cycle of ``reset_traffic``, from that run's random start state, before the
reset had reached the slices.

Figures and run times
---------------------

Every ``FIGURE`` line of the 12 runs from ``make sim`` is the same before
and after the change (947 lines compared), except the length of
``reset_sweep`` itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``reset_sweep``, ``FIGURE cycles``
     - 69,914
     - 81,578
   * - Other 946 ``FIGURE`` lines
     - as listed by ``make sim``
     - unchanged

Run times of ``make sim`` (Verilator, wall clock on a shared machine):

.. list-table::
   :header-rows: 1

   * - Run
     - Before, ms
     - After, ms
   * - ``workload``
     - 438
     - 481
   * - ``random_banks``
     - 378
     - 368
   * - ``latency``
     - 557
     - 550
   * - ``replication``
     - 777
     - 755
   * - ``answer_timing``
     - 1,431
     - 1,404
   * - ``hot_handle``
     - 484
     - 482
   * - ``free_burst``
     - 3,450
     - 3,398
   * - ``counter_errors``
     - 951
     - 951
   * - ``ring_traffic``
     - 1,446
     - 1,367
   * - ``credit_stall``
     - 703
     - 697
   * - ``reset_traffic``
     - 1,863
     - 1,764
   * - ``reset_sweep``
     - 2,610
     - 2,871
   * - Total
     - 15,088
     - 15,088

The new phase adds about 0.26 s to ``reset_sweep``. The other runs' changes
are noise, and by chance the totals match. ``signoff run
signoff/erc_top.toml --only bench`` passed 16 of 16 items with this
testbench (279 s, with the build).

Not run or open
---------------

* Mutants 3, 19, 90 and 106 stay listed as survivors, with the reasons
  above.
* Sign-off's own mutant step was not run. The mutant runs above follow its
  build and run lines.
