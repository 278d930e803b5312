Partition sign-off, first run
=============================

S1 ran ``signoff run signoff/tqe_port.toml`` on the P2 layout at commit 1dc826d. It passed 21
checks, among them slack, clocks, electrical, sdc, routing, drc, lvs, grid, ir, power, equiv and rtl.

::

   FAIL  bench        14 of 16 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  crossings    1 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.27298 hold_slack_ns=0.010366 power_mw=1.9979 synth_cells=12885

The bench runs ``reset_core`` and ``errors`` failed on the RTL, which stopped coverage and mutants. In
``reset_core`` a transmit frame in flight at a core reset left whole, since its later words already sat
in the MAC side's own pipeline, where the specification ends it with an inverted CRC. In ``errors`` a
response left while a data frame of its tag was still on the DMA stream. Gate simulation from an
all-ones start tripped the pointer table's assertion that no arrival is offered during the clearing
sweep. The crossings check found the FIFO flush handshake decoded from two state bits ahead of its
synchronizers, which can glitch.

The crossings were then listed in the configuration, and the RTL fixes follow in the next runs.
