First placement
===============

P1 took ``tqe_port`` at ``PORT_FIFO_DEPTH`` 8 through synthesis, floorplan, power grid, scan swap,
global placement, chain stitching and detailed placement, with ideal clocks. T1 placed the top as a
trial while its completion buffer and register block were still stubs, on an abstract of the placed
partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 ``tqe_port``
     - T1 ``tqe_top``
   * - cells at synthesis
     - 11,064 (3,881 flops, 33 clock gates)
     - 31,770 own (13,335 flops, 190 clock gates)
   * - placed cells
     - 12,486
     - 
   * - utilization
     - 57.8%
     - 51.9%
   * - setup at SS, ``clk_core``
     - +212.2 ps
     - +103.5 ps
   * - setup at SS, ``clk_mac`` or ``clk_pN``
     - +162.1 ps
     - +593 ps
   * - hold at FF
     - +11.3 ps, +9.9 ps
     - +8.0 ps

The worst partition paths were ``cmd_ready`` to the classifier's frame class (the 278 ps input budget
and 16 gate levels) and the transmit FIFO read into the 128-bit CRC state. At the top the worst was
``dma_tready`` into the tracker's abort search, then the core reset's buffer chain across the die into
the partitions' ``cmd_ready`` timing.

The partition held 12,486 cells against the plan's 22,000, so ``PORT_FIFO_DEPTH`` was raised to 12,
the accepted value nearest the plan (commit 3066106). The count stays short of the plan at every
accepted depth, and no logic was added to close the gap. The top's own logic came to about twice the
plan's 17,000, mostly from the boundary slices, the merge lanes and the queue configuration table.
Neither run was checked by sign-off.
