Top: global-route overflow, second to seventh rounds (T8 to T16)
================================================================

T7 reached detailed routing with its global route 22 tracks over the router's reserve of a quarter
of each layer after the first route and 32 after the repair (``runs/top_closure.rst``). Every edge
over the reserve had free tracks, and detailed routing ended clean. This round read where the
overflow comes from on T7's databases, tried changes at placement and global route, and kept one.
Each T8 run went from the stage that its change touched to the end of global route on a copy of
T7's build at 9ed275f (T8x on T9's at dc05aea), at 5 or 6 threads; T9 is the whole flow at 8
threads at dc05aea. Figures are the flow's own: overflow after the first route and after the
repair, setup at SS on the global routes.

How the overflow was read
-------------------------

The congestion report names each gcell edge over the reserve with its capacity and use. The route
guides of the same routing (written by a global route of the tree-stage database outside the
flow) gave the layers and nets through each edge, and the placed cells gave a density map in 5 um
bins.

Two families of edges made up T7's overflow, and they stayed the same in every run below:

- **A, the west macro column's channel edge** (x 172.1 um, y 178 to 200 um), horizontal, M6 alone.
  Wires from the interface strip to the channel cross the column on M6, and near y 185 to 195 they
  come from the merge's and the arbiter's logic in the strip to the DMA registers and the arbiter's
  entry registers in the channel (150 crossings in 10 um against about 116 M6 tracks and the gap's
  75). The column's M5 straps reach M8 through stacked vias whose M6 pads (0.054 x 0.444 um, eleven
  across the column under each M8 strap) leave 2 or 3 tracks to a gcell row where there are 6.
- **B, the interface strip beside the partitions** (x 117 to 138 um, y 88 to 150 um), vertical on
  M3, M5 and M7 and horizontal on M2 to M6. The 5 um east of the half-density band held its cells
  at 68% after placement and 89% after the global-route repair (bins up to 102%). The repair had
  put 9,699 buffers on 9,053 nets there and elsewhere: ``RSZ-9972 Found 10138 net(s) into or over
  blocks that need sharper edges``. These are the place-and-route tool's crosstalk cures, which no
  limit asks for (sign-off times the extracted layout without switching neighbours); 7,394 of them
  stood in the strip. The command slices of ports 0 and 1 also lie well north of their partitions
  (port 0's from y 51 to 140 um), so their pin wires run north along the partitions' east edge.

Router probes on T7's tree-stage database (global route alone, not in the flow): 100 or 200
congestion rounds and efforts ``high`` and ``top`` gave the same 22 tracks, since the router stops
its extra rounds a few after the last edge short of tracks. Routing against a reserve of 28% or 30%
and judging the routes at 25% left 18 and 20 edges over, so those edges carry a demand that the
router cannot move. The router's own routability check read the design as routable, its tightest
area asking 106% of what detailed routing fills with ease.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup (ps)
     - Cells at global route
   * - T7
     - 
     - 22 / 32
     - +113.4
     - 61,865
   * - T8a
     - stacked vias on the west column of two rows, not six (smaller M6 pads)
     - 35 / 43
     - +120.2
     - 61,726
   * - T8b
     - the placer reads the router's reserve
     - 33 / 40
     - +103.9
     - 62,179
   * - T8c
     - T8a and T8b
     - 14 / 48
     - +124.0
     - 62,659
   * - T8d
     - placement aims at 85% of routing capacity
     - 16 / 25
     - +104.3
     - 60,699
   * - T8e
     - T8d and T8b
     - 68 / 65
     - +121.3
     - 61,331
   * - T8f
     - placement aims at 90%
     - 36 / 22
     - +117.8
     - 61,133
   * - T8g
     - electrical repair on global routes inside placement, then timing-driven incremental placement
     - 27 / 61
     - +46.2
     - 62,832
   * - T8h
     - T8g and T8a
     - 32 / 67
     - +55.9
     - 64,332
   * - T8i
     - no electrical repair at global route
     - 22 / 26
     - +66.8
     - 52,089
   * - T8j
     - 4.32 um gaps between stacked macros
     - 46 / 54
     - +109.2
     - 62,373
   * - T8k
     - T8j and T8a
     - 67 / 63
     - +94.6
     - 63,959
   * - T8l
     - the 331 DMA output registers fixed in the channel level with their pins during placement
     - 43 / 83
     - +102.0
     - 62,324
   * - T8m
     - as T8g with a plain incremental placement
     - 78 / 42
     - +101.4
     - 63,946
   * - T8n
     - T8m and T8l
     - 45 / 50
     - +111.2
     - 63,245
   * - T8o
     - T8l and T8i
     - 43 / 38
     - +114.7
     - 51,890
   * - T8p
     - T8o at placement density 0.54
     - 12 / 49
     - +142.4
     - 53,881
   * - T8q
     - the crosstalk cures off
     - 18 / 22
     - +163.3
     - 53,595
   * - T8r
     - T8q and T8l
     - 37 / 32
     - +58.1
     - 52,467
   * - T8s
     - T8r at density 0.54
     - 39 / 44
     - +105.4
     - 51,560
   * - T8t
     - T8q with each port's command and first write-data slice in a region beside its partition
     - 738 / 588
     - +111.3
     - 54,730
   * - T8u
     - T8t with the transmit request queues in the regions too
     - 3,963 / 3,927
     - -19.5
     - 50,343
   * - T8v
     - T8q at density 0.54
     - 40 / 39
     - +56.5
     - 52,914
   * - T8w
     - T8q with a half-density band 9 um wide
     - 56 / 50
     - +65.6
     - 53,271
   * - T8x
     - T9 with one half-density band along the whole partition stack, channels included
     - 82 / 77
     - 
     - 

Each change that lowered one family raised the other, or moved the overflow between runs by more
than it removed: the smaller pads (T8a) lifted family A's edges from 2 or 3 tracks to 4 to 6 but
the total rose; the DMA registers at their pins (T8l) removed family A and loaded the strip; the
regions for the slices (T8t, T8u) crowded the strip beside the partitions far beyond the rest.

Kept: the crosstalk cures off (T9)
----------------------------------

T8q is the one change with a cause that the records show and no cost: the cures buffer nets that no
limit judges, they packed family B's column, and without them setup improved by 50 ps on the
global routes (on T7's tree-stage database outside the flow, the cures took the worst slack from
+66.8 to -4.9 ps before setup repair won it back). The setting stands in ``tools/session.tcl``,
which every stage applies (2568ae8, dc05aea). T9 is the whole flow with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T9
   * - global-route overflow, first route / after the repair (tracks)
     - 22 / 32
     - 18 / 22
   * - detailed-route violations
     - 0
     - 0
   * - cells of the top
     - 64,013
     - 55,720
   * - cell area (um2)
     - 10,583
     - 9,896
   * - hold cells, share of cell area
     - 7,314, 4.89%
     - 7,362, 5.36%
   * - setup at SS, hold at FF (ps, the flow's)
     - +115.7, +3.5
     - +178.6, +1.5
   * - utilization of the top's own area (final)
     - 52.6%
     - 50.7%

The partition's flow with the setting wrote the same netlist and DEF as in release run R1 (equal
md5): its repairs had cured no net.

What is left
------------

T9's 22 edges are family B at the junction of ports 1 and 2 (x 117 to 124 um, y 104 to 113 um) and
in rows at y 122 to 141 um, and two edges of family A. The overflow is not closed. What limits it:
the interface strip holds the top's interface logic, its repair buffers and hold cells at 60 to 94%
in the 5 um east of the band after global route, the router stops with single tracks over its
reserve where that demand is forced, and none of the placement, floorplan and grid changes above
took both families down at once.

Third round: draws of the placer, room around cells (T10)
---------------------------------------------------------

Every figure above is one draw of the global placer, whose random seed was left at its default.
This round first ran T9's settings with four other seeds (the ``-random_seed`` of
``global_placement``), each from T9's scan-stage database at dc05aea to the end of global route at
4 threads; the seed's draw of T9 itself repeated exactly at 4 threads. T9's 22 tracks were the best
of five draws:

