Top closure: pointer table, hold cells and global-route overflow (T5 to T7)
===========================================================================

The top of T4 signed off, but the project's floorplan check failed its utilization at placement and
the pointer table's place, global route ended 110 tracks over the router's reserve, and 12,253 hold
cells took 8.0% of the top's cell area. These runs move the pointer table, count the hold cells by
the class of path that they pad and remove the padding that no sign-off corner needs, and work the
overflow down. Each ran the top from its floorplan to its finished database at 8 threads; the
partition did not change.

Pointer table
-------------

T4's congestion map had two hot spots. One was over the pointer table in the middle of the north
strip (x 90 to 100 um, y 240 to 260 um, horizontal capacity 6), where the strip's east-west wires
crossed the table on M6 alone. The table moved to the strip's north-east corner against the core's
north edge (T5), and that spot was gone: the first global route ended 4 tracks over. Detailed routing
then left 349 violations, all in a column at x 146.4 um beside the table's pins::

   Violations left: 177 Metal Spacing on M4, 77 Short on M4, 51 Lef58EolKeepOut on M4,
   16 Lef58EolKeepOut on M5, 7 Cut Spacing on V5, ...

The table's pins are 24 nm squares 144 nm apart in one column on M4, and at x 146.448 um an M5 track
ran over that column, so the router stacked the access vias of neighbouring pins on it. With the
column set between two M5 tracks (T6a, x 146.232 um) the route had no violation. The same table
facing east (T6b) put a track over its pins again and left 314. The floorplan script now places the
table with ``pins_between_tracks``, and the check holds it to the corner.

Hold cells
----------

``make measure-hold-classes`` on T4 (func mode, FF, the binding corner; slacks in ps with the padding
and without it):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Worst / median with
     - Worst / median without
     - Chains that meet hold without padding
   * - scan-shift links
     - 7,372
     - 437.3
     - +11.9 / +23.2
     - -16.7 / +3.9
     - 4,445 of 5,695
   * - top flop to flop
     - 642
     - 37.5
     - +20.8 / +29.5
     - -1.0 / +14.4
     - 560 of 564
   * - from a partition
     - 469
     - 29.5
     - +29.1 / +56.3
     - +11.9 / +22.9
     - 228 of 228
   * - at a macro pin
     - 667
     - 49.3
     - +24.4 / +40.9
     - -47.1 / -32.3
     - 41 of 220
   * - from a top port
     - 3,385
     - 309.4
     - +14.5 / +196.5
     - -30.6 / +27.1
     - 550 of 726

Two causes stood out. The tree stage repaired hold on placement estimates and the global-route stage
repaired it again under the same 8 ps margin, so the same shift links were padded twice (3,853 cells
at the tree stage, 3,518 at global route). And the input ports were padded for a partition clock pin
that the global-route estimate put about 30 ps later than extraction does: before repair the
``clk_p0`` paths missed hold at FF by 193 ps, and on the routed database the worst of them kept 83 ps
over its need behind six ``HB4`` cells where four were enough::

   p0_rx_data[20] (in) -> input6319 HB2 -> hold19069 ... hold19073 HB4 -> hold19074 HB2
   -> u_port0/mac_rx_data[20]     arrival 230.3  required 147.2  slack 83.0 (MET)

Hold is now repaired once, at global route with a 4 ps margin, with the input ports left out, and the
ECO repairs what misses 6 ps on the extracted wires, the inputs included (2,108 cells in T7). Hold
uncertainty, OCV and the sign-off bars are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Share of cell area
     - Hold at FF (ps)
   * - T4
     - repair at the tree stage (8 ps) and global route (8 ps), ECO (4 ps)
     - 12,253
     - 8.0%
     - +7.7
   * - T6d
     - repair at global route alone (4 ps), ECO (4 ps), density 0.58
     - 10,472
     - 7.1%
     - +4.5
   * - T6f
     - as T6d at density 0.54, input ports repaired in the ECO alone
     - 8,857
     - 5.9%
     - +4.2
   * - T7
     - as T6f with the final floorplan at density 0.58, ECO at 6 ps
     - 7,314
     - 4.9%
     - +3.5

The hold figure is the flow's own at FF. The hold-class table of T7 is written by ``make measure-top``
to ``build/measure/tqe_top/hold_classes.rst`` and is summarized in the release record.

Global-route overflow
---------------------

The overflow counts tracks over the router's reserve of a quarter of each layer, and in every run the
router reported that all those edges still had free tracks; detailed routing ended with no violation
in each of the runs below. The first figure is after the first route, the second after the repair's
incremental route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup at SS (ps)
   * - T4
     - 
     - 26 / 107
     - +123.2
   * - T5, T6a
     - pointer table in the north-east corner
     - 4 / 71, 29 / 54
     - 
   * - T6c
     - 6 um band at half density east of each partition
     - 26 / 34
     - 
   * - T6d
     - placement density 0.62 to 0.58, hold once
     - 25 / 18
     - +119.4
   * - T6e
     - the band 16 um wide
     - 112 / 1,811
     - +73.9
   * - T6f
     - density 0.54
     - 4 / 44
     - +124.8
   * - T6g
     - T6f, every net routed again after the repair
     - 4 / 44, then 47
     - +119.4
   * - T6h
     - T6f, 2.16 um gap between stacked macros
     - 14 / 13, then 50
     - +129.1
   * - T7
     - density 0.58, macro gap 2.16 um
     - 22 / 32
     - +115.7
   * - T6i
     - T7 with a reserve of a fifth
     - 18 / 31
     - +142.9

The spot over the old pointer table and the strip along the partitions' east edges are gone. What
is left is scattered single tracks: at the mouths of the gaps between stacked submission-buffer
macros (x 172 and 201 um, where the wires into the outermost pins turn), and at gcells of the
interface strip where a pair of M5 straps takes 7 of the 27 vertical tracks. A wider band, a lower
density and a second full route moved the overflow about without removing it, and a smaller reserve
changed it by one track (T6i). T7 is kept. The overflow is not closed: it stays an open item with
its best figure, 13 tracks after the repair (T6h) and 32 in T7, and detailed routing of T7 ends clean.
A second round (T8, T9) is recorded in ``top_overflow.rst``; it kept T9, which ends 22 tracks over.
