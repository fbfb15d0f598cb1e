Run 16: routed repair with slew in hand
=======================================

Run 15's sign-off found eight pins of data nets up to 6.4 ps over the 0.5 ns
slew limit at ss. The flow's own extraction had left them just under it, and
the routed repair stopped as soon as no pin was over 0.5 ns by that reading.
Commit 73b19d0 has both routed repair stages aim at 0.45 ns instead, so that
the rounds go on until every pin has 50 ps in hand by the flow's reading.

This run took run 14's layout (the release layout) from its detailed route
database through the changed repair stages, fill and GDS, on 8 threads.
The placement, clock trees and routing before the repair are the release's.

Result
------

The repair cleared every pin over 0.45 ns in six rounds (87 at the first
round), with setup +0.344 ns and hold +0.118 ns by the flow's extraction. On
the finished layout the routed check passes: setup +0.290 ns at ss, hold
+0.140 ns at ff, no router violation.

The sign-off command ran three checks on this layout, with ``--only`` and a
folder of its own: electrical passed 28 of 28 items and slack 66 of 66. The
clocks check had not reported when its run was stopped to free memory for
the release run's remaining checks; the release layout passed it (21 of 21).
No whole sign-off has been run on this layout.

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 15 (release)
     - Run 16
   * - Insertion clk_smp, func and capture (max)
     - 5.101
     - 5.107
   * - Insertion clk_sys, func and capture (max)
     - 4.694
     - 4.693
   * - Insertion in shift, clk_smp and clk_sys (max)
     - 4.997, 4.983
     - 5.005, 4.982
   * - Skew clk_smp, clk_sys
     - 0.360, 0.416
     - 0.369, 0.416
   * - Scan port spread in shift
     - 0.281
     - 0.288

CI
--

``.ci/run`` ran uninterrupted on a clean clone of commit 73b19d0 with an
empty HOME and only PATH besides, and passed (exit 0) in 69 minutes. The
machine was shared the whole time with the release run's sign-off, this
run's sign-off checks and a recording run, so the time is not that of a
quiet machine; CI of run 6's commit took 34 minutes to the routed check.
A first CI run, on commit ac77f2b, whose flow is the release's, failed in
the placement pictures after 18 minutes: with the clock pins level with the
trunks, placement's global route overflowed nowhere and wrote no congestion
report. The release commit's CI fails the same way; ``make signoff`` does not
draw those pictures. Commit 6f42aac writes an empty report in that case.
