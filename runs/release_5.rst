Release run R5 (release 1.4)
============================

Release 1.4 was built from a clean clone of the repository at commit 468dfc7, with an empty build
folder on its own disk path. One command, ``make signoff SIGNOFF_RUN_FLAGS=--release``, rebuilt the
partition (P5) and the top (T14) from synthesis to GDS at 8 threads, ran the sign-off command at the
release bars on both levels (S25, S26) and the project's own checks and measurements (M10). ``make
handoff`` then collected and read back the hand-off views. The top's DEF in this clone is the same file
as that of T14 in the working build (equal md5), and the partition's the same as in R1 to R4.

Release 1.4 changes the top's global route alone: after the passes around the congestion the stage
relieves each edge still over the router's reserve by moving single cells, and the top's route ends
with no overflow (``runs/top_overflow.rst``, sixth round). ``make signoff`` now also runs the
project's overflow check on both levels, which fails at the partition.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Command
     - Verdict
   * - S25
     - ``tqe_port``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 28 passed, record 31 of 31; not applicable frozen, macros, antenna, rebuilt,
       levels, faults
   * - S26
     - ``tqe_top``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 30 passed, levels, goals and record 31 of 31 among them; not applicable frozen,
       antenna, rebuilt, faults

From S26::

   PASS  slack        36 of 36 items passed, 311 s
   PASS  routing      6 of 6 items passed, 661 s
   PASS  drc          3 of 3 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1175 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS tqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of S25 and S26 against R4:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tqe_port`` (S25)
     - ``tqe_top`` (S26)
     - ``tqe_top`` in R4 (S20)
   * - setup slack, worst mode and corner
     - +259.3 ps
     - +97.1 ps
     - +96.8 ps
   * - hold slack, worst mode and corner (FF)
     - +11.3 ps
     - +3.0 ps
     - +2.6 ps
   * - placed standard cells, cell area
     - 16,724, 3,131.3 um2
     - 56,564, 9,918.7 um2
     - 56,542, 9,917.6 um2
   * - wire length
     - 142,560 um
     - 711,720 um
     - 711,770 um
   * - power
     - 2.01 mW
     - 59.8 mW, the partitions and macros included
     - 59.8 mW
   * - global-route overflow (the flow's)
     - 2 tracks
     - 0 (3 before relief)
     - 3
   * - DRC violations
     - 0
     - 0
     - 0

Project checks and measurements (M10)
-------------------------------------

Every part of ``make signoff`` after the sign-off runs passed but the overflow check, and the target
exited with status 2 after 4,160 s for that check alone::

   feed points: the committed copies match the layouts
   floorplan checks of tqe_port: 8 passed, 0 failed
   floorplan checks of tqe_top: 15 passed, 0 failed
   FAIL  overflow  tqe_port: 2 tracks over the reserve on 2 edges
   pass  overflow  tqe_top: no edge over the reserve
   overflow checks: 2 levels, 1 failed
   scan shift of tqe_port: pass
   chain 8: 17352 flops, 34832 bits compared, 0 wrong, not inverting
   scan shift of tqe_top: pass
   x check of tqe_port: pass
   x check of tqe_top: pass
   measure-port: pass
   measure-hold-classes: pass
   measure-top: pass
   measured IR drop across the levels: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Measurement
     - Figure
   * - utilization on the final database
     - ``tqe_port`` 59.8%, ``tqe_top`` 50.8% (18,626 of 36,668 um2)
   * - flat timing of the top with the partitions
     - setup +92.8 ps at SS; hold +14.4 ps at SS and +4.1 ps at FF (func), +6.2 ps at FF (shift)
   * - ``clk_core`` insertion and skew, flat from the top pin
     - 393.7 ps and 39.6 ps at SS
   * - partition trees at SS
     - ``clk_core`` 206.7 ps and 10.9 ps, ``clk_mac`` 205.3 ps and 13.6 ps
   * - scheduled offsets at SS
     - 109.9 ps (pointer table, rclk; 110.5 ps at wclk) and 87.9 to 98.6 ps (submission buffer)
   * - pointer loop read-data setup with / without its offset
     - +92.8 / -17.1 ps
   * - hold-cell share
     - ``tqe_port`` 2.28%, ``tqe_top`` 6.06% (8,320 cells and 34 resized, 601.2 um2)
   * - SLVT share
     - ``tqe_port`` 0.11%, ``tqe_top`` 1.01%
   * - IR drop, VDD and VSS
     - partition 0.21% and 0.23%, top 1.78% and 1.90%, summed 1.99% and 2.13%

The partition's trees read 206.7 ps and 10.9 ps (``clk_core``) and 205.3 ps and 13.6 ps (``clk_mac``)
at SS in the partition's own session, as in R4. The README had given 210.0 ps and 206.7 ps, which
are the partitions' trees as the top's session times them (R4: 206.4 to 210.1 ps for ``clk_core``
and 206.2 to 206.9 ps for ``clk_mac``; R5: 206.1 to 209.8 ps and 206.2 to 206.8 ps). It now gives the
partition's own session.

The hold cells of the top by class (func mode at FF, the binding corner; slacks in ps; the cells are
counted over all sessions):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Worst / median with
     - Worst / median without
     - Chains that meet hold at FF without padding
   * - scan-shift links
     - 4,507
     - 288.6
     - +9.6 / +28.3
     - -23.9 / +2.7
     - 2,139 of 3,261
   * - top flop to flop
     - 1,251
     - 74.4
     - +17.9 / +37.0
     - -5.7 / +14.8
     - 843 of 851
   * - to or from a partition
     - 42
     - 2.4
     - +25.0 / +46.3
     - +11.9 / +18.7
     - 25 of 25
   * - at a macro pin
     - 320
     - 24.2
     - +15.9 / +28.5
     - -44.8 / -19.6
     - 23 of 204
   * - to or from a top port
     - 2,215
     - 211.2
     - +7.7 / +155.6
     - -39.4 / +29.2
     - 566 of 741

Hand-off
--------

``make handoff`` on 468dfc7, in the same clone and build folder, read back its views::

   PASS  manifest/coverage  24 hand-off files listed
   read-back: pass

