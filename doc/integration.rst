Integration notes
=================

uqrx is a flat block of 4997.2 x 1264.3 um that sits between the
down-converter to the south and the decoder to the north. The demodulator
chip carries two of them, one per antenna polarization. Samples and clk_smp
enter on the west edge. The host link, clk_sys, the scan ports and scan_clk
are on the east edge. Ports, packets and registers are defined in the
Interface, and the layout in Floorplan and clocking.

The figures on this page come from run 6, the layout that the flow of the
final commit builds from a clean checkout. Each table of figures names its
run in its title, so that the tables can be replaced from a later run as a
whole. Figures that rest on the SRAMs' typical-only models are marked as
estimates.

Placement
---------

The two instances are identical and use the same views. Each one may be
placed as drawn (N) or mirrored about either axis or both (FN, FS or S). Mirroring
about the vertical axis swaps the west and east edges, and mirroring about
the horizontal axis swaps the two long edges and reverses the order of the
pins along each short edge. A rotation by 90 degrees is not allowed, because
the pins are on met3 and the supply straps on met5, whose preferred direction
in the kit is east to west. Turned, they would meet the chip's wires across
that direction.

The long edges carry no pins, so the down-converter and the decoder may abut
them. Inside the block, the rows and cells end at the core edge, the met4
straps just past it, and signal wires keep clear of the die edge as the
table shows. The LEF abstract closes every layer that the block uses over
its whole outline, so the chip routes nothing across it and meets its supply
only at the strap ends on the short edges.

.. list-table:: Clearance along the long edges (run 6, routed DEF)
   :header-rows: 1

   * - Edge
     - Rows and cells
     - met4 straps
     - Nearest signal wire
     - Nearest met5 strap (centre)
   * - South
     - 10.9 um
     - 10.6 um
     - 4.4 um (met4)
     - 24.5 um (VSS)
   * - North
     - 10.4 um
     - 10.1 um
     - 9.4 um
     - 15.8 um (VSS)

Pins
~~~~

All signal pins are on met3, with their centres 0.4 um inside the die edge.
The west edge holds 22 pins near its north end, and the east edge 105 pins
spread along most of its length. The table gives the span of each group by
its distance from the south edge, as drawn (N). The groups on the east edge
are interleaved, and the LEF abstract gives the position of every pin.

.. list-table:: Pin positions (run 6, routed DEF)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - From the south edge (um)
   * - West
     - ``smp_i[9:0]``, ``smp_q[9:0]``
     - 20
     - 1227.1 to 1254.3
   * - West
     - ``clk_smp``, ``rst_smp_n``
     - 2
     - 1250.2, 1225.7
   * - East
     - ``host_rx_data[31:0]``, ``host_rx_valid``, ``host_rx_ready``
     - 34
     - 43.9 to 670.8
   * - East
     - ``host_tx_data[31:0]``, ``host_tx_valid``, ``host_tx_ready``
     - 34
     - 7.1 to 581.1
   * - East
     - ``scan_in[15:0]``
     - 16
     - 18.0 to 515.8
   * - East
     - ``scan_out[15:0]``, ``scan_en``
     - 17
     - 757.9 to 1251.5
   * - East
     - ``clk_sys``, ``scan_clk``, ``scan_mode``, ``rst_sys_n``
     - 4
     - 1246.1, 1242.0, 1237.9, 1231.1

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Edge
   * - clk_smp
     - 112 MHz (8.928 ns)
     - Down-converter
     - West
   * - clk_sys
     - 100 MHz (10.0 ns)
     - Chip fabric
     - East
   * - scan_clk
     - 25 MHz (40 ns)
     - Test controller of the chip
     - East

The three clocks are asynchronous to each other, and none is divided inside
the block. clk_smp and clk_sys must keep running in test mode too. Each
clock controller synchronizes scan_en on its fast clock and takes the capture
pulses from it. The two instances have no signal between them. Each takes
clk_smp from the down-converter beside it, and they may share clk_sys and
scan_clk.

Insertion delays
~~~~~~~~~~~~~~~~

Each clock passes a line of buffers from its pin to its controller and then
a tree to the registers. For the chip's clock balancing, each clock pin of
the block is a sink with the insertion delay below: the chip's tree should
bring the clock to the block's pin that much earlier than to the registers
of a neighbour that shares a port path with the block. The figures are the
arrival of the rising edge at the clock pins of the block's registers,
counted from the block's clock pin. Early and late include the 5% on-chip
variation of the SDC, and the mean and latest are taken midway between the
two. The mean is what the port budgets count from.

