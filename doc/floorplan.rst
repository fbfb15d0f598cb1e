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
gives it a site there with two free sites on either side. The clock tree
stage holds them on those sites, unsized, while it legalizes the trees and
the repair's buffers around them: its legalizations had moved one of them
from 63 to 111 um from its pin (run 38).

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
       ``u_occ_smp`` at x = 1998
   * - 2700 to 2760
     - none
     - none
     - Synchronizers, Gray pointers and bundle toggles of the crossings
   * - 2760 to 5120
     - Q bank 0, I banks 0 and 1
     - Q banks 1 to 3
     - Symbol buffers, ``u_occ_sys`` at x = 2671 (run 20), and at the east
       end of the middle band the packet units with the host link's port
       registers

The clk_smp domain ends at the crossings near x = 2730, but for registers
that placement takes up to x = 3500 um beside the symbol FIFOs. The clk_sys
domain holds the east zone and the configuration shadow in the front end
(below). No macro stands north of a bin.

The packet units take and drive the host link, so their registers are its
port registers. They have a fence of their own at the east end of the middle
band, between the halos of the last symbol banks and west of the pin band,
and the 68 host pins are placed on the east edge level with it. The fence is
sized from the area of the packet units' cells at 40% density, near that of
the front-end and bin fences, which leaves room for the buffers that repair
adds. In the layout it is 109 x 267 um (x = 4873 to 4982 um, y = 501 to
768 um). Without it, placement pulled the packet units west towards the
688-bit configuration shadow that their write bus feeds, and the receive
port register stood up to 4.45 mm from its pin, where the port's 4.5 ns
budget had to cover the strip (worst setup +0.062 ns in run 17). Now the
write bus crosses the strip from register to register, with a whole clk_sys
period, and the placed check holds every host link and sample port register
within 718 um of its pin, the length over which the wire takes the 0.6 ns
skew budget at ss.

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

The east edge takes 105 pins. The 68 host link pins stand level with the
packet units' fence, y = 501 to 768 um, about 3.9 um apart, and clk_sys,
scan_clk, scan_en and rst_sys_n stand at the middle of the edge among them.
The scan pins take the rest of the edge. Signals route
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

scan_en
~~~~~~~

func holds scan_en at 0. In shift and capture it is free, with the window of
Specification, Clock controllers as its input delay. The delay counts back
from the scan_clk rise R that ends the window: ``-max`` is -3.0 ns and
``-min`` is -20.0 ns, so a change lies between the fall R - 20 ns and
R - 3.0 ns at the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Mode
     - Endpoints
     - Check
   * - shift
     - every scan enable (SCE)
     - setup against R at the register, hold against the rise before it
   * - shift
     - each mux select (S)
     - data checks against scan_clk at the mux input A1: settled 0.1 ns
       before it rises, changed 0.1 ns after it falls
   * - shift
     - both synchronizers' first stages
     - ``set_max_delay 8.928 -ignore_clock_latency`` from R, hold cut
   * - capture
     - every scan enable
     - ``set_max_delay 5.0 -ignore_clock_latency`` from R, hold cut
   * - capture
     - both synchronizers' first stages
     - as in shift

In shift mode the fast clocks end at the muxes (``set_disable_timing`` from
A0 to X), since each gate is closed while shifting, and the select's arc to
the output is disabled, since the data checks hold it to scan_clk's low
phase at the mux. In capture mode the selects are held at 0 by case
analysis at the mux pins, and scan_en itself stays free.

Two multicycle paths set the edges that the timer compares, and neither
widens a check:

- ``set_multicycle_path 0 -setup`` from scan_en to every scan enable. The
  launch is R itself, and the register must see scan_en before R reaches
  it, so setup is checked against R. By default the timer would check
  against the next rise, R + 40 ns. Hold stays against R - 40 ns, the last
  shift edge before the change, which the change must follow.
