Release run R2 (release 1.1)
============================

Release 1.1 was built from a clean clone of the repository at commit e96974c, with an empty build
folder on its own disk path. One command, ``make signoff SIGNOFF_RUN_FLAGS=--release``, rebuilt the
partition (P5) and the top (T9) from synthesis to GDS at 8 threads, ran the sign-off command at the
release bars on both levels (S12, S13) and the project's own checks and measurements (M5). ``make
handoff`` then collected and read back the hand-off views. The top's netlist and DEF in this clone
are the same files as those of T9 in the working build (equal md5), and the partition's are the same
files as in R1.

Release 1.1 changes the top's layout alone: the place-and-route tool's crosstalk cures are off
(``tools/session.tcl``; ``runs/top_overflow.rst``). The figures of the working build's sign-off runs
on T9 were recorded before the clone: S10 (``tqe_top``, ``--record``; it failed only its levels check,
since no partition run had judged that build's partition GDS, and so left out the partitions'
power), S11 (``tqe_port``, SIGNOFF PASS), and the top's power recorded again with the levels check
(59.50 mW).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Command
     - Verdict
   * - S12
     - ``tqe_port``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 28 passed, record 31 of 31; not applicable frozen, macros, antenna, rebuilt,
       levels, faults
   * - S13
     - ``tqe_top``
     - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS: 30 passed, levels, goals and record 31 of 31 among them; not applicable frozen,
       antenna, rebuilt, faults

From S13::

   PASS  slack        36 of 36 items passed, 314 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  mutants      2 of 2 items passed, 1335 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS tqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of S12 and S13 against R1:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tqe_port`` (S12)
     - ``tqe_top`` (S13)
     - ``tqe_top`` in R1 (S9)
   * - setup slack, worst mode and corner
     - +259.3 ps
     - +180.1 ps
     - +117.1 ps
   * - hold slack, worst mode and corner (FF)
     - +11.3 ps
     - +0.1 ps
     - +4.1 ps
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
     - 55,720, 9,896.4 um2
     - 64,013, 10,583.1 um2
   * - wire length
     - 
     - 678,259 um
     - 668,600 um
   * - power
     - 2.01 mW
     - 59.5 mW, the partitions and macros included
     - 59.6 mW
   * - IR drop, VDD and VSS
     - 0.21% and 0.23%
     - 1.82% and 1.88%
     - 1.74% and 1.88%
   * - DRC violations
     - 0
     - 0
     - 0

The top's worst hold, +0.1 ps at FF, is ``p0_rx_data[63]`` into ``u_port0/mac_rx_data[63]``, a MAC
input that the top pads with four delay cells up to the partition's pin, where the partition's
timing view holds it. A session of the flow's tool on T9's final SPEF at FF read the same path with
+8.3 ps. Flat timing
across the hierarchy (M5) reads every ``clk_p0`` path with at least +12.7 ps at FF, and the partition
alone reads that pin's path to its first register with +16.9 ps.

Project checks and measurements (M5)
------------------------------------

Every part of ``make signoff`` after the sign-off runs passed, and the target exited 0 after 4,312 s::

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
     - ``tqe_port`` 59.8%, ``tqe_top`` 50.7% (18,604 of 36,668 um2)
   * - flat timing of the top with the partitions
     - setup +167.7 ps at SS; hold +23.9 ps at SS and +6.1 ps at FF (func), +10.4 ps at FF (shift,
       registers without a clock gate)
   * - ``clk_core`` insertion and skew, flat from the top pin
     - 382.9 ps and 42.2 ps at SS, 230.0 ps and 25.6 ps at FF
   * - partition trees at SS
     - ``clk_core`` 210.0 ps and 10.9 ps, ``clk_mac`` 206.7 ps and 13.6 ps
   * - scheduled offsets at SS
     - 52.5 ps (pointer table, of the 100 ps aimed at) and 96.9 to 100.7 ps (submission buffer)
   * - hold-cell share
     - ``tqe_port`` 2.28%, ``tqe_top`` 5.38% (7,362 cells, 532.2 um2)
   * - SLVT share
     - ``tqe_port`` 0.11%, ``tqe_top`` 1.00%
   * - IR drop, VDD and VSS
     - partition 0.21% and 0.23%, top 1.82% and 1.88%, summed 2.03% and 2.11%

The hold cells of the top by class (func mode at FF, the binding corner; slacks in ps; the cells
are counted over all sessions):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Worst / median with
     - Worst / median without
     - Chains that meet hold without padding
   * - scan-shift links
     - 3,334
     - 201.9
     - +12.3 / +25.4
     - -18.2 / +5.9
     - 2,450 of 2,794
   * - top flop to flop
     - 294
     - 17.2
     - +15.6 / +32.2
     - +2.9 / +17.1
     - 269 of 269
   * - to or from a partition
     - 1,241
     - 78.4
     - +41.1 / +56.2
     - +7.3 / +19.7
     - 621 of 621
   * - at a macro pin
     - 359
     - 28.5
     - +22.2 / +34.8
     - -37.5 / -32.0
     - 47 of 227
   * - from a top port
     - 2,140
     - 205.7
     - +6.2 / +154.6
     - -30.4 / +29.0
     - 545 of 721

Against R1 the shift links fell from 4,101 to 3,334 cells and the partition class rose from 74 to
1,241, all of them added by the global-route repair, which times the partitions by their views as
sign-off does. Flat timing, which sees the partitions' own trees, would meet hold on all 621 of those
paths without the padding. Whether sign-off needs them was not tried. T9's tree is deeper than T7's
(the top's registers' mean arrival at the tree stage 402.7 ps against 364.4 ps). The share stays at
5.4% against the 10% bar.

Hand-off
--------

``make handoff`` on e96974c, in the same clone and build folder, wrote 24 files into
``build/handoff`` and the read-back passed (36 s)::

   PASS  manifest/coverage  24 hand-off files listed
   read-back: pass

Not run in R2
-------------

``make ci`` ran on e96974c in a fresh clone with an empty home folder (pass, 592 s), not in the release
clone. ``make sim-depth`` and ``make model`` were not run for the release; the RTL and the bench are
those of release 1.0.
