Integration notes
=================

uqrx is a flat block of 4997.2 x 1264.3 um that sits between the
down-converter to the south and the decoder to the north. The demodulator
chip carries two of them, one per antenna polarization. Samples and clk_smp
enter on the west edge. The host link, clk_sys, the scan ports and scan_clk
are on the east edge. Ports, packets and registers are defined in the
Interface, and the layout in Floorplan and clocking.

Main's layout is run 41's. Run 41 was ``make signoff`` with ``--record`` on
a clean checkout of commit 41304c3, which adds the searcher's retention mend,
the SRAM capture registers held through the clock tree stage, and the tap
balance and tree trim of run 40. It built the layout from the RTL, and its
routed database came out bit for bit as run 40's trial e (``6_final.odb``
sha256 5eebd8c9dcd77c68...). The die, supplies and ports are release 1.3's,
and several pins stand at new positions along their edges (Pins).

The sign-off command gave **SIGNOFF PASS** in run 41: 29 checks passed, and
frozen, rebuilt, levels, faults and record were not applicable. Every own
step of ``make signoff`` passed, so ``make signoff`` as a whole passed. The
SRAM read distance is now met, with the worst read data pin 72.4 um from its
capture register (``u_buffer_q.u_bank[0]``, ``dout1[7]``), where run 38 had
111.0 um. The own clock check passed, with clk_smp's insertion and both
skews at ss held by the three rows of the pending list (Insertion delays).

Every table below comes from run 41: its routed DEF, its own checks, its
hand-off views (``make handoff``) and its sign-off run. Each table of
figures names its run in its title, so that the tables can be replaced from
a later run as a whole. Figures that rest on the SRAMs' typical-only models
are marked as estimates.

Placement
---------

The two instances are identical and use the same views. Each one may be
placed as drawn (N) or mirrored about either axis or both (FN, FS or S).
Mirroring about the vertical axis swaps the west and east edges, and
mirroring about the horizontal axis swaps the two long edges and reverses
the order of the pins along each short edge. A rotation by 90 degrees is not
allowed, because the pins are on met3 and the supply straps on met5, whose
preferred direction in the kit is east to west. Turned, they would meet the
chip's wires across that direction.

The long edges carry no pins, so the down-converter and the decoder may abut
them. Inside the block, the rows and cells end at the core edge, the met4
straps just past it, and signal wires keep clear of the die edge as the
table shows. The distances were read from the routed DEF of run 41, to the
edge of the metal, and for met5 to the strap's centre line. On the north
edge the nearest wires are the sample pins' own, which run in from their
pins on met3 and change to met2 and met4 within 204 um of the west edge.
Further east, signal wires keep 11.0 um clear. On the south edge the nearest
wire is the pin wire of ``scan_in[4]`` at the east end. The LEF abstract
closes every layer that the block uses over its whole outline, so the chip
routes nothing across it and meets its supply only at the strap ends on the
short edges.

.. list-table:: Clearance along the long edges (run 41, routed DEF)
   :header-rows: 1

   * - Edge
     - Rows and cells
     - met4 straps
     - Nearest signal wire
     - Nearest met5 strap (centre)
   * - South
     - 10.9 um
     - 10.6 um
     - 11.0 um (met2 and met3)
     - 24.5 um (VSS)
   * - North
     - 10.4 um
     - 10.1 um
     - 3.0 um (met2, met3 and met4)
     - 15.8 um (VSS)

Pins
~~~~

All signal pins are on met3, with their centres 0.4 um inside the die edge.
The clock pins (clk_smp on the west edge, clk_sys and scan_clk on the east
edge), ``scan_en`` and ``rst_sys_n`` stand at the middle of their edges,
level with the clock trunks. The sample pins are near the north end of the
west edge and ``rst_smp_n`` near its south end. On the east edge the 68 host
link pins stand level with the packet units' fence, with clk_sys, scan_clk,
``scan_en`` and ``rst_sys_n`` among them, and the scan pins take the rest of
the edge. The table gives the span of each group by its distance from the
south edge, as drawn (N), read from the routed DEF of run 41. The two host
link groups overlap, and the LEF abstract gives the position of every pin.

