Measurements
============

The sign-off command times each level on its own, the top with the partition's timing views, and it
does not measure skew or insertion delay across the levels, the scheduled offsets, the hold-fix buffer
share, the SLVT share or the IR drop summed over the levels. The scripts in ``measure/`` measure these on the finished layouts of both
levels (``final.v``, ``final.spef`` and ``final.def`` under ``build/tqe_port`` and ``build/tqe_top``).
They are run by make from the repository root and write under ``build/measure/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Needs
   * - ``measure-port``
     - ``flat_timing.tcl`` in both modes at SS and FF, ``clock_tree.tcl`` at SS, TT and FF,
       ``cell_shares.py``, on the partition alone
     - the finished partition
   * - ``measure-top``
     - the same on the top with its four partitions read flat, then ``offsets.tcl`` at SS and FF and
       the offset table, and ``hold_classes.tcl`` in both modes at SS and FF with its table
     - the finished partition and the routed top
   * - ``measure-ir``
     - ``ir_levels.py`` on the sign-off runs of both levels
     - both levels' sign-off runs
   * - ``measure-selftest``
     - each script on a bad input of the partition (see Self-tests)
     - the finished partition
   * - ``measure-selftest-top``
     - ``offsets.tcl`` on the top with one submission-buffer macro clocked late
     - the routed top

A target checks its input files first and fails, naming each missing file, before any session starts.

Output
------

Each script prints one line for each measured item: the verdict, the item's name, the figure, the limit
and the path or pins behind the figure.

.. code-block:: text

   PASS  func/ss/setup/wns                             259.8 ps   limit >= 0 ps
   PASS  ss/clk_core/skew                               15.9 ps   limit <= 80 ps  2556 sinks, ...
   N/A   ss/left_out/u_ptr_table.u_rows.u_macro/rclk  arrival 273.6 ps, scheduled offset, left out of skew

A line headed ``N/A`` lists something that is left out of the measurement and says why. It is never
counted as a pass. Each session ends with ``measured TITLE: N items, M failed`` and exits with a
non-zero status when an item fails, when nothing was measured, or when the session stops early. A
missing or empty input file, an instance without a timing view, a loaded net without parasitics, an
empty set of registers, macros or paths, and a report line that does not parse each fail as an item
of their own. The target prints the result lines and fails unless the closing line reports 0 failed,
so a session that crashes before that line fails too. Logs are kept as
``build/measure/LEVEL/SCRIPT.MODE.CORNER.log``.

Timing sessions
---------------

The Tcl scripts run in OpenSTA (``sta -threads 3``), one corner a session, so that every arrival and
slew belongs to that corner alone. A session reads, in this order:

#. the cell Liberty of the corner that the flow uses (``cell_libraries`` in
   ``flow/common/settings.tcl``: SEQ, AO, INVBUF, OA and SIMPLE in RVT, LVT and SLVT) and, at the
   top, the typical views of the three macros, which serve every corner as in the flow,
#. ``build/tqe_top/final.v`` and ``build/tqe_port/final.v``, linked as ``tqe_top`` (the partition's
   netlist alone, linked as ``tqe_port``, for ``measure-port``),
#. the level's constraint file for the mode, with ``clock_tree_built`` set, so that the clocks are
   propagated, the port budgets count from the registers' mean arrival and the 5% derates (10% on
   the macros) are those of the file,
#. the level's ``final.spef``, and at the top the partition's ``final.spef`` into each of
   ``u_port0`` to ``u_port3`` with ``read_spef -path``.

The parasitics are read without ``-corner``. In this OpenSTA a second ``read_spef`` of one corner
replaces the first, which left three of the four partitions without parasitics. ASAP7 has a single
extraction rule set, so every corner reads the same file.

Two items check the inputs of every session. ``inputs/unlinked_instances`` counts leaf instances
without a Liberty cell, fill, tap and decap cells aside, so a partition that is not read fails here
as a black box. ``inputs/unannotated_loaded_drivers`` counts drivers without parasitics whose net
has a load. The unused carry outputs of the adder cells have no load, so the extractor writes nothing for them,
and they are not counted.

At the top, each port clock ``clk_pN`` meets ``clk_core`` only inside partition N. The partition's
constraints bound these crossings by one ``clk_core`` period with no hold check, and the top's file
leaves them to the partition's timing views. Read flat, the same bound is set between each
``clk_pN`` and ``clk_core``, both ways, with the period that the mode gives ``clk_core``.

Flat timing
-----------

``flat_timing.tcl`` reports setup at SS and hold at SS and FF, in the functional and the shift mode.

