Constraints
===========

Each level has one constraint file for each mode. All times are in ps and all loads in fF, the units of
the ASAP7 libraries. The files are written for OpenSTA and read unchanged by synthesis, by every layout
stage and by sign-off.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/tqe_top.func.sdc``
     - ``tqe_top``
     - functional
   * - ``constraints/tqe_top.shift.sdc``
     - ``tqe_top``
     - scan shift
   * - ``constraints/tqe_port.func.sdc``
     - ``tqe_port``
     - functional
   * - ``constraints/tqe_port.shift.sdc``
     - ``tqe_port``
     - scan shift

Each file is complete in itself, so that a copy of it can be read from another folder. A file is
arranged by clock and, within a clock, by interface. Every exception has its reason in the comment
above it.

Clocks
------

Every clock is defined on its own port and is asynchronous to every other clock in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Functional period
     - Shift period
     - Setup uncertainty (functional, shift)
     - Hold uncertainty
   * - ``clk_core``
     - both
     - 1111
     - 10000
     - 33.3, 300
     - 8
   * - ``clk_p0`` to ``clk_p3``
     - top
     - 2222
     - 10000
     - 66.7, 300
     - 8
   * - ``clk_mac``
     - partition
     - 2222
     - 10000
     - 66.7, 300
     - 8
   * - ``clk_reg``
     - top
     - 10000
     - 10000
     - 300, 300
     - 8

The setup uncertainty is 3% of each period. Clocks are ideal until the tree is built and propagated
afterwards (see Use in the flow).

Modes
-----

``scan_en`` is held by case analysis, at 0 in the functional mode and at 1 in shift. It reaches every
clock gate's test enable and, once the flops are swapped, every flop's scan enable. The kit's scan flops
keep their data and scan-input checks whatever the enable is, so the functional files also time the
shift paths for hold at the functional clocks, and the shift files time the functional paths at 10 ns.

Note that OpenSTA passes no clock edge through an ICG cell whose test enable is held at 1. In shift,
every register behind a clock gate is therefore unclocked in the flow's own timing, although the gate
is open. Sign-off times these registers, and the project's measurements hold the scan flops' enables
instead of the port, so that they time them too (Measurements, section Flat timing). A quick check in OpenSTA lists them as unconstrained
endpoints, and they are accepted there only if releasing ``scan_en`` leaves no endpoint other than the
gates' test enables.

Variation, drivers and loads
----------------------------

Cell and net delays are derated by 5%, early and late, in every mode. The memory macros
(``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``) have typical views only, so their
cell delays are derated by 10% on their library cells, and every figure that rests on them is an
estimate.

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``. It is a weak buffer of the kit,
well within the drive of 8 that sign-off allows, so no port is timed with a stronger edge than a
neighbouring block's output buffer would give it.

.. list-table::
   :header-rows: 1

   * - Level
     - Output load
     - Reason
   * - ``tqe_top``
     - 5
     - input of the neighbouring block's pin buffer (about 1) and up to 25 um of M4 to M6 wire at
       0.18 per um
   * - ``tqe_port``
     - 3
     - input of the top's slice flop or pin buffer (under 1) and up to 12 um of M4 to M6 wire across the
       slice strip and the channel

The partition's timing views are written from a copy of its functional file without the driving
cells, because the view writer counts the clock port's driving cell into every arc.

Port budgets
------------

A budget is the part of the period that lies outside the level. It counts from the mean clock arrival
at the level's own registers, which ``at_mean_arrival`` from sign-off's helper gives as a reference pin
once the tree is built, and from the ideal edge before. The minimum delay of every port is 0.

Top
^^^

The budgets of the top are the specification's. The data ports keep them in shift, since the world
outside does not slow down with the tester clock.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, output
   * - MAC receive, port N
     - ``pN_rx_data``, ``pN_rx_sop``, ``pN_rx_eop``, ``pN_rx_empty``, ``pN_rx_valid`` in,
       ``pN_rx_ready`` out
     - ``clk_pN``
     - 1000, 1000
   * - MAC transmit, port N
     - ``pN_tx_data``, ``pN_tx_sop``, ``pN_tx_eop``, ``pN_tx_empty``, ``pN_tx_valid`` out,
       ``pN_tx_ready`` in
     - ``clk_pN``
     - 1000, 1000
   * - back-end
     - ``be_sq_data``, ``be_sq_valid``, ``be_cq_ready`` out, ``be_sq_ready``, ``be_cq_data``,
       ``be_cq_valid`` in
     - ``clk_core``
     - 500, 500
   * - DMA stream
     - ``dma_tdata``, ``dma_tkeep``, ``dma_tlast``, ``dma_tid``, ``dma_tuser``, ``dma_tvalid`` out,
       ``dma_tready`` in
     - ``clk_core``
     - 450, 450
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``clk_reg``
     - 4000, 4000

Partition
^^^^^^^^^

