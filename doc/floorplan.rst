Floorplan and clocking
======================

uqrx is laid out as a strip of 5120 x 1280 um of core, four times as long as
it is high, between the down-converter to the south and the decoder to the
north. Samples enter at the west end and the host link leaves at the east
end. No pins sit on the long edges. The ten SRAMs stand in two rows along the
long edges, and the logic and the clock trunks run in the band between them.
The clk_smp domain holds the west 2.7 mm of the strip and the clk_sys domain
the east 2.4 mm, and each fast clock enters at the end of its domain.

The figures below are derived by hand from the macro sizes in the LEF views of
the kit and from the planned cell counts. Cell counts, HYPOTHESES and anything
else that synthesis, placement or the clock tree run will give are planned
values until those runs are recorded. Figures that rest on the SRAMs'
typical-only models are marked as estimates.

Size
----

Cells
~~~~~

At HYPOTHESES = 48 the plan counts these cells:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (planned)
   * - Bin correlators, 4 bins x 48, about 250 each
     - 48,000
   * - Bin rotators
     - 10,000
   * - Energy units
     - 10,000
   * - Front end, tracking channels and loops
     - 14,000
   * - Symbol crossings, bundles, buffer control and packet unit
     - 9,000
   * - Total
     - 91,000

About 20,000 of these are flip-flops (planned), and 17,000 of those are in
the bin correlators and their dump registers. Each of the 192 correlators
holds a 22-bit real and imaginary sum, and its dump register doubles that,
which gives 192 x 4 x 22 = 16,896. The plan takes 1.0 mm2 for the cells, an
average of 11 um2 a cell.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (mm2)
     - Count
     - Total (mm2)
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.5
     - 0.1907
     - 4
     - 0.763
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.54
     - 0.2845
     - 6
     - 1.707
   * - All
     -
     -
     - 10
     - 2.470

Core and die
~~~~~~~~~~~~

Cells and macros come to 1.0 + 2.47 = 3.47 mm2. Scan replaces about 20,000
flip-flops with scan flip-flops, each 6.26 um2 larger (26.28 against
20.02 um2). This adds 0.13 mm2 and brings the total to 3.60 mm2. At a
starting utilization of 55% (cells and macros over the core), the core needs
3.60 / 0.55 = 6.55 mm2. A 4:1 strip of that area is 5120 x 1280 um, or
6.554 mm2.

The die stays under 7 mm2 while the margin between core and die edge is at
most 34 um on each side. With 34 um the die is 5188 x 1348 um, or 6.99 mm2.

The cells then fill about 28% of the core outside the macros (1.13 mm2 of
4.08 mm2). This leaves room for the clock trees, the buffers that timing
repair adds and the channels around the macros.

Macro rows
----------

Each macro has pins on all four faces.

.. list-table::
   :header-rows: 1

   * - Face
     - Pins
   * - Bottom
     - Port 0 data in and out, write mask, some address bits of both ports,
       and the port 0 clock of the 32x256 macro
   * - Top
     - Port 1 read data, port 1 clock, one or two port 1 address bits
   * - West
     - Port 0 address, chip select and write enable, and the port 0 clock of
       the 32x512 macro
   * - East
     - Port 1 address and chip select

The supply pins are on met3 and met4. The macros therefore need rows or a
channel on each face. The rows of macros stand 60 um inside the core edge,
and the macros in a row stand 60 um apart. A band of cell rows thus lies
between each macro and the core edge, and a 60 um channel between
neighbours. The pins on the face away from the middle band are driven from
registers placed in that band beside them.

In both rows the top face, with the read data of port 1, faces the middle
band. The north row is therefore mirrored about the x axis. Read data then goes
straight to its capture registers in the middle band. The port 0 write side
is reached through the outer band and the channels.

Global placement pulls each read data register towards its many loads, up
to 770 um from its pin in run 3, where the pin allows only 27.6 fF. After
global placement the flow therefore moves each of them to just outside the
halo in front of its pin, in four bands 15 um apart by bit, and legalization
gives it a site there.

