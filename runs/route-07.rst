route-07: the SRAM clock branches delayed by a buffer ahead of the mouth (trial)
================================================================================

Run: the fix stage of d36d2c4 (``make fix fill final NUM_THREADS=6``) from
route-06's ``10_eco.odb`` in the main checkout's build folder, then ``make
base-signoff`` (signoff-07). The stages up to the ECO are route-06's.

Why
---

route-06's layout missed the specification's 0.7 ns clock skew at the slow
corner in the project's clock report: ``rx_clk`` 0.702 ns and ``tx_clk``
0.716 ns, each from an SRAM clock pin (early) to a flop (late). The SRAM
clock branches are tapped from the tree at the clock tree stage on the
placement estimate; the tx branch of channel mouth 1 found no tap late
enough and was built to 1.609 ns against its 1.777 ns target. On
route-06's extracted tree at slow, per branch (``SRAM branch`` lines of the
fix stage, earliest SRAM clock pin against the clock's latest flop)::

    sram_clk_mouth0_rx_clk   earliest pin 2.078 ns  latest flop 2.738 ns  skew 0.660 ns
    sram_clk_mouth1_rx_clk   earliest pin 2.040 ns  latest flop 2.738 ns  skew 0.699 ns
    sram_clk_mouth2_rx_clk   earliest pin 2.229 ns  latest flop 2.738 ns  skew 0.509 ns
    sram_clk_mouth0_tx_clk   earliest pin 1.825 ns  latest flop 2.313 ns  skew 0.488 ns
    sram_clk_mouth1_tx_clk   earliest pin 1.601 ns  latest flop 2.313 ns  skew 0.712 ns
    sram_clk_mouth2_tx_clk   earliest pin 1.699 ns  latest flop 2.313 ns  skew 0.614 ns

The branches' SRAM inputs had hold to spare at fast (0.111 to 0.200 ns on
mouths 0 and 1 of ``rx_clk``, 0.35 ns and more on mouth 1 of ``tx_clk``),
and the read paths from the SRAMs 1.3 ns of setup at slow, so the branches
can come later without a new clock tree.

What was tried
--------------

The fix stage, on the extracted wires before its repair, put an
``sg13g2_buf_4`` ahead of the mouth buffer of each branch more than
0.65 ns before its clock's latest flop (three branches). After the stage's
two rounds the project's clock report passed at every corner::

    clock rx_clk   corner slow  insertion 2.741 ns  earliest 2.140 ns  skew 0.601 ns  PASS
    clock tx_clk   corner slow  insertion 2.314 ns  earliest 1.699 ns  skew 0.615 ns  PASS

and setup was +0.244 ns, hold +0.032 ns on the stage's own extraction.

signoff-07 (``make base-signoff``, ``-j 6``, 30 minutes) failed on one
open net::

    FAIL  routing      fail opens: 1 of 49383 signal nets open: fix1_clock_delay_3_net27245
                       (sram_clk_mouth1_tx_clk/A on Metal1 at 2196.770 803.045 um does not reach fix1_clock_delay_327246/X)
    FAIL  parasitics   1 of 48999 loaded nets have no or partial parasitics (unrouted or open?): fix1_clock_delay_3_net27245
    FAIL  lvs          fix1_clock_delay_3_net27245 is in 2 pieces
    SIGNOFF FAIL nipissing_rpt (not signed off): 27 passed; failed: routing, lvs, parasitics

The new net between the inserted buffer and the mouth of ``tx_clk``'s
mouth 1 had no wire at all in the database; the same nets of the two
``rx_clk`` branches were routed. The cause was not pinned down: the
stage made these nets before its incremental global route started, but so
it made the direct fixes' nets, which were routed. Nothing in the stage
checked that every net it made had a wire. Every other check passed, the own checks
too (scan shift, four-state, floorplan, and the clock report above).

What changed (b7fd225)
----------------------

- The branch is slowed by a weaker mouth buffer, one size at a time
  (``sg13g2_buf_16`` to ``sg13g2_buf_8`` to ``sg13g2_buf_4``), which makes
  no new net; the mouth keeps its nets, so the branch is timed on its
  extracted wires throughout. Measured on route-06's ECO database: one
  size down gives 66 to 71 ps at slow, with 0.16 to 0.18 ns of slew on the
  channel net.
- After its detailed route the stage stops on any signal net with two or
  more pins and no wire. Run on this trial's ``10_fix.odb`` the test
  finds the open, and on final-03's it finds none::

      UNROUTED 1: fix1_clock_delay_3_net27245      (route-07, 10_fix.odb)
      UNROUTED 0:                                  (final-03, 10_fix.odb)

The layout built with this change is route-08.
