Run 12: clock stages within the slew limit
===========================================

Run 11's trunk and line stages broke the 0.5 ns slew limit. A trunk stage
of double width carries more capacitance per mm than it gains in
resistance over 1.5 mm, so the trunk rule keeps double spacing only.

Change
------

Trunk stages of at most 1.2 mm, at single width and double spacing; pin
line stages of at most 1.5 mm; the scan_en line at 1 mm.

Result
------

No slew or capacitance miss was left after the fifth round of the routed
repair. With the
shorter stages the stage-count rule moved ``u_occ_smp`` west to x = 1168 um,
which suits clk_smp from the west pin but not scan_clk from the east:
scan_clk then ran 6.2 mm to the farthest clk_smp tap.

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 12
   * - Insertion clk_smp, clk_sys in func and capture (max)
     - 4.638, 4.804
   * - Insertion in shift (max)
     - 5.582, 5.569
   * - Skew clk_smp, clk_sys
     - 0.317, 0.280
   * - Scan port spread in shift
     - 0.230
   * - Setup WNS (flow, ss), hold WNS (flow, ff)
     - -0.770 (63 ends), +0.170

The setup misses are on configuration registers (``u_cfg_bundle.applied``):
the shift-mode hold round, with 0.15 ns in hand, put delay cells of 1.2 ns
on their D pins, which their functional setup could not take. The routed
check failed on this layout, as it should.
