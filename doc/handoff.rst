Hand-off views
==============

uqrx goes to chip integration as a hard block. ``make handoff`` writes its
views into ``build/handoff`` from the routed and filled layout that sign-off
judges: the flow's final database ``6_final.odb``, its GDS ``final.gds``, its
DEF ``final.def`` and its netlist ``6_final.v``. None of the views is
committed. The target names these files by their path in the checkout, which
no rule of the flow matches, so it never reruns a flow stage, and a missing
file stops it. It also writes ``build/handoff/README`` with the checksums of
the four files, the commit of the checkout, the results of the checks below
and the caveats at the end of this page.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - View
     - File in ``build/handoff``
     - Made from
     - Checked by
   * - GDS
     - ``uqrx.gds``
     - ``final.gds``, copied
     - sign-off's DRC and LVS, which read the same file
   * - LEF
     - ``uqrx.lef``
     - ``write_abstract_lef`` on ``6_final.odb``
     - the LEF check, ``lef_check.txt``, against ``uqrx.gds``
   * - Liberty
     - ``uqrx_func_ss_100C_1v60.lib``, ``uqrx_func_ff_n40C_1v95.lib``
     - ``write_timing_model``, one session for each corner
     - port arcs against the block's own timing, ``arcs.txt``
   * - Netlist
     - ``uqrx.v``
     - ``write_verilog`` on ``6_final.odb``, with the antenna diodes
     - the netlist check, ``netlist_check.txt``, against ``6_final.v``, the
       database and the SPEF
   * - Scan chains
     - ``scan_chains.csv``
     - the flow's chain listing ``scan_chains.txt``
     - against the scan flops of the netlist
   * - SPEF
     - ``uqrx_ss_100C_1v60.spef``, ``uqrx_tt_025C_1v80.spef``,
       ``uqrx_ff_n40C_1v95.spef``
     - ``extract_parasitics`` on ``6_final.odb``
     - no check of its own
   * - SDC
     - see Integration notes
     - ``make handoff_sdc``
     - see Integration notes

