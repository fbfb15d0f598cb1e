Run 14: final clock trees and routed repair
===========================================

Run 13's layout, routed again from its routed database with two changes to
the repair stages:

- The shift-mode hold round keeps 0.05 ns in hand, as in run 6, where
  sign-off read +0.005 ns. With 0.15 ns it had broken functional setup in
  runs 12 and 13.
- The routed repair frees the held reset and scan_en lines, so that a slew
  miss on them can take a buffer, and runs up to eight rounds. A shift-mode
  slew round follows the hold round where a miss is left.

The flow ran on 8 threads. This is the configuration of the release commit,
whose own run is run 15.

Result
------

The repair ended after five rounds with no slew or capacitance miss, setup
+0.28 ns and hold +0.12 ns; the shift-mode hold round left no slew miss. The
routed check passes.

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 6
     - Run 14
   * - Insertion clk_smp, func and capture (max, mean)
     - 6.582, 6.308
     - 5.101, 4.899
   * - Insertion clk_sys, func and capture (max, mean)
     - 7.118, 6.923
     - 4.694, 4.543
   * - Insertion in shift, clk_smp and clk_sys (max)
     - 6.552, 6.964
     - 4.997, 4.983
   * - Skew clk_smp, clk_sys
     - 0.422, 0.649
     - 0.360, 0.416
   * - Scan port spread in shift
     - 0.674
     - 0.281
   * - Setup WNS (flow, ss), hold WNS (flow, ff)
     - +0.240, +0.140
     - +0.220, +0.140

At ff the insertion is at most 1.99 ns (clk_smp) and 1.96 ns (clk_sys, in
shift), skew 0.15 ns. The latest clk_smp register sits behind a tap that has one padding
buffer, two balance cells and a local tree of three levels, one of them a
clkbuf_4 that took 0.52 ns: the taps are balanced to within half a cell at
the tree stage, on estimated wires, and come out within 0.36 ns once routed.
Insertion at ss misses 4.5 ns by 0.2 to 0.6 ns, and stays listed.
