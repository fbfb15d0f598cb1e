Run 22: release 1.1, the whole sign-off on a clean checkout
===========================================================

``make signoff`` ran as one command on a fresh clone of the commit titled
"Release 1.1" (2492804), with an empty HOME, PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set to the machine's values only, on 8 threads for the flow and 8
jobs for the sign-off command, alone on the machine. The clone stood where
the sign-off command finds the locked limits, so its lock check compared
them. It took 73 minutes (4,363 s): about 11 for the flow from the RTL to the GDS, 56 for
the sign-off command (most of it in the KLayout DRC deck) and 6 for the own
checks, simulations and hand-off views. The routed database came out bit
for bit as runs 20 and 21's (sha256 of ``6_final.odb`` 3cb54159dd223cdf...).

Sign-off command
----------------

The sign-off command gave **SIGNOFF PASS**: 30 checks passed, and frozen,
rebuilt, levels and faults were not applicable. The record check compared
the figures recorded from this layout before the release commit, and
passed 17 of 17.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        17 of 17 items passed, 68 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  placement    4 of 4 items passed, 322 s
   PASS  crossings    11 of 11 items passed, 482 s
   PASS  antenna      1 of 1 items passed, 507 s
   PASS  grid         7 of 7 items passed, 919 s
   PASS  macros       11 of 11 items passed, 1068 s
   PASS  parasitics   3 of 3 items passed, 1082 s
   PASS  electrical   28 of 28 items passed, 1083 s
   PASS  slack        66 of 66 items passed, 1088 s
   PASS  corners      15 of 15 items passed, 1088 s
   PASS  power        4 of 4 items passed, 1132 s
   PASS  rtl          7 of 7 items passed, 1563 s
   PASS  constrained  26 of 26 items passed, 1829 s
   PASS  exceptions   3 of 3 items passed, 1829 s
   PASS  clocks       21 of 21 items passed, 1829 s
   PASS  sdc          34 of 34 items passed, 1829 s
   PASS  lvs          11 of 11 items passed, 2006 s
   PASS  gatesim      24 of 24 items passed, 2082 s
   PASS  mutants      2 of 2 items passed, 2208 s
   PASS  ir           2 of 2 items passed, 2209 s
   PASS  routing      6 of 6 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 3332 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uqrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst setup is +0.454 ns at ss (func and capture, inside a bin's rotator),
against +0.062 ns on the host receive port in run 17, and worst hold
+0.112 ns at ff. Clock-pin slew at tt is 121.1 ps at worst against 150 ps.
Static IR drop is 1.79% of 1.8 V on VDD and 1.78% on VSS, power 296.7 mW;
both are estimates, since the SRAMs' views are typical only. What the
checks leave out is as in run 17: the SRAMs are black boxes to lvs and drc,
drc did not check density, rtl compared sampled points on random cycles,
and equiv, rtl and our own proofs hold scan_en at 0.

The release bars (``signoff run signoff/uqrx.toml --release``) were not run
in this session: a whole run takes over an hour alone on the machine, and
it did not fit before the session's hand-in. They are the first step of the
next session on this commit.

Own checks and simulations
--------------------------

Every step of ``make signoff`` passed: final, signoff_run, early,
check_placed, check_routed, equiv, equiv_routed, clock_targets,
clock_paths, crossing_report, sram_distance, outline,
own_checks_bad_inputs, check_placed_bad_inputs, scan_sim, occ_sim,
reset_sim, verif_bad_inputs, handoff and handoff_bad_inputs. The checkout
was left as it was found (``git status`` clean), and the hand-off views name
commit 2492804 without "with uncommitted changes".

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 17 (release 1.0)
     - Run 22 (release 1.1)
   * - Insertion clk_smp, func and capture
     - 5.107
     - 4.354
   * - Insertion clk_sys, func and capture
     - 4.693
     - 4.209
   * - Insertion clk_smp, shift
     - 5.005
     - 4.290
   * - Insertion clk_sys, shift
     - 4.982
     - 4.152
   * - Skew clk_smp / clk_sys
     - 0.369 / 0.416
     - 0.396 / 0.335
   * - Scan port spread
     - 0.288
     - 0.392
   * - Host receive port register to its pin (um)
     - 4,450
     - 166
   * - Worst crossing data arrival
     - 4.409 of 10
     - 4.641 of 10
   * - SRAM read capture distance (um)
     - 84.1
     - 84.5

The hand-off SDC, read on the hand-off SPEF with the kit's rules, puts the
latest clk_smp register at 4.466 ns at ss (mean of early and late), 0.11 ns
later than the own check on the flow's extraction, and its late figure
alone at 4.523 ns. The controller simulation of the routed netlist passed
with the delays of ss and of ff, with the start-up rule mended after run 21,
and the bad input with selects 30 ns late failed as it should. The crossing
table (``runs/crossings.txt``) and the latest clock paths
(``runs/clock-paths-r22.txt``) were copied from this run.

CI
--

``.ci/run`` ran on a fresh clone of commit 2492804, with an empty HOME and
only PATH set, uninterrupted and alone on the machine after this run, and
passed (exit 0) in 779 s (13 minutes). Its routed database is bit for bit
this run's, and its placed and routed checks and the equivalence proof of
the routed netlist passed. The lock check there compared nothing, since no
locked limits stand beside that clone.
