Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_smp / clk_sys (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - :doc:`r01-trial-synthesis`
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.94 (31 hypotheses)
