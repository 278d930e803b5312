Integration
===========

``tqe_top`` is delivered as one hard block in ASAP7. It holds four copies of the hardened partition
``tqe_port`` and eight memory macros, and it meets the chip at its own pins, its M9 supply straps and a
keep-out that it leaves free for the process monitor and thermal sensor. Positions are in um from the
block's south-west corner, in the block's own orientation.

Figures come from the release run R7 of the run table (Runs): T16 (the top's layout), P6 (the
partition's), S32 and S33 (their sign-off runs) and M12 (the project's measurements on them). Pin
positions and the keep-out were read from the final DEF of T16.

Outline and placement
---------------------

The block is a rectangle with its long side north to south. Its width is a whole number of 0.054 um
sites and its height a whole number of 0.270 um rows, and the core keeps a margin of 1.08 um on every
side.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - die
     - 208.656 x 292.140 um (60,956.8 um2), 1.40 to 1
     - T4
   * - core
     - 206.496 x 289.980 um
     - T4
   * - partition
     - 111.672 x 49.950 um
     - P4
   * - partitions ``u_port0`` to ``u_port3``
     - x 5.000, y 2.112, 56.064, 110.016 and 163.968, orientation R0
     - T4
   * - keep-out
     - x 60.0 to 90.0, y 262.14 to 292.14
     - T4

The views describe the block in orientation R0, north up. Inside it, the partitions stand on the west
edge with port 0 to the south, the two macro columns lie to their east, and a strip along the north
edge above the partitions holds the register block, the pointer table and the keep-out
(Kilgore-TQE plan, section Floorplan).

Each of the four MACs connects on the west edge, level with its own partition. The DMA engine and the
back-end connect on the east edge, where the back-end completions take the south third, the DMA stream
the middle third and the back-end submissions the north third, each opposite the logic that serves it.
``dma_`` connects to the DMA engine point to point, and nothing between them may remove null bytes,
since the abort closing beat has none.
The constraints load every output with 5 fF, which allows one pin buffer and about 25 um of M4 to M6
wire, and time every input as driven by a ``BUFx2_ASAP7_75t_R`` (Constraints, section Variation,
drivers and loads). A neighbour's pins must therefore lie within
about 25 um of wire from the block's pins.

The block routes its signals on M2 to M7 and its clocks on M4 to M7. M8 and M9 carry its power mesh
over the whole die.

Pins
----

Every signal pin sits on the die edge. Pins on the west and east edges are M4 shapes 84 nm deep and
24 nm wide, pins on the north and south edges are M5 shapes 84 nm deep, and the clock and reset pins
are M7 shapes 70 nm deep and 32 nm wide. Spans give the first and last pin centre along the edge, y on
the west and east edges and x on the north and south edges, from the final DEF of T16.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - MAC 0 receive
     - ``p0_rx_*``
     - west
     - M4
     - 136
     - 3.276 to 27.036
   * - MAC 0 transmit
     - ``p0_tx_*``
     - west
     - M4
     - 136
     - 27.180 to 50.892
   * - MAC 1 receive
     - ``p1_rx_*``
     - west
     - M4
     - 136
     - 57.228 to 80.988
   * - MAC 1 transmit
     - ``p1_tx_*``
     - west
     - M4
     - 136
     - 81.132 to 104.844
   * - MAC 2 receive
     - ``p2_rx_*``
     - west
     - M4
     - 136
     - 111.180 to 134.940
   * - MAC 2 transmit
     - ``p2_tx_*``
     - west
     - M4
     - 136
     - 135.084 to 158.796
   * - MAC 3 receive
     - ``p3_rx_*``
     - west
     - M4
     - 136
     - 165.132 to 188.892
   * - MAC 3 transmit
     - ``p3_tx_*``
     - west
     - M4
     - 136
     - 189.036 to 212.748
   * - register port
     - ``reg_*``
     - north, west of the keep-out
     - M5
     - 83
     - 1.452 to 58.620
   * - clocks and resets
     - ``clk_*``, ``rst_*``
     - north, east of the keep-out
     - M7
     - 12
     - 117.136 to 128.208
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 21
     - 116.988 to 130.380
   * - back-end completions
     - ``be_cq_*``
     - east
     - M4
     - 130
     - 1.452 to 97.356
   * - DMA stream
     - ``dma_*``
     - east
     - M4
     - 332
     - 97.884 to 194.220
   * - back-end submissions
     - ``be_sq_*``
     - east
     - M4
     - 514
     - 194.460 to 290.988
   * - supplies
     - ``VDD``, ``VSS``
     - whole die
     - M9
     - 13 straps each
     - see Power grid

