grade-01: the final revision at 125 MHz, attempts
==================================================

The 125 MHz grade (specification, "Speed grade: 125 MHz") times ``rx_clk``
and ``tx_clk`` at 8.000 ns with the same budgets, uncertainty and corners as
115 MHz. The final revision's flow now closes at ``FINAL_PERIOD`` (8.0 ns):
synthesis's target and every stage's constraints read the period from
``RPT_PERIOD`` (``constraints/periods.sdc``). Each attempt below ran in a
working build with ``NUM_THREADS=6`` from the frozen start of release 1.1's
power-grid database, rebuilt from 9d382e0 (``make r11-pdn``).

Slack is the flow's own, at the slow corner with 5% derates and 0.26 ns
setup uncertainty: at placement with ideal clocks and placement parasitics
(``reports/place_summary.txt``), after the clock tree and its repair, and
after global route and its repair (the stage logs' ``worst slack`` lines).
The flow repairs setup to a margin of 0.15 ns and hold to 0.05 ns.

.. list-table::
   :header-rows: 1

   * - run
     - commit, RTL
     - period
     - placement WNS / TNS (ns)
     - clock tree setup / hold (ns)
     - global route setup / hold (ns), overflow
   * - final-09 (release 1.2, rebuilt)
     - 9d382e0, release 1.2
     - 8.695
     - -0.622 / -4.384
     - +0.154 / +0.051
     - +0.349 / -0.041, 0
   * - a1
     - 1987a3c, release 1.2
     - 8.000
     - -3.136 / -168.951
     - -0.369 / +0.049
     - +0.134 / -0.088, 0
   * - a2
     - 38c6aee: a1 with two RTL changes (below)
     - 8.000
     - -0.987 / -3.018
     - +0.141 / +0.050
     - +0.128 / -0.026, 0
   * - a3
     - 97dc747: a2 with the SRAM clock branches aimed 0.3 ns early
     - 8.000
     - -0.987 / -3.018 (a2's placement)
     - +0.127 / +0.050
     - +0.041 / -0.230, 0

Release 1.2's final layout at 125 MHz
-------------------------------------

final-09, rebuilt from 9d382e0 (its timing at 115 MHz equals signoff-22's:
+0.19775 ns setup, +0.057092 ns hold), timed by ``signoff run
signoff/nipissing_rpt_final_125.toml --only timing`` at 8.000 ns: ``FAIL
slack``, setup at slow -0.497 ns, 55 of 16,576 endpoints missing, -8.239 ns
in all; hold unchanged (+0.057 ns, no hold endpoint misses). Every other
timing check passed. The failing endpoints, grouped by their path's unit and
cause:

.. list-table::
   :header-rows: 1

   * - unit, cause
     - endpoints
     - worst (ns)
     - total (ns)
     - worst path
   * - rx local output: port budget, with the gates' clocks early
     - 34
     - -0.497
     - -5.727
     - ``lv_ready`` (4.3 ns budget) into ``u_rx.u_local.g_entry[3].u_gate.u_cell_part1/GATE``, 10 cells, the gate clocked 0.644 ns ahead of the mean arrival
   * - tx CRC step: logic depth, and clock skew against the path
     - 8
     - -0.451
     - -1.631
     - ``u_tx.u_reframer.gather_first_reg`` through the start-state select and the XOR tree into ``ds_data[65]_reg``
   * - rx line buffer writers: repair-buffer chains on the staging selects
     - 11
     - -0.102
     - -0.647
     - ``u_rx.g_writer[0].u_writer.word_valid_reg`` through the fit check into ``g_stage[0].data[33]_reg`` (10 data selects, 1 gate enable)
   * - tx gather: first-word flag's fanout
     - 2
     - -0.188
     - -0.233
     - ``u_tx.u_reframer.stage_4[2]_reg`` into ``gather_crc_word[126]_reg``

So final-09 misses the grade by 0.5 ns on its ports and 0.45 ns inside,
and each class needs the layout closed at 8.0 ns; the CRC and writer
classes also have a cause in the RTL (a2, below). At 115 MHz the same
layout's worst paths are the same two (+0.198 ns on ``lv_ready``, +0.244 ns
on the CRC step; runs/release-1.2.rst).

a1: the period alone
--------------------

a1 is release 1.2's final revision with the flow at 8.0 ns and nothing
else changed. Its ``1_synth.v`` is byte for byte final-09's (compared by
checksum): the mapper's target of 8,000 ps changes nothing
at this size. Its global route has no overflow, and its worst paths after
global route (``reports/grt_setup.rpt``) fall in four classes:

