Kilgore-TQE plan
================

Kilgore-TQE is the FC-NVMe target queue engine of an all-flash array front-end controller, in ASAP7 at a
900 MHz core clock. Four port partitions each terminate one 64GFC MAC, check and generate the frame
CRC-32, cross into the core clock and classify frames. The top turns command IUs into NVMe submission
entries for the back-end, keeps the queue pointers and the outstanding-command state, turns back-end
completions into responses, and merges the four write-data streams onto one 256-bit AXI4-Stream for the
DMA engine. The ports, beats and registers are specified in the interface specification, and this page
gives the structure, the floorplan, the clocking and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``tqe_port``
     - ``u_port0`` to ``u_port3``, port 0 southmost
     - receive input register and CRC-32 check, receive FIFO into ``clk_core``, classifier, command IU
       path, write-data realigner, transmit builder, transmit FIFO into ``clk_mac``, CRC-32 generator
   * - ``tqe_top``
     - the die
     - boundary register slices, command arbiter and tag free list, tracker, submission buffer,
       pointer table and update pipeline, completion buffer and response builder, transmit request
       queues, merge, register block

The partition is hardened once and placed four times without a parameter override. Its size parameter
``PORT_FIFO_DEPTH`` is 12, within the accepted 6 to 12, and line rate holds over that range. The first
placement at the planned depth of 8 held 12,486 cells against the estimate of 22,000, so the depth was
set to the accepted value nearest the estimate.

Size
----

The requirements estimate about 22,000 instances a partition, 17,000 of the top's own and 105,000 placed
in all. The tables give each unit's synthesized cells and what the layout adds, as ``make size-table``
counts them on the final netlists of T16 and P6 (release run R7). Synthesis
names its combinational cells without their hierarchy, so each is counted with the unit that most of
its loads belong to. Tap and fill cells are left out.

.. list-table:: ``tqe_port``
   :header-rows: 1

   * - Unit or kind
     - Synthesized cells
     - Final cells
     - Final area (um2)
   * - receive FIFO (``u_rx_fifo``)
     - 3,315
     - 3,305
     - 844.6
   * - transmit FIFO (``u_tx_fifo``)
     - 3,102
     - 3,092
     - 823.8
   * - transmit MAC with CRC-32 (``u_tx_mac``)
     - 4,018
     - 3,988
     - 626.3
   * - receive MAC with CRC-32 check (``u_rx_mac``)
     - 1,111
     - 1,111
     - 224.8
   * - write-data path, command path, transmit builder, classifier, resets
     - 1,962
     - 1,956
     - 358.7
   * - port buffers, repair buffers, tree, hold cells, ties
     - 
     - 3,271
     - 253.0
   * - all
     - 13,508
     - 16,723
     - 3,131.2

.. list-table:: ``tqe_top``, the top's own cells
   :header-rows: 1

   * - Unit or kind
     - Synthesized cells
     - Final cells
     - Final area (um2)
   * - pointer table, update pipeline and queue configuration (``u_ptr_table``)
     - 6,726
     - 6,697
     - 1,768.9
   * - merge (``u_merge``)
     - 6,171
     - 6,083
     - 1,411.0
   * - write-data slices, four (``g_wrd_slice``)
     - 5,656
     - 5,655
     - 1,180.3
   * - transmit request queues, four (``g_txr_queue``)
     - 5,241
     - 5,221
     - 1,384.9
   * - tracker, register block, command slices, arbiter, tag list
     - 11,888
     - 11,718
     - 2,176.6
   * - submission and completion buffers, response builder, other
     - 3,762
     - 3,713
     - 592.2
   * - port and repair buffers, tie cells
     - 
     - 8,294
     - 619.1
   * - clock tree
     - 
     - 1,722
     - 284.1
   * - hold cells
     - 
     - 7,214
     - 517.0
   * - all
     - 39,444
     - 56,317
     - 9,934.3

A partition is 24% under its estimate at the largest accepted FIFO depth. The top's own logic
synthesizes to 2.3 times its estimate: the estimate left out the register slices on every partition
interface, the merge lanes with their beat registers, and the per-queue configuration table of the
pointer pipeline (128 queues of size and ratio). Placement then adds 8,032 buffers on the top's
2,180 ports and on the nets that cross the die, 1,722 clock-tree buffers and 7,214 hold cells. In
release run R1 the place-and-route tool's crosstalk cures, which no limit asks for, had added about
8,900 more repair buffers (64,013 cells); they are off since T9 (``runs/top_overflow.rst``). The
planned sizes are these measured figures, about 123,200 placed instances in all (4 x 16,723 +
56,317). Nothing is added to approach the estimate and no function is cut to meet it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Count
     - Macro
     - Size (um)
     - Column
   * - submission buffer, 256 entries of 512 bits
     - 4
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 0 and 1 west (MY), 2 and 3 east (R0)
   * - completion buffer, 256 entries
     - 1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - east (R0)
   * - command tracker
     - 2
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - west (MY)
   * - queue pointer table, 128 rows
     - 1
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - north strip

