Run 4: first whole sign-off run
===============================

The sign-off command ran whole on the routed layout of run 3 (the flow of
commit 94c4d21 before its clock-line naming fix, and the netlist
synthesized at 31 hypotheses), in functional,
shift and capture modes at ss, tt and ff, with 8 cores and patience 3. The
flow had named 33 clock-line buffers exactly as their output nets, which
stops the netlist reader of the command (a cell and a net of one name), so
for this run those buffers were renamed in a copy of the routed DEF; the
flow now names them apart (commit 94c4d21), and the next routed layout
needs no such step. The run took about 55 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim
     - pass (88,577 cells of the locked 180,000; mutants 27 of 30 and 16 of
       20; coverage at or above 90% of lines and branches)
   * - equiv, rtl, structure
     - pass (rtl rests on random cycles for 663 of 61,263 points)
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass (antenna not checked at the SRAM inputs, whose kit LEF states
       no gate area)
   * - power, ir
     - pass (SRAM power and the drop are estimates from typical-only views)
   * - sdc, constrained, exceptions
     - pass
   * - crossings
     - fail: the scan outputs are timed against scan_clk in functional and
       capture modes, so 15 chain ends show as unlisted crossings
   * - slack
     - fail: recovery -1.289 ns on the joint reset; setup -11.394 ns on the
       functional bound of scan_in (a constraint fault); hold -0.003 ns on
       one Gray pointer bit in shift
   * - electrical
     - fail: 16 pins over the 0.5 ns slew limit, worst 0.606 ns
   * - clocks
     - fail: clock-pin slew 316 ps at tt on the controllers' own flops,
       706 of 20,215 clock pins over 150 ps
   * - lvs
     - fail: the metal fill is streamed to the wrong GDS layers (5 shapes)
   * - drc
     - still running when this record was written

Each miss stands in the pending list with its figure. The layout is not
signed off. The fixes for the next layout follow from the reports: a
crossing entry or mode-specific constraint for the scan outputs, the scan_in
bound written against the functional clock, a designed line for the joint
reset (or its gate moved mid-strip), a tree for the controllers' raw-clock
flops, a slew repair pass, the fill layers in the stream's layer map, and a
run-time SRAM LEF with gate areas named in the sign-off configuration so
that the antenna check covers the macro inputs.

Sign-off lines (excerpt)::

    PASS  bench        16 of 16 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 615 s
    FAIL  crossings    8 of 11 items passed, 642 s
    FAIL  electrical   25 of 28 items passed, 1494 s
    FAIL  slack        56 of 66 items passed, 1513 s
            fail recovery/func/ss_100C_1v60: -1.2894 ns (at least 0), rst_smp_n to u_searcher.start_seen[6]/RESET_B; 822 of 5133 endpoints miss
            fail setup/func/ss_100C_1v60: -11.394 ns (at least 0), scan_in[0] to u_track_q.code_taps_b[7]/SCD; 81 of 42727 endpoints miss
    FAIL  clocks       18 of 21 items passed, 2074 s
    PASS  ir           2 of 2 items passed, 2638 s
    PASS  gatesim      22 of 22 items passed, 2660 s
    PASS  mutants      2 of 2 items passed, 3007 s
    FAIL  lvs          10 of 11 items passed, 3088 s
