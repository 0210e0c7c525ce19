route-16 and final-11: whole sign-off of the mended RTL
=======================================================

route-15 and final-10 left one SRAM input over its slew limit in the base
after the fix stage, and neither revision had a finished sign-off run. We
changed only the fix stage (e7c0a70) and ran ``make signoff NUM_THREADS=6``
again in the working checkout, at a365035. The stages up to the post-route
ECO kept route-15's and final-10's databases, since their inputs were
unchanged, and the fix stage and everything after it ran again. This is
not a release run: the build folder was not empty, and ``--record`` was
not given.

Cause and fix
-------------

Each fix round routes again the nets that it touches, and the SRAM's write
data inputs are driven over 200 to 300 um, many by ``sg13g2_buf_1`` from
the placement stage. In route-15 the second round sized up the buffer on
``u_lb1_ram2`` ``A_DIN[20]``, and the route of that net took
``A_DIN[21]``, behind another ``sg13g2_buf_1``, from 0.557 ns to 0.689 ns
at slow against the SRAM's 0.5952 ns. A first trial with only a guard
(every SRAM input over 80% of the limit has its driver sized up in each
round) then showed a second path: the first round gives a diode to each
SRAM input net that a repair split (242 in the base), routes those nets
again, and ``u_lb0_ram0`` ``A_DIN[13]`` went from under 0.476 ns to 0.630
ns. The fix stage now keeps the guard and also sizes a weak driver
(``sg13g2_buf_1`` or ``sg13g2_buf_2``) up to ``sg13g2_buf_4`` on each net
that gets a diode.

.. list-table::
   :header-rows: 1

   * - fix stage
     - base
     - final revision (8.0 ns)
   * - round 1: guarded inputs, diodes, weak drivers sized up, nets routed
     - 13, 242, 73, 352
     - 4, 154, 45, 227
   * - round 1: setup / hold WNS, slew violations
     - +0.146 / -0.026 ns, none
     - +0.187 / +0.052 ns, none
   * - round 2: guarded inputs, nets routed
     - 0, 18
     - 0, 11
   * - round 2: setup / hold WNS, slew violations
     - +0.292 / +0.066 ns, none
     - +0.187 / +0.057 ns, none

Sign-off of the base
--------------------

``signoff run signoff/nipissing_rpt.toml`` (build/signoff-runs/full)::

    SIGNOFF FAIL nipissing_rpt (not signed off): 24 passed; failed: goals, record;
      open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - item
     - route-15 (unfinished)
     - route-16
   * - electrical, SRAM input slew at slow
     - fail, ``u_lb1_ram2`` ``A_DIN[21]`` 0.6885 ns
     - pass, worst ``u_lb2_ram2`` ``A_DIN[19]`` 0.4713 ns (limit 0.5952 ns)
   * - setup at slow / hold at fast
     - slack passed, figures not kept
     - +0.332 / +0.065 ns
   * - power at typical, bench workload
     - not reported
     - 57.411 mW (goal 57.5 mW)
   * - standard-cell area
     - 916,495 um2 by own count
     - 917,230 um2 (goal 884,000 um2, fail)
   * - cells at synthesis, placed
     - 
     - 41,545, 50,283
   * - IR drop, DRC, LVS, antennas
     - drc not reported
     - 0.159%, pass, pass, pass

Every other check passed: lock, design, size, structure, equivalence,
crossings, grid, placement, macros, routing, parasitics, slack (42 of 42),
corners, clocks, constraints, exceptions, sdc, rtl, ir, power and drc.

- bench (14 of 17), gatesim (18 of 24), coverage and mutants are open, as
  ``tb/pending`` lists. The locked bench's runs ``ring``,
  ``reset_ring,short_resets`` and ``crc_errors`` expect what the mends
  changed, and the last three checks stop on those runs.
- goals: 8 of 9. The cell area of 917,230 um2 misses the recovery goal of
  884,000 um2, which was set for release 1.2's RTL. The mends add about
  550 flops. The item is now listed in ``tb/pending``.
- record: cell area, cells at synthesis, timed and excepted endpoints,
  power and setup slack lie outside 2% of release 1.2's figures in
  runs/signoff.csv. The release run records them with ``--record``, and the
  item is listed in ``tb/pending`` until then.

The own checks in the same run passed: the four-state check, scan shift (8
chains, 7,865 flops), the clock report (slow: ``rx_clk`` 2.670 ns insertion
and 0.625 ns skew, ``tx_clk`` 2.319 ns and 0.510 ns, ``ring_clk`` 1.799 ns and
0.161 ns), the routed floorplan check, and each one's ``-bad`` case.

