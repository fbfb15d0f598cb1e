Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_smp / clk_sys (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - :doc:`r01-trial-synthesis`
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.94 (31 hypotheses)
   * - :doc:`r02-first-placement`
     - placement, global-route estimate
     - +0.54 / +1.20 placed; -1.01 / -0.70 estimated
     - 0 placed; -14.3 estimated (clk_smp)
     - not timed before the tree
     - 13,096 tracks
     - not routed
     - 1.33 after scan, taps and repair (3.80 with SRAMs)
   * - :doc:`r03-clock-trees-and-routing`
     - detailed route, fill, GDS
     - -0.67 (all on joint-reset recovery) / met
     - -111.6 (581 ends)
     - +0.10 (fast)
     - 0
     - 0
     - 1.33 after the tree and repair (61% utilization)
   * - :doc:`r04-first-signoff`
     - sign-off, whole
     - -1.289 recovery; -11.394 on the scan_in bound
     - see run 3
     - -0.003 (shift, ff)
     - 0
     - 0 router; KLayout deck not finished
     - as run 3
   * - :doc:`r05-second-layout`
     - detailed route, routed repair, fill, GDS; sign-off, whole
     - +0.070 setup (flow, slow); sign-off slack passes in all modes
     - 0
     - +0.120 (flow, fast); sign-off hold passes
     - 0
     - 0 router; KLayout deck see the record
     - 61% utilization
   * - :doc:`r06-clean-checkout`
     - the flow of the final commit from a clean checkout (CI)
     - +0.240 setup (flow, slow)
     - 0
     - +0.140 (flow, fast)
     - 0
     - 0 router
     - see the record
   * - :doc:`r07-trunk-nodes-at-taps`
     - clock trees (stopped there)
     - not timed
     - n/a
     - n/a
     - not routed
     - not routed
     - see the record
   * - :doc:`r08-equal-trunk-stages`
     - detailed route, routed repair, fill, GDS
     - +0.360 setup (flow, slow)
     - 0
     - +0.120 (flow, fast)
     - 0
     - 0 router
     - see the record
   * - :doc:`r09-controller-by-stage-count`
     - clock trees (stopped there)
     - not timed
     - n/a
     - n/a
     - not routed
     - not routed
     - see the record
   * - :doc:`r10-controller-by-stage-count`
     - detailed route, routed repair, fill, GDS
     - -0.810 setup (flow, slow; routed repair)
     - -0.810
     - +0.130 (flow, fast)
     - 0
     - 0 router
     - see the record
   * - :doc:`r11-pins-level-with-trunks`
     - detailed route, routed repair, fill, GDS
     - not read (31 slew misses left by the repair)
     - n/a
     - n/a
     - 0
     - 0 router
     - see the record
   * - :doc:`r12-stages-within-slew`
     - detailed route, routed repair, fill, GDS
     - -0.770 setup (flow, slow)
     - -16.74 (63 ends)
     - +0.170 (flow, fast)
     - 0
     - 0 router
     - see the record
   * - :doc:`r13-controllers-for-both-clocks`
     - detailed route, routed repair, fill, GDS
     - -0.420 setup (flow, slow)
     - see the record
     - see the record
     - 0
     - 0 router
     - see the record
   * - :doc:`r14-final-trees`
     - detailed route, routed repair, fill, GDS
     - +0.220 setup (flow, slow)
     - 0
     - +0.140 (flow, fast)
     - 0
     - 0 router
     - see the record
   * - :doc:`r15-release`
     - the release commit from a clean checkout: ``make signoff``
     - +0.054 (sign-off, func and capture at ss)
     - 0
     - +0.119 (sign-off, capture at ff)
     - 0
     - see the record
     - see the record
   * - :doc:`r16-slew-margin`
     - routed repair again, fill, GDS; sign-off electrical, slack, clocks
     - see the record
     - 0
     - see the record
     - 0
     - 0 router
     - see the record
   * - :doc:`r17-signoff`
     - a clean checkout of commit 63b35dd: ``make signoff``, alone; SIGNOFF
       PASS
     - +0.062 (sign-off, func and capture at ss)
     - 0
     - +0.121 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.28 (the sign-off record's cell area)
   * - :doc:`r18-shallow-trees`
     - detailed route, fill, GDS; sign-off slack and electrical
     - +0.165 (sign-off, recovery at ss) / met
     - 0
     - +0.453 (sign-off, ss); +0.109 (flow, fast)
     - 0
     - 0 router; sign-off electrical failed on 11 clock pins' slew
     - not read
   * - :doc:`r19-three-groups-per-tap`
     - detailed route, fill, GDS; sign-off slack, electrical and clocks
     - met (sign-off slack 66 of 66)
     - 0
     - +0.106 (flow, fast)
     - 0
     - 0 router; sign-off electrical failed on slew at the held rst_smp_n
       line and three branch inputs
     - not read
   * - :doc:`r20-heads-and-routed-balance`
     - detailed route, fill, GDS; sign-off slack, electrical and clocks
     - +0.454 (sign-off, ss) / met
     - 0
     - +0.112 (sign-off, ff)
     - 0
     - 0 router
     - not read
   * - :doc:`r21-first-release-try`
     - a clean checkout of the first release commit: ``make signoff``;
       SIGNOFF FAIL on the record check alone, hand-off controller
       simulation failed at start-up
     - +0.454 (sign-off, ss)
     - 0
     - +0.112 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.29 (the sign-off record's cell area)
   * - :doc:`r22-release`
     - release 1.1 from a clean checkout: ``make signoff``, alone; SIGNOFF
       PASS, every own step passing
     - +0.454 (sign-off, func and capture at ss)
     - 0
     - +0.112 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.29 (the sign-off record's cell area)
   * - :doc:`r23-release-bars`
     - release 1.1: the sign-off command with ``--release`` on run 22's
       build, alone; SIGNOFF PASS, nothing open
     - +0.454 (sign-off, func and capture at ss)
     - 0
     - +0.112 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.29 (the sign-off record's cell area)
   * - :doc:`r24-scan-enable-window`
     - scan_en timed at sign-off, mux selects and scan enables rebuilt:
       ``make final`` and the own steps, the sign-off command's timing
       groups; every own step passes, sdc fails on scan_en's budget alone
       (pending, locked limits)
     - +0.412 (sign-off, func and capture at ss)
     - 0
     - +0.100 (sign-off, ff)
     - 0
     - 0 router; KLayout deck not run
     - not recorded
   * - :doc:`r25-select-checks`
     - run 24's layout rebuilt unchanged with the locked scan_en budget:
       the sign-off command's timing groups (all pass, sdc included), its
       slack check with a bad select hold margin (fails as it should), a
       recording run; one layout trial stopped at global route
     - +0.192 (sign-off, recovery in shift and capture at ss); setup +0.412
     - 0
     - +0.100 (sign-off, ff)
     - 0; the trial 7 gcell edges
     - 0 router; KLayout deck not run
     - 1.31 (the sign-off record's cell area)
   * - :doc:`r26-first-release-try`
     - release 1.2's first commit (9b6f518) from a clean checkout: ``make
       signoff``, alone; every own step passes, SIGNOFF FAIL on crossings
       in shift mode alone (mended by two shift-mode crossing entries)
     - +0.192 (sign-off, recovery in shift and capture at ss); setup +0.412
     - 0
     - +0.100 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.31 (the sign-off record's cell area)
   * - :doc:`r27-release`
     - release 1.2 (3293f21) from a clean checkout: ``make signoff``, alone;
       SIGNOFF PASS, every own step passing
     - +0.412 (sign-off, func and capture at ss); recovery +0.192
     - 0
     - +0.100 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.31 (the sign-off record's cell area)
   * - :doc:`r28-release-bars`
     - release 1.2: the sign-off command with ``--release`` on run 27's
       build, alone; SIGNOFF PASS, nothing open
     - +0.412 (sign-off, func and capture at ss); recovery +0.192
     - 0
     - +0.100 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.31 (the sign-off record's cell area)
   * - :doc:`r29-east-first-stages`
     - after release 1.2: clock line first stages held at the east pins,
       two scan enable taps a spine node; ``make final``, own checks, the
       hand-off SDC and the sign-off command's timing groups pass; whole
       sign-off not run
     - +0.280 (sign-off, func and capture at ss); recovery +0.251
     - 0
     - +0.120 (sign-off, ff)
     - 0
     - 0 router; KLayout deck not run
     - not recorded
   * - :doc:`r30-corner-extraction-checks`
     - own clock checks on each corner's own extraction, late arrival,
       on release 1.2's and run 29's layouts rebuilt; both miss insertion
       and skew at ss, listed pending for main
     - not timed (no layout change)
     - n/a
     - not timed
     - n/a
     - n/a
     - not recorded
   * - :doc:`r31-double-spacing`
     - first attempt on the ss clock misses: clock nets at double spacing,
       routed balance on each tap's latest register; ``make final`` and the
       own clock check only; worse than run 29, not taken
     - not timed by sign-off
     - n/a
     - not timed
     - n/a
     - not checked
     - not recorded
   * - :doc:`r32-routed-balance-rounds`
     - second attempt: coarse and fine balance rounds on the routed layout;
       own clock check only; worse, not taken
     - not timed by sign-off
     - n/a
     - not timed
     - n/a
     - not checked
     - not recorded
   * - :doc:`r33-balance-at-global-route`
     - third attempt: coarse balance on the global routes, fine one on the
       routed layout (f5bffc8, taken back in f4b6cd5); own clock check
       only; no better, not taken
     - not timed by sign-off
     - n/a
     - not timed
     - n/a
     - not checked
     - not recorded
   * - :doc:`r34-record`
     - the sign-off command whole with ``--record`` on main's layout
       (f4b6cd5, bit for bit run 29's); SIGNOFF PASS, 29 checks, figures
       written to ``runs/signoff.csv``
     - +0.251 (sign-off, worst setup or recovery at ss)
     - 0
     - +0.120 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.32 (the sign-off record's cell area)
   * - :doc:`r35-release`
     - release 1.3 (cc2990d): ``make signoff`` on a clean checkout with the
       release bars; SIGNOFF PASS, record 18 of 18; own steps early and
       own_checks_bad_inputs failed (run record)
     - +0.251 (sign-off, worst setup or recovery at ss)
     - 0
     - +0.120 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.32 (the sign-off record's cell area)
   * - :doc:`r36-rtl-mends-layout`
     - the layout of the five RTL mends (3c5c5f8) in five trials; sign-off
       slack, electrical, clocks, crossings, size and lock only; electrical
       fails on clk_sys trunk slew at ss (0.527 ns)
     - +0.075 (sign-off, worst setup or recovery at ss)
     - 0
     - +0.107 (sign-off, ff)
     - 0
     - 0 router
     - 0.969 (cells before scan, floorplan check)
   * - :doc:`r37-trunk-stages`
     - the clock trunks' stages as inverter pairs and the mux placed by stage
       count (7a14da0), in three trials; sign-off slack, electrical, clocks,
       crossings and size only; electrical met but for run 36's stale
       pending row
     - +0.077 (sign-off, worst setup or recovery at ss)
     - 0
     - +0.083 (sign-off, ff)
     - 0
     - 0 router
     - not measured
   * - :doc:`r38-mends-signoff`
     - ``make signoff`` with ``--record`` on a clean checkout of 5797f0f
       (run 37's layout c bit for bit); SIGNOFF PASS, 29 checks; every own
       step passed but the SRAM read distance (111.0 um); main's layout
     - +0.077 (sign-off, worst setup or recovery at ss)
     - 0
     - +0.083 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.34 (the sign-off record's cell area)
   * - :doc:`r39-capture-registers`
     - SRAM capture registers returned to their sites after the trees, in
       five trials; ``make signoff`` on a0ec517: SIGNOFF PASS, read distance
       met, own clock check missed clk_sys's insertion (4.509 ns); not taken
     - +0.152 (sign-off, worst setup or recovery at ss)
     - 0
     - +0.105 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.36 (the sign-off record's cell area)
   * - :doc:`r40-retention-layout`
     - layout trials of the retention mend: run 38's flow, SRAM capture
       registers held through the clock tree stage, tap balance on the
       latest register and the tree trim; trial e taken
     - +0.369 (flow, routed repair, slow)
     - 0
     - +0.089 (flow, routed repair)
     - 0
     - 0 router
     - see the record
   * - :doc:`r41-retention-signoff`
     - ``make signoff`` with ``--record`` on a clean checkout of 41304c3
       (run 40's trial e bit for bit); SIGNOFF PASS, 29 checks; every own
       step passed; main's layout
     - +0.310 (sign-off, worst setup or recovery at ss)
     - 0
     - +0.107 (sign-off, ff)
     - 0
     - 0 router; KLayout deck no marker
     - 1.32 (the sign-off record's cell area)