.. list-table:: Pin positions (run 41, routed DEF)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - From the south edge (um)
   * - West
     - ``smp_i[9:0]``, ``smp_q[9:0]``
     - 20
     - 1233.9 to 1261.1
   * - West
     - ``clk_smp``, ``rst_smp_n``
     - 2
     - 632.1, 83.3
   * - East
     - ``host_rx_data[31:0]``, ``host_rx_valid``, ``host_rx_ready``
     - 34
     - 500.8 to 661.3
   * - East
     - ``host_tx_data[31:0]``, ``host_tx_valid``, ``host_tx_ready``
     - 34
     - 566.1 to 719.8
   * - East
     - ``scan_in[15:0]``
     - 16
     - 11.2 to 491.3
   * - East
     - ``scan_out[15:0]``
     - 16
     - 801.4 to 1252.9
   * - East
     - ``clk_sys``, ``scan_clk``, ``scan_en``, ``rst_sys_n``
     - 4
     - 632.1, 636.1, 628.0, 623.9
   * - East
     - ``scan_mode``
     - 1
     - 109.1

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
a tree to the registers. In the tree, the buffers of early subtrees may be
smaller cells than the rest, and some leaves may be clock delay cells, as
Floorplan and clocking, Clock trees describes. For the chip's clock
balancing, each clock pin of the block is a sink with the insertion delay
below: the chip's tree should bring the clock to the block's pin that much
earlier than to the registers of a neighbour that shares a port path with
the block. The figures are the arrival of the rising edge at the clock pins
of the block's registers, counted from the block's clock pin. Early and late
include the 5% on-chip variation of the SDC, and the mean and latest are
taken midway between the two. The mean is what the port budgets count from.

.. list-table:: Insertion delay in ns (run 41, ``make handoff_sdc``)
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
     - 18,683
     - 3.993 / 4.413
     - 4.203 / 4.325
     - 1.453 / 1.606
     - 1.530 / 1.580
   * - func, capture
     - clk_sys
     - 1,880
     - 3.878 / 4.286
     - 4.082 / 4.222
     - 1.400 / 1.547
     - 1.473 / 1.524
   * - shift
     - scan_clk
     - 20,553
     - 3.953 / 4.369
     - 4.161 / 4.295
     - 1.453 / 1.606
     - 1.529 / 1.585

The same cells stand in the clock path in func and capture, so the two modes
have the same figures. In shift, scan_clk reaches the registers of both
domains through the controllers. The chip should balance against these
hand-off figures.

The own clock check reads the same kind of extraction (the kit's rules at
each corner, with its via resistance) but takes each register's late
arrival, with the SDC's 5% late derate, against the specification's 4.5 ns
insertion budget. On this layout it puts the latest register at 4.541 ns
(clk_smp) and 4.433 ns (clk_sys) in func and capture and at 4.510 and
4.372 ns in shift. clk_smp is over the budget in every mode, and clk_sys
is within it. Skew is 0.696 ns (clk_smp) and 0.726 ns (clk_sys) against
0.6 ns, and 0.693 and 0.720 ns in shift. In shift the first and last
registers of the 16 chains see scan_clk within 0.775 ns of each other,
within the 0.8 ns target (own clock check, run 41). The clk_smp insertion
and both skews are open and stand in the pending list (README, Status). At
ff every clock target is met: insertion 1.659 and 1.600 ns, skew 0.278 and
0.273 ns, scan ports within 0.296 ns.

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
   * - Scan mode
     - ``scan_mode``
     - none
     - constant within each mode
   * - Scan enable, in shift and capture
     - ``scan_en``
     - scan_clk, at the pins
     - changes from scan_clk's fall to 3.0 ns before its next rise, and
       stays low for at least 80 ns after each fall (Scan)

Each input is assumed to be driven by a sky130hd buf_4 cell, and each output
to carry 20 fF. A scan input outside shift is asynchronous and reaches no
register, since every flop takes its D input while scan_en is low.

