Run 10: controllers by stage count (attempt 3 on clock insertion)
=================================================================

Run 9's placement of the controllers with the scan_clk match mended: small
buffers in front of the early controller until both domains' chain ends are
within half a buffer at ss. The flow ran through routing, repair, fill and
GDS on 8 threads.

Result
------

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 8
     - Run 10
   * - Insertion clk_smp, func and capture (max, mean)
     - 4.973, 4.666
     - 4.935, 4.631
   * - Insertion clk_sys, func and capture (max, mean)
     - 4.983, 4.794
     - 4.934, 4.711
   * - Insertion in shift, clk_smp and clk_sys (max)
     - 4.996, 4.860
     - 5.143, 5.012
   * - Skew clk_smp, clk_sys
     - 0.449, 0.395
     - 0.458, 0.439
   * - Scan port spread in shift
     - 0.375
     - 0.425
   * - Setup WNS (flow, ss), hold WNS (flow, ff)
     - +0.360, +0.120
     - -0.810, +0.130

The clk_sys line lost a stage, and its mean came 0.08 ns earlier, but the
latest registers still sit behind a balance buffer on a slow trunk edge
(0.47 to 0.49 ns a buffer once routed) or in a tap of eight scattered
registers. Two clkbuf_2 cells in front of the clk_smp controller matched
scan_clk and raised clk_smp's shift insertion to 5.14 ns.

The setup miss is not the clock's. The routed repair's three fixed rounds
reached +0.26 ns after the first round and -0.77 ns after the third, where a
rerouted net from ``u_bin[2].u_energy_ram`` to the searcher ran 0.44 pF
behind a buf_2 (3.35 ns of slew, 2.38 ns of delay). The rounds now go on
until the extracted layout has setup in hand (0.2 ns), no hold miss and no
slew or capacitance miss, at most five. The routed check failed on this
layout, as it should.
