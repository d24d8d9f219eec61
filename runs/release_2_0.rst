Release 2.0
===========

Release 2.0 is commit ``aee7c7d``, the power recovery of release 1.4 with
the twelve copy credits in the RTL. Every memory takes its clock through a
clock gate enabled by its own enable, so that a memory sees a clock edge
only in a cycle with an access (``runs/power_recovery.rst``). The function
at the ports and every timing target are those of release 1.4, and the
locked testbench runs unchanged.

The run
-------

``make signoff`` ran in a fresh clone with an empty ``build/`` and exited
0 in 75 minutes. It built both levels from synthesis to GDS,
signed off the slice beside the top's layout and then the top, and ran the
project checks on the final layouts. ``make views`` and ``signoff run
--release`` on each level followed in the same clone.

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

The top's one open item is DRC rule M4.W.3, a ``tool:`` row of
``signoff/pending``, tried again with sign-off 1.6d. Its 327 markers (275
in releases 1.2 to 1.4) all lie inside the outlines of the stand-in
memories of the four slices, 7 of the 16 carrying markers, placed from the
slice's DEF at the four instance origins (a short script over the marker
list, not committed). The slice's own DRC passes and stands in. The
excerpts of the runs are ``runs/signoff_excerpts/erc_slice_2_0.txt``,
``erc_top_2_0.txt`` and their ``_release`` twins, and of the flat timing
``flat_timing_2_0.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
   * - ``power_mw``, top (goal at most 270)
     - 285.0 mW
     - 171.47 mW
   * - ``power_mw``, slice
     - 28.36 mW
     - 19.93 mW
   * - Top setup, SS
     - +11.5 ps
     - +26.4 ps
   * - Top hold, FF
     - +5.0 ps
     - +4.3 ps (+2.3 ps at TT)
   * - Slice setup, SS
     - +52.6 ps
     - +36.2 ps
   * - Slice hold, FF
     - +9.8 ps
     - +11.8 ps
   * - Flat timing, both modes
     - setup +11.5 ps, hold +5.0 ps
     - setup +26.4 ps, hold +4.3 ps; shift setup +435.5 ps
   * - Least slice port budget margin
     - 15.4 ps
     - 12.6 ps (``ring_out_data``, minimum, functional mode)
   * - Placed cells (slices, top)
     - 86,927 (4 x 4,428, 69,215)
     - 85,600 (4 x 4,487, 67,652)
   * - SLVT share over both levels
     - 3.6%
     - 4.9% (slice 2.0%, top 5.6%)
   * - Static drop over both levels, VDD and VSS
     - 2.30%, 2.38%
     - 1.63%, 1.68%
   * - Mutants caught, slice and top
     - 93.3% (85%), 100% (90%)
     - 93.3% (85%), 100% (90%)

Every project check of ``make signoff`` passed on the final layouts: flat
timing in both modes at SS and FF with every bus of the bus plan, every
slice port budget, the bus plan (worst bus slack 4.3 ps, ``txd_to_copies``
hold), the scan shift simulation through all 20 chains, the four-state
simulation of the RTL and the final netlists, and the target check.
``make views`` wrote and checked the hand-off views of both levels, each
timing view in a session of its own corner (``VIEWS PASS`` on both).

The power goal of the top passed at 171.47 mW (``goals``, 7 of 7). The
top's setup margin grew from +11.5 ps to +26.4 ps, since the layout's ECO
round now aims 20 ps above zero. Its hold margin fell from +5.0 ps to
+2.3 ps at TT and +4.3 ps at FF, on the input path of ``desc_data[41]``
into ``u_ingress.port_data[41]``. The slice's setup margin fell from
+52.6 ps to +36.2 ps, on the input budget of ``scan_in[0]``, and its hold
rose from +9.8 ps to +11.8 ps. The least slice port budget margin fell
from 15.4 ps to 12.6 ps. The mutants caught and their survivors are those
of release 1.3; no mutant of the new clock gates is in sign-off's sample.

CI: ``.ci/run`` with an empty ``HOME`` in a fresh clone passed 8 of 8
steps at commit ``95495bd`` (this record's first commit) in 821 s on a
quiet machine, within the 20-minute aim: the slice's bench, coverage and
mutants took 820 s at 5 cores, the top's 691 s at 9 cores, and the layout
lane with its checks and early sign-off about 200 s. At ``20a8c97``, with
sign-off runs sharing the cores, it passed in 853 s.

Open
----

* ``erc_top`` is not signed off: DRC stays open on the M4.W.3 ``tool:``
  row, the only row of ``signoff/pending``.
* Review row P1: a read used a cycle late would no longer show in
  simulation, and the bound assertions that would show it wait for the
  testbench to be unlocked. P2: the locked slice unit testbench counts 16
  credits and fails on the RTL; no make target or CI step runs it.
* The seven surviving mutants of release 1.3 and their arguments, not
  proved by a tool. The queue managers' turnaround limits of 5 and 7
  cycles still wait for integration to confirm them.

