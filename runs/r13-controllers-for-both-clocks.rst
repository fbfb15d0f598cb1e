Run 13: controllers placed for both of their clocks (attempt 5 on clock insertion)
=================================================================================

Each controller's mux takes two clocks: its own, from one short edge, and
scan_clk from the east edge. The stage-count rule of runs 9 to 12 counted the
domain's own clock only.

Change
------

The mux stands where the later of its two clocks reaches the farthest tap
soonest, at 0.26 ns for each clkbuf_16 stage and 0.22 ns for each mm that a
stage drives, as run 6's stages took at ss. ``u_occ_smp`` went to x =
1998 um and ``u_occ_sys`` to 2521 um. Placement is run 12's.

Result
------

Timing after the routed repair passed, but the shift-mode hold round, still
at 0.15 ns in hand, put a 1.2 ns delay cell on a configuration register's D
pin again, and functional setup missed by 0.42 ns there. Five pins stayed
over the slew limit, a reset line's tap buffer among them (0.56 ns), since
the repair leaves the held reset and scan_en lines alone. The layout was
repaired again as run 14 from the routed database.
