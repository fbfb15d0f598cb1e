Run 38: whole sign-off of the RTL mends with inverter-pair trunks
=================================================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran on a clean checkout of
commit 5797f0f (the RTL mends of run 36, the trunk stages of run 37 and the
bench of commit abbe7fe), with an empty HOME and only PATH and the kit and
flow variables set, from 17:03 to 18:05 UTC (62 minutes). Two helpers' edits
in other work trees and a hand-off build of run 37's layout (4 threads) ran
beside it for part of that time. The build came out bit for bit as run 37's
layout c (``6_final.odb`` sha256 1bd5ccfa2db6d39d...).

Result
------

The sign-off command gave **SIGNOFF PASS** (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable), and wrote its 16
figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 52 s
   PASS  electrical   28 of 28 items passed, 664 s
   PASS  slack        66 of 66 items passed, 682 s
   PASS  clocks       21 of 21 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 2660 s
   figures: ... synth_cells=92060 ... cell_area_um2=1.3442e+06 ... power_mw=298.3 period_ns=8.928 setup_slack_ns=0.076528 hold_slack_ns=0.082527 ...
   SIGNOFF PASS uqrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own step passed but one, so ``make signoff`` failed as a whole:

.. code-block:: text

   === make sram_distance
   FAIL: u_buffer_i.u_bank[0].u_ram.u_macro: 1 of 32 read data pins farther than 100 um from their capture register, worst dout1[7] at 111.0 um
   FAIL  sram_distance

The capture register of that pin stood 63 um from it after placement, and
the clock tree stage moved it 33 um north and 17 um west, among the new
trees' leaves. Run 36's layout fails the same check on another pin
(``u_buffer_q.u_bank[1]``, ``dout1[19]`` at 100.7 um, read afterwards), so
the miss came with the RTL mends' layout and was not seen until this run.
Run 39 met it, at a cost in the clock targets, and was not taken.

The own clock check passed on the pending rows of clk_smp's insertion
(4.554 ns at ss) and both skews (0.806 and 0.820 ns). Crossing data slack is
4.225 ns at worst (I symbol FIFO, ss). The hand-off step and its bad inputs
passed, and the gate-level scan, controller and reset simulations passed.

This is main's layout. The integration notes, the crossing table
(``runs/crossings.txt``), the latest clock paths (``runs/clock-paths-r38.txt``),
the layout picture and ``runs/signoff.csv`` come from this run. The read
distance miss stays open (README, Status).