The hand-off SDC has one file for each mode and corner, to be read with the
block's netlist and the parasitics of that corner. It takes the clocks as
ideal at the block's pins and propagated inside. Its port delays therefore
carry the insertion delay as a number: an input delay is the budget plus the
insertion delay, and an output delay the budget less it, with the late
insertion for ``-max`` and the early one for ``-min``. The project's own SDC
counts the same budgets from the register nearest the mean arrival. Compared
once on run 6 at ss in func mode, that register's arrival and the mean
differed by less than 1 ps for both fast clocks.

.. list-table:: Port delays of the hand-off SDC in ns (run 41, ``make handoff_sdc``)
   :header-rows: 1

   * - Mode
     - Ports
     - ss -max / -min
     - ff -max / -min
   * - func, capture
     - ``smp_i``, ``smp_q`` (input)
     - 8.413 / 3.993
     - 5.606 / 1.453
   * - func, capture
     - host inputs
     - 8.786 / 3.878
     - 6.047 / 1.400
   * - func, capture
     - host outputs
     - 0.714 / -3.878
     - 3.453 / -1.400
   * - func, capture
     - ``scan_out[13:0]``
     - -2.413 / -3.993
     - 0.394 / -1.453
   * - func, capture
     - ``scan_out[15:14]``
     - -2.286 / -3.878
     - 0.453 / -1.400
   * - shift
     - every input but the clocks, resets, ``scan_en`` and ``scan_mode``
     - 20.369 / 3.953
     - 17.606 / 1.453
   * - shift
     - every output
     - 11.631 / -3.953
     - 14.394 / -1.453

Power-on and resets
-------------------

At power-on both resets must be low together, with both fast clocks running,
for at least three cycles of each clock. Only then are the crossing state and
the symbol buffers cleared, because a lone reset keeps them (Specification,
Resets). The resets may then be released in either order. After power-on all
configuration registers and the start count are 0. A lone reset must last at
least three cycles of the clock of its domain.

When both resets are low together, they stay low together for at least three
cycles of each clock. After one reset pin rises, the other must not fall for
at least 10 ns. The joint reset is the OR of the two pins, with a copy of its
gate at each group of its loads (Floorplan and clocking, Reset lines). Timing
bounds every path from either pin to its registers by one clk_smp period
(8.928 ns, Port timing), so 10 ns lets the rise reach both inputs of every
copy before the fall. A closer pair can pulse a copy low and clear the
crossing state that a lone reset keeps.

The sequence for functional use is:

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

.. list-table:: Scan chains (run 41, ``scan_chains.csv`` of the hand-off views)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
     - Flops
   * - 0 to 13
     - clk_smp
     - 1,333 or 1,334
     - 18,665
   * - 14 and 15
     - clk_sys
     - 930 and 931
     - 1,861

One load of the longest chain takes 1,334 scan_clk cycles, 53.4 us at 40 ns.
A test runs as follows:

1. Set ``scan_mode`` to 1 before the test and hold it there. In test mode the
   reset synchronizers are bypassed, and the tester drives ``rst_smp_n`` and
   ``rst_sys_n`` directly.
2. Keep clk_smp and clk_sys running at full rate.
3. Shift with ``scan_en`` at 1 and scan_clk at 25 MHz.
4. Change ``scan_en`` only inside its window: from the fall of scan_clk to
   3.0 ns before its next rise, both at the block's pins. scan_clk may keep
   running through a capture, since the muxes pass the fast clocks while
   ``scan_en`` is low.
5. Lower ``scan_en`` to capture. Each controller synchronizes the fall on its
   fast clock and gives its domain exactly two pulses of that clock at full
   rate. It then keeps the clock off until ``scan_en`` has risen and fallen
   again.
6. Raise ``scan_en`` to shift the result out.

