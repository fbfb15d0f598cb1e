Run 6: the final commit's flow from a clean checkout
====================================================

This run is the layout that CI builds: ``.ci/run`` on a fresh clone of commit
ca439a7 with an empty HOME, then the routed check and the equivalence of the
routed netlist again after commit 071a32e, which only adds a log line to the
routed repair stages and left the layout as it was. Its constraints differ
from run 5's in the scan outputs' 2 ns budget outside shift, so the flow
from synthesis on ran anew. The flow ran on 8 threads, on a machine shared
with the sign-off runs of run 5. Placement reproduced run 5's database bit
for bit when the constraints were the same, so the flow repeats exactly.

CI
--

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tools and kit present
     - pass
   * - Bench, coverage and mutants on the RTL (sign-off command)
     - pass: 16 of 16, 3 of 3, mutants 29 of 30 and 19 of 20
   * - Synthesis and placement, early sign-off check on the placed DEF
     - pass (sdc 34 of 34, constrained, exceptions, placement)
   * - Placed design against the floorplan and scan plan
     - pass
   * - Flow through detailed routing, routed repair, fill and GDS
     - done, 34 minutes from the start of CI
   * - Routed check
     - failed on the first pass (the shift-mode repair logged no
       database line), passed after commit 071a32e on the same build
   * - Equivalence of the routed netlist with the RTL
     - EQUIVALENT

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ss)
     - Fast (ff)
   * - Setup WNS, finished layout
     - +0.240 ns
     - +3.220 ns
   * - Hold WNS, finished layout
     - +0.600 ns
     - +0.140 ns
   * - Router violations
     - 0
     -
   * - Antenna violations
     - 0
     -

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Result
   * - Skew per domain
     - 0.6 ns
     - 0.42 ns (clk_smp), 0.65 ns (clk_sys) at ss; 0.23 and 0.30 at ff
     - clk_sys fails at ss
   * - Insertion per domain, controller included
     - 4.5 ns
     - 6.58 ns (clk_smp), 7.12 ns (clk_sys) at ss; 2.61 and 2.79 at ff
     - fail at ss
   * - Scan port registers in shift mode
     - 0.8 ns spread
     - 0.674 ns at ss, 0.275 ns at ff
     - pass
   * - SRAM read data pin to capture register
     - 100 um
     - 78.1 um worst, no buffer between
     - pass
   * - Crossings, worst data arrival
     - one destination period
     - 5.53 ns of 10 ns (fifo_q, ss); ``runs/crossings.txt``
     - pass
   * - Outline and starting utilization
     - 4:1, under 7 mm2, 55%
     - 4997.2 x 1264.3 um, 6.318 mm2, 3.95:1, 55.31%
     - pass

The clk_sys taps come out within half a clkbuf_8 of the latest only while
eight balance cells suffice. Here six of seven taps used all eight, and the
skew of clk_sys is 0.05 ns over its target; in run 5 it was 0.49 ns and the
scan port spread failed instead. Both figures sit close to their limits.

Sign-off, partial
-----------------

The sign-off command ran on this layout at commit 071a32e with every check
but drc, bench, coverage, mutants, lock and design (CI ran the bench,
coverage and mutant checks of this commit; the KLayout DRC deck, about two
hours, did not run). All 22 checks that ran pass::

    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 130 s
    PASS  antenna      1 of 1 items passed, 546 s
    PASS  equiv        6 of 6 items passed, 633 s
    PASS  crossings    11 of 11 items passed, 723 s
    PASS  grid         7 of 7 items passed, 1016 s
    PASS  placement    4 of 4 items passed, 1472 s
    PASS  parasitics   3 of 3 items passed, 1780 s
    PASS  electrical   28 of 28 items passed, 1782 s
    PASS  slack        66 of 66 items passed, 1810 s
    PASS  corners      15 of 15 items passed, 1836 s
    PASS  macros       11 of 11 items passed, 1954 s
    PASS  power        4 of 4 items passed, 1976 s
    PASS  gatesim      22 of 22 items passed, 2133 s
    PASS  rtl          7 of 7 items passed, 2428 s
    PASS  ir           2 of 2 items passed, 2471 s
    PASS  exceptions   3 of 3 items passed, 2496 s
    PASS  constrained  26 of 26 items passed, 2500 s
    PASS  clocks       21 of 21 items passed, 2501 s
    PASS  sdc          34 of 34 items passed, 2502 s
    PASS  routing      6 of 6 items passed, 3412 s
    PASS  lvs          11 of 11 items passed, 3942 s
    SIGNOFF PARTIAL uqrx (not signed off): 22 passed

Figures: setup slack +0.187 ns and hold slack +0.005 ns, worst over modes
and corners; the hold figure is in shift mode at ff, from host_rx_data[20]
to its first register, and leaves almost nothing in hand. IR drop 1.71% on
each rail, fed at the strap ends. The rtl check rests on random cycles for
660 of 61,650 compare points.

Own simulations on this layout's routed netlist: the scan shift through all
16 chains passes; the clock controller simulation (on the synthesized
netlist) and the four-state reset simulation (on the RTL) pass as well.

Recorded figures
----------------

``runs/signoff.csv`` is written by the sign-off command itself, from a run
on this layout with ``--record`` and the checks size, bench, placement,
power, slack, routing, exceptions and constrained, which all passed. Later
whole runs compare their main figures with it (the record check).