- ``set_multicycle_path -1 -hold`` from scan_en to scan_clk's falling edge.
  The hold data check compares the select with the fall of scan_clk at the
  mux. The change follows the fall at R - 20 ns, and by default the timer
  would take the fall a period earlier, R - 60 ns, where the check can't
  fail. The two selects' hold checks are the only paths from scan_en that
  end on a fall of scan_clk, since no register is clocked on that edge, so
  the exception names the edge and no pin. Written to the select pins
  instead, it held as well, but both timers warned that a select is no
  valid endpoint.

The controller simulation of the routed netlist (Integration notes, Scan)
asserts both: a change at either edge of the window passes, at the mux
outputs and at the scan enables of the eight registers with the least
margin, and a change moved outside an edge fails.

The capture bound of 5.0 ns holds because the first capture pulse leaves a
controller at least three fast cycles after its synchronizer's first stage
takes the fall: 26.8 ns after a change at R - 20 ns, which is 6.8 ns after
R, and later at each register by its insertion delay.

Clock trees
~~~~~~~~~~~

Each tree starts at its controller. A line from the pin brings the fast
clock, and another brings scan_clk from the east pin, to the controller's
mux. The line's stages over the long wires are clock inverters in pairs,
and its last stage, at the controller, is a clkbuf_16 that drives the
controller's own flops and gate. From the mux, a head stage for every six
branches of a side feeds the branches along the middle band. A branch serves
up to five taps within 600 um and reaches its farthest tap in at least two
equal stages of at most 1.25 mm. Each trunk stage is a clkinv_4 driving a
clkinv_16 beside it. A clkbuf_16's rising edge is slow at ss, and two
clkbuf_16 stages of 1225 um reached 0.527 ns of slew in the sign-off
command's extraction (run 36), against 0.5 ns. The pairs' edges are about a
third faster at the same load, and their input is about a clkbuf_16's. A tap spans at most 500 um, and its
buffer, on the trunk level at the tap's x, drives a local tree of exactly
two levels: at most three first-level buffers of up to six leaves each, and
leaves of up to 24 registers within 80 um, so a tap holds at most 432
registers. The tap, first-level and leaf buffers are clkbuf_16 but for
leaves of eight registers or fewer (clkbuf_8). In run 18, taps with five and six first-level buffers reached
0.50 and 0.55 ns of slew at ss, and leaves of 32 registers 148.7 ps at tt,
in the sign-off command's extraction. Every register is therefore the same
number of stages from its mux: head, branch, tap, first level and leaf. The
flow builds the trees by script (``flow/clock_trunks.tcl``) and no longer
runs the tree builder, whose local trees were up to three levels deep with
a clkbuf_4 in them.

The taps are balanced by delay, never by stage count. After the trees are
built, after global routing and again on the routed layout, the timer gives
the latest arrival among each tap's registers at ss, and each tap that is
early against the latest of its domain gets one delay cell in front of its
tap buffer, the largest that does not overshoot it, until none fits. The
latest tap gets none. The cells are clkbuf_2 (0.31 ns at ss into a light
load), clkdlybuf4s15_1 (0.50 ns), clkdlybuf4s25_1 (0.64 ns) and
clkdlybuf4s50_1 (0.97 ns). On the routed layout only taps that already have
a cell take one more, so that no trunk net is routed again.

