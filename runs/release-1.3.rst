release-1.3: mends of the seven defects found at the ports
==========================================================

Release 1.3 carries the mends of the seven defects that the port cases
found in release 1.2's RTL (runs/ports-01.rst), in both revisions. Both
revisions are laid out anew by the whole flow in the frozen outline. The
release run is ``make release NUM_THREADS=6`` in a clean clone of a7b2c33
beside the locked limits, from an empty build folder, started at 08:59 and
ended at 13:41 on a 15-core machine (4 hours 42 minutes). It renews runs/signoff.csv with
the run's figures (``--record``). Run names: route-17 (base layout),
final-12 (final revision), signoff-23 (base), signoff-24 (final revision at
115 MHz), signoff-25 (final revision at 125 MHz).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open, all listed in ``tb/pending``
   * - signoff-23, ``signoff/nipissing_rpt.toml``
     - ``SIGNOFF OPEN``, 24 passed
     - bench, coverage, mutants, gatesim, goals (cell area)
   * - signoff-24, ``signoff/nipissing_rpt_final.toml``
     - ``SIGNOFF OPEN``, 25 passed
     - bench, coverage, mutants, gatesim, goals (cell area, power)
   * - signoff-25, ``signoff/nipissing_rpt_final_125.toml``
     - ``SIGNOFF OPEN``, 24 passed
     - bench, coverage, mutants, gatesim, power, ir

Nothing failed outside the pending list, so neither revision is signed off
and neither has a failure that is not listed. The record check was not
applicable in these runs, since they wrote the figures that later runs are
compared with (``17 figures were written to runs/signoff.csv``).

The bench items are the three runs of the locked bench that expect release
1.2's behaviour: ``ring`` and ``reset_ring,short_resets`` expect ``LAT_HI``
to reset to 1400 (it resets to 800), and ``crc_errors`` expects every header
that fails while hunting to be listed. Gate-level simulation fails on the
same three runs, and coverage and mutants stop on them before they measure.

Figures
-------

Every figure that route-16 and final-11 give (runs/route-16.rst) came out
the same here. Those runs were made in a working checkout at a365035 with
some stages reused from earlier runs. Between a365035 and a7b2c33 no RTL,
constraint or flow script changed, and the Makefile only gained a port case.

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-23)
     - final revision (signoff-24, signoff-25)
   * - setup slack, slow
     - +0.332 ns at 8.695 ns
     - +0.793 ns at 8.695 ns, +0.098 ns at 8.0 ns
   * - hold slack, slow / typical / fast
     - +0.259 / +0.150 / +0.065 ns
     - +0.219 / +0.142 / +0.057 ns
   * - cells at synthesis, placed
     - 41,545, 50,283
     - 46,452, 54,960
   * - registers
     - 7,865
     - 8,436
   * - cell area (goal)
     - 917,230 um2 (884,000 um2, open)
     - 1,000,152 um2 (967,000 um2, open)
   * - power, typical, bench workload (goal)
     - 57.411 mW (57.5 mW)
     - 59.787 mW (59.0 mW, open); not measured at 8.0 ns
   * - static IR drop
     - 0.159%
     - 0.152%
   * - clock skew, port skew
     - 0.590 ns, 0.317 ns
     - 0.547 ns, 0.266 ns
   * - global route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - throughput rx / tx, local latency
     - 14.745 / 14.723 Gb/s, 5 cycles
     - 14.745 / 14.723 Gb/s, 5 cycles

The 125 MHz bin's power and IR items did not run: the workload with
``rx_clk`` at 8.0 ns fails on the final netlist (``ds packet id 39 of stream
1 ... lost``), because the locked bench keeps ``tx_clk`` at 8.6937 ns and the
upstream then outruns tx.

Own checks
----------

In the same run, the base's own checks passed: the four-state check and its
bad case, the scan shift through 8 chains and 7,865 flops and its bad case,
the clock report at every corner and its bad case, the floorplan checks on
the routed layout and their bad cases, the frozen-outline bad case, and
``make mends-signoff``. The final revision's four-state check, scan shift
(8,436 flops), clock report and floorplan check passed, and ``make
final-mends-signoff`` passed design, bench, coverage and mutants: lines
99.9%, branches 98.9%, mutants 30 of 30 and 18 of 20, with the same two
survivors. The frozen-outline comparison of the two final databases gave
``FROZEN PASS`` (780 rows, 565 pins, 12 macros, 44,606 wires).

``make release`` itself ended with ``release: a7b2c33 failed``. The final
revision's recipe copies the 125 MHz run's timing and IR reports into the
hand-off views, and the IR report does not exist because the bin's IR check
could not run (``cp: cannot stat 'build/signoff-runs/final_125/ir'``). No
check failed outside the pending list. The recipe now copies that report
only where it exists and says so otherwise (eco/final.mk, after a7b2c33);
no release run has been made at the commit with that change.

Own clock report, slow corner (insertion, skew over flops and SRAM pins):

.. list-table::
   :header-rows: 1

   * - clock
     - base
     - final revision
   * - ``rx_clk``
     - 2.670 ns, 0.625 ns
     - 2.735 ns, 0.639 ns
   * - ``tx_clk``
     - 2.319 ns, 0.510 ns
     - 2.298 ns, 0.579 ns
   * - ``ring_clk``
     - 1.799 ns, 0.161 ns
     - 1.898 ns, 0.213 ns

``make mends-signoff`` measured the base against the bench with the three
expectations updated and the 18 port cases of a7b2c33: lines 99.8%, branches
98.8%, mutants 30 of 30 and 18 of 20 in control logic. By the locked bench
alone the tool reports 99.6% and 97.9%, and 86.7% and 60.0%, under the
control bar of 70%. The two survivors are ``suspect_valid`` and
``slot_first`` never reset (runs/proofs-01.rst).

Not run in the release
----------------------

- The port case ``reject_reset`` and the mutant proofs came after a7b2c33
  and are not part of this run. CI runs both on their commits.
- ``make short-reset`` and the stricter antenna deck were not run on this
  release's layouts.

.. image:: release-1.3-base.png

route-17, the base revision of release 1.3.

.. image:: release-1.3-final.png

final-12, the final revision of release 1.3.
