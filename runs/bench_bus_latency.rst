Bus latency monitors
====================

The monitors of ``tb/erc_bus_monitor.sv`` were added at commit ``fe259e7``
and run in all twelve runs of ``make sim`` and of the four-state simulation.
Every run passed, and every bus gave the cycle count of the bus plan's
table of section Buses in every run that moved it. The figures are tabled
in the bus plan, section Latency in the testbench.

Seen to fail
------------

To see a monitor fail, the expected count of the freed-handle bus was set
to 3 instead of 2 in a copy of the monitor file under ``build/``, and the
latency run (``+test=latency +seed=2``) was built and run with that copy in
place of the committed file. The run failed on each of the four free links::

  FIGURE latency_free_bank0 2
  ERROR at 13042.0 ns: bus monitor: latency_free_bank0 measured 2 to 2 cycles in 7 transfers, the bus plan gives 3
  FIGURE latency_free_bank1 2
  ERROR at 13042.0 ns: bus monitor: latency_free_bank1 measured 2 to 2 cycles in 7 transfers, the bus plan gives 3
  ...
  4 errors
  BENCH FAIL

The same run with the committed file passed::

  FIGURE latency_free_bank0 2
  FIGURE latency_free_bank1 2
  FIGURE latency_free_bank2 2
  FIGURE latency_free_bank3 2
  ...
  BENCH PASS

First attempts
--------------

The first build of the monitors failed every run, on faults of the
monitors themselves:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Failure
     - Cause and fix
   * - Flits passed through a ring node measured 43 to 1000 ``ring_clk``
       cycles
     - The queue of start cycles read back zero in Verilator, for a reason
       not traced. The start cycle is now derived from the cycle at which
       the node's input register held the flit, which is exact
   * - ``hold_rise`` finished with nothing in flight
     - A hold that rises while another bank already holds does not lower
       ``txd_ready`` again, and the start was taken from the wrong sample.
       The start is now the rise of any bank's hold
   * - ``hold_fall`` finished with nothing in flight after each reset
     - ``txd_ready`` also rises at the end of the counter sweep. The start
       is now the rise of the ready condition (every sweep done and no bank
       holding)
   * - Ring hop mismatches around ring resets, and cache entries counted at
       time zero in the run with a random start state
     - The monitors now start only after a reset has reached every
       destination register once, and the ring hop is compared sample by
       sample instead of through a queue

Not covered
-----------

The monitors are not part of sign-off's bench, which may not reach inside
the design, so their figures are not sign-off figures and the mutant runs
do not see them. The scan chains are out of the bench's reach. The
monitors ran in all runs at ``CACHE_DEPTH`` 16, and in the few runs made at
depths 12 and 32 from copies of the RTL under ``build/``.
