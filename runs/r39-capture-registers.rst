Run 39: SRAM capture registers kept at their sites
==================================================

Run 38 failed the own SRAM read distance check on one pin: the capture
register of ``u_buffer_i.u_bank[0]``'s ``dout1[7]`` stood 111.0 um from it,
over the 100 um that the pin's 27.6 fF load limit allows. Placement puts
every capture register within about 63 um of its pin (flow stage after
global placement). Reading the register's place after each stage of run 38
showed that it moved only in the clock tree stage, whose legalizations
(after the trees are built, and after their repair with a site of room on
both sides of every cell) make room for the trees' leaves and the repair's
buffers among the capture registers. Run 36's layout fails the same check
on ``u_buffer_q.u_bank[1]``'s ``dout1[19]`` at 100.7 um.

Each trial was built by ``make final`` from the clock trees in a work tree,
on 8 threads, and judged by ``make sram_distance``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - Seen
     - Cause and next step
   * - a: capture registers FIRM through both legalizations of the stage
     - the stage stopped: 119 capture registers failed the padding check
       after the repair's legalization
     - placement packs them without room, and held there they cannot take
       the site that the repair's legalization gives every cell
   * - b: FIRM through the trees' legalization only
     - worst pin 104.7 um (``u_buffer_q.u_bank[1]``, ``dout1[19]``)
     - the repair's legalization moved that register 34 um east
   * - c: b, with no room around the capture registers in the repair's
       legalization, and FIRM there too
     - the stage stopped: 103 failed the padding check
     - as a
   * - d: b, with no room around the capture registers, not held in the
       repair
     - worst pin 104.3 um, the same register
     - as b; its placed site was still free after the stage, which led to e
   * - e: no hold; after the repair, each capture register that moved goes
       back to its placed site, and a last legalization keeps those whose
       site is still free (commit a0ec517)
     - 301 of 320 had moved, 139 kept their sites; worst pin 73.7 um
       (``u_bin[0]``, ``dout1[7]``); the ECO converged in 4 rounds, setup
       +0.398 ns, hold +0.106 ns
     - taken; ``6_final.odb`` sha256 088a8a70535d2ac0...

Whole sign-off of trial e
-------------------------

``make signoff SIGNOFF_RUN_FLAGS=--record`` ran on a clean checkout of
commit a0ec517 from 18:58 to 20:05 UTC, and rebuilt trial e's database bit
for bit. The sign-off command gave **SIGNOFF PASS** (29 checks; setup
+0.152 ns and hold +0.105 ns at worst, power 300.1 mW), and every own step
passed but the own clock check:

.. code-block:: text

   FAIL: clock_insertion_clk_sys_func_slow: func slow clk_sys: insertion 4.509 ns over 4.5 ns at u_buffer_q.u_bank[2].u_ram.read_data[4]$_DFF_P_/CLK
   FAIL: clock_insertion_clk_sys_capture_slow: capture slow clk_sys: insertion 4.509 ns over 4.5 ns at u_buffer_q.u_bank[2].u_ram.read_data[4]$_DFF_P_/CLK
   pass  sram_distance
   FAIL  clock_targets

.. list-table::
   :header-rows: 1

   * - Figure (own checks at ss)
     - Run 38
     - Run 39, trial e
   * - Insertion clk_smp / clk_sys
     - 4.554 / 4.486 ns
     - 4.634 / 4.509 ns
   * - Skew clk_smp / clk_sys
     - 0.806 / 0.820 ns
     - 0.820 / 0.898 ns
   * - Spread of the taps' latest registers
     - 0.328 / 0.296 ns
     - 0.353 / 0.345 ns
   * - Scan port spread
     - 0.716 ns
     - 0.769 ns
   * - Worst SRAM read distance
     - 111.0 um
     - 73.7 um

The latest clk_sys register is now a capture register. The cause was not
traced: the last legalization can move tree cells after the balance has
measured them, which would fit the wider spread of the taps, but this was
not checked. The trial met the read distance and missed a
specification target that run 38 meets, with every clock figure worse, so
main keeps run 38's layout (commit df90b6c returns the clock tree stage to
it). A return of the capture registers before the balance, so that the
balance measures the trees as they end, was not tried.
