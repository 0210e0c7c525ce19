signoff-08 and signoff-09: both revisions' whole sign-off runs in make signoff
==============================================================================

Both runs are the ``signoff run`` steps of ``make signoff NUM_THREADS=6
SIGNOFF_FLAGS=--record`` in the clean clone of route-08 (b7fd225; see
route-08.rst for how the clone was made): signoff-08 is ``signoff run
signoff/nipissing_rpt.toml -j 6 --record`` on route-08, signoff-09
``signoff run signoff/nipissing_rpt_final.toml -j 6 --record`` on final-04,
side by side. ``runs/signoff.csv`` is the file that the two runs wrote.

The lock
--------

The clone lay in a folder with no locked copy of the limits beside it, so
in both runs the lock check was not applicable (``N/A lock``: nothing was
compared).

The lock check was then run on its own at b7fd225 in a checkout that has
the locked copy beside it (``signoff run ... --only lock``, its own
``--out``)::

    PASS  lock         2 of 2 items passed, 0 s        (nipissing_rpt)
    PASS  lock         2 of 2 items passed, 0 s        (nipissing_rpt_final)

signoff-08 (base, route-08)
---------------------------

26 minutes, beside the final revision's layout::

    PASS  design, size, structure, equiv, grid, antenna, crossings, macros,
          placement, power, parasitics, electrical, corners, slack,
          exceptions, constrained, clocks, sdc, coverage, bench, lvs,
          routing, gatesim, ir, rtl, mutants, drc, goals
    N/A   lock (above), frozen (the configuration freezes nothing), rebuilt
          (no view is listed), levels (no hardened block), faults (none
          listed), record (figures written to runs/signoff.csv, not compared)
    SIGNOFF PASS nipissing_rpt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures::

    setup slack        +0.173 ns at slow (func); typical +1.943, fast +2.731; shift +6.346 at slow
    hold slack         +0.174 / +0.088 / +0.032 ns at slow / typical / fast (func);
                       +0.273 / +0.165 / +0.080 ns (shift)
    clock              latency 2.297 ns, register skew 0.574 ns, pin slew 53.3 ps at typical
    port skew          0.315 ns (largest, rx_clk at slow), limit 0.5
    DRC                0 markers; router rule markers 0; LVS pass; antennas 0
    IR drop            0.243% (2.911 mV), VDD at 341 and VSS at 320 feed points
    power              63.9 mW at typical, bench workload (clock 25.2 mW)
    cells              50,067 placed, 928,853 um2; 30,716 logic and 37,275 cells at synthesis
    wire length        4.105 m, 343,173 vias
    bench              17 of 17; rx 14.745 Gb/s, tx 14.723 Gb/s, local latency 5 cycles
    coverage           99.8% of lines, 98.2% of branches
    mutants            29 of 30, 19 of 20 (survivors 18 and 90)

Against signoff-05 (route-06), hold fell from +0.273 / +0.144 / +0.042 ns
to +0.174 / +0.088 / +0.032 ns. At every corner the worst hold path is now
write data into ``u_lb1_ram3`` (``u_rx.g_writer[1].u_writer.g_stage[1].data[121]_reg``
to its ``A_DIN``), on the ``rx_clk`` branch of channel mouth 1, one of the
three that the fix stage slowed: on the routed wires their SRAM clock pins
come 0.07 to 0.15 ns later at slow than in route-06. Setup moved from
+0.177 to +0.173 ns.

Own checks, in the same ``make signoff`` (its ``OWN_CHECKS`` loop on
route-08)::

    XCHECK PASS                                      xcheck-bad: the missing tx reset was reported
    SCAN PASS: 8 chains, 7312 flops shifted (20 s)   scan-shift-bad: the short chain 6 was reported
    clock rx_clk   corner slow sinks  4276 (12 SRAM)  insertion 2.742 ns  earliest 2.140 ns  skew 0.603 ns  PASS
    clock tx_clk   corner slow sinks  2633 (12 SRAM)  insertion 2.315 ns  earliest 1.696 ns  skew 0.619 ns  PASS
    clock ring_clk corner slow sinks   427 ( 0 SRAM)  insertion 1.840 ns  earliest 1.626 ns  skew 0.214 ns  PASS
    CLOCK PASS at slow, CLOCK PASS at typ, CLOCK PASS at fast
    clock-report-bad: the 0.01 ns skew limit was rejected
    FLOORPLAN PASS (check-final: utilization 49.8%)  check-final-bad: the layout with rows removed was rejected
    check-floorplan-bad: the damaged floorplan was rejected
    compare-frozen-bad: the moved pin and macro were rejected

What the run left out, by its own notes: equivalence compared with
``scan_en`` = 0 only, and not the scan outputs; the SRAMs are black boxes in
LVS and in the crossing search; the shift mode was not searched for
crossings; ``rx_rst_n``'s crossing is listed with a reason and not verified;
DRC did not check density; power has no glitch component.

signoff-09 (final revision, final-04)
-------------------------------------

75 minutes (02:06 to 03:21), beside signoff-08 and the base's own checks;
most of it Verilator's builds of the bench, coverage, gate-level and mutant
models::

    PASS  design, size, structure, equiv, lvs, frozen, crossings, parasitics,
          corners, electrical, slack, antenna, placement, routing, bench,
          constrained, clocks, sdc, exceptions, drc, coverage, grid, macros,
          gatesim, rtl, mutants, power, ir, goals
    N/A   lock (above), rebuilt (no view listed), levels (no hardened block),
          faults (none listed), record (figures written to runs/signoff.csv)
    SIGNOFF PASS nipissing_rpt_final: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``frozen`` compared pins, pin order and outline against route-08's
``5_pdn.odb``, the start database that the [frozen] table names. The
figures are signoff-06's to the last digit, as final-04 is final-03's
layout::

    setup slack        +0.079 ns at slow; typical +1.715, fast +2.598; shift +6.216 at slow
    hold slack         +0.156 / +0.128 / +0.030 ns at slow / typical / fast (func); +0.046 ns (shift, fast)
    clock              latency 2.291 ns, register skew 0.499 ns, pin slew 44.1 ps at typical
    port skew          0.246 ns (largest), limit 0.5
    DRC                0 markers; router rule markers 0; LVS pass; antennas 0
    IR drop            0.151% (1.817 mV)
    power              65.6 mW at typical, bench workload
    cells              55,168 placed, 1,016,944 um2; 34,672 logic cells at synthesis
    wire length        4.455 m, 379,457 vias
    coverage           99.84% of lines, 98.42% of branches
    mutants            30 of 30, 19 of 20 (survivor 90)

Own checks and the comparison, in the same ``make signoff``::

    XCHECK PASS
    SCAN PASS: 8 chains, 7883 flops shifted (35 s)
    clock rx_clk   corner slow sinks  4741 (12 SRAM)  insertion 2.739 ns  earliest 2.146 ns  skew 0.593 ns  PASS
    clock tx_clk   corner slow sinks  2633 (12 SRAM)  insertion 2.408 ns  earliest 1.963 ns  skew 0.446 ns  PASS
    CLOCK PASS at slow, CLOCK PASS at typ, CLOCK PASS at fast
    FLOORPLAN PASS (check-final)
    compared die and core area, 780 rows, 565 pins, 12 macros, 44606 wires
    FROZEN PASS                                      (route-08 against final-04)

``make signoff`` exited 0 after 199 minutes 36 seconds.
