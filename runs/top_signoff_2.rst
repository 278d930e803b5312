Top sign-off, second run
========================

S5 ran ``signoff run signoff/tqe_top.toml --record`` on the T4 top at commit a63ef0a, built on the P4
partition after S4 had passed. Every check passed.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed    lines 99.2 %, branches 97.5 %
   PASS  mutants      2 of 2 items passed    27 of 30, 17 of 20 in control logic
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed    126 of 630 windows
   PASS  ir           2 of 2 items passed    drop 1.46 % (limit 2 %)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS tqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.12647 hold_slack_ns=0.005779 power_mw=59.621 synth_cells=39482

Between S2 and S5 the grid's stacked vias got a cut pitch (DRC), the partitions' reset inputs were
listed ahead of the top's own reset crossings, and the scan stitcher stopped ending the ``clk_reg``
chain on the reset synchronizer's first stage, which the crossings check had found.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S5
   * - checks failed
     - drc, crossings, structure (and RTL checks on a broken tree)
     - none
   * - setup slack at SS
     - +101.4 ps
     - +126.5 ps
   * - hold slack
     - +7.9 ps
     - +5.8 ps
   * - DRC markers judged
     - 2,235
     - 0

Not checked by this run: the IR drop was computed with the supplies fed over the top's M9 pin shapes,
not at points under a 50 um bump pattern, so it is likely optimistic. The project's own checks on the
same layout (M1) passed for flat timing, clock trees, offsets and shares. The floorplan check on the
top's placed database failed two items: utilization 48.8% against 52% +- 2 (at placement, before the
tree and hold repair, which bring it to 53.2%), and the pointer table placed below the north strip,
which the outline at freeze made 78 um tall.