On the north, south and east edges the buses lie in name order with their bits in index order, spread
evenly over their stretch, from west to east and from south to north. The clock and reset pins run
``clk_core``, ``clk_p0`` to ``clk_p3``, ``clk_reg``, ``rst_core_n``, ``rst_p0_n`` to ``rst_p3_n`` and
``rst_reg_n`` from west to east, and the scan pins ``scan_en``, ``scan_in[0]`` to ``scan_in[9]`` and
``scan_out[0]`` to ``scan_out[9]``. Each MAC pin on the west edge is placed level with the partition pin
that it feeds, so the order there follows the partition's pins.

Keep-out
--------

The keep-out for the process monitor and thermal sensor is a 30 x 30 um square on the north edge,
60 um from the west corner. It has a placement blockage and routing obstructions on M1 to M7, and its
cell rows are cut, so it holds no cell, rail or signal wire of the block. The floorplan check reads
the final database for it (items keepout_empty and keepout_supply): on T16, the final DEF of release
1.5, on E11, the ECO'd top of release 1.6 in the working build, and on T34, the layout of the sources
at the last commit, it found no cell, pin, signal wire or supply shape of M1 to M7 in the square. Only
the top's M8 and M9 power straps cross it, 1.6 um wide, with their vias: in T34 two of each rail on
M8, and on M9 four of each rail, the westmost VSS strap only by its east 0.58 um. The square touches
the north edge, so wires to the monitor can enter it from the north without crossing the rest of the
block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - VSS straps
     - VDD straps
   * - M8
     - east to west
     - y 262.28 and 278.48
     - y 265.48 and 281.68
   * - M9
     - north to south
     - x 59.78, 67.88, 75.98 and 84.08
     - x 62.98, 71.08, 79.18 and 87.28

Clocks
------

Every clock enters on its own pin on the north edge and is asynchronous to every other clock in both
modes. In the functional mode each clock runs at its own period, and in scan shift every clock runs at
10 ns. The setup uncertainty in the constraints is 3% of the functional period and 300 ps in shift,
and the hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin x (um)
     - Functional period (ns)
     - Reaches
   * - ``clk_core``
     - 117.136
     - 1.111
     - the top's own registers and macros, and each partition's ``clk_core`` pin
   * - ``clk_p0`` to ``clk_p3``
     - 118.160, 119.184, 120.144, 121.168
     - 2.222
     - partition N's ``clk_mac`` pin alone
   * - ``clk_reg``
     - 122.192
     - 10
     - the register block

The block builds its own trees. The table gives the late arrival of the rising edge at the registers,
earliest to latest, counted from the input of the first cell behind the clock pin, with the
constraints' 5% derate (M12). The port budgets count from the mean arrival at the block's registers
(see Port budgets), so the chip must clock a neighbour's registers that face the block at that time
for the budgets to hold.

