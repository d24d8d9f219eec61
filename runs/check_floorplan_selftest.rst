Floorplan check on its bad inputs
=================================

The floorplan check was run on the seven small layouts under ``tests/cases``
(``make check-floorplan-selftest``). Each is a placed design of a few cells that
breaks one or more of the floorplan and scan targets and keeps the others. The
check must fail on exactly the items that the case's ``expect`` file names.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Failing item
   * - ``floorplan_slice_chains``
     - A ``clk`` flop in the ``ring_clk`` chain, and a scan flop on no chain
     - ``scan_chains``
   * - ``floorplan_slice_keepout``
     - A node-table SRAM with no halo and rows against it
     - ``keepouts``
   * - ``floorplan_slice_layers``
     - ``MAX_ROUTING_LAYER`` set to M6
     - ``routing_layers``
   * - ``floorplan_slice_pins``
     - ``copy_valid`` on the west edge, ``walk_credit`` on the north edge, a
       pin with no stated side
     - ``pin_sides``
   * - ``floorplan_slice_sram_facing``
     - Head-table SRAMs with their pins to the west
     - ``macro_orientation``
   * - ``floorplan_slice_utilization``
     - A core 38% wider, at 39% utilization
     - ``utilization``
   * - ``floorplan_top_bad``
     - 20 um channels, a 2:1 outline, one register file of bank 2 turned away
       from its logic
     - ``channels``, ``outline``, ``macro_orientation``

Every case failed as expected, and on no other item::

  PASS floorplan_slice_chains: fails as expected on check_floorplan.erc_slice.scan_chains
  PASS floorplan_slice_keepout: fails as expected on check_floorplan.erc_slice.keepouts
  PASS floorplan_slice_layers: fails as expected on check_floorplan.erc_slice.routing_layers
  PASS floorplan_slice_pins: fails as expected on check_floorplan.erc_slice.pin_sides
  PASS floorplan_slice_sram_facing: fails as expected on check_floorplan.erc_slice.macro_orientation
  PASS floorplan_slice_utilization: fails as expected on check_floorplan.erc_slice.utilization
  PASS floorplan_top_bad: fails as expected on check_floorplan.erc_top.channels check_floorplan.erc_top.macro_orientation check_floorplan.erc_top.outline

The items of one case, for example the pin fault::

  PASS check_floorplan.erc_slice.routing_layers: MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M5 (wanted M5)
  PASS check_floorplan.erc_slice.utilization: 54.1% (cells 5 um2 and macros 2809 um2 over a core of 5203 um2; 54 +/- 2)
  PASS check_floorplan.erc_slice.keepouts: 4 memories with a keep-out of 1.0 um or more on every side inside the core
  PASS check_floorplan.erc_slice.macro_orientation: head tables west, pins east; node tables east, pins west (...)
  FAIL check_floorplan.erc_slice.pin_sides: 172 pins on their stated sides; copy_valid west, not east, walk_credit north, not south, spare_in has no stated side
  PASS check_floorplan.erc_slice.scan_chains: 12 scan flops; chains 0: 3 on clk, 1: 3 on clk, 2: 3 on clk, 3: 3 on ring_clk
  PASS check_floorplan.erc_slice.scan_enable: every scan flop and clock gate enabled from scan_en
  erc_slice floorplan items: 6 passed, 1 failed, 0 open

The cases are small and hold no real layout, so they show only that each item
can fail. The check had not yet been run on a placed slice or top when this
was recorded.