The cells step in 0.3 ns or more, and the registers of one tap reach their
clock up to 0.17 ns apart at ss, so after the balance alone the earliest
registers of clk_sys stood about 0.4 ns before its latest (run 38). A trim
follows each balance. From the top down, it shrinks each tap, first-level
and leaf buffer one cell at a time (clkbuf_16, clkbuf_8, clkbuf_4, and for
leaves clkbuf_2 and then the clock delay cells above) as long as the latest
register under it stays a margin before the latest register of its domain
and its output slew stays within 0.30 ns (tap and first level) or 0.16 ns
(leaf) at ss. A shrunk buffer keeps its first cell as a property, and one
whose subtree has come to stand within the margin of the latest on later
wires takes its sizes back first, one at a time. The margins are 0.06 ns on
the placement, 0.04 ns on the global routes and 0.01 ns on the routed
layout, where only the first-level and leaf buffers and the tap buffers
behind a delay cell change. No register that stands latest is slowed, so the
trim does not raise the insertion; the shrunk buffers load their drivers
less, and the latest arrivals came a little earlier in run 40. The earlier
controller then gets delay cells in front of its scan_clk input until the
chain ends of both domains see scan_clk within half a cell.

Each controller stands where its trunk's arms need the fewest stages. Of
those places, it takes the one where an estimate of the latest tap's
arrival is least, and then the one whose longest stage is shortest, since
that stage sets the slew. The arms are measured to the taps as cut to size.
In run 37 this put the clk_smp mux at x = 1997 um, with taps from 90 to
3145 um, and the clk_sys mux at 2582 um, 2396 um from its farthest west
tap and 2395 um from its farthest east one. Measured to the uncut taps, the
clk_sys mux had stood at 2635 um, 2450 um from its farthest west tap (run
36).

Each domain has a skew budget of 0.6 ns and an insertion budget of 4.5 ns,
controller included. The floor below is the least insertion that this
structure can give at ss. It counts the pin line and the controller as
built, then two full-length trunk stages of 1.2 mm (the farthest taps stand
1.8 mm from the clk_smp mux and 2.2 mm from the clk_sys one), one tap stage
and the two levels of the local tree. The line, gate and mux take their
delays from run 20's latest paths, and the rest from run 19's (0.60 ns for
a full trunk stage, 0.30 ns for a tap stage, 0.70 ns for the local tree).
The late delays add up to a little more than the mean of
early and late arrival that the insertion check takes, which is about the
late figure divided by 1.05. In shift, scan_clk reaches the mux without the
gate.

.. list-table:: Floor of the insertion at ss, late delays (ns)
   :header-rows: 1

   * - Stage
     - clk_smp func
     - clk_sys func
     - clk_smp shift
     - clk_sys shift
   * - Port and line to the controller
     - 1.25
     - 1.24
     - 1.42
     - 1.41
   * - Gate and mux
     - 0.75
     - 0.67
     - 0.51 (mux only)
     - 0.43 (mux only)
   * - Trunk, two full stages
     - 1.20
     - 1.20
     - 1.20
     - 1.20
   * - Tap stage
     - 0.30
     - 0.30
     - 0.30
     - 0.30
   * - Local tree, two levels
     - 0.70
     - 0.70
     - 0.70
     - 0.70
   * - Floor, late
     - 4.20
     - 4.11
     - 4.13
     - 4.04
   * - Floor, mean (late / 1.05)
     - 4.00
     - 3.91
     - 3.93
     - 3.85
   * - Run 20, latest register (own clock check)
     - 4.354
     - 4.209
     - 4.290
     - 4.152

In run 20 the latest registers stood 0.2 to 0.4 ns above the floor. Every
tap was then padded up to the latest tap's mean arrival, the latest register
of a tap came up to 0.14 ns after the tap's mean on the estimated wires of
the clock tree step (``4_clock_tree.rpt``), and the delay cells came in
steps of at least 0.2 ns.

The latest path of each domain at ss, stage by stage, is reported by
``make clock_paths``. The table below compares run 17, the signed-off
layout of release 1.0, with run 20. In run 17 the latest registers sat
behind near taps that carried a padding buffer for the trunk stage that the
farthest taps had more, two balance buffers behind the tap buffer, each
driving almost no wire, and a local tree of three levels.