.. list-table:: Clock arrival at the registers (ps)
   :header-rows: 1

   * - Clock and registers
     - SS
     - TT
     - FF
   * - ``clk_core``, the top's own
     - 359.5 to 406.5
     - 269.1 to 301.1
     - 213.9 to 246.9
   * - ``clk_core``, the top's own, mean
     - 377.9
     - not measured
     - 226.9
   * - ``clk_core``, the partitions'
     - 361.7 to 383.3
     - 266.8 to 285.0
     - 213.0 to 231.0
   * - ``clk_p0``
     - 320.6 to 333.9
     - 242.7 to 250.7
     - 197.6 to 205.1
   * - ``clk_p1``
     - 296.7 to 310.0
     - 224.7 to 232.7
     - 182.5 to 190.0
   * - ``clk_p2``
     - 275.8 to 289.1
     - 206.0 to 214.0
     - 165.2 to 172.6
   * - ``clk_p3``
     - 265.2 to 278.5
     - 192.6 to 200.6
     - 150.6 to 158.0
   * - ``clk_reg``
     - 202.4 to 212.1
     - 145.5 to 150.4
     - 113.6 to 116.9

The clock pins of the pointer table and of the four submission-buffer macros are clocked early on
purpose by scheduled offsets, which the block's tree builds (Constraints, section Clocking). The chip
needs to do nothing for them. Each offset is the mean arrival at the top's own ``clk_core`` registers
less the pin's own arrival (M12), and rests on the macros' typical views. The hand-off folder holds the
full offset table with the slack of each path with and without its offset.

.. list-table:: Scheduled offsets (ps)
   :header-rows: 1

   * - Clock pin
     - SS
     - FF
   * - ``u_ptr_table.u_rows.u_macro/rclk``
     - 84.8
     - 43.4
   * - ``u_ptr_table.u_rows.u_macro/wclk``
     - 85.5
     - 44.0
   * - ``u_sq_buffer.g_macro[0].u_entry.u_macro/clk``
     - 97.9
     - 55.0
   * - ``u_sq_buffer.g_macro[1].u_entry.u_macro/clk``
     - 87.5
     - 47.5
   * - ``u_sq_buffer.g_macro[2].u_entry.u_macro/clk``
     - 91.6
     - 51.7
   * - ``u_sq_buffer.g_macro[3].u_entry.u_macro/clk``
     - 88.1
     - 48.1

Resets
------

Every reset is active low and asynchronous to every clock. Inside the block each one passes a two-flop
synchronizer in its own domain and then acts as a synchronous reset, so the domain's clock must run
while the reset is asserted. Each reset must be asserted for at least 160 ns, which covers 16 cycles
of ``clk_reg`` (Interface specification, section Clocks and resets). At power-up a domain's outputs are
undefined until an asserted reset has passed its synchronizer, at most two cycles of its clock. Each
reset may also be asserted alone, with the outcomes below. No port accepts or offers a transfer while
the logic behind it is in reset, except that the word held on ``mac_tx_`` at ``rst_core_n`` stays
offered until it is taken. A crossing holds ``ready`` low on its far side until both of its sides are
out of reset.

The constraints give each reset an input delay of 0 on its own clock, bound the wire from the pin to
the synchronizers' first stages by one period of that clock (10 ns in shift), and check no hold on it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin x (um)
     - Domain
     - What it does at the ports
   * - ``rst_core_n``
     - 123.152
     - ``clk_core`` in the top and the partitions
     - Tags are freed, buffers emptied, and counters and configuration cleared. ``be_cq_ready`` stays 0
       while the pointer table is cleared, 128 cycles after the release. A frame in progress on
       ``pN_rx_`` is cut, and the port drops words to the next ``sop``. A frame that has started on
       ``pN_tx_`` and whose last word has not been offered ends with one more word with ``eop``,
       ``empty`` 12 and an inverted CRC, so the far end discards it. A frame whose last word has been
       offered leaves whole, and frames not yet started are lost. A register access waits and then
       completes.
   * - ``rst_p0_n`` to ``rst_p3_n``
     - 124.176, 125.200, 126.160, 127.184
     - ``clk_pN``, partition N's MAC side
     - Partition N's crossings flush and its ``pN_rx_ready`` is 0. Every tag in use on port N is
       marked failed and orphaned, each such write gets an abort closing beat on ``dma_``
       (``dma_tkeep`` 0, ``dma_tlast`` 1, ``dma_tuser[32]`` 1), and port N's transmit requests are
       dropped. The sweep over the tracker takes up to about 1,000 core cycles, during which command
       commits of every port wait, so the other ports' receive streams can be held. They lose no
       frame. Orphaned tags are freed at their back-end completions, whose responses are dropped.
   * - ``rst_reg_n``
     - 128.208
     - ``clk_reg``, the register port's own side
     - ``reg_ack`` falls within three ``clk_reg`` cycles. An access already passed to the core
       completes there, and a write among them may or may not take effect.

