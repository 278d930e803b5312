ABTS ECO of release 1.6 (E1, E2)
================================

Release 1.6 adds the exchange abort (design review R2-4 and the abort rows A-1 to A-9) to release 1.5
as a functional ECO on its routed databases. E1 is the partition's ECO stage and E2 the top's, both
run in the working build at commit d14ab9e on release 1.5's databases rebuilt from b589d8e (their
final DEFs equal R7's: md5 9eca1f4b... for the partition and 4551c251... for the top). The RTL is that
of eco/abts/rtl.patch (d9350ba).

Method
------

The patched copy is synthesized with the release's script. The ECO stage of each level compares the
release and new synthesized netlists at every compare point (register inputs, output ports, inputs of
macros, partitions and clock gates) by random simulation, then by identical cone structure, then by
proofs in ABC. Each changed point gets its cone from the new netlist, copied down to nets of the
layout with the same function, and the whole patched netlist is proved against the new one before the
layout is touched. A first port run that accepted rewired nets on simulation alone left 51 points
wrong, which that proof now catches. New flops are scan flops on a nearby leaf of their clock tree and
go into their domain's chain next to the nearest flop. The new clock gate of the top taps the tree one
level above its leaf, with buffers of a dozen flops each. Dead gates are swept, new cells are
legalized with every other cell locked, only the touched nets are routed again, and timing is
repaired on extracted wires in rounds.

Before the top's patch, a stage of its own puts the clock tree's rule back on ``clknet_0__19920_``
(below).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - E1, ``tqe_port``
     - E2, ``tqe_top``
   * - compare points, changed or new
     - 1,208 of 5,738
     - 1,250 of 21,361
   * - registers added, clock gates added
     - 4, 0
     - 72, 1
   * - cells copied by the patch, cells swept
     - 472, 347
     - 3,347, 2,418
   * - frozen check: cells added, removed, resized, moved; nets rerouted
     - 502, 347, 6, 1; 1,532
     - 4,533, 2,418, 441, 171; 11,498
   * - scan chains (flops), before and after
     - ``clk_core`` 2,556 to 2,560, ``clk_mac`` 2,647
     - ``clk_core`` 17,352 to 17,424, ``clk_reg`` 89
   * - repair rounds on extracted wires: setup at SS before each (ps)
     - -109.8, +20.5
     - -1,612.8, -151.1, -57.1, -44.7, -15.5, +7.4
   * - setup at SS, hold at FF, the stage's final (ps)
     - +21.8, +12.2
     - +7.4, +6.7
   * - release 1.5 at sign-off (ps, S32 and S33)
     - +258.4, +11.4
     - +93.5, +1.9
   * - global-route overflow (tracks), route violations
     - 0, 0
     - 41 on 40 edges, 0
   * - stage run time
     - 9 min, about 7 of them computing the patch
     - about 12 min

The first setup figure of each level is the patched layout before any repair. The new logic lies on
the command arbiter's ready path and on the tracker's read slot, and the top needed six rounds. The
fourth rerouted 1,553 nets and left the global route 41 tracks over the reserve, which the later
rounds did not clear. Detailed routing is clean at both levels.

The patch is larger than the logic that synthesis adds (59 cells at the partition, 433 at the top).
At the top the prover left 254 cones of the free list's ``in_use`` bits undecided, so they were copied,
and the tracker's ``failed`` and ``orphan`` arrays changed bit by bit. Both levels miss the ECO's own
``cells_added`` goal of 2% of the release's placed instances (334 and 1,126), which stands in the
pending list.

Frozen check
------------

``signoff/frozen_except.py`` writes each ECO configuration's [frozen] table from its fixed part and a
comparison of the two DEFs. With it, ``signoff run --only frozen`` passed at both levels on E1 and E2:
ports, outline, pins, pin order, placement and clock tree, 7 of 7 items, with 348 and 2,589 cells
under except (removed or moved) and 4 and 72 new clock sinks.

Clock rule
----------