The partition's east-edge pins face the top's register slices in the 6 um slice strip beside them.
Every partition output comes from a register, at most two gates before its pin, and every input reaches
a register or a clock-gate enable within about six gates, so the partition needs little of the period at
these ports and its budgets are set by what the top spends. The top's side of each path is counted from the kit's SS figures below, and
each budget is that sum rounded up to a fraction of the period.

.. list-table:: SS figures (0.63 V, 100 C, RVT, with the 5% derate)
   :header-rows: 1

   * - Item
     - ps
   * - ``DFFHQNx1`` clock to output, 1.5 fF
     - 79
   * - ``DFFHQNx1`` setup, hold
     - 28, 14
   * - ``BUFx2`` at 4 fF
     - 50
   * - 12 um of M6 (0.18 fF and 12 ohm per um)
     - 1
   * - about 230 um of M6 and M7 with two buffers, north strip to port 0
     - 150
   * - skew allowed between a partition's registers and the top's
     - 100

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget
     - Top's side of the path
   * - command IU, write data, transmit requests, into the partition
     - ``cmd_ready``, ``wrd_ready``, ``txr_data``, ``txr_last``, ``txr_valid``
     - 0.25 x 1111 = 278
     - slice clock to output 79, pin buffer 50, wire 1, skew 100: 230
   * - command IU, write data, transmit requests, out of the partition
     - ``cmd_*`` but ``cmd_ready``, ``wrd_*`` but ``wrd_ready``, ``txr_ready``
     - 0.25 x 1111 = 278
     - wire 1, slice input buffer 50, slice setup 28, skew 100: 179
   * - configuration
     - ``cfg_fcid``
     - 0.35 x 1111 = 389
     - register block's clock to output 79, wire from the north strip 150, skew 100: 329
   * - status
     - ``sts_*``
     - 0.35 x 1111 = 389
     - wire to the north strip 150, setup 28, skew 100: 278
   * - MAC receive and transmit
     - ``mac_rx_*``, ``mac_tx_*``
     - 0.5 x 2222 = 1111
     - the top's budget 1000, its buffer in the west strip 50, wire 1: 1051

Inside the partition this leaves at least 689 ps of the core period, less the setup uncertainty, for a
path from a register to an east-edge pin or from a pin to a register, and 1044 ps for a MAC pin. The
configuration and status budgets allow for ``cfg_fcid`` and the ``sts_`` pulses to run between the
register block and the partition without a slice, provided the top takes each pulse into a register
through at most one gate.

The minimum delays are 0 on both sides. At FF the fastest slice output (clock to output 34 ps and
buffer 20 ps, less the derate) reaches the partition pin about 50 ps after the top's clock edge, so an
input changes no earlier than the partition's mean edge while the skew between the levels stays under
that. The partition's outputs, launched as fast, leave the top's slice flops about 35 ps of hold
against skew at FF. Both are checked by flat timing across the hierarchy, and a miss is mended by the
top's hold repair at its slices.

Scan ports
^^^^^^^^^^