Zones
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - x (um)
     - South row
     - North row
     - Logic
   * - 0 to 600
     - none
     - none
     - Sample pin registers, reset synchronizers, derotator, tracking
       channels, carrier loop
   * - 600 to 2700
     - Energy RAMs of bins 0 to 3
     - none
     - Rotator, correlators and energy unit of each bin above its RAM,
       ``u_occ_smp`` near x = 1400
   * - 2700 to 2760
     - none
     - none
     - Synchronizers, Gray pointers and bundle toggles of the crossings
   * - 2760 to 5120
     - Q bank 0, I banks 0 and 1
     - Q banks 1 to 3
     - Symbol buffers, packet unit, ``u_occ_sys`` near x = 3900, east pin
       registers

The clk_smp domain ends at the crossings near x = 2730, and the clk_sys
domain holds only the east zone. No macro stands north of a bin.

The four energy RAMs take 4 x 479.78 + 3 x 60 = 2099.12 um and fill the bin
zone from x = 600 to 2699.12. The three symbol banks of each east row take
3 x 683.1 + 2 x 60 = 2169.3 um, from x = 2760 to 4929.3. This leaves 190.7 um
at the east end for the pin registers.

In y, the south macros occupy 60 to 457.5 um (energy RAMs) and 60 to
476.54 um (symbol banks), and the north banks 803.46 to 1220 um. The middle
band is therefore 822.5 um high over the bins and 326.9 um high between the
symbol banks.

.. list-table::
   :header-rows: 1

   * - Zone
     - Area for logic (mm2)
     - Cells (planned)
     - Cell area (mm2)
     - Density before scan
   * - West, 0 to 600
     - 0.768
     - 14,000
     - 0.154
     - 20%
   * - One bin, 525 um wide
     - 0.672 - 0.191 = 0.481
     - 17,000
     - 0.187
     - 39%
   * - East, 2760 to 5120
     - 3.021 - 1.707 = 1.314
     - at most 9,000
     - at most 0.10
     - at most 8%

The 17,000 cells of a bin are its 48 correlators (12,000) and a quarter each of
the rotators and the energy units (2,500 each).

The crossing zone is 60 x 1280 um, or 0.077 mm2. The data registers of the
bundles and FIFOs come to about 2,800 scan flip-flops: 688 bits each of
configuration shadow and applied configuration, about 200 each of status
snapshot and status copy, and 2 x 16 x 33 FIFO bits. At 26.28 um2 each they
take 0.074 mm2, which would fill the zone. The zone therefore holds only the
synchronizers, the Gray pointers and the bundle toggles. The data registers
stand beside it on the side of their clock, with the FIFO storage and the
status snapshot to the west and the status copy to the east.

The configuration shadow is the exception. It is written by the packet
unit in clk_sys, but its 688 outputs all run to the applied configuration
in the front end. Placed east of the crossings, every one of them crossed
the strip through the mouth of the band between the symbol banks, and they
were most of the first global route's overflow. The shadow therefore stands
in the front-end zone beside the applied configuration, and only the packet
unit's 32-bit write bus and its few controls cross the strip. The clk_sys
domain then reaches the front end, which moves ``u_occ_sys`` west of its
planned place (see Clock trees). A few hundred um of wire between shadow and
applied configuration is far inside the one-period bound on each data bit
(Specification, Configuration and status bundles).

Reset lines
~~~~~~~~~~~

Both reset pins meet in the gate that makes the joint reset (Specification,
Resets), and its release has one clk_smp period from either pin to each of
the 1,211 registers that it clears. About 1,000 of them stand in the front
end and about 200 among the crossings, 3 mm further east, while the pins
enter at the two ends of the strip. After global placement the flow gives
the gate a copy at the centre of each group and runs a line of buf_16 cells,
one every 650 um along the middle band, from each pin past both copies. Each
copy drives a root buffer, and repair builds the fan-out below it. The
longest way, from rst_sys_n to the front end, is then 4.7 mm.

Sample distribution
~~~~~~~~~~~~~~~~~~~

The derotated sample travels east through register stages that branch to
each bin. Within a bin it fans out through a register tree to groups of about
12 correlators, four groups a bin. The code delay line runs along the bins
beside it. Synthesis keeps these registers apart, because merging equal
registers would bring back the fan-out that the stages remove.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West
     - ``smp_i[9:0]``, ``smp_q[9:0]``, ``clk_smp``, ``rst_smp_n``
     - 22
   * - East
     - Host link, ``clk_sys``, ``rst_sys_n``, scan ports and ``scan_clk``
     - 105

The east edge takes 105 pins along 1280 um, about 12 um apart. Signals route
on met1 to met4, and the power grid uses met4 and met5. The timing budgets of
the ports are in Integration notes, Port timing.

