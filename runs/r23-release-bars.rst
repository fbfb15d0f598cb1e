Run 23: release 1.1, the release bars
=====================================

``signoff run signoff/uqrx.toml -j 8 --release --out build/signoff/release``
ran on the clone of the commit titled "Release 1.1" (2492804) that run 22
had built, with run 22's build folder as it was left (``git status`` clean;
``6_final.odb`` sha256 3cb54159dd223cdf..., the database of runs 20 to 22
and of CI). HOME was empty, and PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE
held the machine's values only. It ran alone on the machine and took 39
minutes (2,361 s), most of it in the KLayout DRC deck. The clone stood
where the sign-off command finds the locked limits, so its lock check
compared them. Nothing was rebuilt for this run: it judges the layout,
netlists and views that run 22's ``make signoff`` made from the RTL.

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
   PASS  bench        17 of 17 items passed, 25 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 150 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  placement    4 of 4 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  crossings    11 of 11 items passed, 677 s
   PASS  power        4 of 4 items passed, 819 s
   PASS  parasitics   3 of 3 items passed, 936 s
   PASS  electrical   28 of 28 items passed, 936 s
   PASS  corners      15 of 15 items passed, 941 s
   PASS  slack        66 of 66 items passed, 941 s
   PASS  rtl          7 of 7 items passed, 1146 s
   PASS  macros       11 of 11 items passed, 1368 s
   PASS  lvs          11 of 11 items passed, 1405 s
   PASS  gatesim      24 of 24 items passed, 1409 s
   PASS  constrained  26 of 26 items passed, 1494 s
   PASS  clocks       21 of 21 items passed, 1495 s
   PASS  sdc          34 of 34 items passed, 1495 s
   PASS  exceptions   3 of 3 items passed, 1495 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  mutants      2 of 2 items passed, 1528 s
   PASS  routing      6 of 6 items passed, 1579 s
   PASS  drc          3 of 3 items passed, 2351 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=296.72 period_ns=8.928 setup_slack_ns=0.45371
     hold_slack_ns=0.11177 timed_endpoints=1.4451e+05 exceptions=32
     excepted_endpoints=33396 ...
   SIGNOFF PASS uqrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are run 22's: worst setup +0.454 ns at ss, worst hold +0.112
ns at ff, power 296.7 mW (an estimate), 88,912 cells. The record check
compared them with ``runs/signoff.csv`` as recorded from this layout before
the release commit, and passed 17 of 17.

What the checks leave out
-------------------------

The notes that the run printed, as in run 22:

- equiv and rtl compare with scan_en held at 0, and leave the 16 scan
  outputs uncompared; rtl rests 346 of 61,650 compare points on 20,000
  random cycles, and is no full proof there.
- crossings did not search shift mode, and lists rst_smp_n's two entries as
  given with a reason and not verified; Gray coding, pulse widths and the
  data's stability are left to the bench.
- lvs and drc treat the SRAMs as black boxes; drc did not check density.
- Power, IR drop and paths through the SRAMs are estimates, since their
  views are typical only; power leaves glitches out and compared no period
  at scan_clk.
- The router's own checker skips some LEF58_ENCLOSURE rules, and nets with
  a non-default rule were held to the LEF's spacing.
- rst_smp_n and rst_sys_n are timed by set_max_delay alone, with no port
  budget.

The own checks of ``make signoff`` are not part of the release bars; they
ran and passed in run 22 on the same build.

CI
--

``.ci/run`` ran on a fresh clone of commit e24b4cf (this record's first
commit; documents only after 2492804), with an empty HOME and only PATH
set, alone on the machine after this run, and passed (exit 0) in 737 s.
