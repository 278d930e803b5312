Layout of the second mends (T35 to T40)
=======================================

Three more defects of the top were mended in the RTL: a transmit request queue that took a fifth
request into its four places, a reject set aside in the cycle before its port went down that made a
completion update without an arrival, and an abort on a port whose MAC takes no transmit words that
held every port's commands (fcb756e, 9697813). The partition's sources did not change, so P9 stays its
layout. Every top run below went from synthesis to the finished database at 6 to 8 threads in a build
of its own, and the figures are the flow's own unless the run is a sign-off.

The mended sources
------------------

T35 laid the mended sources out with the flow of 4e2f30b. The RTL adds 144 placed instances and 50 um2
at placement (the stash register's reject fields among them). T35 finished at setup +48.5 ps and hold
+6.3 ps, 54.8% utilization and 37 edges (40 tracks) over the router's reserve, against T34's 49 edges,
with the same settings.

The sign-off command's slack check on T35 (S57, ``--only slack,electrical``) failed hold by 1.5 ps at
FF in both modes, on five of port 0's MAC inputs, where the flow read +8.0 ps::

   fail hold/shift/FF: -0.001518 ns (at least 0), p0_rx_valid to u_port0/mac_rx_valid; 5 of 41663 endpoints miss

The data path reads the same in both (151.9 and 150.8 ps), but the clock arrives at port 0's
``clk_mac`` pin at 94.9 ps in sign-off and at 87.1 ps in the flow, almost all of it on the long wire
from the leaf buffer of ``clk_p0`` to the pin, which the two extractions read differently. Port 0 is
the farthest partition from the clock pins on the north edge. T34 had passed the same check at +4.5
ps. The top's ECO now repairs hold with 10 ps more uncertainty at the partitions' ``clk_mac`` pins and
takes it off after (c095126). T38, T35 with that ECO, added 197 hold cells, read hold +16.4 to +19.1 ps
on ``clk_p0`` to ``clk_p3`` in the flow, and passed the slack check (S58) at setup +52.9 ps and hold
+4.2 ps, the worst hold now on a shift link of ``clk_core``. S59 ran the rest of the layout and logic
checks on T38 (size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions) and all 19 passed.

Utilization
-----------

The top's utilization stays over the plan's 52% +- 2. Between placement (52.5% in T35) and the
finished database (54.8%) the top gains about 850 um2, of which 548 um2 are 7,735 hold cells. Of the
hold cells on T34's final netlist, 4,291 pad shift links (a flop's scan input), about 2,300 pad the
MAC inputs into the partitions, whose budgets count from the ideal clock edge while the partitions'
clocks come down from the north edge (169 ps of hold to make up at port 0 at FF), and 1,576 pad
functional data inputs. A sample of padded shift links on T35's tree read 2.7 to 18.9 ps of hold
slack at FF before repair: the links run between flops behind different clock gates, whose subtrees
differ by up to about 40 ps at FF with the derates, against a link's 25 ps or so.

Four changes were tried on T35, each to the finished database:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Utilization
     - Hold cells
     - Setup, hold (ps)
     - Overflow
   * - T35
     - none
     - 54.8%
     - 7,735
     - +48.5, +6.3
     - 37 edges, 40 tracks
   * - T36
     - setup repair and timed placement give slack beyond the margin for area
     - 54.9%
     - 7,818
     - +53.3, +6.2
     - 45 edges, 52 tracks
   * - T37
     - shift chains reordered with each leaf net's flops together and the leaves latest first
     - 55.1%
     - 8,437
     - +35.2, +6.1
     - 30 edges, 32 tracks
   * - T39
     - the tree's skew bound at 15 ps instead of 30
     - 54.8%
     - 7,735
     - +48.5, +6.3
     - 37 edges, 40 tracks
   * - T40
     - the standing trees evened out after they are built, bounded at 15 ps
     - 54.7%
     - 7,690
     - +37.1, +6.1
     - 68 edges, 75 tracks

T36 and T37 changed files that the partition's flow reads too, so their partition was laid out again
with the same change, and the top was timed with its new views. The slack for area (T36) left the top's
area 20 um2 higher. Leaf-ordered chains (T37) padded more shift links than the arrival order, because a leaf change
still crosses clock-gate subtrees and the order within a group no longer follows arrival. The tree
builder reports the same 27.3 ps skew for ``clk_core`` under a 15 ps bound as under 30 (T39), and its
tree is unchanged. Evening out the trees (T40) saved 45 hold cells and cost 11 ps of setup and 31
edges of global route. None of these was kept. The flow stays as in T38.

