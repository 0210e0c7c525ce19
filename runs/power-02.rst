power-02: power and area recovery to GDS (attempts a2 and a3), release 1.1
==========================================================================

power-01 found where release 1.0's power and area are and took attempt a1
(shared ties, clock leaves on ``sg13g2_buf_4``, setup margin 0.15 ns) to
global route, where neither revision reached GDS. This record finds the two
causes, mends them in the flow, and takes both revisions through sign-off
with the recovery goals in their sign-off configurations.

Why a1 stopped
--------------

Base, ECO stage. The ECO's incremental global route stopped with GRT-0232.
The same route, run again by hand with ``-allow_congestion`` on a1's routed
database, left the router's congestion markers in the database::

    global route: Vertical congestion, 1 unit(s) at (842.4 748.8) to (849.6 756.0) um
    global route: Vertical congestion, 1 unit(s) at (936.0 842.4) to (943.2 849.6) um
    global route: Vertical congestion, 1 unit(s) at (864.0 842.4) to (871.2 849.6) um
    global route: 3 units of overflow

Each is a gcell with a vertical capacity of 0 and a usage of 1 on an SRAM
edge: the top edge of ``u_lb1_ram0`` (y = 757.2 um) and the bottom edge of
``u_lb1_ram1`` (y = 845.5 um), where the SRAM pins are. Let through (attempt
a2's first ECO), the detailed router refused the congested guides::

    [ERROR DRT-0352] Input route guides are congested.

Final revision, first fix round. The round exited 1 with no message in its
log: OpenROAD writes a Tcl error to its standard output only, and the flow
sent that to ``/dev/null``. Run again by hand with the output kept::

    Error: eco_fix.tcl, 338 fix: 2 nets without a wire after the detailed route: fix1_direct_7_net28057, fix1_direct_6_net28056

The two nets are those of two ``sg13g2_buf_4`` that the round's direct fixes
put after slow drivers (``_40843_/Y`` and ``_45910_/Y``). The direct fixes
came before the router's incremental start, so their new nets were never
handed to the incremental route, got no guide and no wire, and the stage's
unrouted-net check stopped it as it should.

Changes (bde83c2, 9201b68)
--------------------------

- ``flow/incremental_route.tcl``: the ECO and fix stages end their
  incremental route through one procedure that sums and lists the router's
  congestion markers. The ECO, which removes every signal wire and routes
  every net again in detail, then routes every net again globally where
  overflow is left, as the global-route stage does after its repair; the
  fix stage keeps the other nets' wires and may not. Any overflow left, or
  a marker without a figure, stops the stage. On a1's database with the
  check's limit set to 2 it stopped (``incremental route left 3 units of
  overflow, more than 2``); the committed procedure stops at any unit left.
- ``flow/eco_fix.tcl``: the incremental start comes before every edit of
  the round. On a1's ECO database of the final revision the first round
  then routed all 230 touched nets with no overflow, and every signal net
  had a wire.
- ``Makefile``: each OpenROAD stage's standard output goes to
  ``logs/STAGE.out`` beside its log, and its end is shown on failure.
