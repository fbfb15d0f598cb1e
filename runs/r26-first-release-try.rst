Run 26: release 1.2's first commit, failed on the crossing check
================================================================

``make signoff`` ran as one command on a fresh clone of the first commit
titled "Release 1.2" (9b6f518), with an empty HOME and only PATH, PDK_ROOT,
FLOW_HOME and PYTHON_EXE set, on 8 threads for the flow and 8 jobs for the
sign-off command, alone on the machine. The clone stood where the sign-off
command finds the locked limits. It took 47 minutes (2,815 s), and the
routed database came out bit for bit as run 24's (sha256 of
``6_final.odb`` 06447f6f6cf11dbb...).

Every own step passed, the early sign-off (its sdc check on scan_en's
locked budget included), the hand-off SDC check with its new select checks
and the controller simulation at the window's edges among them. The
sign-off command failed on one check:

.. code-block:: text

   FAIL  crossings    10 of 13 items passed, 260 s
           fail unlisted/shift: 750 crossings with no [[crossing]] entry: host_rx_data[4] (scan_clk) to u_packet_rx.write_index[4] (clk_sys), ...
           fail synchroniser/u_cfg_bundle.request_toggle: in mode shift, u_cfg_bundle.request_toggle reaches host_rx_ready, which is no flip-flop
           fail qualified/u_cfg_bundle.shadow: in mode shift, scan_out[14] takes u_cfg_bundle.shadow with no select, enable or clock gate that follows from a listed synchroniser out of clk_sys ...
   SIGNOFF FAIL uqrx (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults

Cause
-----

The crossing check holds scan_en at 0 in every mode, so that it does not
follow the scan chains. Release 1.1 held scan_en at 1 in shift mode by case
analysis, which kept both controllers on scan_clk there. With scan_en free
in shift mode, the check's 0 selects the fast clocks at both muxes, so it
put the registers on clk_smp and clk_sys while shift mode times the
functional pins and outputs on scan_clk. Runs 24 and 25 ran only the
sign-off command's timing groups, and the crossing check is in its logic
group, so this first showed in this run.

While shifting, scan_en is high and every register runs on scan_clk. Two
crossing entries of scheme other, for shift mode only, now say so: one for
the functional input pins, which feed no register while shifting, and one
for the chain ends and the host link's output registers into the outputs
that shift mode times on scan_clk. The chain ends are named as this
layout's chains have them, so a change of chains makes the entry fail on a
name that matches nothing. The crossing check alone then passed 15 of 15
items on the same layout (``--only crossings``). The entries are taken on
their reason and are not verified, as for every entry of that scheme.

Own checks on this layout (ns, ss unless named):

.. list-table::
   :header-rows: 1

   * - Own check
     - Run 22 (release 1.1)
     - Run 26
   * - Insertion clk_smp, func and capture
     - 4.354
     - 4.185
   * - Insertion clk_sys, func and capture
     - 4.209
     - 4.372
   * - Insertion clk_smp, shift
     - 4.290
     - 4.127
   * - Insertion clk_sys, shift
     - 4.152
     - 4.227
   * - Skew clk_smp / clk_sys
     - 0.396 / 0.335
     - 0.337 / 0.371
   * - Scan port spread
     - 0.392
     - 0.216
   * - Sign-off setup / hold (worst, any mode)
     - +0.454 / +0.112
     - +0.192 (recovery, shift and capture) / +0.100
