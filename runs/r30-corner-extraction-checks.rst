Run 30: own clock checks on each corner's own extraction
========================================================

The own checks used to time every corner on the flow's one nominal
extraction and to take the mean of each register's early and late arrival.
They now time a routed layout at ss on the kit's maximum-RC extraction and
at ff on the minimum one, with the kit's via resistance, as sign-off and the
hand-off SPEF do, and take each register's late arrival. Skew is the latest
late arrival less the earliest early one. The late arrival carries the 5%
late derate of the SDC, which the mean of early and late cancelled, so the
new figures divided by 1.05 give the hand-off SPEF's (4.642 / 1.05 = 4.421,
4.788 / 1.05 = 4.560).

Both layouts were rebuilt from their commits and came out bit for bit:
release 1.2 from 3293f21 (``6_final.odb`` 06447f6f6cf11dbb...) and main's
run 29 layout from 7e1bf5f (2c1dee4b71df8ab3...). The check ran at commit
17f14e3 with ``make clock_targets``, ``crossing_report`` and
``sram_distance``. Each figure stands beside the old check's (flow
extraction, mean of early and late).

.. list-table:: Corrected check / old check (ns unless named)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Main (run 29 layout)
   * - Insertion ss clk_smp, func and capture / shift
     - 4.551 / 4.553 (4.185 / 4.127)
     - 4.590 / 4.592 (4.207 / 4.160)
   * - Insertion ss clk_sys, func and capture / shift
     - 4.788 / 4.636 (4.372 / 4.227)
     - 4.642 / 4.560 (4.237 / 4.143)
   * - Insertion ff clk_smp / clk_sys, func
     - 1.655 / 1.706 (1.675 / 1.703)
     - 1.661 / 1.654 (1.675 / 1.667)
   * - Skew ss clk_smp / clk_sys
     - 0.789 / 0.803 (0.337 / 0.371)
     - 0.913 / 0.735 (0.483 / 0.323)
   * - Skew ff clk_smp / clk_sys
     - 0.300 / 0.277 (0.172 / 0.128)
     - 0.332 / 0.256 (0.206 / 0.131)
   * - Scan port spread ss / ff
     - 0.678 / 0.255 (0.216 / 0.121)
     - 0.850 / 0.314 (0.400 / 0.187)
   * - Tap spread ss clk_smp / clk_sys
     - 0.295 / 0.295
     - 0.343 / 0.266
   * - Hold between taps at ff, clk_smp / clk_sys
     - +0.122 / +0.131
     - +0.114 / +0.128
   * - Crossing data, worst at ss (I symbol FIFO)
     - 4.103 (4.046)
     - 4.075 (4.023)
   * - SRAM read capture distance (um)
     - 81.7
     - 97.0

The corrected check fails on release 1.2's layout, its bad input:

.. code-block:: text

   FAIL: clock_insertion_clk_sys_func_slow: func slow clk_sys: insertion 4.788 ns over 4.5 ns
         at u_buffer_q.u_bank[0].u_ram.read_data[4]$_DFF_P_/CLK

It fails on main's layout too: insertion of both domains and skew at ss in
every mode, and the scan port spread at ss. These misses stand in the pending
list under the check's own keys, with their figures, and the check passes
only on them. Its bad inputs (``make own_checks_bad_inputs``, 13 cases, a
tap's delay cell made a clkdlybuf4s50_1 and a pending row with nothing
failing among them) each failed as they should.

Not run: the sign-off command, the hand-off views, the simulations. The
trees were not changed. The late derate's share of the miss (about 0.22 ns
at 4.4 ns) is counted against the 4.5 ns budget, as the check now reads the
register's latest arrival.
