Specification
=============

uqrx is one receiver of the ground terminal's demodulator chip, which carries
two of them, one per antenna polarization. It takes one complex baseband
sample (2 x 10 bits) on every clk_smp cycle from the down-converter, never
stalls, and demodulates an unbalanced-QPSK signal whose I and Q channels
carry independent spreading codes at their own chip rates. A searcher of 4
Doppler bins by HYPOTHESES code phases finds the code phase and Doppler of
each channel. A shared carrier loop and one code loop per channel then track
the signal, and 8-bit soft symbols leave through a 32-bit host link, which
also carries configuration and status packets. Ports, packets and registers
are in :doc:`interface`.

The block is one flat level with the top module ``uqrx`` on the sky130hd
cells and the kit's OpenRAM macros. It has no hierarchy to harden, so flat
timing across levels has nothing to join.

Numbers
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Sample rate fs
     - 112 Msample/s (clk_smp, 8.928 ns)
   * - Top chip rate
     - 28 Mchip/s, four samples per chip
   * - HYPOTHESES
     - 31, set from synthesis (48 planned, 16 to 56 accepted)
   * - Doppler bins
     - 4, at offsets (b - 1) x bin_step for bin b = 0 to 3
   * - Coherent dwell
     - 128 to 4096 samples, a power of two
   * - Dwells per pass
     - 1 to 256
   * - Passes per search
     - 1 to floor(256 / HYPOTHESES)
   * - Searcher delay D
     - 6 samples
   * - Carrier loop latency
     - 8 clk_smp cycles from prompt dump to frequency word
   * - Symbol buffers
     - I 1024 words, Q 2048 words, 4 symbols a word
   * - Throughput
     - 1.000 sample per clk_smp cycle, with no stall and no drop while the
       host takes symbols at least as fast as they are made

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Drives
   * - clk_smp
     - 8.928 ns
     - west edge
     - sample path, searcher, tracking, write sides of the symbol crossings
       (west 2.7 mm of the strip)
   * - clk_sys
     - 10.0 ns
     - east edge
     - read sides of the symbol crossings, symbol SRAMs, packet unit,
       configuration shadow and status copy (east 2.4 mm)
   * - scan_clk
     - 40 ns
     - east edge
     - every scan flop in shift mode, through the clock controllers

The three clocks are asynchronous to each other. No clock is divided. Chip,
half-chip and symbol timing come from NCO strobes used as enables in
clk_smp.

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast clock passes its own clock controller (``u_occ_smp``,
``u_occ_sys``) before its tree. A controller is a clock gate on the fast
clock followed by a clock mux whose other input is scan_clk.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Mux
     - Gate
   * - func
     - 0
     - 0
     - fast clock
     - open
   * - shift
     - 1
     - 1
     - scan_clk
     - closed
   * - capture
     - 1
     - 0
     - fast clock
     - open for exactly two fast cycles after scan_en falls

In test mode the controller passes scan_en through a two-stage synchronizer
on the free-running fast clock. When the synchronized scan_en falls, a
counter opens the gate (a latch-based clock gate) for exactly two fast
cycles, and closes it until scan_en has risen and fallen again. The same
cells stand in the clock path in every mode. The controller's own flops run
on the raw fast clock and are kept out of the scan chains.

The mux select follows scan_en, so it must change only while scan_clk is low
at the mux and the gate is closed. Otherwise the domain gets an extra short
shift pulse when scan_en rises, or a shift pulse cut short when it falls.
The tester therefore changes scan_en only inside a window of the low phase
of scan_clk at the pins, from 0.0 ns after scan_clk falls to 3.0 ns before
it rises. The window's end leaves room for scan_en to reach every scan
enable before the first shift edge, and for the select to settle before
scan_clk rises at the mux, at both corners. Its start is the fall itself,
because the select follows scan_en later than scan_clk reaches the mux at
both corners. After a fall, scan_en stays low for at least two scan_clk
periods (80 ns), so that both domains have taken their two pulses before
the muxes switch back to scan_clk. The window is timed at sign-off in the
shift and capture modes, and the controller simulation moves scan_en to
both of its edges, with the shortest capture of 80 ns (Integration notes,
Scan).

The chains are stitched in the layout. Until then ``scan_out`` is low, and in
shift every register of both domains takes its functional input on scan_clk.

