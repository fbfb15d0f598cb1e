Run 18: shallow trees balanced by delay, host link fence
========================================================

Release 1.0's latest clock paths (run 17) spent 2.56 ns (clk_smp) and
2.11 ns (clk_sys) after the first trunk stage. Three of those stages drove
almost no wire, a padding buffer for the trunk stage that the farthest taps
had more and two balance buffers, and the clk_smp local tree had three
levels, one a clkbuf_4 at 0.515 ns. The tree builder raised the whole tree
to its slowest arm, and every clk_smp register came out late (4.737 to
5.107 ns). The host link's receive port register stood up to 4.45 mm from
its pin, on the worst setup path of the layout.

The changes, all in the flow and none in the RTL:

- The trees are built by script (floorplan notes, Clock trees). A head
  buffer per side, branches of at most six taps, taps of at most 768
  registers, and a local tree of exactly two levels of clkbuf_16 under every
  tap, with leaves of at most 32 registers. The tree builder no longer runs.
- Taps are balanced by the delay that the timer measures at ss, after the
  trees, after global routing and on the routed layout, with one delay cell
  per round in front of each early tap buffer. The latest tap gets none.
- The pin lines drive their long wires with pairs of clkinv_16, which take
  about a third less than a clkbuf_16 over 1 mm at ss.
- The packet units have a fence at the east end of the middle band, and the
  host pins are placed level with it (floorplan notes, Zones). The placed
  check holds every host link and sample port register within 718 um of its
  pin.
- rst_sys_n is placed at the middle of the east edge.

How it got there
----------------

The trees went through four trials on the clock tree step alone, judged on
estimated wires at ss by ``make clock_paths`` on the tree database. Branches
that each started at the mux loaded it with seven or eight buffers (0.07 pF,
0.55 ns against 0.37 ns with two), and a tap whose registers spread around
its SRAM drove eight first-level buffers (0.36 pF, 0.69 ns). One head
buffer per side, a limit on the tap's width, and the inverter pairs on the
lines took the estimated latest register from 4.77 and 4.96 ns to 4.18 and
4.35 ns.

The first routed layout with the new trees, on release 1.0's placement, met
every clock target (4.299 and 4.365 ns in func at ss, skew 0.331 and
0.328 ns) and the routed check. With the host link fence added, on 4
threads, the joint reset's release from rst_sys_n, whose pin had moved to
a bottom corner, missed recovery by 0.070 ns at ss. Placing both reset pins
at the middle of their edges then made the release from rst_smp_n miss by
0.450 ns, so only rst_sys_n stays there.

Result
------

``make final`` on 8 threads, then the own checks. The routed repair ended
after five rounds with setup +0.205 ns, hold +0.109 ns and no slew miss in
the flow's extraction. The routed and placed checks pass.

.. list-table::
   :header-rows: 1

   * - Own check at ss (ns)
     - Run 17
     - Run 18
   * - Insertion clk_smp, func and capture
     - 5.107
     - 4.239
   * - Insertion clk_sys, func and capture
     - 4.693
     - 4.391
   * - Insertion clk_smp, shift
     - 5.005
     - 4.203
   * - Insertion clk_sys, shift
     - 4.982
     - 4.322
   * - Skew clk_smp / clk_sys
     - 0.369 / 0.416
     - 0.355 / 0.312
   * - Scan port spread
     - 0.288
     - 0.296
   * - Host receive port register to its pin (um)
     - 4,450
     - 166

The sign-off command's timing and electrical checks (``--only
slack,electrical,clocks``) ran on this layout. Slack passed 66 of 66: the
worst setup at ss is +0.165 ns (recovery of ``u_cfg_bundle.request_seen``
from rst_smp_n), then +0.184 ns on the ``u_sym_cdc_q.wr_full`` loop, and the
host receive paths have +0.29 ns or more, against +0.062 ns in run 17.
Hold at ss is +0.453 ns at worst. Electrical failed on slew at ss in every
mode: 11 pins of two taps over the 0.5 ns limit, worst 0.549 ns at the
first-level buffers of tap ``column2_1``, whose tap buffer drove six of them,
and up to 0.504 ns under ``column3_0`` with five. The flow's extraction had
put those nets under its 0.45 ns aim. Clocks passed, but the clock pins of
a leaf of 32 registers in the front end came to 148.7 ps of slew at tt,
against 150 ps. Run 19 holds every tap to three first-level buffers and
every leaf to 24 registers.
