Top sign-off, first run
=======================

S2 ran ``signoff run signoff/tqe_top.toml`` on the T2 layout. The checks that read the RTL ran on a
working tree in the middle of the fixes that became commit 7c2a61f, which did not elaborate, so
design, bench, coverage, mutants, gatesim, rtl, power and ir ended in errors and say nothing about the
design. The layout and timing checks read only the layout and stand.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          25 of 25 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 35 of 'Max. vertical width of M6 : 640nm' at (168.78, 181.28) ...
         fail rule/V6.S.1-2-3: 2200 of 'Min. spacing between V6 : 45nm' at (171.22, 183.99) ...
   FAIL  crossings    1 of 2 items passed
   FAIL  structure    5 of 6 items passed
         fail unread_input: reg_addr[0], reg_addr[1]
   figures: setup_slack_ns=0.10144 hold_slack_ns=0.007878 synth_cells=39319 cell_area_um2=10892

Setup at SS is +101 ps and hold +7.9 ps, timed by the partition's Liberty views. The DRC markers lie
over the west macro column (x from 155.3 to 172.0 um), where the grid ties the M5 straps to M8 by
stacked vias without a cut pitch: each stack came out 0.12 x 1.6 um, with an M6 landing pad taller than
the 0.64 um limit and V6 cuts 34 nm apart against 45 nm. The register port ignores address bits 1
and 0, as the interface specification states, so they are now listed as unread inputs with that
reason, and the register-block crossings and the partitions' reset inputs are listed. The stacks now use
six cuts at a 0.078 um pitch. On the grid alone the old stacks gave 12 M6.W.2 and 998 V6.S markers in
3 of 12 windows and the new ones none, and the sign-off DRC on the next top GDS passed with no judged
marker (126 of 630 windows).
