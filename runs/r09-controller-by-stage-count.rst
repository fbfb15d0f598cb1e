Run 9: controllers by stage count, first try (attempt 3 on clock insertion)
============================================================================

In run 8 the clk_sys controller stood midway between its outermost taps, at
x = 2517 um, so its clock crossed two pin-line stages from the east pin and
two trunk stages to the shadow registers at the west end. Distance alone
gives no better place: any root between 2517 and the east pin leaves 4.66
mm from the pin to the farthest tap. The stage count does change, since a
stage can be up to 2 mm on the pin line and 1.6 mm on the trunk.

Change
------

Each controller now stands where the fewest buffer stages lie between its
clock pin and its farthest tap, and of those places where the longest stage
is shortest. This moved ``u_occ_sys`` to x = 3440 um, nearer the middle of
the clk_sys banks that the plan had put it at, with one pin-line stage and
two trunk stages; ``u_occ_smp`` stayed at 1918 um. The run was stopped after
the tree stage.

Result
------

At the tree stage the taps arrived at 4.38 to 4.55 ns (clk_smp) and 4.60 to
4.75 ns (clk_sys), placement estimate. The scan_clk match then went wrong:
the chain ends of clk_smp were 0.33 ns early, the delay cell (clkdlybuf4s50,
0.86 ns at ss) overshot, the loop padded clk_sys in turn, and both ended
near 5.4 to 5.7 ns in shift. The match now uses clkbuf_2 cells of about
0.16 ns and stops within half a cell (run 10).
