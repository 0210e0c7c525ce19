signoff-02: the whole sign-off run of the base revision at the frozen outline
=============================================================================

Run: ``signoff run signoff/nipissing_rpt.toml -j 6 --record`` on route-04's
layout (fill and GDS at 24fa689), with the project's own checks after it, in
the clone that built the layout. The clone has no locked copy beside it, so
the lock check was not applicable there; it runs in CI and passes. Started 07:15,
functional checks and timing done by 07:43, DRC last.

Verdict and items
-----------------

::

    PASS  design, size, structure, placement, equiv, grid, parasitics, corners,
          crossings, bench, lvs, constrained, exceptions, sdc, macros, coverage,
          power, gatesim, rtl, ir, mutants
    FAIL  antenna      pending/nets: nothing fails under the pending row: remove the row
    OPEN  electrical   12 of 19 items passed
    FAIL  slack        39 of 44 items passed
    FAIL  clocks       pending/slew/*/typ_1p20V_25C: nothing fails under the pending row: remove the row
    FAIL  routing      5 of 10 items passed
    FAIL  drc          3 of 9 items passed (M2.d 37,194, M3.d 5,816, M4.d 2,067, M2.a 3, M2.b 2)
    FAIL  record       pending/run: nothing fails under the pending row: remove the row
    SIGNOFF FAIL nipissing_rpt (not signed off): 22 passed; failed: routing, antenna, drc,
          slack, clocks, record; open: electrical

Antennas, functional hold at every corner, clock-pin slew, NW.b1 and the
record are now met: their signoff-01 rows stood in the pending list and
failed only for being stale. They are removed. The run wrote 18 figures to
``runs/signoff.csv``.

What still fails
----------------

- Setup at slow, -0.685 ns on 21 of 15,447 endpoints, in the re-framer's
  gather (``in_first`` to ``gather_crc_word``). The path has an
  ``sg13g2_buf_1`` that the ECO's slew repair put on a long wire, driving
  322 fF with 2.0 ns of slew, and an ``a221oi_1`` into 72 fF (1.45 ns of
  slew). The ECO's own extraction, with the same rules and scaling, gave
  +0.012 ns for the whole design after its route; the difference is not
  explained yet.
- Removal in shift mode, -0.039 ns at fast on ``tx_rst_n`` into the tx reset
  synchronizer. Shift mode times the reset port like a scan input, while the
  flow's constraints false-path its removal as the functional mode does, so
  no repair saw it.
- Slew on 8 pins at slow (SRAM write data inputs, worst 0.679 ns against
  0.595 ns) and capacitance on up to 10 (worst 365 fF, the ECO's wire
  buffers).
- Five scan ports reach a flop with no buffer. Placement buffers every port,
  but the chains are stitched afterwards, straight to the ports.
- Routing rules: 9,534 markers, 9,531 of them minimum area (7,844 on Metal2,
  1,248 on Metal3, 439 on Metal4). The router's minimum-area patches are in
  ``10_route.odb`` and missing from ``10_eco.odb`` for the same nets (net
  ``_00003_``: a Metal1 to Metal3 via stack at 84.48, 1395.66 um with a
  patch before the ECO and none after), although the ECO's detailed route
  reported no violation in its own session. The ECO's route, after its
  incremental global route, wrote back wires of nets that it did not touch
  without their patches.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-01 (route-01, 424 rows)
     - signoff-02 (route-04, frozen outline)
   * - setup slack, slow (ns)
     - -0.141
     - -0.685
   * - hold slack, functional, fast (ns)
     - -0.112
     - +0.030
   * - clock latency / register skew / port skew (ns)
     - 2.246 / 0.556 / 0.325
     - 2.252 / 0.496 / 0.255
   * - clock-pin slew, typical (ps)
     - 169.6
     - 49.2
   * - antenna nets
     - 18
     - 0
   * - DRC markers
     - 528 (NW.b1)
     - 45,082 (minimum area)
   * - IR drop
     - 0.19%
     - 0.16% (1.93 mV)
   * - power, typical (mW)
     - 64.4
     - 63.8
   * - cell area (um2) / placed cells
     - 912,211 / 48,495
     - 927,830 / 50,103
   * - wire length (m)
     - 4.24
     - 4.49
   * - coverage, lines / branches
     - 99.8% / 98.2%
     - 99.8% / 98.2%
   * - mutants
     - 26 of 30, 16 of 20
     - 29 of 30, 19 of 20

Own checks on the same layout, all pass: four-state check; scan shift (8
chains, 7,312 flops); floorplan and utilization check on the routed layout
(49.7%, within 48 to 50%); and each check's ``-bad`` case was rejected. The
clock report passes at slow, typical and fast on the routed and extracted
tree::

    clock rx_clk   corner slow sinks  4276 (12 SRAM)  insertion 2.632 ns  earliest 1.952 ns  skew 0.681 ns  PASS
    clock tx_clk   corner slow sinks  2633 (12 SRAM)  insertion 2.395 ns  earliest 1.946 ns  skew 0.449 ns  PASS
    clock ring_clk corner slow sinks   427 ( 0 SRAM)  insertion 1.790 ns  earliest 1.522 ns  skew 0.268 ns  PASS
    clock rx_clk   corner fast sinks  4276 (12 SRAM)  insertion 1.147 ns  earliest 0.857 ns  skew 0.290 ns  PASS
    clock tx_clk   corner fast sinks  2633 (12 SRAM)  insertion 1.030 ns  earliest 0.867 ns  skew 0.163 ns  PASS

The SRAM clock pins are now the earliest sinks of each clock (``A_CLK`` of
``u_lb0_ram1``, ``B_CLK`` of ``u_lb0_ram2``), as the branches intend; in
signoff-01 they were the latest, 0.4 ns after the estimate.

Not run in this record: the release bars, and the lock check in this clone.
