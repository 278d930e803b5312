ECO patches
===========

Release 1.6 is release 1.5 with the exchange abort (ABTS) added as a functional ECO on release 1.5's
routed databases. It runs at commit 50dfb44, where ``make signoff`` rebuilds release 1.5 and applies
the ECO. The abort has since been applied to ``rtl/``, ``tb/`` and ``model/``, and both levels are laid
out anew from those sources, so the patches below, ``mk/eco.mk``, ``mk/eco_flow.mk``, the stages
``flow/tqe_port/eco_functional.tcl``, ``flow/tqe_top/eco_functional.tcl`` and
``flow/tqe_top/eco_clock_rule.tcl`` with ``flow/common/eco_patch.py``, ``eco_patch.tcl`` and
``clock_rule.tcl``, and the sign-off configurations ``signoff/*_eco*`` are outside the build and CI.
At 50dfb44 the frozen RTL, testbench and reference model of release 1.5 stood in ``rtl/``, ``tb/``
and ``model/``, and ``make eco-source`` applied the patches, in this order, to a copy of those folders
and of the design descriptions in ``$(BUILD)/eco/src``.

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