``make handoff`` also runs ``handoff_sdc`` and ``handoff_occ_sim``, which
write the constraints of the three modes and simulate the clock controllers.
Integration notes describes both. Each step has a target of its own:

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Target
     - What it does
     - Time, run 21
   * - ``handoff_gds``
     - copies the GDS
     - 4 s
   * - ``handoff_lef``
     - writes the abstract and runs the LEF check
     - 8 s
   * - ``handoff_spef``
     - extracts the three corners
     - 38 s
   * - ``handoff_liberty``
     - writes the two Liberty views and compares their arcs
     - 24 s
   * - ``handoff_netlist``
     - writes the netlist from the routed database with its antenna diodes,
       checks it against the flow's netlist, the database and the SPEF
       files, and writes the scan chain list
     - not timed since it writes from the database (run 21's copy of the
       flow's netlist took under 1 s)
   * - ``handoff_sdc``
     - writes and checks the constraints (Integration notes)
     - 60 s
   * - ``handoff_occ_sim``
     - simulates the clock controllers (Integration notes)
     - not given
   * - ``handoff_readme``
     - writes the README (``handoff`` does this last)
     - not given
   * - ``handoff_bad_inputs``
     - sees the netlist check, the LEF check and the arc comparison fail on
       bad inputs
     - 31 s

The views of run 22 were made by ``make handoff`` inside ``make signoff``,
on a machine that ran nothing else. The times in the table were read from
the files of run 21, which built the same layout and the same views the
same way. The layout tool ran at four threads for
the abstract, the extractions and the Liberty views, and at one thread for
the read-back sessions. The six constraint files were written three at a
time at one thread each and checked at three threads, and the controller
simulations ran at four threads. The views took about 75 s and the
constraints another minute. Each time is the interval between the last file
that the target wrote and the last file of the target before it, so the
first also includes the start of ``make handoff`` and its check of the feed
points. The time of ``handoff_bad_inputs`` is counted from its own first
file. The times of ``handoff_occ_sim`` and ``handoff_readme``, and so that
of the whole of ``make handoff``, could not be read from the run's files and
are not given. The times were not read again on the views of run 41.

The README and the headers of ``arcs.txt`` and ``scan_chains.csv`` give the
source of run 41's views as the routed database and commit 41304c3 "with
uncommitted changes". The sign-off command's ``--record`` option had
rewritten ``runs/signoff.csv`` earlier in the same ``make signoff``, and
``make crossing_table`` had copied run 41's crossing report into
``runs/crossings.txt``. Those two files were the changes in the checkout
after the run. In run 17 the same words came from ``make
crossing_report``, which then rewrote the committed crossing report. It now
writes into ``build/ownchecks`` and leaves the checkout as it was.

LEF abstract
------------

The abstract gives the block's outline, a pin for each signal port, and VDD
and VSS. The signal pins are the layout's met3 pin shapes, on the west edge
(``smp_i``, ``smp_q``, ``clk_smp``, ``rst_smp_n``) and on the east edge (the
host link, ``clk_sys``, ``rst_sys_n`` and the scan ports). Every layer that
the block uses is closed over the whole outline, li1 to met5
(``-bloat_occupied_layers``). met5 is closed as well because it carries the
block's straps and the metal fill between them. The chip's grid meets the
block only at the ends of the met5 straps on the west and east edges, where
each end is a supply pin shape 2 um long. These are the points at which
sign-off feeds the supplies for its IR-drop analysis. The pins also carry
the antenna figures that the layout tool computed for them.

``make handoff_lef`` checks the abstract in six ways, each of which must
pass:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - What passes
   * - Read back
     - The layout tool reads the abstract after the technology LEF and finds
       macro uqrx with the size, pins, pin shapes and obstruction layers of
       the file.
   * - Outline
     - The size is the die of the routed DEF, which is wider than tall.
   * - Edges
     - Every signal pin shape touches the west or the east edge, and both
       edges have pins.
   * - GDS labels
     - Each LEF pin shape is a pin shape of the GDS's top cell on the same
       layer, with a label of the pin's name inside it, and each label of
       the top cell lies on a LEF pin shape of its name.
   * - Supply
     - VDD and VSS are the only supply pins, and each of their shapes holds
       exactly one end of a met5 strap on the die edge, as
       ``flow/feed_points.py`` finds them in the routed DEF.
   * - Obstructions
     - met1 to met4 are closed over the whole outline.

On the layout of run 41 every check passed: a 4997.21 x 1264.3 um outline,
22 signal pin shapes on the west edge and 105 on the east edge, 309 labels
of 129 pins, and 90 VDD and 92 VSS pin shapes at the strap ends.
``make handoff_bad_inputs`` spoils three copies of the abstract. On run 41's
abstract the check failed on each of them for its reason:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad abstract
     - Failure, run 41
   * - ``host_tx_valid`` moved 10 um along the east edge
     - GDS labels: its shape is no pin shape of the GDS and holds no label,
       and its label lies on no pin shape
   * - ``scan_out[3]`` left out
     - GDS labels: one label on no LEF pin shape
   * - the first pin shape of VDD left out
     - supply: one strap end in no pin shape (and GDS labels)

Liberty views
-------------

There is one view for each sign-off corner of setup and hold, in functional
mode. The ss view is timed on the ss SPEF below and the ff view on the ff
SPEF, with the kit's cell Liberty of that corner and the SRAMs' typical
view. Each view is written in a session that loads its corner alone. With
both corners loaded, the fast view would take clock-to-output delays of the
slow corner and hide hold misses at the top. The session reads a run-time
copy of ``constraints/uqrx_func.sdc`` (``build/handoff/work``) with every
file that it sources written in and the ``set_driving_cell`` line taken
out, because the layout tool would count that driver into every arc of the
view.

The setup and hold arcs of a view already contain the block's derates (5% on
cells and wires, 10% on the SRAMs). Its clock-to-output arcs contain none.
We saw this on the ss view of run 6 by writing it once more without the
SDC's derates: the check arcs changed and the output arcs stayed as they
were. The top must therefore derate the block's instance as it derates its
own cells, and must not derate the block's checks again.

Port arcs
~~~~~~~~~

