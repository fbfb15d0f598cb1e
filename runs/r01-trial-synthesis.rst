Run 1: trial synthesis and the choice of HYPOTHESES
===================================================

The first synthesis of the full RTL at the slow corner (ss, 1.60 V, 100 C),
with every register kept as written, gave 119,412 cells at the planned 48
hypotheses per bin, a third above the planned 90,000. One search bin alone
came to 20,592 cells at 48 hypotheses, of which about 360 cells go with each
hypothesis (two 22-bit sums, two 22-bit dump registers and their drain
muxes) and the rest with the bin's rotator, sample tree and energy unit.

We then synthesized the same RTL at three sizes, with nothing else changed.

.. list-table::
   :header-rows: 1

   * - HYPOTHESES
     - Cells
     - Registers
     - Area with SRAMs (mm2)
     - Estimated slack at 8.928 ns (ns)
   * - 24
     - 83,275
     - 18,072
     - 3.331
     - 0.18
   * - 28
     - 89,588
     - 19,588
     - 3.391
     - 0.15
   * - 32
     - 95,219
     - 21,016
     - 3.450
     - 0.09
   * - 48
     - 119,412
     - 26,816
     - 3.695
     - 0.21

HYPOTHESES was first set to 28, whose count lay nearest 90,000.

The code discriminator then moved to the data axis alone (review case T1),
which took about 1,700 cells off each tracking channel, and the design at 28
hypotheses came to 85,668 cells. We applied the same rule again before RTL
freeze.

.. list-table::
   :header-rows: 1

   * - HYPOTHESES
     - Cells
     - Registers
     - Area with SRAMs (mm2)
   * - 28
     - 85,668
     - 19,144
     - 3.361
   * - 30
     - 87,949
     - 19,858
     - 3.396
   * - 31
     - 90,176
     - 20,215
     - 3.408
   * - 32
     - 91,606
     - 20,572
     - 3.419

HYPOTHESES is now 31. A search covers floor(256 / 31) = 8 passes, or 248
half-chips (124 chips), and acquisition takes 48 / 31 = 1.5 times as long as
planned for a given code length. No function was padded or cut to reach the
count.

The slack column is the synthesis tool's own estimate with ideal clocks and
wires by fan-out. It is not a layout result.
