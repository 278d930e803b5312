Runs
====

Every run that decided something, in order. Setup is the worst negative-or-positive slack at SS, hold
the worst at FF, both in ps and from the flow's own reports unless the stage is sign-off. Overflow is
the global router's figure in tracks over its reserve, after the first route and, where two or three are given, after the repair and after the further passes. The area is standard-cell area without tap and fill cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - ``tqe_port``, depth 8
     - 52c8b67
     - placement
     - +162.1 (``clk_mac``)
     - 0
     - +9.9
     - 
     - 
     - 2,396
   * - T1
     - ``tqe_top``, trial
     - 52c8b67
     - placement
     - +103.5 (``clk_core``)
     - 0
     - +8.0
     - 
     - 
     - 
   * - P2
     - ``tqe_port``, depth 12
     - fb07e8a
     - GDS
     - +258.7 (``clk_mac``)
     - 0
     - +11.7
     - 15
     - 0
     - 3,022
   * - T2
     - ``tqe_top``
     - fb07e8a
     - GDS
     - +151.6 (``clk_core``)
     - 0
     - +5.3
     - 136
     - 0
     - 10,892
   * - S1
     - ``tqe_port``, sign-off of P2
     - 1dc826d
     - sign-off
     - +273.0
     - 0
     - +10.4
     - 
     - 0
     - 3,022

   * - S2
     - ``tqe_top``, sign-off of T2
     - 7cb2ec0 (working tree)
     - sign-off
     - +101.4
     - 0
     - +7.9
     - 
     - 2,235
     - 10,892

   * - S3
     - ``tqe_port``, rebuilt and signed off
     - e85d0ae
     - sign-off
     - +259.3
     - 0
     - +11.3
     - 
     - 0
     - 3,131

   * - P4
     - ``tqe_port``
     - a63ef0a
     - GDS
     - +241.4 (``clk_mac``)
     - 0
     - +12.5
     - 12
     - 0
     - 3,131
   * - T4
     - ``tqe_top``
     - a63ef0a
     - GDS
     - +123.2 (``clk_core``)
     - 0
     - +7.7
     - 110
     - 0
     - 10,810
   * - S4
     - ``tqe_port``, sign-off of P4
     - a63ef0a
     - SIGNOFF PASS
     - +259.3
     - 0
     - +11.3
     - 
     - 0
     - 3,131

   * - S5
     - ``tqe_top``, sign-off of T4
     - a63ef0a
     - SIGNOFF PASS
     - +126.5
     - 0
     - +5.8
     - 
     - 0
     - 10,833
   * - T5
     - ``tqe_top``, pointer table moved
     - working tree of 6b5db2f
     - route, 349 violations; finish stopped (RCX-0577)
     - 
     - 
     - 
     - 4 / 71
     - 349
     - 
   * - T6a
     - ``tqe_top``, pointer pins between M5 tracks
     - working tree of 6b5db2f
     - route
     - 
     - 
     - 
     - 29 / 54
     - 0
     - 
   * - T6b
     - ``tqe_top``, pointer table facing east
     - working tree of 6b5db2f
     - route
     - 
     - 
     - 
     - 3 / 51
     - 314
     - 
   * - T6c
     - ``tqe_top``, half-density band east of the partitions
     - working tree of 6b5db2f
     - route
     - 
     - 
     - 
     - 26 / 34
     - 0
     - 
   * - T6d
     - ``tqe_top``, density 0.58, hold repaired once
     - working tree of c0a43b6
     - GDS
     - +119.4 (``clk_core``)
     - 0
     - +4.5
     - 25 / 18
     - 0
     - 10,804
   * - T6e
     - ``tqe_top``, band 16 um
     - working tree of c0a43b6
     - GDS
     - +73.9 (``clk_core``)
     - 0
     - +3.2
     - 112 / 1,811
     - 0
     - 10,985
   * - T6f
     - ``tqe_top``, density 0.54, inputs' hold in the ECO
     - working tree of c0a43b6
     - GDS
     - +124.8 (``clk_core``)
     - 0
     - +4.2
     - 4 / 44
     - 0
     - 10,720
   * - T6g
     - ``tqe_top``, T6f routed again after repair
     - working tree of c0a43b6
     - GDS
     - +119.4 (``clk_core``)
     - 0
     - +3.8
     - 4 / 47
     - 0
     - 10,721
   * - T6h
     - ``tqe_top``, T6f with 2.16 um macro gaps
     - working tree of c0a43b6
     - GDS
     - +129.1 (``clk_core``)
     - 0
     - +3.2
     - 14 / 50
     - 0
     - 10,676
   * - T6i
     - ``tqe_top``, T7 with a reserve of a fifth
     - working tree of c0a43b6
     - GDS
     - +142.9 (``clk_core``)
     - 0
     - +4.1
     - 18 / 31
     - 0
     - 10,583
   * - T7
     - ``tqe_top``
     - c0a43b6
     - GDS
     - +115.7 (``clk_core``)
     - 0
     - +3.5
     - 22 / 32
     - 0
     - 10,583
   * - P5
     - ``tqe_port``, in R1
     - 6170181
     - GDS
     - +241.4 (``clk_mac``)
     - 0
     - +12.5
     - 
     - 0
     - 3,131
   * - S6
     - ``tqe_port``, sign-off in R1
     - 6170181
     - SIGNOFF PASS
     - +259.3
     - 0
     - +11.3
     - 
     - 0
     - 3,131
   * - S7
     - ``tqe_top``, sign-off of T7 in R1
     - 6170181
     - SIGNOFF FAIL (record only)
     - +117.1
     - 0
     - +4.1
     - 
     - 0
     - 10,583
   * - S8
     - ``tqe_port``, ``--release`` in R1
     - 8ccbeb7
     - SIGNOFF PASS
     - +259.3
     - 0
     - +11.3
     - 
     - 0
     - 3,131
   * - S9
     - ``tqe_top``, ``--release`` in R1
     - 8ccbeb7
     - SIGNOFF PASS
     - +117.1
     - 0
     - +4.1
     - 
     - 0
     - 10,583
   * - T8a to T8x
     - ``tqe_top``, 24 global-route experiments (``top_overflow.rst``)
     - working trees of 9ed275f and dc05aea
     - global route
     - -19.5 to +163.3 (``clk_core``)
     - 
     - 
     - first 12 to 3,963, after repair 22 to 3,927
     - 
     - 
   * - T9
     - ``tqe_top``, crosstalk cures off
     - dc05aea
     - GDS
     - +178.6 (``clk_core``)
     - 0
     - +1.5
     - 18 / 22
     - 0
     - 9,896
   * - S10
     - ``tqe_top``, sign-off of T9 with ``--record``
     - dc05aea
     - SIGNOFF FAIL (levels only)
     - +180.1
     - 0
     - +0.1
     - 
     - 0
     - 9,896
   * - S11
     - ``tqe_port``, sign-off in T9's build
     - dc05aea
     - SIGNOFF PASS
     - +259.3
     - 0
     - +11.3
     - 
     - 0
     - 3,131
   * - S12
     - ``tqe_port``, ``--release`` in R2
     - e96974c
     - SIGNOFF PASS
     - +259.3
     - 0
     - +11.3
     - 
     - 0
     - 3,131
   * - S13
     - ``tqe_top``, ``--release`` in R2
     - e96974c
     - SIGNOFF PASS
     - +180.1
     - 0
     - +0.1
     - 
     - 0
     - 9,896
   * - T10a
     - ``tqe_top``, 63 global-route draws and experiments (``top_overflow.rst``, third round)
     - working trees of 4997704
     - global route
     - +31.1 to +163.9 (``clk_core``)
     - 
     - 
     - after repair 7 to 1,279
     - 
     - 
   * - T10
     - ``tqe_top``, room around cells, port buffers held
     - 46a78ee
     - GDS
     - +88.5 (``clk_core``)
     - 0
     - +3.8
     - 3 / 8
     - 0
     - 9,919
   * - S14
     - ``tqe_top``, sign-off of T10 with T9's GDS left in the build
     - 46a78ee
     - SIGNOFF FAIL (drc, lvs: the GDS was not rebuilt)
     - +96.7
     - 0
     - +4.0
     - 
     - 
     - 9,919
   * - S15
     - ``tqe_top``, sign-off of T10 with ``--record``
     - 46a78ee
     - SIGNOFF PASS
     - +96.7
     - 0
     - +4.0
     - 
     - 0
     - 9,919
   * - S16
     - ``tqe_port``, ``--release`` in R3
     - 7f118cb
     - SIGNOFF PASS
     - +259.3
     - 0
     - +11.3
     - 
     - 0
     - 3,131
   * - S17
     - ``tqe_top``, ``--release`` in R3
     - 7f118cb
     - SIGNOFF PASS
     - +96.7
     - 0
     - +4.0
     - 
     - 0
     - 9,919
   * - T11a
     - ``tqe_top``, 35 global-route draws and experiments (``top_overflow.rst``, fourth round)
     - working trees of 94b5a48
     - global route
     - +45.2 to +158.0 (``clk_core``)
     - 
     - 
     - after the repair 1 to 108
     - 
     - 
   * - T11
     - ``tqe_top``, further passes of the incremental route
     - 2d60751
     - GDS
     - +88.4 (``clk_core``)
     - 0
     - +3.1
     - 3 / 8 / 3
     - 0
     - 9,918
   * - S18
     - ``tqe_top``, sign-off of T11 with ``--record``
     - 2d60751
     - SIGNOFF PASS
     - +96.8
     - 0
     - +2.6
     - 
     - 0
     - 9,918
   * - S19
     - ``tqe_port``, ``--release`` in R4
     - b6a6508
     - SIGNOFF PASS
     - +259.3
     - 0
     - +11.3
     - 
     - 0
     - 3,131
   * - S20
     - ``tqe_top``, ``--release`` in R4
     - b6a6508
     - SIGNOFF PASS
     - +96.8
     - 0
     - +2.6
     - 
     - 0
     - 9,918
   * - T12a
     - ``tqe_top``, 29 global-route probes (``top_overflow.rst``, fifth round)
     - working trees of d69492a
     - global route
     - +36.2 to +136.1 (``clk_core``)
     - 
     - 
     - after the passes 3 to 27; 4 routes failed
     - 
     - 
   * - S21
     - ``tqe_top``, ``--release`` on T11 with the overflow row pending
     - 99fca96
     - SIGNOFF PASS
     - +96.8
     - 0
     - +2.6
     - 
     - 0
     - 9,918
   * - T12b
     - ``tqe_top``, relief probes on five draws (``top_overflow.rst``, sixth round)
     - working trees of e700647
     - global route
     - +53.1 to +114.6 (``clk_core``)
     - 
     - 
     - after the passes 3 to 15, after relief 0 (one draw 1 before moves along the edges)
     - 
     - 
   * - T13
     - both levels, relief at both (``top_overflow.rst``, sixth round)
     - fe09c00
     - GDS
     - +82.1 (``clk_core``)
     - 0
     - +7.0
     - partition 12 / 2 / 0; top 12 / 15 / 12 / 5 after relief
     - 0
     - 9,890
   * - T14
     - ``tqe_top``, relief at the top; the partition is P5
     - fac86d7
     - GDS
     - +88.4 (``clk_core``)
     - 0
     - +3.8
     - 3 / 8 / 3 / 0 after relief; partition 12 / 2
     - 0
     - 9,919
   * - S22
     - ``tqe_top``, sign-off of T14 with ``--record``
     - fac86d7
     - SIGNOFF FAIL (levels: no run of the partition had judged its rebuilt GDS)
     - +97.1
     - 0
     - +3.0
     - 
     - 0
     - 9,919
   * - S23
     - ``tqe_port``, sign-off of P5 with ``--record``
     - fac86d7
     - SIGNOFF PASS
     - +259.3
     - 0
     - +11.3
     - 
     - 0
     - 3,131
   * - S24
     - ``tqe_top``, sign-off of T14 with ``--record``, after S23
     - fac86d7
     - SIGNOFF PASS
     - +97.1
     - 0
     - +3.0
     - 
     - 0
     - 9,919
   * - T15a
     - ``tqe_top`` on T13's partition, two blockages at port 3's north-east corner (``top_overflow.rst``)
     - working trees of fac86d7
     - global route
     - 
     - 
     - 
     - after relief 1, 0, 0 over three draws (band); 8 (corner, stopped)
     - 
     - 
   * - S25
     - ``tqe_port``, ``--release`` in R5
     - 468dfc7
     - SIGNOFF PASS
     - +259.3
     - 0
     - +11.3
     - 2 (the overflow check fails)
     - 0
     - 3,131
   * - S26
     - ``tqe_top``, ``--release`` in R5
     - 468dfc7
     - SIGNOFF PASS
     - +97.1
     - 0
     - +3.0
     - 0
     - 0
     - 9,919
   * - T15b
     - ``tqe_top`` on P6 with the north band, probes of the last edge's clock net (``top_overflow.rst``, seventh round)
     - working trees of fac86d7
     - global route
     - +76.3 (``clk_core``)
     - 
     - 
     - after the passes 5; after four rounds of relief 1; rule off the root net 4 of the 5
     - 
     - 
   * - T16
     - both levels, relief at both, north band, rule relief (``top_overflow.rst``, seventh round)
     - eae1a19
     - GDS
     - +87.2 (``clk_core``)
     - 0
     - +6.9
     - partition 12 / 2 / 0 (P6); top 6 / 24 / 5 / 0 after relief
     - 0
     - 9,934
   * - S27
     - ``tqe_port``, sign-off of P6 with ``--record``
     - eae1a19
     - SIGNOFF PASS
     - +258.4
     - 0
     - +11.4
     - 0
     - 0
     - 3,131
   * - S28
     - ``tqe_top``, sign-off of T16 with ``--record``
     - eae1a19
     - SIGNOFF FAIL (the DEF reader stopped on the soft partial band)
     - 
     - 
     - 
     - 
     - 
     - 
   * - S29
     - ``tqe_top``, sign-off of T16 with ``--record``, band dropped at finish
     - 891a665
     - SIGNOFF PASS
     - +93.5
     - 0
     - +1.9
     - 0
     - 0
     - 9,934
   * - S30
     - ``tqe_port``, ``--release`` in R6
     - b4b3842
     - SIGNOFF PASS
     - +258.4
     - 0
     - +11.4
     - 0
     - 0
     - 3,131
   * - S31
     - ``tqe_top``, ``--release`` in R6
     - b4b3842
     - SIGNOFF FAIL (record: wire length against T14's recorded figure)
     - +93.5
     - 0
     - +1.9
     - 0
     - 0
     - 9,934
   * - S32
     - ``tqe_port``, ``--release`` in R7
     - 5e7d4ad
     - SIGNOFF PASS
     - +258.4
     - 0
     - +11.4
     - 0
     - 0
     - 3,131
   * - S33
     - ``tqe_top``, ``--release`` in R7
     - 5e7d4ad
     - SIGNOFF PASS
     - +93.5
     - 0
     - +1.9
     - 0
     - 0
     - 9,934
   * - E1
     - ``tqe_port``, ABTS ECO on P6
     - d14ab9e
     - ECO finished
     - +21.8
     - 0
     - +12.2
     - 0
     - 0
     - 3,147
   * - E2
     - ``tqe_top``, ABTS ECO on T16
     - d14ab9e
     - ECO finished
     - +7.4
     - 0
     - +6.7
     - 41
     - 0
     - 10,135
   * - S34
     - ``tqe_port``, E1
     - d14ab9e
     - SIGNOFF FAIL: equiv (76 registers undecided), goals (cells added), record (no row)
     - +36.9
     - 0
     - +11.4
     - 0
     - 0
     - 3,147
   * - S35
     - ``tqe_port``, E1, ``--record``
     - fe981b7
     - SIGNOFF OPEN: equiv and goals open (pending)
     - +36.9
     - 0
     - +11.4
     - 0
     - 0
     - 3,147
   * - S36
     - ``tqe_top``, E2, ``--record``, stopped
     - fe981b7
     - stopped after 16 checks: parasitics (184 nets of new flops) and electrical (one slew) failed
     - 
     - 
     - 
     - 41
     - 
     - 10,135
   * - E3
     - ``tqe_top``, ABTS ECO on T16, names escaped
     - a22562d
     - ECO finished
     - +7.4
     - 0
     - +6.7
     - 0
     - 0
     - 10,135
   * - S37
     - ``tqe_top``, E3, ``--record``
     - a22562d
     - SIGNOFF FAIL: clocks (one clock pin's slew at TT), electrical (one slew); levels and goals open
     - +11.9
     - 0
     - +1.4
     - 0
     - 0
     - 10,135
   * - E4
     - ``tqe_top``, ECO with a last slew repair
     - 9fa556c
     - ECO finished
     - +7.4
     - 0
     - +6.8
     - 0
     - 0
     - 
   * - E5
     - ``tqe_top``, branch buffers sized up before the repair
     - 
     - ECO finished, dropped
     - -51.3
     - -2,762.6
     - +7.2
     - 0
     - 0
     - 
   * - E6
     - ``tqe_top``, branch buffers sized up after the repair
     - 17c0740
     - ECO finished
     - +7.4
     - 0
     - +6.4
     - 0
     - 0
     - 
   * - S38
     - ``tqe_top``, E6, ``--record``
     - 17c0740
     - SIGNOFF OPEN: levels (the partition's run is open) and goals (cells added) open, 28 passed
     - +11.9
     - 0
     - +1.4
     - 0
     - 0
     - 
   * - R8
     - both, release run of 76681e6
     - 76681e6
     - ECO stages (DEFs equal E1 and E6), stopped at the partition's sign-off
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - E7
     - ``tqe_port``, ECO with dead cells reused within 10 um
     - ce6c7eb
     - ECO finished
     - +16.1
     - 0
     - +11.8
     - 0
     - 0
     - 3,147
   * - E8
     - ``tqe_top``, ECO with dead cells reused within 10 um
     - ce6c7eb
     - ECO finished, dropped
     - +0.7
     - 0
     - +3.4
     - 0
     - 0
     - 
   * - S39
     - ``tqe_port``, E7, ``--record``
     - ce6c7eb
     - SIGNOFF OPEN: equiv open (tool's miss), 27 passed
     - +34.8
     - 0
     - +11.0
     - 0
     - 0
     - 3,147
   * - E9
     - ``tqe_top``, ECO on E7's views, no reuse
     - 6fc9f82
     - ECO finished
     - +3.3
     - 0
     - +7.3
     - 0
     - 0
     - 
   * - S40
     - ``tqe_top``, E9, ``--record``, stopped
     - 6fc9f82
     - stopped after 19 checks: slack (-1.3 ps hold into port 1's scan input) and electrical failed
     - 
     - 
     - -1.3
     - 0
     - 
     - 
   * - E10
     - ``tqe_top``, E9 with the partition inputs padded
     - ce7bb26
     - ECO finished
     - +3.6
     - 0
     - +7.3
     - 0
     - 0
     - 
   * - S41
     - ``tqe_port``, E7, ``--record``
     - ce7bb26
     - SIGNOFF OPEN: equiv open (tool's miss), 27 passed
     - +34.8
     - 0
     - +11.0
     - 0
     - 0
     - 3,147
   * - S42
     - ``tqe_top``, E10, ``--record``
     - ce7bb26
     - SIGNOFF FAIL: electrical (new gate's branch slew); levels and goals open, 27 passed
     - +14.7
     - 0
     - +5.2
     - 0
     - 0
     - 10,194
   * - E11
     - ``tqe_top``, E10 with the new clock gate at ICGx4
     - bece00b
     - ECO finished
     - +3.6
     - 0
     - +6.6
     - 0
     - 0
     - 
   * - E12
     - ``tqe_top``, E11 with the gate tapped three levels up
     - 6d0d6ef
     - stopped: 3,051 route violations
     - 
     - 
     - 
     - 0
     - 3,051
     - 

   * - S43
     - ``tqe_top``, E11, ``--record``
     - 382072a
     - SIGNOFF FAIL: levels (partition GDS written again after S41); goals open, 28 passed
     - +14.5
     - 0
     - +5.2
     - 0
     - 0
     - 10,194
   * - S44
     - ``tqe_port``, E7, ``--record``
     - 382072a
     - SIGNOFF OPEN: equiv open (tool's miss), 27 passed
     - +34.8
     - 0
     - +11.0
     - 0
     - 0
     - 3,147
   * - S45
     - ``tqe_top``, E11, ``--only levels``
     - 382072a
     - SIGNOFF PARTIAL: levels open (the partition is open)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P7
     - ``tqe_port``, sources with the abort
     - 9c28e66
     - finished
     - +223.0
     - 0
     - +11.8
     - 0
     - 0
     - 3,166
   * - T17
     - ``tqe_top``, abort alone, on P7's views
     - 9c28e66
     - finished
     - +133.0
     - 0
     - +3.4
     - 7, 1
     - 0
     - 9,972
   * - P8
     - ``tqe_port``, constant registers removed
     - 1cf2094
     - finished
     - +291.7
     - 0
     - +11.7
     - 0
     - 0
     - 3,045
   * - S46
     - ``tqe_port``, P8
     - 1cf2094
     - SIGNOFF FAIL: structure (two constant outputs), record; 26 passed
     - +296.0
     - 0
     - +10.9
     - 0
     - 0
     - 3,045
   * - T18
     - ``tqe_top``, abort alone, on P8's views
     - 64854db
     - finished
     - +79.6
     - 0
     - +6.3
     - 5, 0
     - 0
     - 9,937
   * - S47
     - ``tqe_top``, T18
     - 64854db
     - SIGNOFF FAIL: crossings and constrained (the constant outputs), levels, record; 26 passed
     - +81.3
     - 0
     - +4.0
     - 0
     - 0
     - 9,937
   * - P9
     - ``tqe_port``, output registers of the constant bits kept
     - c4ec716
     - finished
     - +319.9
     - 0
     - +10.7
     - 0
     - 0
     - 3,059
   * - T19
     - ``tqe_top``, per-port command staging
     - 1f99333
     - stopped in global-route relief
     - +36.4 (tree)
     - 0
     - 
     - 59
     - 
     - 
   * - T20
     - ``tqe_top``, and the builder's set-aside
     - dc3c01d
     - stopped in global-route relief
     - +33.6 (tree)
     - 0
     - 
     - 419, 116, 142 edges
     - 
     - 10,648 (tree)
   * - T21
     - ``tqe_top``, T20 at placement density 0.58
     - dc3c01d
     - stopped in global-route relief
     - 
     - 
     - 
     - 154, 122, 145 edges
     - 
     - 
   * - T22
     - ``tqe_top``, T20 without the west strip's rows
     - dc3c01d
     - global route failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - T23
     - ``tqe_top``, T20 without rows at the channels' west ends
     - dc3c01d
     - stopped in global-route relief
     - 
     - 
     - 
     - 273, 98, 115 edges
     - 
     - 
   * - T24
     - ``tqe_top``, T23 with a larger band at port 3's corner
     - dc3c01d
     - stopped in global-route relief
     - +14.8 (tree)
     - 0
     - 
     - 258, 98, 104 edges
     - 
     - 10,701 (tree)
   * - S48
     - ``tqe_port``, P9, ``--record``
     - de6653f
     - SIGNOFF PASS: 27 passed
     - +327.4
     - 0
     - +10.6
     - 0
     - 0
     - 3,059
   * - T25
     - ``tqe_top``, the builder's read-ahead
     - de6653f
     - stopped in global-route relief
     - +34.1 (tree)
     - 0
     - 
     - 181, 129 edges
     - 
     - 10,930 (tree)
   * - S49
     - ``tqe_top``, ``--only lock,design,bench,coverage,mutants``
     - c9c76dd
     - SIGNOFF FAIL: mutants 25 of 30 over all modules; lock, design, bench and coverage passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - S50
     - ``tqe_top``, ``--only lock,design,bench,coverage,mutants``
     - 87a3f01
     - SIGNOFF PARTIAL: the five checks passed, mutants 27 of 30 and 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - T26
     - ``tqe_top``, shared beat buses
     - 1a8d0ca
     - finished
     - +24.3
     - 0
     - +6.3
     - 142, 373, 114
     - 0
     - 11,606
   * - S51
     - ``tqe_top``, ``--only lock,design,bench,coverage,mutants``
     - e56942c
     - SIGNOFF PARTIAL: the five checks passed, mutants 27 of 30 and 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - T27
     - ``tqe_top``, T26 with the west strip blocked through legalization
     - 1a8d0ca and the blockage (not committed)
     - finished
     - +67.7
     - 0
     - +5.8
     - 94, 104, 150
     - 0
     - 11,434
   * - T28
     - ``tqe_top``, the west strip blocked in global placement alone
     - 7b01ecd
     - finished
     - +63.5
     - 0
     - +6.3
     - 58, 68, 56
     - 0
     - 11,447
   * - T29
     - ``tqe_top``, T28 with each port's slices held beside its partition
     - 7b01ecd and the regions (not committed)
     - stopped after the first global route
     - 
     - 
     - 
     - 6,051
     - 
     - 
   * - T30
     - ``tqe_top``, T29 with the merge lanes held to the strip and channel
     - 7b01ecd and the regions (not committed)
     - placement failed (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
   * - T31, T32
     - ``tqe_top``, T28 with the merge lanes held to y 80 to 180 and 60 to 160 um
     - 7b01ecd and the regions (not committed)
     - global route failed (GRT-0116)
     - -82.2, -84.4 (tree)
     - 
     - 
     - 
     - 
     - 
   * - S52
     - ``tqe_top``, T28
     - 7b01ecd
     - SIGNOFF FAIL: structure, ir, levels, record; 26 passed
     - +67.2
     - 0
     - +4.4
     - 
     - 0
     - 11,447
   * - T33
     - ``tqe_top``, T28 with M9 straps 3.2 um wide
     - 7b01ecd and the straps (not committed)
     - finished
     - +63.5
     - 0
     - 
     - 
     - 
     - 
   * - S53
     - ``tqe_top``, T33, ``--only ir``
     - 7b01ecd and the straps (not committed)
     - SIGNOFF PARTIAL: ir passed, 1.73% (VDD) and 1.72% (VSS)
     - 
     - 
     - 
     - 
     - 
     - 
   * - T34
     - ``tqe_top``, T28 with M9 straps at half the pitch
     - 7b01ecd and the straps, as committed in 4e2f30b
     - finished
     - +63.3
     - 0
     - +6.3
     - 58, 68, 56
     - 
     - 11,448
   * - S54
     - ``tqe_top``, T34, ``--only ir``
     - 7b01ecd and the straps, as committed in 4e2f30b
     - SIGNOFF PARTIAL: ir passed, 1.61% (VDD) and 1.71% (VSS)
     - 
     - 
     - 
     - 
     - 
     - 
   * - S55
     - ``tqe_port``, P9, ``--record``, in ``make signoff``
     - 4e2f30b
     - SIGNOFF PASS: 27 passed
     - +327.4
     - 0
     - +10.6
     - 0
     - 0
     - 3,059
   * - S56
     - ``tqe_top``, T34, ``--record``, in ``make signoff``
     - 4e2f30b
     - SIGNOFF PASS: 29 passed
     - +66.5
     - 0
     - +4.5
     - 56 tracks on 49 edges
     - 0
     - 11,448
   * - T35
     - ``tqe_top``, the mended sources
     - 9697813
     - finished
     - +48.5
     - 0
     - +6.3
     - 40 tracks on 37 edges
     - 
     - 11,396
   * - S57
     - ``tqe_top``, T35, ``--only slack,electrical``
     - 9697813
     - SIGNOFF FAIL: slack (hold -1.5 at FF on port 0's MAC inputs); electrical passed
     - +52.9
     - 0
     - -1.5
     - 
     - 
     - 
   * - T36
     - ``tqe_top``, T35 with slack spent on area (partition laid out again)
     - 9697813 and the setting (not committed)
     - finished
     - +53.3
     - 0
     - +6.2
     - 52 tracks on 45 edges
     - 
     - 11,416
   * - T37
     - ``tqe_top``, T35 with leaf-ordered shift chains (partition laid out again)
     - 9697813 and the order (not committed)
     - finished
     - +35.2
     - 0
     - +6.1
     - 32 tracks on 30 edges
     - 
     - 11,482
   * - T38
     - ``tqe_top``, T35 with the MAC clock pins' hold margin in the ECO
     - 9697813 and the ECO as committed in c095126
     - finished
     - +48.5
     - 0
     - +6.3
     - 40 tracks on 37 edges
     - 
     - 11,413
   * - S58
     - ``tqe_top``, T38, ``--only slack,electrical``
     - as T38
     - SIGNOFF PARTIAL: slack and electrical passed
     - +52.9
     - 0
     - +4.2
     - 
     - 
     - 
   * - S59
     - ``tqe_top``, T38, layout and logic checks (19)
     - as T38
     - SIGNOFF PARTIAL: 19 passed
     - 
     - 
     - 
     - 
     - 0
     - 11,412
   * - T39
     - ``tqe_top``, T35 with a 15 ps skew bound on the tree
     - 9697813 and the bound (not committed)
     - finished
     - +48.5
     - 0
     - +6.3
     - 40 tracks on 37 edges
     - 
     - 11,396
   * - T40
     - ``tqe_top``, T35 with the trees evened out after they are built
     - 9697813 and the step (not committed)
     - finished
     - +37.1
     - 0
     - +6.1
     - 75 tracks on 68 edges
     - 
     - 11,343
   * - S60
     - ``tqe_port``, P9, ``--record``, in ``make signoff``
     - cceb300
     - SIGNOFF PASS: 27 passed
     - +327.4
     - 0
     - +10.6
     - 0
     - 0
     - 3,059
   * - S61
     - ``tqe_top``, T38, ``--record``
     - 261d548
     - SIGNOFF PASS: 29 passed
     - +52.9
     - 0
     - +4.2
     - 40 tracks on 37 edges
     - 0
     - 11,412
   * - S62
     - ``tqe_top``, function checks (``--only lock,design,bench,coverage,mutants``)
     - 0a2394f
     - SIGNOFF PARTIAL: 5 passed; coverage 99.0% and 97.7%, mutants 27 of 30 and 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - S63
     - ``tqe_port``, function checks (``--only lock,design,bench,coverage,mutants``)
     - 0a2394f
     - SIGNOFF PARTIAL: 5 passed; coverage 98.9% and 96.3%, mutants 28 of 30 and 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - T41
     - ``tqe_top``, T38 with the reroute passes going on until four bring no new low
     - 36ba3ce
     - finished
     - +51.5
     - 0
     - +6.2
     - 35 tracks on 30 edges
     - 
     - 11,413
   * - S64
     - ``tqe_top``, T41, ``--only slack,electrical``
     - 36ba3ce
     - SIGNOFF PARTIAL: slack and electrical passed
     - +57.7
     - 0
     - +4.2
     - 
     - 
     - 
   * - T42
     - ``tqe_top``, T38 with port 3 mirrored north to south
     - 7a88e08 and the floorplan (not committed)
     - global route; detailed routing stopped (``DRT-0073``, 272 MAC pins off the M4 tracks)
     - 
     - 
     - 
     - 103 tracks on 88 edges
     - 
     - 
   * - T43
     - ``tqe_top``, T38 with hold repair by HB3 and HB4 alone
     - 7a88e08 and the setting (not committed)
     - finished
     - +50.5
     - 0
     - +5.4
     - 46 tracks on 40 edges
     - 
     - 11,433
   * - T44
     - ``tqe_top``, T38 with the partitions' east edges on a gcell boundary
     - 7a88e08 and the setting (not committed)
     - finished
     - +9.0
     - 0
     - +6.0
     - 42 tracks on 37 edges
     - 
     - 11,420
   * - T45
     - ``tqe_top``, T41 with the shift chains' windows grouped by clock gate, latest first
     - 36ba3ce and the order (not committed)
     - finished
     - +52.4
     - 0
     - +6.4
     - 46 tracks on 41 edges
     - 
     - 11,411
   * - T46
     - ``tqe_top``, T45 with each gate's flops earliest first
     - 36ba3ce and the order (not committed)
     - finished
     - +58.7
     - 0
     - +6.2
     - 65 tracks on 58 edges
     - 
     - 11,400
   * - T47
     - ``tqe_top``, T41 with the ECO's spare setup slack given to area
     - 36ba3ce and the step (not committed)
     - finished
     - -3.2
     - -3.2
     - +6.0
     - 35 tracks on 30 edges
     - 
     - 11,363
   * - S65
     - ``tqe_port``, P9, ``--record``, in ``make signoff``
     - b72e035
     - SIGNOFF PASS: 27 passed
     - +327.4
     - 0
     - +10.6
     - 0
     - 0
     - 3,059
   * - S66
     - ``tqe_top``, T41, ``--record``, in the same ``make signoff``
     - b72e035
     - SIGNOFF PASS: 29 passed
     - +57.7
     - 0
     - +4.2
     - 35 tracks on 30 edges
     - 0
     - 11,413

Utilization by the plan's definition (standard cells without tap, fill and decap cells, and at the top
the macros, over the level's own core area), from the floorplan check at placement and on the final
database. The plan judges the final figure, 58% and 52% with two points either side.

.. list-table::
   :header-rows: 1

   * - Run
     - At placement
     - Final
   * - P4 (``tqe_port``; P5 is the same layout)
     - 57.5% (3,011 of 5,234 um2)
     - 59.8% (3,131 of 5,234 um2)
   * - T4 (``tqe_top``)
     - 48.8% (17,884 of 36,668 um2)
     - 53.3% (19,540 of 36,668 um2)
   * - T7 (``tqe_top``)
     - 48.8% (17,904 of 36,668 um2)
     - 52.6% (19,287 of 36,668 um2)
   * - T9 (``tqe_top``)
     - 48.3% (17,720 of 36,668 um2)
     - 50.7% (18,604 of 36,668 um2)
   * - T10 (``tqe_top``)
     - 48.4% (17,766 of 36,668 um2)
     - 50.8% (18,626 of 36,668 um2)
   * - T11 (``tqe_top``)
     - 48.4% (17,766 of 36,668 um2)
     - 50.8% (18,625 of 36,668 um2)
   * - T14 (``tqe_top``)
     - 48.4% (17,765 of 36,668 um2)
     - 50.8% (18,626 of 36,668 um2)
   * - P6 (``tqe_port``, T16)
     - 57.5% (3,011 of 5,234 um2)
     - 59.8% (3,131 of 5,234 um2)
   * - T16 (``tqe_top``)
     - 48.5% (17,776 of 36,668 um2)
     - 50.8% (18,642 of 36,668 um2)
   * - P7 (``tqe_port``)
     - 
     - 60.5% (3,166 of 5,234 um2)
   * - P9 (``tqe_port``)
     - 55.8% (2,919 of 5,234 um2)
     - 58.4% (3,059 of 5,234 um2)
   * - T28 (``tqe_top``)
     - 
     - 55.0% (20,155 of 36,668 um2)
   * - T34 (``tqe_top``, floorplan check in M14)
     - 
     - 55.0% (20,156 of 36,668 um2)
   * - T35 (``tqe_top``)
     - 52.5%
     - 54.8%
   * - T38 (``tqe_top``, floorplan check in M15)
     - 52.5%
     - 54.9% (20,120 of 36,668 um2)
   * - T41 (``tqe_top``, floorplan check in M16)
     - 52.5%
     - 54.9% (20,120 of 36,668 um2)

Records: P1 and T1 in ``first_placement.rst``, P2 and T2 in ``first_layout.rst``, S1 in
``port_signoff_1.rst``, S2 in ``top_signoff_1.rst``, S3 in ``port_signoff_2.rst``, P4 and S4 in
``port_signoff_3.rst``, T4 and S5 in ``top_signoff_2.rst``, T5 to T7 in ``top_closure.rst``, T8 and T9
in ``top_overflow.rst``, the release run R1 with P5, T7, S6 to S9 and M3 in ``release_1.rst``, and the
release run R2 with T9, S10 to S13 and M5 in ``release_2.rst``, T10a, T10, S14, S15 and M6 in
``top_overflow.rst``, the release run R3 with T10, S16, S17 and M7 in ``release_3.rst``, and T11a,
T11, S18 and M8 in ``top_overflow.rst``, the release run R4 with T11, S19, S20 and M9 in
``release_4.rst``, and T12a, S21, T12b, T13, T14, S22 to S24 and T15a in ``top_overflow.rst``, and the release run R5
with T14, S25, S26 and M10 in ``release_5.rst``, T15b, T16, S27 to S29 and M11 in ``top_overflow.rst``, and
the release runs R6 and R7 with P6, T16, S30 to S33 and M12 in ``release_6.rst``, and the ABTS ECO
of release 1.6, E1 to E12, R8 and its sign-off runs S34 to S45, in ``abts_eco.rst``, and the new
layout of the mended sources, P7 to P9, T17 to T34, S46 to S56, M13 and M14, in ``new_layout.rst``,
and the layout of the second mends, T35 to T47, S57 to S66, M15 and M16, in ``mended_layout.rst``.
