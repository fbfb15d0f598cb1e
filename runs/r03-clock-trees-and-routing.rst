Run 3: clock trees, global routing and the first routed layout
==============================================================

Starting from the placed design of run 2, we built the designed clock trees,
repaired timing after them with the SDC read again, and routed. The figures
are the flow's own reports, slow corner (ss, 1.60 V, 100 C) and fast corner
(ff, 1.95 V, -40 C), with extracted parasitics after detailed routing.

Clock trees
-----------

Each fast clock runs from its pin to its controller, then along a buffered
trunk with one tap per 600 um slice of its domain, and a local tree grows
under each tap. The first tree had 6.3 ns of insertion and taps 0.65 ns
apart. Cutting the taps into slices, one root buffer per arm, longer trunk
steps and leaf clusters of 64 registers brought it to the figures below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (ns)
     - Insertion, fast (ns)
     - Spread between taps, slow (ns)
   * - clk_smp
     - 5.01 to 5.21
     - 1.98 to 2.09
     - 0.20
   * - clk_sys
     - 5.25 to 5.61
     - 2.09 to 2.21
     - 0.36
   * - scan_clk at the chain ends
     - 5.29 / 5.18
     - 2.13 / 2.07
     - 0.11 between the two controllers

The slow-corner insertion misses the 4.5 ns target by 0.5 to 1.1 ns. The
path is the 2 mm line from the pin to the controller (about 1.5 ns), the
gate and mux (0.76 ns), the trunk and the local tree, and each buffer stage
costs 0.3 to 0.5 ns at ss. It stays open.

Global routing
--------------

The first global route on the placed design left 13,745 tracks of overflow
after 30 rounds, still falling by 1% a round. Of the 400 nets seen most
often on overflowing edges, 185 were outputs of the configuration shadow
(688 bits), which stood east of the crossings and sent every bit west
through the mouth of the band between the symbol banks. The shadow moved
into the front-end zone beside the applied configuration, and the overflow
of the next placement fell to 174 tracks. What remained sat at the west face
of the first energy RAM, where the front end was packed against its halo,
so soft strips now keep logic off every SRAM face that has no neighbour
(32 tracks). The last tracks came from the layer adjustments, which left
single tracks over the bins at every setting above met1 0.15 and met2 to
met4 0.0; with those, the first global route was free of overflow.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - TNS slow (ns)
     - Hold WNS fast (ns)
     - Other
   * - After the tree
     - +0.13
     - 0
     - +0.09
     - 39 to 71 hold buffers
   * - After global route and repair
     - -1.42
     - -630.6 (1,085 ends)
     - +0.10
     - no overflow
   * - After detailed route, extracted
     - -0.67
     - -111.6 (581 ends)
     - +0.10
     - 0 router violations after 8 passes, 0 antenna faults

Every failing endpoint after routing is the recovery check of a front-end
register on the joint reset: rst_sys_n enters at the east pin and runs
4.7 mm through about 40 repair buffers to the OR that makes the joint
reset. The sign-off command's slack and electrical checks on this layout
(run separately, about 17 minutes) add three findings:

- recovery at ss -0.902 ns on 759 of 5,133 endpoints, the path above;
- setup at every corner on scan_in in functional and capture mode: the
  bound of 8.928 ns on scan_in counts the 16 ns input delay that the same
  SDC sets for shift, so the check fails by 11.5 ns while the wire itself
  takes 3.5 ns (a constraint fault);
- clk_smp setup -0.728 ns from bin 3's RAM read data to the searcher's
  peak scan in the front end, 2.3 mm in one cycle;
- 10 pins over the 0.5 ns slew limit, worst 0.618 ns.

Hold is +0.036 ns in the sign-off timing. The next run needs the reset
path buffered as a designed line (or the joint-reset gate moved mid-strip),
the scan_in bound written against the functional clock, a register stage
between the far bins and the peak scan, and a slew repair pass, then the
remaining misses mended by a scripted ECO.

.. image:: ../doc/images/routed.png
   :alt: routed layout
   :width: 100%
