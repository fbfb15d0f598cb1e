Run 8: equal trunk stages and longer steps (attempt 2 on clock insertion)
==========================================================================

Run 7 showed that a node buffer at every tap costs a stage every 540 um. In
run 6 a clkbuf_16 stage at ss took 0.41 ns driving 0.7 mm of wire, 0.47 to
0.52 ns driving 0.9 to 1.2 mm, and 0.70 ns driving 1.4 mm with three taps
(late delays, ``clock-paths-r06.txt``). The cell's own delay of about 0.25 ns
dominates, so fewer and longer stages are faster per millimetre, up to the
point where the slow edge into the next stage costs more than the stage
saves.

Change
------

- Each arm runs from the root to its farthest tap in equal stages of at most
  1.6 mm, and the line from a clock pin to its controller in stages of at
  most 2 mm. A tap hangs on the trunk wire that passes it, with its first
  buffer on the trunk, so no clock runs past a tap and back.
- A tap of fewer than eight registers joins the tap whose middle is nearest,
  instead of its neighbour in the list.
- Repair after the tree left two scan_en nets of 54 and 77 pins, over the
  scan enable tree's limit of 50, so such nets are now split by place behind
  buf_4 cells (``split_scan_enable_nets``).
- A first try at 1.5 mm steps and 1 mm pin lines reached 4.77 to 4.96 ns per
  clk_smp tap at the tree stage; it was stopped there for the longer steps.

Result
------

The clk_smp taps are one trunk stage from the root and the clk_sys taps two.
The flow ran through routing, repair, fill and GDS on 8 threads.

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 6
     - Run 8
   * - Insertion clk_smp, func and capture (max, mean)
     - 6.582, 6.308
     - 4.973, 4.666
   * - Insertion clk_sys, func and capture (max, mean)
     - 7.118, 6.923
     - 4.983, 4.794
   * - Insertion in shift, clk_smp and clk_sys (max)
     - 6.552, 6.964
     - 4.996, 4.860
   * - Skew clk_smp, clk_sys
     - 0.422, 0.649
     - 0.449, 0.395
   * - Scan port spread in shift
     - 0.674
     - 0.375
   * - Setup WNS (flow, ss), hold WNS (flow, ff)
     - +0.240, +0.140
     - +0.360, +0.120

At ff the insertion is 1.93 ns (clk_smp) and 1.95 ns (clk_sys), skew 0.16
and 0.17 ns. The routed check passes. It first failed, unable to read a
bound path from rst_sys_n that ends at an antenna load cell's unloaded
output; it now reads such a path with the clock of its start. Insertion at ss still misses 4.5 ns by
0.47 to 0.48 ns. The latest paths (``make clock_paths``) show where: a
balance clkbuf_8 in front of a tap buffer, on the slow edge (0.66 ns at
0.43 pF) of a 1.5 mm trunk stage with seven taps, took 0.48 ns once routed, against about
0.2 ns estimated at the tree stage, so the balanced taps came last; and the
clk_sys path crossed two pin-line stages and two trunk stages. No sign-off
run was made on this layout.
