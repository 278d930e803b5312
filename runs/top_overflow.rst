Top: global-route overflow, second round (T8, T9)
==================================================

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
