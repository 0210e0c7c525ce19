signoff-10 to signoff-15: both revisions at 733ffc2, in place and from a clean clone
====================================================================================

Four whole sign-off runs judged the layouts of 733ffc2, each the ``signoff
run`` step of ``make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record``:

.. list-table::
   :header-rows: 1

   * - run
     - revision, layout
     - where
     - verdict
   * - signoff-10
     - base, route-09
     - main checkout, beside the locked limits
     - SIGNOFF PASS nipissing_rpt: 29 passed, lock included
   * - signoff-11
     - final, final-05
     - main checkout, beside the locked limits
     - SIGNOFF PASS nipissing_rpt_final: 30 passed, lock included
   * - signoff-12
     - base, route-10
     - clean clone, empty build folder
     - SIGNOFF PASS nipissing_rpt: 28 passed; lock not applicable
   * - signoff-13
     - final, final-06
     - clean clone, empty build folder
     - SIGNOFF PASS nipissing_rpt_final: 29 passed; lock not applicable

In the clean clone the lock check had no locked copy beside it
(``N/A lock: nothing was compared``). Each pair wrote ``runs/signoff.csv``;
the two files are identical, figure for figure, for both revisions. The
commit's ``runs/signoff.csv`` is signoff-12's and signoff-13's.

signoff-14 and signoff-15 ran the bench checks again on d3f6e5f, which
adds a check to test=reset_tx (below).

Base revision (signoff-10, signoff-12)
--------------------------------------

signoff-12's lines::

    PASS  design, size, structure, equiv, antenna, crossings, power, placement,
          routing, lvs, coverage, grid, parasitics, electrical, corners, slack,
          ir, macros, bench, constrained, clocks, exceptions, sdc, gatesim,
          rtl, mutants, drc, goals
    N/A   lock (no locked copy in the clone), rebuilt (no view listed),
          frozen (the configuration freezes nothing), levels (no hardened
          block), faults (none listed), record (18 figures written)
    SIGNOFF PASS nipissing_rpt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures::

    setup slack        +0.029 ns at slow (func); typical +1.944, fast +2.731; shift +6.346 at slow
    hold slack         +0.191 / +0.099 / +0.041 ns at slow / typical / fast (func); +0.079 ns (shift, fast)
    clock              latency 2.300 ns, register skew 0.573 ns, pin slew 52.5 ps at typical
    port skew          0.313 ns (largest, rx_clk at slow), limit 0.5
    DRC                0 markers; router rule markers 0; LVS pass; antennas 0
    IR drop            0.243% (2.911 mV), VDD at 341 and VSS at 320 feed points
    power              63.9 mW at typical, bench workload
    cells              50,324 placed, 930,277 um2; 30,716 logic and 37,275 cells at synthesis
    wire length        4.109 m, 343,527 vias
    bench              17 of 17; rx 14.745 Gb/s, tx 14.723 Gb/s, local latency 5 cycles
    coverage           99.8% of lines, 98.2% of branches
    mutants            29 of 30, 19 of 20 (survivors 18 and 90)

The five worst setup paths at slow all start at
``u_tx.u_reframer.stage_4[3]_reg`` and end at ``gather_crc_word`` bits of
the re-framer (slack 0.0291, 0.1094, 0.1428, 0.1726 and 0.1981 ns, to bits
126, 120, 125, 123 and 122). The worst path's data runs through a chain of
placement buffers, six of them ``sg13g2_buf_1`` in series
(``place21637`` to ``place21642``), and ends at ``place20127``
(``sg13g2_buf_1``, 95.4 fF, 0.606 ns slew)::

     4  368.4367    0.2777    0.3406    4.8501 ^ place21644/X (sg13g2_buf_8)
     4   75.6833    0.2497    0.6399    5.4900 ^ fanout27256/X (sg13g2_buf_2)
     ...
     2   95.3534    0.6060    0.5665    9.8336 ^ place20127/X (sg13g2_buf_1)
                                        9.8875   data required time
                                       -9.8584   data arrival time
                                        0.0291   slack (MET)

The worst hold path at fast is write data into ``u_lb1_ram3``
(``A_DIN[25]``). Over signoff-08, hold rose by 0.009 to 0.017 ns at each
corner and setup fell by 0.144 ns (route-09.rst).

Own checks, in the same ``make signoff``::

    XCHECK PASS                                      xcheck-bad: the missing tx reset was reported
    SCAN PASS: 8 chains, 7312 flops shifted (24 s)   scan-shift-bad: the short chain 6 was reported
    clock rx_clk   corner slow sinks  4276 (12 SRAM)  insertion 2.744 ns  earliest 2.142 ns  skew 0.601 ns  PASS
    clock tx_clk   corner slow sinks  2633 (12 SRAM)  insertion 2.322 ns  earliest 1.687 ns  skew 0.635 ns  PASS
    clock ring_clk corner slow sinks   427 ( 0 SRAM)  insertion 1.840 ns  earliest 1.626 ns  skew 0.214 ns  PASS
    CLOCK PASS at slow, CLOCK PASS at typ, CLOCK PASS at fast
    clock-report-bad: the 0.01 ns skew limit was rejected
    FLOORPLAN PASS (check-final)                     check-final-bad: the layout with rows removed was rejected
    check-floorplan-bad: the damaged floorplan was rejected
    compare-frozen-bad: the moved pin and macro were rejected

