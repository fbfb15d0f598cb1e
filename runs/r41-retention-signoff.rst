Run 41: whole sign-off of the retention mend
============================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran on a clean checkout of
commit 41304c3 (the retention mend d282c7d, the held capture registers and
the tree trim of run 40, the shift-mode crossing entry of that layout and
the bench's late transfers), with an empty HOME and only PATH and the kit
and flow variables set, from 00:19 to 01:32 UTC (73 minutes), with a
helper's document edits beside it. The build came out bit for bit as run 40's trial e
(``6_final.odb`` sha256 5eebd8c9dcd77c68...).

Result
------

The sign-off command gave **SIGNOFF PASS** (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable), and wrote its figures
to ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 68 s
   PASS  crossings    16 of 16 items passed, 291 s
   PASS  electrical   28 of 28 items passed, 1055 s
   PASS  slack        66 of 66 items passed, 1060 s
   PASS  clocks       21 of 21 items passed, 1505 s
   PASS  lvs          11 of 11 items passed, 1686 s
   PASS  ir           2 of 2 items passed, 1703 s
   PASS  mutants      2 of 2 items passed, 1998 s
   PASS  gatesim      24 of 24 items passed, 2264 s
   PASS  drc          3 of 3 items passed, 2907 s
   figures: ... synth_cells=92396 ... cell_area_um2=1.3234e+06 ... power_mw=290.64 period_ns=8.928 setup_slack_ns=0.31034 ...
   SIGNOFF PASS uqrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own step passed, so ``make signoff`` passed as a whole:

.. code-block:: text

   pass  final
   pass  signoff_run
   pass  early
   pass  check_placed
   pass  check_routed
   pass  equiv
   pass  equiv_routed
   pass  clock_targets
   pass  clock_paths
   pass  scan_enable_paths
   pass  crossing_report
   pass  sram_distance
   pass  outline
   pass  own_checks_bad_inputs
   pass  check_placed_bad_inputs
   pass  scan_sim
   pass  occ_sim
   pass  reset_sim
   pass  verif_bad_inputs
   pass  handoff
   pass  handoff_bad_inputs

The own clock check passed with the three rows of ``signoff/pending``, whose
figures are this layout's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - Run 41
   * - Worst setup / recovery at ss (sign-off)
     - +0.224 / +0.077 ns
     - +0.310 / +0.491 ns
   * - Worst hold at ff (sign-off)
     - +0.083 ns
     - +0.107 ns
   * - Worst slew at ss; clock-pin slew at tt (sign-off)
     - 0.389 ns; 116.7 ps
     - 0.342 ns; 120.4 ps
   * - Power (tt, workload run); IR drop
     - 298.3 mW; 1.80%
     - 290.6 mW; 1.76%
   * - Insertion at ss, clk_smp / clk_sys (own check)
     - 4.554 / 4.486 ns
     - 4.541 / 4.433 ns
   * - Skew at ss, clk_smp / clk_sys (own check)
     - 0.806 / 0.820 ns
     - 0.696 / 0.726 ns
   * - Insertion and skew at ff, clk_smp / clk_sys
     - 1.661 / 1.627 ns; 0.302 / 0.295 ns
     - 1.659 / 1.600 ns; 0.278 / 0.273 ns
   * - Scan port spread at ss
     - 0.716 ns
     - 0.775 ns
   * - Worst SRAM read distance
     - 111.0 um
     - 72.4 um
   * - Crossing worst data slack at ss
     - 4.225 ns
     - 4.878 ns

Two figures are worse than run 38's and within their targets: the scan
port spread and the clock-pin slew. clk_smp's insertion and both skews at
ss stay over their targets (README, Open). The crossing table, the latest
clock paths (``runs/clock-paths-r41.txt``) and the layout picture come from
this run.