Clocking
--------

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks timed
   * - func
     - clk_smp and clk_sys at full rate, crossings bounded as asynchronous
   * - shift
     - scan_clk at 40 ns through both controllers
   * - capture
     - clk_smp and clk_sys at full rate through the controllers, crossings
       as in func

The controllers are described in Specification, Clock controllers. The same
cells stand in the clock path in all three modes, so insertion in capture
equals insertion in func.

Each crossing bound is written as ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold`` on the named registers. No false path or clock
group covers a whole clock pair.

Clock trees
~~~~~~~~~~~

Each tree starts at its controller. A buffered line brings the fast clock
from its pin, and scan_clk from the east pin, to the controller's mux. From
the mux a trunk of clkbuf_16 cells runs west and east along the middle band
in equal stages, and every SRAM column of the domain, with the registers
west and east of the columns in slices of at most 600 um, gives a north and
a south tap. A tap hangs on the trunk wire that passes it. The tree builder
grows a local tree of two or three levels under each tap, with leaves of at
most 32 registers for the 150 ps clock-pin slew limit at tt. Taps that are
early at ss then get buffers behind their tap buffer, and the earlier
controller gets buffers in front of its scan_clk input, until the chain ends
of both domains see scan_clk within half a buffer.

Each domain has a skew budget of 0.6 ns and an insertion budget of 4.5 ns,
controller included. The plan, before any tree was built, was as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_smp (ns)
     - clk_sys (ns)
   * - Port buffer
     - 0.3
     - 0.3
   * - Pin to controller (1.4 mm and 1.2 mm)
     - 0.7
     - 0.6
   * - Controller, mux and gate at ss
     - 0.8
     - 0.8
   * - Trunk
     - 0.7
     - 0.6
   * - Local tree
     - 1.0
     - 1.0
   * - Total
     - 3.5
     - 3.3

The plan's stage delays hold only at the fast corner. At ss a clkbuf_16
stage takes about 0.26 ns of its own and 0.22 ns for each mm of wire that it
drives, and the SDC holds every net to 0.5 ns of slew, which bounds a trunk
stage to about 1.2 mm and a line stage to about 1.5 mm. The geometry sets the
rest. The clk_smp registers reach from x = 340 um to 3500 um and the clk_sys
registers from 330 um (the configuration shadow in the front end) to
4700 um, so scan_clk, which enters in the east, runs at least 4.66 mm to the
farthest clk_smp register, and clk_sys the same to its shadow registers.
Four or five buffer stages, the gate and mux (0.7 ns) and a local tree
(1.1 to 1.4 ns) then add up to 4.6 to 5.0 ns.

The latest path of each domain at ss, stage by stage, is reported by
``make clock_paths``. The table compares run 6, whose trees had deep local
trees, padding on near taps and a controller line that ran past taps and
back, with run 17, the signed-off layout, from the clock path listing of
run 17. Run 17 repeats run 14's trees, those of the release, with the cells
that the routed repair added and resized. Its latest paths pass the same
cells as run 14's, and no stage differs from run 14's by more than 11 ps.
The latest register of each domain now sits behind a near tap with padding
and balance cells, since the taps are balanced on estimated wires and come
out within about 0.4 ns.