The earliest ``tx_clk`` pin at slow is ``B_CLK`` of ``u_lb2_ram3``.

What the run left out, by its own notes: equivalence compared with
``scan_en`` = 0 only, and not the scan outputs; the SRAMs are black boxes in
LVS, in DRC and in the crossing search; the shift mode was not searched for
crossings; ``rx_rst_n``'s crossing is listed with a reason and not verified;
the router's checker skips some ``LEF58_ENCLOSURE`` rules of the kit's LEF;
the crossing search checks structure only, leaving Gray coding and data
stability to the bench; DRC did not check density; power has no glitch
component.

Final revision (signoff-11, signoff-13)
---------------------------------------

signoff-13's verdict line::

    SIGNOFF PASS nipissing_rpt_final: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``frozen`` compared pins, pin order and outline against route-10's
``5_pdn.odb``, the start database that the [frozen] table names. Figures::

    setup slack        +0.084 ns at slow; typical +1.718, fast +2.600; shift +6.216 at slow
    hold slack         +0.153 / +0.114 / +0.025 ns at slow / typical / fast (func); +0.044 ns (shift, fast)
    clock              latency 2.290 ns, register skew 0.488 ns, pin slew 44.1 ps at typical
    port skew          0.246 ns (largest), limit 0.5
    DRC                0 markers; router rule markers 0; LVS pass; antennas 0
    IR drop            0.151% (1.817 mV)
    power              65.6 mW at typical, bench workload
    cells              55,352 placed, 1,017,953 um2; 34,672 logic cells at synthesis
    wire length        4.458 m, 379,592 vias
    coverage           99.84% of lines, 98.42% of branches
    mutants            30 of 30, 19 of 20 (survivor 90)

The worst hold path at fast is write data into ``u_lb2_ram3``
(``A_DIN[2]``). The run's notes are the base's.

Own checks and the comparison, in the same ``make signoff``::

    XCHECK PASS
    SCAN PASS: 8 chains, 7883 flops shifted (28 s)
    clock rx_clk   corner slow sinks  4741 (12 SRAM)  insertion 2.728 ns  earliest 2.147 ns  skew 0.581 ns  PASS
    clock tx_clk   corner slow sinks  2633 (12 SRAM)  insertion 2.404 ns  earliest 1.964 ns  skew 0.440 ns  PASS
    clock ring_clk corner slow sinks   533 ( 0 SRAM)  insertion 2.059 ns  earliest 1.712 ns  skew 0.348 ns  PASS
    CLOCK PASS at slow, CLOCK PASS at typ, CLOCK PASS at fast
    FLOORPLAN PASS (check-final: utilization 54.6%, reported only)
    compared die and core area, 780 rows, 565 pins, 12 macros, 44606 wires
    FROZEN PASS                                      (route-10 against final-06)

In the clean clone, ``make signoff`` ran from 14:55 to 18:14 and exited 0:
the base's layout took 1 hour 33 minutes and its sign-off run 29 minutes,
the final revision's layout 1 hour 40 minutes and its sign-off run 93
minutes.

Bench checks again at d3f6e5f (signoff-14, signoff-15)
------------------------------------------------------

d3f6e5f adds to test=reset_tx a check of the ``rx_clk`` edge at which rx
reopens after a tx reset (``bco_valid`` must rise at the twelfth edge after
tx lowers ``down``, not before). It was first seen to fail on the control
mutant 90 made by hand::

    ERROR bco_valid high after rx_clk edge 11 after tx lowered down, rx opens at edge 12
    BENCH FAIL: 1 errors

Both runs are ``signoff run ... --only lock,design,bench,coverage,mutants,gatesim``
in a clone at d3f6e5f whose build folder is route-10's and final-06's (the
final revision's sources made again by ``make final-src``), side by side,
``-j 4`` and ``-j 5``. The lock was not applicable there; it passed at the
release's last commit in the main checkout (``--only lock``, both
revisions)::

    signoff-14 (base)    PASS design, coverage, bench (17 of 17), gatesim (24 of 24), mutants
                         lines 99.8%, branches 98.2%
                         all: 96.7%, 29 of 30 (survivor 18); control: 100.0%, 20 of 20
    signoff-15 (final)   PASS design, bench (17 of 17), coverage, mutants, gatesim (24 of 24)
                         lines 99.84%, branches 98.42%
                         all: 100.0%, 30 of 30; control: 100.0%, 20 of 20

Both end ``SIGNOFF PARTIAL`` (not signed off), as any run with ``--only``
does; the layouts' whole runs are signoff-12 and signoff-13. signoff-15
took 62 minutes, most of it Verilator's builds.
