Partition sign-off, third run
=============================

S4 ran ``signoff run signoff/tqe_port.toml --record`` on the P4 partition, rebuilt at commit a63ef0a
after the scan stitcher learned to see an inverted reset synchronizer. The netlist and layout came out
as in S3, and the bench now holds the tests written for the surviving mutants.

::

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tqe_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

The S3 failure, the final netlist hanging in the ``responses`` run, came from the bench and not from
the design. The run had built that bench while a new transmit-backlog test was being written: its
version waited for reads to complete while the MAC ready held back the writes' transfer-readies, and
it failed the same way on the RTL. The finished test passes on every model, and gate simulation now
passes from every start.

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - S4
   * - checks failed
     - gatesim
     - none
   * - setup slack at SS
     - +259.3 ps
     - +259.3 ps
   * - hold slack
     - +11.3 ps
     - +11.3 ps
   * - lines and branches covered
     - 97.8 % and 95.5 %
     - 97.8 % and 95.5 %
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Three mutants survive: the FIFO write side's own reset term, the receive frame flag's reset value, and
the read side's flush request term. Each changes only the handling of a word at the edge of a reset,
which the specification leaves free, or delays the flush handshake by a cycle. The fourth, the
transmit closing flag, is discussed in the README.