Resets
~~~~~~

Each domain has a reset synchronizer of two stages on its own clock whose
input is the domain's reset pin. Both assertion and release of a lone reset
therefore happen on clock edges. The synchronizer's flops, and all crossing
state, are reset asynchronously only while both reset pins are low. Crossing
state is:

- Gray pointers of the symbol crossings and their synchronized copies;
- bundle toggles and their synchronized copies;
- the configuration shadow (clk_sys) and the applied configuration with its
  start count (clk_smp);
- the pending start and the lowest bit of the start count last seen (clk_smp);
- the symbol buffer pointers, their restart queues and the SRAM contents.

In test mode (scan_mode = 1) each synchronizer is bypassed, so that the
tester drives the domain resets directly.

The clk_sys domain also sees whether the clk_smp domain is out of reset,
through a flag in clk_smp that is set one cycle after that domain's reset
ends and a two-stage synchronizer into clk_sys. The flag is cleared by the
clk_smp domain reset. ``host_rx_ready`` is low while the synchronized flag
is low.

The lone-reset table is in :doc:`interface`.

Sample path
-----------

Pin registers
~~~~~~~~~~~~~

``smp_i`` and ``smp_q`` are registered at the west pins in the first clk_smp
edge. No logic stands between a pin and its register.

NCOs
~~~~

Every NCO in the block (carrier, bin, code and replica) is a 32-bit phase
accumulator split in two 16-bit halves with a registered carry, so that its
loop is a 16-bit add. With word W and halves L and U, in each cycle in which
the NCO advances:

.. code-block:: text

   {c, L} <= L + W[15:0]            (17-bit sum, c its carry)
   {o, U} <= U + W[31:16] + c_reg   (17-bit sum, o its overflow)
   c_reg  <= c

The phase is exact one cycle later in U. For the code and replica NCOs the
overflow o of a cycle is that cycle's half-chip strobe. The carrier and bin
NCOs use U[15:8] as their table index.

Sine table
~~~~~~~~~~

The table has 256 entries of 8 bits: sin_t[k] = round(127 sin(2 pi k / 256))
and cos_t[k] = round(127 cos(2 pi k / 256)), rounded to nearest with ties
away from zero. The carrier rotator and the four bin rotators use the same
table.

Carrier derotator
~~~~~~~~~~~~~~~~~

The carrier NCO starts at phase 0 after a clk_smp reset and advances every
cycle by the carrier word, which only the carrier loop writes. A registered
sample x = (xi, xq) is rotated by the table entry k of the carrier phase
register's upper half in the same cycle:

.. code-block:: text

   yi = sat10((xi * cos_t[k] + xq * sin_t[k]) >>> 7)
   yq = sat10((xq * cos_t[k] - xi * sin_t[k]) >>> 7)

where ``>>>`` is an arithmetic shift (round towards minus infinity) and
sat10 clamps to -512 and 511. The result is the derotated sample y, which
both tracking channels and, D samples later, all four bins use.

Tracking channels
-----------------

There are two channels, I and Q, each with its own configuration block.

Code generator
~~~~~~~~~~~~~~

Two 18-bit Fibonacci registers A and B step together on each chip:

.. code-block:: text

   fb_a = xor of (A & taps_a);  A <= {fb_a, A[17:1]}
   fb_b = xor of (B & taps_b);  B <= {fb_b, B[17:1]}
   chip = A[0] xor (gold ? B[0] : 0)

A chip index k counts chips from 0 at the start of each code period. A step
from k = code_length - 1 reloads A and B from their seeds and sets k to 0
instead of stepping. A chip value of 0 means +1 and 1 means -1.

Code position and correlators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The code NCO runs with word rate plus the code loop's correction. Each
half-chip strobe advances the code position by one half-chip. A position is
a chip index and a half bit h; a half-chip step from h = 1 steps the
generator and clears h, and one from h = 0 sets h. Three one-bit registers
hold the early (E), prompt (P) and late (L) chips. E always equals the
generator's output, and at every half-chip step P takes the old E and L the
old P. So P is half a chip behind E and L a whole chip behind.

