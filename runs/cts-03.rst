cts-03: split clock groups
===========================

Runs: the stitched databases of place-03 variant 5 (the trials) and of
variant 6 at 93bd930 (the stage), with ``flow/clock_groups.tcl`` in the clock
tree stage. Trials were measured before repair by a script with both corners
in one session, which agrees with the clock report at the slow corner. The
stage is measured by ``make clock-report``, one corner per session.
``NUM_THREADS`` 2 for the trials, 6 for the stage.

Diagnosis
---------

cts-02 left three causes, and the trials found two more:

- The free flops of rx_clk stand at both ends of the die, so the register
  tree's root lands in the middle (1109, 843 um). Some east clusters hung on
  west branches; one leaf went from (520, 1187) to (2162, 1467) through a
  wire buffer and added 0.9 ns.
- The root tree of the gates and SRAM pins had 133 sinks and five levels,
  with about 2,590 um of wire a sink. An east writer gate was fed from a west
  leaf through 1.9 mm of wire.
- A gate whose flops span a channel (capture, writer staging, held rows) has
  a subtree of 0.7 to 1.4 ns, and the balancer pads everything else to match.

The stock tool already places each gate at its flops' centroid and splits a
few in two (``clonenet_1_*``), so moving gates ourselves changed nothing.

Construction
------------

Before the tree is built:

1. Each gate's flops are split in halves across the longer side of their box,
   at the widest gap in the middle half, until a part spans at most 600 um
   (half perimeter). Each part after the first gets a clone of the gate, on
   the same clock, enable and test enable, at the part's centroid (72 clones).
2. The free flops of each clock are split the same way, and each part hangs
   on an ``sg13g2_buf_16`` at its centroid (21 on rx_clk, 14 on tx_clk, 4 on
   ring_clk).
3. The root's sinks other than SRAM pins are grouped within 1,000 um under one
   buffer each (8 on rx_clk, 4 on tx_clk).

After the tree, 32 clock nets drove more than eight loads, the kit's fanout
limit (25 in the stock tree). Their loads are split by place into parts of
eight behind a buffer of the driver's kind. ``repair_design`` runs before
timing repair, because a cloned gate's enable reaches parts a channel away
unbuffered: one ``sg13g2_a21oi_1`` drove 0.33 pF with a 4.2 ns slew and the
gating check missed by 1.45 ns.

Result
------

Trials on variant 5, slow corner, before repair except where stated:

.. list-table::
   :header-rows: 1

   * - variant
     - rx_clk insertion / skew (ns)
     - tx_clk insertion / skew (ns)
     - after repair: WNS / TNS / hold (ns)
   * - stock tree
     - 3.314 / 0.765
     - 2.831 / 0.845
     - -0.449 / -1.070 / +0.050
   * - groups of 600 um
     - 3.180 / 0.562
     - 2.573 / 0.537
     - -1.650 / -5.253 / +0.049
   * - groups, buffer distance 200 um
     - 3.464 / 0.389
     - 3.003 / 0.714
     - not run
   * - groups, regions of 700 um
     - 3.025 / 0.670
     - 2.776 / 0.608
     - -0.651 / -5.482 / +0.050
   * - groups, regions of 1,000 um
     - 2.830 / 0.554
     - 2.775 / 0.604
     - -1.454 / -4.635 / +0.050
   * - same, with ``repair_design`` first
     - 2.830 / 0.554
     - 2.775 / 0.604
     - +0.101 / 0 / +0.050

The stage on variant 6, with the fanout split, after repair::

    clock rx_clk   corner slow sinks  4263 (12 SRAM)  insertion 2.830 ns  earliest 2.252 ns  skew 0.578 ns  PASS
    clock tx_clk   corner slow sinks  2586 (12 SRAM)  insertion 2.818 ns  earliest 2.164 ns  skew 0.654 ns  PASS
    clock ring_clk corner slow sinks   411 ( 0 SRAM)  insertion 2.107 ns  earliest 1.915 ns  skew 0.192 ns  PASS
    clock rx_clk   corner fast sinks  4263 (12 SRAM)  insertion 1.481 ns  earliest 1.280 ns  skew 0.201 ns  PASS
    clock tx_clk   corner fast sinks  2586 (12 SRAM)  insertion 1.519 ns  earliest 1.155 ns  skew 0.365 ns  PASS
    clock ring_clk corner fast sinks   411 ( 0 SRAM)  insertion 1.300 ns  earliest 1.091 ns  skew 0.209 ns  PASS
    worst slack max 0.092
    worst slack min 0.050

The same stage without the groups (93bd930) gave rx_clk 3.314 / 0.765 ns
and tx_clk 2.831 / 0.845 ns at the slow corner, WNS -0.455 ns.

Not checked
-----------

- Two root buffers at the clock pins (rx_clk 3.281 / 0.703 ns) and trimming
  the delay buffers above the SRAM pins (rx_clk 3.082 / 0.504 ns, measured
  without rebuilding the tree) were tried and left out.
- Macro clustering of 8 within 100 to 300 um changed nothing.
- Every figure here rests on placement estimates; the routed tree is
  measured in route-01.
- The equivalence of a netlist with cloned gates is judged by the whole
  sign-off run.
