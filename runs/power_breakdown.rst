Power breakdown of release 1.4
==============================

Release 1.4 (commit ``0cec6bd``) draws 285.0 mW on sign-off's workload, the
figure ``power_mw`` of ``erc_top_eco`` in ``runs/signoff.csv``. The
figures below come from the layouts of that commit, rebuilt with its own
``make`` targets (``slice``, ``eco-patch``, ``eco-slice``, ``top`` and
``eco-top``) in a worktree with an empty ``build/``, followed by
``signoff run --only power`` on ``erc_slice_eco`` and then on
``erc_top_eco``. Sign-off computes power at the typical corner from the
activity of the workload run on the final netlist, with the extracted
parasitics. The per-instance table ``power/instances.tsv`` of each run is
summed by ``scripts/power_breakdown.py`` into the tables of
``runs/power_1_4_slice.inc`` and ``runs/power_1_4_top.inc``, which it
generated.

The top's figure in a whole sign-off run is its own power plus the power
that the slice's own run reports, once for each of the four instances.
Run alone, the power check gave the top's own 171.578 mW and left the
slices at zero, and 171.578 + 4 x 28.356 = 285.0 mW, the recorded figure.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - Share of the 285.0 mW
     - mW
     - Note
   * - Fixed memory estimate (``power.macro_mw``, 4 mW each)
     - 128.0
     - 16 slice SRAMs and 16 register files, not movable
   * - Register files, energy at their clock pins (16 x 2 pins)
     - 86.1
     - Liberty's 1.345 pJ on every clock edge, enabled or not
   * - Slice SRAMs, energy at their clock pins (16)
     - 43.0
     - The same energy per edge, one clock pin each
   * - Memory leakage (Liberty)
     - 4.1
     - 0.129 mW for each of the 32 memories
   * - Top logic, clock tree and wires
     - 19.4
     - Sign-off's clock, sequential and combinational groups of ``erc_top``
   * - Slice logic, clock tree and wires (4 x 1.07)
     - 4.3
     - The same groups of ``erc_slice``, once for each instance

Of the 157 mW that is not the fixed estimate, 129 mW is the memories'
clock-pin energy. The timing views of both memory models charge 1.345 pJ
on each rising and each falling clock edge, whether or not the memory is
enabled (``internal_power`` of ``clk``, ``rclk`` and ``wclk``, with no
``when`` condition), so each clock pin costs 2.69 mW at 1 GHz. Every
memory is clocked in every cycle in release 1.4. The workload enables
them far less often:

.. list-table::
   :header-rows: 1

   * - Memory
     - Enable high, share of the workload's cycles
     - Clock-pin power, release 1.4
   * - ``u_head_ram0``, ``u_node_ram0`` of each slice
     - 44.3%
     - 2.69 mW each
   * - ``u_head_ram1``, ``u_node_ram1`` of each slice
     - 0% (the workload's groups and lists lie in the lower table halves)
     - 2.69 mW each
   * - Register file read port, each of 16
     - 5.5%
     - 2.69 mW each
   * - Register file write port, each of 16
     - 7.1%
     - 2.69 mW each

The enable shares are read from the activity that sign-off annotated
(``activity/activity.tcl`` of each run, the static probability of
``ce_in``, ``ren_in`` and ``wen_in``).

Logic, clock tree and repair cells
----------------------------------

Of the top's 19.4 mW of logic, the 8,465 registers take 9.8 mW, nearly all
of it at their clock pins, and the 1,365 clock tree buffers 6.2 mW. The
free-running trees of the four banks take 3.5 mW, the trees behind the 82
clock gates 0.6 mW. The largest register groups are the bank caches'
age, rank and hit registers (627 a bank, 0.83 mW a bank), which have
no clock gate and are clocked in every cycle. Repair cells take little: 3,336
design repair buffers 0.89 mW, 497 port buffers 0.24 mW, 1,594 hold
buffers 0.05 mW (names starting ``hold``). In each slice the 1,526
registers take 0.52 mW, the clock tree 0.34 mW, the 690 hold buffers
0.077 mW and the 124 setup repair buffers 0.021 mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - mW, release 1.4
     - Note
   * - Register files of one bank (4), in ``g_sram[*].u_rmw``
     - 22.05
     - For each of the four banks
   * - Bank cache ``u_bankN.u_cache``
     - 1.58 to 1.68
     - For each bank; it also holds the crossbar that selects an entry for
       each register file
   * - Read-modify-write logic ``u_bankN.g_sram[*].u_rmw``
     - 0.31 to 0.33
     - For each bank; cells of the crossbar that feed its operand registers
       are counted here
   * - Free queue ``u_bankN.u_free_queue``
     - 0.19 to 0.23
     - For each bank
   * - Count merge ``u_count_merge``
     - 0.32
     -
   * - Transmit-done port ``u_txd_port``, free port ``u_free_port``,
       ingress ``u_ingress``
     - 0.60, 0.08, 0.23
     - The east and west ports
   * - Registers of ``erc_top`` itself
     - 0.45
     - Copy port registers and the reset distribution
   * - Stations: copy (``g_copy[*].g_near``), free, broadcast, credit
     - 0.26, 0.12, 0.12, 0.01
     - The bus stations of each bus
   * - Ring node ``u_ring_top``
     - 0.55
     -
   * - Slice SRAMs (4), each slice
     - 11.29
     - 2.82 each
   * - Slice units, each slice
     - 0.177, 0.151, 0.092, 0.085, 0.075, 0.032, 0.009
     - ``u_head_lookup``, ``u_walk_queue``, ``u_walker``, ``u_copy_port``,
       ``u_ingress``, ``u_table_access``, ``u_ring_node``

Leakage at the power corner is 2.3 mW at the top and 0.53 mW in each
slice, of which the memories' own figures are 2.06 mW and 0.52 mW, so the
cells' Vt mix has no measurable share to recover.

Plan of recovery
----------------

The changes follow the figures above, largest first.

1. Each port of each register file takes its clock through a clock gate
   enabled by the port's own enable. Expected gain: 86.1 mW x (1 - 0.063)
   = about 80 mW, less the 32 gates' own power.
2. Each slice SRAM takes its clock through a clock gate enabled by its
   chip enable. Expected gain: 2 x 2.69 + 2 x 2.69 x 0.557 = 8.4 mW a
   slice, about 33 mW for the four.
3. The read-modify-write operand registers (``pending_key``,
   ``pending_delta``, ``pending_has_inc``) load only behind a read request
   and the result register (``result_sum``) only behind a valid operand,
   through two clock gates in each of the 16 units. They loaded in every
   cycle, though read only behind ``pending_valid`` and ``result_valid``.
   Expected gain: most of their 1.2 mW.

Not chosen: the Vt mix (no leakage share beyond the memories), hold repair
(0.05 mW at the top), and the banks' free-running trees, whose registers
the workload needs in every cycle. Each change keeps every port's cycle
behaviour. The results are in ``runs/power_recovery.rst``.

.. include:: power_1_4_slice.inc

.. include:: power_1_4_top.inc