In shift the constraints hold ``scan_en`` at 1, and OpenSTA then passes only the falling clock edge
through a clock gate whose test enable is held, so the registers behind the gates would go untimed.
The scripts therefore move the case value from the port to the scan flops' ``SE`` pins and leave the
gates' test enables free. The gates then pass the clock, as the open gates do in shift, and every
scan flop takes its scan input.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - ``MODE/CORNER/unclocked_registers``
     - flops and latches whose clock pin misses the rising or the falling edge of its clock
     - 0
   * - ``MODE/CORNER/CHECK/wns``
     - worst slack of every constrained endpoint
     - at least 0
   * - ``MODE/CORNER/CHECK/tns``
     - sum of the negative slacks
     - 0
   * - ``MODE/CORNER/CHECK/CLOCK``
     - worst path captured by the clock, with its start and end
     - at least 0
   * - ``MODE/CORNER/CHECK/u_portN/in``, ``.../out``
     - worst path through the partition's boundary pins into it and out of it (clock pins aside);
       for the partition alone, ``port/in`` and ``port/out`` are the paths from its inputs and to its
       outputs, against the budgets of its own constraints
     - at least 0

Note that the top's constraints take the budget reference from ``at_mean_arrival``, which in a flat
session averages the partitions' registers with the top's own. The reference register therefore
differs from the one that sign-off picks with the timing views by up to the skew between the levels.

Clock trees
-----------

``clock_tree.tcl`` reads the functional constraints.

A sink is the clock pin of a flip-flop or latch that the clock reaches, or the clock pin of a macro,
clock gates aside. Its arrival is the late arrival of the rising edge at the corner, with the derates
of the constraints. The insertion delay of a set of sinks is its latest arrival less the arrival at
the clock pin, which is taken at the input of the first cell behind the pin. A partition's own pin
and its pin at the top are thus counted alike, and the driving cell of a port is left out. The skew of
a set is its latest arrival less its earliest.

.. list-table::
   :header-rows: 1

   * - Item
     - Sinks
     - From
     - Limit (ps)
   * - ``CORNER/clk_core``, ``CORNER/clk_mac`` (partition alone)
     - the partition's registers on the clock
     - the partition's pin
     - insertion 350, skew 80
   * - ``CORNER/u_portN/clk_core``, ``CORNER/u_portN/clk_mac``
     - partition N's registers, in the flat top
     - ``u_portN/clk_core``, ``u_portN/clk_mac``
     - insertion 350, skew 80
   * - ``CORNER/top/clk_core``, ``CORNER/top/clk_reg``
     - the top's own registers and macros
     - the top's pin
     - insertion 595, skew 80
   * - ``CORNER/hierarchy/top+u_portN/clk_core/skew``
     - the top's own ``clk_core`` sinks with partition N's
     -
     - skew 100
   * - ``CORNER/flat/clk_core``
     - every ``clk_core`` sink of the die, partitions' included
     - the top's ``clk_core`` pin
     - insertion 595, skew 100
   * - ``CORNER/flat/clk_pN``
     - partition N's ``clk_mac`` registers
     - the top's ``clk_pN`` pin
     - insertion 595

The clock pins that carry a scheduled offset are left out of every skew and listed on ``N/A`` lines
with their arrival: ``rclk`` and ``wclk`` of the ``fakeregfile_128x64`` and ``clk`` of each
``fakeram_256x128`` whose instance lies in the submission buffer. The completion buffer, which has the
same master, and the two tracker macros are sinks like the registers. Figures rest on the typical
macro views where a macro pin is the earliest or latest sink, and are then estimates.

Scheduled offsets
-----------------

``offsets.tcl`` runs on the flat top in the functional mode, at SS and at FF, with setup and hold at
both. It finds the early clock pins by master as above and fails unless it finds the pointer table and
the four submission-buffer macros. The pointer table's ``rclk`` and ``wclk`` count as one offset, so
there are five. An offset is the mean late arrival of the top's own ``clk_core`` registers (clock
gates, macros and partitions aside) less the late arrival at the pin.

For each macro the script takes the worst path that its clock pins launch (the read data, from the
clock pin through the macro's outputs) and the worst that they capture (into the address, write data
and enables that the Liberty checks against the pins), for setup and for hold. Each path is then timed
again with the pins' late and early arrivals moved to the registers' late and early means. The move is
an assigned delay on the wire into the pin (``set_assigned_delay -net``), found from two probes since
the arrival is linear in it, so the tree above the pin stays as built and keeps its common-path
credit. A pin latency (``set_clock_latency``) would replace the whole clock path of the pin by an
ideal one and drop that credit. The wire is given back its built arrival before the next macro.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - ``CORNER/offset/PIN``
     - offset
     - at most 150 ps
   * - ``CORNER/early/PIN``
     - offset
     - at least 0 (the pin is not later than the registers)
   * - ``CORNER/CHECK/launch/MACRO``, ``CORNER/CHECK/capture/MACRO``
     - slack with the offset; the slack without it and the path follow on the line
     - at least 0
   * - ``CORNER/pointer_tables``, ``CORNER/submission_macros``
     - macros found
     - at least 1 and 4

