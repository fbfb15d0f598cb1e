Run 2: first placements on the designed floorplan
=================================================

The full netlist (HYPOTHESES 28 at first, then 31, about 90,000 cells, 19,600
scan flops after the swap) was placed on the 4:1 strip at 55.3% starting
utilization with the macro rows, pin sides and grid of the floorplan. The
figures are the flow's own slow-corner reports with scan flops, 5% derates
and the locked uncertainty, at placement (ideal clocks) and after a
global-route estimate of the wires.

The first run placed without zones. Global placement buffered nets on its
own, and the placer pushed buffers that belonged to no unit far from their
loads. Bin 0's logic ended 1.8 mm from its RAM and the area grew to 75%
utilization, with clk_smp at -41.3 ns. The causes were read from the worst
paths and the density map, and all were fixed for the next run: each unit's
logic is fenced into its zone next to its RAM or pins (cells join the zone
of the register or RAM that they feed), global placement adds no buffers,
a timing repair stage runs after detailed placement, and the fences are
taken off before the clock tree so that its buffers can go anywhere.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Run on the 31-hypothesis netlist
   * - Utilization after repair
     - 75%
     - 61%
   * - clk_smp WNS at placement
     - -41.3 ns
     - +0.54 ns
   * - clk_sys WNS at placement
     - -1.28 ns
     - +1.20 ns
   * - clk_smp WNS after global-route estimate
     - -62.3 ns
     - -1.01 ns (TNS -14.3 ns)
   * - clk_sys WNS after global-route estimate
     - -4.78 ns
     - -0.70 ns
   * - Global-route overflow
     - 91% of the die over capacity
     - 13,096 tracks on 10,663 gcell edges, all with free tracks

Placed timing meets the target of about 5% of each period with margin. The
global-route estimate does not yet: its worst clk_smp path runs from the
searcher's bin word registers to a bin NCO, and the packer's word-valid to
the symbol crossing's full flag crosses about 3 mm of the strip in one
cycle. The overflow lies in a horizontal band just above the energy RAMs and
at the west end of the middle band near the crossings (congestion map
below), where the east-west buses of the bins and the SRAMs' far-face pins
meet. Both are open for the routed run.

The early sign-off check on the placed DEF passed lock, sdc, constrained,
exceptions and the tap rule (SIGNOFF PARTIAL, as an early run always is).

.. image:: ../doc/images/placed_congestion.png
   :alt: global-route congestion of the placed design
   :width: 100%
