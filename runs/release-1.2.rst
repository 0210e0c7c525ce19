release-1.2: settings after a short reset (NF-9)
=================================================

Release 1.2 fixes NF-9 in both revisions. rx and tx hold a loaded level
(``cfg_valid``) that their reset clears and a loaded transfer sets, and the
ring starts a transfer while a side that it sees out of reset lacks its
settings (73da751, with ST-1 and ST-2 of the review). The base revision's
layout is release 1.1's, changed by a functional ECO; the final revision is
rebuilt by the flow in the frozen outline. The short-reset cases are in
runs/short-reset-01.rst.

All runs below were made by one ``make signoff NUM_THREADS=6
SIGNOFF_FLAGS=--record`` in a clean clone at ``/work/clean12`` (so beside the
locked limits), followed by ``make short-reset final-short-reset``. The clone
was taken at 61618cd with an empty build folder. While its first stages ran,
it was brought forward three times with ``git pull`` (a23ddef, 1510599,
08a1004: the base's frozen exceptions, the ECO's first placement of new
cells, and the ECO's taps on nets of the earlier layout, after the working
build's ECO gave one net 333 fF and one a ninth load). Every pull came
before the ECO stage and before any sign-off run, and changed no input of
release 1.1's stages. Run names: route-14 (base layout), final-09 (final
revision), signoff-21 (base), signoff-22 (final revision).

Release 1.1 rebuilt from its own sources
----------------------------------------

``eco/r11.mk`` rebuilds release 1.1's base in ``build/r11`` from the base's
sources with ``eco/r11/rtl.patch``, which undoes the RTL change. Every stage
database of the clean clone's rebuild is byte for byte route-13's (SHA-256,
route-13's databases from release 1.1's build folder):

.. list-table::
   :header-rows: 1

   * - stage
     - SHA-256 (first 16 digits), route-13 and the clean clone
   * - ``1_synth.v``
     - fb34330ec152c4ee
   * - ``5_pdn.odb``
     - da4207546189e33b
   * - ``6_place.odb``
     - c72a21edbd043ed8
   * - ``8_cts.odb``
     - 66abb2a27bed19aa
   * - ``9_grt.odb``
     - fb0550b1c9be21bd
   * - ``10_route.odb``
     - 1d34752658aca409
   * - ``10_fix.odb`` (the ECO's start)
     - 58ae978b7aed71af

route-13 reused attempt a1's stages up to the routed database; these
hashes show that release 1.1's committed files rebuild it. The global-route
stage now stops at any unit of overflow (a4d0b20), where it let 10 through
before. ``9_grt.odb`` is unchanged by that, since the stage ended at 0 as in
every run before (``overflow total 0`` in its log).

Functional ECO of the base
--------------------------

``scripts/eco_patch.py`` compares release 1.1's synthesis netlist with the
fixed RTL's. Synthesis maps the flat design in one piece, so a structural
comparison found 4,124 endpoints changed; random simulation of both
netlists' cones, with every register, macro output and port as a random
leaf, finds the 16 that really changed:

- D of ``cfg_req_reg``, ``u_ring.u_cfg_source.armed_reg`` and ``pending_reg``,
  and GATE of the hold bus's clock gate ``u_ring.u_cfg_source.u_gate.u_cell``;
- the four new registers: ``u_ring.u_cfg_source.u_loaded_sync.stage1[0]_reg``,
  ``stage1[1]_reg``, ``rx_loaded_seen_reg`` and ``tx_loaded_seen_reg``;
- removed: ``u_ring.u_cfg_source.rx_alive_last_reg`` and ``tx_alive_last_reg``.

The patch copies 20 gates of the new netlist's cones. Nets whose random
values match a net of the layout, or its complement through a new inverter,
are taken from the layout (5). ``flow/functional_eco.tcl`` then applied it
to ``10_fix.odb`` with every earlier cell locked (route-14's
``reports/functional_eco.txt``):

.. list-table::
   :header-rows: 1

   * - item
     - route-14
   * - cells added
     - 25: 4 scan flops (``sg13g2_sdfrbpq_1``), 20 gates, 1 buffer (``eco_buffer_45``, where ``u_ring.byte_index[1]`` had 8 loads)
   * - cells removed
     - 11: the 2 registers and 9 gates left without a load (``_38662_``, ``_38663_``, ``_45635_`` to ``_45641_``)
   * - earlier cells moved or resized
     - none (checked by the stage and by sign-off)
   * - nets routed again
     - 64 by the stage's count
   * - scan
     - the 4 flops in chain 7 after their nearest chain flop, the 2 removed ones taken out: 427 to 429 flops; chains 0 to 6 unchanged
   * - clock, reset, scan enable
     - each new flop on the nearest ``ring_clk`` leaf, reset net and ``scan_en`` net with room under the fanout limit of 8
   * - placement
     - every new cell within the ring region, next to its loads

Sign-off's frozen comparison (signoff-21, start ``build/r11/nipissing_rpt/10_fix.odb``,
keep ports, pins, pin order, outline and placement) passed with
cells_added 25, cells_removed 11, cells_moved 0, cells_resized 0 and
nets_rerouted 95. equiv against the fixed RTL's synthesis and rtl against
the RTL passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1 (signoff-20)
     - base 1.2 (signoff-21)
     - final 1.1 (signoff-19)
     - final 1.2 (signoff-22)
   * - verdict
     - SIGNOFF PASS, goals 9 of 9
     - SIGNOFF PASS, 30 passed, goals 9 of 9
     - SIGNOFF PASS, goals 9 of 9
     - SIGNOFF PASS, 30 passed, goals 9 of 9
   * - setup at slow
     - +0.152 ns
     - +0.152 ns
     - +0.164 ns
     - +0.198 ns
   * - hold at fast
     - +0.027 ns
     - +0.027 ns
     - +0.028 ns
     - +0.057 ns
   * - power at typical
     - 54.169 mW
     - 54.172 mW
     - 56.346 mW
     - 55.748 mW
   * - cell area
     - 856,270 um2
     - 856,482 um2
     - 941,811 um2
     - 937,872 um2
   * - placed cells
     - 46,665
     - 46,679
     - 51,473
     - 51,208
   * - static IR drop
     - 0.186%
     - 0.186%
     - 0.276%
     - 0.130%
   * - port skew
     - 0.368 ns
     - 0.367 ns
     - 0.286 ns
     - 0.318 ns

