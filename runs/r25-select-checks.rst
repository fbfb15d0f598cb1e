Run 25: select hold checks, the locked scan_en budget and clk_sys insertion
===========================================================================

The locked limits now give scan_en its window as a budget counted from the
pin (-20.0 to -3.0 ns in shift and capture), so the project's own entry and
the two pending sdc rows of run 24 are gone. This run checks three findings
on run 24's layout before release 1.2: where the selects' hold data checks
end, what the hand-off SDC gives the chip there, and why clk_sys insertion
rose since release 1.1.

Every trial below used run 24's layout. ``make final`` on the commit that
changed the selects' hold multicycle path (afcae21), on 8 threads, gave a
routed database bit for bit equal to run 24's (sha256 of ``6_final.odb``
06447f6f6cf11dbb...), so the change of constraints did not move the layout.

Select hold checks
------------------

Up to run 24 the hold multicycle path of the selects was written to the
select pins. Both OpenSTA's ``sta`` and the sign-off command's timer warned
that a select is no valid endpoint (Warning 1551), but both applied it: the
hold data checks ended on the scan_clk fall at 60.0 ns for a launch counted
from the rise at 80.0 ns, which is the fall just before the window's rise.
The project's notes had said the reader left the check at its default edges,
which was never observed. The path now names scan_clk's falling edge
(``-fall_to [get_clocks scan_clk]``), which no other path from scan_en
reaches, and neither timer warns.

The sign-off command's slack check (``--only slack``) on run 24's layout:

.. list-table:: Select data checks at sign-off, run 24's layout, in ns
   :header-rows: 1

   * - Corner
     - Setup smp / sys
     - Hold smp / sys
   * - ss
     - 0.676 / 0.708
     - 1.409 / 1.376
   * - tt
     - 1.575 / 1.602
     - 0.689 / 0.659
   * - ff
     - 1.943 / 1.963
     - 0.388 / 0.366

With the hold margin of both data checks raised from 0.1 to 0.5 ns, more
than the fall-to-select delay leaves at ff, the same check failed on both
selects and nothing else (the summary, then lines of the path report):

.. code-block:: text

   FAIL  slack        65 of 66 items passed, 409 s
           fail hold/shift/ff_n40C_1v95: -0.033534 ns (at least 0), scan_en to u_occ_sys.u_mux.u_cell/S; 2 of 63292 endpoints miss, by 0.04509 ns in all

   Endpoint: u_occ_sys.u_mux.u_cell
             (falling edge-triggered data to data check clocked by scan_clk)
                                80.0000   80.0000   clock scan_clk (rise edge)
                                 0.0000   80.0000   clock network delay (propagated)
                               -20.0000   60.0000 v input external delay
                                          61.0710   data arrival time
                                60.0000   60.0000   clock scan_clk (fall edge)
                                 0.5000   61.1046   data check hold time
                                         -0.0335   slack (VIOLATED)

The timing groups of the sign-off command then passed on the committed
constraints, the sdc check's 34 items included (scan_en's budget in shift
and capture against the locked entry):

.. code-block:: text

   PASS  slack        66 of 66 items passed, 377 s
   PASS  clocks       21 of 21 items passed, 730 s
   PASS  constrained  26 of 26 items passed, 730 s
   PASS  sdc          34 of 34 items passed, 730 s
   PASS  exceptions   3 of 3 items passed, 730 s

Hand-off SDC check
------------------

``make handoff_sdc`` now reads each shift-mode file with the hand-off SPEF
of its corner and fails unless the four select checks come from scan_en,
with no negative slack, setup against the rise that the window's end counts
from and hold against the fall just before it. Any warning of the read
fails. On run 24's hand-off views it passed, with hold at ff 0.436 ns (smp)
and 0.413 ns (sys); the hand-off SPEF comes from the flow's extraction, not
the sign-off command's. Its bad inputs failed for their own reasons:

.. code-block:: text

   handoff sdc: bad input scan_en_early fails as it should:
       u_occ_smp.u_mux.u_cell hold: slack -0.564 ns is negative
       u_occ_sys.u_mux.u_cell hold: slack -0.587 ns is negative
   handoff sdc: bad input no_hold_multicycle fails as it should:
       u_occ_smp.u_mux.u_cell hold: captured at scan_clk fall 20.000, not at the fall 60.000
       u_occ_sys.u_mux.u_cell hold: captured at scan_clk fall 20.000, not at the fall 60.000

The hand-off SPEF names 116 antenna diodes that the hand-off netlist leaves
out, so the reader drops those nodes with 540 (ff) and 568 (ss) warnings.
The check counts them and lists them in its summary; it fails on any other
message of the SPEF read.

clk_sys insertion
-----------------

Run 24's latest clk_sys register is 0.16 ns later at ss than release 1.1's
(4.372 against 4.209 ns). The floorplan notes (Clock trees) give the stage
by stage reading: 0.1 ns arises before the mux, where legalizing pushed the
clock line's first inverter 19 um south among the scan_clk and scan_en
lines' first stages at the east pins, and the rest is the tap balance. The
five-tap branches and the scan enable tree add nothing on that path.

One trial started the scan_en line 45 um further in from its pin, to leave
the clock line's spot free. Global routing overflowed by 7 gcell edges
among the prefetch registers near x = 4860 um, so the trial was stopped
there and not taken.

Record
------

The sign-off command's recording run over timing, placement, routing and
power wrote ``runs/signoff.csv`` from run 24's layout as rebuilt here, so
that the record check of release 1.2's own run compares against this
layout. Setup slack is now set by recovery in shift and capture:

.. code-block:: text

   figures: die_area_um2=6.318e+06 core_area_um2=6.1863e+06 cell_area_um2=1.3135e+06 wire_length_um=5.7678e+06 power_mw=295.07 period_ns=8.928 setup_slack_ns=0.19225 hold_slack_ns=0.10014 timed_endpoints=1.8513e+05 exceptions=40 excepted_endpoints=94323 max_delays_ns=23.928 multicycles=-1

Not run here: the whole sign-off command, the KLayout decks and the own
steps, which release 1.2's run makes on a clean checkout.