.. list-table::
   :header-rows: 1

   * - Settings
     - Overflow after the repair, seeds 1 to 5 (tracks)
     - Setup at SS on the global routes, seeds 1 to 5 (ps)
   * - T9
     - 22, 50, 75, 35, 39
     - +163.3, +70.9, +107.9, +163.9, +64.1

A change is therefore judged here over three to five draws. In every draw the overflow lay mostly in
vertical edges of the interface strip at x 117 to 155 um (18 of 22 edges in draw 1, 62 of 75 in
draw 3).

What piles up there
~~~~~~~~~~~~~~~~~~~

The placed cells of T9, in 2 um columns east of the partitions, show the 4 um east of the half-density
band (x 122 to 126 um) at 70 to 99% of its area from port 0 to port 3, against the target of 58%
and 50 to 60% a few microns further east; the band itself holds 15 to 20%. The pile is the
command slices (214 um2 of the 4 um column), the first write-data slices (90 um2), the transmit
queues (59 um2) and unnamed logic, all drawn to the partitions' pins; the placer stops at its
overall overflow of 10% and leaves such local piles in place.

The nets through the overflowing edges of T9 were read from the global-route database: of 377
nets, 274 span 20 to 110 um north to south within a few microns east to west. Across a horizontal
cut of the strip at y 105 um (the junction of ports 1 and 2), about 1,400 nets cross between x 117
and 155 um, 510 of them within x 117 to 130 um. The largest groups are the command slices' outputs
into the command arbiter's select gates: the 132 first-level select gates (130 of them OA332, one a
bit, each taking its bit from three ports' slices) stood at x 123 to 131 um, y 112 to 139 um (tenth
to ninetieth percentile), where the four slices' outputs of 130 bits converge, and 274 of the 501
signal nets at the cut touch a command slice. The
other groups are the partitions' pin nets to slices placed away from their partition (146 at the
cut) and, at port 3's north-east corner, the write-data slice of port 3 that spilled into the
north strip, with some 190 of its pin nets and links around the corner.

