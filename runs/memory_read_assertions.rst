Memory read timing assertions
=============================

Since release 2.0 every slice SRAM and every register file port takes its
clock through a gate enabled by its own enable. The memory models drive
their read data unknown after an edge without a read, but the gates take
those edges away, so a word now holds until the next access. A unit that
took its word two cycles after the read edge would then read the right
word in simulation whenever no other access came between, and the fault
would pass the testbench (Design review, row P1). The retiming for a faster
clock is where such a late read could be made.

Assertions
----------

Every unit that takes memory read data now checks that it takes the word
only in the cycle after the read edge of its memory, at the word read
there, and that the value taken is the memory's output in that cycle. The
read edge is an edge at which the memory's enable is high and its write is
low. The consumers were found by following each memory's read data through
the RTL:

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - Unit
     - Memory
     - What is taken, and when
     - Checked
   * - ``slice_head_lookup``
     - head SRAMs
     - head entry into ``stage2_count`` and ``stage2_first`` while
       ``stage1_multicast``, ring word while ``ring_read``
     - selected SRAM read at the last edge, at the descriptor's group word;
       entry loaded and ring word equal the SRAM's output
   * - ``slice_walker``
     - node SRAMs
     - next node index into ``pointer`` while ``follow``, node bits of
       ``copy_word`` while ``copy_load`` of a multicast walk, ring word
       while ``ring_read``
     - SRAM of ``pointer`` read at the last edge at ``pointer``; each value
       equals the SRAM's output
   * - ``slice_table_access``
     - both tables, through the lookup and the walker
     - ``acknowledge_data``
     - loaded only while ``head_read`` or ``node_read`` marks the cycle
       after a table read, with the word of that cycle
   * - ``slice_copy_port``
     - node SRAMs, through the walker
     - ``copy_data``
     - loads ``copy_word`` at the edge that ends its ``copy_load`` cycle
   * - ``erc_bank_rmw``
     - its register file
     - counter byte ``old_count``, for the sum, the write-back and the free
       decision, while ``pending_valid``
     - read requested at the last edge at ``pending_key[6:0]``; byte equals
       the output of ``u_counters``

The free queue and the error counts of the bank take no memory word, only
the results that the read-modify-write forms in the cycle after its read.