.. list-table:: Latest clock path at ss, func mode, late delays (ns)
   :header-rows: 1

   * - Stage
     - clk_smp run 6
     - clk_sys run 6
     - clk_smp run 17
     - clk_sys run 17
   * - Port
     - 0.18
     - 0.15
     - 0.12
     - 0.17
   * - Pin line to the controller
     - 1.67 (4 stages)
     - 1.81 (4 stages)
     - 1.49 (2 stages and the controller's buffer)
     - 1.45 (2 stages and the controller's buffer)
   * - Gate and mux
     - 0.70
     - 0.72
     - 0.71
     - 0.68
   * - Trunk
     - 1.27 (2 stages)
     - 0.54 (1 stage)
     - 0.49 (1 stage)
     - 0.52 (1 stage)
   * - Tap, padding and balance
     - 1.03 (3 cells)
     - 1.21 (3 cells)
     - 1.28 (4 cells)
     - 1.19 (4 cells)
   * - Local tree
     - 2.06 (4 levels)
     - 3.04 (7 levels)
     - 1.29 (3 levels)
     - 0.92 (2 levels)
   * - Register clock pin
     - 6.91
     - 7.47
     - 5.36
     - 4.93

The insertion budget is missed in both domains and stays listed, with the
attempts in the run records (runs 7 to 14).

Timing budgets
--------------

Register paths
~~~~~~~~~~~~~~

A clk_smp path has 8.928 - 0.27 = 8.66 ns after clock uncertainty. With the
5% derate and the setup of the capture register, about 8.1 ns remain for
clock-to-output and logic at the slow corner (ss, 1.60 V, 100 C). By the same
arithmetic a clk_sys path has (10.0 - 0.30) / 1.05 less setup, about 9.1 ns.

SRAM reads (estimate)
~~~~~~~~~~~~~~~~~~~~~

The SRAMs give read data after the falling edge of their clock, and the data
is registered at the next rising edge (Specification, Memories). The half
cycle that remains is budgeted below. The access times are the typical
figures at the 27.6 fF output limit with the 10% derate for a typical-only
view. The whole table is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - ns
     - Energy RAM, clk_smp
     - Symbol bank, clk_sys
   * - Falling edge
     - 4.464
     - 5.000
   * - Read access, typical
     - 0.484
     - 0.529
   * - Read access with 10% derate
     - 0.532
     - 0.582
   * - Data at the dout pins
     - 4.996
     - 5.582
   * - Next rising edge less uncertainty
     - 8.658
     - 9.700
   * - Less the 0.6 ns skew budget
     - 8.058
     - 9.100
   * - Left for wire and capture setup
     - 3.06
     - 3.52

The dout pins allow only 27.6 fF. The D pin of a capture flop takes about 1.6
fF, and a wire on met1 to met4 at most 0.215 fF per um (met3). With 100 um of
wire the load is 23.1 fF, which leaves 4.5 fF of margin.

The Liberty puts a 0.04 ns transition limit on the address and mask pins,
212 pins in all (20 on each 32x256 macro and 22 on each 32x512 macro). No
cell meets it at ss. The flow therefore reads a run-time copy of the view
without that limit, the SDC sets a maximum transition on those pins, and the
pins are listed as macro-pin cases with that reason.

Power grid and IR drop
----------------------

The grid has met4 straps running north to south and met5 straps running east
to west, 1.6 um wide at about 27 um pitch per net to start with. Met5 crosses
each SRAM and reaches its met4 supply pins. The supply pins of the block are
on met5 at both ends of each met5 strap, on the west and east edges, where the
grid of the chip meets the block. IR drop is judged with those feed points
only, not with all straps fed.

The limit is 3% of the 1.8 V supply on each rail, 54 mV of drop on the supply
and 54 mV of rise on ground. In a hierarchy the limit is shared between the
levels. Inside uqrx, a single level, the drop is judged against the whole
3%, and at the chip the drop of the chip's grid up to the feed points adds to
it (Integration notes, Power). Each SRAM is
counted at 4 mW, or 40 mW (22 mA) for the ten.

We make a rough check with the met5 straps alone (estimate). Met5 has
0.0285 ohm per square, and a 1.6 um strap has 0.0178 ohm per um, or 91 ohm
over 5120 um. Fed at both ends and loaded evenly, it drops I x R / 8 at the
middle. A drop of 54 mV then allows 4.7 mA a strap. With 1280 / 27.2 = 47
straps a net, that is 0.22 A, or about 400 mW at 1.8 V, without counting
met4. The load is not even, because the bins near the middle of the strip
hold the densest logic. The power of the logic will come from the workload
run on the final netlist (planned), and the drop from the IR-drop run at that
power (planned). Both include the SRAMs, whose models are typical only, and
are therefore estimates. The strap pitch can be narrowed where the run shows
that it is needed.

Scan
----

The scan ports stand in the RTL from the start, with ``scan_out`` driven low
until the chains are stitched. There are 16 chains, each within one clock
domain, so no chain needs a lockup latch. They are balanced by length, about
14 in clk_smp and 2 in clk_sys, and the final split follows the flip-flop
count of each domain after synthesis. At 20,000 flip-flops (planned) a chain
holds about 1,250, and one load takes 1,250 x 40 ns = 50 us.

The controllers' flops and the first stage of each synchronizer stay out of
the chains, and no chain ends on the first stage of a synchronizer. All chains
start and end at the east pins. The port paths of the clk_smp chains therefore
cross the clk_sys zone, well within the 16 ns scan port budget. The test
protocol is in Integration notes, Scan.