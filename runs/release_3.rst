Release run R3 (release 1.2)
============================

Release 1.2 was built from a clean clone of the repository at commit 7f118cb, with an empty build
folder on its own disk path. One command, ``make signoff SIGNOFF_RUN_FLAGS=--release``, rebuilt the
partition (P5) and the top (T10) from synthesis to GDS at 8 threads, ran the sign-off command at the
release bars on both levels (S16, S17) and the project's own checks and measurements (M7). ``make
handoff`` then collected and read back the hand-off views. The top's DEF in this clone is the same
file as that of T10 in the working build (equal md5), and the partition's the same as in R1 and R2.
Every measurement of M7 equals that of M6 in the working build (the same offset and hold-class
tables, clock arrivals and IR figures).

Release 1.2 changes the top's placement alone: room around each cell and the port buffers held
(46a78ee, ``runs/top_overflow.rst``, third round), and the figures of S15 recorded in
``runs/signoff.csv`` (7f118cb). A first release run on 46a78ee, before that record was committed,
failed the top's record check (its setup and wire length against T9's recorded figures) and was
stopped during its measurements; it is not counted.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Command
     - Verdict
   * - S16
     - ``tqe_port``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 28 passed, record 31 of 31; not applicable frozen, macros, antenna, rebuilt,
       levels, faults
   * - S17
     - ``tqe_top``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 30 passed, levels, goals and record 31 of 31 among them; not applicable frozen,
       antenna, rebuilt, faults

From S17::

   PASS  slack        36 of 36 items passed, 279 s
   PASS  drc          3 of 3 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS tqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of S16 and S17 against R2:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tqe_port`` (S16)
     - ``tqe_top`` (S17)
     - ``tqe_top`` in R2 (S13)
   * - setup slack, worst mode and corner
     - +259.3 ps
     - +96.7 ps
     - +180.1 ps
   * - hold slack, worst mode and corner (FF)
     - +11.3 ps
     - +4.0 ps
     - +0.1 ps
   * - coverage, lines and branches
     - 98.8% and 95.9%
     - 99.5% and 97.8%
     - the same
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 18 of 20
     - the same
   * - placed standard cells, cell area
     - 16,724, 3,131.3 um2
     - 56,562, 9,918.6 um2
     - 55,720, 9,896.4 um2
   * - wire length
     - 142,560 um
     - 711,780 um
     - 678,259 um
   * - power
     - 2.01 mW
     - 59.8 mW, the partitions and macros included
     - 59.5 mW
   * - IR drop, VDD and VSS
     - 0.21% and 0.23%
     - 1.78% and 1.90%
     - 1.82% and 1.88%
   * - DRC violations
     - 0
     - 0
     - 0

The top's worst setup path is the pointer loop's read data, from the pointer table's macro to
``u_ptr_table.u2_row[27]``, which its scheduled offset of 109.7 ps buys (it would miss by 16.8 ps
without it, M7). The worst hold, +4.0 ps at FF, is ``p2_rx_sop`` into ``u_port2``, a MAC input as the
partition's timing view holds it; flat timing (M7) reads +3.6 ps at FF, on ``be_cq_valid`` into the
completion buffer's input register.

Project checks and measurements (M7)
------------------------------------

Every part of ``make signoff`` after the sign-off runs passed, and the target exited 0 after 3,702 s::

   feed points: the committed copies match the layouts
   floorplan checks of tqe_port: 8 passed, 0 failed
   floorplan checks of tqe_top: 15 passed, 0 failed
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
     - setup +92.0 ps at SS; hold +14.7 ps at SS and +3.6 ps at FF (func), +6.6 ps at FF (shift,
       registers without a clock gate)
   * - ``clk_core`` insertion and skew, flat from the top pin
     - 393.1 ps and 39.5 ps at SS, 243.4 ps and 25.9 ps at FF
   * - partition trees at SS
     - ``clk_core`` 210.0 ps and 10.9 ps, ``clk_mac`` 206.7 ps and 13.6 ps
   * - scheduled offsets at SS
     - 109.7 ps (pointer table, of the 100 ps aimed at) and 87.6 to 98.2 ps (submission buffer)
   * - hold-cell share
     - ``tqe_port`` 2.28%, ``tqe_top`` 6.06% (8,318 cells and 29 resized, 600.8 um2)
   * - SLVT share
     - ``tqe_port`` 0.11%, ``tqe_top`` 1.01%
   * - IR drop, VDD and VSS
     - partition 0.21% and 0.23%, top 1.78% and 1.90%, summed 1.99% and 2.13%

The hold cells of the top by class (func mode at FF, the binding corner; slacks in ps; the cells
are counted over all sessions):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Worst / median with
     - Worst / median without
     - Chains that meet hold at FF without padding
   * - scan-shift links
     - 4,499
     - 288.2
     - +10.2 / +28.0
     - -24.3 / +2.7
     - 2,132 of 3,253
   * - top flop to flop
     - 1,251
     - 74.4
     - +21.6 / +37.4
     - -6.0 / +14.5
     - 845 of 851
   * - to or from a partition
     - 42
     - 2.4
     - +24.6 / +46.8
     - +11.5 / +19.1
     - 25 of 25
   * - at a macro pin
     - 320
     - 24.2
     - +16.1 / +29.0
     - -44.5 / -19.2
     - 21 of 204
   * - to or from a top port
     - 2,216
     - 211.1
     - +5.2 / +155.8
     - -38.6 / +29.2
     - 566 of 741

Against R2 the partition class fell from 1,241 cells to 42, while the shift links rose from 3,334 to
4,499 and the top's own flop-to-flop paths from 294 to 1,251; why these grew with the cells' spread
was not read further. The share stays at 6.1% against the 10% bar.

Hand-off
--------

``make handoff`` on 7f118cb, in the same clone and build folder, read back its views::

   PASS  manifest/coverage  24 hand-off files listed
   read-back: pass