The full outcome of each reset stands in the interface specification, section Resets of one domain.

Scan
----

Every flip-flop is a mux-D scan flip-flop, and the block has ten chains, each within one clock domain.
In shift every clock runs at 10 ns and ``scan_en`` is 1, which also opens every clock gate through its
test enable. The constraints hold ``scan_en`` by case analysis, at 0 in the functional mode and at 1 in
shift, and give it no timing of its own, so it must be held steady within each mode. Each chain is
shifted on its own clock, since the clocks are asynchronous and no chain crosses a domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Contents
   * - 0, 2, 4, 6
     - ``scan_in[2N]``, ``scan_out[2N]``
     - ``clk_core``
     - 2,556
     - partition N's ``clk_core`` chain
   * - 1, 3, 5, 7
     - ``scan_in[2N+1]``, ``scan_out[2N+1]``
     - ``clk_pN``
     - 2,647
     - partition N's ``clk_mac`` chain
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_core``
     - 17,352
     - the top's own ``clk_core`` flops
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_reg``
     - 89
     - the register block

The lengths come from the chain reports of P4 and T4. Every chain reads out as it was shifted in,
because a chain of odd length ends in an inverter that makes up for the scan flops' inverting
outputs. Chains are stitched by placement and reordered by clock arrival after the tree. The shift was
simulated through all ten chains on the placed netlists of both levels and through the partition's
routed netlist, with no bit wrong (Kilgore-TQE, section Targets and results).

Power grid
----------

The block's supplies are ``VDD`` and ``VSS``. It has M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch,
and a mesh over the whole die of M7 and M8 straps on a 16.2 um pitch and M9 straps on half that pitch.
The M7 straps (0.544 um wide) stand under every second M9 strap and reach the partitions' M6 supply
pins through stacked vias. The M9 straps are the block's supply pins and run the full height of the
core. Positions are strap centres in the final DEF of T34.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VSS to VDD spacing (um)
     - Pitch of a rail (um)
     - Straps a rail
     - First VSS, first VDD
   * - M8
     - east to west
     - 1.6
     - 1.6
     - 16.2
     - 18
     - y 3.08, y 6.28
   * - M9
     - north to south
     - 1.6
     - 1.6
     - 8.1
     - 26 VSS, 25 VDD
     - x 3.08, x 6.28

The static drop may reach 3% of the supply on each rail. Because the drops of the two levels add, the
plan gives 1% to the partition and 2% to the top (Kilgore-TQE plan, section Power). The top is fed at
points on its M9 straps under the chip's bumps: each rail has a bump on a 50 um pitch in both
directions, VDD at 25 um plus multiples of 50 um from the block's south-west corner and VSS at 50 um
plus multiples, and each bump's 16 um pad takes the straps of its rail that cross it (24 VDD and 20 VSS
bumps over the block). The partition is fed where the top's M7 straps land on its M6 supply pins. The
macros count 3 mW each ``fakeram_256x128`` and 2 mW each other macro. The figures hold for a chip
whose bumps over the block follow that pattern, and a coarser pattern or one offset from it needs the
analysis again (``signoff/feed_points.py`` writes the feed points). The analysis is static, at 0.70 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Fed at
     - VDD drop
     - VSS drop
     - Run
   * - ``tqe_port``
     - 1%
     - 54 points a rail, where the top's M7 straps cross its M6 pins
     - 0.19%
     - 0.21%
     - S55
   * - ``tqe_top``
     - 2%
     - points on the M9 straps under the bumps
     - 1.61%
     - 1.71%
     - S56
   * - both levels
     - 3%
     - 
     - 1.80%
     - 1.92%
     - M14

