Slice port budgets from the final top
=====================================

The slice was laid out again (``make slice``) against budgets taken from
the final top, signed off, and timed flat with the final top of the main
build: its netlist, its own extraction and its sign-off's resolved
constraints.

Cause
-----

Two kinds of slice port did not close against the top. The copy, count,
request and credit outputs took up to 642.6 ps outside on the final top
(``copy_data`` of ``u_slice1``), against 600 ps. The worst copy path shows
why: the station register of ``u_slice1``'s copy link is clocked 118 ps
before the slice's copy register, and the leg from the slice's output
buffer to the station takes 505 ps through 21 of the top's repeaters::

  484.7 ^ u_slice1/clkbuf_0__1805_/Y (BUFx16f_ASAP7_75t_L)
  557.0 ^ u_slice1/u_copy_port.copy_data[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  592.1 v u_slice1/output111/Y (BUFx2_ASAP7_75t_L)
 1097.3 v g_copy[1].g_near.u_copy_station.out_data[39]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
 1369.8 ^ g_copy[1].g_near.u_copy_station.out_data[39]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)

The scan ports and the ring inputs of ``u_slice0`` are wired straight to
the top's pins, so their outside time is the top pin's budget plus the
top's leg, up to 271 ps over the slice's budget. Their minimum was also
wrong: the top's own sign-off failed hold at one of them::

  erc_top:slack:hold  -1.45 ps at FF, scan_in[8] to u_slice2/scan_in[0]

and flat timing read -3.0 ps at the first scan flop behind that pin
(``u_slice2/u_table_access.acknowledge_data[25]``).

The flat timing of the main build had read -18.3 ps there, and it put the
top's port budgets on reference pins chosen among both levels' registers
before the parasitics were read (at FF ``u_bank0/u_cache.g_entry[11].key_q[3]``
at 239.3 ps, where the top's sign-off uses ``copy_port_data[66]`` at
272.4 ps). With the new slice the choice at SS moved from a top register at
424.7 ps to one of ``u_slice3`` at 488.4 ps, and the top's own setup miss
grew from -21.7 to -42.9 ps although the top had not changed. The script now reads the top's
constraints as the top's sign-off resolved them at each corner.

Fix
---

The slice's outputs to the top take 700 ps outside and -30 ps at the
minimum. The scan ports take the top pin's budget plus 300 ps (inputs) or
350 ps (outputs) in ``func``, 4500 ps in ``shift``, and the ring inputs and
the ring chain 4500 ps, each with a minimum of -30 ps. A register or a
lock-up latch of the top between pin and slice was not used, since the
budgets need no change of the top and let each level's hold repair cover
its share. The derivation stands in the constraints chapter, section Slice
port budgets.

The slice's timing views were checked as the flow writes them: each corner
in a session of its own with only that corner's Liberty read (eleven files
of one corner in each log), from the functional constraints without any
``set_driving_cell``. Nothing needed changing there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (slice of the main build)
     - After
   * - Slice sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Slice setup, sign-off, SS (``func``, ``shift``)
     - +191 ps, +169 ps
     - +51.5 ps, +192.4 ps
   * - Slice hold, sign-off, FF
     - +8.1 ps
     - +7.6 ps
   * - Hold buffers, clock tree and global route
     - 282 + 69
     - 466 + 119
   * - Placed cells
     - 4,182
     - 4,319
   * - Slice's view, hold at ``scan_in[0]`` (FF)
     - 61.8 to 107.5 ps
     - 39.1 to 74.4 ps
   * - Flat hold, FF, both modes
     - -3.0 ps inside ``u_slice2``
     - +1.9 ps (top), +11.9 ps inside the slices
   * - Flat setup inside the slices, SS, ``func``
     - +129.4 ps
     - +55.9 ps
   * - Flat setup, SS, ``func``
     - -21.7 ps, the top's own
     - -21.7 ps, the top's own
   * - ``make slice-budgets``
     - 32 misses (main build's flat timing)
     - PASS, least margin 4.4 ps (``ring_reset_n``)

The slice's sign-off ran with ``--record``, since the tighter budgets move
its setup slack beyond the recorded figure::

  SIGNOFF PASS erc_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

An earlier run on the first layout with these budgets, before the shift and
ring budgets were raised to 4500 ps, failed only that check (setup
0.049 ns against the recorded 0.169 ns, wire 45,206 um against 43,839 um).

Both flat columns were timed with the corrected script; only the budget
check's before figure is the main build's. The flat runs read the top of
the main build, which was laid out against the slice's old views, so the
top's own hold miss at ``scan_in[8]`` stands in its sign-off until the top
is laid out again on the new views, whose hold at that pin is 23 to 33 ps
smaller.

Not run
-------

The top was not laid out or signed off again. The bus table of the bus
plan was not regenerated from the new flat timing. The flat setup misses
that remain (-21.7 ps at the ring status steps, the walk credits, the
transmit-done bus) are the top's own and did not change.