The window of step 4 follows from the block's own delays at both corners.
A change of ``scan_en`` must reach each mux select while scan_clk is low
there, and every scan enable before the first shift edge after a capture
reaches that register. The table gives the delays from the pins in run 41
(``make scan_enable_paths``, shift mode, on the kit's extraction of each
corner as the own checks read it). The mux select follows scan_en 1.1 to
3.5 ns after its change, later than scan_clk's edges reach the muxes, so
the window may open at scan_clk's fall. The latest scan enables set its
end: at ss the last of them sees scan_en 5.91 ns after the pin, while their
registers' first shift edge arrives from 3.65 ns after scan_clk's rise.
With setup and clock uncertainty, timing sign-off leaves 0.44 ns of slack
on the window's end at ss (run 41).

.. list-table:: scan_en and scan_clk from the pins, in ns (run 41, ``make scan_enable_paths``)
   :header-rows: 1

   * - Corner
     - scan_clk at the muxes, rise / fall
     - scan_en at the mux selects
     - scan_en at the 20,526 scan enables
     - scan_clk at their registers
   * - ss
     - 1.375 to 1.533 / 1.241 to 1.384
     - 2.952 to 3.477
     - 1.774 to 5.910
     - 3.652 to 4.510
   * - ff
     - 0.523 to 0.584 / 0.470 to 0.525
     - 1.071 to 1.244
     - 0.687 to 2.321
     - 1.324 to 1.664

The hand-off SDC of shift and capture carries the window as it stands at
the pins: ``set_input_delay -clock scan_clk -max -3.0`` and ``-min -20.0``,
counted back from the rise that ends it, with the data checks at the mux
selects, the two multicycle paths and the bounds of the project's SDC
(Floorplan and clocking, scan_en). Read with the block's netlist and
parasitics, it times the chip's test controller against the same window.
The selects' hold multicycle path names scan_clk's falling edge, which
OpenSTA reads without a warning, and the hold data checks then end on the
fall just before the rise that the window counts from. ``make
handoff_sdc`` reads each file back with the hand-off SPEF and fails unless
all four select checks are met at those edges.

The two synchronizer stages and the two pulses take about six fast cycles, or
60 ns in clk_sys. We keep ``scan_en`` low for at least two scan_clk periods
(80 ns), so that both domains have finished before the controllers switch
back to scan_clk. Because the two domains capture at unrelated times,
pattern generation should treat a register fed across a crossing as unknown
in capture.

The controller simulation of the routed netlist shows the capture with the
delays of the layout. In run 41 it passes with scan_en at both edges of
its window and fails with a change moved outside them (tests, Clock
controllers). The figures below are run 41's. Each controller gives two
full pulses in each of two captures and follows scan_clk in shift, at both
corners. With delays, the first capture pulse leaves a controller 34.4 to
39.6 ns after ``scan_en`` falls at the pin, depending on the corner, the
phase of the fast clock and where in its window ``scan_en`` falls.

.. list-table:: Controller output behind the edge at the clock pin in ns (run 41, ``make handoff_occ_sim``)
   :header-rows: 1

   * - Controller
     - Corner
     - Capture pulse high
     - Capture rise / fall
     - Shift rise / fall
   * - ``u_occ_smp``
     - ss
     - 4.661 of 8.928
     - 1.672 / 1.869
     - 1.643 / 1.763
   * - ``u_occ_sys``
     - ss
     - 5.222 of 10.0
     - 1.625 / 1.847
     - 1.561 / 1.707
   * - ``u_occ_smp``
     - ff
     - 4.545 of 8.928
     - 0.587 / 0.668
     - 0.592 / 0.631
   * - ``u_occ_sys``
     - ff
     - 5.090 of 10.0
     - 0.562 / 0.652
     - 0.556 / 0.605

Power
-----

uqrx has one supply net (VDD) and one ground net (VSS) at 1.8 V, and the
SRAMs' supply pins join them. The block's supply pins are the ends of its
met5 straps on the west and east die edges, where the chip's grid connects.
These are the feed points with which the block's IR drop is judged. The
routed DEF of run 41 has 45 met5 straps on VDD and 46 on VSS, 1.6 um wide at
a pitch of 27.2 um per net, which gives 90 feed points on VDD and 92 on VSS.

Power and IR drop come from the sign-off command's whole run in run 41,
which takes the power of its workload in func mode at tt.