.. list-table::
   :header-rows: 1

   * - class
     - worst path after global route
     - slack (ns)
     - cause
   * - tx, CRC step
     - ``u_tx.u_reframer.gather_first_reg`` through a fanout buffer, the start-state select (``a21oi``, ``nand2``), seven ``xor2``/``xnor2`` levels and the CRC lane select into ``ds_data[37]_reg``
     - +0.134
     - logic depth behind the packet's first-word flag, and clock skew against the path: launch 2.295 ns, capture 1.618 ns
   * - rx, line buffer writer
     - ``u_rx.a_end_reg`` through the fit check and row count into ``u_rx.g_writer[1].u_writer.g_stage[0].data[48]_reg``, the last 1.8 ns in five ``sg13g2_buf_1`` in series
     - +0.333
     - a repair-buffer chain on the 128-bit select of each staging entry, which the row count drives
   * - rx, local output
     - ``lv_ready`` (4.3 ns budget) into the clock gates of ``u_rx.u_local``'s entries
     - +0.335
     - port budget: the gates' clock pins are 0.8 ns ahead of the mean arrival that the budget counts from
   * - tx, line buffer read
     - ``u_lb0_ram1.u_macro/B_DOUT[5]`` (6.921 ns from ``B_CLK``) into ``u_tx.capture_data[37]_reg``
     - +0.274
     - the SRAM's access time, with its clock pin 0.26 ns after the capture register's

At placement a1's worst path was the writer's (-3.136 ns): timing-driven
placement at the shorter period spread the select's loads, and the
estimate's long wires put 1.4 ns into one ``sg13g2_buf_2``. The repair
after the clock tree left -0.369 ns there, and global route's repair
brought the stage to +0.134 ns, the CRC path. final-09's global route,
at 115 MHz, ended at +0.349 ns and sign-off then read +0.198 ns
(signoff-22); a1, 0.215 ns worse at the same stage, was not expected to
reach the grade's goal of +0.05 ns after the route and was stopped once
a2's clock tree stage had come out 0.5 ns better. Its detailed route was
not finished.

a2: the two causes removed in the RTL
-------------------------------------

Two post-freeze RTL changes, in the final revision's patch only
(``eco/final/rtl.patch``), remove the first two classes at their cause:

- ``rpt_crc_gen``: the CRC step is linear, so it is written as the sum of
  the word's part and the state's part, and at a packet's first word the
  state's part is one of four constants. The first-word select now sits
  after the state's matrix, one XOR ahead of the step, instead of ahead of
  the whole tree.
- ``rpt_lb_writer``: a staging entry loads only through its clock gate,
  and while the gate is open the entry's select equals ``stage_write == i``.
  The 128 data selects and 9 address selects now read that register, not
  the row count behind the fit check; only the gate's enable keeps the
  deep path.

The unit benches (``make final-unit``, 9 of 9) and the locked bench on the
patched RTL (``make final-signoff-ci``: lock, design, bench 17 of 17,
latency 5 cycles, rx 14.745 and tx 14.723 Gb/s at 115 MHz) pass.

After global route a2's worst setup path is no longer logic: it is the
SRAM read into ``u_tx.capture_data[37]_reg`` (+0.128 ns), 6.918 ns from
``B_CLK`` to ``B_DOUT[5]`` with the SRAM's clock pin at 2.115 ns and the
capture register's at 1.703 ns. The writer's path left the worst list; its
deep path now ends at the staging entries' gate enables (+0.157 ns after
the clock tree's repair, ``u_cell_part5/GATE``). The ``lv_ready`` paths
into the local output's gates stay at +0.298 ns and more.

a3: SRAM clock branches aimed early
-----------------------------------