.. list-table:: Latest clock path at ss, func mode, late delays (ns)
   :header-rows: 1

   * - Stage
     - clk_smp run 17
     - clk_sys run 17
     - clk_smp run 20
     - clk_sys run 20
   * - Port
     - 0.12
     - 0.17
     - 0.23
     - 0.23
   * - Pin line to the controller
     - 1.49 (three clkbuf_16)
     - 1.45 (three clkbuf_16)
     - 1.02 (two clkinv_16, one clkbuf_16)
     - 1.01 (two clkinv_16, one clkbuf_16)
   * - Gate and mux
     - 0.71
     - 0.68
     - 0.75
     - 0.67
   * - Trunk
     - 0.49 (1 stage)
     - 0.52 (1 stage)
     - 0.73 (2 stages, near branch)
     - 1.03 (2 stages)
   * - Tap, padding and balance
     - 1.28 (4 cells)
     - 1.19 (4 cells)
     - 1.14 (2 delay cells and the tap)
     - 0.88 (3 delay cells and the tap)
   * - Local tree
     - 1.29 (3 levels)
     - 0.92 (2 levels)
     - 0.70 (2 levels)
     - 0.61 (2 levels)
   * - Register clock pin
     - 5.36
     - 4.93
     - 4.57
     - 4.42

In run 20 the latest register of each domain sits behind a near tap that
the balance delayed, by two cells in clk_smp and three in clk_sys. The
balance works on the mean arrival of a sample of each tap's registers,
while the insertion check takes the latest register, so a delayed tap whose
registers spread more than others can hold the latest one. Whether these
taps also came out later on average than the latest tap without delay cells
was not measured.

Since release 1.1 the latest clk_sys register has come 0.16 ns later at ss
(4.372 ns on run 24's layout against 4.209 ns on run 22's). Reading both
layouts stage by stage shows where:

