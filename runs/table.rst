Runs
====

Every run that decided something, in order. Setup is the worst negative-or-positive slack at SS, hold
the worst at FF, both in ps and from the flow's own reports unless the stage is sign-off. Overflow is
the global router's last figure, in tracks. The area is standard-cell area without tap and fill cells.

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

Records: P1 and T1 in ``first_placement.rst``, P2 and T2 in ``first_layout.rst``, S1 in
``port_signoff_1.rst``, S2 in ``top_signoff_1.rst``, S3 in
``port_signoff_2.rst``, P4 and S4 in ``port_signoff_3.rst``, T4 and S5 in ``top_signoff_2.rst``.