.. list-table:: Insertion delay in ns (run 6, ``make handoff_sdc``)
   :header-rows: 1

   * - Mode
     - Clock
     - Registers
     - ss early / late
     - ss mean / latest
     - ff early / late
     - ff mean / latest
   * - func, capture
     - clk_smp
     - 18,464
     - 5.988 / 6.621
     - 6.304 / 6.579
     - 2.351 / 2.598
     - 2.475 / 2.608
   * - func, capture
     - clk_sys
     - 1,880
     - 6.561 / 7.254
     - 6.908 / 7.116
     - 2.554 / 2.822
     - 2.688 / 2.794
   * - shift
     - scan_clk
     - 20,334
     - 6.003 / 6.638
     - 6.321 / 6.963
     - 2.398 / 2.650
     - 2.524 / 2.769

The same cells stand in the clock path in func and capture, so the two modes
have the same figures. In shift, scan_clk reaches the registers of both
domains through the controllers. The specification's insertion budget of
4.5 ns is missed at ss in both domains (6.58 ns and 7.12 ns for the latest
register), and the skew of clk_sys at ss is 0.65 ns against 0.6 ns (own
clock check, run 6). Both stand in the pending list, so the chip must balance
against the figures above and not against the budget.

Port timing
-----------

Each port budget is the share of the clock period that the chip may take
outside the block. It counts from the mean clock arrival at the block's
registers, that is from the clock edge as a neighbour balanced to those
registers sees it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Delay outside the block (ns)
   * - Samples
     - ``smp_i``, ``smp_q``
     - clk_smp
     - input 0.0 to 4.0
   * - Host receive
     - ``host_rx_data``, ``host_rx_valid`` in, ``host_rx_ready`` out
     - clk_sys
     - input 0.0 to 4.5, output 0.0 to 5.0
   * - Host transmit
     - ``host_tx_data``, ``host_tx_valid`` out, ``host_tx_ready`` in
     - clk_sys
     - input 0.0 to 4.5, output 0.0 to 5.0
   * - Scan chains, in shift
     - ``scan_in``, ``scan_out``, and every functional port
     - scan_clk
     - input and output 0.0 to 16.0
   * - Scan outputs, in func and capture
     - ``scan_out``
     - clk_smp (chains 0 to 13), clk_sys (chains 14 and 15)
     - output 0.0 to 2.0
   * - Resets
     - ``rst_smp_n``, ``rst_sys_n``
     - none
     - asynchronous, at most one clk_smp period to the registers
   * - Scan mode and enable
     - ``scan_mode``, ``scan_en``
     - none
     - constant within each mode. ``scan_en`` changes only while scan_clk is
       low (Scan)

Each input is assumed to be driven by a sky130hd buf_4 cell, and each output
to carry 20 fF. A scan input outside shift is asynchronous and reaches no
register, since every flop takes its D input while scan_en is low.

The hand-off SDC has one file for each mode and corner, to be read with the
block's netlist and the parasitics of that corner. It takes the clocks as
ideal at the block's pins and propagated inside. Its port delays therefore carry the insertion delay as a
number: an input delay is the budget plus the insertion delay, and an output
delay the budget less it, with the late insertion for ``-max`` and the early
one for ``-min``. The project's own SDC counts the same budgets from the
register nearest the mean arrival. Compared once on run 6 at ss in func
mode, that register's arrival and the mean differed by less than 1 ps for
both fast clocks.

.. list-table:: Port delays of the hand-off SDC in ns (run 6, ``make handoff_sdc``)
   :header-rows: 1

   * - Mode
     - Ports
     - ss -max / -min
     - ff -max / -min
   * - func, capture
     - ``smp_i``, ``smp_q`` (input)
     - 10.621 / 5.988
     - 6.598 / 2.351
   * - func, capture
     - host inputs
     - 11.754 / 6.561
     - 7.322 / 2.554
   * - func, capture
     - host outputs
     - -2.254 / -6.561
     - 2.178 / -2.554
   * - func, capture
     - ``scan_out[13:0]``
     - -4.621 / -5.988
     - -0.598 / -2.351
   * - func, capture
     - ``scan_out[15:14]``
     - -5.254 / -6.561
     - -0.822 / -2.554
   * - shift
     - every input but the clocks, resets, ``scan_en`` and ``scan_mode``
     - 22.638 / 6.003
     - 18.650 / 2.398
   * - shift
     - every output
     - 9.362 / -6.003
     - 13.350 / -2.398

