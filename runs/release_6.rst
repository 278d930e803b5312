Release runs R6 and R7 (release 1.5)
====================================

Release 1.5 was built from a clean clone of the repository at commit 5e7d4ad, with an empty build
folder on its own disk path (R7). One command, ``make signoff SIGNOFF_RUN_FLAGS=--release``, rebuilt
the partition (P6) and the top (T16) from synthesis to GDS at 8 threads, ran the sign-off command at
the release bars on both levels (S32, S33) and the project's own checks and measurements (M12), and
ended with status 0 after 4,448 s. ``make handoff`` then collected and read back the hand-off views.
The DEFs of both levels in this clone are the same files as those of T16 and P6 in the working build
(equal md5).

Release 1.5 changes the global route of both levels and the top's placement: relief at the partition
again, a soft half-density band along port 3's north edge, and the tree's non-default rule taken off
a clock net where no cell move relieves its edge (``runs/top_overflow.rst``, seventh round). Both
levels' global routes end with no edge over the router's reserve, and the overflow check passes.

Two earlier attempts did not give the release. The first, at 428dc56, was stopped during the
partition's flow, once the floorplan check at placement had stopped on the top's ``place.def``
(``runs/top_overflow.rst``, seventh round). R6, at b4b3842, signed off the partition (S30, SIGNOFF
PASS, 28 checks, record 31 of 31), but the top failed the record check alone (S31)::

   FAIL  record       30 of 31 items passed, 0 s
           fail wire_length_um: 7.2612e+05, recorded as 7.1172e+05 (within 1.42e+04)

The recorded figures in that commit were still T14's, since S27 and S29 were committed after it
(5e7d4ad). R6 was stopped during the project's checks, and R7 ran from the commit that holds them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Command
     - Verdict
   * - S32
     - ``tqe_port``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 28 passed, record 31 of 31; not applicable frozen, macros, antenna, rebuilt,
       levels, faults
   * - S33
     - ``tqe_top``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 30 passed, levels, goals and record 31 of 31 among them; not applicable frozen,
       antenna, rebuilt, faults

From S33::

   PASS  slack        36 of 36 items passed, 348 s
   PASS  routing      6 of 6 items passed, 854 s
   PASS  drc          3 of 3 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1302 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS tqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of S32 and S33 against R5:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tqe_port`` (S32)
     - ``tqe_port`` in R5 (S25)
     - ``tqe_top`` (S33)
     - ``tqe_top`` in R5 (S26)
   * - setup slack, worst mode and corner
     - +258.4 ps
     - +259.3 ps
     - +93.5 ps, the register block's 32-bit counter
     - +97.1 ps
   * - hold slack, worst mode and corner (FF)
     - +11.4 ps
     - +11.3 ps
     - +1.9 ps, ``p0_rx_data[97]`` into port 0
     - +3.0 ps
   * - placed standard cells, cell area
     - 16,723, 3,131.2 um2
     - 16,724, 3,131.3 um2
     - 56,317, 9,934.3 um2
     - 56,564, 9,918.7 um2
   * - wire length
     - 142,558 um
     - 142,557 um
     - 726,118 um
     - 711,723 um
   * - power
     - 2.01 mW
     - 2.01 mW
     - 59.7 mW, the partitions and macros included
     - 59.8 mW
   * - IR drop, VDD and VSS
     - 0.21% and 0.23%
     - 0.21% and 0.23%
     - 1.78% and 1.89%
     - 1.78% and 1.90%
   * - global-route overflow (the flow's)
     - 0 (2 before relief)
     - 2
     - 0 (5 before relief)
     - 0 (3 before relief)
   * - DRC violations
     - 0
     - 0
     - 0
     - 0

Project checks and measurements (M12)
-------------------------------------

Every part of ``make signoff`` after the sign-off runs passed::

   feed points: the committed copies match the layouts
   floorplan checks of tqe_port: 8 passed, 0 failed
   floorplan checks of tqe_top: 15 passed, 0 failed
   pass  overflow  tqe_port: no edge over the reserve
   pass  overflow  tqe_top: no edge over the reserve
   overflow checks: 2 levels, 0 failed
   scan shift of tqe_port: pass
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
     - R7
     - R5
   * - utilization on the final database
     - ``tqe_port`` 59.8%, ``tqe_top`` 50.8% (18,642 of 36,668 um2)
     - 59.8%, 50.8% (18,626 of 36,668 um2)
   * - flat timing of the top with the partitions
     - setup +87.9 ps at SS; hold +18.6 ps at SS and +6.9 ps at FF (func), +6.9 ps at FF (shift)
     - +92.8 ps; +14.4 and +4.1 ps (func), +6.2 ps (shift)
   * - ``clk_core`` insertion and skew, flat from the top pin, at SS
     - 392.2 ps and 47.0 ps
     - 393.7 ps and 39.6 ps
   * - partition trees at SS, the partition's own session
     - ``clk_core`` 206.3 ps and 10.5 ps, ``clk_mac`` 205.1 ps and 13.4 ps
     - 206.7 and 10.9 ps, 205.3 and 13.6 ps
   * - scheduled offsets at SS
     - 84.8 ps (pointer table, rclk; 85.5 ps at wclk) and 87.5 to 97.9 ps (submission buffer)
     - 109.9 ps and 87.9 to 98.6 ps
   * - pointer loop read-data setup with / without its offset
     - +162.6 / +77.8 ps
     - +92.8 / -17.1 ps
   * - hold-cell share
     - ``tqe_port`` 2.28%, ``tqe_top`` 5.21% (7,214 cells and 14 resized, 517.9 um2)
     - 2.28%, 6.06% (8,320 cells and 34 resized, 601.2 um2)
   * - SLVT share
     - ``tqe_port`` 0.11%, ``tqe_top`` 0.93%
     - 0.11%, 1.01%
   * - IR drop summed across the levels, VDD and VSS
     - 1.99% and 2.12%
     - 1.99% and 2.13%

The worst setup at the top moved from the pointer loop's read data to the register block's 32-bit
counter. The pointer table's offset is smaller than in R5 (84.8 against 109.9 ps at SS), and its
read data meets setup without the offset too in this layout.

The hold cells of the top by class, as ``make measure-top`` counts them on the final netlist (7,228
padding cells on 4,043 chains, the 14 resized cells included):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - scan-shift links
     - 2,915
     - 174.8
   * - top flop to flop
     - 335
     - 19.6
   * - to or from a partition
     - 1,384
     - 82.5
   * - at a macro pin
     - 427
     - 32.4
   * - to or from a top port
     - 2,163
     - 208.7
   * - cone too wide to class
     - 4
     - 0.2

Hand-off
--------

``make handoff`` on 5e7d4ad, in the same clone and build folder, read back its views::

   PASS  manifest/coverage  24 hand-off files listed
   read-back: pass
