Interface
=========

uqrx has three clock inputs, two reset inputs, a sample input on its west
edge, a host link and the scan ports on its east edge. This page gives
every port, packet, configuration field and status field that a user of the
block can see, with the outcome wherever two requests can meet. The
arithmetic behind the fields is in the specification (:doc:`specification`).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_smp``
     - in
     -
     - Sample clock, 112 MHz, from the down-converter
   * - ``rst_smp_n``
     - in
     - async
     - Reset of the clk_smp domain, active low
   * - ``smp_i[9:0]``, ``smp_q[9:0]``
     - in
     - clk_smp
     - Complex baseband sample, two's complement, one every cycle
   * - ``clk_sys``
     - in
     -
     - System clock, 100 MHz, from the chip fabric
   * - ``rst_sys_n``
     - in
     - async
     - Reset of the clk_sys domain, active low
   * - ``host_rx_data[31:0]``
     - in
     - clk_sys
     - Word from the host (configuration and commands)
   * - ``host_rx_valid``
     - in
     - clk_sys
     - ``host_rx_data`` holds a word
   * - ``host_rx_ready``
     - out
     - clk_sys
     - uqrx takes the word in this cycle if ``host_rx_valid`` is high
   * - ``host_tx_data[31:0]``
     - out
     - clk_sys
     - Word to the host (symbols and status)
   * - ``host_tx_valid``
     - out
     - clk_sys
     - ``host_tx_data`` holds a word
   * - ``host_tx_ready``
     - in
     - clk_sys
     - The host takes the word in this cycle if ``host_tx_valid`` is high
   * - ``scan_clk``
     - in
     -
     - Test clock, 25 MHz, from the chip's test controller
   * - ``scan_mode``
     - in
     - static
     - 1 in both test modes, 0 in functional mode
   * - ``scan_en``
     - in
     - scan_clk
     - 1 in scan shift, 0 in capture. Changes only from 0.0 ns after
       scan_clk falls to 3.0 ns before it rises at the pins, and stays low
       for at least 80 ns after each fall
   * - ``scan_in[15:0]``
     - in
     - scan_clk
     - Chain inputs. Outside shift no register takes them.
   * - ``scan_out[15:0]``
     - out
     - scan_clk
     - Chain outputs, driven low until the chains are stitched. Outside
       shift each carries its chain's last register and settles 2 ns
       before the end of a period of that chain's clock: clk_smp for
       chains 0 to 13, clk_sys for chains 14 and 15.

A word moves on either host link in a cycle in which valid and ready are both
high at the rising edge of clk_sys. uqrx holds ``host_tx_data`` stable and
``host_tx_valid`` high until the word is taken. It never lowers
``host_tx_valid`` without a transfer, except by a clk_sys reset.

Both links carry packets. A packet is a header word followed by the number of
payload words that the header gives. Every header starts with the sync code
``0xA`` in bits [31:28].

Host to uqrx
------------

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:28]
     - sync
     - ``0xA``
   * - [27:24]
     - type
     - 1 configuration write, 2 start, 3 status request
   * - [23:16]
     - length
     - Payload words that follow
   * - [15:8]
     - reserved
     - Ignored
   * - [7:0]
     - index
     - First configuration register (configuration write only)

Packet types
~~~~~~~~~~~~

Configuration write (type 1)
   The ``length`` payload words are written to the configuration shadow
   registers ``index`` to ``index + length - 1``. After the last word the
   whole shadow (every register, and the start count) is sent to the clk_smp
   domain through the configuration bundle in one transfer. A field that the
   packet does not name keeps its value.

Start (type 2)
   Starts an acquisition (see :doc:`specification`, Acquisition). The start
   count in the shadow is incremented and the shadow is sent as for a
   configuration write. ``length`` must be 0.

Status request (type 3)
   Requests one status packet on the transmit link. ``length`` must be 0.

