signoff-01: first whole sign-off run
=====================================

Run: ``signoff run signoff/nipissing_rpt.toml -j 6`` from a clean clone of
c679e68, on the layout of route-01 (424 rows): the detailed route of
d05b5f7, then fill and final of c679e68. Both modes, the
slow, typical and fast corners, the project's own checks after it, on the
same files. 58 minutes.

Verdict::

    SIGNOFF FAIL nipissing_rpt (not signed off): 23 passed; failed: antenna, drc, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable only because the clone stood outside the project
folder. Every failed item stands in ``signoff/pending``.

Passed
------

design, size, structure, equiv (with ``scan_en`` at 0; the 72 cloned clock
gates included), placement, grid, routing (0 router markers), macros, power,
coverage (99.8% of lines, 98.2% of branches), crossings (13 of 13), parasitics,
corners, lvs (the SRAMs as the kit's black boxes), bench (17 of 17), exceptions,
constrained, sdc, ir, gatesim (24 of 24), rtl, mutants (26 of 30, 16 of 20) and
goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, slow / typical / fast (ns)
     - -0.141 / +1.673 / +2.610
   * - setup WNS, shift, slow (ns)
     - +0.115
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.003 / -0.052 / -0.112
   * - clock latency, skew at registers (ns)
     - 2.246, 0.556
   * - port skew (ns)
     - 0.325
   * - clock-pin slew at typical (ps)
     - 169.6
   * - static IR drop
     - 0.19%, 2.28 mV
   * - power at typical, bench workload (mW)
     - 64.4 (clock 25.8)
   * - die, core (um2)
     - 3,926,304, 3,852,682
   * - standard cells, placed (um2)
     - 912,211, 48,495 cells
   * - wire, vias
     - 4,239,896 um, 333,751
   * - DRC markers
     - 528

Failed
------

- **antenna**: 18 nets, all write data and write address nets to the SRAMs,
  on Metal4 (worst ratio 310.7 on ``buf_wr_addr[18]``, limit 200). The global
  route's antenna repair had left none; the detailed route made longer Metal4
  runs.
- **drc**: 528 markers of ``NW.b1`` (1.8 um of PWell between NWells of
  different nets), along the two 0.42 um gaps between back-to-back SRAMs at
  y = 542 and 1076 um. The macros' NWell reaches their back edge. The frozen
  outline stands the pairs 2.0 um apart.
- **slack**: setup -0.141 ns at slow on 3 of 15,256 endpoints (``in_valid`` of
  the gather to ``gather_crc_word``); hold -0.052 ns at typical on 4 endpoints
  and -0.112 ns at fast on 14, all SRAM address and data inputs, whose hold
  time (0.46 ns at fast) meets a clock branch that arrives up to 0.35 ns late.
- **electrical**: slew on 44 pins and capacitance on 58 pins over their limits
  at slow (worst 466.7 fF on ``u_tx.g_reader[1].u_reader.video_count[3]_reg/Q``
  and ``u_rx.g_writer[2].u_writer.commit_reg/Q``, limit 300 fF), fewer at the
  other corners. These are long nets, repaired on the global route's estimate,
  which loads them less than the extracted wires.
- **clocks**: clock-pin slew of 169.6 ps at typical on 4 ``ring_clk`` flops,
  limit 150 ps.
- **record**: ``runs/signoff.csv`` has no row yet.

Own checks
----------

Run from the same clone on the same files (``make -o`` keeps make from
rebuilding them):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``xcheck``, ``xcheck-bad``
     - pass; the missing tx reset was reported
   * - ``scan-shift``, ``scan-shift-bad``
     - 8 chains, 7,236 flops, pass (53 s); the short chain 6 was reported
   * - ``clock-report``
     - fail at slow: rx_clk 2.701 / 0.735 ns, tx_clk 3.161 / 1.034 ns, ring_clk 1.799 / 0.426 ns; pass at fast (1.147 / 0.288, 1.484 / 0.574, 0.770 / 0.160)
   * - ``clock-report-bad``
     - the 0.01 ns skew limit was rejected
   * - ``check-final``
     - fail: utilization 47.1%, outside 48 to 50%; every other target met
   * - ``check-final-bad``
     - the layout with rows removed was rejected
   * - ``compare-frozen-bad``
     - the moved pin and macro were rejected

Three of our own scripts could not judge a routed layout at first, and were
fixed before the figures above were taken:

- ``scripts/clock_report.tcl`` extracted the routed wires but never read them
  into the timer (``Found 48363 unannotated drivers``), so its first figures
  (rx_clk 1.924 / 0.761 ns) had no wire delay. It now writes and reads a SPEF,
  with the kit's via resistances and sign-off's capacitance spread.
- ``scripts/check_floorplan.tcl`` stopped on ``$wire getShapes``, which dbWire
  lacks (``Invalid method``); it now reads wires with ``odb::dbWireDecoder``.
- The same script followed each scan chain from Q straight to the next SCD,
  and lost the chain at the first hold buffer or buffer tree; it now searches
  the buffer tree.

The latest clock arrivals on the routed tree are SRAM clock pins
(``u_lb2_ram0.u_macro/B_CLK`` at 3.161 ns, ``u_lb1_ram3.u_macro/A_CLK`` at
2.701 ns), whose branches the balancer padded against the placement estimate.
The estimate put them within the limits (cts-03).
