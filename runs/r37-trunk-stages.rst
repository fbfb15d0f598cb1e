Run 37: trunk stages of inverter pairs
======================================

Run 36's layout missed the sign-off slew limit on the clk_sys west trunk
(0.527 ns at ss against 0.5 ns). Its far west branch ran 2450 um from the
mux in two stages of 1225 um. Two causes were found on that layout:

- The mux search took the domain's extent from the taps before they were cut
  to size. The farthest west slice's centroid stood about 50 um east of its
  farthest tap, so the search saw arms under 2.5 mm and put the clk_sys mux
  at 2635 um, where the real west arm was 2450 um.
- A clkbuf_16's rising edge is its slow one. On our ss extraction of run 36
  the head stage's output rose in 0.42 ns at its driver with 0.31 pF of load
  (a quarter of it coupling), and the wire added about 0.09 ns to its far
  pin. No stage of 1.2 mm or so could meet the limit with a clkbuf_16 and
  some margin.

Each trial was built by ``make final`` from the clock trees, in a work tree,
on 8 threads, and judged by the own clock check (``make clock_targets``), a
probe of every trunk and tap input's slew at ss on our extraction, and the
sign-off command's ``--only`` checks.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - Seen
     - Cause and next step
   * - a: extent from the cut taps, mux on a 1 um grid with the shortest
       longest stage among equal estimates, stages of at most 1.2 mm,
       trunks at three times the spacing
     - clk_sys mux at 3497 um with three stages on its west arm, clk_smp
       mux at 2127 um; insertion at ss 5.604 ns (clk_sys) and 4.893 ns
       (clk_smp); trunk slew on our extraction still 0.50 ns (clk_sys) and
       0.55 ns (clk_smp); the triple spacing took about 9% off the
       capacitance per um
     - the search's estimate (0.26 ns a stage) let a third trunk stage pay
       for one line stage less, where a clkbuf_16 stage takes about 0.7 ns
       at ss; and the estimate counted one stage on short arms, where a
       branch has at least two. Not taken
   * - b: a with at least two stages a side in the estimate
     - stopped during the clock trees, since the clk_sys mux would stand as
       in a
     - the stage count has to come first
   * - c: each trunk stage a clkinv_4 driving a clkinv_16; the mux where its
       arms need the fewest stages, then by the estimate, then by the
       shortest longest stage; stages of at most 1.25 mm and double spacing
       as before (commit 7a14da0)
     - clk_smp mux at 1997 um, clk_sys mux at 2582 um, every branch of two
       stages; the ECO converged in 4 rounds (setup +0.371 ns, hold
       +0.108 ns, no slew miss); worst trunk slew on our extraction 0.403 ns
       (run 36: 0.506 ns)
     - taken; ``6_final.odb`` sha256 1bd5ccfa2db6d39d..., rebuilt bit for
       bit from the committed script

A clkinv_16's edges at 0.3 pF and ss are about a third faster than a
clkbuf_16's rising edge, and the clkinv_4 in front keeps the stage's input
near a clkbuf_16's (0.010 pF against 0.007 pF). The pair takes about as long
as a clkbuf_16, so insertion fell mainly through the faster edges at the
next stage's input.

Sign-off command on layout c
----------------------------

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 458 s
           fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row uqrx:electrical:slew/*/ss_100C_1v60: remove the row
   slew/func/ss_100C_1v60: 0 pins over; worst u_buffer_q.u_bank[2].u_ram.u_macro/addr1[1] 0.3892 ns (at most 0.5)
   PASS  size         2 of 2 items passed, 13 s
   PASS  crossings    16 of 16 items passed, 118 s
   PASS  slack        66 of 66 items passed, 449 s
   PASS  clocks       21 of 21 items passed, 672 s
   figures: synth_cells=92060 period_ns=8.928 setup_slack_ns=0.076528 hold_slack_ns=0.082527

The electrical check's one failure is the pending row of run 36's slew miss,
which is now removed. The worst slew at ss is a listed macro address pin,
held to the SDC's limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37, layout c
   * - Worst setup or recovery at ss (sign-off)
     - +0.075 ns (recovery)
     - +0.077 ns (recovery, rst_smp_n), setup +0.224 ns in func
   * - Worst hold (sign-off, ff)
     - +0.107 ns
     - +0.083 ns (``host_rx_data[24]`` into ``u_packet_rx.shadow_data[24]``)
   * - Slew at ss (sign-off)
     - 0.527 ns on the clk_sys trunk, over 0.5 ns
     - met (worst 0.389 ns, a macro pin)
   * - Clock pin slew at tt (sign-off)
     - 119.1 ps
     - 116.7 ps
   * - Insertion at ss, clk_smp / clk_sys (own)
     - 4.722 / 4.752 ns
     - 4.554 / 4.486 ns (shift 4.572 / 4.445 ns)
   * - Skew at ss, clk_smp / clk_sys (own)
     - 0.776 / 0.758 ns
     - 0.806 / 0.820 ns
   * - Spread of the taps' latest registers at ss
     - 0.288 / 0.255 ns
     - 0.328 / 0.296 ns
   * - Scan port spread at ss (own)
     - 0.718 ns
     - 0.716 ns

Insertion of clk_sys now meets 4.5 ns at ss, and its pending row is removed.
clk_smp's insertion misses by 0.054 ns and both skews miss, and they stay in
the pending list with these figures. The skew grew by 0.03 to 0.06 ns:
the trunks are faster, and the balance left the taps' latest registers
0.04 ns further apart. The skew is the latest late arrival less the
earliest early one, so the 5% derate alone puts about 0.43 ns between a
register's late and early arrival at 4.5 ns.

Not run on layout c in this run: the whole sign-off command, the gate-level
simulations, the hand-off views and the crossing table. Run 38 does them.