.. list-table:: Power (run 41, sign-off run)
   :header-rows: 1

   * - Figure
     - Value
   * - Power of one block (estimate)
     - 291 mW (clock network 61 mW, SRAMs 90 mW)
   * - Static IR drop in the block (estimate)
     - 1.76% of 1.8 V (31.7 mV) at worst, from the feed points
   * - Left to the chip's grid up to the feed points
     - 1.24% of 1.8 V (22.3 mV) on each rail

The limit is 3% of the supply on each rail, and the drops of the chip's grid
and of the block add. With 1.76% taken inside the block, the chip's grid
must keep its own drop from the supply pads to the block's feed points within
the remaining 1.24%, with both instances drawing their current. The block's
figure rests on the SRAMs' typical-only models and is an estimate.

Hand-off views
--------------

``make handoff`` builds every view from the routed and filled layout into
``build/handoff``, and none is committed. Each target below can also be made
alone. Every hand-off figure on this page comes from the views that
``make handoff`` built in run 41. On that build the LEF check, the arc
comparison (5.2 ps at worst), the netlist check, the SDC check and the three
controller simulations of the hand-off netlist, with its 87 antenna
diodes, passed. The four select checks of the SDC check had 0.510 and
0.544 ns of setup at ss and 0.423 and 0.402 ns of hold at ff. Every bad
input failed as it should: the SDC check's five (a file that sources
another, an unknown port, scan_en early, no hold multicycle path and the
flow's netlist), the controller simulation's six (the late selects, the
late scan enables, and each edge of the window moved outside it) and the
six of ``make handoff_bad_inputs`` (a diode left out of the netlist and one
moved to another net, three spoiled abstracts, and the ss block's arcs
against the ff view). The SDC check reads every file on the hand-off
netlist, which contains the antenna diodes, and the shift files with the
hand-off SPEF as well. Any warning of these reads fails the check. The
flow's netlist, which leaves out the diodes that the SPEF names, is one of
its bad inputs.

On run 14, ``make handoff_occ_sim`` first failed as a whole although its
three simulations (without delays and with the delays of ss and ff) passed.
Its bad input, with the mux selects 30 ns late, failed with five errors as it
should, but the short pulse came on the clk_sys controller, while the target
looked only for one on the clk_smp controller. The target now accepts a short
pulse of either controller and writes the SDC and the SDF with the layout
tool's timer, where the first views of run 14 used the standalone timer.
Rerun so on the same layout, ``make handoff_sdc`` and
``make handoff_occ_sim`` passed, and the two timers gave insertion delays
within 4 ps of each other (func, ss). In run 41 this bad input failed as it
should, with 14 errors, seven on each controller, as in run 27. Since
scan_clk now runs through each capture, the late selects let a scan_clk
pulse through both controllers in both captures, high for 12.0 to 20.2 ns,
and each controller also gave a short phase and missed a shift edge.

.. list-table:: Hand-off views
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
       insertion delays above, each read alone on the netlist with no
       warning from the SDC (``sdc/check.txt``)
     - ``make handoff_sdc``
   * - Controller simulation
     - Both controllers from shift to capture and back on the routed
       netlist, without delays and with the delays of ss and ff
       (``occ_capture.txt``)
     - ``make handoff_occ_sim``
   * - Crossing report
     - Each crossing's worst data arrival against its control bit, at ss
       and ff (``build/ownchecks/crossings.txt``)
     - ``make crossing_report``

The SDC and the controller simulation of run 41 took their delays from the
hand-off SPEF of their corner, ss or ff. Run 41 wrote its crossing report
into ``build/ownchecks``, where every crossing passes, with 4.878 ns of data
slack at worst (Q symbol FIFO, ss). ``make crossing_table`` copies a run's
report into ``runs/crossings.txt``. The committed copy there is run 38's,
and run 41's stands in its build only.

Estimates
---------

Only typical Liberty exists for the SRAMs. All timing and power figures that
depend on them are estimates, with the 10% derate for a typical-only view.
This covers the half-cycle SRAM reads, the SRAM part of the power and the
IR drop that follows from it, in the hand-off views and in the sign-off
reports alike.