The assertions are concurrent SVA at the end of each module, inside
```ifndef SYNTHESIS``, and fail with ``$error``. That stops a Verilator run
and gives the four-state simulator exit status 1, so the testbench, sign-off's
bench and the unit testbenches all fail on them. They start at the first
clock edge with the unit's reset asserted, because a two-state run from a
random start has state that no reset has cleared before then.

Synthesis defines ``SYNTHESIS`` from the start. Both levels were
synthesized with ``tools/synth.tcl`` from the RTL with and without the
assertions, and the netlists are identical byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Cells
     - Netlist SHA-256, with and without the assertions
   * - ``erc_slice``
     - 3,303
     - ``b7ba3484df6a31d5...``
   * - ``erc_top``
     - 57,552
     - ``044bf1b2a64d7c24...``

The comparison was made again on the final text of the assertions, with the
same result at both levels.

The text that synthesis reads from ``slice_walker.sv`` after
preprocessing holds none of the block, and holds its assertions when
``SYNTHESIS`` is undefined. Yosys skips the block too, with either of its
SystemVerilog readers, while unguarded concurrent SVA stops its slang
reader (``unsupported SVA feature``). Sign-off's design check passes at
both levels (``rtl/tool_switches: 0 places where one tool reads other code
than another, assertions aside``).

Late reads seen to fail
-----------------------

Each patch in ``tests/cases/late_read_*.patch`` makes one unit take its
word a cycle late. ``make check-late-reads`` applies each to a copy of
``rtl/``, runs the unit testbench of that unit on the unchanged RTL and then
on the copy, and fails unless an assertion of the patched unit stops the
second run. Every patch was also run in the top-level testbench (``workload``,
and ``ring_traffic`` for the table access).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Patch
     - Change
     - First failure, unit testbench and top-level testbench
   * - ``head_lookup``
     - stage 2 loads the head entry a cycle later, from the SRAM's output
       two cycles after the read
     - ``Assertion failed in erc_slice_tb.dut.u_head_lookup: head entry
       loaded is not the SRAM's output of the cycle after its read``, and
       the same in ``erc_tb.dut.u_slice0.u_head_lookup``
   * - ``walker``
     - each copy is offered a cycle later, with node bits from the SRAM's
       output two cycles after the read
     - ``u_walker: node 720 taken without its read at the last edge``, and
       ``node 0`` in ``erc_tb.dut.u_slice0.u_walker``
   * - ``table_access``
     - the ring answer is loaded a cycle after the table read's marker
     - ``u_table_access: ring answer loaded outside the cycle after a table
       read``, in the top-level testbench at ``u_slice3``
   * - ``copy_port``
     - the copy register and ``copy_valid`` load a cycle after
       ``copy_load``
     - ``u_copy_port: copy register did not take the walker's word in its
       copy_load cycle``, in both
   * - ``rmw``
     - the operation waits one more cycle in the read-modify-write and
       takes the counter byte two cycles after the file's read
     - ``erc_bank_tb.dut.g_sram[1].u_rmw: counter word 17 taken without its
       read at the last edge``, and ``counter word 0`` in
       ``erc_tb.dut.u_bank0.g_sram[0].u_rmw``

In the four-state simulator the head lookup's patch fails the slice's
unit testbench on the same assertion, and the read-modify-write's patch
fails ``workload``, each with exit status 1. On RTL without the assertions
the same runs still fail, on the testbenches' own checks (``count 0,
expected 3``, ``first copy after 6 cycles, expected 5``, ``ring response
...``, ``idle latency 10, expected 9``), because each patch also moves a
port's timing. The late read that row P1 names keeps every port's timing,
and no patch of that kind was built.

Unit testbenches
----------------

The slice's unit testbench counted 16 copy credits. On the 12-credit RTL it
failed its stalled link (``12 copies outstanding on a stalled link``). It now
counts the 12 credits of the interface chapter. The top's smoke testbench
expected 31 or 32 descriptors to be taken with link 3 stopped, from 16 copy
credits and 15 walk credits, and got 28. It now expects 27 or 28, and ends on
``BENCH PASS`` like the other testbenches. ``tb/unit/unit.mk`` gives the
testbenches without a target one, and ``make sim-units`` runs them all:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``sim-bank``, ``sim-bank-four-state``
     - the bank at cache depths 8, 13, 16, 19, 20, 27 and 32 (in
       ``tb/tb.mk``)
   * - ``sim-txd-port``
     - seven cases at 4 and 12 decrement credits (in ``tb/tb.mk``)
   * - ``sim-slice``, ``sim-slice-four-state``
     - slice numbers 0 to 3 at seeds 1, 2 and 3
   * - ``sim-top-smoke``
     - the whole top, one run

Runs on the unchanged RTL
-------------------------

Every run passed with the assertions in:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Command
     - Result
   * - ``make sim``
     - 12 of 12 runs pass, 394 s with the build
   * - ``make sim-four-state``
     - 12 of 12 runs pass
   * - ``signoff run signoff/erc_slice.toml --only bench``
     - ``PASS bench 16 of 16 items passed, 458 s``, tested through the
       level above as ``erc_tb.dut.u_slice0`` to ``u_slice3``
   * - ``signoff run signoff/erc_top.toml --only bench``
     - ``PASS bench 16 of 16 items passed, 442 s``
   * - ``signoff run signoff/NAME.toml --only design``, both levels
     - ``PASS design 14 of 14 items passed``
   * - ``make sim-units``
     - bank 7 and 7, transmit-done port 14, slice 12 and 12, top smoke 1,
       all pass
   * - ``make check-late-reads``
     - ``fired: head_lookup walker table_access copy_port rmw``,
       ``missed: none``

Not checked
-----------

The assertions take a unit's memory ports as the memory's output.
``erc_slice`` wires them straight to the SRAMs, and a register placed
between them there would not be seen. Loads that ``scan_en`` forces through
the copy register's gate lie outside the rule, as row P1 says. Sign-off's
coverage, mutants and gate-level checks were not run with the assertions.
``make lint-bank`` fails on two width warnings at ``erc_bank_flow.sv`` line
130, with and without this change, and adds none from the assertions.
