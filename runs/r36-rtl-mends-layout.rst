Run 36: the layout of the five RTL mends
========================================

The RTL mends of five defects (commit d83066d) change code_gen, the
searcher, the tracking channels and an assertion, and add about 1,800
cells. They went through a new layout, built by ``make final`` in a work
tree with the RTL, flow and settings of commit 3c5c5f8, on 8 threads. The
layout was judged by the flow's routed check, the own clock check, and the
sign-off command's slack, electrical, clocks, crossings, size and lock
checks (``--only``). The whole sign-off command, the gate-level bench on
its netlists, DRC, LVS, IR drop and the hand-off views were not run on it.

Trials
------

Each trial built the layout again from the first stage whose inputs changed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - Seen
     - Cause and next step
   * - a: the flow as in release 1.3
     - die 5011.3 um wide; the feed point check failed on 46 points per
       supply
     - the outline follows 55% utilization, and the cells grew; the die and
       core are now those of RTL freeze, with utilization held to 55%
       within a point (55.60%)
   * - b: outline fixed
     - func setup at ss -0.020 ns at ``u_cfg_bundle.applied[238]``; the
       ECO stopped after 8 rounds with 12 clock slew misses on the clk_smp
       west trunk; clk_smp mux at 2309 um (release 1.3: 2004 um)
     - the shift-mode hold repair put a dlygate4sd3 (1.21 ns at ss) on the
       register's D pin behind its long load enable; that repair no longer
       takes the long delay cells
   * - c: a head buffer for four trunk branches instead of six
     - clk_smp insertion 5.121 ns at ss
     - worse; not taken
   * - d: b with the short delay cells
     - setup +0.230 ns (finish report); sign-off slew 0.579 ns on
       ``clk_smp_trunk_west0_buffer_1/A``; clk_smp insertion 5.069 ns
     - the status snapshot (163 clk_smp registers) stood at x = 4218 um
       (release 1.3: 3430 um), pulled toward its clk_sys reader, which
       took the clk_smp tree's east end from 3.3 to 4.3 mm and the mux
       0.3 mm east; the snapshot now has the last bin's fence
   * - e: d with the snapshot over bin 3 (the layout of main)
     - setup +0.34 ns (finish report), ECO converged in 5 rounds with no
       slew miss, clk_smp mux at 2000 um; sign-off slew 0.527 ns on the
       clk_sys west trunk
     - open: the clk_sys west branch runs 2450 um in two 1225 um stages
       (release 1.3: 1200 um, met)

Sign-off command on layout e
----------------------------

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 394 s
           fail slew/func/ss_100C_1v60: 9 pins over; worst clk_sys_trunk_west0_buffer_1/A 0.5267 ns (at most 0.5), clk_sys_tap_west0_0_buffer_1/A 0.526 ns (at most 0.5)
           (the same in shift and capture)
   PASS  slack        66 of 66 items passed, 396 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  crossings    16 of 16 items passed, 85 s

The size check counted 90,672 cells (at most 135,000, on the locked plan of
90,000). The crossing check first failed on the renamed start flags and on
the new layout's scan chain ends, and passed once the entries named them.
With ``u_searcher.start_seen*`` left out of the func reset entry on release
1.3's layout it failed, as it should, with 16 unlisted crossings from
rst_smp_n into ``u_searcher.start_seen``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 34 and run 30)
     - Run 36, layout e
   * - Worst setup or recovery at ss (sign-off)
     - +0.251 ns
     - +0.075 ns (recovery, rst_smp_n), setup +0.209 ns in func
   * - Worst hold (sign-off, ff)
     - +0.120 ns
     - +0.107 ns
   * - Clock slew at ss (sign-off)
     - met
     - 0.527 ns, over 0.5 ns
   * - Insertion at ss, clk_smp / clk_sys
     - 4.590 / 4.642 ns
     - 4.722 / 4.752 ns
   * - Skew at ss, clk_smp / clk_sys
     - 0.913 / 0.735 ns
     - 0.776 / 0.758 ns
   * - Scan port spread at ss
     - 0.850 ns
     - 0.718 ns
   * - Synthesized cells
     - 90,275
     - 92,060
   * - Router violations, overflow
     - 0, 0
     - 0, 0

Not run on this layout: the whole sign-off command, the own scan shift,
clock controller and reset simulations, equivalence of the routed netlist
(CI runs it), the hand-off views and their checks, and the crossing table.

Bench on both RTLs
------------------

With the bench of commit fd670ea, the sign-off command's bench check passes
17 of 17 on the mended RTL (coverage 3 of 3, mutants 29 of 30, two
survivors listed in the README) and fails 11 of 17 on release 1.3's RTL,
with one line for each defect:

.. code-block:: text

   BENCH FAIL I symbol 179 is -7, below 70% of the 79.5 that its 410 samples give, where the I symbols start at multiples of the chips_per_symbol in force at the hand-off (Code position and correlators)
   BENCH FAIL Acquisition: a first search whose rate word is 0 did not end at once as missed (acq_state 1, start_count 1)
   BENCH FAIL Acquisition: no acquisition began after the search that took 65,536 starts (acq_state 4, peak_search 0)
   BENCH FAIL Acquisition, step 1: no single cut at the search start, I symbols delivered up to sample 137769 and Q up to 137776, but the next I symbol ends at 137773 and the next Q at 137780
   %Error: carrier_loop.v:263: Assertion failed in uqrx_tb.dut.u_carrier_loop.update_after_dump_check: 'assert' failed.