Every macro sits behind a wrapper. The kit's register-file model has other ports, so the project keeps
its own model of it, in which a read at the edge that writes the same row returns the old data. The
macro views are typical only, so timing derates them by 10%, and every figure that rests on them is an
estimate.

Data flow
---------

Receive frames enter a partition on ``mac_rx_``, pass an input register and the CRC-32 checker, and are
written with their check result into a flop FIFO of ``PORT_FIFO_DEPTH`` words, whose Johnson-counter pointers
cross through two-flop synchronizers. On the core side the classifier parses the header and sends command IUs
to the top on ``cmd_`` as five beats, and write data, stripped and realigned, on ``wrd_``.

The top registers each partition interface in a slice at the partition's east edge, and the write-data
streams of ports 0 and 3 pass one more slice on their way to the merge. Each port assembles its
command IUs in a staging register of its own, beats 0 to 3 in flops and the last beat at the head of
the port's slice, so the four ports' IUs are assembled in parallel. Ports 0 and 1 bring their beats to
the staging registers on one 128-bit bus and ports 2 and 3 on another: in a commit cycle the picked
port's last beat holds its pair's bus, and otherwise the pair's ports take turns on it. The arbiter
picks a whole IU or
an ABTS round robin and commits it in the next cycle, and makes no pick in a commit cycle, so the top
commits up to one IU every two cycles against one every 4.5 at line rate on all ports. A commit takes a
tag from the free list, writes the four submission-buffer macros and the two tracker macros, and gives
the pointer table an arrival. A write's transfer-ready request waits in a register of its port until
that port's transmit queue takes it, so a slow port holds only its own commands. A port's last beat
also waits while a write-data frame that the port received before it has not been looked up. The
submission buffer is read in order to the back-end through a 512-bit output register.

Completions enter the completion buffer, whose head and the entry behind it wait in two output
registers. The response builder reads each one, reads the tracker, reserves a place in the port's
transmit queue, asks the pointer pipeline for a completion update, and queues the response there. While
the head waits, the builder checks and reads the tracker row of the completion behind it. It holds up to
two responses, of different ports, between the completion update and the transmit queue, so the update
of one overlaps the wait of the other. It takes a completion every 4 core cycles against one every 4.5
at line rate. A completion or reject that finds its port's queue full is written back to the tail of the
completion buffer with its place in the port's order, and is taken up when it comes round again. Each
partition builds the frame, passes it through its transmit FIFO and appends the CRC.

The merge packs each port's 128-bit words into a 256-bit beat register and arbitrates per beat among
the ports that hold a full beat or the last beat of a frame. At the MACs' peak the four ports offer
exactly the stream's 230.4 Gb/s, and at line rate 89% of it, so the merge must not lose a cycle in
steady state.

Pointer update pipeline
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - U0
     - grant one request (arrival, completion, register, in that priority), register the queue onto the
       read address, and look up the queue's size, ratio and full threshold
   * - U1
     - read data arrives, forward select, 10-bit increment and wrap select (size compare in parallel),
       sequence increment, extended-response decision, result register
   * - U2
     - the result register drives the write port

Forwarding covers a U1 read of the queue that U2 writes in this cycle, and of the queue that was
written at the edge that started this cycle, which the macro returns as old data. The loop from read
data to the result register is one cycle, and so is the loop from the result register through
forwarding back into it. The macro's clock is taken early by a scheduled offset (see Clocking).

Latency
-------

The budget is 20 core cycles from the last word of a command IU at a MAC pin to ``be_sq_valid``, without
contention.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - input register, CRC check, FIFO write (3 port cycles)
     - 6
   * - crossing phase
     - 1
   * - write pointer synchronizer
     - 2
   * - FIFO read register
     - 1
   * - classifier and last command beat out
     - 2
   * - boundary register slice
     - 1
   * - arbitration (pick)
     - 1
   * - entry write
     - 1
   * - entry read
     - 1
   * - output register
     - 1
   * - total
     - 17

The measured figure is given by the bench run ``test=latency`` (see Verification).

Floorplan
---------

The outline is a rectangle, long side north to south, about 1.4 to 1. The four partitions are stacked
along the west edge, port 0 to the south, with 4 um channels, beside a 5 um strip for the top's buffers
on the MAC ports. The north strip is the band above the partition stack, west of the west macro column.
It is at least 36 um tall and came to 78.3 um at RTL freeze. It holds the register block, the pointer
table with its update pipeline and the queue configuration table, and a 30 x 30 um keep-out for the
process monitor and thermal sensor, 60 um from the west corner. The keep-out has a placement blockage
and routing blockages on M1 to M7. The top's M8 and M9 power straps may cross it.