The sign-off of the mended sources (S60, S61, M15)
--------------------------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--record`` at cceb300 rebuilt the top to the same final netlist as T38
and ran the sign-off command on both levels and the project's checks. The partition passed (S60), and
the top's run stopped before its checks::

   SIGNOFF PASS tqe_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF ERROR: signoff/pending: tqe_top:floorplan:utilization must name one check of this configuration

A pending row keyed by a configuration's name must name one of the command's own checks, so the rows of
the project's floorplan and overflow checks are keyed ``floorplan:tqe_top`` and ``overflow:tqe_top``
(261d548), and the top's whole run was made again on the same layout (S61)::

   PASS  slack        36 of 36 items passed, 589 s
   PASS  ir           2 of 2 items passed, 2009 s
   PASS  drc          3 of 3 items passed, 2306 s
   SIGNOFF PASS tqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

S60 (P9) reads the same figures as S55: setup +327.4 ps and hold +10.6 ps, IR drop 0.19% and 0.21%,
coverage 98.9% and 96.3%, mutants 28 of 30 (20 of 20 in control). S61 (T38) reads setup +52.9 ps and
hold +4.2 ps, IR drop 1.60% (VDD) and 1.66% (VSS), 60.4 mW, coverage 99.0% of lines and 97.7% of
branches, and mutants 27 of 30 (18 of 20 in control), with the same five survivors as S56. Both runs
wrote their figures to ``runs/signoff.csv``. The bench in both is that of 808679d.

The project's checks on the same layouts (M15) fail at the top on the two targets that stay open and
pass otherwise::

   FAIL  utilization            54.9% (20120 of 36668 um2), target 52% +- 2.0
   FAIL  overflow  tqe_top: 40 tracks over the reserve on 37 edges

Every other item passed: the partition's floorplan check, the feed points, the scan shift of the ten
chains of the top (39,372 bits each) and of the partition's two (5,410 bits each) on the routed netlists
with no bit wrong, the four-state reset check at both levels, ``measure-port``, ``measure-top`` (flat
setup +52.0 ps at SS and hold +5.3 ps at FF, insertion delay 402.8 ps and skew 61.2 ps on
``clk_core`` flat, offsets 81.8 to 93.4 ps at SS, hold cells 4.96% of the top's cell area, SLVT 1.00%
of its instances) and ``measure-ir`` (1.79% on VDD and 1.87% on VSS summed over the levels).

The bench of S60 and S61 is that of 808679d. The later commits add the stress run, three review cases to
abort_stall, last_place and abort_free, and reject_stall, which kills the ``reject_serve`` mutant that S61
left alive. The sign-off command's function checks on them at 0a2394f (S62, S63) passed, with coverage
unchanged and 27 of 30 mutants caught at the top, 19 of 20 in control logic. ``make handoff`` collected
the 68 hand-off items of these layouts and read them back with none failed, and ``make ci`` in a fresh
clone with an empty HOME passed at 57d2642 in 2,767 s and at 22c85bd, with reject_stall, in 2,689 s.

The open targets, third round (T41 to T47)
-------------------------------------------

This round read T38's global routes and hold cells again and tried one change at a time, each to
the finished database, at 8 threads in a build of its own. Figures are the flow's own.

**Where the hold cells stand.** Of T38's 7,932 hold cells, 4,057 pad 3,500 shift links, 2,142 the MAC
inputs into the partitions, 1,394 other data inputs and 236 macro inputs. Every padded shift link runs
between flops behind different clock gates: of the 19,532 links, the 10,586 between flops of one gate
needed 2 cells in all, and 3,498 of the 8,946 between gates were padded. The capture clock of a padded
link arrives within -10 to +10 ps of its launch at FF, so the links are padded for the derates on the
two gates' own subtrees, not for skew. Most hold cells are single HB1 cells on small misses.

