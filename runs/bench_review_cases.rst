Top testbench on the match stage and decrement credits
======================================================

The top's testbench had four failing runs after the bank gained its match
stage and decrement credits, and its bus monitor no longer compiled,
because it read the ``hold`` signal that the bank had lost. This record
covers the bench brought to the counter banks chapter, the cases of the
design review's rows B1 to B10 that the bench now carries, and the core
reset outputs. Figures are from ``make sim`` and ``make sim-four-state`` at
the default ``CACHE_DEPTH`` of 27 unless a depth is named.

Expectations
------------

The latency run expected 7 cycles from the last transmit-done to the freed
handle and 14 for a descriptor without copies. The bank's pipeline gives 9
and 15, and the bench now expects these. Its bound for a descriptor without
copies elsewhere is 15 plus 32 cycles for a wait behind a full cache of the
deepest size.

The four ``txdN_ready`` were expected to be equal, which held while one
``hold`` stopped every link. Each link now follows its own occupancy, so
the check was removed, and the sustained runs fail if any link's ready
falls. Registers 8 to 11 now count cycles in which a transmit-done waited
for a credit. In each phase that sends traffic to one bank, that bank's
register must count at least the cycles in which some ``txdN_ready`` was
low, and the other banks' registers must read zero. On ``hot_handle`` bank
0 counted 628 cycles with a ready low for 619.

The bus monitors follow the bus plan's table. The increment reaches its
cache entry two cycles after the increment register. The transmit-done bus
is watched from the port register to the skid output register, from there
to the lane register (1 cycle) and from the lane register to the cache
entry (2 cycles). The decrement credits are watched to their landing
register and the stalls to the status step register, 1 cycle each. The
transmit-done monitor first counted every cycle in which the port register
held a transfer. The register keeps its transfer while the skid buffer is
full, so ``replication``, ``hot_handle`` and ``free_burst`` failed on values
out of order. It now starts at the edge that loads a new transfer.

Review cases
------------

Each case runs inside one of the twelve runs, whose number is sign-off's
limit.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - Row
     - Case
     - Run
     - Result
   * - B1
     - ``desc_ready`` rises after the sweep at the floor depth
     - ``reset_sweep``, copy of the top at depth 13
     - Passes, with every rise within 140 cycles of ``rst_n`` and after 128
   * - B2, B10
     - Queue managers answering at 0, 16, 32 and 48 cycles in the sustained
       workload
     - ``answer_timing``
     - 1,000 descriptors, 4,000 copies and 4,000 transmit-dones per 1,000
       cycles, no ready low and registers 8 to 11 at zero
   * - B4
     - 75 surplus transmit-dones of a free handle on each link, merging into
       one change of -300
     - ``counter_errors``
     - The underflow count of bank 1 rises by 255, as the interface chapter
       gives
   * - B6
     - One handle with five copies (two from slice 0) and one with eight
       (two from each slice), bank otherwise idle
     - ``latency``, at 27 and in copies at 13, 14 and 16
     - 9 cycles from the last transmit-done at every depth
   * - B7
     - Last decrement for idle bank 0 behind 24 transfers for busy bank 1 on
       link 0
     - ``hot_handle``
     - Freed after 12 cycles. The bench checks that it waits (more than 9),
       as the counter banks chapter states
   * - B8
     - Four links offering distinct handles of one file of bank 0 every cycle
     - ``hot_handle``
     - Longest wait with a transfer offered 3, 3, 4 and 3 cycles on links 0
       to 3, against 8 from the chapter's count
   * - B9
     - Random bank order at the default depth
     - ``random_banks``
     - 1,000 descriptors, 4,000 copies and 4,000 decrements per 1,000 cycles

The copies at other depths are ``erc_top.sv`` with another default, under
``build/depth13``, ``build/depth14`` and ``build/depth16``, built with the
bench's own command, since the bench does not override the parameter. At
each of these depths ``latency`` and ``reset_sweep`` pass.

Core reset outputs
------------------