Each channel has six correlators: the real and imaginary parts of y times E,
P and L. A correlator adds y or subtracts it (chip 0 adds). The sums are 24
bits and wrap. A symbol covers the samples whose prompt chip belongs to it.
Symbols start at every chip index that is a multiple of the symbol size in
force, and at index 0 (a size of 0 gives one symbol per code period). A new
chips_per_symbol comes into force at the 22nd clk_smp edge after the edge
that loads it into the applied configuration, and a later change within that
time replaces it. Until then the old size goes on, so the symbol in progress
ends at the first multiple of the new size after the change is in force. The
replica follows the searched channel's chips_per_symbol in the same way, and
a hand-off passes on the size in force with the chip index. A change that is
not yet in force in the replica at a hand-off comes into force in the
channel at the 22nd edge after the hand-off edge. At
the end of a symbol the six sums are copied to dump registers (the prompt
dump) and the correlators start again from the next sample. The prompt dump
is loaded 4 clk_smp edges after the edge that registers the symbol's last
sample at the pins.

A soft symbol is sat8(Pr >>> symbol_shift) for I and sat8(Pi >>> symbol_shift)
for Q, where Pr and Pi are the prompt dump's real and imaginary parts. The
I channel carries its data on the real axis and the Q channel on the
imaginary axis.

Code loop
~~~~~~~~~

At each prompt dump, with the dump values of the channel's data axis (real
for I, imaginary for Q) first shifted right by dll_shift and clamped to 12
bits (sat12), giving E, P and L:

.. code-block:: text

   e_code = (E - L) * P
   integ  <= integ + (e_code >>/ code_ki_shift)
   prop   <= e_code >>/ code_kp_shift
   word   <= rate + integ + prop

Here ``>>/`` is an arithmetic right shift rounded towards zero, so a gain
shift larger than the error's magnitude leaves the word unchanged. A positive
e_code means the local code is late and the NCO speeds up. The integrator is
32 bits and wraps. It is cleared at a hand-off.

The new word is in the NCO's word register 8 clk_smp edges after the edge
that loaded the prompt dump, and the NCO uses it from the next cycle. The
proportional term is taken once for each prompt dump, 6 edges after the edge
that loaded it, with the code_kp_shift then in force, and a new rate changes
the word at once.

The discriminator reads the data axis alone because the other axis carries
the other channel's signal. Its correlation with this channel's code is not
noise for short codes but a fixed bias: with the I channel twice the Q
channel's amplitude and a 63-chip Q code, a dot product over both axes held
the Q code about one sample late.

Lock indicator
~~~~~~~~~~~~~~

A four-bit counter counts up (stopping at 15) on each symbol whose magnitude
is at least lock_threshold, and down (stopping at 0) on each other symbol.
The lock flag is set when the counter reaches 15 and cleared when it reaches
0. Counter and flag are cleared at a hand-off.

Symbol packer
~~~~~~~~~~~~~

A tracking channel packs its soft symbols four to a word, earliest in bits
[7:0], and pushes each full word into its symbol crossing with a restart
bit. The restart bit is set on the first word after a clk_smp reset. If the
crossing is full, the word is dropped and ``fifo_drops`` counts it; a dropped
restart bit moves to the next word. A partly filled word is kept through a
new acquisition and completed with the channel's next symbols.

Carrier loop
------------

The carrier loop is the only writer of the carrier NCO word. Its
discriminator takes each channel's prompt dump as it occurs:

.. code-block:: text

   a = sat12(Pr >>> disc_shift),  b = sat12(Pi >>> disc_shift)
   cross = a * b                  (24 bits)

and keeps the latest cross product of each channel. On each prompt dump of
the lead channel it computes, with s = +1 for I and -1 for Q,

.. code-block:: text

   e = (256 * s_lead * cross_lead + w * s_other * cross_other) >>> 8
   integ <= integ + (e >>/ carrier_ki_shift)
   word  <= integ_new + (e >>/ carrier_kp_shift)

where w is power_ratio while the other channel is tracking and 0 otherwise.
The new word is in the carrier NCO's word register exactly 8 clk_smp cycles
after the edge that loaded the lead channel's prompt dump, and the NCO uses
it from the next cycle. The loop counts the edges from each lead dump to the
word update that follows it and reports the count as ``loop_latency``, so
that the latency can be measured at the ports. The loop does nothing while the lead channel is not
tracking.