Each scan chain is timed against its own clock: at the top ``scan_in[2N]`` and ``scan_out[2N]`` on
``clk_core`` and ``scan_in[2N+1]`` and ``scan_out[2N+1]`` on ``clk_pN`` (partition N's chains),
``scan_in[8]`` and ``scan_out[8]`` on ``clk_core``, ``scan_in[9]`` and ``scan_out[9]`` on ``clk_reg``;
in the partition ``scan_in[0]`` and ``scan_out[0]`` on ``clk_core``, ``scan_in[1]`` and ``scan_out[1]``
on ``clk_mac``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Top, input and output
     - Partition, input and output
     - Left for the top's wire
   * - shift
     - 0.4 x 10000 = 4000
     - 0.5 x 10000 = 5000
     - 1000, for up to 230 um from the south edge to partition 3
   * - functional
     - 0.2 x the chain clock's period
     - 0.5 x the chain clock's period
     - 0.3 of the period, 333 ps on ``clk_core``

In the functional mode the scan ports carry nothing, but the first flop of each chain keeps its
scan-input checks and the last one drives its ``scan_out`` port, so the ports are timed with these loose
budgets rather than cut out.

Resets and crossings
--------------------

The resets are asynchronous inputs, each synchronized by two flops in its own domain. Each has an input
delay of 0 on its own clock, a maximum delay from its port that bounds the route to the synchronizers'
first stages, and no hold check. Sign-off keeps the bound and takes such an input as asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Functional bound
     - Shift bound
   * - ``rst_core_n``
     - top
     - 1111 (one ``clk_core`` period)
     - 10000
   * - ``rst_p0_n`` to ``rst_p3_n``
     - top
     - 2222 (one ``clk_pN`` period)
     - 10000
   * - ``rst_reg_n``
     - top
     - 10000 (one ``clk_reg`` period)
     - 10000
   * - ``rst_core_n``
     - partition
     - 556 (half a ``clk_core`` period)
     - 5000
   * - ``rst_mac_n``
     - partition
     - 1111 (half a ``clk_mac`` period)
     - 5000

The top's bound covers the partition's, whose timing view carries its part, with the route from the
north edge to the partitions' pins in between.

Paths between two clocks are bounded by ``set_max_delay -ignore_clock_latency`` and have no hold check
(``set_false_path -hold``). Clock groups are not used, since they would remove the bound. Every such path
ends in a two-flop synchronizer or in a register that takes a held word after a synchronized handshake
or pointer. The bound is one period of the faster clock, one ``clk_core`` period in the functional mode
and one shift period in shift. It keeps the skew between the bits of a one-step pointer, and the
settling of a held word, within one cycle of the receiving side.

.. list-table::
   :header-rows: 1

   * - Level
     - Crossing
     - Structure
   * - partition
     - ``clk_mac`` to ``clk_core`` and back
     - receive and transmit FIFOs (one-step pointers, words read after the synchronized pointer), flush
       handshakes
   * - top
     - ``clk_reg`` to ``clk_core`` and back
     - register request and acknowledge through synchronizers, address, data and read data held

At the top, ``clk_p0`` to ``clk_p3`` reach no register of the top's own, only the partitions' clock pins,
so the port clocks' crossings lie inside the partitions and are bounded there.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - insertion delay in a partition, clock pin to register
     - at most 350
   * - insertion delay at the top, ``clk_core`` pin to any register, partitions' included
     - at most 595
   * - ``clk_core`` pin to a partition's clock pin
     - about 245
   * - skew within a level
     - at most 80
   * - skew between a partition's registers and the top's
     - at most 100
   * - scheduled offsets
     - at most 150, planned 100

Each partition builds its ``clk_core`` and ``clk_mac`` trees from its east-edge pins. The top builds one
``clk_core`` tree whose leaves are its own registers and the four partitions' ``clk_core`` pins, each pin
tapped where its arrival plus the partition's own insertion delay (from its timing view) matches the
top's registers. The top's ``clk_pN`` and ``clk_reg`` trees are short, since ``clk_pN`` only feeds
partition N's ``clk_mac`` pin.

The clock pins of the pointer table (``rclk`` and ``wclk`` of the ``fakeregfile_128x64``) and of the four
submission-buffer macros are clocked 100 ps ahead of the registers' mean arrival. This gives the pointer
loop (read data, forward select, increment, wrap select, result register) and the 512-bit read into the
output register 100 ps more, and takes the same from the paths into these macros (address, enable and
write data), which must close with it. The 50 ps left of the allowed 150 ps is room for the tree's own error. The other macros are
leaves of the register tree with no offset. The flow builds the offsets as follows:

1. Before the tree is built, the constraint file puts a clock latency of -100 ps on the five macros'
   clock pins, so that synthesis, placement and repair see the schedule.
2. The five macros' clock pins are taken off the clock net, and the register tree is built with its
   skew bounded to 80 ps, so that the tree builder does not put the macros on a macro tree of their own.
3. The four submission-buffer pins are joined to one buffer driven from a net of the register tree whose
   arrival is 100 ps ahead of the registers' mean, and the pointer table's two pins to another, each
   buffer placed beside its macros. A net one buffer stage above the leaves is the first candidate.
4. The constraint file is read again with ``clock_tree_built`` set. The latency on the macro pins is
   then taken off, because OpenSTA keeps a pin latency on a propagated clock, and the offsets are those
   that the tree built.
5. Each offset is measured as the registers' mean arrival less the macro pin's arrival, at SS and at
   FF, and the tap is moved up or down a stage if it leaves 0 to 150 ps. The offset table lists each
   offset with its path and its slack with and without it.

Use in the flow
---------------

Each file tests ``clock_tree_built`` (``[info exists ::clock_tree_built] && $::clock_tree_built``).
Unset, the clocks are ideal, the macro offsets are latencies and the port budgets count from the ideal
edge. Set, the clocks are propagated, the latencies are removed, and ``at_mean_arrival`` returns the
register nearest the mean arrival as each budget's reference pin. The flow reads the file once before
the tree, sets ``clock_tree_built`` to 1 after the tree and reads it again before timing repair, and
sets it before it reads the file in every later stage. OpenSTA cannot replace an input delay that has
a reference pin, so the file is read at most once with the variable set in any one session. Sign-off
reads the files with the variable set.

The files were checked on quick synthesized netlists of both levels, with the partition as its timing
view at the top, in OpenSTA with the SS libraries and the macro views, in both modes and with the
variable set and unset. Every name in the files matched, every crossing and reset bound matched a path,
and ``check_setup`` found no gap other than the registers behind clock gates in shift, the ``scan_out``
ports of unstitched chains and the partition outputs that the quick synthesis tied to 0
(``mac_tx_empty[1:0]``, which have no arc in the partition's view). Slack on those netlists means
nothing, since they were mapped without buffering.
