release-1.6: damaged lines back to back
=======================================

Release 1.6 carries the mend of runs/ports-04.rst in both revisions: a
damaged packet that continues a locked packet's boundaries is listed only
when the lane after its CRC lane breaks the sender's rules. The locked
top-level bench models the list rule that its runs reach, so bench,
gate-level simulation, coverage and mutants are judged by each revision's
own sign-off configuration, with the short port cases as an extra bench.
Both revisions were laid out anew in the frozen outline.

Runs
----

- route-20 and final-16, signoff-33, signoff-34 and signoff-35: the release
  run ``make release NUM_THREADS=6`` in a clean clone of 95e938e beside the
  locked limits, from an empty build folder, started at 06:19. It laid out
  both revisions side by side (the base's views by 07:49), and signed off
  the base (signoff-33) by 08:17 and the final revision at 115 MHz
  (signoff-34) and 125 MHz (signoff-35) side by side, ran the own checks
  and compared the two final databases (``FROZEN PASS``: die and core
  area, 780 rows, 565 pins, 12 macros, 44,606 wires). It ended at 09:37
  with ``release: 95e938e failed``.
- signoff-33 passed every check of the base but the goals: cell area
  (listed) and power, 57.677 mW against the recovery goal of 57.5 mW, which
  was not listed. route-19 gave 56.917 mW for the RTL without the parser's
  five alignment flops. route-20's placement came out with 3.4% more wire
  (legalized HPWL 3.404 m against 3.291 m), 7,027 placement buffers against
  6,701 and 378 hold buffers against 265, and its clock tree takes 0.40 mW
  and its other logic 0.32 mW more (clock 16.067 against 15.672 mW,
  combinational 11.981 against 11.661 mW). bd7186c lists the goal in
  ``tb/pending`` with that reason.
- signoff-35 failed its slack check: at 8.0 ns one endpoint missed by 0.398
  ns at slow, ``u_rx.u_filter.held[0]_reg`` to
  ``u_rx.g_writer[0].u_writer.g_stage[0].data[122]_reg/D`` through a chain
  of fanout buffers (``sg13g2_buf_2`` driving 172 to 247 fF). The fix
  stage's second round had repaired it to +0.172 ns on the estimate of its
  new buffers' nets, without their wires, and its route of those nets left
  -0.398 ns; the flow's own extraction agreed. A third round on the
  extraction of the second one's route sized up three cells and, after the
  route of five nets, gave +0.170 ns (trial in a copy of the release run's
  database). bd7186c runs three rounds for the final revision
  (``FIX_ROUNDS=3``); the base keeps two and its stamps.
- final-17, signoff-36 and signoff-37: ``make final-signoff PDN_READY=1
  NUM_THREADS=6`` at bd7186c in a working build seeded from the release
  run's build (its stages up to ``10_eco.odb`` reused by their stamps),
  which ran the three fix rounds, fill, final and views. It was started
  again with ``SIGNOFF_FLAGS=--record`` when its sign-off runs began, and
  that run, with every stage up to date, ran both sign-off runs and the own
  checks. signoff-36 gave ``SIGNOFF OPEN`` (29 passed, the area and power
  goals open) and signoff-37 ``SIGNOFF OPEN`` (28 passed, power and IR
  open), with setup +0.865 ns at 8.695 ns and +0.170 ns at 8.0 ns.
  ``make compare-frozen`` of final-17 against route-20 gave ``FROZEN
  PASS``. The first two fix rounds gave databases byte for byte the same as
  the release run's.
- signoff-38: the base's whole sign-off run again at bd7186c on route-20's
  layout (a copy of the release run's build), with the power goal listed
  and runs/signoff.csv from the release run's ``--record``:
  ``SIGNOFF OPEN``, 29 passed, only the goals open; its record check
  passed 20 of 20 figures against the release run's, and with
  ``reject_lane3_scan`` among the port cases its mutants were 30 of 30 and
  19 of 20.
- ``make antenna-strict`` on route-20's GDS: 2 gate polygons over 200, the
  largest cumulative ratio 200.4 (Metal4); on final-16's GDS and on
  final-17's 8 each, the largest 201.9. All are within the 220 that may
  stand.
- ``make short-reset final-short-reset`` at the release's RTL: 297 cases
  each, ``SHORT RESET PASS``.
- CI on a clean clone of 3f3927c exited 0 in 16 minutes; on a clean clone of bd7186c it exited 0 in 20 minutes.

- route-21 and final-18, signoff-39 to signoff-41: the release run
  ``make release NUM_THREADS=6`` in a clean clone of 37cd0fb beside the
  locked limits, from an empty build folder, started at 11:55 on
  2026-12-26. It laid out both revisions, and the base's sign-off
  (signoff-39) gave ``SIGNOFF OPEN nipissing_rpt``, 28 passed, only the
  listed goals open, with every figure equal to route-20's; the base's own
  checks passed, and ``make antenna-strict`` gave 2 gate polygons (200.4)
  on route-21's GDS and 8 (201.9) on final-18's. The machine was shut down
  during the final revision's sign-off runs (signoff-40, signoff-41), which
  did not finish; the build folder and its logs went with the machine, so
  no excerpt of this run is kept.
- route-22 and final-19, signoff-42 to signoff-44: the release run at
  37cd0fb again, on a new machine whose tools report Yosys 0.69+post and
  OpenROAD 26Q2 (the earlier records do not give the versions), started
  at 15:44 on 2026-12-26. It laid out both revisions side by side (the
  base's final database at 17:39, the final revision's at 17:59), signed
  off the base (signoff-42) by 18:20 and the final revision at 115 MHz (signoff-43) and 125 MHz (signoff-44)
  side by side by 20:05, ran the own checks and compared the two
  final databases (``FROZEN PASS``). It ended at 20:08 with
  ``release: 37cd0fbed1c514997d7b2fb5c2bf4627621b0ad6 passed`` (no check
  failed; each verdict was ``SIGNOFF OPEN``). Every figure of signoff-42 equals signoff-33's and
  signoff-39's, every figure of signoff-43 and signoff-44 equals
  signoff-36's and signoff-37's, the run left runs/signoff.csv unchanged, and ``make antenna-strict`` gave 2 gate
  polygons (200.4) on route-22's GDS and 8 (201.9) on final-19's. The
  layout pictures of route-22 and final-19
  (``scripts/layout_picture.py``) are byte for byte those of route-20 and
  final-17, so the committed pictures stand for both.
- CI on a clean clone of 37cd0fb on the new machine, with an empty HOME,
  exited 0 in 22 minutes beside the release run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open or failed
   * - signoff-33, ``signoff/nipissing_rpt.toml``, base (release run)
     - ``SIGNOFF FAIL``, 28 passed
     - goals: power (57.677 mW, not listed at 95e938e) and cell area (listed)
   * - signoff-34, ``signoff/nipissing_rpt_final.toml``, final-16 (release run)
     - ``SIGNOFF OPEN``, 29 passed
     - goals: cell area and power (listed)
   * - signoff-35, ``signoff/nipissing_rpt_final_125.toml``, final-16 (release run)
     - ``SIGNOFF FAIL``, 26 passed
     - slack (-0.398 ns) and the setup goal; power and IR (listed)
   * - signoff-38, ``signoff/nipissing_rpt.toml``, route-20 at bd7186c
     - ``SIGNOFF OPEN``, 29 passed
     - goals: power and cell area (listed)
   * - signoff-36, ``signoff/nipissing_rpt_final.toml``, final-17 at bd7186c
     - ``SIGNOFF OPEN``, 29 passed
     - goals: cell area and power (listed)
   * - signoff-37, ``signoff/nipissing_rpt_final_125.toml``, final-17 at bd7186c
     - ``SIGNOFF OPEN``, 28 passed
     - power and IR (listed); the setup goal passes at +0.170 ns
   * - signoff-39, ``signoff/nipissing_rpt.toml``, route-21 (release run at 37cd0fb)
     - ``SIGNOFF OPEN``, 28 passed
     - goals: power and cell area (listed)
   * - signoff-40 and signoff-41, final-18 (the same release run)
     - did not finish
     - the machine was shut down
   * - signoff-42, ``signoff/nipissing_rpt.toml``, route-22 (release run at 37cd0fb)
     - ``SIGNOFF OPEN``, 28 passed
     - goals: power and cell area (listed)
   * - signoff-43, ``signoff/nipissing_rpt_final.toml``, final-19 (the same release run)
     - ``SIGNOFF OPEN``, 29 passed
     - goals: cell area and power (listed)
   * - signoff-44, ``signoff/nipissing_rpt_final_125.toml``, final-19 (the same release run)
     - ``SIGNOFF OPEN``, 28 passed
     - power and IR (listed); the setup goal passes at +0.170 ns

Bench, gate-level simulation, coverage and mutants passed in every run:
the locked bench's run ``crc_errors`` passes on this RTL. The record check
was not applicable in the runs with ``--record``, which wrote the figures.


Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, route-20 (signoff-33), route-22 (signoff-42)
     - final-16 (signoff-34, signoff-35)
     - final-17 (signoff-36, signoff-37), final-19 (signoff-43, signoff-44)
   * - setup slack, slow
     - +0.201 ns at 8.695 ns
     - +0.297 ns at 8.695 ns, -0.398 ns at 8.0 ns
     - +0.865 ns at 8.695 ns, +0.170 ns at 8.0 ns
   * - hold slack, slow / typical / fast
     - +0.270 / +0.173 / +0.053 ns
     - +0.277 / +0.125 / +0.025 ns
     - +0.277 / +0.125 / +0.025 ns
   * - cells at synthesis, placed
     - 42,091, 51,110
     - 46,742, 55,471
     - 46,742, 55,471
   * - registers
     - 7,873
     - 8,444
     - 8,444
   * - cell area (goal)
     - 926,924 um2 (884,000 um2, open)
     - 1,006,194 um2 (967,000 um2, open)
     - 1,006,210 um2 (967,000 um2, open)
   * - power, typical, bench workload (goal)
     - 57.677 mW (57.5 mW, open)
     - 59.733 mW (59.0 mW, open); not measured at 8.0 ns
     - 59.735 mW (59.0 mW, open); not measured at 8.0 ns
   * - static IR drop
     - 0.207%
     - 0.221%
     - 0.221%
   * - clock skew, port skew (sign-off)
     - 0.438 ns, 0.176 ns
     - 0.349 ns, 0.203 ns
     - 0.349 ns, 0.203 ns
   * - global route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - lines, branches; mutants
     - 99.8%, 98.8%; 29 of 30, 19 of 20 (30 of 30 in signoff-38 and signoff-42)
     - 99.9%, 98.9%; 29 of 30, 19 of 20
     - 99.9%, 98.9%; 30 of 30, 19 of 20
   * - throughput rx / tx, local latency
     - 14.745 / 14.723 Gb/s, 5 cycles
     - 14.745 / 14.723 Gb/s, 5 cycles
     - 14.745 / 14.723 Gb/s, 5 cycles

Against route-19 (release 1.5), route-20 has 515 more placed cells and
2.9% more wire for an RTL with five more flops: its placement's legalized
HPWL was 3.404 m against 3.291 m. The worst setup path at slow in
signoff-33 runs from ``u_rx.a_open_reg`` to ``lv_data[16]_reg/D``
(+0.201 ns, 15 cells of which 7 buffers); the worst hold path at fast from
a writer's staging flop to ``u_lb2_ram0.u_macro/A_DIN[7]`` (+0.053 ns).

signoff-35's failing path, at 8.0 ns and slow, from the report::

  u_rx.u_filter.held[0]_reg/Q (sg13g2_sdfrbpq_1)      3.1530
  _44625_/Y (sg13g2_inv_1)                            5.8440
  place22970/X (sg13g2_buf_4)     472.3 fF            6.4342
  fanout29071/X (sg13g2_buf_2)    172.3 fF            7.1669
  fanout30650/X (sg13g2_buf_4)    196.4 fF            7.7125
  fanout31063/X (sg13g2_buf_2)    184.8 fF            8.3247
  fanout31069/X (sg13g2_buf_2)    247.5 fF            9.1316
  u_rx.g_writer[0].u_writer.g_stage[0].data[122]_reg/D 9.9576
  data required time                                  9.5592
  slack (VIOLATED)                                   -0.3984


Own checks
----------

In the release run the base's own checks passed: the four-state check and
its bad case, the scan shift through 8 chains and 7,873 flops and its bad
case, the clock report at every corner and its bad case, the floorplan
checks on the routed layout and their bad cases, and the frozen-outline bad
case. Own clock report of the base, slow corner (insertion, skew over
flops and SRAM pins): ``rx_clk`` 2.472 ns, 0.437 ns; ``tx_clk`` 2.363 ns,
0.548 ns; ``ring_clk`` 1.859 ns, 0.252 ns. Fast corner: ``rx_clk`` 1.089
ns, 0.180 ns; ``tx_clk`` 1.011 ns, 0.249 ns.

final-16's own checks in the release run passed: the four-state check, the
scan shift through 8 chains and 8,444 flops, the clock report at every
corner and the floorplan check on the routed layout.

final-17's own checks at bd7186c passed: the four-state check, the scan
shift through 8 chains and 8,444 flops, the clock report at every corner
(slow: ``rx_clk`` 2.549 ns, 0.514 ns; ``tx_clk`` 2.312 ns, 0.565 ns;
``ring_clk`` 1.886 ns, 0.163 ns; fast: ``rx_clk`` 1.135 ns, 0.191 ns;
``tx_clk`` 1.000 ns, 0.226 ns) and the floorplan check on the routed
layout.

In the release run at 37cd0fb every own check of both revisions passed
with the same figures: for route-22 those of route-20 above, the
utilization of 49.7% and the chains rx_clk {875 876 875 876 876}, tx_clk
{1533 1533}, ring_clk 429; for final-19 those of final-17 above, 53.9% of
the frozen outline and the chains rx_clk {968 969 968 969 969}, tx_clk
{1533 1533}, ring_clk 535. The base's bad cases were each rejected.

The 125 MHz bin's power and IR items did not run, as in release 1.5: the
locked bench keeps ``tx_clk`` at 8.6937 ns, and with ``rx_clk`` at 8.0 ns
the upstream outruns tx.


.. image:: release-1.6-base.png

route-20, the base revision of release 1.6.

.. image:: release-1.6-final.png

final-17, the final revision of release 1.6.
