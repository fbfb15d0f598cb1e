Run 17: the whole sign-off on one layout, alone
===============================================

``make signoff`` ran as one command on a fresh clone of commit 63b35dd, with
an empty HOME and PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set to the
machine's values only, on 8 threads for the flow and 8 jobs for the sign-off
command. Nothing else ran on the machine until the make target had ended.
The clone stood where the sign-off command finds the locked limits, so its
lock check compared them. The run took 124 minutes: 12 for the flow from the
RTL to the GDS, 96 for the sign-off command (most of it in the KLayout DRC
deck) and 16 for the own checks, simulations and hand-off views.

The flow is run 16's: run 14's placement, trees and routing, then the
routed repair that aims at 0.45 ns of slew (commit 73b19d0). The routed and
filled database came out bit for bit as run 16's.

Sign-off command
----------------

The sign-off command gave **SIGNOFF PASS**: 30 checks passed, and frozen,
rebuilt, levels and faults were not applicable (nothing is frozen or
rebuilt, no hardened block, no fault listed).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  bench        17 of 17 items passed, 69 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  placement    4 of 4 items passed, 458 s
   PASS  crossings    11 of 11 items passed, 777 s
   PASS  antenna      1 of 1 items passed, 832 s
   PASS  grid         7 of 7 items passed, 847 s
   PASS  parasitics   3 of 3 items passed, 1470 s
   PASS  electrical   28 of 28 items passed, 1472 s
   PASS  slack        66 of 66 items passed, 1524 s
   PASS  corners      15 of 15 items passed, 1561 s
   PASS  macros       11 of 11 items passed, 1613 s
   PASS  power        4 of 4 items passed, 1772 s
   PASS  exceptions   3 of 3 items passed, 1979 s
   PASS  constrained  26 of 26 items passed, 1979 s
   PASS  clocks       21 of 21 items passed, 1980 s
   PASS  sdc          34 of 34 items passed, 1981 s
   PASS  gatesim      24 of 24 items passed, 2111 s
   PASS  rtl          7 of 7 items passed, 2262 s
   PASS  ir           2 of 2 items passed, 2359 s
   PASS  routing      6 of 6 items passed, 2666 s
   PASS  mutants      2 of 2 items passed, 2669 s
   PASS  lvs          11 of 11 items passed, 3093 s
   PASS  drc          3 of 3 items passed, 5754 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uqrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes say what these checks leave out. The SRAMs are black boxes to lvs
and drc (the kit's own macros), and drc did not check density. The SRAMs'
timing views are typical only, so paths through them, their power and the
IR drop are estimates. rtl compared 663 of 61,650 points on 20,000 random
cycles rather than by proof, and equiv and rtl compared with scan_en at 0
only, as does our own proof of the routed netlist. The chains themselves
are exercised by the own scan shift simulation.
routing's checker skips some LEF58_ENCLOSURE rules and held the clock nets
to the LEF's spacing rather than their double-spacing rule. crossings did
not search shift mode and left the two reset inputs as listed, not
verified.

Worst slack of the sign-off command's timing (``sta.tsv`` of each mode and
corner), in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - func
     - +0.062
     - +2.352
     - +3.322
     - +0.524
     - +0.250
     - +0.121
   * - shift
     - +1.606
     - +5.049
     - +6.410
     - +0.524
     - +0.250
     - +0.121
   * - capture
     - +0.062
     - +2.352
     - +3.322
     - +0.524
     - +0.250
     - +0.121

The worst setup path, +0.062 ns in func and capture at ss, is the input
``host_rx_data[1]`` to ``u_packet_rx.shadow_data[1]`` under the port budget
of the interface. It is thin. The flow's own extraction gave that group
+0.400 ns, so the sign-off extraction is the binding one. Recovery is
+0.314 ns at worst, removal +0.306 ns. Static IR drop is 1.72% of 1.8 V
(31.0 mV) on each rail, power 281 mW; both are estimates.

Own checks and simulations
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``final``, ``early``, ``check_placed``
     - pass
   * - ``check_routed``
     - pass: 0 router violations; flow slack +0.290 ns setup at ss, +0.140 ns
       hold at ff
   * - ``equiv``, ``equiv_routed``
     - EQUIVALENT, both
   * - ``clock_targets``
     - **fail**: insertion at ss 5.107 ns (clk_smp) and 4.693 ns (clk_sys)
       in func and capture, 5.005 and 4.982 ns in shift, against 4.5 ns;
       skew 0.369 and 0.416 ns (pass, at most 0.6); scan port spread
       0.288 ns (pass, at most 0.8); every figure at ff passes
   * - ``clock_paths``
     - written, ``clock-paths-r17.txt``
   * - ``crossing_report``
     - pass, worst data arrival 4.409 ns of 10 ns (fifo_q, ss);
       ``crossings.txt``
   * - ``sram_distance``
     - pass, 84.1 um at worst against 100 um
   * - ``outline``
     - pass: 6.318 mm2, 3.953:1, 55.31% starting utilization
   * - ``own_checks_bad_inputs``, ``verif_bad_inputs``,
       ``handoff_bad_inputs``
     - pass: every bad input failed as it should
   * - ``scan_sim``, ``occ_sim``, ``reset_sim``
     - pass
   * - ``handoff``
     - pass: every view built; LEF check; Liberty arcs within 6.5 ps of the
       layout's timing (20 ps allowed); the six stand-alone SDC files read
       back alone; controller simulation with SDF at ss and ff

The make target ended with one step failed, ``clock_targets``, whose
insertion miss is the one row of ``signoff/pending``. That target has had
six redesigns (runs 7 to 14), so it stays listed with its best figure and
cause. Nothing else is open on this layout.

Against the release run (run 15), the routed repair moved the clock
figures by at most 8 ps (clk_smp insertion 5.101 to 5.107 ns, scan port
spread 0.281 to 0.288 ns), setup at ss from +0.054 to +0.062 ns and hold at
ff from +0.119 to +0.121 ns.

One weakness of the make target showed in this run. ``crossing_report``
rewrites the committed ``runs/crossings.txt`` before ``handoff`` runs, so
the views' headers name the commit "with uncommitted changes" although the
checkout was clean. The rewritten table is committed after this run.

Recorded figures
----------------

``runs/signoff.csv`` was written again by the sign-off command from this
layout, with ``--record`` and the checks size, bench, placement, power,
slack, routing, exceptions and constrained, which all passed (33 minutes,
after CI had ended).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 record
     - Run 17 record
   * - Setup slack (ns)
     - +0.0535
     - +0.0619
   * - Hold slack (ns)
     - +0.1187
     - +0.1212
   * - Power (mW, estimate)
     - 281.28
     - 281.31
   * - Cell area (um2)
     - 1,278,250
     - 1,279,440
   * - Wire length (m)
     - 5.437
     - 5.430

The other seven figures (die and core area, synthesized cells, period,
timed and excepted endpoints, exceptions, bench figures) are unchanged.

CI
--

``.ci/run`` ran on a fresh clone of commit 63b35dd, with an empty HOME and
only PATH set, alone on the machine after this run, and passed (exit 0) in
1,678 s (28 minutes). By the build folder's file times, the sign-off
command's bench, coverage and mutant checks on the RTL took 8 minutes,
synthesis and placement 3.5, the early check on the placed DEF 5, the trees,
routing, fill and extraction 9, and the routed checks with the equivalence
proof of the routed netlist 3.