Power-on and resets
-------------------

At power-on both resets must be low together, with both fast clocks running,
for at least three cycles of each clock. Only then are the crossing state and
the symbol buffers cleared, because a lone reset keeps them (Specification,
Resets). The resets may then be released in either order. After power-on all
configuration registers and the start count are 0. A lone reset must last at
least three cycles of the clock of its domain. The sequence for functional
use is:

1. Hold ``scan_mode`` and ``scan_en`` at 0.
2. Start clk_smp and clk_sys.
3. Hold ``rst_smp_n`` and ``rst_sys_n`` low together for three cycles of
   each clock or more, then release them.
4. Configure the block over the host link. ``host_rx_ready`` rises once the
   clk_smp domain has left reset.

A lone reset acts at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - ``rst_smp_n`` alone
     - ``rst_sys_n`` alone
   * - ``smp_i``, ``smp_q``
     - Ignored while the reset lasts
     - Taken as usual, and tracking goes on
   * - ``host_rx_ready``
     - Low from at most two clk_smp edges and three clk_sys edges after
       ``rst_smp_n`` falls until two or three clk_sys edges after the clk_smp
       domain has left reset
     - Low while the reset lasts
   * - ``host_rx_data``, ``host_rx_valid``
     - Words wait at the port while ``host_rx_ready`` is low
     - A packet in flight is abandoned, and the first word after the reset
       is taken as a header
   * - ``host_tx_data``, ``host_tx_valid``
     - Buffered symbols go on leaving. The first word stored after the reset
       opens a packet with ``smp_restart``
     - ``host_tx_valid`` is low. The words of a cut packet are sent again in
       the next packet of that channel, which carries ``link_restart``
   * - Status fields
     - Acquisition and tracking return to idle, and the clk_smp counters are
       cleared. A start that was accepted and not yet acted on begins when
       the reset ends
     - The clk_sys counters are cleared
   * - Configuration
     - The applied configuration and the start count are kept
     - The shadow is kept

Host link framing
~~~~~~~~~~~~~~~~~

A packet boundary on the host link is known only by counting words from a
header, because the link has only data, valid and ready. The link logic of the
host must therefore be reset by the same ``rst_sys_n`` and must drop any
packet that the reset cut, in both directions. On the receive side, uqrx
expects a header as the first word after the reset, and a resumed packet would
be parsed from its middle. On the transmit side, uqrx sends the words of a cut
symbol packet again, so the host loses nothing by dropping the partial packet
and would see them twice if it kept it.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, which start
and end at the east pins. Each chain stays within one clock domain, so no
chain needs a lockup latch. The controllers' own flops and the first stage
of each synchronizer are not in any chain. The hand-off netlist comes with
the list of every chain's flops in order.

.. list-table:: Scan chains (run 6, chain listing of the layout)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
     - Flops
   * - 0 to 13
     - clk_smp
     - 1,317 or 1,318
     - 18,446
   * - 14 and 15
     - clk_sys
     - 930 and 931
     - 1,861

One load of the longest chain takes 1,318 scan_clk cycles, 52.7 us at 40 ns.
A test runs as follows:

1. Set ``scan_mode`` to 1 before the test and hold it there. In test mode the
   reset synchronizers are bypassed, and the tester drives ``rst_smp_n`` and
   ``rst_sys_n`` directly.
2. Keep clk_smp and clk_sys running at full rate.
3. Shift with ``scan_en`` at 1 and scan_clk at 25 MHz.
4. Change ``scan_en`` only while scan_clk is low.
5. Lower ``scan_en`` to capture. Each controller synchronizes the fall on its
   fast clock and gives its domain exactly two pulses of that clock at full
   rate. It then keeps the clock off until ``scan_en`` has risen and fallen
   again.
6. Raise ``scan_en`` to shift the result out.

The two synchronizer stages and the two pulses take about six fast cycles, or
60 ns in clk_sys. We keep ``scan_en`` low for at least two scan_clk periods
(80 ns), so that both domains have finished before the controllers switch
back to scan_clk. Because the two domains capture at unrelated times,
pattern generation should treat a register fed across a crossing as unknown
in capture.

