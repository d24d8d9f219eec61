Transmit-done port with decrement credits, unit testbench
========================================================

``erc_txd_port`` now spends decrement credits for each bank in place of
``hold``. The heads of the four links that carry one handle in a cycle form
a group that is sent for one credit of its bank, each bank has a registered
first link that moves on by one after a cycle in which a group of that bank
was refused, and ``txdN_ready`` counts the head sent in its own cycle. The
unit testbench ``tb/unit/erc_txd_port_tb.sv`` (``make sim-txd-port``) drives
the port with a model of the four banks. Each bank model loads its lane
registers from the skid output registers, returns one credit for each
distinct handle among its valid lanes, and grants up to four credits a cycle
within ``dec_credits``, so the credit loop is four cycles as in the bank
chapter.

Every cycle the bench checks that the credits that each bank owes are found
exactly once, in the bank's credit register, the landing register, the
port's counter, the groups in the skid output registers and the groups in
the lane registers. It also checks that every transfer reaches the skid
output register of its link exactly once, in order, with a one-hot valid
for the bank of its handle, and that ``txdN_ready`` is low in reset and
until the end of the sweep has landed.

Fault found
-----------

The first form of the port pushed the port register into the skid buffer in
every cycle in which its transfer was not sent. After a credit wait the port
register and both skid entries were full, and the next refused cycle wrote a
third entry over the oldest. The withheld and random cases lost transfers
(``link 1 delivered 1019, 1011 expected``). The port register now keeps its
transfer while the skid buffer is full, which only happens while
``txdN_ready`` is low, so the three places of the bank chapter hold.

Results
-------

Both credit maxima were run, 4 (the floor) and 12 (the most). Every case
passed at both, in Verilator and in the simulator (four states, 4 credits).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - What it does
     - Result at 4 credits
   * - ``withheld``
     - Bank 1 grants nothing, link 1 carries only bank 1 and the other
       links their own banks at full rate. Then the credits return
     - ``txdN_ready`` falls at the second edge, 2 transfers enter after the
       head stops, the other links take 42 of 42, ready stays high from
       the edge at which the head moves on, none lost
   * - ``in_turn``
     - Four distinct handles of bank n mod 4 in cycle n, then four equal
       handles, with a 6-cycle credit wait on bank 0 after warm-up
     - 1000 transfers per link in 1000 cycles, no refusal after the wait,
       1300 and 325 credits granted per bank
   * - ``merge``
     - Groups of four equal handles, all of bank 0
     - 1600 of 1600 in 420 cycles, 400 credits for 400 groups, no refusal
   * - ``bound``
     - One handle of an idle bank, 5 copies (two on link 0) and 8 copies
       (two a link) over two cycles
     - No decrement waits, 2 credits each
   * - ``fair``
     - Distinct handles of bank 0 on all four links, one credit granted a
       cycle, 2000 cycles
     - 499, 499, 499 and 500 sent, longest wait 12 cycles
   * - ``random``
     - Random handles, a third of them equal across links, random gaps and
       0 to 4 credits granted a cycle, 3000 per link
     - All delivered, stall cycles 1024, 989, 990 and 861
   * - ``reset``
     - As random, with a core reset of 4 cycles halfway, then 200 transfers
       per link
     - All 200 per link delivered after the reset, none from before it

Checks seen to fail
-------------------

Three faulty copies of the port, made in the build folder, each failed the
cases that aim at them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Fault
     - Failures
   * - First link never moves on
     - ``fair`` (``a link sent only 197``, waits of 602, 1201 and 1800
       cycles) and ``random`` (still under way after 2000 cycles)
   * - No groups (every head spends a credit)
     - ``in_turn``, ``merge``, ``bound``, ``random`` and ``reset`` on the
       credits owed (``bank 0 owes 4 credits, 1 found``)
   * - Ready without the head sent
     - ``withheld`` (``txd_ready low 1 cycles after the head moved on``)

The last fault costs only a bubble after each credit wait in this bench,
because its sources take up the slack. The loss of a quarter of the in-turn
rate that the bank chapter gives for it needs the whole top.

Timing estimate
---------------

The port was synthesized alone at the slow corner with a 1000 ps clock and
no port delays. It has 1,345 cells and 312 registers. The latest path runs
from the skid count of one link through its head, the compares of the four
heads, the rank of its group and the send rule to the skid write index of
another link. It meets the clock on synthesis's estimate of the layout, and
synthesis reports about 420 ps to spare when built for speed. Both figures
are estimates without the top's floorplan.

Not run
-------

``erc_top`` still wires ``hold`` to the port and the banks, so the top
testbench, the top's synthesis and layout, equivalence and sign-off were not
run on the new port. The bank model here stands in for the banks' credit
return per group, which the bank RTL is still to get.
