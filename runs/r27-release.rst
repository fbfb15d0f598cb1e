Run 27: release 1.2, the whole sign-off on a clean checkout
===========================================================

``make signoff`` ran as one command on a fresh clone of the commit titled
"Release 1.2" (3293f21), the later of the two so titled, with an empty HOME
and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, on 8 threads for the
flow and 8 jobs for the sign-off command, alone on the machine. The clone
stood where the sign-off command finds the locked limits, so its lock check
compared them. It took 47 minutes (2,832 s): about 5 for the flow from the
RTL to the GDS, 35 for the sign-off command (most of it in the KLayout DRC
deck) and 7 for the own checks, simulations and hand-off views. The routed
database came out bit for bit as runs 24 and 26's (sha256 of
``6_final.odb`` 06447f6f6cf11dbb...).

Sign-off command
----------------

The sign-off command gave **SIGNOFF PASS**: 30 checks passed, and frozen,
rebuilt, levels and faults were not applicable. The pending list was empty.
The record check compared the figures recorded from this layout before the
release commit (run 25), and passed 18 of 18.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        17 of 17 items passed, 32 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  antenna      1 of 1 items passed, 175 s
   PASS  placement    4 of 4 items passed, 177 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  crossings    15 of 15 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  parasitics   3 of 3 items passed, 514 s
   PASS  electrical   28 of 28 items passed, 519 s
   PASS  corners      15 of 15 items passed, 531 s
   PASS  slack        66 of 66 items passed, 535 s
   PASS  power        4 of 4 items passed, 731 s
   PASS  macros       11 of 11 items passed, 798 s
   PASS  rtl          7 of 7 items passed, 850 s
   PASS  exceptions   3 of 3 items passed, 985 s
   PASS  constrained  26 of 26 items passed, 986 s
   PASS  clocks       21 of 21 items passed, 986 s
   PASS  sdc          34 of 34 items passed, 986 s
   PASS  lvs          11 of 11 items passed, 1195 s
   PASS  gatesim      24 of 24 items passed, 1316 s
   PASS  ir           2 of 2 items passed, 1360 s
   PASS  routing      6 of 6 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 2108 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS uqrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sdc check passed scan_en's budget in shift and capture against the
locked entry, and so did the early sign-off on the placed DEF. scan_en is
timed at every scan enable, at both synchronizers' first stages and at both
mux selects. Worst setup is +0.412 ns at ss (func and capture), worst
recovery +0.192 ns (shift and capture at ss), and worst hold +0.100 ns at
ff. The select data checks have +0.676 ns of setup at ss and +0.366 ns of
hold at ff at worst, and the scan enables +0.566 ns of setup at ss in shift.
Clock-pin slew at tt is 120.0 ps at worst against 150 ps. Static IR drop is
1.78% of 1.8 V on each rail and power 295.1 mW; both are estimates, since
the SRAMs' views are typical only. What the checks leave out is as in run
22: the SRAMs are black boxes to lvs and drc, drc did not check density,
rtl compared sampled points on random cycles, and equiv, rtl and our own
proofs hold scan_en at 0. The two crossing entries of shift mode are taken
on their reason and are not verified.

Own checks and simulations
--------------------------

Every step of ``make signoff`` passed: final, signoff_run, early,
check_placed, check_routed, equiv, equiv_routed, clock_targets,
clock_paths, scan_enable_paths, crossing_report, sram_distance, outline,
own_checks_bad_inputs, check_placed_bad_inputs, scan_sim, occ_sim,
reset_sim, verif_bad_inputs, handoff and handoff_bad_inputs. The checkout
was left as it was found (``git status`` clean).

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 22 (release 1.1)
     - Run 27 (release 1.2)
   * - Insertion clk_smp, func and capture
     - 4.354
     - 4.185
   * - Insertion clk_sys, func and capture
     - 4.209
     - 4.372
   * - Insertion clk_smp, shift
     - 4.290
     - 4.127
   * - Insertion clk_sys, shift
     - 4.152
     - 4.227
   * - Skew clk_smp / clk_sys
     - 0.396 / 0.335
     - 0.337 / 0.371
   * - Scan port spread
     - 0.392
     - 0.216
   * - Sign-off setup / hold (worst)
     - +0.454 / +0.112
     - +0.412 / +0.100, recovery +0.192
   * - Host receive port register to its pin (um)
     - 166
     - 102
   * - Worst crossing data arrival
     - 4.641 of 10
     - 4.046 of 10
   * - SRAM read capture distance (um)
     - 84.5
     - 81.7

The hand-off SDC check timed the four select checks on the hand-off SPEF
(hold 0.436 and 0.413 ns at ff, setup 0.526 and 0.561 ns at ss), with the
launch at the window's edges and the captures at the rise that ends the
window and the fall just before it, and its four bad inputs failed for
their own reasons. The controller simulation of the routed netlist passed
without delays and with the delays of ss and ff, with scan_en at both edges
of its window, and each change moved outside its edge, the late selects and
the late scan enables failed as they should.

The hand-off SDC puts clk_sys's latest register at 4.560 ns at ss (mean of
early and late), 0.19 ns later than the own check on the flow's extraction
and 0.060 ns over the 4.5 ns budget on those parasitics, and the sign-off
command's own extraction puts clk_sys's mean arrival at 4.393 ns at ss
(release 1.1: clk_smp 4.335 ns). The project judges the insertion target
with the own clock check, which passes; the figures on the other
extractions are listed as open in the README. The crossing table
(``runs/crossings.txt``), the latest clock paths
(``runs/clock-paths-r27.txt``) and the layout picture were copied from this
run.

CI
--

``.ci/run`` ran on a fresh clone of commit 3293f21, with an empty HOME and
only PATH set, uninterrupted and alone on the machine after run 28, and
passed (exit 0) in 646 s (11 minutes). Its routed database is bit for bit
this run's, and its placed and routed checks and the equivalence proof of
the routed netlist passed.
