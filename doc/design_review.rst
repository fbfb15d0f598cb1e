Design review
=============

The plan was reviewed twice against the requirements by working concrete
cases through it (R1 to R11, then S1 to S6), and all cases are fixed in the
Specification and the Interface. Rows from T1 on are architecture changes
that later runs called for, each worked through the same way. Rows from U1
on work cases through the trees, pin lines and host link fence of release
1.1 (Floorplan, Zones and Clock trees), which moved the clk_sys controller
150 um east. The last column names the bench run or flow run that covers
each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - I on a 2047-chip Gold code at 3 Mchip/s and Q on a 2^18 - 1 code at
       28 Mchip/s. One replica finds Q, and I loaded from it is off its
       code, does not lock and feeds noise to the carrier loop.
     - Serious
     - Two searches. The lead channel and the carrier are handed off first,
       then the replica takes the other code with the carrier tracking.
       Separate hand-off and lock per channel.
     - Bench run codes, with independent codes and chip rates and
       both channels locked
   * - R2
     - The bins see the derotated sample at least 6 cycles after the
       tracking channels, 1.5 chips at 28 Mchip/s. Early, prompt and late
       all read zero after the hand-off.
     - Serious
     - Equal stages to all bins, a stated delay D, and a hand-off that
       advances the loaded code by D samples.
     - Bench run handoff, code error within a quarter chip at 28 Mchip/s
   * - R3
     - At 48 hypotheses, 5 passes write entries 0 to 239. Entries 240 to
       255 keep power-up data and win the peak scan, and a second search
       adds onto the first one's sums.
     - Serious
     - The first dwell of a pass writes without reading, and the scan reads
       only passes x HYPOTHESES entries.
     - Bench runs search, with the RAMs preset to all ones and to random
       data, and a second search after a miss
   * - R4
     - A 4096-sample dwell with 16 LSB of despread signal gives I = 2^16,
       and I squared alone wraps a 32-bit entry. A fixed shift for that case
       leaves noise at a 128-sample dwell at 1 LSB.
     - Serious
     - Dump shifted by log2(dwell / 128) before squaring, a configured
       energy shift, saturating accumulation, threshold in scaled units.
     - Bench run energy, a strong tone at the longest dwell and noise at
       the shortest, checked against the model
   * - R5
     - The hand-off wrote the Doppler offset into the carrier word, and the
       loop's next update replaced it with nominal plus integrator. The
       offset was left outside the pull-in range.
     - Serious
     - The loop is the only writer. A hand-off loads its integrator and word
       with nominal plus offset, and the loop holds during the first search.
     - Bench run outer_bin, hand-off from an outer bin with the carrier
       locked afterwards
   * - R6
     - ``rst_smp_n`` in mid-packet also flushed the FIFO read side. The
       packet then changed data under valid or stalled. A synchronous foreign
       reset could make a Gray pointer jump by many bits.
     - Serious
     - Crossing state and symbol buffers reset only while both resets are
       low. A lone reset stops its side, the other side drains, and a
       restart flag marks the first word after it.
     - Bench run resets, each reset alone in mid-packet under backpressure,
       and an access in the first cycle after each reset
   * - R7
     - After ``rst_sys_n`` alone the shadow held reset values. A write of
       one field then loaded the whole bundle and set rates, taps and gains
       to zero, and all loops lost lock.
     - Serious
     - The shadow is crossing state and keeps its data through a lone
       ``rst_sys_n``.
     - Bench run resets, one field written after a clk_sys reset
       while tracking, other fields and lock unchanged
   * - R8
     - A scan stage flop on clk_smp sampled the last flop of a clk_sys
       chain in func and capture. This crossing is neither a FIFO nor a
       bundle and has a 16 ps window when timed synchronously.
     - Serious
     - No stage flops. Chains stay within one domain, and scan_clk is
       balanced between the two controllers.
     - Flow run crossings check in func and capture with no scan path
       between domains, and the scan shift simulation through all chains
   * - R9
     - With the controller at the west pin, scan_clk ran about 10 mm to the
       clk_smp registers (6.3 ns against 4.5 ns) and arrived 3 to 4 ns
       after clk_sys. The controller takes 0.75 to 1.0 ns at ss, and the
       port buffer 0.3 ns.
     - Serious
     - Symbol SRAMs moved to clk_sys, clk_smp held to the west 2.7 mm,
       controllers mid-domain, budgets of 3.5 ns and 3.3 ns, and scan_clk
       delayed into ``u_occ_sys``.
     - Clock tree run, skew and insertion per domain and mode, and the
       arrival spread of the scan port registers in shift
   * - R10
     - Q bank 0 in the north row from x = 2200 left bin 3 a 0.166 mm2 band
       for 17,000 cells (113% density), with Q0's read flops and the only
       west to east passage at that x.
     - Serious
     - No macro north of a bin. The symbol banks fill both rows from
       x = 2760.
     - First placement run, density and global-route overflow maps
   * - R11
     - The Liberty limits 212 address and mask pins to 0.04 ns, which no
       cell meets at ss. Repair then stops and all modes fail slew. Some port 1
       address bits sit on the far face, and dout allows 27.6 fF.
     - Serious
     - Run-time view without the limit, an SDC maximum transition, the pins
       listed as macro-pin cases, far-face bits driven from registers beside
       them, capture flops within 100 um of dout.
     - Electrical check in all modes, and the placed distance from each dout
       pin to its capture flop
   * - S1
     - After tracking at nominal + 40 kHz the signal fades, and a start
       comes without a reset. The carrier word stays at + 40 kHz, the peak
       falls in the bin nearest zero, and the hand-off lands 40 kHz off.
     - Serious
     - Each first search loads the nominal word into integrator and NCO,
       clears the proportional term and drops pending updates, then holds
       the loop.
     - Bench run reacquire, lock again at the offset after a start without
       reset
   * - S2
     - ``rst_sys_n`` falls just before the clk_sys edge on which the I read
       pointer steps from 511 to 512. Its ten changing bits can each settle
       old or new, and hundreds of words are lost or repeated.
     - Serious
     - A lone reset is asserted and released on clock edges through its
       synchronizer. Asynchronous assertion only while both resets are low.
     - Recovery and removal checks on the synchronized resets in timing
       sign-off, and bench run resets with each lone reset falling as a
       pointer steps
   * - S3
     - A search covers 5 x 48 = 240 half-chips, or 120 chips. A 1023-chip
       code 600 chips from the replica's start is missed, and the next start
       reloads the seeds, so acquisition time has no bound.
     - Serious
     - After a miss the replica keeps running and keeps its slip position,
       and the next start continues at the following phases. A configuration
       transfer or a clk_smp reset returns to the seeds.
     - Bench runs search and sequence, with the code phase beyond the first search
       and found by repeated starts
   * - S4
     - ``rst_sys_n`` alone in mid-packet. The host takes the new header as
       payload, and the receive parser takes a code seed as a header. Words
       already taken had left the buffer and are lost if dropped.
     - Serious
     - The link logic of the host is reset by ``rst_sys_n`` and drops cut
       packets. Words leave the buffer only when the last word of their
       packet is taken, and a cut packet is sent again with
       ``link_restart``.
     - Bench run resets, with a clk_sys reset in mid-packet in
       both directions and each symbol delivered once
   * - S5
     - Four symbols fill the 32-bit SRAM word and leave no room for the
       restart flag. A single flag register would mark a word 800 words
       early, a second reset overwrites it, and a full buffer drops it.
     - Serious
     - Each buffer keeps up to four restart positions. The marked word opens
       a packet with ``smp_restart``. With the queue full, such a word is
       dropped and counted, and the next stored word takes the mark.
     - Bench run resets, with clk_smp resets while 800 I words are buffered,
       repeated resets and a full buffer
   * - S6
     - ``rst_smp_n`` alone with ``host_rx_ready`` high. A start crosses in
       the bundle and is acknowledged, but the searcher in reset misses it,
       and the host waits for an acquisition that does not begin.
     - Serious
     - ``host_rx_ready`` is low while the clk_smp domain is in reset, and a
       lone clk_smp reset keeps the start count, so a start that crossed
       begins when the reset ends.
     - Bench run resets (a start taken while rst_smp_n is low)
   * - T1
     - Found by the bench on the first RTL. The code discriminator took the
       dot product over both axes, but the other axis carries the other
       channel's signal. With a 63-chip Q code and the I channel at twice
       the Q amplitude, the cross term was a fixed bias that held the Q code
       a sample late, and 2-chip symbols came out near zero.
     - Serious
     - Each channel's discriminator reads its data axis alone. Loop gain
       shifts round towards zero, so the smallest gains leave the word as it
       is.
     - Bench runs handoff and buffers
   * - T2
     - Found in the routed layout of run 3. The peak scan took bin 3's read
       data, registered beside its SRAM, through the pair compare into the
       searcher in the front end, 2.3 mm away, in one cycle, and missed
       clk_smp setup by 0.73 ns.
     - Serious
     - The four bins' read data is registered once more in the searcher
       before the pair compare, and the scan's valid pipeline grows by one
       stage. The hand-off takes its phase from the replica, so the extra
       cycle changes no result.
     - Bench runs search and sequence; timing sign-off
   * - T3
     - Found in the routed layout of run 3. Both reset pins meet in one gate
       whose release reaches the front end and the crossings, and from the
       rst_sys_n pin that way ran 4.7 mm through about 40 small repair
       buffers. Recovery missed by 1.3 ns.
     - Serious
     - The gate has a copy at each group of its loads, and each reset pin a
       line of strong buffers past both copies (Floorplan, Reset lines).
     - Recovery and removal slack in timing sign-off
   * - U1
     - The mux select follows scan_en, which the tester changes while
       scan_clk is low at the pin. At the mux, scan_clk arrives about 1.4 ns
       late at ss, and later still behind the delay cells in front of the
       earlier controller. A select that switches while scan_clk is high
       there gives one domain an extra shift edge or cuts the last shift
       pulse short. Every mode fixes scan_en by case analysis, so no timing
       mode sees it.
     - Serious
     - Release 1.1 left the case open. Reading its layout showed the
       selects far later than thought: synthesis shares one AND of
       scan_mode and scan_en between the muxes, and its scan_en input hung
       at the end of the scan enable tree, 9.4 ns from the pin at ss. The
       controller RTL is unchanged. The layout gives each mux an AND of its
       own on a scan_en line built as scan_clk's, and the scan enables a
       tree of their own (Floorplan, Scan enable). The tester changes
       scan_en from scan_clk's fall to 3.0 ns before its rise at the pins
       (Specification, Clock controllers), and timing sign-off checks the
       selects against scan_clk at each mux with data checks, and scan_en
       at every scan enable and into the synchronizers (Floorplan, scan_en).
       Release 1.2's own run (run 27) gave SIGNOFF PASS with these checks
       at every corner, and its controller simulation passed at both edges
       of the window and failed outside them. Closed.
     - Timing sign-off in shift and capture; controller simulation on the
       routed netlist (``make handoff_occ_sim``); run 27, release 1.2
   * - U2
     - In shift, chain ends of the two domains are matched within half a
       delay cell, and each domain spreads by up to 0.6 ns, so flops of
       different domains can be 0.75 ns apart at ss. A chain that hopped
       between domains would need a lockup latch, and the crossings' hold
       exceptions hold only in func and capture.
     - Serious
     - Holds as built: every chain stays within one domain (Floorplan,
       Scan), and the routed repair fixes hold in shift mode with the
       sign-off constraints of that mode.
     - Timing sign-off in shift, hold at ff; placed check of the chains
   * - U3
     - Balancing stops within one delay cell (0.2 ns or more) of the latest
       tap's mean, and registers spread up to 0.14 ns about their tap's
       mean, so skew can come near its 0.6 ns budget. The clk_smp insertion
       of run 20 keeps 0.146 ns, less than one cell.
     - Minor
     - No change. Run 20 gives 0.396 and 0.335 ns of skew at ss. A finer
       step, and balance on each tap's latest register, are left open. In
       release 1.2 (run 27) the own check puts clk_sys's latest register
       at 4.372 ns, while the hand-off SPEF puts it at 4.560 ns, over the
       4.5 ns budget on those parasitics. Main after the release holds the
       clock lines' first stages at the east pins, and run 29's layout has
       4.421 ns there. From run 30 the own check times ss on the kit's
       maximum-RC extraction and takes each register's late arrival, with
       the 5% derate: run 29's layout reads 4.590 (clk_smp) and 4.642 ns
       (clk_sys), skew 0.913 and 0.735 ns. Three attempts at a balance on
       each tap's latest register with finer steps (runs 31 to 33) came out
       no better, since the latest taps are those without delay cells and
       the repairs and fill after the balance move taps by up to 0.1 ns.
       From run 40 each tap is balanced on its latest register without
       overshoot, and a trim then shrinks the tree buffers of early
       subtrees towards the latest register (Floorplan and clocking, Clock
       trees). Run 41's layout has 4.541 (clk_smp) and 4.433 ns (clk_sys)
       of insertion and 0.696 and 0.726 ns of skew at ss. Left open, with
       the misses in the pending list.
     - Own clock check, run 20 and release run; hand-off SDC insertion,
       run 27; own check on each corner's extraction, runs 30 to 33 and
       41
   * - U4
     - Taps are balanced at ss alone. Near taps are delayed by cells, far
       ones by trunk wire, and cells shrink more than wire at ff, so padded
       taps come early there and hold between taps changes.
     - Minor
     - No change. Skew at ff is 0.156 and 0.120 ns in run 20, and hold is
       met at ff in every mode. On the ff minimum-RC extraction (run 30)
       run 29's layout has 0.332 and 0.256 ns of skew at ff, within budget,
       and the own check's hold between registers of different taps is
       +0.114 ns (clk_smp) and +0.128 ns (clk_sys) at ff. The taps are
       still balanced and trimmed at ss alone; run 41's layout has 0.278
       and 0.273 ns of skew at ff and +0.122 and +0.131 ns of hold between
       taps. Whether ss and ff disagree by more than
       one step per tap was not measured. Left open.
     - Own clock check at ff; hold in timing sign-off; hold between taps
       in the own check (run 30)
   * - U5
     - With the clk_sys controller at x = 2671 um, its farthest taps stand
       about 2.3 mm east and west, still within two trunk stages of 1.2 mm.
       The host ports are timed from the mean clock arrival, so the
       insertion does not eat into the port budgets.
     - None
     - Holds. A shadow tap more than 2.4 mm west would need a third trunk
       stage, which the flow gives it by the stage rule.
     - Own clock check; port paths in timing sign-off
   * - U6
     - An odd count of inverters on a pin line, or a scan_clk line split
       inside a pair, would invert a clock at one controller.
     - None
     - Holds. A line has inverters only where its stage count before the
       controller's buffer is even, and the delay cells do not invert.
     - Equivalence of the routed netlist; timing sign-off with propagated
       clocks
   * - U7
     - With rst_sys_n at the middle of the east edge, the joint reset's
       longest release runs 4.7 mm to the front end against its one-period
       bound.
     - None
     - Holds with the reset lines held through the routed repair (run 19):
       +0.34 ns in the flow's extraction.
     - Recovery slack in timing sign-off
   * - U8
     - The plan gave the controllers at x = 1400 and 3900 um, the clk_sys
       domain in the east zone alone, and the east pins 12 um apart, which
       the layout no longer matches.
     - Minor
     - The floorplan notes give the places of run 20 and the host pins'
       pitch.
     - Placed check
