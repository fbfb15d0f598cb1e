Integration notes
=================

uqrx is a flat block of about 5.1 x 1.3 mm that sits between the
down-converter to the south and the decoder to the north. The chip carries
two of them, one per antenna polarization. Samples and clk_smp enter on the
west edge. The host link, clk_sys, the scan ports and scan_clk are on the
east edge. Ports, packets and registers are defined in the Interface, and the
layout in Floorplan and clocking.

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
pulses from it.

Port timing
-----------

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
   * - Scan chains
     - ``scan_in``, ``scan_out``
     - scan_clk
     - 0.0 to 16.0, in shift
   * - Resets
     - ``rst_smp_n``, ``rst_sys_n``
     - none
     - asynchronous
   * - Scan mode
     - ``scan_mode``
     - none
     - static

The delays count from the mean clock arrival at the registers of the block.
Each input is assumed to be driven by a sky130hd buf_4 cell, and each output
to carry 20 fF.

Power-on and resets
-------------------

At power-on both resets must be low together for at least three cycles of
each clock. Only then are the crossing state and the symbol buffers cleared,
because a lone reset keeps them (Specification, Resets). After power-on all
configuration registers and the start count are 0. A lone reset must last at
least three cycles of the clock of its domain.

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

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Each chain
stays within one clock domain. A test runs as follows:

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

Power
-----

uqrx has one supply net and one ground net at 1.8 V, and the SRAMs' supply
pins join them. The supply pins of the block are on met5 at both ends of each
met5 strap, along the west and east edges, and the grid of the chip connects
there.

The IR-drop limit is 3% on each rail, measured from those pins. uqrx is a
single level of hierarchy and takes the whole 3%. The drop in the grid of the
chip up to the pins of the block is not part of it. The grid and the budget
are in Floorplan and clocking, Power grid and IR drop.

Hand-off views
--------------

The build makes these views from the signed-off layout. They are planned
until the first layout is signed off.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the block with the SRAM macros merged
   * - LEF
     - Abstract with size, pins and obstructions, for the floorplan and
       routing of the chip
   * - Liberty
     - Timing model of the ports of the block
   * - Netlist
     - Gate-level Verilog of the final layout, with the SRAMs as instances
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for the modes func, shift and capture, one set each

Estimates
---------

Only typical Liberty exists for the SRAMs. All timing and power figures that
depend on them are estimates, with the 10% derate for a typical-only view.
This covers the half-cycle SRAM reads, the SRAM part of the power and the
IR drop that follows from it, in the hand-off views and in the sign-off
reports alike.
