Run 40: layout of the retention mend, capture registers held and the tree trim
==============================================================================

The retention mend (commit d282c7d) changes the searcher, so the layout is
built again from the RTL. Each trial was ``make final`` from a clean build
folder or from the stage that changed, on 8 threads, and was judged by
``make sram_distance`` and ``make clock_targets`` (own clock check, ss on
the kit's maximum-RC extraction with the late derate). Run 38's figures are
those of main's layout before the mend.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Trial
     - clk_smp insertion / skew (ns)
     - clk_sys insertion / skew (ns)
     - Scan port spread (ns)
     - SRAM read distance (um)
     - Setup after the routed repair (ns)
     - Taken
   * - Run 38 (main's layout before the mend)
     - 4.554 / 0.806
     - 4.486 / 0.820
     - 0.716
     - 111.0
     - +0.363
     - (main)
   * - a: flow of b10c022
     - 4.646 / 0.861
     - 4.596 / 0.799
     - 0.886
     - 93.6
     - +0.387
     - no
   * - b: capture registers placed with two sites of room, held FIRM with
       the same padding in the clock tree stage, tap balance on the latest
       register and the trim on the estimates
     - stopped
     - stopped
     - stopped
     - stopped
     - stopped
     - no
   * - c: b, with no padding of their own once the trees stand
     - 4.673 / 0.813
     - 4.467 / 0.765
     - 0.829
     - 72.4
     - -0.638 (eight rounds)
     - no
   * - d: c, with the trim also on the routed layout and wider margins
       before it
     - 4.531 / 0.815
     - 4.474 / 0.832
     - 0.850
     - 72.4
     - +0.401
     - no
   * - e: d, with leaves that may end as clock delay cells
     - 4.541 / 0.696
     - 4.433 / 0.726
     - 0.775
     - 72.4
     - +0.369
     - yes

Readings:

- a: the small netlist change moved every clock figure, most of all clk_sys's
  insertion, past 4.5 ns. Its latest register stood under a tap whose
  buffer, on the middle band, drove a first-level buffer 570 um south
  (0.184 pF, 0.525 ns), whose leaves stood up to 400 um apart (0.139 pF,
  0.477 ns).
- b: the clock tree stage stopped on the padding check: 108 capture
  registers failed it after the repair's padded legalization.
- c: met the read distance. Its latest clk_smp register stood under a
  first-level buffer that the trim had shrunk to a clkbuf_4 on the
  estimates (0.534 ns at 0.375 ns of slew once routed). The routed repair
  freed the rst_smp_n line on slew misses and did not converge (setup -0.638
  ns after eight rounds); the cause was not traced further, and the later
  trials converged.
- d: the restore on the global routes and the routed trim took clk_smp's
  insertion to 4.531 ns, but clk_sys's earliest register stood alone on a
  leaf already shrunk to a clkbuf_2 (0.226 ns), 0.4 ns before the latest.
- e: every figure but the scan port spread is at or better than run 38's;
  the scan port spread is within its 0.8 ns target at 0.775 ns but 0.059 ns
  worse than run 38's. clk_smp's insertion (4.541 ns) and both skews stay over
  their targets. ``6_final.odb`` sha256 5eebd8c9dcd77c68...