After writing the view, the same session times seven ports of the block
itself. A second session reads the view back into the timer, in a top that
holds only the block, with the block's clocks and design-wide derates, and
times the same ports through it. In both, each port is timed alone against
the clock of its registers, with an input or output delay of 0, no clock
uncertainty, no input slew and 20 fF on outputs. The figures are then the
arcs themselves, counted from the clock pin: setup and hold at an input, the
late and early clock-to-output delay at an output.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Clock
     - Why
   * - ``host_tx_ready``
     - clk_sys
     - input of the host transmit side
   * - ``host_rx_valid``
     - clk_sys
     - input of the host receive side
   * - ``smp_i[0]``
     - clk_smp
     - sample input on the west edge
   * - ``host_tx_valid``
     - clk_sys
     - output of the host transmit side
   * - ``host_rx_ready``
     - clk_sys
     - output of the host receive side
   * - ``scan_out[0]``
     - clk_smp
     - scan output, which functional mode times against its chain's clock
   * - ``scan_out[15]``
     - clk_sys
     - as above, on a chain of clk_sys

A view passes when every arc is within 20 ps of the block's own, well under
the 50 ps of hold uncertainty. On the layout of run 41 the worst difference
was 5.2 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 16 18

   * - Port
     - Arc
     - Block, ss (ns)
     - View, ss (ns)
     - Block, ff (ns)
     - View, ff (ns)
   * - ``host_tx_ready``
     - setup
     - 0.434
     - 0.434
     - 0.006
     - 0.006
   * - ``host_tx_ready``
     - hold
     - 3.035
     - 3.035
     - 1.103
     - 1.103
   * - ``host_rx_valid``
     - setup
     - 0.140
     - 0.140
     - -0.200
     - -0.200
   * - ``host_rx_valid``
     - hold
     - 2.825
     - 2.825
     - 1.061
     - 1.061
   * - ``smp_i[0]``
     - setup
     - -1.697
     - -1.697
     - -0.717
     - -0.717
   * - ``smp_i[0]``
     - hold
     - 2.765
     - 2.765
     - 1.016
     - 1.016
   * - ``host_tx_valid``
     - late
     - 5.502
     - 5.507
     - 1.943
     - 1.945
   * - ``host_tx_valid``
     - early
     - 4.978
     - 4.975
     - 1.724
     - 1.724
   * - ``host_rx_ready``
     - late
     - 7.763
     - 7.767
     - 2.711
     - 2.711
   * - ``host_rx_ready``
     - early
     - 4.987
     - 4.984
     - 1.729
     - 1.728
   * - ``scan_out[0]``
     - late
     - 8.310
     - 8.314
     - 2.929
     - 2.930
   * - ``scan_out[0]``
     - early
     - 7.454
     - 7.449
     - 2.617
     - 2.612
   * - ``scan_out[15]``
     - late
     - 5.416
     - 5.421
     - 1.893
     - 1.896
   * - ``scan_out[15]``
     - early
     - 4.892
     - 4.890
     - 1.684
     - 1.683

The input arcs agree to within 0.1 ps because a view's check arcs are the
block's own figures at zero slew, so for inputs the comparison shows that
the view reads back as it was written. The output arcs pass through the
view's load tables and the top's derate, and differ by up to 5.2 ps. The
hold arcs and clock-to-output delays at ss contain the clock insertion of
run 41, up to 4.32 ns on clk_smp and 4.22 ns on clk_sys at ss on the
hand-off SPEF (Integration notes, Insertion delays).
``make handoff_bad_inputs`` also compares the ss block's arcs with the ff
view. On run 41 that comparison failed as it should, on every arc and by up
to 5.4 ns.

Parasitics
----------

Sign-off extracts every corner afresh from the routed layout with the kit's
rules, maximum RC at ss, nominal at tt and minimum at ff, so the views do
the same. The flow's own ``6_final.spef`` is extracted with the platform's
rules and is not handed off. The layout tool's extraction reads one rules
file at a time, so each corner is a run of its own.