The controller simulation of the routed netlist shows the capture with the
delays of the layout. Each controller gives two full pulses in each of two
captures and follows scan_clk in shift, at both corners. With delays, the
first capture pulse leaves a controller 28.6 to 40.3 ns after ``scan_en``
falls at the pin, depending on the corner and the phase of the fast clock.

.. list-table:: Controller output behind the edge at the clock pin in ns (run 6, ``make handoff_occ_sim``)
   :header-rows: 1

   * - Controller
     - Corner
     - Capture pulse high
     - Capture rise / fall
     - Shift rise / fall
   * - ``u_occ_smp``
     - ss
     - 4.620 of 8.928
     - 2.151 / 2.307
     - 2.168 / 2.233
   * - ``u_occ_sys``
     - ss
     - 5.116 of 10.0
     - 2.320 / 2.436
     - 2.173 / 2.238
   * - ``u_occ_smp``
     - ff
     - 4.525 of 8.928
     - 0.819 / 0.880
     - 0.871 / 0.880
   * - ``u_occ_sys``
     - ff
     - 5.052 of 10.0
     - 0.890 / 0.942
     - 0.869 / 0.876

Power
-----

uqrx has one supply net (VDD) and one ground net (VSS) at 1.8 V, and the
SRAMs' supply pins join them. The block's supply pins are the ends of its
met5 straps on the west and east die edges, where the chip's grid connects.
These are the feed points with which the block's IR drop is judged.

.. list-table:: Power (run 6, sign-off run on the layout)
   :header-rows: 1

   * - Figure
     - Value
   * - Feed points
     - 90 on VDD (45 straps) and 92 on VSS (46 straps), one at each end of
       a met5 strap, 1.6 um wide, at a pitch of 27.2 um per net
   * - Power of one block (estimate)
     - 279 mW
   * - Static IR drop in the block (estimate)
     - 1.71% of 1.8 V on each rail, from the feed points
   * - Left to the chip's grid up to the feed points
     - 1.29% of 1.8 V (23 mV) on each rail

The limit is 3% of the supply on each rail, and the drops of the chip's grid
and of the block add. With 1.71% taken inside the block, the chip's grid
must keep its own drop from the supply pads to the block's feed points within
the remaining 1.29%, with both instances drawing their current. The block's
figure rests on the SRAMs' typical-only models and is an estimate.

Hand-off views
--------------

``make handoff`` builds every view from the routed and filled layout into
``build/handoff``, and none is committed. Each target below can also be made
alone. The views are built from run 6 until the final run replaces it. On
run 6, ``make handoff_sdc`` and ``make handoff_occ_sim`` passed.

.. list-table:: Hand-off views (run 6)
   :header-rows: 1

   * - View
     - Content
     - Make target
   * - GDS
     - Layout of the block with the SRAM macros merged
     - ``make handoff_gds``
   * - LEF
     - Abstract with size, pins and every layer closed over the outline,
       checked against the GDS
     - ``make handoff_lef``
   * - Liberty
     - Timing model of the block's ports in func mode, at ss and at ff
       (estimate, through the SRAMs)
     - ``make handoff_liberty``
   * - Netlist and scan chains
     - Gate-level Verilog of the routed layout, with the SRAMs as instances,
       and the list of every chain's flops in order
     - ``make handoff_netlist``
   * - SPEF
     - Parasitics of the routed layout at ss, tt and ff
     - ``make handoff_spef``
   * - SDC
     - Constraints of func, shift and capture at ss and ff, six files
       ``sdc/uqrx_MODE_CORNER.sdc`` that source nothing and carry the
       insertion delays above, each read alone on the netlist without a
       warning (``sdc/check.txt``)
     - ``make handoff_sdc``
   * - Controller simulation
     - Both controllers from shift to capture and back on the routed
       netlist, without delays and with the delays of ss and ff
       (``occ_capture.txt``)
     - ``make handoff_occ_sim``
   * - Crossing report
     - Each crossing's worst data arrival against its control bit, at ss
       and ff (``runs/crossings.txt``)
     - ``make crossing_report``

The SDC and the controller simulation of run 6 took their delays from the
parasitics that the flow extracted, at both corners.

Estimates
---------

Only typical Liberty exists for the SRAMs. All timing and power figures that
depend on them are estimates, with the 10% derate for a typical-only view.
This covers the half-cycle SRAM reads, the SRAM part of the power and the
IR drop that follows from it, in the hand-off views and in the sign-off
reports alike.
