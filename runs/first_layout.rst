First layout
============

P2 rebuilt ``tqe_port`` at depth 12 from synthesis to GDS, and T2 built the top on P2's views. Both
routed without a router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 ``tqe_port``
     - T2 ``tqe_top``
   * - cells (placed, without taps and fill)
     - 16,108
     - 68,160 at global route
   * - setup at SS
     - ``clk_core`` +268.2 ps, ``clk_mac`` +258.7 ps
     - ``clk_core`` +151.6 ps, ``clk_p0`` +96.2 ps
   * - hold at FF
     - +11.7 ps, +11.9 ps
     - +5.3 ps
   * - global-route overflow
     - 15 tracks
     - 136 tracks
   * - router violations after detailed route
     - 0
     - 0
   * - hold buffers, share of cell area
     - 2.3%
     - 7.1%
   * - clock insertion and spread
     - 206.5 to 222.4 ps (``clk_core``), 198.5 to 212.7 ps (``clk_mac``)
     - 
   * - die
     - 109.9 x 48.9 um
     - 207.1 x 290.0 um, 1.40 to 1

The top's outline was recomputed from the areas: partitions of 109.9 x 48.9 um, a 13.4 um central
channel as planned, and the height raised to reach the 1.4 to 1 ratio, which leaves the macro columns
spare height. The scheduled offsets were built into the top's tree: the pointer table's clock is
93.6 ps early, which takes its read-data path from -6.0 ps to +117.2 ps, and the four
submission-buffer macros are 87.9 to 96.8 ps early.

The top's own cell count (about 68,000 at global route, of which 10,892 are hold buffers) is far above
the plan's 17,000. The sign-off of these layouts is in Partition sign-off, first run.