Changes tried
~~~~~~~~~~~~~

Each from T9's scan-stage database (from the floorplan where the floorplan changed) to the end of
global route; overflow after the repair, one figure a draw.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Overflow, draws 1 to 5 (tracks)
   * - padding of one site on the 6,744 cells of the slices and transmit queues, in legalization
     - spreads the pile at the band
     - 48, 64, 75
   * - placement ends at 5% density overflow, not 10%
     - the pile is the placer's leftover overflow
     - 36, 100, 70
   * - the half-density band at 70%
     - the band was nearly empty beside the pile
     - 32, 52, 68
   * - no half-density band
     - as above
     - 38, 44, 57
   * - placement aims at 85% of routing capacity
     - swells cells in crowded places earlier
     - 31, 44, 16
   * - placement density 0.54
     - lower density overall
     - 39, 36, 52
   * - each port's command and first write-data slice in a region beside its partition, 14 or 20 um wide
     - the plan puts each slice at its partition's east edge
     - 688 to 1,279 (six draws)
   * - padding of one site on every cell in global placement
     - the placer counts room beside each cell
     - 18, 45, 65
   * - padding of two sites in global placement
     - as above
     - 15, 19, 43, 17, 40
   * - padding of three sites in global placement
     - as above
     - 69, 111, 41
   * - two sites in global placement and one in legalization
     - legalization and the repairs keep the room
     - 14, 29, 9, 40, 61
   * - two and one, and the 85% aim
     - both
     - 20, 12, 27, 14, 12
   * - as above, with a second full global route after the repair
     - the first route of each draw was lower than the repaired one
     - 28, 12, 7
   * - two and one, the 85% aim and density 0.62
     - with the room counted, 0.62 spreads about as 0.58 did without
     - 14, 16, 13, 11, 15
   * - as above, with the arbiter's 261 select gates in a region at x 134 to 146 um, y 100 to 124 um
     - the four slices' outputs converge on these gates
     - 39, 41, 46, 43, 29