Port budgets
------------

A budget is the part of the period that lies outside the block, as a maximum input or output delay.
It counts from the mean arrival of the port's clock at the block's registers (see Clocks), not from the
clock pin. Every minimum delay is 0. Every input, the clocks included, is driven by a
``BUFx2_ASAP7_75t_R``, and every output is loaded with 5 fF. The data ports keep their functional
budgets in shift, since the world outside does not slow down with the tester clock. The sign-off
configuration holds the constraint files to at least these budgets, with the same driving cell and
load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - MAC N receive
     - ``pN_rx_data``, ``pN_rx_sop``, ``pN_rx_eop``, ``pN_rx_empty``, ``pN_rx_valid`` in,
       ``pN_rx_ready`` out
     - ``clk_pN``
     - 1000
     - 1000
   * - MAC N transmit
     - ``pN_tx_data``, ``pN_tx_sop``, ``pN_tx_eop``, ``pN_tx_empty``, ``pN_tx_valid`` out,
       ``pN_tx_ready`` in
     - ``clk_pN``
     - 1000
     - 1000
   * - back-end
     - ``be_sq_ready``, ``be_cq_data``, ``be_cq_valid`` in, ``be_sq_data``, ``be_sq_valid``,
       ``be_cq_ready`` out
     - ``clk_core``
     - 500
     - 500
   * - DMA stream
     - ``dma_tready`` in, ``dma_tdata``, ``dma_tkeep``, ``dma_tlast``, ``dma_tid``, ``dma_tuser``,
       ``dma_tvalid`` out
     - ``clk_core``
     - 450
     - 450
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``clk_reg``
     - 4000
     - 4000
   * - scan, functional mode
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 0.2 of its period
     - 0.2 of its period
   * - scan, shift
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 4000
     - 4000
   * - resets
     - ``rst_*``
     - the reset's own clock
     - 0, wire bounded (see Resets)
     - 

Views
-----

``make handoff`` collects the views into one folder, with a manifest that gives each file's size and
checksum, the commit and the make target that built it.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - How it was made
   * - GDS
     - the top merged with the partitions, and the partition alone
     - KLayout streams the final DEF with the kit's cell layouts and, at the top, the partition's GDS.
       The kit has no layouts for ``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``,
       so they stay empty cells.
   * - LEF abstract
     - both
     - written from the finished database. The partition's blocks M1 to M6 over its whole area, pins
       aside. The top's blocks every layer below M8 over the whole die except the keep-out, which it
       leaves open for the process monitor and thermal sensor, and keeps its supply pins on M9.
   * - Liberty at SS, TT and FF
     - both
     - written from the routed layout with its extracted wires, one corner a session, from the
       constraints without the driving cells, which the model writer would count into every arc. The
       top's views are written with the partition's views of the same corner and the macros' views.
   * - netlist
     - both
     - the finished layout's Verilog, which also lists the fill and tap cells
   * - SPEF
     - both
     - extraction of the finished layout. ASAP7 has one extraction rule set, so one file serves every
       corner.
   * - constraints
     - both, functional and shift
     - the project's constraint files. They take each budget's reference register from a procedure of
       the sign-off command (``at_mean_arrival``) and test ``clock_tree_built``, so a session that reads
       them needs both.
   * - databases
     - both
     - the OpenROAD databases of the finished layouts
   * - offset table
     - top
     - the scheduled offsets at SS and FF, written by ``make measure-offsets``

