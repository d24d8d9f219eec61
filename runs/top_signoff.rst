Top: first sign-off
===================

``signoff run signoff/erc_top.toml`` was run on the first routed top (the
last run of ``top_closure.rst``, commit 9691f65 with the count report
registers). It was stopped after the timing and layout groups had reported,
so DRC, mutants and the level check were not read from this run.

Passed: lock, size, placement, grid, macros, routing, LVS (metal and vias
traced to the cells' pins), corners, sdc, constrained, exceptions, bench
and coverage. Hold met at every corner in both modes, although the flow's
own report had read -21.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - Report
     - Cause and fix
   * - equiv, rtl, structure, crossings, power, ir, gatesim, parasitics
     - ``Cannot add cell \clock_tap_bank0 because a signal with the same
       name was already created``; 27 nets with no parasitics, all
       ``clock_tap_*`` and file clock nets
     - The clock tree script gave each tap buffer's output net the
       buffer's own name, which a netlist reader keeps in one name space
       with the cells. The nets are now named apart (``_out``)
   * - design
     - ``1 macros of the RTL are missing from "macros": erc_slice``
     - The design description names the slice among the macros
   * - electrical
     - Slew over 0.32 ns on four pins at SS, worst 0.392 ns at
       ``load_slew33549/A``
     - Routed wires slower than the estimates. Repair now aims 25% below
       the limit (``SLEW_MARGIN``)
   * - slack
     - ``setup/func/SS: -0.063 ns``,
       ``u_txd_port.g_link[2].g_bank[0].copy_handle[7]`` to
       ``u_bank0/u_flow.held[2]``, 62 endpoints, 1.09 ns in all
     - The credit grant used the exact count of committed entries, which
       waits for the cache match. The grant now uses a bound without the
       match (the bank chapter, Hold and increment credits)
   * - clocks
     - ``port_skew/func/SS/clk: 0.108 ns (at most 0.05)``,
       ``slice_core_reset_n[3]`` at 0.196 ns against a mean of 0.304 ns
     - The register ended a scan chain, so it drives ``scan_out`` and
       counts as a port register, while the reset registers under the
       north pins hang on an early branch of the tree. A chain no longer
       ends in that region