``desc_ready``, ``txdN_ready``, ``copyN_valid`` and ``freeN_valid`` are each
a register with a synchronous reset from a distribution register, which
loads from the second stage of the core reset synchronizer. A fall of
``rst_n`` therefore reaches every one of them at the fourth ``clk`` edge.
The interface chapter now promises low outputs from the fourth edge, and
the bench checks from there. ``reset_traffic`` and ``reset_sweep`` pass.

Bad inputs
----------

Each new check was seen to fail once on a copy under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Copy
     - Outcome
   * - Bench checking the reset outputs from the third edge
     - ``reset_traffic`` fails: ``desc_ready 1 txd_ready 1111`` during the
       core reset
   * - Transmit-done port whose first link never moves
     - ``hot_handle`` fails: links 1, 2 and 3 wait 40, 80 and 120 cycles
       against the bound of 8

The other four checks were then run against faulty copies of one RTL file
each, built with the bench and its monitors in Verilator, in the run that
carries the case.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Copy
     - Run
     - Outcome
   * - Stall register of bank b counting the stalls of bank b xor 1
     - ``hot_handle``
     - Fails: ``stall count of bank 0 reads 0 in a phase of 1102 cycles,
       with txd_ready low 619 cycles`` and ``stall count of bank 1 reads
       628, expected 0``
   * - Error amount not saturated (the low byte of the underflow)
     - ``counter_errors``
     - Fails: ``300 merged surplus transmit-dones raised the underflow
       count of bank 1 by 44, specified 255``
   * - Transmit-done port sending every head without a credit
     - ``hot_handle``
     - Fails with 569 errors. ``FIGURE head_of_line_txd_to_free_cycles 9``
       meets the check's condition (9 cycles or fewer). Its message was not
       printed, because the bench prints the first 30 errors and these came
       from the lane monitor of bank 0, whose cache lost updates
   * - Bank with 4 decrement credits in place of 9 at depth 27
     - ``answer_timing``
     - Passes: 1,000, 4,000 and 4,000 per 1,000 cycles at every spacing.
       Four credits a loop keep up with the four links, so this copy is
       no fault for the staggered-delay check
   * - ``txdN_ready`` high only with one transfer or fewer held
     - ``answer_timing``
     - Passes at every spacing. No link held a second transfer, because
       every head was sent in the cycle after it arrived

The copies stand under ``build/bad_*`` and are not part of the repository.
The staggered-delay check (rates, ``txdN_ready`` never low and stall
registers at zero) has therefore still not been seen to fail. Both faults
tried leave the credit loop fast enough for four links, and a copy that
lengthens the loop was not run.

Runs
----

``make sim`` and ``make sim-four-state`` pass all twelve runs. Sign-off's
run of the bench and the mutants passes the bench's 16 items and gives the
rates of the random bank order run as 1,000 descriptors, 4,000 copies and
4,000 decrements per 1,000 cycles, so the three rate goals are met and
their rows are removed from ``signoff/pending``. The goals check itself was
not part of that run.

The mutants fail. 25 of 30 are caught against 85%, and 12 of 20 control
mutants against 70%. Of the 13 survivors, 12 lie in the cache, most of
them in entries 15 to 23, which the bench never reaches (section Top
entries with decrement credits of ``runs/bench_cache_top.rst``). One is
bit 3 of bank 0's count of entries in use held at 0. The survivors stand
in ``signoff/pending``.

The run of the bench and the mutants was repeated at commit ``a9b9259``,
with the bench unchanged. The bench passes its 16 items in 304 s of the
run. The draw over all modules catches 25 of 30 again (3 more proved
equivalent), and the control draw now passes with 14 of 20, because its
draw changed with the merged RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - All modules
     - Control logic
   * - Before
     - 25 of 30
     - 12 of 20
   * - Commit ``a9b9259``
     - 25 of 30
     - 14 of 20

All eleven survivors lie in the bank cache. Seven sit in entries 15, 16,
18, 20, 23 (two) and 25, which no run reaches (section Entries above the
increment credits of ``runs/bench_cache_top.rst``). The others are the
increment mark of a merge into entry 6 of bank 2, the age order at entry 10
of bank 3, and two terms of the free-entry ranks of banks 1 and 3.