The SRAM read path has 8.000 - 7.20 - 0.26 = 0.54 ns at the grade (the
floorplan notes' budget), which a2's 0.41 ns of clock skew against it used
up. a3 aimed each SRAM clock branch 0.3 ns ahead of its clock's earliest
flop (``sram_clock_offset``; the branches' pins came out at 1.54 to 1.67 ns
for ``tx_clk`` against a2's 1.88 to 1.98 ns). After global route the read
path had +0.545 ns, but:

- hold repair had put a 0.604 ns delay cell (``sg13g2_dlygate4sd3_1``) on
  ``bco_ready``, whose path into ``u_backchannel.u_queue.count[4]_reg``
  became the worst setup path at +0.041 ns (3.5 ns port budget);
- hold after global route was -0.230 ns, from
  ``u_tx.g_reader[2].u_reader.held_data[68]_reg`` into
  ``u_tx.capture_data[223]_reg``, with rx writer data into the SRAMs at
  -0.080 ns, against a2's -0.026 ns.

So a3 traded 0.09 ns of setup and 0.2 ns of hold for the read path, and
was stopped at global route. The flow keeps the branches on the earliest
flop (4b31c41 reverts 97dc747), and a2 went on to the detailed route.

a2 to the end of the flow
-------------------------

a2 went on from its global route (38c6aee's content; the working build's
checkout was 1987a3c with that commit's ``eco/final/rtl.patch``) through the
detailed route, the ECO, both fix rounds, fill and the final stage, with
``NUM_THREADS=6``. The flow's own figures, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - a2 at 8.000 ns: setup / hold (ns)
     - final-09 at 8.695 ns, same stage
   * - after the detailed route, before the ECO
     - -0.039 / +0.022
     - -0.221 / -0.034
   * - ECO's repair (estimate), before its detailed route
     - +0.182
     - +0.253
   * - after the ECO's detailed route (fix round 1 starts)
     - -0.472 / +0.012
     - +0.243 / +0.069
   * - after fix round 1
     - -0.238 / +0.075
     - +0.244 / +0.062
   * - after fix round 2
     - -0.449 / +0.075
     - +0.244 / +0.061

Timed by sign-off (``signoff run ... --only timing`` on a2's final
database, each in its own run folder; layout, bench, equivalence, power and
the decks were not run on a2):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at slow (ns)
     - hold (ns)
     - timing verdict
   * - ``nipissing_rpt_final.toml``, 115 MHz
     - +0.246 (goal +0.10)
     - +0.048
     - slack 42 of 42 passed
   * - ``nipissing_rpt_final_125.toml``, 125 MHz
     - -0.449 (goal +0.05)
     - +0.048
     - FAIL slack: 6 of 16,570 endpoints miss, -1.535 ns in all
   * - the same with both periods at 8.450 ns (a configuration outside the
       repository, for this figure only)
     - +0.001
     - +0.048
     - slack 42 of 42 passed

The six misses at 125 MHz are all one clock gate: the parts
``u_cell`` and ``u_cell_part1`` to ``part6`` of
``u_rx.g_writer[0].u_writer.g_stage[1].u_gate``, which the clock tree's
grouping made of one staging entry's gate so that each part spans at most
600 um of its 137 flops. The gate's enable, the deep path that a2 kept, now
runs from ``u_rx.a_end_reg`` through the fit check (14 cells, 3.7 ns) and
then through three fanout buffers that spread it to the seven parts over
about 1,150 fF of wire (376, 332 and 444 fF; 2.1 ns, ending at 1.39 ns of
slew), into a gate whose setup at that slew is 0.50 ns, clocked 0.365 ns
ahead of the launch. The ECO's complete detailed route and each fix
round's incremental route lengthened that net after the repair had timed
it by estimate (+0.182 ns, +0.150 ns, +0.164 ns before each route). Every
other path at 125 MHz has at least +0.163 ns: the SRAM read into
``u_tx.capture_data[38]_reg`` is next.

So a2's layout signs off its timing at 115 MHz with the goal, and at
125 MHz its internal paths need about 8.45 ns (118 MHz) until that enable
is fixed. Its clock tree (own clock report on its final database): slow
``rx_clk`` 2.717 / 0.620 ns, ``tx_clk`` 2.497 / 0.441 ns, ``ring_clk``
1.855 / 0.198 ns insertion / skew; typical rx 1.721 / 0.382, tx
1.605 / 0.308; fast rx 1.165 / 0.265, tx 1.109 / 0.239 ns; within 3.0 ns
and 0.7 ns at every corner. Picture: runs/grade-01-a2.png.

.. list-table:: a2 at 125 MHz, nipissing_rpt_final_125: worst paths, mode func
   :header-rows: 1

   * - 
     - setup at slow_1p08V_125C
     - hold at fast_1p32V_m40C
   * - path group
     - rx_clk
     - rx_clk
   * - startpoint
     - ``u_rx.a_end_reg`` (sg13g2_sdfrbpq_2)
     - ``lc_data[29]`` (input port)
   * - endpoint
     - ``u_rx.g_writer[0].u_writer.g_stage[1].u_gate.u_cell_part6/GATE`` (sg13g2_slgcp_1)
     - ``u_backchannel.u_queue.port_data[29]_reg/D`` (sg13g2_sdfrbpq_1)
   * - cells after the startpoint
     - 21 cells (8 buffers), 6.344 ns: ``place23726`` (sg13g2_buf_4), ``_34270_`` (sg13g2_nand2_1), ``_34284_`` (sg13g2_xnor2_1), ``_34286_`` (sg13g2_inv_2), ``_34287_`` (sg13g2_nand2_2), ``_34295_`` (sg13g2_nand3_1), ``place21378`` (sg13g2_buf_1), ``_37331_`` (sg13g2_nand2_2), 2 more, ``_37339_`` (sg13g2_nor2_2), ``_37341_`` (sg13g2_nand2_2), ``rebuffer28000`` (sg13g2_buf_16), ``_53872_`` (sg13g2_and4_1), ``_53940_`` (sg13g2_nand2_2), ``place20808`` (sg13g2_buf_1), ``_56237_`` (sg13g2_o21ai_1), ``rebuffer27988`` to ``fanout28946`` (2 sg13g2_buf_2, 2 sg13g2_buf_4, 2.350 ns)
     - 1 cell (1 buffer), 0.091 ns: ``wire14145`` (sg13g2_buf_8)
   * - launch clock arrival (ns)
     - +2.142
     - +0.945
   * - capture clock arrival (ns)
     - +1.777
     - +1.137
   * - skew, capture less launch (ns)
     - -0.365
     - +0.192
   * - reconvergence pessimism (ns)
     - +0.056
     - +0.000
   * - check (ns)
     - library setup time -0.499
     - library hold time -0.096
   * - data arrival (ns)
     - 9.523
     - 1.140
   * - required (ns)
     - 9.074
     - 1.091
   * - slack (ns)
     - -0.449
     - +0.048

.. list-table:: a2 at 125 MHz, nipissing_rpt_final_125: worst path of each group, mode func
   :header-rows: 1

   * - group
     - setup at slow_1p08V_125C (ns)
     - setup path
     - hold at fast_1p32V_m40C (ns)
     - hold path
   * - rx_clk
     - -0.449
     - ``u_rx.a_end_reg`` to ``u_rx.g_writer[0].u_writer.g_stage[1].u_gate.u_cell_part6/GATE``
     - +0.048
     - ``lc_data[29]`` to ``u_backchannel.u_queue.port_data[29]_reg/D``
   * - tx_clk
     - +0.163
     - ``u_lb0_ram1.u_macro`` to ``u_tx.capture_data[38]_reg/D``
     - +0.085
     - ``u_tx.u_reframer.gather_word[17]_reg`` to ``u_tx.g_reader[0].u_reader.held_data[54]_reg/SCD``
   * - ring_clk
     - +19.877
     - ``ring_out_valid_reg`` to ``ring_out_valid``
     - +0.097
     - ``u_ring.status_rx[2]_reg`` to ``u_ring.lat_hi[11]_reg/SCD``
   * - asynchronous
     - +2.413
     - ``u_tx_reset.stage2_reg`` to ``u_tx.g_reader[0].u_reader.u_video_sync.q[1]_reg/RESET_B``
     - +0.327
     - ``u_ring_reset.stage2_reg`` to ``u_ring.status_rx[112]_reg/RESET_B``
   * - path delay
     - +5.823
     - ``u_backchannel.u_fifo.entry[109]_reg`` to ``bco_data[29]_reg/D``
     - no path
     - 


What the next attempt takes from this
-------------------------------------

- The staging entry's gate enable is the last class. Its cure is at its
  cause: an enable that reaches seven gate parts spread over the writer's
  area cannot be both deep and wide. Either the enable is made from
  registered terms one cycle ahead (the staging write one cycle later, with
  its count and pop logic moved with it, to be proved against the writer's
  unit bench and the locked bench), or each gate part gets its own copy of
  the enable's last gates so that the wide part of the net is before the
  deep part. Neither was built in this record.
- The repair's estimate and the routed result differ by up to 0.6 ns on
  this one net, so the flow's setup margin (0.15 ns) does not cover it;
  a route-aware check of the enable nets after each route is wanted.
- The read path's skew (a3) and the ``lv_ready`` budget keep +0.16 ns and
  more in a2, so they are not the next cause.

