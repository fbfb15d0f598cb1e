Run 24: scan_en timed at sign-off, with its own select gates and tree
=====================================================================

Release 1.1 timed scan_en in no sign-off mode: shift held it at 1 and func
and capture at 0 by case analysis (review row U1). Reading release 1.1's
layout (run 22's) with scan_en free showed why it mattered more than the
review had assumed:

- Synthesis shares one AND of scan_mode and scan_en between both clock
  muxes, and repair had hung its scan_en input at the end of the scan enable
  tree, behind some thirty inverters. The mux selects changed 9.4 ns after
  scan_en at ss, while scan_clk reached the muxes after 1.4 ns.
- Repair had built the net to the 20,307 scan enables as chains of up to
  forty inverters, 10.7 ns from the pin to the last of them at ss.

So a scan_en change late in scan_clk's low phase at the pins reached the
selects in the next high phase, and the controller simulation missed it
because scan_clk stopped during each capture.

Changes
-------

- The window: the tester changes scan_en from scan_clk's fall to 3.0 ns
  before its rise at the pins, and holds it low for at least 80 ns after a
  fall (Specification, Clock controllers; Interface, Ports). The input delay
  counts back from the rise that ends the window, so that the synchronizer
  bound stays under the 10 ns that the locked limits allow for a
  set_max_delay. A false path into the synchronizers in shift mode instead
  failed the sign-off command's constrained check (no bound on the
  scan_clk to clk_smp crossing), and an input delay counted from the fall
  needed a bound of 18 ns and more.
- Shift and capture time scan_en (Floorplan and clocking, scan_en): setup
  and hold at every scan enable, data checks at each mux select against
  scan_clk at the mux, bounds into the synchronizers and, in capture, to
  every scan enable. Two multicycle paths set the edges, and the sign-off
  command's slack check was seen to report the data checks: with margins of
  25 ns on run 22's layout it failed setup in shift by 72 ns.
- The layout (Floorplan and clocking, Scan enable): an AND beside each mux
  on a scan_en line built as scan_clk's, and a scan enable tree like a clock
  tree without balance, both held through the routed repair. Branches of
  the clock trees take at most five taps, and trunk stages up to 1.25 mm.
- The controller simulation of the routed netlist keeps scan_clk running,
  moves scan_en to both edges of the window, and probes the scan enables of
  the eight registers with the least margin (tests, Clock controllers).

Trials
------

Each trial ran ``make final`` on 8 threads, then the timing groups of the
sign-off command (``--only timing``) or the layout tool's own report.

- The first scan enable filter named ``sdf*`` cells only and missed the
  ``sedf*`` scan flops, whose multicycle path then did not apply: the
  flow's routed repair saw 1,842 endpoints miss hold, by up to 20.7 ns.
- Column buffers of the first tree stood at the spine, their wires met at
  the band and global routing overflowed by six tracks. Node buffers among
  their groups cleared it. A node buffer of eight groups left 0.50 ns of
  slew in the sign-off extraction.
- A clk_sys branch of six taps, spread 530 um north to south at the far
  west end, reached 0.52 and 0.55 ns of slew at their inputs in the
  sign-off extraction. Release 1.1's layout had four taps there. Branches
  of at most five taps cleared it.
- The AND's output net took the AND's own name, and the sign-off
  extraction found it without parasitics in three trials, though routed.
  Named apart, it has them.
- With the window's end at 2.0 and 2.5 ns, the scan enables missed setup in
  shift at ss by 0.04 and 0.05 ns.
- With a third trunk stage on clk_sys's far west branch, whose taps reached
  2.43 mm from its mux, its latest register came to 4.505 ns at ss.
- Leaves of up to 32 scan enables on clkbuf_16 passed the timing groups
  (setup +0.264 ns, hold +0.106 ns), but stood among the SRAM capture
  registers: the own SRAM distance check found one 103.4 um from its read
  data pin, over its 100 um. Leaves of up to 24 on clkbuf_8 cleared it.
- Counted from the pin (against = "pin" in the project's sign-off
  configuration), scan_en's budget passed the sign-off command's sdc check,
  but its lock check refuses that key outside the locked limits. Counted from
  the mean clock arrival, the window reads -24.23 to -7.232 ns at ss, and
  the sdc check wants a -max above 0.

Result
------

