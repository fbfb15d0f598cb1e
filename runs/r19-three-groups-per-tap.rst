Run 19: three first-level buffers a tap, smaller leaves, held reset lines
========================================================================

Run 18's sign-off extraction read 0.549 ns of slew at the first-level
buffers of a tap that drove six of them, and 148.7 ps at the clock pins of
a leaf of 32 registers at tt, against 0.5 ns and 150 ps. The changes:

- A tap is halved until its local tree needs at most three first-level
  buffers, so it holds at most 432 registers.
- Leaves hold at most 24 registers within 80 um, against 32 within 100 um.
- The routed repair keeps the reset pins' lines held. A trial with only the
  first change missed the joint reset's one-period bound from rst_smp_n by
  0.10 ns in the flow's extraction: the routed repair, which frees the held
  lines, had put two to four buffers on each 650 um stage of the rst_smp_n
  line (6.0 ns to the eastern gate), none of them for a slew miss. With the
  lines held, that bound has +0.34 ns in the flow.

``make final`` on 8 threads, then the own checks. The routed repair ended
after eight rounds with setup +0.403 ns, hold +0.106 ns and two slew misses
left on the held rst_smp_n line. The routed, placed, crossing, SRAM distance
and outline checks pass.

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 18
     - Run 19
   * - Insertion clk_smp, func and capture
     - 4.239
     - 4.341
   * - Insertion clk_sys, func and capture
     - 4.391
     - 4.241
   * - Insertion clk_smp, shift
     - 4.203
     - 4.311
   * - Insertion clk_sys, shift
     - 4.322
     - 4.197
   * - Skew clk_smp / clk_sys
     - 0.355 / 0.312
     - 0.351 / 0.311
   * - Scan port spread
     - 0.296
     - 0.266

The sign-off command's slack, electrical and clocks checks ran on this
layout. Slack passed 66 of 66, with setup +0.445 ns at ss and hold
+0.109 ns at ff at worst. Clocks passed, with 120.7 ps of clock-pin slew at
tt at worst. Electrical failed on slew at ss and tt: the
held rst_smp_n line reached 0.874 ns at ``rst_smp_n_tap_2_buffer_1/A`` and
0.766 ns at ``rst_smp_n_line_buffer_4/A`` (0.628 and 0.546 ns at tt), the
misses that the flow had left, and the west head buffer of clk_smp, which
fed twelve branches, left 0.501 to 0.504 ns at three of their inputs. Run 20
frees a held line net that misses the slew limit before the routed repair,
and gives each head buffer at most six branches.
