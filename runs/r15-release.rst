Run 15: release 1.0, the whole sign-off from a clean checkout
=============================================================

``make signoff`` ran as one command on a fresh clone of commit 3496736
(Release 1.0), with an empty HOME and PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set to the machine's values only, on 8 threads
for the flow and 8 jobs for the sign-off command. It built the netlist and
the layout from the RTL, ran the sign-off command whole, and then every own
check, the simulations and the hand-off views. It took 2 h 07 min. The
placed database was bit for bit that of run 14, and every repair round's
figures and the own clock figures came out the same.

The machine was shared with a CI run, a sign-off run on run 16 and the
recording run below. The sign-off command's main process (13.4 GB) was then
killed by the kernel for want of memory, 68 minutes in, after 24 of its
checks had reported. The checks drc, lvs, routing, levels, goals and record
had not reported. routing, lvs, levels and goals were then started alone on
the same build (below); **drc was not judged on this layout.**

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, bench (17), coverage, crossings, placement,
       equiv, grid, antenna, parasitics, slack (66), corners, power, macros,
       gatesim (24), exceptions, constrained, clocks (21), sdc (34), rtl, ir,
       mutants
     - pass
   * - electrical
     - **fail**, 25 of 28: slew at ss in each mode, eight pins of data nets
       up to 0.5064 ns against 0.5 ns (``rebuffer168016/A``,
       ``rebuffer168099/A``)
   * - lock, frozen, rebuilt
     - not applicable (no lock folder beside a clean clone; nothing frozen or
       rebuilt)
   * - drc
     - not judged: the sign-off process was killed before it reported. The
       KLayout deck that it had started ran to its end (08:51) and wrote its
       report, which neither the command nor we judged
   * - routing
     - pass, 6 of 6, run alone on the same build and again in the recording
       run
   * - lvs, levels, goals
     - started alone on the same build after the make target ended; no
       result when this record was written

Worst slack of the sign-off command's timing (its setup and hold reports), in ns:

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
     - +0.054
     - +2.349
     - +3.309
     - +0.524
     - +0.249
     - +0.119
   * - shift
     - +0.256
     - +3.914
     - +5.528
     - +0.524
     - +0.249
     - +0.119
   * - capture
     - +0.054
     - +2.349
     - +3.309
     - +0.524
     - +0.249
     - +0.119

The worst setup, +0.054 ns in func and capture at ss, is thin; the recording
run below wrote the same figure.

Static IR drop is 1.72% of 1.8 V at worst on each rail (31.0 mV), fed at
the strap ends on the die edge; it rests on the SRAMs' typical-only models
and is an estimate. Hold holds by at least +0.119 ns, against +0.005 ns in
run 6.

Own checks and simulations
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``early``, ``check_placed``, ``check_routed``
     - pass (routed: 0 router violations; flow slack +0.220 ns setup at ss,
       +0.140 ns hold at ff)
   * - ``equiv``, ``equiv_routed``
     - EQUIVALENT, both
   * - ``clock_targets``
     - **fail**: insertion at ss 5.101 ns (clk_smp) and 4.694 ns (clk_sys)
       in func and capture, 4.997 and 4.983 ns in shift, against 4.5 ns;
       skew 0.360 and 0.416 ns (pass); scan port spread 0.281 ns (pass)
   * - ``clock_paths``
     - written, ``clock-paths-r15.txt``
   * - ``crossing_report``
     - pass, worst data arrival 4.410 ns of 10 ns (fifo_q, ss);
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
     - pass: every view built, LEF check, arc comparison, SDC read-back and
       controller simulation with SDF at ss and ff

The make target ended with two steps failed, signoff_run and clock_targets.
The design is not signed off: the sign-off command gave no verdict, its
electrical check failed on slew, drc and lvs were not judged, and clock
insertion misses its target.

After the release
-----------------

The slew misses are at most 6.4 ps, on pins that the flow's own extraction
had left just under the limit. Commit 73b19d0 has the routed repair aim at
0.45 ns; run 16 is its layout.

Recorded figures
----------------

``runs/signoff.csv`` was written again by the sign-off command from this
layout, with ``--record`` and the checks size, bench, placement, power,
slack, routing, exceptions and constrained, which all passed. Against run
6's record: setup slack +0.054 ns (was +0.187), hold slack +0.119 ns (was
+0.005), power 281 mW (estimate, was 279), wire length 5.44 m (was 5.45).