**Where the overflow stands.** The edges over the reserve lie in three places: the partition's
north-east corner at port 3 (x 114 to 118 um, y 212 to 227 um, horizontal), the interface strip east
of port 2 where port 2's command and write-data pins meet (y 138 to 140 and 153 to 154 um, vertical),
and three at the west column's channel edge. At the corner, the write-data slices of all four ports
and part of the merge spill from the crowded strip into the north strip west of x 116 um (3,800 cells
between x 60 and 116 um above port 3), so their wires turn round the partition's corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (on T38 unless given)
     - Utilization
     - Hold cells
     - Setup, hold (ps)
     - Overflow
   * - T41
     - reroute passes go on until four in a row bring no new low (kept)
     - 54.9%
     - 7,932
     - +51.5, +6.2
     - 30 edges, 35 tracks
   * - T42
     - port 3 mirrored north to south, so that its write-data pins face port 2's
     - 
     - 
     - 
     - 88 edges, 103 tracks; routing stopped
   * - T43
     - hold repair with HB3 and HB4 alone, which give more delay per area
     - 54.9%
     - 6,993
     - +50.5, +5.4
     - 40 edges, 46 tracks
   * - T44
     - the partitions' east edges on a gcell boundary (west strip 5.178 um)
     - 54.9%
     - 8,479
     - +9.0, +6.0
     - 37 edges, 42 tracks
   * - T45
     - T41 with the shift chains' windows grouped by clock gate, latest first
     - 54.9%
     - 7,834
     - +52.4, +6.4
     - 41 edges, 46 tracks
   * - T46
     - as T45, each gate's flops earliest first and the gates latest first
     - 54.8%
     - 7,615
     - +58.7, +6.2
     - 58 edges, 65 tracks
   * - T47
     - T41 with the ECO's spare setup slack given to area
     - 54.7%
     - 7,935
     - -3.2, +6.0
     - 30 edges, 35 tracks

In T38 the global route's passes stopped at the first pass that did not gain (35 edges, then 37),
while the router was still gaining. T41 lets them go on until four passes in a row bring no new low,
and they settle at 30 edges in ten passes of about 0.3 s each. T41 was kept (36ba3ce), and the sign-off
slack check on it (S64, ``--only slack,electrical``) passed at setup +57.7 ps and hold +4.2 ps.

T42 did not help the corner: with port 3 mirrored its command and transmit pins turn round the
corner instead, and new edges came at the channel between ports 2 and 3. Its detailed routing stopped
because the MAC pins on the west edge, on M4, fell off the M4 tracks once mirrored (``DRT-0073``, 272
pins). T43's larger delay cells padded the many small misses with more area than HB1 cells. T44 gave the
router whole gcells beside the partitions, but the moved outline drew a new global placement that
lost 40 ps of setup. T45 and T46 cut the links between gates from 8,946 to about 6,700, but links at
the windows' ends and between gates whose arrivals differ little still need a cell, so T46 saved 317
hold cells (25 um2) and lost 28 edges of global route. T47's area recovery saved 50 um2 and left one
path 3.2 ps short after routing. None of these reaches the targets, and only T41 was kept.

Together the measures that saved area (T46, T47) would take about 75 um2 off the 320 um2 that stand
between 54.9% and 54.0%. Moving the MAC inputs' padding into the partitions would take about 150 um2
more off the top, since the partitions' own registers set that hold, but it was not tried: it moves
area between the levels rather than saving it, and it would still leave the top over 54%.

One sign-off of both levels (S65, S66, M16)
--------------------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--record`` at b72e035 took 101 minutes on the build of T41 and P9,
with the model that follows both updates of a write's completion met by an abort and the arbiter_turn
test in the bench. It rebuilt the top's GDS and ran the sign-off command on both levels and then the
project's checks::

   SIGNOFF PASS tqe_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  utilization            54.9% (20120 of 36668 um2), target 52% +- 2.0
   FAIL  overflow  tqe_top: 35 tracks over the reserve on 30 edges

S65 (P9) reads the same figures as S60: setup +327.4 ps and hold +10.6 ps, IR drop 0.19% and 0.21%,
coverage 98.9% and 96.3%, mutants 28 of 30 (20 of 20 in control). S66 (T41) reads setup +57.7 ps and
hold +4.2 ps, IR drop 1.60% (VDD) and 1.66% (VSS), 60.4 mW, coverage 99.0% of lines and 97.7% of
branches, and mutants 28 of 30 (19 of 20 in control); arbiter_turn, in the ``reset_core`` run, caught
the round robin mutant. Both runs wrote their figures to ``runs/signoff.csv``.

The project's checks on the same layouts (M16) fail at the top on the two open targets and pass
otherwise: the partition's floorplan check, the feed points, the scan shift of the ten chains of the
top (39,372 bits each) and of the partition's two (5,410 bits each) with no bit wrong, the four-state
reset check at both levels, ``measure-port``, ``measure-top`` (flat setup +54.5 ps at SS and hold +6.1
ps at FF in both modes, insertion delay 405.9 ps on ``clk_core`` and skew up to 63.5 ps across the
levels at SS, offsets 79.3 to 94.4 ps at SS, hold cells 4.96% of the top's cell area, SLVT 1.00% of its
instances) and ``measure-ir`` (1.79% on VDD and 1.87% on VSS summed over the levels). The offsets and
the flat figures moved by a few picoseconds from M15 because the ECO's routes differ after the longer
reroute. ``make handoff`` then collected the 68 hand-off items of these layouts and read them back with
none failed.