The other channel's tracking flag and latest cross product are read at the
fourth clk_smp edge after the edge that loaded the lead dump. A dump of the
other channel in the same cycle as the lead's counts as its latest. The
latest cross product of each channel is kept through a stop and a hand-off
until the channel's next dump.

At the start of every first search the loop loads carrier_nominal into the
integrator and the NCO word, clears the proportional term and drops any
update still in its pipeline. It then holds until the lead channel's
hand-off, which loads the integrator and the word with
carrier_nominal + (b - 1) x bin_step for the peak bin b.

Searcher
--------

Replica and delay line
~~~~~~~~~~~~~~~~~~~~~~

The searcher has its own code generator and code NCO, the replica, running at
the searched channel's rate word. A delay line of HYPOTHESES one-bit taps
follows it: tap 0 is the replica's E chip and tap h is the chip h half-chips
earlier, shifted at each half-chip step. A strobe moves the replica at the
end of its own cycle, so the taps of that cycle still show the old position.

A search that loads the replica afresh clears the replica's NCO as it starts,
before the replica's first free run of HYPOTHESES strobes (see Passes and the
slip). In the first cycle of that run the NCO's halves and carry are 0 and it
gives no strobe, and the generator stands at chip 0 of the seeds with h = 0.
Every strobe of the search then follows from the rate word alone, whatever
the replica did before. A repeated search keeps the replica's phase and
position.

Bins
~~~~

Each bin b rotates the derotated sample by its own NCO, with word
(b - 1) x bin_step, using the same table and arithmetic as the carrier
derotator. A bin rotates the derotated sample of cycle s by the table entry
of its NCO's upper half in cycle s + 2. The bin NCOs' halves and carry are 0
in the second cycle of the replica's free run, at a repeated search as at a
fresh one, and a strobe in the first cycle of that run counts as one of its
HYPOTHESES strobes. Every bin sees the derotated sample through the same
number of register stages. A bin correlator combines the derotated sample
of cycle t - D with the replica's taps of cycle t, where D = 6 and a tracking
channel combines the sample of cycle t with its own chips of cycle t. A code
found at tap h is therefore h half-chips behind the replica, D samples
earlier.

Each bin has HYPOTHESES complex correlators, one per tap, with 22-bit sums. A
dwell is 128 << dwell_code consecutive samples. At the end of a dwell all
correlators of a bin load a dump register at once and start again, and the
dump registers drain one per cycle into the bin's energy unit.

Energy
~~~~~~

With k = dwell_code (5 at most) and I, Q the dumped sums of hypothesis h:

.. code-block:: text

   E = ((I >>> k)^2 + (Q >>> k)^2) >> energy_shift

E is clamped to 2^32 - 1. The first dwell of a pass writes E into the bin's
energy RAM at address a = pass x HYPOTHESES + h. Every later dwell of the pass
adds E to the entry, saturating at 2^32 - 1. Since the first dwell writes
without reading, neither power-up contents nor an earlier search can leak
into a result.

Passes and the slip
~~~~~~~~~~~~~~~~~~~

Each search first lets the replica run freely for HYPOTHESES half-chip
strobes, so that the delay line holds the new code before the first dwell.
The first dwell takes the taps of the 128 << dwell_code cycles that follow
the cycle of the last of these strobes. A pass then runs dwells_m1 + 1
dwells with the replica running freely. After each pass, including the last,
the replica holds for HYPOTHESES half-chip strobes (its position stands still
while the strobes pass), so that it falls back by HYPOTHESES half-chips
against the signal. Pass p therefore tests the hypotheses in which the
replica leads the signal by p x HYPOTHESES + h half-chips at the search
start. The first dwell of the next pass starts after the hold.

Peak scan
~~~~~~~~~

After the last pass the searcher reads the passes x HYPOTHESES written
entries of each bin and keeps the largest energy, its bin and its address.
On equal energies the lower bin, then the lower address, wins. The search is
found if the peak is at least threshold.

Acquisition
-----------

Each start transfer raises the applied start count by one and sets a pending
start. An acquisition begins when a start is pending and no acquisition runs,
and its beginning clears the pending start. It takes two searches, because
the I and Q codes are independent.

