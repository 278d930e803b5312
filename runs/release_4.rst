Release run R4 (release 1.3)
============================

Release 1.3 was built from a clean clone of the repository at commit b6a6508, with an empty build
folder on its own disk path. One command, ``make signoff SIGNOFF_RUN_FLAGS=--release``, rebuilt the
partition (P5) and the top (T11) from synthesis to GDS at 8 threads, ran the sign-off command at the
release bars on both levels (S19, S20) and the project's own checks and measurements (M9). ``make
handoff`` then collected and read back the hand-off views. The top's DEF in this clone is the same
file as that of T11 in the working build (equal md5), and the partition's the same as in R1 to R3.
Every measurement of M9 equals that of M8 in the working build.

Release 1.3 changes the top's routes alone: the global route makes further passes around the
congestion after its repair (2d60751, ``runs/top_overflow.rst``, fourth round). The project's
shift-mode measurements now time the registers behind clock gates (87c52fb), and the figures of S18
are recorded in ``runs/signoff.csv`` (b6a6508).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Command
     - Verdict
   * - S19
     - ``tqe_port``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 28 passed, record 31 of 31; not applicable frozen, macros, antenna, rebuilt,
       levels, faults
   * - S20
     - ``tqe_top``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 30 passed, levels, goals and record 31 of 31 among them; not applicable frozen,
       antenna, rebuilt, faults

From S20::

   PASS  slack        36 of 36 items passed, 259 s
   PASS  drc          3 of 3 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS tqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of S19 and S20 against R3:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tqe_port`` (S19)
     - ``tqe_top`` (S20)
     - ``tqe_top`` in R3 (S17)
   * - setup slack, worst mode and corner
     - +259.3 ps
     - +96.8 ps
     - +96.7 ps
   * - hold slack, worst mode and corner (FF)
     - +11.3 ps
     - +2.6 ps
     - +4.0 ps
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
     - 56,542, 9,917.6 um2
     - 56,562, 9,918.6 um2
   * - wire length
     - 142,560 um
     - 711,770 um
     - 711,780 um
   * - power
     - 2.01 mW
     - 59.8 mW, the partitions and macros included
     - 59.8 mW
   * - IR drop, VDD and VSS
     - 0.21% and 0.23%
     - 1.78% and 1.90%
     - the same
   * - DRC violations
     - 0
     - 0
     - 0

The top's worst setup path is the pointer loop's read data, from the pointer table's macro to
``u_ptr_table.u2_row[27]``, which its scheduled offset of 109.8 ps buys (it would miss by 16.9 ps
without it, M9). The worst hold, +2.6 ps at FF, is ``p0_rx_eop`` into ``u_port0``, a MAC input as the
partition's timing view holds it; flat timing (M9) reads +3.3 ps at FF, on ``be_cq_valid`` into the
completion buffer's input register.

Project checks and measurements (M9)
------------------------------------

Every part of ``make signoff`` after the sign-off runs passed, and the target exited 0 after
3,796 s::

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
     - ``tqe_port`` 59.8%, ``tqe_top`` 50.8% (18,625 of 36,668 um2)
   * - flat timing of the top with the partitions
     - setup +88.9 ps at SS; hold +14.5 ps at SS and +3.3 ps at FF (func), +6.0 ps at FF (shift,
       every register clocked)
   * - ``clk_core`` insertion and skew, flat from the top pin
     - 394.3 ps and 39.8 ps at SS, 244.1 ps and 26.3 ps at FF
   * - partition trees at SS
     - ``clk_core`` 210.0 ps and 10.9 ps, ``clk_mac`` 206.7 ps and 13.6 ps
   * - scheduled offsets at SS
     - 109.8 ps (pointer table, of the 100 ps aimed at) and 87.4 to 98.9 ps (submission buffer)
   * - hold-cell share
     - ``tqe_port`` 2.28%, ``tqe_top`` 6.05% (8,298 cells and 28 resized, 599.7 um2)
   * - SLVT share
     - ``tqe_port`` 0.11%, ``tqe_top`` 1.01%
   * - IR drop, VDD and VSS
     - partition 0.21% and 0.23%, top 1.78% and 1.90%, summed 1.99% and 2.13%

The shift sessions now clock every register: the partition's shift hold at FF reads +12.5 ps
where the sessions without the registers behind clock gates read +17.8 ps, and the top's +6.0 ps
(R3: +6.6 ps on the registers without a clock gate).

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
     - 4,494
     - 287.9
     - +10.3 / +28.0
     - -23.8 / +2.6
     - 2,129 of 3,248
   * - top flop to flop
     - 1,251
     - 74.4
     - +21.6 / +36.6
     - -6.3 / +14.5
     - 844 of 851
   * - to or from a partition
     - 42
     - 2.4
     - +25.1 / +46.6
     - +12.1 / +19.3
     - 25 of 25
   * - at a macro pin
     - 320
     - 24.2
     - +16.3 / +28.7
     - -45.0 / -19.8
     - 19 of 204
   * - to or from a top port
     - 2,200
     - 210.3
     - +5.0 / +155.4
     - -40.9 / +29.2
     - 566 of 741

Hand-off
--------

``make handoff`` on b6a6508, in the same clone and build folder, read back its views::

   PASS  manifest/coverage  24 hand-off files listed
   read-back: pass