.. list-table:: clk_sys at ss, func mode, late arrival (ns)
   :header-rows: 1

   * - Point
     - Run 22
     - Run 24
   * - Mux output
     - 1.906
     - 2.003
   * - Earliest tap input, no delay cell (trunk end)
     - 3.058
     - 3.160
   * - Latest register's clock pin
     - 4.419 (sys_status[50])
     - 4.590 (read_data[4] of the Q buffer's bank 0)

About 0.1 ns arises before the mux. The clk_sys line's first inverter
stood at the east pin in run 22, and in run 24 legalizing pushed it 19 um
south among the first stages of the scan_clk and scan_en lines, the east tap
and the host interface's registers; its wire took a 253 um detour on met4
and its delay rose from 0.331 to 0.362 ns. The controller also stands 60 um
further west, since the flow's placement changed once its SDC timed scan_en,
and the gate and mux each drive a little more wire. From the mux on the tree
adds what it did in run 22, so the five-tap branches cost nothing here (the
east head buffer drives five branches and is 17 ps faster), and the scan
enable tree does not touch the clock nets. The rest is the balance: each tap
is padded to the latest tap within one delay cell (0.2 ns or more), and the
latest register now sits behind a padded tap near the SRAMs.

A trial that started the scan_en line 45 um further in from the pin, to
leave the clock line's spot free, overflowed global routing by 7 gcell
edges among the prefetch registers at x = 4860 um and was not taken. In
release 1.2 the latest clk_sys register keeps 0.128 ns of the 4.5 ns budget
at ss, and on the hand-off SPEF it lies 0.060 ns over it.

After release 1.2 the flow sets the first stages of the clk_sys and
scan_clk lines on free legal sites of their pins' rows, in the rows'
orientation and three sites clear of the fixed cells, and holds them there
while the trees are legalized and repaired. On run 29's layout the latest
clk_sys register came to 4.237 ns in the own check and 4.421 ns on the
hand-off SPEF, and worst setup in func to +0.280 ns (release 1.2: +0.412
ns), since the clk_smp tree came out of the balance with more skew.

From run 30 the own check times ss on the kit's maximum-RC extraction and
takes each register's late arrival, which carries the SDC's 5% late derate;
skew is the latest late arrival less the earliest early one. On that check
run 29's layout reads 4.590 ns (clk_smp) and 4.642 ns (clk_sys) against
4.5 ns, and skew 0.913 and 0.735 ns against 0.6 ns; release 1.2's layout
reads 4.551 and 4.788 ns. The layout of run 29 is kept: its latest
register is 0.146 ns earlier than release 1.2's, at the cost of clk_smp
skew and the scan port spread (0.850 ns against 0.678 ns).

Read tap by tap on run 29's layout, most taps carry one or two delay cells
and the latest are those without: clk_sys's column20_0_0, whose tap and
first-level nets run about 1 mm and 0.7 mm to registers spread around the
I buffer's SRAMs, so that its two stages take 0.58 and 0.49 ns where a
compact tap's take about 0.35 ns each, and the four clk_sys taps 2.3 mm
west of the mux (4.42 to 4.59 ns); clk_smp's west_6_1 (4.564 ns). Their
trunk nodes are reached at 3.22 to 3.30 ns. A balance only adds delay, so
insertion cannot fall below these taps. Runs 31 to 33 tried clock nets at
double spacing (4 to 9% less load on the pin lines, none on the trunks) and
a balance on each tap's latest register with cells swapped in place, in
coarse and fine rounds on the global routes and on the routed layout. None
improved on run 29: routing a first pad's trunk net again moved the other
taps on it by up to 0.1 ns, and the repairs, shift-mode repair and metal
fill after the balance moved taps by up to 0.1 ns (run records). Of the
0.6 ns skew budget the two derates take about 0.43 ns at 4.3 ns of
insertion on the path that all of a domain's registers share, which leaves
about 0.17 ns for the taps' own spread and the balance's step.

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

Scan enable
~~~~~~~~~~~

scan_en reaches three kinds of load, on two networks from the east pin. The tester changes it only in a window of scan_clk's low phase
(Specification, Clock controllers), and each network is built so that the
window can end 3.0 ns before scan_clk rises.

- The two synchronizers and the two mux selects hang on a line built as
  scan_clk's line is, with the same cells at the same points from the pin to
  the clk_sys controller and on to the clk_smp one. Each mux has an AND of
  scan_mode and scan_en beside it, fed from that line. Synthesis shares one
  AND between both muxes, and repair had hung its scan_en input at the end
  of the enable tree, so that on run 22's layout the selects changed 9.4 ns
  after scan_en at ss while scan_clk reached the muxes after 1.4 ns.
- The 20,307 scan enables get a tree like a clock tree without balance: a
  spine of clock inverters every 750 um, 60 um north of the middle band,
  from the pin westwards; a tap buffer at each spine node (an inverter where
  it must undo the node's inversion), and after release 1.2 one for each
  half of the node, since one tap for nine node buffers over 920 um left
  6.5 ps of slew margin at sign-off in run 27; node buffers for up to five groups
  north or south of the band and east or west of the node; groups of up to
  eight leaves within 400 um; and leaves of up to 24 scan enables within
  80 um. All are clkbuf_16 but for the leaves (clkbuf_8). A node buffer
  stands among its groups, so that few wires meet at the band. In run 24,
  node buffers at the spine overflowed the global route beside the clock
  trunks, node buffers of eight groups left 0.50 ns of slew, and leaves of
  32 on clkbuf_16 stood among the SRAM capture registers and pushed one
  103 um from its pin. Repair had built the enables as chains of up to forty
  inverters, 10.7 ns from the pin at ss on run 22's layout. The rebuilt tree
  takes 5.44 ns to its latest enable at ss on run 24's.

Both networks stay as built through the routed repair, as the reset lines
do, unless a net of theirs misses the slew limit. Timing checks scan_en in
shift mode against scan_clk at every scan enable and at each mux select, and
bounds it in capture mode and into the synchronizers (Integration notes,
Scan).