1. First search: the lead channel's code (taps, seeds, length, rate) is
   loaded into the replica, both channels stop tracking and clear their lock
   state, and the carrier loop is set to the nominal word and held. All four
   bins are searched. Both channels stop at the edge that ends the cycle in
   which the search starts (search_start high). A prompt dump loaded at an
   earlier edge still gives its symbol and its code-loop update, which
   reaches the code NCO word 8 edges after its dump (7 edges after the stop
   at the latest) and stays there until the next hand-off. No dump is loaded
   at the stop edge or later until the channel's next hand-off.
2. If found, the lead channel is handed off, and the carrier loop is loaded
   with the peak bin's word and released.
3. Second search: the replica is loaded with the other channel's code and
   searched in the same way, with the carrier tracking.
4. If found, the other channel is handed off, and acq_state is tracking.

A search that is not found ends the acquisition with acq_state "first
search missed" or "second search missed". The replica then keeps running and
keeps its slip position. The next start, if no configuration transfer came
since the missed search began (Interface, Configuration changes), repeats
the missed search from where it stopped, so that its
first pass tests the phases that follow the last pass of the missed one.
Otherwise, and after a clk_smp reset, a start begins at step 1 and loads the
replica from the seeds. Any number of starts during an acquisition give
exactly one acquisition after it ends, which begins at step 1.

A search whose channel's rate word, as taken at its start, is 0 ends at once
as not found, with peak_found and the peak fields 0, since its replica would
never strobe. acq_state shows the miss from the third edge after the edge
that begins the search. A start with no configuration transfer in between
repeats such a search, which ends at once again.

Each search keeps threshold, bin_step, dwell_code, energy_shift, dwells_m1 and
passes as they were at its start. The lead hand-off uses carrier_nominal and
bin_step as they are then.

Hand-off
~~~~~~~~

A hand-off for a peak at pass p and hypothesis h, after P passes, loads the
channel's code generator, chip index, half bit, E, P and L chips and NCO
phase from the replica, and clears its code loop and lock state. It then
advances the channel, while the replica runs on:

- by D samples of code phase, by adding twice the rate word for D cycles;
- by n = (P - p) x HYPOTHESES - h + 1 half-chips, taken one a cycle in
  cycles without a half-chip strobe.

The channel's prompt is then aligned with the signal to within a quarter of
a chip, and the channel starts making symbols at its next symbol start.

The lead hand-off loads the carrier word P x HYPOTHESES + 11 clk_smp edges
after the edge that begins the cycle of the last strobe of the last hold, and
the carrier NCO uses it from the next cycle.

Symbol crossings and buffers
----------------------------

Each channel's words cross from clk_smp to clk_sys through a 16-word register
FIFO with Gray write and read pointers and two-stage synchronizers. Each FIFO
word is 33 bits: 32 symbol bits and the restart bit. The clk_sys side takes a
word in every cycle that one is available and writes it into the channel's
SRAM buffer (port 0), so the crossing never fills while clk_sys runs. The
buffer is read on port 1 ahead of the packet unit, and a read never meets a
write to the same address in one cycle. The write, commit and read pointers
are crossing state.

Configuration and status bundles
--------------------------------

The configuration bundle carries the shadow's 21 registers and the start
count from clk_sys to clk_smp. A toggle request crosses through a two-stage
synchronizer, the clk_smp side loads every bit on the toggle's edge, and an
acknowledge toggle crosses back. The shadow is held stable from the request
until the acknowledge returns.

The status bundle works the other way. A request toggle from clk_sys makes
clk_smp copy its status fields into a snapshot register in one cycle and
toggle an acknowledge; clk_sys loads the snapshot when the acknowledge
arrives. The snapshot is held stable until the next request.

Every data bit of a bundle or a FIFO is bounded by one destination period
from its source register to its capture register, which is shorter than the
two synchronizer stages that its control bit passes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_bin[0..3].u_energy_ram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Energies, one per bin; port 1 reads, port 0 writes, clk_smp
   * - ``u_buffer_i.u_bank[0..1]``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - I symbols; port 0 writes, port 1 reads, clk_sys
   * - ``u_buffer_q.u_bank[0..3]``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Q symbols, likewise

The macros give read data after the falling edge, so every read leaves half a
cycle. Read data is registered at the next rising edge with no logic in
front, by a flop placed within 100 um of the dout pins, because dout allows
only 27.6 fF. Only typical Liberty exists for these macros, so every timing
and power figure that depends on them is an estimate, with the 10% derate
for a typical-only view.
