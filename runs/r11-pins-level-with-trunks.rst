Run 11: clock pins level with the trunks (attempt 4 on clock insertion)
=======================================================================

The paths of run 10 showed two more causes. The clock pins stood at the top
corners of the short edges, where the pin placer had put them, so each pin
line ran 450 to 600 um up the edge on met4 before it turned along the strip.
And a balance cell in front of a tap buffer sat on the slow edge of a long
trunk stage and took more than twice its estimated delay once routed.

Change
------

- clk_smp, clk_sys, scan_clk and scan_en are placed at the middle of their
  edges, level with the trunks, before the other pins. Placement ran anew.
- Balance cells (now clkbuf_16) go behind the tap buffer, where their input
  edge is sharp and their delay at the tree stage holds once routed.
- The routed repair rounds go on until the layout has setup in hand, no hold
  miss and no slew or capacitance miss, at most five, instead of three fixed
  rounds.
- The shift-mode hold round keeps 0.15 ns in hand instead of 0.05 ns.

Result
------

The taps arrived within 4.37 to 4.55 ns (clk_smp) and 4.38 to 4.55 ns
(clk_sys) at the tree stage, placement estimate, against 4.57 to 4.75 and
4.77 to 4.92 ns in run 8, and scan_clk matched without a delay cell. The
routed repair then stopped at 31 slew misses that it could not mend, all
but three on a clock line or trunk: stages of 1.55 to 1.9 mm reached 0.57 to
0.69 ns of slew at ss against the SDC's limit of 0.5 ns for every net, and
the scan_en line 1.24 ns. Runs 8 and 10 had stages of the same length. Run
10's repair log lists pins over the limit after its last round; run 8's log
was not kept and was not read for them. This layout was not measured further; its stages were
cut for run 12.

The routed check could not see these misses, since it reads slack and
router violations only; the sign-off command's electrical check would have
failed them.