The last layout, with the window at 3.0 ns and leaves of 24 on clkbuf_8,
came out bit for bit alike in two builds in separate checkouts, both on 8
threads (sha256 of ``6_final.odb`` 06447f6f6cf11dbb...). The routed
repair ended with no slew or capacitance miss in the flow's extraction.

The sign-off command's timing groups on it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 405 s
   PASS  electrical   28 of 28 items passed, 406 s
   PASS  corners      15 of 15 items passed, 408 s
   PASS  slack        66 of 66 items passed, 408 s
   PASS  constrained  26 of 26 items passed, 610 s
   PASS  clocks       21 of 21 items passed, 610 s
   FAIL  sdc          33 of 34 items passed, 610 s
           fail input_delay/shift: scan_en: [-24.23, -7.232] ns against the mean clock arrival at ss_100C_1v60 (max above 0)
   PASS  exceptions   3 of 3 items passed, 610 s

The sdc item is listed as pending (``signoff/pending``): the locked limits
give scan_en no budget, and only they may count one from the pin. The
floorplan notes (scan_en) give the proof of the two multicycle paths that
the exceptions check names, and the controller simulation asserts them.

Every own step of ``make signoff`` but the sign-off command passed on this
layout: the early sign-off (open on the same sdc item, listed as pending),
the placed and routed checks, equivalence of both netlists with the RTL,
the clock targets and paths, the scan_en paths, the crossing table, the
SRAM distance (81.7 um at worst) and outline checks with their bad inputs,
the scan shift, controller and reset simulations with theirs, and the
hand-off views, SDC and routed controller simulation with theirs.

The sweeps of the routed controller simulation (0.1 ns steps outward from
each edge of the window) first fail at these distances:

.. list-table::
   :header-rows: 1

   * - Case
     - ss
     - ff
   * - scan_en rises early
     - 2.3 ns
     - 0.8 ns
   * - scan_en falls early
     - not run
     - 0.7 ns
   * - scan_en rises late
     - 1.2 ns (short high phase)
     - 2.3 ns (scan enable late)
   * - scan_en falls late
     - 1.6 ns
     - 2.5 ns

The make target moves the early changes 1.0 ns out at ff and the late ones
2.0 ns out at ss, and each fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (release 1.1)
     - Run 24
   * - Worst setup, sign-off, func and capture at ss (ns)
     - +0.454
     - +0.412
   * - Worst recovery, sign-off, shift and capture at ss (ns)
     - not shown apart
     - +0.192 (``rst_smp_n`` into ``u_cfg_bundle.smp_out_of_reset``)
   * - Worst setup in shift at ss, sign-off (ns)
     - +0.587, recovery included
     - +0.566 (scan_en to a scan enable)
   * - Worst hold, sign-off (ns)
     - +0.112 (ff)
     - +0.100 (ff)
   * - Insertion at ss, func and capture (ns)
     - 4.354 (clk_smp), 4.209 (clk_sys)
     - 4.185, 4.372
   * - Insertion at ss, shift (ns)
     - 4.290, 4.152
     - 4.127, 4.227
   * - Skew at ss (ns)
     - 0.396 (clk_smp), 0.335 (clk_sys)
     - 0.337, 0.371
   * - Scan port spread at ss (ns)
     - 0.392
     - 0.216
   * - SRAM read capture distance (um)
     - 84.5
     - 81.7
   * - Clock-pin slew at tt, sign-off (ps)
     - 121.1
     - 120.0

Insertion, skew and scan port spread come from the own clock check, the
rest from the sign-off command or the own checks named.

What failed or went unchecked
-----------------------------

- The sign-off command's sdc check fails on scan_en's budget in shift mode,
  listed as pending. Release 1.2 can't pass the release bars with the row
  open.
- The whole sign-off command ran on no layout of this run, only its timing
  groups, so the record, DRC, LVS, power and the other layout checks were
  not run on it, and the release run was not made.
- The worst setup at ss fell from +0.454 to +0.412 ns, and the recovery of
  ``rst_smp_n`` in shift and capture stands at +0.192 ns. Both are met.
- clk_sys insertion at ss rose from 4.209 to 4.372 ns, within its 4.5 ns.

CI
--

``.ci/run`` on a clean clone of 6437b23, with an empty HOME and the
machine's PATH only, passed in 630 s. It built the layout from the RTL, and
its routed database came out bit for bit as this run's (sha256 of
``6_final.odb`` 06447f6f6cf11dbb...). Its early sign-off gave the sdc check
as open on the pending row.