The pointer table stands in the north-east corner of the north strip, against the core's north edge
and 2 um west of the west macro column, with its pins facing west. Its requesters are the command
arbiter, whose commit logic sits in the channel beside the submission-buffer macros, the response
builder and the register block, and its read data closes the one-cycle update loop through the
forward select, the increment and the wrap select back into the write stage. In that corner the update
logic and the configuration table spread west into the strip toward the register block, the arbiter's
arrivals come from the channel about 40 um to the east, and the table's early clock taps the
``clk_core`` trunk near the clock pins. Nothing has to cross the table, which blocks M1 to M4. Its
pins are 24 nm squares 144 nm apart in one column on M4, and the column is set between two M5 tracks,
since a track over it made the router stack the pins' access vias into V5 spacing errors. In the
middle of the strip, where it stood before, the strip's east-west wires crossed it on M6 alone and
overflowed there at global route.

East of the partitions lie, from west to east, a 6 um slice strip for the interface register slices,
the clock trunks and the M4 to M6 transitions, the west macro column (MY), a central channel of about
13.4 um, the east macro column (R0) and a 5 um strip for the east port buffers. The macro pins face the
channel. The west column holds submission-buffer macros 0 and 1 and the two tracker macros, and the
east column holds submission-buffer macros 2 and 3 and the completion buffer, so each column is 252 um
tall. The staging registers and the 512-bit read register sit in the channel opposite the ``be_sq_``
pins, the merge opposite the ``dma_`` pins, and the completion path opposite the ``be_cq_`` pins.

The macros block M1 to M4, and M5 and M7 run north to south, so signals cross a macro column on M6
alone. The partitions' top-facing interfaces come to about 490 nets a port, against about 3,900 M6
tracks along 252 um. The top keeps its own M6 straps off the west column and ties the macros' M5 straps
up to M8 there, and each partition spreads its top-facing pins over its whole east edge.

Inside a partition the MAC pins are on the west edge, receive in the south half and transmit in the
north half. The ``clk_mac`` logic lies to the west, the FIFO storage in the middle, and the ``clk_core``
logic to the east beside the east-edge pins.

.. image:: pictures/tqe_port.png
   :width: 360

The partition's layout (P6), its cells shaded by unit where their names carry one and its pins by
interface. Cells that synthesis named without their hierarchy, buffers and hold cells are grey.

.. image:: pictures/tqe_top.png
   :width: 300

The top's layout (T16).

Outline derivation
^^^^^^^^^^^^^^^^^^

Utilization is judged on the final routed database: standard cells without tap, fill and decap
cells, tree and hold cells included, and at the top the macros too, over the level's own core area.
A partition's own core area is its core. The top's is the die's core less the partitions and the
keep-out. The target is 58% in a partition and 52% at the top, and the floorplan check allows two
points either side. At the first estimate (0.17 um2 a partition instance, 0.15 a top instance, 8,708
um2 of macros):

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - partition, 6,448 um2
     - 121.7
     - 53
   * - partition stack with channels and the north strip
     - 
     - 4 x 53 + 3 x 4 + 36 = 260
   * - east of the partitions: strip, columns, channel, strip
     - 6 + 16.72 + 13.4 + 16.72 + 5 = 57.8
     - 252
   * - die
     - 5 + 121.7 + 57.8 = 184.5
     - 262

The ratio is then 1.42, and the top's utilization is 11,258 / (184.5 x 262 - 4 x 6,448 - 900) = 52.0%.

The outline was recomputed from the synthesized areas and fixed at RTL freeze. A partition's
synthesized area with the scan swap came to 2,862 um2, and at the growth then assumed from placement
it gave a core of 109.5 x 47.8 um and a partition of 111.7 x 50.0 um. The top's own cells came to
8,489 um2, so with 8,708 um2 of macros the top needed a core of 59,874 um2 at 52%. The fixed widths
(the west strip, a partition, the macro columns, the 13.4 um channel and the east strip) add up to
168.5 um, and a die of 208.7 x 292.1 um gives the 1.40 ratio and that core. The remaining 40.1 um of
width goes to the slice strip east of the partitions, and the north strip grows to 78.3 um, with the
macro columns whole.

The outline now stays as fixed at freeze, and the floorplan estimates the final area from the
synthesized area with scan, grown by the ratio that the first full layout measured from that area to
its final cell area: 1.09 in a partition and 1.28 at the top. The estimate gives 59.8% in the
partition and 53.4% at the top, both within the tolerance, so the outline stands. Since the
place-and-route tool's crosstalk cures are off (T9), the top grows by 1.17 and ends at 50.7% of its
own area (50.8% in T11), still within the tolerance; the floorplan's estimate keeps the measured 1.28.

