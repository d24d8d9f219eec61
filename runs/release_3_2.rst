Release 3.2
===========

Release 3.2 is commit ``9993a80``: release 3.1 with one bank's descriptor
rate mended at depths 19 and 20 (``one_bank_rate.rst``) and the top's port
registers brought within the skew limit (``release_3_2_layout.rst``), at
the same speed grade (``clk`` at 0.909 ns).

The run
-------

``make signoff`` ran in a fresh clone with an empty ``build/`` at commit
``221a768``. The slice was laid out and signed off, and the top was laid
out beside it. The top's sign-off then failed one goal::

  FAIL  goals  fail die_area_um2: 70741 (at most 70000)

The decrement burst added about 25 um2 of cells to each bank, and at a
region density of 46% the outline took the bank strip one step of four
rows taller. Its clocks check passed (port skew 15.9 ps at SS), and so did
every other check but the M4.W.3 ``tool:`` row. The run was stopped in its
project checks.

``9993a80`` sets the banks' region density to 47%, which gives the die of
release 3.1 again (417.8 by 167.1 um, 69,827 um2). Only the top's floorplan
script changed. In a fresh clone of ``9993a80`` that took a copy of the
first clone's ``build/``, ``make top`` laid the top out again from its
floorplan on the same netlist and slice, and the last phase of ``make
signoff`` ran as ``scripts/signoff_run.sh`` runs it (the top's sign-off,
the bus routes, flat timing at the grade and at 1.0 GHz, the slice budgets,
the bus plan, the scan shift and four-state simulations and the target
check, through ``scripts/run_steps.sh``). The layout equals byte for byte
the one made in the working tree at ``9993a80``. ``signoff run --release``
ran on the slice in the first clone, after the slice's sign-off there had
recorded its figures, and ``make views`` ran in the second clone (``VIEWS PASS`` for both levels).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - ``signoff run --release``
   * - ``erc_slice``
     - ``SIGNOFF PASS erc_slice: 27 passed``
     - ``SIGNOFF PASS erc_slice: 28 passed``
   * - ``erc_top``
     - ``SIGNOFF OPEN erc_top: 28 passed; open: drc``
     - not run: a release allows no open item

The top's only open item is DRC rule M4.W.3, the ``tool:`` row of
``signoff/pending``, tried again with sign-off 1.6d. Its 375 markers on the
windows that sign-off drew all lie inside the outlines of the stand-in
memories of the four slices, 7 of the 16 carrying markers, placed from the
slice's DEF at the four instance origins (a short script over sign-off's
marker list, not committed). The slice's own DRC passes and stands in.
After the release, ``signoff run signoff/erc_top.toml --only drc`` on the
same top layout, with sign-off 1.6d, gave the same 375 markers of M4.W.3
and nothing else open (``SIGNOFF PARTIAL``, ``open: drc``).

The excerpts of the runs are ``runs/signoff_excerpts/erc_slice_3_2.txt``,
``erc_slice_3_2_release.txt``, ``erc_top_3_2.txt`` and
``flat_timing_3_2.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - Top setup, SS
     - +26.3 ps
     - +24.6 ps
   * - Top hold
     - +5.0 ps at FF, +10.9 ps at TT, +16.6 ps at SS
     - +4.2 ps at FF, +5.4 ps at TT, +1.2 ps at SS (``desc_valid`` to
       ``u_ingress.port_valid``)
   * - Slice setup and hold
     - +18.7 ps, +8.1 ps
     - The same slice, +18.7 ps, +8.1 ps
   * - Port skew at the top, SS, TT, FF, of 45.45 ps allowed
     - 47.1, 36.0, 28.2 ps (missed at SS)
     - 16.9, 16.0, 15.3 ps
   * - Mean ``clk`` arrival at the top's registers, SS
     - 346.5 ps
     - 380.9 ps
   * - Flat timing at the grade, both modes
     - setup +26.3 ps, hold +5.0 ps; shift setup +392.9 ps
     - setup +24.6 ps, hold +4.2 ps; shift setup +411.9 ps
   * - Flat timing at 1.0 GHz, functional mode
     - setup +117.3 ps, hold +5.0 ps
     - setup +115.6 ps, hold +4.2 ps, no budget missed
   * - Least slice port budget margin
     - 5.9 ps (``ring_out_data``, minimum)
     - 13.9 ps (``in_desc_data``, minimum)
   * - ``power_mw``, top and slice
     - 173.83 mW, 20.11 mW
     - 172.93 mW, 20.11 mW
   * - Placed cells (slices, top)
     - 87,950 (4 x 4,507, 69,922)
     - 88,659 (4 x 4,507, 70,631)
   * - Die
     - 417.8 by 167.1 um, 69,827 um2
     - The same
   * - SLVT share over both levels
     - 5.4% (slice 7.0%, top 5.0%)
     - 6.1% (slice 7.0%, top 5.8%)
   * - Static drop over both levels, VDD and VSS
     - 1.64%, 1.71%
     - 1.64%, 1.71%
   * - Mutants caught, slice and top (control logic)
     - 93.3% (80%), 100% (90%)
     - 93.3% (80%), 100% (90%)

