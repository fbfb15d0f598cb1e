Run 5: second routed layout and whole sign-off
==============================================

This run takes the netlist with the searcher's extra read data stage (review
row T2) through the flow of commit fcf7730, and then runs the sign-off
command whole on the result. Flow figures are the flow's own reports, slow
corner (ss, 1.60 V, 100 C) and fast corner (ff, 1.95 V, -40 C); the flow ran
on 8 threads.

What changed since run 3
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding of runs 3 and 4
     - Change
   * - clk_smp -0.73 ns from bin 3's read data to the peak scan
     - A register stage in the searcher before the pair compare (RTL)
   * - Recovery -1.29 ns on the joint reset
     - The joint reset gate and a copy stand among their loads, and each
       reset pin drives a line of buf_16 cells past both (Floorplan, Reset
       lines)
   * - SRAM read data registers up to 773 um from their pins
     - Each is moved in front of its pin after global placement
   * - Scan outputs as crossings, the scan_in bound at -11.4 ns
     - Scan pins timed against their chains' clocks outside shift
   * - 706 clock pins over 150 ps at tt, trunk inputs over 0.5 ns
     - Leaves of 32 registers on clkbuf_16, trunk steps of 1000 um, the
       pin lines ending with a buffer at their controller
   * - 16 signal pins over 0.5 ns after routing
     - Three rounds of repair on the extracted, routed layout
   * - Hold -0.003 ns in shift mode on a Gray pointer bit
     - A hold repair round with the shift-mode constraints of sign-off
   * - Fill streamed to wrong GDS layers
     - A copy of the platform's layer properties that maps the fill
   * - SRAM inputs without gate area in the antenna check
     - The run-time LEFs with gate areas named in the sign-off
       configuration
   * - IR drop fed at every strap
     - Feed points at the ends of the met5 straps on the die edge, read
       from the routed DEF

Attempts that did not stand
---------------------------

Several flow runs on the way to this layout were stopped, failed at global
routing, or finished and were not kept. Each taught one of the changes
above.

- A slew aim of 0.2 ns at the sinks doubled the depth of the local trees
  (nine levels for 415 clk_sys registers) and put insertion at 6.5 to 7.1 ns.
- With 15% of met1 held back, global routing left one to four tracks over
  the adjusted capacity in the middle band over bin 1 after twelve rounds of
  spreading, where the straps cut the tracks; 10% routed clean at once.
- One joint reset gate in the front end made the way from rst_sys_n to the
  eastern loads 7.7 mm, and sign-off found recovery -0.23 ns there.
- The controllers' flops, tied straight to a held reset line net before the
  clock step moved them, had 1.6 ns of slew.
- The first routed repair timed no wires: extraction reaches the timer only
  with -for_timing. Its repair resized 6,588 cells on ideal wires, and the
  finished layout missed setup by 0.18 ns. A slew aim 40% under the limit
  in the routed repair added 5,000 cells and cost 0.7 ns of setup.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - Placement, after repair
     - +0.424
     - not repaired yet
     - 1,004 joint reset loads west, 207 east; 320 read data registers
       moved, 111 of them from over 100 um
   * - After the trees and repair
     - +0.208
     - +0.103
     - insertion below
   * - Global route
     - 
     - 
     - no overflow on the first route, no spreading needed
   * - Detailed route
     - 
     - 
     - 0 violations
   * - Routed repair, flow constraints (extracted, before fill)
     - +0.059, then -0.070, +0.074, +0.202 after rounds 1 to 3
     - +0.121 to +0.125
     - 160, 42 and 18 cells new, resized or moved
   * - Routed repair, shift mode
     - 
     - -0.423 before, +0.125 after
     - 456 cells
   * - Finished (fill, extraction)
     - +0.070
     - +0.120
     - 0 router violations, 0 antenna violations, 61% utilization

Clock trees
-----------

Mean latency over each tap's registers, from the flow's clock report:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Fast (ns)
   * - clk_smp, 7 taps
     - 5.92 to 6.06
     - 2.30 to 2.35
   * - clk_sys, 7 taps
     - 6.55 to 6.77
     - 2.52 to 2.65

The leaves that now meet the clock-pin slew limit cost about a level of the
local trees, and insertion is 0.9 to 1.2 ns over that of run 3 (5.0 to
5.6 ns), which already missed the 4.5 ns target. The best figure stays that
of run 3.

