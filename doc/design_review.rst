Design review
=============

Each row is a fault found in the plan by working a concrete case through
it, with the fix now in the specification and the test or run that covers
it. Rows D1 to D12 were found in the first plan, and rows R1 to R6 in the
plan after those fixes. Rows B1 to B10 were found when the counter bank was
changed: B1 to B5 in the bank with its match stage, and B6 to B10 in the
bank with decrement credits. Rows B11 to B14 were found in the bank whose
count takes one increment credit held (section Entries beyond the count of
the counter banks chapter). Rows E1 to E3 were found in the interface of
release 1.4, whose copy links start with 12 credits. Rows P1 and P2 were
found in the RTL of release 2.0, whose memories take their clocks through
clock gates enabled by their own enables, by a review that hunted
registers and memories that miss a load or take a wrong one under a new
enable. It found no such fault. Rows S1 to S3 were found in the plan's
speed grade of release 3.0 (``clk`` at 0.909 ns) by working its budgets
through at the new period. The retimed transmit-done port of release 3.0
was reviewed for one kind of fault, a port's cycle behaviour changed by the
retiming, under stalls, credit waits, resets and back-to-back decrements of
one handle, by working the cases through both versions and by a lockstep
simulation of both (five seeds of a million cycles in four states, and six
in two states from random and zero starts). It found no such fault. Before
the first reset, while ``reset_n`` is still unknown, the retimed port's
internal ``dec_stall`` reads unknown where release 2.0's read 0, which the
specification leaves undefined before the reset. Rows H1 to H7 were found
in the plan of release 3.1, whose banks withhold the free of a handle while
an increment of it is on its way to the cache and whose ring nodes count
flits only from an idle cycle after a ring reset. Rows C1 to C5 were found
in the credit sizing of release 3.1, whose drain bound counts a merge as an
issue; the review found no overflow, stop or starved credit kind at depths
8, 9, 10 and 19. Row G1 is the case measured on release 3.1 that changed the
decrement grant, and rows G2 to G4 were found in the plan of release 3.2,
whose banks keep 8 decrement credits under way outside a burst of decrement
groups, by working its cases through at depths 19 and 20. Testbench runs are named
as the testbench selects them (``+test=NAME``). The models are
``model/update_protocol.m`` and ``model/bank_pipeline.m``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A bank's four register files can give four zeros a cycle, and its
       free link drains one. Unicast handles 0, 4, 8 and on, all in bank 0,
       whose transmit-dones return four a cycle, grow the free queue by
       three a cycle until a freed handle is lost.
     - Serious
     - A register file issues a read-modify-write only while the free queue
       has room for every zero still in flight, so the cache fills and
       raises ``hold`` instead. R2 completes the rule.
     - ``free_burst``, ``hot_handle``, ``model/bank_pipeline.m``
   * - D2
     - ``fakeram_256x64`` has no write mask and holds two entries in each
       word. A slot that writes the head entry of group 6 overwrites group 7
       with stale bits.
     - Serious
     - The ring reads and writes one whole 64-bit word, two entries, in one
       slot.
     - ``ring_traffic`` (head and node words rewritten in traffic while the
       neighbouring entry's group is in use, then read back)
   * - D3
     - In the sustained workload both SRAMs of a slice are read in every
       cycle, so a ring access never gets a cycle and the ring stalls.
     - Serious
     - Every table access uses a maintenance slot. A head access is made in
       the slot's lookup cycle, and a node access at a marker in the walk
       queue, where the walker pauses one cycle.
     - ``ring_traffic`` (reads and writes of both tables in the sustained
       workload, each within the testbench's bound)
   * - D4
     - The increment path is about eight cycles long and cannot stop. A
       ``hold`` threshold that covers it (R of 12 or more) leaves no usable
       entry at depths 8 and 12 and starts the design in hold, and at
       depth 16 it rises with four entries in use.
     - Serious
     - Increment credits for each bank keep one entry free for each
       increment in flight, so R covers decrements only. The bank chapter
       derives the floor of ``CACHE_DEPTH``.
     - Bank chapter derivation, ``model/bank_pipeline.m``, ``workload``
       (``hold`` never rises), ``reset_traffic`` (traffic resumes after
       every reset)
   * - D5
     - A core reset clears the acknowledge and read data of a ring access
       that the ring side may still take as a good read of zero. A ring
       reset clears a write's operands while the core's synchronized
       request still stands.
     - Serious
     - Each crossing synchronizes the other side's reset. The core copies
       the operands into ``clk`` registers. Acknowledge and read data are
       cleared only by the falling request or the ring reset.
     - ``reset_sweep`` (each reset alone and both together, 40 ns, in each
       cycle of a ring read and write), ``reset_traffic``, the sign-off
       crossing check
   * - D6
     - The 103,000 cells and the 54% are placed figures. Hold buffers for
       the SRAMs' 50 ps hold on about 1,100 macro input nets, scan hold
       repair and the clock tree add thousands of cells after synthesis, so
       a depth set at synthesis misses both.
     - Serious
     - ``CACHE_DEPTH`` and the slice outline are set from the first placed
       and hold-repaired run.
     - First placed run, with its synthesis count, placed count and chosen
       depth recorded in runs/. Floorplan check of utilization
   * - D7
     - The bank region under ``u_slice2`` and ``u_slice3`` (about 186 x
       42 um) holds 16 register files and leaves about 3,300 um2, which
       the cache entries alone fill at depth 32.
     - Serious above depth 24
     - The bank region's length or the strip's height follows the chosen
       depth.
     - Floorplan script and the placed utilization of the bank region in
       the first top run
   * - D8
     - A counter at 1 meets a merged change of -2. Applied one at a time,
       the first decrement frees the handle and the second is an error,
       while the first plan saturated and freed nothing.
     - Minor
     - A counter taken to zero or below writes zero, frees once and counts
       the excess as underflow. The interface chapter gives the outcome.
     - ``counter_errors`` (merged past zero), both models
   * - D9
     - A count report carries no handle, so ``erc_count_merge`` cannot
       form the increment.
     - Minor
     - A 15-bit handle delay line from ``erc_ingress``, of the lookup
       latency, meets the four counts in one cycle.
     - ``workload`` and ``replication``, increments checked against the
       reference model
   * - D10
     - The SRAM model drives unknown output when ``ce_in`` is low. A
       walker that feeds SRAM output to the next address during a credit
       stall turns its pointer unknown, and the array with it in gate
       simulation.
     - Minor
     - The walker holds pointer and node word in registers and uses SRAM
       output only in the cycle after a read.
     - ``credit_stall`` on the synthesized and routed netlists
   * - D11
     - When the previous decrement of a handle is one cycle ahead, the last
       one waits for that write, and the free path takes 9 cycles instead
       of 7.
     - Minor
     - The budget is 9 of 10 cycles for that case, and no stage may be
       added to the free path.
     - ``latency``, idle bank and previous decrement one cycle ahead
   * - D12
     - The register files put about 64 mW into the bank region, near
       8 W/mm2, so the top's share of the drop may be the harder one.
     - Minor
     - The split is now 0.5% for each slice and 2.5% for the top, from the
       slice's measured 0.22%. The top's M8 and M9 straps are 2.0 um at
       6.0 um, the densest the kit allows, and each register file has four
       M5 straps of each net and 20 four-row stacks to M8. The plan's
       budget shows that the mesh alone needs more than 2.5% at 24 feed
       points, whatever the grid below it.
     - ``runs/top_power_grid.rst``. At 24 points 54 um apart the top drops
       3.12% on VDD and 3.05% on VSS, down from 14.8% and 16.7%, still at
       the files of bank 1, so the finding holds (open in
       ``signoff/pending``). A trial with 48 points brought the files
       within the limit. With each bump drawn as a 16 um pad over the
       die's 36 bump sites, and half the cuts over the files, the top
       drops 2.39% on VDD and 2.63% on VSS, at the file furthest east
   * - R1
     - A bank in hold still granted increment credits. Each descriptor then
       accepted held one more entry, and the entries left for the
       decrements already past the skid buffers fell below R, so a
       decrement found no entry.
     - Serious
     - R deducts no retirements, and a credit is granted only while more
       than R entries are neither used nor held. The bank chapter derives
       the ``CACHE_DEPTH`` floor again.
     - ``free_burst`` with descriptors of the same bank during the burst,
       ``model/bank_pipeline.m``
   * - R2
     - The free queue rule counted the zeros in flight but not the
       read-modify-writes issuing in the same cycle. With one place left,
       all four register files issue, and three freed handles are lost.
     - Serious
     - A register file issues only while the free places cover the zeros
       in flight and all that the bank's four files issue in that cycle.
     - ``free_burst``, ``model/bank_pipeline.m``
   * - R3
     - Every slot entered a marker. A node write that found an older
       marker waiting in the walk queue was made there, ahead of walks
       queued before its own slot, which then followed a list changed
       under them.
     - Serious
     - A marker is entered only for the slot granted to a pending
       node-table access, and that access is made only at its own marker.
     - ``ring_traffic`` (a node write behind walks queued on a stalled
       copy link)
   * - R4
     - The slot flag, sent to every slice, entered a marker in each walk
       queue. In a slice with a stalled copy link the queue was full, and
       the marker overflowed it. Waiting for a credit in every slice would
       instead starve an access to another slice for as long as the stall.
     - Serious
     - The marker enters only the requesting slice's queue, in one entry
       kept outside the ingress's credits, and returns no credit when it
       leaves.
     - ``ring_traffic`` (accesses to ``u_slice2`` with the copy link of
       ``u_slice0`` stalled), ``credit_stall``
   * - R5
     - After a core reset, a transmit-done from before it freed a handle
       that the buffer manager had since reused, and a copy credit from
       before it raised a link above the queue manager's 16 places.
     - Serious
     - ``rst_n`` is asserted only together with the resets of the buffer
       manager and the queue managers, as the interface chapter states.
     - ``reset_traffic``, whose neighbour models reset with ``rst_n`` and
       return stray credits during the reset and the sweep
   * - R6
     - An extra decrement merged with the waiting increment of the
       handle's next use, for example an increment of 3 and four decrements
       on a stored zero. The result is below zero with a stored zero, which
       freed nothing, so the buffer leaked.
     - Serious
     - Each cache entry records whether it holds an increment. A marked
       entry that gives zero or below frees once and counts the excess.
     - ``counter_errors`` (extra transmit-done after the last, faulty
       queue manager), both models
   * - B1
     - At a depth of 18 the bank's increment credit maximum was 1, fewer
       than the two that ``erc_ingress`` keeps back, so after the sweep
       ``desc_ready`` never rose and the bank waited with its one credit
       granted. Every depth below 25 deadlocked in this way.
     - Serious
     - Every depth pays out at least the credits kept back plus one:
       ``CREDITS`` is 4 or more at every depth from 8 to 32, and 5 or more
       from the floor.
     - ``model/bank_rates.py`` (descriptors flow at every depth counted);
       ``reset_sweep`` on a copy of the top at depth 13, in which
       ``desc_ready`` rises after the sweep
   * - B2
     - With queue-manager delays of 0, 16, 32 and 48 cycles and handles in
       turn, the four lane registers of a bank load four handles of one
       file. Their four entries issue one an edge, and at depth 27 the
       bank stalled every fourth cycle.
     - Minor
     - The floor derivation counts four entries of one file, and the rates
       are counted at these delays. The floor is 13 with the credits of
       B6.
     - ``model/bank_rates.py`` (full in-turn rate from 13 at both delays);
       the bank's unit bench with delays 0, 16, 32 and 48 from depth 13;
       ``answer_timing`` at the default depth, at the full rate with no
       credit wait
   * - B3
     - The credit maxima at depths 28 to 32 were not defined by one rule.
       At depth 32 in random bank order 5 credits gave 561 descriptors per
       1,000 cycles and 10 gave 999.
     - Minor
     - The bank chapter gives one split of ``CREDITS`` and ``DEC_CREDITS``
       for every depth from 8 to 32.
     - ``model/bank_rates.py``, 100,000 cycles at 13 depths
   * - B4
     - 75 transmit-dones of a free handle on all four links merged into one
       entry with a change of -300, but ``underflow_add`` saturated at 255,
       and four RMWs of one cycle could add more than 255 while the
       interface chapter said the count rises by the excess.
     - Minor
     - The interface chapter states that a change saturates at -512 and
       511 and that each bank adds at most 255 a cycle to each error count.
       The RTL is unchanged.
     - ``counter_errors``, whose checks follow the interface table
   * - B5
     - A staging register for each file's freed handle, offered as a
       remedy for the path from read data to the free queue, moved the
       strip register one edge later and made the latency 10, with no
       margin to the bound.
     - Minor
     - The remedy is removed. The path is judged at placement.
     - Placement and clock tree of the top (``runs/top_depth_floorplan.rst``):
       the path from the register files' read data to the free queue's
       count stayed among the worst after the tree, and the free decision
       now compares the read byte with the negated change
   * - B6
     - At depth 14 an idle bank got five decrements of one handle, two
       from one slice. The first four took all four decrement credits, the
       fifth waited for the credits to come round, and the handle was
       freed 12 cycles after its last decrement against the bound of 10.
       At depth 16 eight copies, two from each slice, did the same.
     - Serious
     - The links whose oldest transfers carry one handle send together for
       one credit of its bank, and the bank takes back one credit for each
       distinct handle of its lane registers and counts the groups of its
       match register. An idle bank then spends one credit a cycle at most,
       and ``DEC_CREDITS`` is 4 or more.
     - ``model/bank_pipeline.m`` at depths 3 and 5, and its alternative
       that returns a credit for each lane, which fails; ``latency`` with
       five and eight copies at depth 27 and in copies at 13, 14 and 16,
       9 cycles each
   * - B7
     - At depth 16 a busy bank 1 held back the transfers of a link for its
       credits, and the last decrement of a handle of the idle bank 0
       behind them was freed after 12 cycles.
     - Serious
     - None in the design: separate heads for each bank would need 12
       places on every link. The bound is stated for the bank idle and no
       transfer for another bank waiting ahead on the link, which is a
       limitation of the design.
     - The latency cases of ``latency``, which meet that condition;
       ``hot_handle`` carries the failing case and checks that the last
       decrement waits (12 cycles)
   * - B8
     - Four links offered distinct handles of one file of bank 0 in every
       cycle. The bank granted about one credit a cycle, link 0 always took
       it, and links 1 to 3 sent nothing in 2,200 cycles.
     - Serious
     - Each bank has a registered first link, which loads the first link
       refused in a cycle with a refusal, and groups are ranked from it.
       A first link moving on by one after each refusal was counted too,
       and left one link waiting for 99,925 of 100,000 cycles.
     - ``model/bank_rates.py`` rotation run (longest wait 8 cycles or
       fewer); the transmit-done port's unit bench (``fair``); a top
       bench case with the same offer in which every link makes progress
       (longest waits 3 to 4 cycles)
   * - B9
     - At depth 16 in random bank order the bank took 884 descriptors and
       3,243 decrements per 1,000 cycles, and only depths of 27 to 32 met
       the rate. With the handles of one bank only, the rate was capped
       at (``CREDITS`` - 2) / 12 descriptors a cycle.
     - Minor
     - ``CACHE_DEPTH`` is 26, the smallest depth at which the bench meets
       the rate in random bank order. The bank chapter gives the rate by
       depth and by handle distribution.
     - ``model/bank_rates.py``; ``random_banks`` at depths 26 and 27,
       1,000 descriptors, 4,000 copies and 4,000 decrements per 1,000
       cycles
   * - B10
     - The chapter said that staggered queue-manager delays put the
       decrements of a cycle into different banks. Delays of 0, 16, 32 and
       48 put four handles of one file into one bank, and at depth 14 the
       links 2 and 3 settled one and two cycles late with no skid margin.
     - Minor
     - The paragraph is corrected, and these delays enter the floor
       derivation and the rate count.
     - ``model/bank_rates.py``; ``answer_timing`` with delays of 0, 16,
       32 and 48 in the top bench, and the same case in the bank's unit
       bench
   * - B11
     - At depth 19 with 14 increment credits, descriptors of one file of
       one bank at one a cycle: uncounted increment credits were granted
       without room, each increment refilled the place that the file's one
       RMW freed, the count stayed at 20 and no decrement credit was
       granted while they came. Links with heads for that bank stalled,
       and the idle banks' transfers behind them too.
     - Serious
     - Every increment grant needs room, counted or not. The room freed by
       an RMW then goes to the increment grant and to the decrement grant
       of the same cycle, since an uncounted credit takes none of it.
     - The bank's unit bench, the one-file case at depths 19 and 20 (every
       link makes progress); ``model/bank_pipeline.m`` with uncounted
       credits
   * - B12
     - The pipeline model gave the bank one increment credit, so a count
       above the depth could not occur in it, and the model's and the unit
       bench's check that the count never exceeds the depth is false for
       the changed bank.
     - Moderate
     - The checks are restated: entries in use never exceed the depth, the
       count never exceeds it by more than one, and only while the counted
       credits are held.
     - ``model/bank_pipeline.m`` with more credits than it counts; the
       bank's unit bench at depths 19 and 20; the top bench's monitor check
       that no group of the match register finds no free entry
   * - B13
     - At an excess of one the room is -1, and a grant defined as the least
       of the credit and room limits reads as 7 in the 3-bit
       ``dec_credit``.
     - Minor
     - The room is signed, the decrement grant is the largest number from
       0 to 4 within both limits, and the count is at most the depth plus
       one.
     - The bank's unit bench count checks at depths 19 and 20
   * - B14
     - Several statements no longer held: the free queue letting an idle
       bank issue in four files in every cycle, the credit sum within the
       depth, the rate table with 8 decrement credits, and two meanings of
       the floor.
     - Minor
     - The free queue depth, liveness, rate table and the depth for
       handles in turn are restated for the changed count.
     - ``model/bank_rates.py`` at the new split; ``random_banks`` at
       depth 19
   * - E1
     - A queue manager that holds 16 copies and answers 9 cycles after
       ``copy0_valid`` has a credit loop of 16 cycles on link 0. Release 1.3
       sends one copy a cycle there, and release 1.4 sends 12 copies in 16
       cycles, while the integration notes said that such a queue manager
       works with either release.
     - Moderate
     - The integration notes say that a queue manager with 16 copies runs
       at full rate on release 1.4 only within the turnaround limits of
       release 1.4, and give the case.
     - ``workload`` of the patched testbench: links at the limits and one
       cycle over them (figures ``credit_loop_limit_linkK`` and
       ``credit_loop_over_linkK``)
   * - E2
     - The full rate of release 1.4 rested on a queue manager that answers
       in one cycle, which the requirements do not give. With a further
       register on the credit return (a turnaround of 6 cycles) link 0 has
       a loop of 13 cycles and sends 12 copies in 13 cycles. The ECO takes
       4 cycles off the turnaround that the queue managers may have.
     - Moderate
     - The interface defines the turnaround and gives its limits for each
       revision as a rule for the queue manager: 5 cycles on links 0 and 1
       and 7 on links 2 and 3 in release 1.4, 9 and 11 in release 1.3. The
       integration notes ask for each queue manager's turnaround to be
       confirmed before the ECO is integrated. That confirmation is outside
       the block and still open.
     - ``workload`` of the patched testbench: one copy a cycle on every
       link at turnarounds of 5 and 7 cycles, 12 copies in 13 cycles at 6
       and 8. The released RTL under the patched testbench sends one copy a
       cycle at 6 and 8 and fails the second phase
   * - E3
     - The cycles in which ``copyN_credit`` is ignored after a core reset
       were given three ways. The copy ports count the pin from the edge
       after the sweep's end is registered, which is one cycle before the
       earliest rise of ``desc_ready``, so a pulse in that cycle is counted
       although the integration notes said that every pulse before
       ``desc_ready`` rises is ignored. A faulty queue manager could then
       give a link 13 credits.
     - Minor
     - One rule, in the interface: the pin is ignored while ``rst_n`` is
       low and until the sweep has ended, and counted from the cycle before
       the earliest cycle in which ``desc_ready`` can be high. A queue
       manager returns no credit before its first copy after a reset. The
       integration notes refer to that rule. The RTL is frozen and is not
       changed, because a correct queue manager returns no credit there.
     - ``reset_traffic`` returns random credits while ``rst_n`` is low and
       in the 100 cycles after it rises, all of which must be ignored. A
       pulse in the first counted cycle is not tested
   * - P1
     - The memory models drive their read data unknown after an idle
       cycle, so that data used in the wrong cycle shows in simulation. The
       gates take the idle edges away, so the data now holds. With
       ``scan_en`` high in the functional mode the copy register's gate of
       a slice opens and ``copy_data`` loads node bits from an idle node
       SRAM while ``copy_valid`` is low: release 1.4 gives unknown bits
       there, release 2.0 the held word. No port's cycle behaviour changes,
       but a later fault that reads memory data a cycle late would no
       longer show.
     - Minor
     - Assertions in the RTL, which the simulators read and synthesis
       leaves out, check every unit that takes memory read data. A head
       word, node word or counter word is taken only in the cycle after
       the read edge of its SRAM or register file, at the word read there,
       and the value taken is the memory's output in that cycle. They stand
       in the head lookup (head entry and ring word), the walker (next node
       index, the copy's node bits and ring word), the table access (ring
       answer), the copy port (copy register) and each read-modify-write
       (counter byte). The free queue and the error counts take no memory
       word.
     - ``make check-late-reads``: in a copy of the RTL for each of those
       five units, in which the unit takes its word a cycle late, that
       unit's assertion stops the run. The unchanged RTL passes every run
       of the testbench in Verilator and in the four-state simulator
       (``make sim``, ``make sim-four-state``), sign-off's bench at both
       levels and ``make sim-units``
   * - P2
     - The slice's unit testbench (``tb/unit/erc_slice_tb.sv``), part of
       the locked testbench, still counts 16 copy credits and stops with
       12 copies outstanding on a stalled link, on the RTL with 12 credits
       with and without the clock gates.
     - Minor
     - The unit testbench counts the 12 credits of releases 1.4 and 2.0.
       ``make sim-slice`` runs it for every slice number at three seeds,
       and ``make sim-slice-four-state`` does the same in four states. The
       top's smoke testbench counted 16 credits too (31 or 32 descriptors
       held behind a stopped link) and now expects 27 or 28.
       ``make sim-units`` runs every unit testbench.
     - ``make sim-slice``, ``make sim-slice-four-state`` and
       ``make sim-top-smoke``, and ``workload`` and ``credit_stall`` of
       the top-level testbench
   * - S1
     - The slice's port budgets were fixed picosecond values. ``scan_in[0]``
       has a 700 ps budget and spends about 234 ps inside the slice
       (+36.2 ps at 1.0 GHz), so at 0.909 ns it fails by 55 ps with the
       budget held, and by 19 ps with the top's pin budget of 364 ps and
       the 300 ps wire allowance, since every picosecond of the shorter
       cycle lands on the slice's side.
     - Serious
     - Each slice budget is a share of the cycle: inputs 545 ps (60%),
       outputs and scan inputs 636 ps (70%), scan outputs 682 ps (75%),
       core reset 273 ps, slice index 182 ps and test controls 364 ps
       (constraints chapter, section Slice port budgets).
     - The budget table at 0.909 ns (``make slice-budgets``), the slice's
       sign-off and the budget check of ``make flat-timing``
   * - S2
     - The plan's latency table gave 8 of 11 and 7 of 10 cycles, where the
       specification and the locked testbench give 9 and 9, the same-handle
       case included. The margins are 2 and 1 cycles, so no stage can be
       added.
     - Minor
     - The plan gives 9 of 11 and 9 of 10 cycles, and the grade adds no
       stage.
     - The testbench's ``latency`` run
   * - S3
     - The plan's fixed names gave ``clk`` as 1.0 ns against the grade's
       0.909 ns.
     - Minor
     - The plan gives ``clk`` at 0.909 ns and the specification's 1.0 ns
       beside it.
     - Sign-off's constraint check against the limits (``sdc``)
   * - H1
     - A descriptor without copies of a handle with one copy out, accepted
       at edge a, and the last transmit-done of that copy at edge a with the
       bank idle: the decrement's zero is withheld at a+5, the increment's
       RMW frees the handle at a+11, and the handle reaches the west free
       port register at a+15, 15 cycles after the decrement against the
       bound of 10 (11 to 15 cycles for a transmit-done at a+1 to a+4).
     - Serious
     - None within the pipeline: the descriptor's count is known only at
       edge 8 of its path, after the decrement's free decision at a+5, and
       a free taken there would be wrong for a descriptor with copies. The
       interface (Latency), the plan (Latency bounds) and the bank chapter
       (Latency) give the case as the one outside the bound, at 9 to 15
       cycles.
     - ``reused_handle_frees`` of the top smoke testbench (descriptor
       without copies, last transmit-done at every offset from -3 to +6,
       free edge checked)
   * - H2
     - A transmit-done at edge 20 brings a handle to zero, and a descriptor
       of the handle with copies is accepted at edge 21. The free leaves at
       edge 29, after the new descriptor's acceptance, and does not cover
       its copies; the interface said only that a handle is freed after
       the transmit-done of its last outstanding copy.
     - Minor
     - The interface (Reference counts) states that a free can follow the
       acceptance of a later descriptor of the handle by up to 8 cycles,
       covers only the copies counted before it, and that the buffer
       manager must not take it as covering that descriptor.
     - ``reused_handle_frees`` (last transmit-done at offsets -3 to -1:
       two frees at the edges checked)
   * - H3
     - A zero withheld for an increment on its way falls under the outcome
       table's row that frees once, so a checker written from the table
       flags a correct bank, and the table left the underflow count of a
       withheld zero open.
     - Minor
     - The outcome table has a row for the withheld zero: 0 written, no
       free, underflow raised by ``-(old + d)``.
     - ``reused_handle_frees``, and ``counter_errors`` of the testbench for
       the underflow count
   * - H4
     - "Stages 3 to 5" of the handle line can be counted from 1 and then
       leave out the register loaded at edge 7, through which a
       transmit-done at edge a+2 would free the handle. The bus plan gave
       the handle line five delay registers against six, and left out the
       bus from the line's stages to the free decisions of all four banks.
     - Minor
     - The plan and the bank chapter give the stages as the registers that
       load at edges 5, 6 and 7. The plan's table gives six delay
       registers, and both bus tables give the line stages to the free
       decisions as a bus (``stages_to_banks``).
     - ``reused_handle_frees`` (a compare left out fails 5 of its 48
       cases), ``make bus-routes``, ``make flat-timing`` and ``make
       bus-plan``
   * - H5
     - Both resets together while a node-table write waits behind queued
       walks: the ring reset's rule completes the write without a response,
       the core reset's rule clears it and answers it as aborted, and the
       ring reset clears the node that would answer.
     - Minor
     - The interface (Resets) gives the outcome with both resets: no
       response for an access under way, and a table write made only if
       the core had made it before the core reset acted.
     - ``reset_sweep`` of the testbench (both resets in each cycle of a
       table read and write, the word read back as the old or the new
       value)
   * - H6
     - A ring reset that starts while a response leaves ``ring_out`` cuts
       it after three flits, and the interface did not say what the host
       does with a short packet.
     - Minor
     - The interface (Resets) tells the host to discard a packet of fewer
       than five flits, and that no request is outstanding after a ring
       reset.
     - ``reset_sweep`` (a ring reset in each cycle of an access)
   * - H7
     - The interface held the port registers low from the fourth ``clk``
       edge after ``rst_n`` falls, where the plan's count (three edges of
       the synchronizer with a late resolution and one of the reset
       register) clears them at the fifth.
     - Minor
     - The interface gives the fifth edge.
     - The top smoke testbench's core reset check at the fifth edge
   * - C1
     - At depth 19 a bank at rest whose four links then offer distinct
       handles of one file in every cycle, with an uncounted increment in
       every cycle from the third, takes entry 18 at the ninth edge (count
       excess one, V + M = 19). The chapter said that the top entry needs
       no increment credit counted and that no sequence reaches entry 18.
     - Minor
     - The bank chapter states that the top entry is taken at an excess of
       one, and that the entries in use still never exceed the depth.
     - ``top_entry`` of the bank's unit testbench
   * - C2
     - The plan let the register files issue only while the free queue's
       places cover all four RMWs that may issue, where the bank chapter
       issues as many as there are places; with one handle queued and four
       RMWs in flight no file would issue, and the drain step would fail.
     - Minor
     - The plan gives the bank chapter's rule.
     - ``make sim-bank`` (its free queue checks at every depth)
   * - C3
     - The plan put every increment credit held into the count and said
       that a bank never commits more entries than it has, where the count
       takes ``COUNTED_CREDITS`` of them and exceeds the depth by one (two
       at depths 8 and 9).
     - Minor
     - The plan gives the counted credits and the excess, and refers to the
       bank chapter for the entries in use.
     - ``make sim-bank`` (its count and entry checks at every depth)
   * - C4
     - The depth of 19 and the 12 decrement credits were not derived: the
       split's bound is 18, and 10 or 11 decrement credits also pass the
       sustained rate's mark.
     - Minor
     - The bank chapter gives 19 as the design's depth, at which the rates
       and layouts are measured, 18 as not built, and 12 as the most that
       the transmit-done port's unit testbench runs.
     - The top smoke testbench's run in random bank order with staggered
       answers
   * - C5
     - The chapter gave 333 descriptors per 1,000 cycles at depth 8 with
       handles in turn, true with equal delays only, and let a bank whose
       queue holds a handle issue in all four files, true only with three
       RMWs or fewer in flight.
     - Minor
     - Both statements carry their conditions.
     - ``model/bank_rates.py`` (rates by depth)
   * - G1
     - At depth 19 the handles of one bank alone, a random free handle each
       cycle with every transmit-done 20 cycles after its copy, keep all 12
       decrement credits under way, most of them waiting at the
       transmit-done port, and the increment grant finds no room in about
       2% of cycles: 977 descriptors per 1,000 cycles, 997 at depth 20.
     - Major
     - From depth 19 the bank keeps 8 credits under way outside a burst of
       decrement groups and 12 in one (bank chapter, Credits).
     - The top smoke testbench's one-bank run at depths 19 and 20
   * - G2
     - With 8 credits in every cycle, random bank order with staggered
       answers takes 3,970 decrements per 1,000 cycles, below the 3,996
       that the run asks.
     - Major
     - Two or more groups in the lane registers in one cycle start a burst,
       which lasts 8 cycles past the last such cycle, and the limit is 12
       within it.
     - The top smoke testbench's run in random bank order with staggered
       answers at depths 19 and 20
   * - G3
     - The bank testbench's top-entry case starts from a bank at rest with
       all 12 credits at the port. Under the new rule a bank at rest keeps
       8, the count stays short of the depth and entry 18 is not reached.
     - Minor
     - The case first sends two groups in one cycle, so that the port holds
       all 12 credits when it starts.
     - ``top_entry`` of the bank's unit testbench at depths 19 and 20
   * - G4
     - A limit that changes between cycles could let the count's excess
       grow, since the drain bound was shown for one limit.
     - Minor
     - The search of the count's states allows either limit in every cycle
       and finds no state in which the entries in use and the match
       register's groups exceed the depth, with the largest excess one at
       depths 19 to 22.
     - ``model/bank_rates.py excess``; ``make sim-bank``, which also checks
       every cycle that no credit past 8 is granted outside a burst
