Bank cache stage timing
=======================

The top at depth 27, placed with setup repair before this change, missed by
55.7 ps, and every failing path lay inside the banks. Each was 35 to 45
levels of logic: the prefix count of the free entries into the allocation
select and the entry data, the popcount of the valid entries into the
credit grant, and the merge set into the oldest-entry select and the read
address. Setup repair added 26,422 cells to the 67,831 synthesized.

The bank's rules are unchanged. Its free-entry ranks, its count of entries
in use and the merge set seen by the issue select now come from registers,
as the bank chapter's section Registered ranks and counts describes. All
runs are at depth 27 on the top with ideal clocks and 30 ps of
uncertainty, with ``make top-synth`` and ``make top-place THREADS=4``.

Steps
-----

A conservative free set, the entries free at the start of the last cycle
and not taken since, was tried first, with a count that keeps a released
entry for one more cycle. The unit testbench failed at depths 13 and 16::

  FIGURE bank_staggered_decrements_per_1000_cycles 871
  %Error: ... staggered: 871 decrements per 1000 cycles

The exact rank was kept instead. The first form registered a prefix count
of the free entries as a thermometer code. Placement then failed at that
register by 148 ps, and a prefix count built from groups of four failed by
167 ps, because the count placed as a chain of about 30 cells from
``entry_valid``. The rank is now updated from its own last value, which
needs no count over the valid bits. The next placement left the count of
entries in use and the issued-below register as the worst bank endpoints
(-39.4 ps), both reached from the issue select. The issue bits now enter
both terms one cycle later through registers of their own.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 14 13 13

   * - RTL
     - Worst bank path
     - Worst top path
     - Synthesized cells
     - Placed cells
     - Setup repair cells
   * - Before this change
     - -55.7 ps
     - -55.7 ps
     - 67,831
     - 95,606
     - 26,422
   * - Registered prefix count, thermometer code
     - -148.2 ps
     - -148.2 ps
     - 75,673
     - 105,673
     - not counted
   * - Prefix count by groups of four
     - -167.2 ps
     - -167.2 ps
     - 73,642
     - 102,272
     - not counted
   * - Rank by recurrence, issue bits in the same cycle
     - -39.4 ps
     - -127.1 ps
     - 75,846
     - 108,176
     - 27,853
   * - Issue bits registered (committed)
     - -34.4 ps
     - -39.5 ps
     - 76,406
     - 106,075
     - 26,519

The worst top paths outside the banks are the transmit-done port's credit
counters (-39.5 ps) and the copy port outputs, which moved from -127.1 ps
to -37.1 ps between the last two runs with no change to their logic.

Paths left
----------

The bank paths that still fail at placement are the three classes below,
each about 30 ps short instead of the 60 ps of margin aimed for.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path
     - Slack
     - Logic
   * - ``match_forward`` to ``delta_q``
     - -34.4 ps
     - Forward target, merge select and the 10-bit add with saturation
       of a merge
   * - ``sram_q`` to the read address
     - -31.8 ps
     - Oldest-entry select and the one-hot word select
   * - ``match_leader`` and ``issue_q`` to ``owed``
     - -31.3 ps
     - Five-term count, room and the decrement grant

Setup repair still adds about 26,500 cells, about as many as before. The
banks grew by about 8,600 synthesized cells, mostly the rank registers and
their logic.

Checks
------

``make sim-bank`` passes at depths 8, 13, 16, 20, 27 and 32. At depths 13
and 27 every figure equals that of the RTL before the change. The
testbench now checks in every cycle that the groups take the free entries
of their rank in index order and that the eligible entries equal the
waiting entries that take no merge. Each check failed once on a changed
copy of the cache at depth 27: with entries that issued at the last edge
withheld from allocation, and with the released term left out of the
rank recurrence, the first check stopped the bench (``entries taken
...21, expected ...01``), and with the forward term left out of the merge
hint the second did (``merge hint differs from the merges on a waiting
entry``). ``make lint-bank`` is clean at all six depths.

``make sim`` does not build: the bus monitor of the top testbench still
refers to the top's ``hold`` signal, which no longer exists. This was so
before the change. The protocol model and the rate count were not run,
because the bank's rules did not change. No clock tree, routing or
sign-off was run.