Each session also writes its rows to ``build/measure/tqe_top/offsets.CORNER.tsv``, and
``offset_table.py`` joins them into ``build/measure/tqe_top/offsets.rst``: a table of each macro's
offset and of its four slacks with and without it at SS and FF, and a table of the paths. It fails on
a line that does not parse and on a macro or corner that is missing. The paths through the macros
rest on their typical views, so every slack of the table is an estimate.

Hold cells by path class
------------------------

``hold_classes.tcl`` finds every hold cell of the top (the ``hold`` cells and the delay cells that
hold repair resized) and groups them into chains, each headed by a cell that no other hold cell
drives. A chain's class comes from the pins that it joins: a scan input (shift link), a top port, a
macro pin, a partition pin, or two of the top's own flops. For each mode at SS and FF it reads the
worst hold slack through the chain's head as built and again with the delay of the chain's cells and
wires set to zero, and ``hold_classes.py`` writes ``build/measure/tqe_top/hold_classes.rst``: cells,
area and the stage that inserted them for each class, and the slacks with and without the padding,
the chains over 20 ps of slack and the chains that would meet hold without their padding in every
session. It fails on an unread slack, a chain that misses hold, and a stage count that differs from
the flow logs.

In the shift mode the scan flops' enables are held at 1 as in ``flat_timing.tcl``, so the chains
behind clock gates are timed in shift too.

IR drop across the levels
-------------------------

A partition's cells see its own drop on top of the top's, so ``ir_levels.py`` reads each rail's
percentage drop from the sign-off runs of both levels (``build/signoff/LEVEL/ir/RAIL.log``) and holds
each rail's sum to 3% and each level to its share in the plan, 1% in a partition and 2% at the top.
A missing log or a log without exactly one drop figure fails.

Cell shares
-----------

``cell_shares.py`` reads the level's ``final.def`` and the sizes of its masters from the kit's LEF, the
macros' LEF and, at the top, the partition's LEF. Standard cells are every component but fill, tap and
decap cells and blocks (macros and partitions), so the top counts its own cells only.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - ``LEVEL/hold_buffer_share``
     - area of the hold-fix cells over the standard-cell area
     - 8% in the partition, 10% at the top
   * - ``LEVEL/slvt_share``
     - instances of an SLVT master (``slvt_cells`` in the flow's settings) over all standard-cell
       instances
     - 28%

Hold repair names each buffer that it inserts ``hold`` and a number. The delay cells that the flow
frees for hold repair alone (``hold_cells`` in ``flow/common/settings.tcl``) are barred from every
other step, so one of them under another name is a buffer that hold repair resized, such as a port
buffer, and it is counted as well. The line gives both counts.

The requirements ask for the slew at every pin of the clock tree only where a constraint file limits
clock-path slew with ``set_max_transition -clock_path``. No file in ``constraints/`` does, and the
script says so on an ``N/A`` line. If one ever does, the script fails until that measurement is
added, rather than pass it unmeasured.

Self-tests
----------

``measure-selftest`` runs each script on a bad input made from the finished partition and passes only
when the script fails on the item that the input breaks.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Expected failure
   * - ``flat_timing.tcl``
     - parasitics from a file that does not exist
     - ``input``, naming the file
   * - ``flat_timing.tcl``
     - the functional constraints with a 400 ps ``clk_core``
     - ``func/ss/setup/wns``
   * - ``flat_timing.tcl``
     - the shift constraints with every clock gate's test enable held at 1
     - ``shift/ff/unclocked_registers``
   * - ``clock_tree.tcl``
     - the functional constraints with 400 ps assigned to the wire into one register's clock pin
     - ``ss/clk_core/skew`` and ``ss/clk_core/insertion``
   * - ``offsets.tcl``
     - the partition, which has no early macro
     - ``ss/submission_macros`` and ``ss/offset_pins``
   * - ``cell_shares.py``
     - the DEF with every RVT cell renamed ``hold1`` and swapped to its SLVT twin
     - ``tqe_port/hold_buffer_share`` and ``tqe_port/slvt_share``
   * - ``cell_shares.py``
     - a constraint file with ``set_max_transition -clock_path``
     - ``clock_path_slew``

``measure-selftest-top`` assigns 300 ps to the wire into one submission-buffer macro's clock pin and
expects ``ss/early/PIN`` to fail for it. ``measure-selftest-hold-classes`` feeds the table an unread
slack, a wrong stage count and a chain that misses hold, and ``measure-ir-selftest`` a top whose VDD
drops 2.95%, each of which must fail on its own item.
