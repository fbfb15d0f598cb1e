Run 21: first whole sign-off of release 1.1's layout
====================================================

``make signoff`` ran as one command on a fresh clone of the first commit
titled "Release 1.1" (ab05fc8, later rewritten before it landed), with an
empty HOME, PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set to the machine's
values only, on 8 threads for the flow and 8 jobs for the sign-off command,
alone on the machine. The clone stood where the sign-off command finds the
locked limits. It took 79 minutes (4,750 s). The routed database came out
bit for bit as run 20's.

Two steps failed, and every other step passed:

- The sign-off command gave SIGNOFF FAIL on its record check alone: 29
  checks passed, and frozen, rebuilt, levels and faults were not
  applicable. ``runs/signoff.csv`` still held the figures of release 1.0's
  layout, and three of them moved beyond their bounds: power 296.72 mW
  against 281.31, setup slack +0.454 ns against +0.062, and wire length
  5.78 m against 5.43. The figures are recorded again from this layout
  before the release run, as they were for release 1.0.
- ``make handoff`` failed in the clock controller simulation of the routed
  netlist with the ss delays: the clk_smp controller's output was unknown
  from 6.069 to 8.664 ns after the start. Its mux select, a gate of
  scan_mode and scan_en, settled only at 7.935 ns at ss, after the first
  fast clock edge had reached the clock gate at 5.652 ns, while the output
  had read 0 from 1.625 ns because both mux inputs were 0. The check took
  the first known value as the end of the start-up and failed on the
  unknown that followed. Its own rule is that the output must be known
  before scan_clk first rises (at 20 ns): the check now ends the start-up
  at the last unknown value before that rise, and still fails on any later
  one. Run on this layout's SDF files again, it passes at ss and ff, and the
  bad input with selects 30 ns late fails as it should, on two short pulses
  of the clk_smp controller.

The own checks on this layout, from the run: clock insertion at ss 4.354 ns
(clk_smp) and 4.209 ns (clk_sys) in func and capture, 4.290 and 4.152 ns in
shift, skew 0.396 and 0.335 ns, scan port spread 0.392 ns; the crossing,
SRAM distance, outline, placed and routed checks, both equivalence proofs,
the scan, controller (synthesized netlist) and reset simulations and every
bad input pass. The hand-off views were built, the LEF check and the arc
comparison (6.4 ps at worst, within 20 ps) pass.
