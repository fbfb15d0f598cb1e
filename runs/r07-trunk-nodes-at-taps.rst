Run 7: trunk nodes at the taps (attempt 1 on clock insertion)
==============================================================

Run 6's latest clock paths at ss (``clock-paths-r06.txt``, from
``make clock_paths``) took 6.9 ns (clk_smp) and 7.5 ns (clk_sys) of late
delay, made up as follows for clk_sys: pin line 1.8 ns in four clkbuf_16
stages of about 0.8 mm, gate and mux 0.7 ns, one trunk stage 0.5 ns, three
tap and padding buffers 1.2 ns, and a local tree of seven levels, 3.0 ns. The
tree builder reported that it built the trees up to 400 ps later than it
could, to spare hold buffers (CTS-0957), and several levels drove one cell
only. A tap hung on the trunk node nearest to it, so the clock of a tap at
x = 1406 um ran from the mux at 1919 um out to the node at 919 um and back.

Change
------

- Each arm of a trunk got a node at every tap's distance, with repeaters
  where two nodes stood more than a step (1.5 mm) apart, and each tap hung
  on the wire that arrives at its node.
- Every column tap was split into a north and a south half, so that a local
  tree spans about 600 um in height instead of 1260 um.
- The tree builder no longer waits for hold (``-no_tree_balance``).
- The balance limit went from 8 to 16 cells a tap, and scan_clk delay goes to
  whichever controller is early.

The run was judged at the tree stage and stopped there. A first try lost
all but one tap through a variable that the halves reused; it was mended
before these figures.

Result
------

With a node at every tap, the taps stood 540 um apart along the trunk and
every node was a buffer stage: the deepest tap was six stages behind the
clk_smp mux and eight behind the clk_sys one. The halves cut the local trees
to three levels (1.2 to 1.4 ns in the tree builder's estimate, against 1.6 to
2.0 ns before).

.. list-table::
   :header-rows: 1

   * - Tap arrival at ss, placement estimate (ns)
     - Run 6
     - Run 7
   * - clk_smp, per tap mean
     - 6.07 to 6.19
     - 5.37 to 5.55
   * - clk_sys, per tap mean
     - 6.53 to 6.86
     - 6.31 to 6.49

A tap of 50 clk_sys registers spread over 2184 x 1172 um took 2.1 to 2.3 ns
in its local tree and set clk_sys: the rule that joined small taps to their
neighbour in the list had gathered stray registers from the whole west half.
Setup, hold, skew and the scan port spread were not measured, since the run
stopped at the tree stage. The node rule was dropped for run 8.
