Twelve-credit copy links: patched testbench
===========================================

Release 1.4 is an ECO of release 1.3 for queue managers whose copy input
buffers hold 12 copies per link. The RTL patch ``eco/rtl.patch`` changes the
reset value of the copy credit counter in ``slice_copy_port`` from 16 to 12.
Nothing else in the RTL depends on the count: the counter is 5 bits wide,
``credit_ok`` tests it against zero, the stations and east port registers
of the top carry one credit bit per link, and the 16 entries of the walk
queue belong to the walk credits. ``make eco-patch`` applies the patch to a
copy of ``rtl/`` under ``build/eco/rtl`` and ``eco/tb.patch`` to a copy of
``tb/`` under ``build/eco/tb``. The design JSONs ``designs/erc_top_eco.json``
and ``designs/erc_slice_eco.json`` are written from the release's by
``eco/design_json.py`` and name those copies.

The testbench patch changes three things:

* the queue manager model holds ``CREDITS`` = 12 copies of each link and
  fails the run on the 13th outstanding copy
  (``link N: copy 13 outstanding, beyond the 12 credits of the link``);
  the checks that a stalled link holds exactly ``CREDITS`` copies
  (``ring_traffic``, ``credit_stall``) follow the same constant;
* ``workload`` ends with two phases in which the queue managers return
  every credit late, by 4 cycles on links 0 and 1 and 6 on links 2 and 3
  (turnarounds of 5 and 7 cycles, the interface's limits for release 1.4),
  and then one cycle later. The first phase must give one copy a cycle on
  every link, the second 12 copies in 13 cycles (1,200 in 1,300, within 2);
* a comment that named 16 credits.

The patch is 76 lines in four hunks: the constant, the check in
``receive_copy``, the end of ``run_workload`` and the comment in
``after_core_reset``. It applied to the testbench of every branch checked
on this machine, two of them with the last hunk at an offset.

Released RTL under the patched testbench
----------------------------------------

``make eco-sim-released`` builds the released RTL with the patched
testbench. On the testbench of release 1.3 five of the twelve runs fail,
each on the checks that the patch made (four on the testbench of release
1.2, before ``answer_timing`` gained its phase with withheld links):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - First errors
   * - ``workload``
     - ``credit loop over: link 0 sent 1300 copies in 1300 cycles, expected
       1200`` (and links 1 to 3). With 16 credits a 13-cycle loop keeps one
       copy a cycle
   * - ``answer_timing``
     - ``link 0: copy 13 outstanding, beyond the 12 credits of the link
       (port 12 handle 9014 ... group 0 last 1)`` at 51,538.5 ns, in the
       phase that withholds each link's credits in turn
   * - ``ring_traffic``
     - ``link 1: copy 13 outstanding, beyond the 12 credits of the link
       (port 10 handle 826 ... group 6 last 0)`` at 26,557.5 ns, then
       ``stalled link 1 holds 16 copies, expected 12``
   * - ``credit_stall``
     - ``link 2: copy 13 outstanding, beyond the 12 credits of the link
       (port 5 handle 131 ... group 8 last 0)`` at 13,511.5 ns, then
       ``link 2 stalled with 16 copies sent, expected 12`` and ``every link
       stalled, with 16 16 16 16 copies sent, none at 12``
   * - ``reset_traffic``
     - ``link 1: copy 13 outstanding, beyond the 12 credits of the link
       (port 13 handle 13 ... group 6 last 0)`` at 18,122.5 ns

The other seven runs pass, since their queue managers return credits
within the loop and never hold more than 12 copies. The make target lists
the first 13th-copy error of each log and exits with the failure::

  7 passed, 5 failed
    build/eco/sim_released/logs/test=answer_timing,seed=4.log:ERROR at 51538.5 ns: link 0: copy 13 outstanding, beyond the 12 credits of the link (port 12 handle 9014 length 4023 class 6 tag e63e group 0 last 1)
    build/eco/sim_released/logs/test=credit_stall,seed=9.log:ERROR at 13511.5 ns: link 2: copy 13 outstanding, beyond the 12 credits of the link (port 5 handle 131 length 8148 class 6 tag de7b group 8 last 0)
    build/eco/sim_released/logs/test=reset_traffic,seed=10,...:ERROR at 18122.5 ns: link 1: copy 13 outstanding, beyond the 12 credits of the link (port 13 handle 13 length 667 class 4 tag 7e92 group 6 last 0)
    build/eco/sim_released/logs/test=ring_traffic,seed=8.log:ERROR at 26557.5 ns: link 1: copy 13 outstanding, beyond the 12 credits of the link (port 10 handle 826 length 9819 class 3 tag 5f67 group 6 last 0)

Patched RTL under the patched testbench
---------------------------------------

``make eco-sim`` passes all twelve runs in Verilator, on the testbench of
release 1.2 as below, and again on that of release 1.3 once the patch was
written against it (commit ``ff68738``). The figures of the
released bench on the released RTL (``make sim`` on this branch) are given
beside them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (run)
     - Release 1.3
     - Release 1.4
     - Bound
   * - ``in_turn_copies_per_kcycle`` (``workload``)
     - 4000
     - 4000
     - 4000
   * - ``in_turn_desc_per_kcycle``, ``in_turn_decrements_per_kcycle``
       (``workload``)
     - 1000, 4000
     - 1000, 4000
     - 1000, 4000
   * - ``copies_per_kcycle`` (``random_banks``)
     - 4000
     - 4000
     - 4000
   * - ``desc_per_kcycle``, ``decrements_per_kcycle`` (``random_banks``)
     - 1000, 4000
     - 1000, 4000
     - 1000, 4000
   * - ``credit_loop_limit_linkK_copies_per_kcycle`` (``workload``)
     - not run
     - 1000 on every link
     - 1000
   * - ``credit_loop_over_linkK_copies_per_kcycle`` (``workload``)
     - not run
     - 923 on every link
     - 923 (12 in 13)
   * - ``desc_to_copy_cycles`` (``latency``)
     - 9
     - 9
     - at most 11
   * - ``txd_to_free_cycles`` (``latency``)
     - 9
     - 9
     - at most 10
   * - ``latency_copy_linkK``, ``latency_copy_creditK`` (``latency``)
     - 2, 2, 1, 1
     - 2, 2, 1, 1
     - the bus plan's
   * - ``cycles`` (``workload``)
     - 11,532
     - 15,080
     -
   * - Time of the twelve runs
     - 15.05 s
     - 15.11 s
     - 40 s

The two phases add 3,548 cycles and 0.15 s to ``workload``. The other
figures of the testbench's own runs are unchanged, except the lengths of
three runs whose links wait for credits sooner with 12 (``replication``
21,189 to 21,299 cycles, ``credit_stall`` 19,452 to 19,643,
``reset_traffic`` 50,078 to 50,298). In those runs and in ``workload`` the
bus monitors' cache occupancy figures move by one entry either way, and
``credit_stall`` no longer shows a decrement stall of bank 1, whose
``latency_dec_stall_bank1`` is still measured in ``replication``,
``hot_handle`` and ``free_burst``.

Credit loop
-----------

The loop was counted from the RTL and the bus plan, from the edge at which
the slice's credit counter takes a credit to the first edge at which it can
take the same credit again, with a queue manager that answers in the cycle
after ``copyN_valid``:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Register
     - ``u_slice0``, ``u_slice1``
     - ``u_slice2``, ``u_slice3``
   * - Slice copy register (``copy_valid``)
     - 1
     - 1
   * - Copy station ``g_copy[K].g_near.u_copy_station``
     - 2
     - none
   * - East port register ``copy_port_valid``
     - 3
     - 2
   * - Queue manager's credit register
     - 4
     - 3
   * - East port credit register ``copy_port_credit``
     - 5
     - 4
   * - Credit bit of the copy station
     - 6
     - none
   * - Slice credit register ``credit_in``
     - 7
     - 5
   * - Credit taken again (through ``credit_ok``)
     - 8
     - 6

Both loops fit in 12 credits. The testbench's bus monitors measure the
copy link and credit legs as the bus plan gives them (2, 2, 1, 1 cycles).
The workload's two phases measure the whole loop: at turnarounds of 5 and 7
cycles the loops are 12 cycles and every link sends one copy a cycle, and
one cycle later they are 13 and every link sends 923 copies per 1000
cycles. The loop is therefore exactly 7 + t cycles on links 0 and 1 and
5 + t on links 2 and 3 for a turnaround of t.

Credits after a core reset
--------------------------

A scratch copy of the patched testbench under ``build/`` printed, after
every core reset, the cycle in which the top's ``credits_open`` rose and
the first cycle with ``desc_ready`` high. In all 93 core resets of the
twelve runs ``desc_ready`` rose exactly one cycle after ``credits_open``,
so a credit pulse is counted from the cycle before ``desc_ready`` first
rises, as the interface now states. That copy read the design's internals
and is not part of the testbench. No run of the testbench returns a credit
in that first counted cycle.

Continuous integration
----------------------

CI gains a fourth lane, ``ci-signoff-slice-eco``, that runs ``make
eco-patch`` and then the slice's ECO configuration with ``--only
design,bench,mutants`` at 3 cores. The changed register is in the slice,
and the slice's configuration tests all four slices through the top's
testbench. The step was run once on its own, with the final patches and
the slice's ECO configuration as the layout ECO writes it, through ``make
ci-signoff-slice-eco``. It passed in 648 s at 3 cores::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 530 s
  PASS  mutants      2 of 2 items passed, 646 s
  SIGNOFF PARTIAL erc_slice_eco (not signed off): 3 passed; ...

The mutants are those of the release's slice, with the same result: 26 of
30 caught, and 17 of 20 in control logic with one more proved equivalent.
The seven survivors are the release's (3, 8, 15, 19, 90, 91 and 106), none
of them in ``slice_copy_port``. The one mutant drawn there (2, the
returned credit inverted) was caught by ``workload``, and the two on the
walker's issue logic (5 and 23) by ``random_banks``. The slowest lane of the
release's CI took 1,027 s (the slice's bench and mutants at 2 cores), so
the new lane at 648 s does not set the time, as long as the machine has the
3 further cores (13 in all).

Not run or unchecked
--------------------

* Full CI was not run. The new lane was run once on its own, so its time
  beside the other three lanes is not measured.
* Coverage of the ECO revision is not in CI, to keep within its time.
* The queue managers' real turnaround is not known. The interface's limits
  are a rule for them that integration must confirm.
* A credit pulse in the first counted cycle after a core reset is not
  tested.
* The four-state simulation and the gate-level runs of the patched
  testbench were not run here. Sign-off runs them on the ECO's layouts.
