Run 28: release 1.2, the release bars
=====================================

``signoff run signoff/uqrx.toml -j 8 --release --out build/signoff/release``
ran on the clone of the commit titled "Release 1.2" (3293f21) that run 27
had built, with run 27's build folder as it was left (``git status`` clean;
``6_final.odb`` sha256 06447f6f6cf11dbb...). HOME was empty, and PATH,
PDK_ROOT, FLOW_HOME and PYTHON_EXE held the machine's values only. It ran
alone on the machine and took 36 minutes (2,172 s), most of it in the
KLayout DRC deck. The clone stood where the sign-off command finds the
locked limits, so its lock check compared them. Nothing was rebuilt for this
run: it judges the layout, netlists and views that run 27's ``make signoff``
made from the RTL.

Result
------

The sign-off command with the release bars gave **SIGNOFF PASS**, exit 0,
and its report marks the run as a release run: 30 checks passed, and
frozen, rebuilt, levels and faults were not applicable. Nothing was open;
the pending list is empty.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        17 of 17 items passed, 39 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  crossings    15 of 15 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  antenna      1 of 1 items passed, 335 s
   PASS  parasitics   3 of 3 items passed, 595 s
   PASS  electrical   28 of 28 items passed, 598 s
   PASS  corners      15 of 15 items passed, 611 s
   PASS  slack        66 of 66 items passed, 611 s
   PASS  power        4 of 4 items passed, 705 s
   PASS  rtl          7 of 7 items passed, 992 s
   PASS  constrained  26 of 26 items passed, 1026 s
   PASS  clocks       21 of 21 items passed, 1026 s
   PASS  exceptions   3 of 3 items passed, 1026 s
   PASS  sdc          34 of 34 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1127 s
   PASS  routing      6 of 6 items passed, 1238 s
   PASS  macros       11 of 11 items passed, 1238 s
   PASS  gatesim      24 of 24 items passed, 1295 s
   PASS  mutants      2 of 2 items passed, 1302 s
   PASS  lvs          11 of 11 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 2162 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=295.07 period_ns=8.928 setup_slack_ns=0.19225
     hold_slack_ns=0.10014 timed_endpoints=1.8513e+05 exceptions=40
     excepted_endpoints=94323 max_delays_ns=23.928 multicycles=-1
   SIGNOFF PASS uqrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are run 27's: worst setup slack +0.192 ns at ss (recovery in
shift and capture; plain setup +0.412 ns in func and capture), worst hold
+0.100 ns at ff, power 295.1 mW (an estimate), 88,912 cells. The record
check compared them with ``runs/signoff.csv`` as recorded from this layout
before the release commit (run 25), and passed 18 of 18.

What the checks leave out
-------------------------

The notes that the run printed:

- equiv and rtl compare with scan_en held at 0, and leave the 16 scan
  outputs uncompared; rtl rests 343 of 61,650 compare points on 20,000
  random cycles, and is no full proof there.
- crossings hold scan_en at 0 and do not follow the scan chains; the reset
  entries and the two shift-mode entries are listed with a reason and not
  verified; Gray coding, pulse widths and the data's stability are left to
  the bench.
- The two multicycle paths of the shift SDC are not proved by the sign-off
  command. The floorplan notes (scan_en) give their proof, and the
  controller simulation of the routed netlist asserts them.
- Paths through the disabled mux arcs of the shift SDC are not timed, and
  the reset pins are timed by set_max_delay alone.
- lvs and drc treat the SRAMs as black boxes; drc did not check density.
- Power, IR drop and paths through the SRAMs are estimates, since their
  views are typical only; power leaves glitches out and compared no period
  at scan_clk.