Release 1.5's relief took ``CTS_NDR_0`` off one clock net. It is ``clknet_0__19920_``, the root net of
the ``clk_core`` branch behind merge lane 0's entry clock gate (161 registers), and not the root net of
``clk_core``, as the seventh overflow round called it (``clknet_0_clk_core`` kept its rule). Its
level-two buffer stands at x 174.80, y 119.07 um, under the M8 VDD strap (y 118.88 to 120.48 um) at
the west macro column's east edge, where the stacked vias of each macro-grid M5 strap leave M6 pads
at y 119.458 to 119.902 um. M6 is the only horizontal clock layer over the column, so the gcell row
had two free M6 tracks and the rule counts the net as three.

``flow/tqe_top/eco_clock_rule.tcl`` reads the release database, puts the rule back and routes the net
again with the global-route stage's layer settings. The route now crosses the column on M6 at y
124.4 to 125.0 um, between straps, and comes down through the strap's band on M7 at x 172.88 um. The
grid and every cell are unchanged, and three neighbouring nets' wires moved. The stage stops on any
overflow, route violation or gap under the rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - After the stage
   * - rule on ``clknet_0__19920_``
     - none
     - CTS_NDR_0 (also in E2's final DEF)
   * - least gap to neighbours on M6 and M7 (rule 64 nm)
     - 32 and 32 nm
     - 66 and 74 nm
   * - global-route overflow, route violations
     - 0 (rule off), 0
     - 0, 0
   * - ``clk_core`` setup and hold at SS (ps)
     - +87.2, +18.5
     - +87.2, +18.6
   * - ``clk_core`` setup and hold at FF (ps)
     - +376.6, +6.8
     - +376.6, +6.8
   * - the branch's registers, worst setup as capture / launch at SS (ps)
     - +638.1 / +254.0
     - +638.0 / +254.0
   * - the branch's registers, worst hold as capture / launch at FF (ps)
     - +9.4 / +7.8
     - +9.4 / +7.7

The gaps were measured on the clock-rule stage's database against signal and supply wires, not
against pins or obstructions, and not again after E2. Relief keeps the rule-removal step only under
the name that release 1.5's global-route stages call (b589d8e), so that release 1.5 rebuilds as
released. A rebuild of both levels with that change gave the same final DEFs as R7.

Sign-off of E1 (S34)
--------------------

``signoff run signoff/tqe_port_eco.toml`` on E1 in the working build at b24cfe6: 26 checks passed,
among them frozen, rtl (the ECO'd netlist against the patched RTL), slack (+36.9 ps setup, +11.4 ps
hold), drc, lvs, ir, gatesim, bench, coverage and mutants. Three failed:

::

   ERROR equiv        4 of 5 items passed, 1096 s
           error registers: 76 of 5207 registers' next states are undecided: u_rx_fifo.g_row[0].entry[134], ...
   FAIL  goals        1 of 2 items passed, 0 s
           fail cells_added: 502 (at most 334)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tqe_port_eco: run once with --record, and commit it

The undecided registers are bit 134 of every row of the receive FIFO, whose write-data nets the patch
rewired. The ECO stage's own proof of the patched netlist against the new one left 12 points
undecided at the partition, and the project's equivalence rule found the two equal; neither stands in
for the sign-off command's check. The equiv and goals misses stand in ``signoff/pending``.

S35 is the same run with ``--record``, after the two misses were listed as pending: SIGNOFF OPEN,
26 checks passed, equiv (76 registers undecided again) and goals open, and its figures written to
``runs/signoff.csv``.

Top sign-off S36 and E3
-----------------------

S36 ran ``signoff run signoff/tqe_top_eco.toml --record`` on E2 and was stopped after 16 of its
checks, once two failures were clear; it recorded nothing.

::

   FAIL  parasitics   0 of 3 items passed, 390 s
           fail SS: 184 of 62013 loaded nets have no or partial parasitics (unrouted or open?):
           _28215_, eco_clock_branch_0, eco_clock_branch_1, eco_clock_branch_2, eco_clock_branch_3 and 179 more
   FAIL  electrical   11 of 13 items passed, 391 s
           fail slew/func/SS: 1 pins over; worst u_cmd_arbiter.xrdy_sid[15]$_DFF_P_/D 0.3237 ns (at most 0.32)

Frozen, slack (36 of 36), corners, macros, lvs and routing had passed. The nets without parasitics
are those of the 72 new flops, which are all routed in the DEF. The ECO had created them with plain
names (``u_cmd_arbiter.abts_port[1]$_DFF_P_``) where the release database holds its registers with
the bus index escaped (``u_cmd_arbiter.header_port\[1\]$_DFF_P_``), and the extraction and the
netlist then named their pins differently. The partition's four new registers have no bus index,
which is why S34 and S35 passed parasitics.

E3 is the top's ECO stage at a22562d on the same patch, with the names escaped. The stage now also
routes once more after its repair rounds and measures the overflow afresh: 0 tracks on 0 edges. The
41 tracks of E2 were the fourth round's figure, which the stage had kept although the later rounds
routed with none. Relief on the ECO's own cells therefore had nothing to do. Timing, cells and the
frozen figures are E2's (setup +7.4 ps, hold +6.7 ps, 0 violations).

S37 ran the top's sign-off with ``--record`` on E3: SIGNOFF FAIL, 26 checks passed, with setup +11.9 ps and hold +1.4 ps, among them equiv
(6 of 6, the ECO'd netlist against the new synthesized one), rtl, frozen, parasitics, slack (36 of
36), drc, lvs, ir, power, gatesim, bench, coverage and mutants. Failed and open:

::

   FAIL  clocks       14 of 16 items passed, 1062 s
           fail slew/func/TT: 61.331 ps (at most 60), u_cmd_arbiter.abts_rxid_high[7]$_DFF_P_/CLK; 1 of 17513 pins over
   FAIL  electrical   11 of 13 items passed, 318 s
           fail slew/func/SS: 1 pins over; worst u_cmd_arbiter.xrdy_sid[15]$_DFF_P_/D 0.3237 ns (at most 0.32)
   OPEN  levels       0 of 1 items passed, 0 s
           fail tqe_port: build/signoff/tqe_port_eco/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 3 items passed, 0 s
           fail cells_added: 4533 (at most 1126)

E4 (9fa556c) ends the top's ECO stage with a repair of slew and load at a 10% margin (21 cells new
or resized; setup +7.4 ps, hold +6.8 ps). E5 also built the new clock gate's branch buffers one size
up from the start: the repair rounds then took another course and stopped at -51.3 ps setup after
six rounds, so that version was dropped. E6 sizes those buffers up only after the repair rounds, in
the last step with the slew repair.

S38 ran the top's sign-off with ``--record`` on E6: SIGNOFF OPEN, 28 checks passed, among them
equiv, rtl, frozen, parasitics, electrical, clocks, slack (+11.9 ps setup, +1.4 ps hold), drc, lvs,
ir, gatesim and mutants. Open:

::

   OPEN  levels       0 of 1 items passed, 0 s
           fail tqe_port: build/signoff/tqe_port_eco/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 3 items passed, 0 s
           fail cells_added: 4543 (at most 1126)

The figures of S35 and S38 are in ``runs/signoff.csv``. Not run on these layouts: the project's own
checks and measurements (floorplan, overflow check, scan shift on the routed netlists, four-state
check of the netlists, flat timing, clock trees, offsets, hold and SLVT shares, IR summed) and a
release run of release 1.6 from a clean clone.

.. list-table:: Timing before and after the ECO, sign-off at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - Level
     - Release 1.5
     - Release 1.6 ECO, working build
   * - ``tqe_port``
     - +258.4 / +11.4 (S32)
     - +36.9 / +11.4 (S35)
   * - ``tqe_top``
     - +93.5 / +1.9 (S33)
     - +11.9 / +1.4 (S38)
