Hand-off views
==============

``make views`` was run on copies of the final databases of both levels: the
signed-off slice, and the top of its last sign-off run, whose GDS is the
same file byte for byte. The slice's build folder was given as a copy
(``SLICE_BUILD``), since every layout session writes its log into the
level's flow folder. Both levels took 32 s on four threads, in eight
sessions each: one for every corner and one for every mode. Both passed the
views check.

.. list-table:: Files of the run
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - ``erc_slice``, bytes
     - ``erc_top``, bytes
   * - ``LEVEL.gds``
     - 7,699,006
     - 107,226,298
   * - ``LEVEL.lef``
     - 29,149
     - 93,518
   * - ``LEVEL.v``
     - 544,710
     - 9,234,670
   * - ``LEVEL.odb``
     - 13,342,794
     - 165,573,721
   * - ``LEVEL.def``
     - 6,591,217
     - 90,060,772
   * - ``LEVEL_slow.lib``
     - 483,540
     - 1,328,237
   * - ``LEVEL_typical.lib``
     - 494,462
     - 1,362,883
   * - ``LEVEL_fast.lib``
     - 507,609
     - 1,321,699
   * - ``LEVEL_slow.spef``
     - 6,177,538
     - 94,181,057
   * - ``LEVEL_typical.spef``
     - 6,177,534
     - 94,181,057
   * - ``LEVEL_fast.spef``
     - 6,177,534
     - 94,181,057
   * - ``LEVEL_func.sdc``
     - 77,851
     - 220,570
   * - ``LEVEL_shift.sdc``
     - 77,860
     - 221,033

The clock-to-output below is the first entry of each output's table (the
least clock slew and load), counted from the clock pin, so it contains the
level's insertion delay. The arrival is the mean at the registers that the
session reported on the layout flow's extraction.

.. list-table:: Timing models
   :header-rows: 1
   :widths: 20 10 22 16 16 16

   * - Level
     - Corner
     - Clock-to-output
     - Minimum period ``clk``
     - Arrival ``clk``
     - Arrival ``ring_clk``
   * - ``erc_slice``
     - SS
     - 235.6 to 370.7 ps
     - 804.5 ps
     - 206.7 ps
     - 104.1 ps
   * - ``erc_slice``
     - TT
     - 168.3 to 268.3 ps
     - 593.3 ps
     - 154.1 ps
     - 77.8 ps
   * - ``erc_slice``
     - FF
     - 129.4 to 209.8 ps
     - 475.3 ps
     - 124.4 ps
     - 63.1 ps
   * - ``erc_top``
     - SS
     - 281.7 to 737.0 ps
     - 1,119.0 ps
     - 285.0 ps
     - 184.8 ps
   * - ``erc_top``
     - TT
     - 207.3 to 556.2 ps
     - 877.9 ps
     - 219.6 ps
     - 142.1 ps
   * - ``erc_top``
     - FF
     - 166.9 to 455.5 ps
     - 741.9 ps
     - 183.8 ps
     - 119.0 ps

The slowest outputs of the top are ``scan_out`` bits of chains on ``clk``
(bit 18 at 737 ps at SS), then ``txdN_ready`` (599 ps) and
``freeN_handle`` (590 ps). Its minimum period of 1,119 ps at SS reflects the setup miss that
the top's sign-off run lists. Timed on the layout flow's extraction with
the views' constraints, the worst setup path runs from a read index of the
transmit-done port (``u_txd_port.g_link[0].read_index``) to a handle copy
beside bank 1, at -119.0 ps. It passes no register file, so the figure is
not an estimate.

The floorplan check was run on the final DEFs of the views (``make
check-floorplan`` with ``SLICE_PLACED_DEF`` and ``TOP_PLACED_DEF`` set to
them), and passed every item at both levels. It traced the slice's chains
at 466, 466, 466 and 120 flops, and the top's own at 1,671, 1,671, 1,670
and 109, with the sixteen others passing through the slices. The
integration notes take the chain lengths from this run.

Corners in one session
----------------------

A fast model of the slice was also written, as a trial, in a session with
both the slow and the fast corner loaded. Its clock-to-output was right,
but its minimum periods were the slow corner's (``clk`` 804.5 ps against
475.3 ps, ``ring_clk`` 641.0 against 354.6 ps), four lines in all. The
first version of the check compared clock-to-output only and passed that
model. The check now also requires every clock's minimum period to fall
from the slow to the fast model, and fails that model::

    FAULT minimum period does not fall from slow to typical to fast on 2 pins,
      such as clk [804.4986, 593.25085, 804.49567] ps
    VIEWS FAIL erc_slice

Extraction
----------

Each corner's SPEF is extracted afresh. The fresh extraction differs from
the layout flow's own SPEF in the last digit of a few coupling capacitors
(11 to 15 lines of the slice's files), because the extraction's rounding
varies from run to run. The first version of the view script extracted
first and then timed the same session on its own extraction. Its slice
models differed from those that the top's layout read by up to 0.02 ps in
their tables, although a model written in a session of its own from the
fresh SPEF file equals the one that was read. The timing models are now
written from the flow's SPEF before the extraction, and the slice's three
models and its abstract came out byte for byte as the top's layout read
them.

Check on bad inputs
-------------------

``make views-selftest`` damages copies of the slice's views. Each copy
failed with exactly its own faults, and the intact copy passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Damage
     - Faults reported
   * - ``erc_slice_typical.spef`` removed
     - ``erc_slice_typical.spef is missing``
   * - Slow model copied over the fast one
     - Clock-to-output on 92 pins and minimum period on 2 pins do not fall
       from slow to fast
   * - LEF pin ``clk`` renamed ``clk_in``
     - LEF lacks ``clk`` and has ``clk_in`` more
   * - ``scan_en`` held at 1 in the functional constraints
     - ``erc_slice_func.sdc does not hold scan_en at 0``

Not checked
-----------

The rule that lays out a level whose final database is missing was not run,
since it rebuilds both layouts. No view was read back into a chip-level
run, and the timing models were not compared with the layout they came
from, beyond the clock-to-output and period order above. The timing models
are written in the functional mode only. Every corner reads the typical
models of the register files and SRAMs, so arcs through them are
estimates. The SPEF files rest on the kit's one set of extraction rules,
which sign-off reads with via resistance added. Its arrival figures are
3 to 7% later than the views' (``clk`` at the top 301 against 285 ps at
SS).
