Release 3.0
===========

Release 3.0 is commit ``7c7b1d4``, the 1.1 GHz speed grade of release 2.0:
the same function, cycle for cycle at every port, closed with ``clk`` at
909 ps at both levels. The limits of both levels give the grade's period and
the top's port budgets at the specification's shares of the cycle, and the
slice's budgets are each at its share (``doc/constraints.rst``). The
changes are the port buffers at their pins, the retimed send and credit
logic of the transmit-done port, and the port registers held near
sign-off's mean clock arrival (``runs/speed_grade.rst``). The locked
testbench runs unchanged.

The run
-------

``make signoff`` ran in a fresh clone with an empty ``build/`` and exited
0 in 84.5 minutes (5,068 s). It built both levels from synthesis to GDS,
signed off the slice beside the top's layout and then the top, and ran the
project checks on the final layouts, the flat timing at 1.0 GHz among them.
``make views`` and ``signoff run --release`` on each level followed in the
same clone. The layouts are those of runs A (slice) and B8 (top) of
``runs/speed_grade.rst``: their final DEFs are byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - ``erc_slice``
     - ``SIGNOFF PASS erc_slice: 27 passed``
     - ``SIGNOFF PASS erc_slice: 28 passed``
   * - ``erc_top``
     - ``SIGNOFF OPEN erc_top: 28 passed; open: drc``
     - ``SIGNOFF FAIL erc_top: 29 passed; failed: drc``, since a release
       allows no open item

The top's one open item is DRC rule M4.W.3, the ``tool:`` row of
``signoff/pending``, with sign-off 1.6d. Its 427 markers (327 in release
2.0) all lie inside the outlines of the stand-in memories of the four
slices, 7 of the 16 carrying markers, placed from the slice's DEF at the
four instance origins (a short script over the marker list, not
committed). The slice's own DRC passes and stands in. The excerpts of the
runs are ``runs/signoff_excerpts/erc_slice_3_0.txt``, ``erc_top_3_0.txt``
and their ``_release`` twins, and of both flat timings
``flat_timing_3_0.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 1.0 GHz
     - Release 3.0, 0.909 ns
   * - Top setup, SS
     - +26.4 ps
     - +27.2 ps
   * - Top hold
     - +4.3 ps at FF, +2.3 ps at TT
     - +4.3 ps at FF, +9.9 ps at TT
   * - Slice setup, SS
     - +36.2 ps
     - +15.9 ps
   * - Slice hold, FF
     - +11.8 ps
     - +8.4 ps
   * - Flat timing at the release's clock, both modes
     - setup +26.4 ps, hold +4.3 ps; shift setup +435.5 ps
     - setup +27.2 ps, hold +4.3 ps; shift setup +339.8 ps
   * - Flat timing at 1.0 GHz with the specification's absolute port
       delays, functional mode
     - as above
     - setup +118.2 ps, hold +4.3 ps, no budget missed
   * - Least slice port budget margin
     - 12.6 ps (``ring_out_data``, minimum)
     - 4.0 ps (``ring_out_data``, minimum)
   * - Port skew at the top, of 5% of the period allowed
     - 33.3 ps of 50
     - 40.6 ps of 45.45 (SS)
   * - ``power_mw``, top (goal at most 270)
     - 171.47 mW
     - 172.46 mW
   * - ``power_mw``, slice
     - 19.93 mW
     - 20.13 mW
   * - Placed cells (slices, top)
     - 85,600 (4 x 4,487, 67,652)
     - 84,769 (4 x 4,534, 66,633)
   * - SLVT share over both levels
     - 4.9% (slice 2.0%, top 5.6%)
     - 6.0% (slice 7.8%, top 5.5%)
   * - Static drop over both levels, VDD and VSS
     - 1.63%, 1.68%
     - 1.64%, 1.70%
   * - Mutants caught, slice and top
     - 93.3% (85%), 100% (90%)
     - 93.3% (85%), 100% (90%)

Every project check of ``make signoff`` passed on the final layouts: flat
timing in both modes at SS and FF with every bus of the bus plan and every
slice port budget, the same in the functional mode at 1.0 GHz with the
specification's absolute port delays and the slice budgets at 600, 700,
300, 200, 400 and 750 ps, the bus plan (worst bus slack 4.3 ps,
``descriptor_near`` hold), the scan shift simulation through all 20
chains, the four-state simulation of the RTL and the final netlists, and
the target check (slice utilization 55.1%, channels 11.88 um, outline
417.8 by 167.1 um, both latency bounds at 9 cycles).
``make views`` wrote and checked the hand-off views of both levels in 41 s,
each timing view in a session of its own corner (``VIEWS PASS`` on both).

The top's setup at the grade is +27.2 ps against +26.4 ps at 1.0 GHz in
release 2.0, with the same 20 ps aimed at by the ECO round, and its hold at
FF the same +4.3 ps, on the scan path from ``u_ingress.in_desc_data[47]``
into ``u_ingress.bank_credits[0][1]``.
The slice, with release 2.0's RTL and layout scripts, lost 20.3 ps of setup
to the shorter period and keeps +15.9 ps. The least slice budget margin,
4.0 ps, is the minimum (hold) budget of the ring output, where the flat
timing gives -26.0 ps outside against the budget of -30 ps. The slice's SLVT share rose from 2.0% to 7.8% with the
repair at the grade, and the share over both levels stays at 6.0% of the
25% allowed.

CI: ``.ci/run`` with an empty ``HOME`` in a fresh clone passed 8 of 8
steps at commit ``9ac85fa`` in 882 s, and at ``aa56cd4``, this record's
commit with the README of release 3.0, in 905 s, within the 20-minute aim.

Open
----

* ``erc_top`` is not signed off: DRC stays open on the M4.W.3 ``tool:``
  row, the only row of ``signoff/pending``.
* The top's port registers stand up to 40.6 ps from the mean clock
  arrival at SS, of 45.45 ps allowed, and its hold at FF is +4.3 ps.
* The seven surviving mutants of release 1.3 and their arguments, not
  proved by a tool. The queue managers' turnaround limits of 5 and 7
  cycles still wait for integration to confirm them.
