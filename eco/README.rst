ECO patches
===========

Release 1.6 is release 1.5 with the exchange abort (ABTS) added as a functional ECO on release 1.5's
routed databases. The frozen RTL, testbench and reference model of release 1.5 stay as they are in
``rtl/``, ``tb/`` and ``model/``, so that make rebuilds release 1.5's databases exactly. The changes of
release 1.6 are kept here as patches, which ``make eco-source`` applies, in this order, to a copy of
those folders and of the design descriptions in ``$(BUILD)/eco/src``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Holds
   * - ``abts/rtl.patch``
     - the RTL change at both levels (partition: classifier, command path, frame builder; top: command
       arbiter, tracker, response builder, merge, transmit request queue)
   * - ``abts/bench.patch``
     - the reference model, the abort runs of the testbench and the bench's run list

The copy is synthesized with the project's synthesis script, and each level's ECO stage brings the
changed logic into the released database (``flow/tqe_port/eco_functional.tcl``,
``flow/tqe_top/eco_functional.tcl``). The sign-off configurations ``signoff/tqe_port_eco.toml`` and
``signoff/tqe_top_eco.toml`` judge the result against the patched copy and against release 1.5's
databases.