The rules hold no via resistance, and the database keeps the figures that
the flow set, which are far lower than the kit's on via3 and via4. Each
extraction therefore first gives every cut layer the kit's resistance from
its nominal technology LEF, as sign-off takes the kit's via resistance for
its timing and IR drop.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - File
     - Corner
     - Rules
     - Vias
   * - ``uqrx_ss_100C_1v60.spef``
     - ss, 100 C, 1.60 V
     - ``rules.openrcx.sky130A.max.calibre``
     - ``sky130_fd_sc_hd__nom.tlef``
   * - ``uqrx_tt_025C_1v80.spef``
     - tt, 25 C, 1.80 V
     - ``rules.openrcx.sky130A.nom.calibre``
     - ``sky130_fd_sc_hd__nom.tlef``
   * - ``uqrx_ff_n40C_1v95.spef``
     - ff, -40 C, 1.95 V
     - ``rules.openrcx.sky130A.min.calibre``
     - ``sky130_fd_sc_hd__nom.tlef``

On run 6 the kit's via resistance added about 1% to the total resistance of
the ss SPEF. That share was not measured again on run 41, whose database
also holds far lower figures on via3 and via4 (0.38 and 0.006 ohm) than the
kit (3.41 and 0.38 ohm), as the extraction logs show.

Netlist
-------

``uqrx.v`` is written from ``6_final.odb`` by ``write_verilog``, without
supply pins, as the flow's ``6_final.v`` is. The flow leaves out every master
of a physical-only LEF class, and the kit's ``sky130_fd_sc_hd__diode_2`` is
of class CORE ANTENNACELL, so the diodes of the flow's antenna repair go as
well, although each sits on a signal net that the SPEF and the GDS carry. A chip timer would then drop their SPEF nodes with a warning each, and
the chip's LVS would find cells that the netlist lacks. The hand-off writer
leaves out only the masters of which no instance has a signal connection,
which are the fill and tap cells (and decaps, where a layout has them).

``make handoff_netlist`` checks the netlist in three ways, and writes
``netlist_check.txt``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Against
     - Must hold
   * - ``6_final.v``
     - the same ports, wires, instances, masters and connections, and no
       other added instance than the antenna diodes
   * - the database
     - exactly the cells that have a signal connection there, and each
       diode on the net that the database gives its pin, read in a session
       of its own (``list_cells.tcl``)
   * - the SPEF, all three corners
     - every net of a ``*D_NET`` is a net of the netlist, and every
       instance pin of its ``*CONN`` is on that net in the netlist

Equivalence with the RTL (``make equiv_routed``) and the scan shift
simulation still read ``6_final.v``. The check shows that the two netlists
differ only by the diodes, whose single pin is an input without a function,
so they were not run again on ``uqrx.v``. The hand-off SDC and its check,
the SDF and the controller simulation read ``uqrx.v``.

Scan chains
-----------

``scan_chains.csv`` has a row for each scan register in shift order, with
the columns chain, clock, scan_in port, scan_out port, chain length,
position and register. Position 0 takes the chain's ``scan_in`` and the last
position feeds its ``scan_out``. Register names are the netlist's instance
names without Verilog's escape. The list is written only when every listed
register is a scan flop of ``uqrx.v`` and every scan flop of it is listed
once. Run 41 has 16 chains and 20,526 registers: chains 0 to 13 on clk_smp
with 1,333 or 1,334 registers, and chains 14 and 15 on clk_sys with 930 and
931.

Estimates and limits
--------------------

- The SRAMs have a typical Liberty view only, which serves at ss and ff alike
  with a 10% derate. Every figure that rests on it is an estimate: timing
  through an SRAM, which also enters the views' minimum period and pulse
  width of clk_smp and clk_sys, and any power or IR-drop figure with the
  SRAMs in it.
- The Liberty views cover functional mode only. Shift and capture mode have
  no view.
- The layout tool writes a view without the exceptions that have -through or
  -to, so a path that such an exception relaxes in the block is timed
  tighter by the view.
- The arcs were compared at zero input slew and 20 fF only. Other slews and
  loads come from the views' tables and were not compared, nor were the
  views' pin capacitances and limits.
- The SPEF files were not compared with sign-off's own extraction, not even
  on run 41, where the sign-off command ran on the same layout. That
  sign-off takes the nominal via resistance at every corner is our reading
  of its description.
- The abstract was read back by the layout tool, but no top was floorplanned
  or routed against it.
- No power or noise view is written.