The top's hold at SS fell from +16.6 to +1.2 ps, on the input port
``desc_valid`` into ``u_ingress.port_valid``, while the mean ``clk``
arrival, from which the port's budget counts, rose by 34 ps with the
midway reading and the padded taps. It passes, and FF and TT keep +4.2 and
+5.4 ps. The path, as the release sign-off's hold report at SS gives it:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Launch: early ``clk`` arrival at the input delays' reference pin
       (``u_bank1/u_cache.g_entry[17].delta_q[7]``), input delay 0
     - 354.1
   * - Data: port pin 1.9, input buffer 23.2, ``AND3x1`` 32.0
     - 57.1
   * - Capture: late ``clk`` arrival at ``u_ingress.port_valid``
     - 396.9
   * - Clock uncertainty, library hold time
     - 8.0, 5.1
   * - Slack, 354.1 + 57.1 - 396.9 - 8.0 - 5.1
     - +1.2

Launch and capture are 42.8 ps apart. The launch takes the early arrival
(5% derate down) and the capture the late one (5% up), and the two clock
paths share the root up to ``clkbuf_2_0__f_clk`` with no reconvergence
credit, since the launch is an input delay's reference pin (the shared part
alone reads 158.4 ps early and 176.8 ps late). Divided back by 0.95 and
1.05 the two arrivals are 372.7 and 378.0 ps, so about 37 ps of the gap is
the derates on some 375 ps of insertion and about 5 ps the port register's
own place in the tree. At FF the worst input hold path (``desc_data[31]``
into ``u_ingress.port_data[31]``, +4.2 ps) has a gap of 19.7 ps with 35.1 ps
of data delay, and the arrivals divided back put the port register 4.2 ps
before its reference pin. Every input path of the top thus needs data delay
of about a tenth of the clock insertion at its corner, and the slow
corner, with the longest insertion, leaves the least margin. These figures are read from the
release sign-off's reports and divided by hand; no timing run was made for
them.

Every project check of the run passed on the final layouts: flat timing in
both modes at SS and FF with every bus of the bus plan and every slice port
budget, the same at 1.0 GHz with the specification's absolute port delays,
the bus plan, the scan shift simulation through all 20 chains, the
four-state simulation of the RTL and the final netlists, and the target
check (slice utilization 55.0%, channels 11.88 um, outline 417.8 by
167.1 um, both latency bounds at 9 cycles).

CI: ``.ci/run`` with an empty ``HOME`` in a fresh clone passed at commit
``9993a80`` in 1,436 s (``make ci``: 7 passed, 0 failed), beside the
release's top sign-off on the same machine.

Open
----

* ``erc_top`` is not signed off: DRC stays open on the M4.W.3 ``tool:``
  row, the only row of ``signoff/pending``.
* The one case outside the free latency bound (review row H1), the free
  orders that the interface leaves open, and the mutants of the free
  decision and the ring nodes' idle flag that only the unit and smoke
  testbenches catch. A mutant of the decrement burst is caught by the bank
  and smoke testbenches, which sign-off's mutant run does not use.
* The seven surviving mutants of release 1.3 and their arguments, not
  proved by a tool. The queue managers' turnaround limits of 5 and 7
  cycles still wait for integration to confirm them.