- ``flow/eco_fix.tcl`` (9201b68), clock leaves: route-12's own clock
  report read ``rx_clk`` at slow with 0.713 ns of skew (limit 0.7 ns):

      clock rx_clk   corner slow sinks  4276 (12 SRAM)  insertion 2.882 ns  earliest 2.169 ns  skew 0.713 ns  FAIL
      rx_clk skew 0.713 ns over 0.700 ns (u_rx.u_parser.decoded_data[58]_reg/CLK to u_rx.g_writer[2].u_writer.g_stage[1].data[14]_reg/CLK)

  The earliest sinks are a compact group (the decoder's flops, 2.169 to
  2.172 ns behind ``sg13g2_buf_4`` leaves of one ``sg13g2_buf_16``), the
  latest a tail of leaves on ``sg13g2_buf_4`` between 2.85 and 2.88 ns
  (the writer stages' gated branches and ``rx_clk_group3``). The fix stage
  now sizes up, on the extracted wires, the leaf behind a clock's latest
  sink one step at a time while the skew is over 0.67 ns, and keeps a step
  only if that sink comes earlier. In route-13's first round it took 18
  steps (17 leaves to ``sg13g2_buf_8``, one ``sg13g2_buf_8`` to
  ``sg13g2_buf_16``) and stopped at a leaf already on ``sg13g2_buf_16``::

      clock leaves: rx_clk   skew 0.713 ns, now 0.679 ns after 18 steps (target 0.670 ns)

  The second round read 0.690 ns on the first round's extraction and took
  no step for the same reason. In the final revision (0.616 ns) the stage
  takes no step: its first and second rounds at 9201b68 wrote databases
  identical, byte for byte, to those of bde83c2 (SHA-256 of
  ``10_fix1.odb``, ``10_fix.odb`` and ``final.odb`` compared), so final-08
  and signoff-19 stand for 9201b68.

The global-route stage (``flow/grt.tcl``) still lets up to 10 units of
overflow through to the detailed router, which by DRT-0352 would refuse
them. Every run so far ended that stage at 0 units, and it was left as is,
since a change would rebuild both revisions from global route; it is
listed in the README.

Runs
----

All with ``NUM_THREADS=6``. Stages up to the routed database (synthesis to
``10_route.odb``) are a1's, built with the flow files of 0b14fdb, which
0c29b77 puts back unchanged; the stamps of those stages matched and they
were not run again. The main checkout's build folder was pointed at these
builds for the sign-off runs, so that the lock check had its locked copy.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - route-12
     - bde83c2
     - base from the ECO stage; the ECO's incremental route left the three
       SRAM-edge units, and the full global route 0
     - GDS; fix stage setup +0.217 ns, hold +0.024 ns (flow's extraction)
   * - final-08
     - bde83c2 (and 9201b68, identical)
     - final revision from the ECO stage; incremental route 0 units
     - GDS; fix stage +0.164 ns, +0.049 ns
   * - signoff-18
     - bde83c2, route-12
     - ``make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record``, base part
     - SIGNOFF PASS nipissing_rpt (29 passed, goals 9 of 9); own clock
       report FAIL at slow (rx_clk skew 0.713 ns); other own checks pass
   * - signoff-19
     - bde83c2, final-08
     - the same run, final part
     - SIGNOFF PASS nipissing_rpt_final (30 passed, goals 9 of 9); own
       checks pass
   * - route-13
     - 9201b68
     - base from the fix stage (clock leaves)
     - GDS; fix stage rx_clk skew estimate 0.713 to 0.679 ns (first round), 0.690 ns (second)
   * - signoff-20
     - 9201b68, route-13
     - ``make base-signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS nipissing_rpt (29 passed, goals 9 of 9); every own check passes, clock report rx_clk 0.690 ns at slow

The lock check passed in signoff-18, signoff-19 and signoff-20. The record
check is not applicable in a ``--record`` run; ``runs/signoff.csv`` holds
signoff-20's figures for the base and signoff-19's for the final revision.
The frozen-outline comparison of route-13 with final-08 passed (``compared
die and core area, 780 rows, 565 pins, 12 macros, 44606 wires``, ``FROZEN
PASS``). A whole ``make signoff`` from a clean clone at 9201b68 was not run.

Before and after
----------------

Release 1.0 is route-11 / final-07 (signoff-16, signoff-17; class figures
from ``make power-report``, power-01). Release 1.1 is route-13 (signoff-20)
and final-08 (signoff-19); the base's class areas are from ``make
power-report`` on route-12, whose cells route-13 changes only in 18 clock
leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.0
     - base 1.1
     - final 1.0
     - final 1.1
     - goal
   * - power at typical, bench workload (mW)
     - 63.933
     - 54.169 (-15.3%)
     - 65.578
     - 56.346 (-14.1%)
     - at most 57.5 / 59.0
   * - clock network (mW)
     - 25.190
     - 15.558
     - 
     - 16.191
     - 
   * - sequential (mW)
     - 22.618
     - 22.529
     - 
     - 23.330
     - 
   * - combinational, ties and buffers included (mW)
     - 11.580
     - 11.537
     - 
     - 12.281
     - 
   * - SRAMs (mW)
     - 4.545
     - 4.545
     - 
     - 4.544
     - 
   * - standard-cell area (um2)
     - 930,277
     - 856,270 (-8.0%)
     - 1,017,953
     - 941,811 (-7.5%)
     - at most 884,000 / 967,000
   * - clock network cells, area (um2)
     - 2,713, 102,726
     - 2,714, 55,136 (route-12)
     - 
     - 
     - 
   * - ties, area (um2)
     - 8,013, 58,155
     - 4,377, 31,767
     - 8,283
     - 4,400, 31,933
     - 
   * - signal buffers, area (um2)
     - 7,466, 72,059
     - 7,473, 72,033 (route-12)
     - 
     - 
     - 
   * - setup at slow (ns)
     - +0.029
     - +0.152
     - +0.084
     - +0.164
     - at least +0.10
   * - hold at fast (ns)
     - +0.041
     - +0.027
     - +0.025
     - +0.028
     - at least 0
   * - rx_clk skew at slow, own clock report (ns)
     - 0.601
     - 0.690
     - 0.581
     - 0.642
     - at most 0.7
   * - static IR drop
     - 0.243%
     - 0.186%
     - 0.151%
     - 0.276%
     - at most 3%

Worst paths
-----------

The figures above give the worst slack of release 1.1 but not its paths.
We took them from the sign-off reports of signoff-20 (base, route-13) and
signoff-19 (final, final-08), mode ``func``, setup at slow and hold at
fast, with::

    python3 scripts/worst_paths.py build/signoff-runs/full --run signoff-20
    python3 scripts/worst_paths.py build/signoff-runs/final --run signoff-19

The script takes the path whose slack is the figure that the run recorded
(``setup_slack_func_slow_1p08V_125C_ns`` and
``hold_slack_func_fast_1p32V_m40C_ns`` in ``report.json``, equal to the
worst in ``sta.tsv``), and stops with an error when a report is missing or
cut short or no path has that slack. Clock arrivals are from each clock's
edge with the 5% derates, and skew is capture less launch. A run's
``report.json`` names the design but no run or commit, so we tied the two
folders to the runs by their slacks (+0.152 and +0.027 ns, +0.164 and
+0.028 ns, as in ``runs/signoff.csv``) and by the SHA-256 of ``final.odb``
that each records, which matches the database in the build folder that the
runs used (signoff-18's folder records another one, route-12's).

.. list-table:: signoff-20, nipissing_rpt: worst paths, mode func
   :header-rows: 1

   * - 
     - setup at slow_1p08V_125C
     - hold at fast_1p32V_m40C
   * - path group
     - tx_clk
     - rx_clk
   * - startpoint
     - ``u_tx.u_reframer.u_gather.in_first_reg`` (sg13g2_sdfrbpq_1)
     - ``u_rx.g_writer[1].u_writer.g_stage[0].data[91]_reg`` (sg13g2_sdfrbpq_1)
   * - endpoint
     - ``u_tx.u_reframer.gather_crc_word[125]_reg/D`` (sg13g2_sdfrbpq_1)
     - ``u_lb1_ram2.u_macro/A_DIN[27]`` (RM_IHPSG13_2P_512x32_c2_bm_bist)
   * - cells after the startpoint
     - 15 cells (8 buffers), 7.048 ns: ``place23283`` (sg13g2_buf_1), ``_49661_`` (sg13g2_inv_4), ``fanout27261`` to ``place22698`` (5 sg13g2_buf_2, 3.604 ns), ``_51176_`` (sg13g2_a21oi_1), ``_51177_`` (sg13g2_a21oi_1), ``_51181_`` (sg13g2_nand2_2), ``place20659`` (sg13g2_buf_1), ``_51182_`` (sg13g2_inv_1), ``_52869_`` (sg13g2_a21oi_1), ``_52874_`` (sg13g2_o21ai_1), ``place20126`` (sg13g2_buf_1)
     - 2 cells (1 buffer), 0.335 ns: ``_57639_`` (sg13g2_mux2_1), ``place21282`` (sg13g2_buf_1)
   * - launch clock arrival (ns)
     - +2.282
     - +0.961
   * - capture clock arrival (ns)
     - +2.017
     - +1.086
   * - skew, capture less launch (ns)
     - -0.265
     - +0.125
   * - reconvergence pessimism (ns)
     - +0.061
     - -0.025
   * - check (ns)
     - library setup time -0.462
     - library hold time +0.305
   * - data arrival (ns)
     - 9.899
     - 1.444
   * - required (ns)
     - 10.051
     - 1.417
   * - slack (ns)
     - +0.152
     - +0.027

.. list-table:: signoff-20, nipissing_rpt: worst path of each group, mode func
   :header-rows: 1

   * - group
     - setup at slow_1p08V_125C (ns)
     - setup path
     - hold at fast_1p32V_m40C (ns)
     - hold path
   * - rx_clk
     - +0.310
     - ``u_rx.g_writer[0].u_writer.word_valid_reg`` to ``lv_data[37]_reg/D``
     - +0.027
     - ``u_rx.g_writer[1].u_writer.g_stage[0].data[91]_reg`` to ``u_lb1_ram2.u_macro/A_DIN[27]``
   * - tx_clk
     - +0.152
     - ``u_tx.u_reframer.u_gather.in_first_reg`` to ``u_tx.u_reframer.gather_crc_word[125]_reg/D``
     - +0.085
     - ``u_tx.g_reader[2].u_reader.held_data[69]_reg`` to ``u_tx.u_reframer.gather_crc_word[62]_reg/SCD``
   * - ring_clk
     - +19.791
     - ``ring_out_data[4]_reg`` to ``ring_out_data[4]``
     - +0.096
     - ``u_ring.lat_lo[11]_reg`` to ``cfg_hold[11]_reg/SCD``
   * - asynchronous
     - +3.151
     - ``u_tx_reset.stage2_reg`` to ``ds_data[83]_reg/RESET_B``
     - +0.292
     - ``u_tx_reset.stage2_reg`` to ``u_tx.u_reframer.stage_3[7]_reg/RESET_B``
   * - path delay
     - +6.314
     - ``u_backchannel.u_fifo.entry[150]_reg`` to ``bco_data[30]_reg/D``
     - no path
     - 

.. list-table:: signoff-19, nipissing_rpt_final: worst paths, mode func
   :header-rows: 1

   * - 
     - setup at slow_1p08V_125C
     - hold at fast_1p32V_m40C
   * - path group
     - tx_clk
     - rx_clk
   * - startpoint
     - ``u_tx.u_reframer.gather_first_reg`` (sg13g2_sdfrbpq_1)
     - ``fwd_data[91]`` (input port)
   * - endpoint
     - ``ds_data[100]_reg/D`` (sg13g2_sdfrbpq_1)
     - ``u_rx.u_parser.input_data[91]_reg/D`` (sg13g2_sdfrbpq_1)
   * - cells after the startpoint
     - 15 cells (3 buffers), 6.800 ns: ``fanout26757`` to ``place23664`` (3 sg13g2_buf_1, 1.264 ns), ``_40819_`` (sg13g2_nor2_1), ``_40820_`` (sg13g2_a21oi_1), ``_41279_`` (sg13g2_xnor2_1), ``_41480_`` (sg13g2_xnor2_1), ``_41481_`` (sg13g2_xnor2_1), ``_41482_`` (sg13g2_xnor2_1), ``_41483_`` (sg13g2_xnor2_1), ``_41534_`` (sg13g2_xnor2_1), ``_41536_`` (sg13g2_a21oi_1), ``_41537_`` (sg13g2_xnor2_1), ``_41538_`` (sg13g2_inv_1), ``_42307_`` (sg13g2_a21oi_1)
     - 1 cell (1 buffer), 0.094 ns: ``input25730`` (sg13g2_buf_1)
   * - launch clock arrival (ns)
     - +2.210
     - +0.970
   * - capture clock arrival (ns)
     - +1.805
     - +1.105
   * - skew, capture less launch (ns)
     - -0.405
     - +0.135
   * - reconvergence pessimism (ns)
     - +0.072
     - +0.000
   * - check (ns)
     - library setup time -0.530
     - library hold time -0.110
   * - data arrival (ns)
     - 9.617
     - 1.073
   * - required (ns)
     - 9.782
     - 1.045
   * - slack (ns)
     - +0.164
     - +0.028

.. list-table:: signoff-19, nipissing_rpt_final: worst path of each group, mode func
   :header-rows: 1

   * - group
     - setup at slow_1p08V_125C (ns)
     - setup path
     - hold at fast_1p32V_m40C (ns)
     - hold path
   * - rx_clk
     - +0.448
     - ``u_rx.u_filter.held[0]_reg`` to ``u_rx.g_writer[0].u_writer.g_stage[0].data[119]_reg/D``
     - +0.028
     - ``fwd_data[91]`` to ``u_rx.u_parser.input_data[91]_reg/D``
   * - tx_clk
     - +0.164
     - ``u_tx.u_reframer.gather_first_reg`` to ``ds_data[100]_reg/D``
     - +0.081
     - ``scan_in[6]`` to ``u_tx.u_reframer.gather_word[40]_reg/SCD``
   * - ring_clk
     - +19.819
     - ``ring_out_data[2]_reg`` to ``ring_out_data[2]``
     - +0.105
     - ``u_ring.status_tx[60]_reg`` to ``u_ring.u_cfg_source.u_sync.stage1[1]_reg/SCD``
   * - asynchronous
     - +3.334
     - ``u_rx_reset.stage2_reg`` to ``stat_crc_errors[7]_reg/RESET_B``
     - +0.258
     - ``u_tx_reset.stage2_reg`` to ``ds_valid_reg/RESET_B``
   * - path delay
     - +6.386
     - ``u_backchannel.u_fifo.entry[138]_reg`` to ``bco_data[18]_reg/D``
     - no path
     - 

The two setup paths are in the re-framer on ``tx_clk``:

- Base, +0.152 ns (signoff-20). The gather's first-word flag
  (``u_tx.u_reframer.u_gather.in_first_reg``) selects the source row, the
  header and the CRC alignment of the whole word, and reaches
  ``gather_crc_word[125]`` through buffers that repair put in. Five
  ``sg13g2_buf_2`` in series (fanout 7, 4, 8, 8 and 3, 116 to 329 fF each)
  take 3.604 ns of the path's 7.048 ns. The launch clock also comes 0.265 ns
  after the capture clock.
- Final, +0.164 ns (signoff-19). From ``gather_first_reg`` the path runs
  through the CRC generator's start-state select and the parity tree of
  one word's CRC-32 step, with seven ``sg13g2_xnor2_1`` in series
  (2.787 ns), into the CRC lane of ``ds_data[100]``. The launch clock comes
  0.405 ns after the capture clock.

The two hold paths are short paths on ``rx_clk`` into a late capture clock:

- Base, +0.027 ns (signoff-20). A writer stage register drives
  ``u_lb1_ram2`` ``A_DIN[27]`` through one ``sg13g2_mux2_1`` and one
  buffer (0.335 ns). The SRAM needs 0.305 ns of hold at fast, and its
  ``A_CLK``, at the end of the SRAM clock branch
  (``sram_clk_mouth1_rx_clk``, ``sram_clk_ch1_col1_rx_clk``), sees the edge
  0.125 ns after the stage register's gated clock.
- Final, +0.028 ns (signoff-19). ``fwd_data[91]`` reaches the parser's
  input register through its input buffer alone (0.094 ns). The port's
  minimum input delay of 0 ns is taken at the ``rx_clk`` register nearest
  the mean arrival (``u_rx.g_writer[0].u_writer.pending_start[8]_reg``,
  0.970 ns here), and the input register's clock comes 0.135 ns later.

The other groups are far from their limits in both runs. ``ring_clk`` has
at least +19.791 ns of setup slack and +0.096 ns of hold, the reset
recovery and removal checks at least +3.151 and +0.258 ns, and the
back-channel's maximum-delay paths at least +6.314 ns.

What was not done
-----------------

- Sequential power is unchanged (22.5 mW): no clock gate was added to the
  held ungated flops (``slot_limit``, ``last_wait``, the status counters),
  which needs an RTL change after freeze. The goals were met without it.
- Ties on SRAM pins (2,664 ``sg13g2_tielo``, 19,334 um2) keep a cell each.
- Buffers: the 494 chains of ``sg13g2_buf_1`` (3,602 cells, the deepest
  the static ``scan_en`` tree) were not replanned; signal buffers are as
  in release 1.0.
- The base's ``rx_clk`` skew at slow is 0.690 ns against 0.7 ns, 10 ps in
  hand; the latest sinks sit behind an ``sg13g2_buf_16`` leaf of a writer
  stage's gated branch, which the fix stage cannot grow further.
- Hold at fast is +0.027 ns (base) and +0.028 ns (final), thinner than the
  base's +0.041 ns of release 1.0.