Malformed and unknown packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Word without sync code where a header is expected
     - The word is dropped, ``rx_errors`` counts it, and the next word is taken
       as a header
   * - Unknown type (0, or 4 to 15)
     - The header and its ``length`` payload words are dropped, and
       ``rx_errors`` counts one
   * - Configuration write with ``length`` 0, or ``index + length`` above 21
     - The packet is dropped as a whole (no register changes, no transfer),
       and ``rx_errors`` counts one
   * - Start or status request with ``length`` above 0
     - The payload is dropped, the command is not carried out, and
       ``rx_errors`` counts one

``rx_errors`` counts a dropped packet when its header is taken. It is a 16-bit
counter that stops at 65535 and is cleared only by a clk_sys reset.

Flow control
~~~~~~~~~~~~

``host_rx_ready`` is low in each of these cases, and high otherwise:

- the clk_sys domain is in reset;
- the clk_smp domain is in reset, from at most two clk_smp edges and three
  clk_sys edges after ``rst_smp_n`` falls until two or three clk_sys edges
  after the clk_smp domain has left reset;
- a configuration bundle transfer is in flight, from the cycle after the
  last word of a configuration write or start packet until its acknowledge
  has returned to clk_sys.

A configuration write or start that arrives while a transfer is in flight
therefore waits at the port, and transfers never overlap. The shadow does not
change while a transfer is in flight.

A start packet whose transfer reaches clk_smp while that domain is in reset
is not lost: the start count is part of the applied configuration, which
a lone clk_smp reset keeps, and the acquisition begins when the reset ends.

A status request merges with a pending one if it is taken at least two
clk_sys edges before that packet's header is presented, and one status packet
answers both. Its clk_smp fields may then come from a snapshot taken before
the later request.

uqrx to host
------------

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:28]
     - sync
     - ``0xA``
   * - [27:24]
     - type
     - 1 I symbols, 2 Q symbols, 3 status
   * - [23:16]
     - length
     - Payload words that follow (1 to 16 for symbols, 8 for status)
   * - [15]
     - smp_restart
     - The first symbol word of this packet is the first one stored after a
       clk_smp reset
   * - [14]
     - link_restart
     - This is the channel's first symbol packet after a clk_sys reset
   * - [13:0]
     - reserved
     - 0

Symbol words
~~~~~~~~~~~~

Each symbol word holds four 8-bit soft symbols in two's complement, the
earliest in bits [7:0], then [15:8], [23:16] and [31:24]. A soft symbol is
positive for a chip value of 0 times a positive data level (see
:doc:`specification`, Tracking channels).

Packet order
~~~~~~~~~~~~

Packets never interleave. At each packet boundary the next packet is chosen
in this order:

1. a status packet, if one is requested and its snapshot has arrived;
2. a symbol packet of the channel that did not send the last symbol packet,
   if its buffer holds a word;
3. a symbol packet of the other channel, if its buffer holds a word.

A symbol packet carries the words that its buffer holds when the header is
sent, up to 16. It ends before a word that starts a new run after a clk_smp
reset, so that such a word always opens a packet and carries
``smp_restart``. Words of a packet leave the buffer only when the last word
of the packet is taken. If a clk_sys reset cuts a packet, its words are sent
again in the next packet of that channel, which carries ``link_restart``.
The host's own link logic is reset by the same ``rst_sys_n`` and must drop a
packet that the reset cut, in both directions.

Symbol buffers
~~~~~~~~~~~~~~

The I buffer holds 1024 words and the Q buffer 2048. A word that arrives at a
full buffer is dropped and counted in ``drops_i`` or ``drops_q``. Each buffer
keeps up to four positions of words that start a run after a clk_smp reset.
While all four positions are taken, each word that would carry the mark is
dropped and counted, and the first word stored after a position frees carries
it.

Status packet
~~~~~~~~~~~~~

