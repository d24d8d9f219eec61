Ring packets cut by the end of a ring reset
===========================================

The interface requires that after ``ring_rst_n`` rises the ring takes a
packet whose first flit arrives at the fifth ``ring_clk`` edge or later, and
that one which begins earlier may be lost, but only whole. Release 3.0 did
not keep the second rule. The synchronizer and the reset register release
every ring node at the fourth edge after the rise (the fifth with a late
resolution). The input register of ``slice_ring_node`` was cleared while in
reset, so the node took the first valid flit after its release as a header
even when it was the tail of a packet that had begun at edges 1 to 3 (1 to 4
with a late resolution). A zero data flit then read as a read of slice 0
head word 0, which swallowed the next request, and a data flit with bit 11
set read as a write of a table word that the host never addressed.
``erc_ring_top`` counted flits in the same way, but a cut packet can reach
it only through slice 3, and its own gap check already dropped a request
tail. At that node alone, the tail of a cut packet whose data flits had bit
15 set left ``ring_out`` as a short packet.

Fix
---

Each node now counts flits only after it has seen ``ring_in_valid`` low at
its last reset edge or later. ``slice_ring_node`` lost the reset of its
input valid register, which therefore samples the ring during the reset, and
gained one register (``idle_seen``) that is cleared by the reset and set by
an idle input register. ``erc_ring_top`` has no input register, so its
``idle_seen`` follows ``ring_in_valid`` during the reset. The flit counter,
the header decode, the request state and the forwarding use the input valid
gated by ``idle_seen``. A cut packet is dropped by the first node, and
the later nodes see nothing of it. The ring latency and the path from the
ring input pin to its register are unchanged, apart from the removed reset
gate on the valid bit.

A packet that begins at the fifth edge follows an idle cycle at the fourth,
as the interface separates packets by one idle cycle at least, so it is
taken with either synchronizer resolution. With an early resolution a
packet that begins at the fourth edge is taken whole, and with a late one
it is lost whole.

Tests
-----

``ring_reset_early_packets`` in the top smoke testbench raises
``ring_rst_n`` 0.2, 2, 5 and 8 ns before a ``ring_clk`` edge, and 0.2 ns
after it to stand for a late resolution, and sends the first flit at each
edge from 1 to 5. The early packet is a read of slice 2 head word 5, or a
write of the value that the word holds, whose data flits read as a write of
slice 3 head word 7. After each case the ring output must show nothing or
the whole response, a read of slice 1 head word 5 must be answered with
its header and word, and the words at risk must read back unchanged. At the
end every word that the testbench wrote is read back. The task of the same
name in the slice testbench releases the slice's ring reset after edge 3
or 4 and checks the same for each slice, with the early packet addressed to
the slice under test and its slot.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 3.0 (``6e4c786``)
     - After the fix
   * - ``make sim-top-smoke``, 50 cases
     - FAIL, 32 cases fail (edges 1 to 3, and 4 with a late resolution),
       18 packets taken whole
     - PASS, 0 cases fail, 18 taken whole
   * - ``make sim-slice``, 20 cases in each of 12 runs
     - 12 of 12 runs FAIL, 14 cases fail in each
     - 12 of 12 PASS, 6 packets taken whole in each
   * - ``make sim-slice-four-state``
     - 12 of 12 runs FAIL, 14 cases fail in each
     - 12 of 12 PASS
   * - ``make sim-units`` and ``make sim``
     - not run
     - every unit testbench passes, ``make sim`` 12 of 12

On release 3.0 the first case that fails in the top smoke testbench stops
the run with::

  ring answer header 8000 for request 1005

and with the error limit raised the write cases report, for example::

  ring answer header b807 for request 1005
  rise 0.2 ns before edge 1, first flit at edge 2, early write: slice 3 head word 7 changed to 1111222233334444

Not checked
-----------

The change was not synthesized or laid out. The new gate in
``erc_ring_top`` cannot be reached from the top's ports, because slice 3
drops a cut packet first and its output register is cleared at the same
edge as the top's node. A separate testbench of ``erc_ring_top`` alone,
with response-like data flits, showed the short packet on release 3.0 and
none after the fix, but it is not kept. A mutant of that gate will survive.
A late synchronizer resolution is modelled only by a rise just after the
edge, since the simulator has no metastability.
