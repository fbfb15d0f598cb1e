Run 20: a head buffer for every six branches, routed balance behind delay cells
===============================================================================

Run 19's sign-off extraction left two slew misses. The held rst_smp_n line,
which the flow had reported at 0.69 and 0.78 ns against its 0.45 ns aim,
reached 0.87 ns, and the clk_smp west head buffer, which fed twelve
branches, left 0.504 ns at three of their inputs. The changes:

- A head buffer at the mux feeds at most six branches, so the clk_smp mux
  drives four buffers instead of two.
- Before the routed repair, a held reset line net that misses the slew limit
  is freed, and only those. The others stay held.
- On the routed layout, only taps that already stand behind a delay cell
  take one more, so that no trunk net is routed again. A trial that let every
  early tap take one routed the far west branch of clk_smp again around four
  new cells: it came out at 0.28 pF, 0.72 ns with its wire and 0.44 ns of
  slew in the flow's extraction, the latest clk_smp register rose to
  4.455 ns, and functional setup missed by 0.09 ns at ss.

``make final`` on 8 threads, then the own checks. The routed repair ended
after five rounds with setup +0.402 ns, hold +0.109 ns and no slew or
capacitance miss in the flow's extraction. The routed, placed, crossing,
SRAM distance and outline checks pass.

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 19
     - Run 20
   * - Insertion clk_smp, func and capture
     - 4.341
     - 4.354
   * - Insertion clk_sys, func and capture
     - 4.241
     - 4.209
   * - Insertion clk_smp, shift
     - 4.311
     - 4.290
   * - Insertion clk_sys, shift
     - 4.197
     - 4.152
   * - Skew clk_smp / clk_sys
     - 0.351 / 0.311
     - 0.396 / 0.335
   * - Scan port spread
     - 0.266
     - 0.392

The clk_sys controller stands at x = 2671 um, 150 um east of run 17's
place, where the placement rule puts it once the packet units stand at the
east end. The clk_smp controller stays at x = 1998 um.

The sign-off command's slack, electrical and clocks checks ran on this
layout and passed: slack 66 of 66, with setup +0.454 ns at ss and hold
+0.112 ns at ff at worst, electrical 28 of 28, and clocks 21 of 21, with
121.1 ps of clock-pin slew at tt at worst.
This is the configuration of release 1.1. Its first whole sign-off is run
21, and the release run is run 22.