The clean clone's ``make signoff`` ended with every own check passing
(clock report, scan shift, four-state check, floorplan, frozen outline
``FROZEN PASS``), and ``make short-reset final-short-reset`` gave ``SHORT
RESET PASS: 297 cases`` on both revisions. The lock check passed in both
runs. Figures are in runs/signoff.csv (``--record``).

Worst paths and clocks
----------------------

The release run's folders are gone with the machine that ran them. The
final revision was rebuilt from 9d382e0 (whose stage inputs are f9be3a1's)
with ``NUM_THREADS=6`` in a working build, and its final database timed by
``signoff run signoff/nipissing_rpt_final.toml --only timing`` at 115 MHz.
It gives signoff-22's figures to every recorded digit (setup +0.19775 ns,
hold +0.057092 ns, 38,508 timed endpoints), so the paths below are
final-09's. The base, route-14, was not rebuilt in this record: its
release 1.1 stages were still in detailed route when the record was
written, so its worst paths and clock figures are open (RH-2).

.. list-table:: final-09 rebuilt, timed at 115 MHz, nipissing_rpt_final: worst paths, mode func
   :header-rows: 1

   * - 
     - setup at slow_1p08V_125C
     - hold at fast_1p32V_m40C
   * - path group
     - rx_clk
     - rx_clk
   * - startpoint
     - ``lv_ready`` (input port)
     - ``lv_data[93]_reg`` (sg13g2_sdfrbpq_1)
   * - endpoint
     - ``u_rx.u_local.g_entry[3].u_gate.u_cell_part1/GATE`` (sg13g2_slgcp_1)
     - ``lv_data[93]`` (output port)
   * - cells after the startpoint
     - 10 cells (2 buffers), 3.052 ns: ``input24325`` (sg13g2_buf_1), ``_34874_`` (sg13g2_nor2b_2), ``_34876_`` (sg13g2_inv_2), ``_35015_`` (sg13g2_nand2_2), ``_35017_`` (sg13g2_nand3_1), ``_42778_`` (sg13g2_xnor2_1), ``_42780_`` (sg13g2_nand3_1), ``_42782_`` (sg13g2_o21ai_1), ``_42787_`` (sg13g2_and2_2), ``rebuffer25861`` (sg13g2_buf_2)
     - 1 cell (1 buffer), 0.057 ns: ``output24623`` (sg13g2_buf_1)
   * - launch clock arrival (ns)
     - +2.457
     - +0.887
   * - capture clock arrival (ns)
     - +1.814
     - +0.967
   * - skew, capture less launch (ns)
     - -0.644
     - +0.080
   * - reconvergence pessimism (ns)
     - +0.000
     - +0.000
   * - check (ns)
     - library setup time -0.213
     - output external delay +0.000
   * - data arrival (ns)
     - 9.837
     - 1.074
   * - required (ns)
     - 10.035
     - 1.017
   * - slack (ns)
     - +0.198
     - +0.057

.. list-table:: final-09 rebuilt, timed at 115 MHz, nipissing_rpt_final: worst path of each group, mode func
   :header-rows: 1

   * - group
     - setup at slow_1p08V_125C (ns)
     - setup path
     - hold at fast_1p32V_m40C (ns)
     - hold path
   * - rx_clk
     - +0.198
     - ``lv_ready`` to ``u_rx.u_local.g_entry[3].u_gate.u_cell_part1/GATE``
     - +0.057
     - ``lv_data[93]_reg`` to ``lv_data[93]``
   * - tx_clk
     - +0.244
     - ``u_tx.u_reframer.gather_first_reg`` to ``ds_data[65]_reg/D``
     - +0.061
     - ``buf_rd_addr[15]_reg`` to ``u_lb1_ram0.u_macro/B_ADDR[6]``
   * - ring_clk
     - +19.291
     - ``ring_out_data[7]_reg`` to ``ring_out_data[7]``
     - +0.086
     - ``u_ring.lat_lo[5]_reg`` to ``u_ring.slot_len[17]_reg/SCD``
   * - asynchronous
     - +3.240
     - ``u_tx_reset.stage2_reg`` to ``u_tx.g_reader[2].u_reader.arrival_age[17]_reg/RESET_B``
     - +0.374
     - ``u_ring_reset.stage2_reg`` to ``u_ring.write_upper[8]_reg/RESET_B``
   * - path delay
     - +6.349
     - ``u_backchannel.u_fifo.entry[141]_reg`` to ``bco_data[21]_reg/D``
     - no path
     - 