.. list-table::
   :header-rows: 1

   * - Item
     - At the first estimate
     - At RTL freeze
   * - partition
     - 121.7 x 53 um
     - 111.7 x 50.0 um
   * - slice strip
     - 6 um
     - 40.1 um
   * - north strip
     - 36 um
     - 78.3 um
   * - die
     - 184.5 x 262 um, 1.42 to 1
     - 208.7 x 292.1 um, 1.40 to 1

The measured figures at placement and on the final database of each run are in the run table.

Clocking
--------

Each partition builds its own trees for ``clk_core`` and ``clk_mac`` from pins on its east edge, with at
most 350 ps of insertion delay and 80 ps of skew. The top builds its ``clk_core`` tree so that its
registers match the partitions' registers within 100 ps, with at most 595 ps from the ``clk_core`` pin to
any register, which leaves about 245 ps from the pin to a partition's clock pin. The clock pins sit on
the north edge east of the keep-out, near the partitions' east edges, so that the trunks run south
beside them on M7.

The clock pins of the pointer table and of the four submission-buffer macros are taken off the register
tree and clocked early by up to 150 ps, as scheduled offsets. The offset table lists each with its path
and its slack with and without it. An early macro clock moves both the launch of the macro's read data
and the capture of its inputs ahead of the registers. The read data gains setup and gives up hold, and
the paths into the macro give up setup and gain hold. On T11's layout (M8) the pointer loop's read
data has +92.9 ps of setup at SS with its 109.8 ps offset and would miss by 16.9 ps without it
(release 1.1, T9: +186.0 and +133.5 ps with a 52.5 ps offset; release 1.0: +151.2 and +61.5 ps with
89.7 ps; +168.9 and +85.1 ps with the table in the middle of the north strip, T4). The tree stage
aims at 100 ps for each macro and reaches 87.4 to 110.5 ps at SS in T11; in T9's deeper tree no tree
net within 70 um of the pointer table's corner arrived early enough, and its offset was the 52.5 ps
that the nearest tap gave. The paths into the macros keep at least +287 ps of setup, and the read
data at least +114 ps of hold at FF. Without the offsets the submission-buffer macros' inputs would
miss hold at FF by up to 29 ps and the pointer table's by 14 ps, so the hold repair is built around
them. The figures rest on the macros' typical-only views and are estimates. Clock gates are ICG
cells whose test enable is ``scan_en``. The constraints and their derivation are in Constraints.

Modes
-----

In ``func`` the clocks run at their own periods, and in ``shift`` every clock runs at 10 ns with
``scan_en`` at 1. Every clock is asynchronous to every other in both modes, since no scan chain crosses
a clock domain. Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Timing is signed off
at SS (0.63 V, 100 C) for setup and hold, and at FF for hold.

Scan
----

Every flip-flop is a mux-D scan flip-flop. Chains are stitched by placement after global placement and
never mix clock domains. A partition has a ``clk_core`` chain and a ``clk_mac`` chain on ``scan_in[1:0]``
and ``scan_out[1:0]``, and the top brings them and its own ``clk_core`` and ``clk_reg`` chains to the
south edge as ten chains. Shift-path hold is repaired with the smallest delay cells and counted in the
hold-buffer budget, 8% of standard-cell area in a partition and 10% at the top.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top adds M8 and
M9 straps over the whole die and reaches the partitions' and its own M6 straps through stacked vias.
Macros get M5 straps over their M4 supply stripes. The static drop limit of 3% per rail is shared out as
1% in a partition and 2% at the top, since the drops add. The drop is computed with 3 mW on each
``fakeram_256x128`` and 2 mW on each other macro. The top is fed at points on its M9 straps under the
chip's bumps. Each rail has a bump on a 50 um pitch in both directions, the two rails staggered by half a
pitch (VDD at 25 um plus multiples of 50 um from the south-west corner, VSS at 50 um plus multiples), and
a bump's 16 um pad takes the straps of its rail that cross it, at five points along each. A partition is
fed where the top's M7 straps land on its M6 supply pins. The feed points are generated from the
finished layouts by ``signoff/feed_points.py``, and the drop of each rail is summed over the two levels
against 3%.

Other limits
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - SLVT cells
     - at most 28% of instances per level
   * - hold-fix buffers
     - 8% of standard-cell area in a partition, 10% at the top
   * - channels between partitions
     - at most 12 um
   * - utilization
     - 58% in each partition, 52% at the top
   * - routing layers
     - partitions M1 to M6, top M7, M8 and M9 for power
