Layout of the release 3.1 mends
===============================

Release 3.1 mends four faults at the ports of release 3.0: frees of a
handle sent again while its copies are out (``reused_handle_frees.rst``),
ring packets cut by a ring reset (``ring_reset_cut_packets.rst``), the
decrement credits of the banks (``bank_credit_bound.rst``) and the
invariant assertions restored behind the reset-seen guard. Only the first
adds logic on a timed path. The top was laid out twice at the grade's
constraints (``clk`` at 0.909 ns) before the release run, each in a
build folder of its own beside the slice laid out from the mended ring
node. Both are deterministic at 4 threads and repeat from their commits.

Run F1: the compare in the push
-------------------------------

The free decision first ANDed the negated compares into ``free_push`` of
each read-modify-write. Synthesis merged that input into the path from the
register file's read data through the zero test and the pushes' count to
the free queue's ``count``, which grew from 17 to 20 cells deep::

  The worst path runs from u_bank3/g_sram\[1\].u_rmw.u_counters.u_regfile/rclk
  to u_bank3/u_free_queue.count\[3\]$_SDFF_PP0_/D, with slack -103.326.

The class stood at -40.9 ps at placement in release 3.0. After the tree the
top was at -94.2 ps with a TNS of -12,278 ps, and ``u_count_merge`` to
``u_bank0`` failed by 77.8 ps on the stage keys. The run was stopped after
routing.

Run F2: a dead key in the free queue
------------------------------------

The zero of a read-modify-write is pushed into the free queue as before,
whatever the compares say, and the compares decide only a dead bit that is
written into the key's slot beside it. A dead key leaves the queue in its
turn with ``free_valid`` low. The read-to-count path is then the one of
release 3.0, and the compares end at a slot register. A dead key delays the
keys queued behind it by one cycle, so the interface's idle bank for the
latency bound now also excludes a zero of another handle in the free
queue.

Detailed routing left 39 markers at the register files' M4 pins, as in
earlier releases, and the route repair's three rounds of taking up the
nets named in the report left nine of them (13 shorts, 13 end-of-line and
13 spacing markers on M4 of banks 2 and 3). The final report then stopped
on the shorts (``RCX-0577 7 faults of the layout``). Each marker sits on a
pin of a register file beside pins whose wires hem it in, so the repair
now also takes up, from its second round on, the nets of the file's pins
within a micron of each marker left. The same routed database was clean
after its third round (96 and 97 nets routed again in rounds 2 and 3), and
the flow ran on to the ECO round and the GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage (flow's own report)
     - Release 3.0 (run B8)
     - F1, compare in the push
     - F2, dead key
   * - Placement, setup
     - -43.4 / -966 ps
     - -103.3 / -10,177 ps
     - -37.8 / -118 ps
   * - Clock tree, setup
     - -27.1 / -116 ps
     - -94.2 / -12,278 ps
     - -40.9 / -1,317 ps
   * - Routed, setup and hold
     - -24.8 / -105 ps
     - -84.4 / -7,005 ps, hold -21.7 ps
     - -26.9 / -559 ps, hold -6.9 ps
   * - After the ECO round
     - +21.7 ps, hold +5.1 ps
     - not run
     - +18.5 ps, hold +4.3 ps (release run)
   * - Top cells
     - 66,633
     - 69,573 after the tree
     - 68,290 (release run)

After the tree F2's failing endpoints (``make top-paths``) are in four
classes: the read-modify-write and free queue (-40.9 ps, 31 endpoints), the
transmit-done skid and credit registers (-31.6 ps, 39), the cache's match,
merge and allocation (-22.5 ps, 33) and the flow control (-5.1 ps, 1). The
transmit-done port is unchanged, so its class moved with the netlist that
synthesis made of the whole top. In F2 the finishing stage after the new
route repair was started by hand, outside the project's make rules, and
its ECO round read parasitics that do not match the release run's; its
figures after the round (+28.2 ps, hold +4.4 ps) are not used. The release
run built the same routed database with the same repair rounds, and its
ECO round took setup from -26.9 to +18.5 ps and hold from -6.9 to +4.3 ps
on the flow's own extraction.

Run F3: the first release run
-----------------------------

``make signoff`` of commit ``47c85d7`` in a fresh clone built the layout of
F2 again, byte for byte, and the flow's final top stood at +18.1 ps of
setup and +4.4 ps of hold. The slice signed off (``SIGNOFF PASS
erc_slice: 27 passed``, setup +18.7 ps, hold +8.1 ps), and the top's
sign-off failed on three checks besides the ``tool:`` row of DRC::

  FAIL  design       fail rtl/tool_switches: 1 places where one tool reads other code than another,
                     assertions aside: rtl/top/erc_txd_port.sv:150 `ifndef SYNTHESIS
  FAIL  crossings    fail unlisted/func: 5 crossings with no [[crossing]] entry: ring_rst_n
                     (asynchronous) to status_ring_reset_n (ring_clk)
  FAIL  goals        fail die_area_um2: 70741 (at most 70000)

Its slack, clocks, electrical, power, drop, mutants and gate-level runs
passed. The flat timing that followed on the same layout passed every
whole-design and bus check (setup +23.4 ps, hold +4.6 ps at FF) but missed
one slice budget in both modes::

  FAIL flat_timing.func.hold.budget.copy_data[*]: output min budget -30 ps, -36.1 ps outside
       at u_slice3/copy_data[1], margin -6.1 ps (248 pins)

The causes and fixes:

* The transmit-done port's reset-seen register stood in a block outside
  synthesis of its own, apart from the assertion that reads it. Each
  link's assertion now keeps its own register in the same block.
* Synthesis mapped the ring reset synchronizer's test-mode bypass to a
  gate through which ``ring_rst_n`` reaches the ring reset distribution
  registers structurally, as it had done for the core reset before. The
  crossing is listed as the core reset's is, for the functional mode.
* The banks' 1,822 um2 of synthesized cells at the outline script's
  density of 45% no longer fitted the strip of release 3.0, and the script
  took four more rows of strip, which grew the die to 420.6 by 168.2 um. At
  46% the banks fit the strip of release 3.0 again, and the die is 417.8
  by 167.1 um.
* The ECO round's hold repair reads the slice's timing view, which meets a
  slice output's path as soon as the top's register is safe, with the
  slice's own clock-to-output in front. The slice's minimum output budget
  asks that the top's part of the path reach its register no more than
  30 ps ahead of the hold check against the slice's mean clock. A first
  margin of 15 ps more hold uncertainty at the 390 registers that take any
  slice output changed nothing on the F3 layout (copy_data still at
  -36.1 ps): the view's clock-to-output of the copy link is about 195 ps
  from the slice's clock pin at FF, some 75 ps after the slice's mean
  register clock, so the repair still saw 16 ps of slack there. The round
  now gives the 254 registers that take a copy link 45 ps more, and the
  other outputs, which kept 29 ps or more of budget margin, nothing.