``make mends-signoff`` in the same run, with the six port cases of a365035
added to its extra bench, passed design, bench (17 of 17 items), coverage
and mutants: 30 of 30 over all modules and 17 of 20 in control logic. One
survivor, ``lb_open`` stuck at 1 in the clear of reader 0's second sweep
(``rpt_lb_reader.sv:259``), outlived ``route_order_reset``, which kills the
same change made in all three of the sweep's registers; the tool applies
it to ``cover_valid`` alone. The port case ``route_order_sweep`` (8b74629)
was written for it, and ``make mends-signoff`` at 8b74629 on its own gave:

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - in route-16's run (a365035)
     - 99.6%
     - 98.6%
     - 30 of 30
     - 17 of 20
   * - 8b74629
     - 99.8% (1,213 of 1,215)
     - 98.8% (481 of 487)
     - 30 of 30
     - 18 of 20

The two survivors left are ``suspect_valid`` never reset
(``rpt_parser.sv:231``) and ``slot_first`` never reset
(``rpt_line_timing.sv:167``). We expect no port to show either, because
every read after a reset is masked by state that the same reset clears.
This rests on reading the RTL, not on a proof. By the locked bench alone,
which is what binds at a release, mutants are 86.7% and 60.0%, and the
control figure is under the 70% bar.

.. image:: route-16.png

route-16, the base revision's final database.

Sign-off of the final revision
------------------------------

The final revision's layout closes at 8.0 ns and is signed off twice, at
115 MHz (``signoff/nipissing_rpt_final.toml``) and at 125 MHz
(``signoff/nipissing_rpt_final_125.toml``)::

    SIGNOFF FAIL nipissing_rpt_final (not signed off): 25 passed; failed: goals, record;
      open: bench, coverage, mutants, gatesim
    SIGNOFF FAIL nipissing_rpt_final_125 (not signed off): 22 passed; failed: power, ir,
      slack, goals, record; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - item
     - 115 MHz
     - 125 MHz
   * - setup at slow / hold
     - +0.793 / +0.057 ns
     - +0.098 / +0.057 ns (goal +0.05 ns)
   * - electrical, worst SRAM input slew at slow
     - pass, ``u_lb0_ram3`` ``A_DIN[26]`` 0.4682 ns
     - the same
   * - power at typical, bench workload
     - 59.787 mW (goal 59.0 mW, fail)
     - not judged, see below
   * - standard-cell area; cells at synthesis, placed
     - 1,000,152 um2 (goal 967,000 um2, fail); 46,452, 54,960
     - the same layout
   * - IR drop, DRC, LVS, antennas, frozen outline
     - 0.152%, pass, pass, pass, pass
     - not run (ir), pass, pass, pass, pass

This is the first layout of the final revision whose slack passes sign-off
at 125 MHz. The two items failed in the 125 MHz run for that reason are
the rows that listed its slack and setup goal in ``tb/pending``, under which
nothing failed any more; 40dd26a removes them. Its power check failed
because the workload ran ``rx_clk`` at the bench's 8.696 ns, and sign-off
wants the clock with the most registers at the mode's 8.0 ns. 40dd26a
passes the bench ``+period_ns=8.0`` in the bin's ``[power]`` workload. The
locked bench keeps ``tx_clk`` at 8.6937 ns whatever that plusarg, so the
upstream then outruns tx. ``signoff run ... --only power,ir`` with it
(build/signoff-runs/final_125_power) failed both::

    error run: the workload test=workload +period_ns=8.0 fails on the final netlist: BENCH FAIL:
      7 errors, after: [132719557] ERROR ds packet id 39 of stream 1 (header 55b515a0, 1442 lanes)
      lost, a later one was sent

The bin's power and IR cannot be judged with the locked bench, and both are
listed in ``tb/pending`` with that reason.

Both configurations fail their goals and record as the base does:

- 115 MHz: cell area 1,000,152 um2 against 967,000 um2 and power 59.787 mW
  against 59.0 mW. Both goals were set for release 1.2's RTL, whose final
  revision closed at 8.695 ns; final-11 carries the mends' flops and closes
  at 8.0 ns, and the rise has not been split between the two. Both are now
  listed in ``tb/pending``.
- record: the 115 MHz figures lie outside 2% of release 1.2's, and
  runs/signoff.csv has no row for the 125 MHz bin. Both are listed until
  the release run records them.

Bench (14 of 17), gate-level simulation (18 of 24), coverage and mutants are
open in both for the same three locked runs as in the base.

The final revision's own checks passed: the four-state check, scan shift (8
chains, 8,436 flops), the clock report (slow: ``rx_clk`` 2.735 ns insertion
and 0.639 ns skew, ``tx_clk`` 2.298 ns and 0.579 ns) and the routed
floorplan check. ``make final-mends-signoff`` and the comparison of the
two final databases' frozen outline (``compare-frozen``, the last step of
``make signoff``) had not finished when this record was written, and their
results are not known. The sign-off ``frozen`` check of both final
revision configurations passed.

.. image:: final-11.png

final-11, the final revision's final database, in the base's outline.