The regions fenced other cells out and piled them at their edges (overflow at x 135 to 140 um,
the regions' east edge). A half-density patch around port 3's north-east corner failed the
legalizer's check in every draw and was not judged.

Kept: room around cells (T10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two sites of padding on each side of every cell in global placement, one in legalization (placement,
tree and global-route stages), the 85% aim and a density of 0.62 gave 11 to 16 tracks in five
draws, against 22 to 75 for T9's settings. In the 4 um column east of the band the densest 20 um
bin fell from 99% to 78% at placement. The draw is now fixed in the settings (seed 1).

A whole flow of draw 1 through detailed routing then failed sign-off's port-buffer check at one
port: the setup repair after the tree had removed the buffer between ``dma_tready`` and its
logic. The place stage now holds the net between each port and its one buffer (2,171 nets),
so that no repair removes or bypasses that buffer (46a78ee). With that, T10 is the whole top
flow at 8 threads at 46a78ee:

.. list-table::
   :header-rows: 1

   * - Figure
     - T9
     - T10
   * - global-route overflow, first route / after the repair (tracks)
     - 18 / 22
     - 3 / 8
   * - overflow after the repair, the other four draws (tracks)
     - 50, 75, 35, 39
     - 16, 13, 11, 15
   * - tightest area at global route (share of what detailed routing fills)
     - 107%
     - 104%
   * - detailed-route violations
     - 0
     - 0
   * - cells of the top
     - 55,720
     - 56,562
   * - cell area (um2)
     - 9,896
     - 9,919
   * - hold cells, share of cell area
     - 7,362, 5.36%
     - 8,318, 6.04%
   * - setup at SS on the global routes, and final; hold at FF final (ps, the flow's)
     - +163.3, +178.6; +1.5
     - +58.6, +88.5; +3.8
   * - utilization of the top's own area, placement / final
     - 48.3% / 50.7%
     - 48.4% / 50.8%

The room costs setup: over the five draws the setup on the global routes fell from a mean of
+114 ps to +70 ps, from the longer wires of the spread cells.

The eight edges of T10 are six vertical edges of the interface strip at x 123 to 136 um, y 123 to
159 um, around the command arbiter's select gates, one at port 3's north-east corner and one at the
west macro column's channel edge. The overflow is not closed: the strip carries about 1,400 nets
across each cut of its 38 um against some 1,800 vertical tracks left by the reserve, and where the
four command slices' outputs meet at the select gates and where port 3's slices spill past the
corner, the demand stays a track over the reserve. None of the changes above moved those two
places without crowding another.

Sign-off of T10 (S14, S15)
~~~~~~~~~~~~~~~~~~~~~~~~~~

In a trial of the settings before the port buffers were held, a sign-off run of the timing checks
alone read, among passing slack::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dma_tready

S14 ran in the working build after the flow had rebuilt the top's finished database but not its
GDS (only the database was asked for), and failed on the stale GDS of T9::

   fail gds/wires: 1281537 wires, vias or pins of the database are missing from the GDS
   SIGNOFF FAIL tqe_top (not signed off): 27 passed; failed: drc, lvs

With the sign-off inputs rebuilt (``make signoff-inputs``), S15 (``--record``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +96.7 ps and hold +4.0 ps (T9 in S13: +180.1 and +0.1 ps), 9,918.6 um2 of cells,
711,780 um of wire and 59.79 mW. The floorplan check passed on T10's final database (utilization
50.8%), as did the scan shift through every routed chain and the four-state reset check.

Measurements of T10 (M6)
~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks and measurements on T10's layout in the working build at 46a78ee: the
floorplan check (15 of 15, utilization 50.8%), the scan shift through all ten routed chains of the
top (34,832 bits each, none wrong), the four-state reset check, ``make measure-top`` and ``make
measure-ir`` passed. Against T9 (M5):

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (M5)
     - T10 (M6)
   * - flat timing, setup at SS / hold at FF (ps)
     - +167.7 / +6.1
     - +92.0 / +3.6
   * - ``clk_core`` insertion and skew, flat at SS (ps)
     - 382.9, 42.2
     - 393.1, 39.5
   * - scheduled offsets at SS (ps)
     - 52.5 to 100.7
     - 87.6 to 110.3
   * - pointer loop read-data setup with / without its offset (ps)
     - +186.0 / +133.5
     - +92.9 / -16.8
   * - hold cells, share of cell area
     - 5.38%
     - 6.06%
   * - hold cells on paths to or from a partition
     - 1,241
     - 42
   * - SLVT share
     - 1.00%
     - 1.01%
   * - IR drop of the top, VDD / VSS; summed with the partition
     - 1.82% / 1.88%; 2.03% / 2.11%
     - 1.78% / 1.90%; 1.99% / 2.13%

The pointer table's offset now reaches the 100 ps that the tree stage aims at, and the pointer loop
needs it: without it the loop's read data would miss setup by 16.8 ps. The hold repair at global
route padded 42 cells on paths to or from the partitions, against 1,241 in T9, and more on the top's
own paths (1,251 flop-to-flop cells against 294, 4,499 on scan-shift links against 3,334).

Fourth round: the router's passes, the command select, the grid (T11)
----------------------------------------------------------------------

T10's eight edges are each one track over the reserve, and the edges beside them carry as much as
their reserve allows (27 of 27 or 28 tracks across the strip at x 123 to 137 um, y 121 to 134 um).
This round tried changes of another kind than placement settings: at global route, in the command
arbiter's structure and in the power grid. Each ran with T10's settings and the five seeds of the
third round, from T10's tree-stage database (at global route), its scan-stage database (placement),
its floorplan (grid) or its synthesis (RTL) to the end of global route, at 3 threads on copies of the
working tree at 94b5a48 (T11a in the run table). The five draws of T10's settings repeated the third
round's figures exactly. Overflow after the repair, one figure a draw, seeds 1 to 5:

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Overflow (tracks)
   * - T10's settings
     - 
     - 8, 16, 13, 11, 15
   * - three sites of padding on the cells within 1 um of each edge over the reserve, then
       legalization and an incremental route, up to three rounds
     - moves the cells out of the crowded gcells
     - 35, 108, 38, 32, 27
   * - the placement improved again after the repair at global route
     - the improvement counts room for routes
     - 19, 7, 8, 22, 13
   * - the command arbiter's select in two halves, ports 0 and 1 and ports 2 and 3, each half kept
       as a module by synthesis and the halves joined by an OR (RTL trial, not committed)
     - halves the command bits that cross the junction of ports 1 and 2
     - 8, 15, 1, 12, 16
   * - the top's M5 straps at a pitch of 10.8 um, not 5.4
     - frees some 3% of the strip's vertical tracks
     - 15, 18, 17, 24, 7
   * - placement aims at 75% of routing capacity, with the passes below
     - swells cells in crowded places earlier still
     - 23, 9, 6, 21, 6
   * - further passes of the incremental route after the repair, while they gain
     - the repair's incremental route makes three passes around the congestion only
     - 3, 12, 13, 11, 15

The padding pushed the cells into the neighbouring gcells, which were as full. The two halves of the
command select were placed as intended, beside ports 1 and 2 (y 81 to 103 um and 126 to 173 um), and
the tightest area fell from 103 to 105% to 102 or 103% in every draw, but the overflow moved to the
strip north of them and to port 3's corner. More tracks, from sparser straps or a lower aim, were
taken up by the placer, which then packed the strip as densely against them.

The further passes are the one change that never raised a draw: in draws 1 and 2 they took the route
after the repair back toward the first route (8 to 3, 16 to 12), and in the other draws they found no
better route. They cost no setup, since the cells do not change. They are kept (the global-route
stage, ``reroute_passes``). T11 is the whole top flow at 8 threads with them, at 2d60751:

.. list-table::
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - global-route overflow, first route / after the repair / after the passes (tracks)
     - 3 / 8 / -
     - 3 / 8 / 3
   * - detailed-route violations
     - 0
     - 0
   * - setup at SS, hold at FF (ps, the flow's, final)
     - +88.5, +3.8
     - +88.4, +3.1

The cells are those of T10; only the routes differ. The three edges left are one at the west macro
column's channel edge (x 172.1 um, y 181.3 um), where the M6 pads of the column's stacked vias under
an M8 strap leave two tracks and three nets cross, and two in the interface strip at (127.7, 123.1)
and (135.1, 158.5) um. In four of the five draws a further edge stands at port 3's north-east corner
(x 116.3 um, y 213.8 um), where the gcell row that the partition's north edge crosses keeps 14
tracks, and port 3's write-data slice, which the placer puts partly in the north strip, wires round
the corner.

The overflow is not closed. Best figure: 3 tracks (T11), 3 to 15 over five draws. What limits it:
the interface strip carries the four ports' write data to the merge, the transmit requests from the
response side back to ports 2 and 3 and the command beats to the arbiter across the junction of ports
1 and 2, and the placer, whatever room it is given, packs the strip up to the tracks that it
counts, so that single gcells end a track over.

Sign-off and measurements of T11 (S18, M8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S18 ran the sign-off command with ``--record`` on T11 in the working build at 2d60751, after
``make signoff-inputs``::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +96.8 ps (the pointer loop's read data, as in S15) and hold +2.6 ps at FF, on
``p0_rx_eop`` into port 0's ``mac_rx_eop`` as the partition's timing view models it (S15: +4.0 ps on
the same kind of path). The flow's own report of the ECO read +9.2 ps on that path. The cells are
9,917.6 um2 and the power 59.79 mW.

The project's own checks and measurements then ran on the same layout (M8): the feed points, the
floorplan check of both levels (the top at 50.8%), the scan shift through every routed chain, the
four-state reset check, ``make measure-port``, ``make measure-top`` and ``make measure-ir``, all
passing. From M8 on, the shift sessions of the measurements hold the scan flops' enables rather than
``scan_en``, so that the registers behind clock gates are timed in shift too, and each session fails
on a register that misses an edge of its clock (``unclocked_registers``, 0 in every session).

.. list-table::
   :header-rows: 1

   * - Figure
     - T10 (M6)
     - T11 (M8)
   * - flat timing, setup at SS / hold at FF (ps)
     - +92.0 / +3.6
     - +88.9 / +3.3
   * - flat timing in shift, hold at FF (ps)
     - registers behind clock gates untimed
     - +6.0, every register clocked
   * - ``clk_core`` insertion and skew, flat at SS (ps)
     - 393.1, 39.5
     - 394.3, 39.8
   * - scheduled offsets at SS (ps)
     - 87.6 to 110.3
     - 87.4 to 110.5
   * - pointer loop read-data setup with / without its offset (ps)
     - +92.9 / -16.8
     - +92.9 / -16.9
   * - hold cells, share of cell area
     - 6.06%
     - 6.05%
   * - hold cells on paths to or from a partition
     - 42
     - 42
   * - SLVT share
     - 1.01%
     - 1.01%
   * - IR drop of the top, VDD / VSS; summed with the partition
     - 1.78% / 1.90%; 1.99% / 2.13%
     - 1.78% / 1.90%; 1.99% / 2.13%

Fifth round: the router's own settings, the tracks the placer counts, the pins (T12a)
-------------------------------------------------------------------------------------

T11's three edges and the other draws' edges are all within the layers' raw tracks, as the router's
log states at the end of each route. Its extra rounds work on the edges short of raw
tracks, and in T11's first route they ended at the tenth round, three after the last such edge, with
3 tracks over the reserve. This round asked whether the router can be made to work on, or be given
room for, those last tracks. Each change ran on copies of the working tree at d69492a (T12a in the
run table), at 3 or 4 threads: the router's settings from T11's tree-stage database with seed 1
(global route alone), the others from the scan-stage database (placement) or the synthesis (pins)
to the end of global route over the five seeds. Seed 1 with T11's settings repeated 3 / 8 / 3
exactly. Overflow after the passes, one figure a draw:

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Overflow (tracks)
   * - T11's settings
     - 
     - 3, 12, 13, 11, 15
   * - first route with up to 300 congestion rounds, or 50 with the early end off
     - more rounds on the last edges
     - 3 (seed 1, the same routes); the router still ended at the tenth round
   * - first route without timing (no net counted by its slack)
     - critical nets keep their direct routes through crowded edges
     - 3 (seed 1; 4 / 6 / 3), setup on the global routes +36.2 ps against +58.6
   * - the reserve raised by 40% on each edge over it, and the nets through it rerouted in an
       incremental session
     - pushes the last nets to the free neighbouring edges
     - seed 1: the same 3 edges after one round, 31 after the second, as the cut stacked on the
       same edges while the nets kept their routes; a second full route in the same session laid
       its routes over the first (59 to 736 tracks). Not usable with this router.
   * - global placement counts 10% fewer tracks in the interface strip (x 122.7 to 156.8 um, y 2.1
       to 214.0 um, M2 to M7); global route keeps the uniform reserve
     - the placer packs the strip up to the tracks it counts (fourth round), so it should leave
       the router that share free
     - 10, 9, 4, 10, 8
   * - as above, 25% fewer
     - 
     - 11, 13, 18, 9, 16
   * - the ``dma_`` pins centred on the partition stack (y 61.7 to 158.3 um, not 98.4 to 195.1),
       with the back-end pins beside them
     - brings the merge level with the junction of ports 1 and 2, so that write data from the ports
       meets there from both sides
     - 16, 24, 17, 27, 21
   * - the transmit queues of ports 2 and 3 kept in the strip beside those ports (an inclusive
       region, x 122.7 to 156.8 um, y 110 to 214 um)
     - their common input from the response builder would run north once, where each queue's own
       output to its port now does
     - 4 draws failed global route, 1 at 11,591

The router's settings left T11's routes as they were. The fewer tracks counted in the strip did not
empty it: the tightest area stayed at 103 to 104% in every draw, since most of the strip's load is
wires through it, not its cells. The centred pins moved the merge south (its cells' mean y from 170
to 146 um), but the transmit queues then spread over the strip's whole length (y 4 to 236 um) and
the overflow rose. With the queues of ports 2 and 3 in the north, the response builder's data to
them crossed the channel between the submission-buffer macros: 2,647 nets across an edge of
2,317 tracks (x 172.7 to 187.0 um, y 125.4 to 185.8 um).

None of these is kept. The overflow stays open with T11's figure, 3 tracks (3 to 15 over five draws),
and the cause given in the fourth round. The one change left that would add tracks where they are
short is a wider interface strip. With the die and the macro columns fixed, that needs narrower
partitions: a partition of the same area about 95.6 x 58.3 um, with the north strip down from 78.3 to
about 45 um (36 needed), would widen the strip by some 16 um. The requirements fix the outline at RTL
freeze, so this was not tried.

The overflow is now a row of the project's own in ``signoff/pending`` (99fca96). S21 ran the sign-off
command at the release bars on T11's layout in the working build at that commit, with the row
listed::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       31 of 31 items passed
   SIGNOFF PASS tqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +96.8 ps and hold +2.6 ps at FF, as in S18 and S20.

Sixth round: relief of the last edges (T12b, T13, T14)
------------------------------------------------------

The router ends its extra rounds once no edge is short of raw tracks, and the edges it leaves over
the reserve are single tracks in gcells whose neighbours carry as much as their reserve allows. This
round moved single cells instead of changing settings. The place-and-route tool reroutes the nets of
a moved cell incrementally and reports the overflow in 0.1 to 0.6 s, and a trial can be taken
back with its wiring, so each move can be judged on its own route. Probes ran in the global-route
stage after the passes, on copies of the working tree at e700647 (T12b in the run table).

T11's three edges were read first. The two in the interface strip (x 127.7 and 135.1 um) each carried
27 or 28 nets, most of them with hundreds of ps of setup slack: the command slices' scan links and
select inputs, write-data and transmit-queue nets running 50 to 100 um north to south, and the repair's
buffers on them. The edge at the west macro column's channel (x 172.1 um, y 181.3 um) had one net
through it in the router's segments, the ``clk_core`` tree's net ``clknet_2_2__f__19924_`` to the leaf
buffer at x 179.9 um, counted as three tracks where the M6 pads of the column's stacked vias under the
M8 strap leave two.

Relief, as now in the global-route stage (``relieve_congestion``, with its procedure in
``tools/``): each edge of the congestion report in turn, the twenty nearest cells of the signal nets
through it and then the tree's buffers on clock nets through it, each moved across the edge's wires by
1.08 to 5.4 um (vertical edges) or 0.54 to 4.32 um (horizontal edges) and then along them, one move a
trial; a move stays only where the overflow falls and setup on the global routes loses no more than
5 ps. Four rounds at most. The first variant moved cells across the edge's wires only. Overflow after
the passes and after relief, one figure a draw of T11's settings:

.. list-table::
   :header-rows: 1

   * - Draw (seed)
     - After the passes
     - After relief, moves across only
     - After relief, moves across and along
   * - 1 (T11)
     - 3
     - 0 (3 moves kept of 204 tried)
     - 0 (3 of 382)
   * - 2
     - 12
     - 0 (11 of 820)
     - 
   * - 3
     - 13
     - 0 (7 of 732)
     - 
   * - 4
     - 11
     - 0 (8 of 1,595)
     - 
   * - 5
     - 15
     - 1 (12 of 1,943), at the keep-out's south-west corner
     - 0 (13 of 2,215)

Setup on the global routes as the relief's own timing read it moved by at most 0.3 ps (draw 4). The
moves that stayed in draw 1 are the leaf buffer ``clkbuf_leaf_10__19924_`` 4.32 um south, out of the
gcell row under the strap; a buffer on a north-south write-data net 5.4 um east; and a transmit-queue
flop 4.32 um north. The second and later rounds read their edges from the report of the previous
round's last route. In T13 that report named 2 of the 4 edges that the relief's own count gave
(fac86d7 adds a pass of its own before each round; in a repeat of T13 its report still named 2 items).

T13: relief at both levels (working build at fe09c00). The partition's global route, which ends the
repair 2 tracks over (12 after the first route; the figure had not been recorded before), went to 0
with 2 moves of 35 tried. The moves changed the partition's timing views (the three Liberty files
differ from R4's, the LEF is the same), and the top, timing-driven, placed anew: 12 tracks after the
first route, 12 on 11 edges after the passes, and 5 on 4 edges after four rounds of relief (7 moves
kept of about 2,700 tried). What stayed is port 3's north-east corner, where the gcell row that the
partition's north edge crosses has 14 tracks and carried 18: the placer put port 3's write-data slice in
the north strip above the partition (x 100 to 117 um, y 214 to 234 um), and its inputs from the
partition's east-edge pins wire round the corner. Detailed routing ended with no violation, with
setup +82.1 ps and hold +7.0 ps at FF (the flow's). Relief at the partition is therefore left out
(5c3d59c): the partition writes its overflow from its congestion report and moves nothing, so that
the top keeps the placement that its relief clears.

T14 is the whole flow of both levels at 8 threads in the working build at fac86d7. The partition is
P5 again (its DEF equal to R4's). The top's placement is T11's, and its global route ends with no
edge over the reserve:

.. list-table::
   :header-rows: 1

   * - Figure
     - T11
     - T14
   * - global-route overflow, first route / after the repair / after the passes / after relief
       (tracks)
     - 3 / 8 / 3 / -
     - 3 / 8 / 3 / 0 (3 moves kept of 382 tried)
   * - detailed-route violations
     - 0
     - 0
   * - setup at SS, hold at FF (ps, the flow's, final)
     - +88.4, +3.1
     - +88.4, +3.8
   * - placed instances, cell area
     - 56,542, 9,918 um2
     - 56,564, 9,919 um2

The global-route stage, relief included, took about 2 minutes. S22 then ran the sign-off command
with ``--record`` on T14 and failed one check::

   FAIL  levels       0 of 1 items passed, 0 s
           fail tqe_port: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS had been written again from the same DEF, and without a run of its own the top
counted the partitions' power from their Liberty alone (51.75 against 59.79 mW). S23 signed off the
partition (``--record``, SIGNOFF PASS, 27 checks, setup +259.3 ps and hold +11.3 ps as in S19), and
S24 the top after it::

   PASS  routing      6 of 6 items passed, 925 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +97.1 ps and hold +3.0 ps at FF (S18: +96.8 and +2.6), power 59.79 mW and cell area
9,918.7 um2. The top's overflow row leaves ``signoff/pending``. The partition's overflow, 2 tracks over
the reserve, is listed there in its place (``overflow_port``), and the project's new overflow check
(``make check-overflow``, in ``make signoff``) fails on it.

Two probes then asked whether the partition's relief could stay, with the top's placement kept from
port 3's north-east corner (T15a, on copies of the working tree at fac86d7 with T13's partition, from
the floorplan to the end of global route, at 3 threads; seed 1 unless given). Neither is kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow, first route / after the repair / after the passes / after relief (tracks)
   * - a soft blockage at half density, 6 um tall, along port 3's north edge and its east band
     - 6 / 24 / 5 / 1 after two rounds, at the west macro column's channel edge under an M8 strap
       (x 172.4 um, y 119.4 um); the corner was clear. Seed 2: 8 after the passes, 0 after two
       rounds; seed 3: 3 / 6 / 1 / 0
   * - a soft blockage, 25 x 12 um, over port 3's north-east corner in the north strip
     - 13 / 10 / 10 / 8 in the first round, stopped there

A hard blockage there failed the legalizer's check on the fixed end caps under it, as the
half-density patch of the third round had. The band with relief at both levels cleared two of three
draws, but not the flow's own draw (seed 1), and was not carried through a full flow in this round.

Seventh round: relief at both levels, the north band and the tree's rule (T15b, T16)
------------------------------------------------------------------------------------

The sixth round left the partition's global route 2 tracks over the reserve (P5), which the overflow
check fails. Relief at the partition clears it with 2 moves, and the top, placed anew on the changed
views, kept port 3's north-east corner over (T13). This round carried the band of T15a through the
whole flow and found the cause of the one edge that relief left in the flow's own draw.

In a probe (T15b), further route passes at the partition, as the top runs them, left the same 2 edges
after the first pass, so the partition runs none. Its relief is back in its global-route stage as at
fe09c00, with the same settings as the top's (4 rounds, 20 cells an edge, 5 ps of setup). Its 2 moves are those of T13 (``_18124_`` 1.08 um south, ``_18351_``
5.4 um east, 2 kept of 35 tried), and the partition's DEF is the same file as T13's. This partition
is P6.

The band of T15a is kept in the top's floorplan: a placement blockage at half density, soft, 6 um tall,
along the topmost partition's north edge and its east band (``north_band`` in the top's settings). With
it, the top's first route on P6's views is 6 tracks over, 24 after the repair and 5 after the passes,
and relief cleared four of the five edges with single moves in the interface strip. The fifth, as in
T15a's first draw, is a horizontal edge at x 172.4 um, y 119.4 um, which four rounds of relief left
(1,671 trials). It is one net: ``clknet_0__19920_``, the ``clk_core`` tree's root net from the root buffer
at x 154.4 um, y 166.1 um to the level-two buffer ``clkbuf_2_2__f__19920_`` at x 174.8 um, y 119.1 um in
the channel beside the west macro column. The net carries the tree's non-default rule (``CTS_NDR_0``: the
default widths at twice the spacing), which the router counts as three tracks. The buffer sits under
the VSS strap on M8 (y 118.6 to 120.2 um), where the M6 pads of the column's stacked vias leave two
M6 tracks, and M6 is the only horizontal clock layer over the macros. Probes on that route (T15b,
after the passes, overflow 5):

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
   * - the level-two buffer 0.54 to 4.32 um north or south, out of the strap's gcell row
     - 5 to 18: its own output net, with the rule too, then crosses rows as full
   * - the level-two buffer 2.16 or 5.4 um east or west
     - 5 or 6 (the legalizer keeps it in the row)
   * - the root buffer by up to 5.4 um
     - 5
   * - the rule taken off the root net, nothing moved
     - 4: that edge clear, setup on the global routes unchanged (+76.3 ps)

The rule only doubles the spacing; the widths are the default ones. Relief (``relieve_congestion``,
59f53e0) therefore ends an edge that no move relieves by a trial on each clock net through it that
carries the rule: the rule comes off, and stays off only where the overflow falls and setup keeps
within the setup loss. Moves are tried first, so the rule comes off only where no move helps.

T16 is the whole flow of both levels at 8 threads in the working build at eae1a19:

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T16
   * - partition: global-route overflow, first route / after the repair / after relief (tracks)
     - 12 / 2 / - (P5)
     - 12 / 2 / 0 (P6, 2 moves)
   * - top: first route / after the repair / after the passes / after relief (tracks)
     - 3 / 8 / 3 / 0
     - 6 / 24 / 5 / 0 (4 moves and the rule off the root net, 472 trials)
   * - detailed-route violations, partition and top
     - 0, 0
     - 0, 0
   * - setup at SS, hold at FF, top (ps, the flow's, final)
     - +88.4, +3.8
     - +87.2, +6.9
   * - setup at SS, hold at FF, partition (ps, the flow's, final)
     - 
     - +241.2, +12.6
   * - top's placed instances, cell area
     - 56,564, 9,919 um2
     - 56,317, 9,934 um2

S27 signed off the partition (``--record``, SIGNOFF PASS, 27 checks, setup +258.4 ps, hold +11.4 ps).
S28, the top's run in the same ``make signoff``, failed every check that loads the layout::

   error run: openroad exited with 1: [WARNING ODB-0003] ERROR (DEFPARS-6543): The defined BLOCKAGES
   PLACEMENT statement has either COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

The band was written to the DEF as ``PLACEMENT + SOFT + PARTIAL 50``, which the DEF format does not
allow. The finish stage now drops it before the final database and DEF are written (891a665); it only
steers the global placement, and the cells and wires stay as placed and routed (the top's finish stage
alone ran again).

S29 ran the sign-off command with ``--record`` on T16 with the band dropped at finish, after S27::

   PASS  routing      6 of 6 items passed, 585 s
   PASS  drc          3 of 3 items passed, 1202 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +93.5 ps and hold +1.9 ps at FF (S24: +97.1 and +3.0), power 59.71 mW, cell area 9,934.3 um2
and wire length 726,118 um. The project's checks then ran on T16 in the working build (M11, in the
order of ``make signoff``): the floorplan check on both final databases (8 and 15 passed, utilization
59.8% and 50.8%), the overflow check (no edge over the reserve at either level), the scan shift of
every routed chain (none wrong), the four-state reset check of both levels, the partition's
measurements, and the top's flat timing in func mode at SS and FF and in shift mode at SS passed. The
floorplan check at placement then stopped on the top's ``place.def`` with the same DEF error, so the
place stage too drops the band, after saving its database, before the DEF is written (b4b3842). The
later stages load the band with the database as before; a rerun of the flow in the working build gave
the same final DEF and databases (equal md5), and the floorplan check at placement then read 48.5%.
M11 was stopped there, before the top's flat timing in shift mode at FF and the IR measurement; the
release run R7 ran every part (``runs/release_6.rst``).
