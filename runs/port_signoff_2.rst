Partition sign-off, second run
==============================

S3 ran ``signoff run signoff/tqe_port.toml --record`` on the partition rebuilt at commit e85d0ae, with the transmit abort, response timing, reset synchronizer, FIFO handshake and shallow
``mac_tx_ready`` fixes in. Every check passed but gate simulation.

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed    lines 97.8 %, branches 95.5 %
   PASS  mutants      2 of 2 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed    drop 0.149 % (limit 1 %)
   FAIL  gatesim      23 of 24 items passed
         fail final/test=responses: fails from seed1, seed2, seed3, ones: watchdog after 200000 ns
   figures: setup_slack_ns=0.259294 hold_slack_ns=0.011287 power_mw=2.00856 synth_cells=13508

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S3
   * - checks failed
     - bench, coverage, mutants, gatesim, crossings, record
     - gatesim
   * - setup slack at SS
     - +273.0 ps
     - +259.3 ps
   * - hold slack
     - +10.4 ps
     - +11.3 ps
   * - cell area
     - 3,022 um2
     - 3,131 um2

The remaining failure is the routed netlist in the ``responses`` run, which passes on the RTL and the
synthesized netlist: port 0's transmit stops, and its transfer-readies and responses never leave.
The equivalence checks pass on the same netlist with ``scan_en`` at 0. Four mutants survived within
the bars (FIFO write-side reset, the receive frame flag, the flush request on the read side, and the
transmit closing flag), and better tests for them are being written.