The status packet has eight payload words. Fields from clk_smp are a snapshot
taken in one clk_smp cycle after the pending request has reached that domain.
Fields from clk_sys are read in the cycle before the status header is first
presented.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 58

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - [2:0]
     - acq_state
     - 0 idle, 1 first search, 2 second search, 3 tracking, 4 first search
       missed, 5 second search missed. It shows tracking from the second
       hand-off.
   * - 0
     - [3]
     - peak_found
     - The last completed search reached the threshold
   * - 0
     - [4]
     - peak_search
     - The last completed search was the second one
   * - 0
     - [7:6]
     - peak_bin
     - Doppler bin of the last peak
   * - 0
     - [15:8]
     - peak_phase
     - Phase index of the last peak (pass times HYPOTHESES plus hypothesis)
   * - 0
     - [16]
     - tracking_i
     - I channel is tracking. A channel's tracking flag rises when its
       hand-off advance ends.
   * - 0
     - [17]
     - tracking_q
     - Q channel is tracking
   * - 0
     - [18]
     - locked_i
     - I channel lock indicator
   * - 0
     - [19]
     - locked_q
     - Q channel lock indicator
   * - 0
     - [23:20]
     - loop_latency
     - clk_smp edges from the last lead prompt dump to the carrier word
       update that followed it
   * - 0
     - [31:24]
     - hypotheses
     - HYPOTHESES, the number of code phases per bin
   * - 1
     - [31:0]
     - peak_energy
     - Energy of the last peak, in the scaled units of the energy RAMs
   * - 2
     - [31:0]
     - carrier_word
     - Carrier NCO frequency word in use
   * - 3
     - [31:0]
     - rate_i
     - I code NCO word in use
   * - 4
     - [31:0]
     - rate_q
     - Q code NCO word in use
   * - 5
     - [15:0]
     - fifo_drops
     - Symbol words dropped at a full crossing FIFO (both channels, clk_smp)
   * - 5
     - [31:16]
     - start_count
     - Start count of the applied configuration
   * - 6
     - [15:0]
     - rx_errors
     - Malformed or unknown packets (clk_sys)
   * - 7
     - [15:0]
     - drops_i
     - I words dropped at a full buffer or restart queue (clk_sys)
   * - 7
     - [31:16]
     - drops_q
     - Q words dropped likewise (clk_sys)

Unused bits read as 0. The peak fields read 0 until a search has completed,
and a clk_smp reset clears them. Counters stop at their largest value.
Counters in clk_smp are cleared by a clk_smp reset, those in clk_sys by a
clk_sys reset.

Configuration registers
-----------------------

