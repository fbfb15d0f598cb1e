Run 29: clock line first stages held at the east pins, two scan enable taps a node
==================================================================================

Release 1.2's layout (run 27) keeps 0.128 ns of the 4.5 ns insertion budget
for clk_sys at ss in the own check, and on the hand-off SPEF, written with
the kit's extraction rules, its latest register comes to 4.560 ns, over the
budget. About 0.1 ns of it arises before the clk_sys mux, where legalizing
pushed the clk_sys line's first inverter 19 um south among the east pins'
cells (Floorplan and clocking, Clock trees). This run takes that back on
main after the release. It is no release: the whole sign-off was not run.

Changes
-------

- The first stages of the clk_sys and scan_clk lines are set on a free
  legal site of their pin's row, as near the pin as the row and the fixed
  cells there allow, in the orientation of the row, and held (FIRM) while
  the trees are legalized and repaired. The scan_en line's first stage, a
  signal cell that repair resizes, is left free.
- Each spine node of the scan enable tree gets a tap for its north half and
  one for its south half. On release 1.2's layout one tap drove nine node
  buffers over 920 um, and the sign-off extraction put the farthest at
  0.494 ns of slew at ss, 6.5 ps inside the limit.

Trials
------

Each trial ran ``make final`` on 8 threads from the placed database of
release 1.2, whose placement it keeps.

- Holding all three first stages at 15 um from their pins put them outside
  the rows, and the later legalization moved them. clk_sys's latest
  register came to 4.198 ns in the own check and 4.428 ns on the hand-off
  SPEF, but the code did not do what it said, so the trial was not taken.
- Held inside the rows, a first stage in a row of the other orientation
  failed the legalizer's check (DPL-0004), and one a single site from a tap
  cell failed its padding check (DPL-0011). With the row's orientation and
  three sites of room, the clk_sys and scan_clk first stages stood at
  4974.4 and 4965.7 um, in their pins' rows. The timing groups of the
  sign-off command then failed slew on two scan enable node buffers, 0.511
  and 0.507 ns at ss, behind the one tap of spine node 6.
- With two taps a node, the timing groups passed.

Result
------

On the last layout (sha256 of ``6_final.odb`` 2c1dee4b71df8ab3...):

.. list-table::
   :header-rows: 1

   * - At ss unless named (ns)
     - Release 1.2 (run 27)
     - Run 29
   * - Insertion clk_smp, func and capture (own check)
     - 4.185
     - 4.207
   * - Insertion clk_sys, func and capture (own check)
     - 4.372
     - 4.237
   * - Insertion clk_smp / clk_sys, shift (own check)
     - 4.127 / 4.227
     - 4.160 / 4.143
   * - Latest register clk_smp / clk_sys, hand-off SPEF
     - 4.334 / 4.560
     - 4.372 / 4.421
   * - Skew clk_smp / clk_sys (own check)
     - 0.337 / 0.371
     - 0.483 / 0.323
   * - Scan port spread (own check)
     - 0.216
     - 0.400
   * - SRAM read capture distance (um)
     - 81.7
     - 97.0
   * - Sign-off setup, func and capture
     - +0.412
     - +0.280
   * - Sign-off recovery, shift and capture
     - +0.192
     - +0.251
   * - Sign-off hold (ff)
     - +0.100
     - +0.120
   * - Select data checks, setup at ss / hold at ff
     - +0.676 / +0.366
     - +0.562 / +0.399
   * - Scan enables, setup in shift
     - +0.566
     - +0.516

The sign-off command's timing groups (``--only timing``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 376 s
   PASS  electrical   28 of 28 items passed, 376 s
   PASS  corners      15 of 15 items passed, 378 s
   PASS  slack        66 of 66 items passed, 378 s
   PASS  clocks       21 of 21 items passed, 566 s
   PASS  constrained  26 of 26 items passed, 566 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  sdc          34 of 34 items passed, 566 s

The own clock targets, crossing report, SRAM distance and outline checks
passed, and the hand-off SDC check passed with its bad inputs. Every
insertion figure now lies within 4.5 ns on the hand-off SPEF too. The price
is 0.13 ns of setup in func and capture, whose worst path now lies in
bin 0's energy logic in clk_smp (first_energy to write_data[19]), where the
rebalanced tree spreads wider (clk_smp skew 0.483 ns), a wider scan port
spread, and 15 um less room on the SRAM distance. The changes touch no
clk_smp net, so the clk_smp figures move with the legalization and the
balance behind it. The sign-off extraction puts clk_sys's mean
arrival at 4.317 ns (run 27: 4.393 ns).

Not run on this layout: the whole sign-off command, the controller, scan
and reset simulations, equivalence of the routed netlist (CI runs it), the
hand-off views but the SDC, and the release bars. Main from this run's
commit on is not signed off, and release 1.2 (3293f21) stays the
signed-off release until a release run is made on it.

CI
--

``.ci/run`` ran on a fresh clone of commit b5af006, with an empty HOME and
only PATH set, uninterrupted, and passed (exit 0) in 635 s. Its routed
database is bit for bit this run's last layout, and its placed and routed
checks and the equivalence proof of the routed netlist passed.