Clock insertion and skew of final-09 (``make final-clock-report
CLOCK_DB=build/final/nipissing_rpt/final.odb`` on the rebuild; flops and
SRAM clock pins, limits 3.0 ns and 0.7 ns at every corner):

.. list-table::
   :header-rows: 1

   * - clock
     - slow: insertion / skew (ns)
     - typical
     - fast
   * - ``rx_clk`` (4,741 sinks, 12 SRAM)
     - 2.734 / 0.650
     - 1.802 / 0.458
     - 1.253 / 0.330
   * - ``tx_clk`` (2,633 sinks, 12 SRAM)
     - 2.319 / 0.506
     - 1.513 / 0.338
     - 1.048 / 0.236
   * - ``ring_clk`` (535 sinks)
     - 2.023 / 0.322
     - 1.270 / 0.181
     - 0.878 / 0.138

Release 1.1's final revision (final-08, power-02 and the README of 1.1)
had ``rx_clk`` 2.755 / 0.642, ``tx_clk`` 2.316 / 0.522 and ``ring_clk``
2.068 / 0.390 ns at slow.

Hand-off views
--------------

See ``doc/integration.rst`` (Release 1.2): the abstract is identical, no
arc was added or removed, the largest moves are ``lc_data[28]`` (+110.6 ps
setup at slow) and the ``ring_out_data`` clock-to-output arcs (up to
+64.9 ps at slow).

What failed or was not checked
------------------------------

- The working build's first ECO (at 1510599) took new inputs straight from
  the registers: sign-off's electrical check found
  ``u_ring_reset.stage2_reg/Q`` at 333 fF (limit 300) and
  ``u_ring.byte_index[1]_reg/Q`` at 9 loads (limit 8). 08a1004 taps the
  nearest copy of a signal with room, or a new buffer; the same check then
  passed on the working build's ECO, which the clean clone's equals byte for
  byte (``10_feco.odb``).
- The mutant ``tx_done`` stuck at 1 in the request's fall survives the
  sign-off benches (29 of 30 caught, the bar is 26). The top bench cannot slow
  ``tx_clk``; the ring node's unit bench now writes with a 600 ns ``tx_clk``
  and fails on that mutant (5d92690). signoff-21 shows the same survivor.
- ST-3 (the status copy after a reset shorter than a ``ring_clk`` period)
  stays open and documented.
- The stricter antenna deck was not run on the 1.2 GDS.
- RH-5, the nets that sign-off counts as rerouted beyond the ECO's 64.
  Release 1.1's stages were rebuilt again from 9d382e0 in a working build
  (every stage database from ``1_synth.v`` to ``10_fix.odb`` has route-13's
  SHA-256 once more, as in the table above) and the functional ECO run on
  them. ``scripts/rerouted_nets.tcl`` (``make rerouted-nets``) on
  ``10_fix.odb`` against that ``10_feco.odb`` gives 63 nets edited (pins
  added or removed, or new), 9 removed and 23 rerouted with the same pins:
  63 + 9 + 23 = 95, sign-off's count. 22 of the 23 have pins whose box meets
  an edited net's (the new cells' nets, ``ring_clk`` leaves and the
  ``rx_clk`` leaf ``clknet_1_1__leaf_rx_clk_region6``): the detailed
  router's repair rips up and reroutes neighbours of the new wires. The
  23rd, ``lc_data[36]``, lies 49 um from the nearest edited net. The 23:
  ``_02079_``, ``_02081_``, ``_02139_``, ``_20027_``, ``_20065_``, ``clknet_1_1__leaf_rx_clk_region6``, ``clknet_0_ring_clk_group4``, ``_25801_``, ``_25820_``, ``_25822_``, ``_25826_``, ``_25832_``, ``_25834_``, ``net25296``, ``lc_data[36]``, ``stat_hold_rx[38]``, ``u_ring.lat_hi[7]``, ``u_ring.status_tx[14]``, ``net20780``, ``net20883``, ``net21017``, ``net23169``, ``net24473``.
  ``lc_data[28]`` is not among them: its net was not rerouted, so its
  arc's move of +110.6 ps comes from elsewhere in its path. A rerouted
  ``rx_clk`` leaf is one candidate (a capture register's clock), not
  checked here. The router has no way to keep a routed net as it is other
  than FIXED wires, which stall it on this machine; whether the stage can
  leave them alone is still open.
