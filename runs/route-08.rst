route-08 and final-04: both revisions from a clean clone by make signoff
========================================================================

Run: ``git clone`` of the repository into a new folder outside the main
checkout, at 235a3e1, with an empty build folder, then ``make signoff
NUM_THREADS=6 SIGNOFF_FLAGS=--record`` as the README gives it, on a 15-core
machine (the two revisions side by side, 6 threads each). At 01:27, while
both revisions were in their ECO stage, the clone was advanced to b7fd225
(``git pull --ff-only``), which changed only ``flow/eco_fix.tcl`` (read by
the fix stage alone, which had not started) and ``flow/views.tcl`` (the
hand-off views). After the run, every stage stamp of both revisions (14
each) was checked against b7fd225's files with ``sha256sum -c``: all 28
match, so the layouts are those that ``make`` builds at b7fd225. The layout
picture is ``route-08.png``. Its sign-off runs are signoff-08 (base) and
signoff-09 (final revision).

Repeatability
-------------

The base's stages up to the ECO gave route-06's figures again, line for
line, and its ``10_route.odb`` and ``10_eco.odb`` are byte for byte those
of route-06 (same SHA-256). The final revision's fix stage changed no SRAM
branch (every branch within 0.65 ns of the latest flop, 0.273 to 0.581 ns),
and its ``10_eco.odb``, ``10_fix.odb``, ``final.odb`` and ``final.v`` are
byte for byte final-03's: final-04 is final-03's layout.

Stage times (end of each stage's log, from 00:04:36):

.. list-table::
   :header-rows: 1

   * - revision
     - to the power grid
     - placement and scan
     - clock tree
     - global route
     - detailed route
     - ECO
     - fix stage (two rounds)
     - to GDS and views
   * - base
     - 0.5 min
     - 1.7 min
     - 2 min
     - 4 min
     - 43 min
     - 35 min
     - 18 min
     - 2 min
   * - final
     - 1 min
     - 2 min
     - 2 min
     - 7 min
     - 41 min
     - 43 min
     - 24 min
     - 2 min

The fix stage of the base
-------------------------

Round 1, on the ECO's extraction (``10_fix1.log``)::

    worst slack max -0.032                         (ECO's extraction)
    worst slack min 0.014
    SRAM branch sram_clk_mouth0_rx_clk    4 SRAM pins  latest flop 2.738 ns  earliest pin 2.078 ns (skew 0.660 ns, sg13g2_buf_16)  now 2.149 ns (skew 0.590 ns, sg13g2_buf_8)
    SRAM branch sram_clk_mouth1_rx_clk    4 SRAM pins  latest flop 2.738 ns  earliest pin 2.040 ns (skew 0.699 ns, sg13g2_buf_16)  now 2.106 ns (skew 0.633 ns, sg13g2_buf_8)
    SRAM branch sram_clk_mouth2_rx_clk    4 SRAM pins  latest flop 2.738 ns  earliest pin 2.229 ns (skew 0.509 ns, sg13g2_buf_16)  now 2.229 ns (skew 0.509 ns, sg13g2_buf_16)
    SRAM branch sram_clk_mouth0_tx_clk    4 SRAM pins  latest flop 2.313 ns  earliest pin 1.825 ns (skew 0.488 ns, sg13g2_buf_16)  now 1.825 ns (skew 0.488 ns, sg13g2_buf_16)
    SRAM branch sram_clk_mouth1_tx_clk    4 SRAM pins  latest flop 2.313 ns  earliest pin 1.601 ns (skew 0.712 ns, sg13g2_buf_16)  now 1.672 ns (skew 0.641 ns, sg13g2_buf_8)
    SRAM branch sram_clk_mouth2_tx_clk    4 SRAM pins  latest flop 2.313 ns  earliest pin 1.699 ns (skew 0.614 ns, sg13g2_buf_16)  now 1.699 ns (skew 0.614 ns, sg13g2_buf_16)
    direct fix: 5 slew or capacitance drivers, 2 slow drivers     (as in route-06)
    [INFO RSZ-0038] Inserted 14 buffers in 15 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    fix: 46 nets to route again
    fix: every signal net with two or more pins has a wire
    worst slack max -0.127
    worst slack min 0.032

Round 2, on round 1's extraction (``10_fix.log``), found every branch
within 0.65 ns (largest ``sram_clk_mouth2_tx_clk`` at 0.616 ns, then
``sram_clk_mouth1_tx_clk`` at 0.619 ns on the routed wires) and repaired
setup as in route-06::

    direct fix: sg13g2_buf_4 fix_direct_1 after _50135_/Y
    [INFO RSZ-0038] Inserted 4 buffers in 9 nets.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    fix: 13 nets to route again
    fix: every signal net with two or more pins has a wire
    worst slack max 0.173
    worst slack min 0.032

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-06 (signoff-05)
     - route-08 (signoff-08)
   * - clock skew at slow, own report: ``rx_clk`` / ``tx_clk`` (ns)
     - 0.702 / 0.716 (miss)
     - 0.603 / 0.619
   * - earliest ``tx_clk`` pin at slow (ns)
     - 1.598 (``u_lb1_ram2`` ``B_CLK``)
     - 1.696
   * - setup slack at slow (ns)
     - +0.177
     - +0.173
   * - hold slack at slow / typical / fast (ns)
     - +0.273 / +0.144 / +0.042
     - +0.174 / +0.088 / +0.032
   * - cell area (um2)
     - 928,918
     - 928,853
   * - verdict
     - SIGNOFF PASS; own clock report FAIL at slow
     - SIGNOFF PASS; own checks pass

Antennas by a stricter deck
---------------------------

Sign-off's antenna check passes both layouts (signoff-08, signoff-09). The
kit's antenna deck, made stricter so that a diode counts only where the
layers built so far join it to the gate (the edits that the sign-off
command's help gives), was run with KLayout on the two final GDS files of
the clean clone (8 and 10 minutes), first by hand and then as ``make
antenna-strict``, added at 094cd39, which makes the copy of the deck at run
time and summarizes its database with ``scripts/antenna_report.py``
(``make antenna-strict`` ran on route-07's GDS and gave the base's lines
below; its first try failed on a relative report path, as a deck that
cannot write its database must). It marks each gate twice, once for each
of its two gate polygons::

    base (route-08):   ANTENNA REPORT: 4 gate polygons marked, largest cumulative ratio 205.5
      (1040.17, 742.95) um  205.5  first marked by Ant.b_Metal3   u_lb1_ram0, inside the SRAM
      (709.41, 1310.04) um  200.3  first marked by Ant.b_Metal4   _57444_ (sg13g2_o21ai_1)
    final (final-04):  ANTENNA REPORT: 12 gate polygons marked, largest cumulative ratio 261.0
      (1836.53, 709.35) um  261.0  first marked by Ant.b_Metal3   u_lb1_ram2, inside the SRAM
      (1057.85, 1272.82) um 211.9  first marked by Ant.b_Metal3   u_lb2_ram0, inside the SRAM
      four cell inputs at 200.2 to 200.6 (Ant.b_Metal4)

The limit is 200. The help lets a ratio up to 220 stand; the final
revision's 261.0, on an SRAM input of ``u_lb1_ram2``, is over that and
stays open: its fix, a diode beside the SRAM pin joined on the lowest
layer, was not run. route-06 and final-03 gave the same marks (the probe
was first run on their GDS files).