The cell views' corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C.
The macros' Liberty views in the kit (``$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib``,
``fakeram_256x64.lib`` and ``fakeregfile_128x64.lib``) describe one corner only, named ``tt_1.0_25.0``,
at 0.70 V and 25 C. They serve every corner unchanged, with their cell delays derated by 10% instead of
the 5% of the other cells. The partition holds no macro, so its figures do not rest on them. The
following figures of the top do, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Why it is an estimate
   * - setup and hold slack of the top's paths into and out of the eight macros, at every corner
     - the macros' arcs are typical, derated by 10%
   * - the scheduled offsets and the slack of the offset paths with and without them
     - the same arcs, and the macros' typical pin loads on the tree
   * - the top's Liberty views at SS and FF
     - written with the macros' typical views
   * - the top's power and IR drop
     - the macros count at the plan's 3 mW and 2 mW each

Open items
----------

- Release 1.5 does not handle ABTS (Design review, R2-4). A write whose data frame is lost never
  ends, and its tag stays allocated until the back-end completes the command. The sources after it
  add the exchange abort (below) and are not signed off yet.
- A port reset holds the command commits of every port for up to about 1,000 core cycles during its
  sweep, and the other ports' receive streams can be held for that time.
- The MAC input paths carry about 120 ps of hold padding at FF (M12), because the budgets let the
  MAC's data change at the clock's edge at the block's pin while the partitions capture it behind
  their own trees. A MAC that holds its data longer than the budget's minimum of 0 leaves that
  padding unused.
- The memory macros have no layout in the kit, so they are empty cells in the GDS, and sign-off's DRC
  took them as their LEF pins. Memories with layouts and views of their own would change every figure
  in the last table of Views.
- The constraint files source the sign-off command's ``at_mean_arrival``; a chip session without it
  must give each budget's reference register by hand, as the finished layout's own constraint file
  does for the functional mode.
- The block holds 123,209 placed instances with its partitions (S32 and S33), more than the 105,000
  of the plan (Kilgore-TQE plan, section Size).
- The block's sign-off hold slack is +1.9 ps at FF (S33), on a MAC input into a partition's pin as the
  partition's timing view models it (``p0_rx_data[97]`` to ``u_port0/mac_rx_data[97]``). Flat timing
  across the hierarchy reads +6.9 ps at FF, on a scan-shift link between two of the top's own
  registers in the transmit-response queues (M12).

After release 1.5
-----------------

This page describes release 1.5 (R7). Release 1.6 added the exchange abort (interface specification,
section Exchange abort) as a functional ECO on release 1.5's layouts, at commit 50dfb44, and was not
signed off (``runs/abts_eco.rst``). The sources at the last commit hold the abort and the mends of five
defects of the top, and are laid out anew: the partition's new layout (P9) meets its targets, and the
top's does not yet, since its global route ends about 100 edges over the router's reserve
(``runs/new_layout.rst``). No views of these sources are handed off. For the integrator they change
the following, as the interface specification states.

.. list-table::
   :header-rows: 1

   * - Item
     - Sources at the last commit
   * - outline, pins, supply straps, keep-out
     - the same outline and pin sides as release 1.5; a new layout places the pins again
   * - MAC streams
     - a 28-byte ABTS (R_CTL 0x81, TYPE 0x00) is taken, and BA_ACC (R_CTL 0x84, 40 bytes) or BA_RJT
       (R_CTL 0x85, 32 bytes) is sent in reply, in order with the port's other frames. A port whose
       MAC takes no transmit words holds only its own commands and responses. Nothing of an exchange
       from before a port's reset leaves that port after it
   * - DMA stream
     - an aborted write gets an abort closing beat, which can come before its submission entry
       reaches the back-end, and its tag is not reused before that beat has been taken. A data frame
       is checked against the commands and aborts that came before it on its port
   * - back-end
     - must complete every entry that it takes; an aborted command's completion sends no response.
       A stalled port's completions are taken up again after other ports' completions, so a
       queue's head and sequence numbers follow the order in which responses are built
   * - command rate
     - command IUs alone keep every port at line rate, at every ``PORT_FIFO_DEPTH`` from 6 to 12