Own checks on the finished layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Result
   * - Skew per domain, every mode and corner
     - 0.6 ns
     - 0.48 ns (clk_smp), 0.49 ns (clk_sys) at ss; 0.23 and 0.25 at ff
     - pass
   * - Insertion per domain, controller included
     - 4.5 ns
     - 6.26 ns (clk_smp) and 6.94 ns (clk_sys) at ss; 2.46 and 2.73 at ff
     - fail at ss
   * - Scan port registers in shift mode
     - 0.8 ns spread
     - 0.953 ns at ss, 0.402 ns at ff
     - fail at ss
   * - SRAM read data pin to capture register
     - 100 um
     - 78.1 um worst, no buffer between
     - pass
   * - Crossings, worst data arrival against the destination period
     - one period
     - 5.53 ns of 10 ns worst data arrival (fifo_q) at ss
     - pass
   * - Die and starting utilization
     - 4:1, under 7 mm2, 55%
     - 4997.2 x 1264.3 um, 6.318 mm2, 3.95:1, 55.31%
     - pass

The clk_smp chain ends see scan_clk 0.64 ns before those of clk_sys, and the
flow puts delay cells only on the clk_sys branch. A run that put three
small delay cells on the clk_smp branch brought the chain ends within
0.03 ns, but it also left one net with 1.45 ns of slew after the shift-mode
repair and was not kept.

Sign-off
--------

The sign-off command ran whole on this layout at commit fcf7730
(signoff run signoff/uqrx.toml -j 8, patience 3) in 115 minutes, 114 of
them in the kit's KLayout DRC deck, which found no marker. It passed every
check but four: the pending rows for slew, setup, hold and recovery failed
because nothing failed under them any more, the sdc check found that the
scan outputs' functional and capture budget of 0 ns is no budget, and the
record check found no runs/signoff.csv yet (the file is written by run 6's
recording run).
The rows were removed and the budget set to 2 ns (commit ca439a7, 071a32e),
and the timing and constraint checks then ran again on the same layout.

Sign-off lines, whole run (excerpt)::

    PASS  size         2 of 2 items passed, 37 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  structure    6 of 6 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  antenna      1 of 1 items passed, 435 s
    PASS  equiv        6 of 6 items passed, 470 s
    PASS  crossings    11 of 11 items passed, 552 s
    PASS  parasitics   3 of 3 items passed, 1664 s
    FAIL  electrical   28 of 29 items passed, 1667 s
            fail pending/slew/*: nothing fails under the pending row uqrx:electrical:slew/*: remove the row
    PASS  grid         7 of 7 items passed, 1693 s
    FAIL  slack        66 of 69 items passed, 1717 s
            fail pending/recovery/*: nothing fails under the pending row uqrx:slack:recovery/*: remove the row
    PASS  corners      15 of 15 items passed, 1734 s
    PASS  placement    4 of 4 items passed, 1919 s
    PASS  power        4 of 4 items passed, 2180 s
    PASS  rtl          7 of 7 items passed, 2344 s
    PASS  exceptions   3 of 3 items passed, 2389 s
    PASS  constrained  26 of 26 items passed, 2390 s
    PASS  clocks       21 of 21 items passed, 2390 s
    FAIL  sdc          32 of 34 items passed, 2391 s
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0] ns against the mean clock arrival at ss_100C_1v60 (max above 0)
    PASS  gatesim      22 of 22 items passed, 2460 s
    PASS  macros       11 of 11 items passed, 2506 s
    PASS  ir           2 of 2 items passed, 2840 s
    PASS  mutants      2 of 2 items passed, 3319 s
    PASS  routing      6 of 6 items passed, 3590 s
    PASS  lvs          11 of 11 items passed, 3693 s
    PASS  drc          3 of 3 items passed, 6861 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for uqrx: run once with --record, and commit it
    SIGNOFF FAIL uqrx (not signed off): 26 passed; failed: slack, electrical, sdc, record

The DRC check notes that the density rules were not checked and that the
SRAMs are black boxes, the kit's own.

Timing and constraint checks again, commit 071a32e, same layout (excerpt)::

    PASS  crossings    11 of 11 items passed, 1012 s
    PASS  electrical   28 of 28 items passed, 1268 s
    PASS  slack        66 of 66 items passed, 1275 s
    PASS  exceptions   3 of 3 items passed, 2244 s
    PASS  constrained  26 of 26 items passed, 2247 s
    PASS  clocks       21 of 21 items passed, 2247 s
    PASS  sdc          34 of 34 items passed, 2248 s

Figures of the whole run: 90,275 synthesized cells by the sign-off count,
cell area 1.268 mm2, wire length 5.40 m, 279.5 mW at tt, setup slack
+0.046 ns and hold slack +0.100 ns (worst over modes and corners).
