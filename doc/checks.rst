Project checks
==============

The sign-off command does not trace scan chains, does not simulate in four states, does not hold
the layout to the floorplan of the plan and does not read the global route. The checks of the
project's own cover that ground. Each is
a make target run from the repository root, writes under ``build/checks/`` and ends with a non-zero
exit status on any failure, including a missing input, a line that does not parse, an empty set of
objects or a tool that does not run. Each has a self-test that feeds it a bad input and passes only
when the check fails on that input for the expected reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Inputs
   * - ``check-floorplan``
     - utilization, keep-out, pin edges and layers, macro columns and orientation, partition stack,
       routing layers, scan chains
     - ``build/LEVEL/STAGE.def``, the kit's and macros' LEF, the partition's LEF at the top,
       ``flow/common/settings.tcl`` and ``flow/LEVEL/settings.tcl``, ``build/LEVEL/reports/scan.chains.txt``
       (with the tree stage's order in ``cts.chains.txt`` for the final database)
   * - ``scan-shift``
     - a pattern shifted through every chain of the stitched netlist
     - ``build/LEVEL/place.v`` (``SCAN_NETLIST`` for a later netlist), the chain report, the slow-corner
       Liberty, ``model/cells`` and, at the top, ``model/macros`` and the partition's netlist
   * - ``scan-shift-routed``
     - the same on the routed netlists of both levels, the top with the routed partition
     - ``build/LEVEL/final.v``, the stitch reports and the tree stage's chain order of both levels
   * - ``check-overflow``
     - no gcell edge over the global router's reserve at the end of each level's global-route stage
     - ``build/LEVEL/reports/global_route.overflow.txt`` of both levels
   * - ``x-check``
     - no control output unknown after reset, from an all-X start
     - the RTL and models named by ``design.json`` and ``designs/tqe_port.json``
   * - ``equivalence-port``
     - the stitched, placed netlist of ``tqe_port`` against its RTL
     - ``build/tqe_port/place.v``, the synthesis stages in ``build/tqe_port/synth/stages``, the RTL

``LEVEL`` is ``tqe_port`` (the default) or ``tqe_top``, and ``FLOORPLAN_STAGE`` names the checkpoint
whose DEF the floorplan check reads (``place`` by default, ``final`` in ``make signoff``). The
equivalence check's command line and job file stand in ``tools/`` (see ``tools/README.rst``), and its
targets in ``mk/checks.mk``.

Floorplan and scan targets
--------------------------

The check reads the placed DEF into OpenROAD together with the flow's settings and prints one line a
check. The targets are those of the plan, held in the script and not taken from the settings, so a
wrong setting fails as well as a wrong layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Level
   * - ``settings_utilization``
     - the flow's ``utilization`` is 0.58 in the partition and 0.52 at the top
     - both
   * - ``settings_layers``
     - signal layers end at M6 in the partition and M7 at the top, clock layers no higher
     - both
   * - ``settings_keepout``
     - keep-out 30 x 30 um, 60 um from the west corner, blocked on M1 to M7
     - top
   * - ``utilization``
     - within 2 points of the target on the final database; shown, not judged, at placement (see
       below)
     - both
   * - ``keepout_placement``, ``keepout_routing``
     - a placement blockage and routing blockages on M1 to M7 cover the keep-out
     - top
   * - ``keepout_empty``
     - no cell, pin or signal wire inside the keep-out
     - top
   * - ``keepout_supply``
     - no supply stripe or via on M1 to M7 inside the keep-out; the line lists the stripes and vias
       that do cross it, by layer and rail. ``make check-floorplan-selftest-top`` adds a VDD stripe
       on M5 across the square of the final top and must see this item fail (it did, on the ECO'd top
       E6 of the working build)
     - top
   * - ``pin_sides``
     - MAC pins west, every other partition pin east; at the top ``be_`` and ``dma_`` east, ``reg_``,
       clocks and resets north, scan south; M4 or M6 on the west and east edges, M5 or M7 on the
       north and south edges
     - both
   * - ``pin_order``
     - partition: receive pins in the south half, transmit pins in the north half; top: MAC ports 0
       to 3 from south to north without overlap
     - both
   * - ``clock_pins``
     - every clock pin east of the keep-out
     - top
   * - ``macros``
     - submission-buffer macros 0 and 1 and both tracker macros in the west column (MY), macros 2
       and 3 and the completion buffer in the east column (R0), each column on one x, the pointer
       table (R0) in the north-east corner of the north strip: above the partition stack, between the
       partitions' east edge and the west column, within 2 um of the core's north edge; no other
       macro, no orientation but R0 and MY
     - top
   * - ``partitions``
     - ``u_port0`` to ``u_port3`` stacked from the south on one x, R0 or MY, channels of 0 to 12 um
     - top
   * - ``routing_layers``
     - no pin shape and no routed signal wire above M6 in the partition or M7 at the top
     - both
   * - ``scan_chains``
     - each ``scan_in`` bit traced through flops, buffers and inverters reaches its own ``scan_out``
       bit, every chain's flops share one clock port, every flop is a scan flop on a chain, and the
       chain count is 2 in the partition and 10 at the top, where chains 0 to 7 pass exactly through
       ``u_port0`` to ``u_port3`` and 8 and 9 hold the top's own flops
     - both
   * - ``chain_report``
     - the chain report lists the traced chains with the same clocks, lengths and flop order, and a
       mismatch names its first position
     - both

Utilization follows the plan's definition and is judged on the final database. In the partition it is
the standard-cell area without tap, fill and decap cells, tree and hold cells included, over the
core. At the top it is the top's standard-cell and macro area over the core less the partitions and
the keep-out. The final figure may lie 2 points either side of the target, because the outline is
fixed from an estimate of the final area. On a placed database the check prints the figure on a
``note`` line and does not count it. Routed wires are read segment by segment once the DEF holds
them, for the keep-out and the layer checks, and at the placed stage the layer check covers the pins
alone.

``check-floorplan-selftest`` runs the check twice on the partition: once on a copy of the DEF with
``mac_rx_valid`` moved to the east edge, and once on a copy of the settings with a utilization of
0.62. Each run must fail, and on ``pin_sides`` and ``settings_utilization`` respectively.

Scan shift
----------

The generator ``checks/scan_shift/generate.py`` reads the chain report, the netlist's ports and the
cell models, and writes a testbench under ``build/checks/scan_shift/LEVEL/``. The cell models are
made from the slow-corner Liberty of all three thresholds. Liberty has no function for the clock
gate, so its model comes from ``model/cells``, and cells without function (taps) get empty modules.
Every other cell without a model stops the run.

The testbench holds ``scan_en`` at 1 and the resets inactive, runs every clock at 10 ns in phase, and
drives each ``scan_in`` bit with a stream of two parts, each as long as the longest chain plus 64
bits: a walking one in zeros, then random bits. Each ``scan_out`` bit must repeat the stream exactly the chain's
length later. Every scan flop has only an inverting output, so a bit leaves a chain inverted once for
each flop and once for the inverter that the stitcher adds to a chain of odd length. The expected
polarity is computed from the report, and the flop order in the report is checked against the
alternating inversion column. The run starts from random flop contents, and it fails on any mismatch
or on fewer compared bits than the stream holds.

At the top, chains 0 to 7 run through the partitions' netlists, with the lengths and polarity of the
partition's report. ``scan-shift-selftest`` ties low the scan input of the middle flop of one of the
level's own chains (chain 0 in the partition, chain 9 at the top) in a copy of the netlist and must
fail.

Four-state reset
----------------

The generator ``checks/x_check/generate.py`` writes a testbench for each level from its design
description. The simulator starts every variable at X. The clocks run at their functional periods
from time 0, every input is idle (ready inputs at 1, all others at 0), and every reset is asserted
from time 0 for its minimum length from the interface specification (160 ns at the top, 36 ns in a
partition) and then released. From the release, for 400 ns, the control outputs are sampled 50 ps
after each falling edge of ``clk_core``. A control output is every output whose name ends in
``valid``, ``ready``, ``ack``, ``sop``, ``eop``, ``last``, ``first``, ``error`` or ``link_up``, and
``scan_out``. Each one that is X or Z in any sample fails the run, with the first time that it was
seen.

``x-check-selftest`` removes the driver of ``scan_out`` from a copy of ``tqe_port`` and must fail on
that output.

Global-route overflow
---------------------

The global-route stage of each level writes the tracks over the router's reserve, and the number of
gcell edges that carry them, after its last route to ``reports/global_route.overflow.txt``. The check
passes a level only where both are 0. A missing report, a line other than those two figures or a
figure that is not a whole number fails the level. ``check-overflow-selftest`` feeds it a report one
track over, a missing report and a report with an unknown line, each beside a clean one, and passes
only when each of the three fails and is named. The self-test runs in ``make ci``.

Equivalence of the partition
----------------------------

The stitched and placed netlist of ``tqe_port`` is proved equal to the RTL by the equivalence checker.
The reference is written from the RTL with ``scan_out`` removed, and the same output is removed from a
copy of the netlist, because the RTL ties it off while the layout drives it from the chains.
``scan_en`` is held at 0, both clocks are listed, the pulse rule for several clocks is off, and
registers are matched freely with the synthesis stages as guidance, since every scan flop holds the
complement of its RTL register. Only a proof passes: a difference and an undecided result both fail.
The self-test turns the output buffer of ``cmd_valid`` into an inverter in a copy of the netlist, which
must be found not equivalent.

Results
-------

Runs on the layouts of the release run R7 (T16 and P6), with ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Result
   * - floorplan, final database
     - ``tqe_port``
     - pass, 8 of 8: utilization 59.8%, 790 pins, chains of 2,556 (``clk_core``) and 2,647
       (``clk_mac``) flops
   * - floorplan, final database
     - ``tqe_top``
     - pass, 15 of 15: utilization 50.8%, the pointer table in the north-east corner, no routed
       signal wire above M7 or in the keep-out, ten chains
   * - global-route overflow
     - ``tqe_port``, ``tqe_top``
     - pass: no edge over the reserve at either level
   * - scan shift, routed netlists
     - ``tqe_port``, ``tqe_top``
     - pass: the partition's two chains, 5,422 bits each; the top's ten chains, 34,832 bits each;
       none wrong, none inverting
   * - four-state reset
     - ``tqe_port``, ``tqe_top``
     - pass
   * - equivalence
     - ``tqe_port``
     - pass (placed netlist, in ``make ci``)

Each self-test was run and failed its bad input as described above.
