Slice: the CI checks on faulty inputs
=====================================

``make slice-ci`` runs the slice afresh through global placement and then
``flow/slice/check_placed.tcl`` under the layout tool's strict flag;
``make slice-ci-equiv`` proves the placed netlist equal to the RTL. Each
check was run once on a copy of the placed database or of the constraints
with one fault planted, and once on the clean design.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Fault
     - Outcome
   * - A constraint that names a port the slice lacks
       (``set_false_path -hold -from [get_ports no_such_port]``)
     - The run stops as the constraint is read, exit 2:
       ``get_ports: --no-guess stops here``
   * - The copy link's output delays left out
     - The run stops at ``check_setup`` on the unconstrained ports, exit 2
   * - ``u_head_ram1`` moved 0.5 um south, onto ``u_head_ram0``
     - Fails, exit 2: ``u_head_ram0.u_ram overlaps u_head_ram1.u_ram ...
       u_head_ram1.u_ram has 139 signal pins off the M4 tracks``
   * - The VDD pin of one scan flop disconnected
     - Fails, exit 2: ``1 supply pins on neither VDD nor VSS``
   * - None
     - Passes, exit 0: ``placed slice: constraints, SRAMs and supplies pass``
   * - One AND2 of the placed netlist changed to an OR2
     - The equivalence check exits 1, not equivalent, with ``copy_data[10]`` among the
       suspects
   * - None
     - The equivalence check exits 0, equivalent in its replace mode with ``scan_en`` held at
       0, the four SRAMs compared at their pins

The SLVT limit of the synthesis script was seen to fail too: with the
limit lowered to 0.1%, the run ended with exit 1 on the netlist's 0.5%.

Under the strict flag the layout tool would also end the run on its own
checks of a finished layout (supply rails, hold, limits), which a globally
placed design cannot pass, since its cells are not yet on rows and its
clocks are ideal. ``tools/strict_run.tcl`` therefore ends the run on the
checks that every register is clocked and every endpoint timed, beside the
script's own checks.

The whole CI run, synthesis included, takes about 15 s, and the
equivalence check 3 s.