There are 21 registers of 32 bits. Unused bits are stored but have no
effect. Every register is 0 after power-on (both resets asserted together).

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 58

   * - Index
     - Bits
     - Field
     - Meaning
   * - 0
     - [31:0]
     - carrier_nominal
     - Carrier NCO word at zero Doppler (cycles per sample times 2^32)
   * - 1
     - [31:0]
     - bin_step
     - Signed NCO word between adjacent Doppler bins
   * - 2
     - [2:0]
     - dwell_code
     - Coherent dwell of 128 << dwell_code samples (6 and 7 act as 5)
   * - 2
     - [7:4]
     - energy_shift
     - Extra right shift of each energy
   * - 2
     - [15:8]
     - dwells_m1
     - Dwells per pass, minus one (1 to 256)
   * - 2
     - [23:16]
     - passes
     - Passes per search; 0 and values above floor(256 / HYPOTHESES) act as
       that largest value
   * - 2
     - [24]
     - lead_q
     - 0: I is the lead channel, 1: Q is
   * - 3
     - [31:0]
     - threshold
     - Peak energy that counts as found
   * - 4
     - [4:0]
     - carrier_kp_shift
     - Proportional gain of the carrier loop, as a right shift
   * - 4
     - [12:8]
     - carrier_ki_shift
     - Integral gain of the carrier loop, as a right shift
   * - 4
     - [20:16]
     - disc_shift
     - Right shift of the prompt sums ahead of the carrier discriminator
   * - 4
     - [31:24]
     - power_ratio
     - Weight of the other channel in the carrier discriminator, in 1/256
       (the lead channel has 256)
   * - 5 / 13
     - [17:0]
     - taps_a
     - I / Q code: feedback taps of register A
   * - 6 / 14
     - [17:0]
     - taps_b
     - Feedback taps of register B
   * - 6 / 14
     - [31]
     - gold
     - 1: the chip is A xor B, 0: the chip is A alone
   * - 7 / 15
     - [17:0]
     - seed_a
     - Start state of register A
   * - 8 / 16
     - [17:0]
     - seed_b
     - Start state of register B
   * - 9 / 17
     - [17:0]
     - code_length
     - Chips per code period, 1 to 262143 (0 acts as 1)
   * - 10 / 18
     - [31:0]
     - rate
     - Code NCO word, half-chips per sample times 2^32 (at most 2^31, which
       is 28 Mchip/s)
   * - 11 / 19
     - [15:0]
     - chips_per_symbol
     - Chips per symbol; 0 means one symbol per code period
   * - 11 / 19
     - [20:16]
     - symbol_shift
     - Right shift of the prompt sum that gives the soft symbol
   * - 12 / 20
     - [4:0]
     - code_kp_shift
     - Proportional gain of the code loop, as a right shift
   * - 12 / 20
     - [12:8]
     - code_ki_shift
     - Integral gain of the code loop, as a right shift
   * - 12 / 20
     - [20:16]
     - dll_shift
     - Right shift of the early, prompt and late sums ahead of the code
       discriminator
   * - 12 / 20
     - [31:24]
     - lock_threshold
     - Soft-symbol magnitude that counts towards lock

The start count (16 bits) travels with the registers but is not one of them.
It is 0 after power-on and is raised by one with every start packet.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

An applied configuration changes in one clk_smp cycle, all fields together.
A change while a channel is tracking takes effect at once (gains, shifts,
ratio and rate), and a new symbol size 22 clk_smp edges later (Specification,
Code position and correlators). A carrier loop update in flight when register 4
changes may use some old and some new fields. Code taps, seeds and length are
read only at a search start and a hand-off, so changing them while tracking
has no effect until the next acquisition. Any configuration transfer also
ends the retention of a missed search, so the next start begins from the
seeds. This holds for a transfer taken at any time from the search's start
to the next start, while the search still runs or after it has missed; the
transfer that carries a start does not count.

Resets
------

Both resets must be asserted together at power-on. When both are low
together, they stay low together for at least three cycles of each clock. A
reset of one domain alone must last at least three cycles of that domain's
clock. After one reset pin rises, the other must not fall for at least 10 ns.
The table gives what a lone reset does.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``rst_smp_n``
     - Sample path, searcher, tracking channels, loops and symbol packers
       return to idle, and samples are ignored. The applied configuration
       and the start count are kept, so an acquisition that was started and
       not yet begun begins when the reset ends. A partly filled symbol word
       is dropped. The clk_sys side goes on sending the symbols already
       buffered, and the first word stored after the reset opens a packet
       with ``smp_restart``. ``host_rx_ready`` is low while the reset lasts.
   * - ``rst_sys_n``
     - Packet unit, counters and status copies reset, and ``host_rx_ready``
       and ``host_tx_valid`` stay low. A packet in flight is abandoned in
       both directions. The configuration shadow is kept, so a later partial
       write cannot load reset values into the applied configuration.
       Payload words of a configuration write taken before the reset stay in
       the shadow and go to clk_smp with the next transfer.
       Tracking goes on. The symbol buffers keep their contents and pointers,
       and words leave a buffer only when the last word of their packet is
       taken, so none is lost. The next symbol packet of each channel carries
       ``link_restart``.

A lone reset is asserted and released on edges of its own clock, so a
register that the reset keeps never sees its enable change between edges.
When both resets are low at once, every register is reset at once, without a
clock.
