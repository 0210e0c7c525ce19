release-1.5: false packets cut at the local output
==================================================

Release 1.5 carries the mend of runs/ports-03.rst in both revisions: a
packet placed while hunting that ends in the word where the next local
packet of its stream starts is cut at the realigner, so false packets that
follow each other no longer delay the local output. Both revisions were
laid out anew in the frozen outline by one release run.

Runs
----

- route-19, final-15, signoff-30, signoff-31 and signoff-32: the release run
  ``make release NUM_THREADS=6`` in a clean clone of da59817 beside the
  locked limits, from an empty build folder, started at 23:45 and ended at
  03:49 with ``release: da59817 passed``. It laid out both revisions side
  by side (synthesis to the filled database by 01:15 for the base), signed
  off the base (signoff-30, ``SIGNOFF OPEN``, 01:46) with all of the base's
  own checks and ``make mends-signoff``, signed off the final revision at
  115 MHz (signoff-31) and 125 MHz (signoff-32) side by side, ran its own
  checks and ``make final-mends-signoff``, and compared the two final
  databases (``FROZEN PASS``: die and core area, 780 rows, 565 pins, 12 macros, 44,606 wires).
- The first release run of this RTL, at de2a725, was stopped after its
  placement: its port bench probed the tracker's placements by hierarchical
  names, which sign-off's mutant builds of a flattened design do not have,
  so ``mends-signoff`` would have failed (it did, in a working checkout:
  "Can't find definition of 'u_rx'"). da59817 builds the probe only for
  ``make port-checks``. The two runs' stages up to placement gave the same
  figures (base -0.576 ns, final -1.067 ns before the tree).
- CI on a clean clone of da59817's successor b828457 failed:
  ``rpt_frame_signature_tb``, the final revision's unit bench of the frame
  signature (in ``eco/final/rtl.patch``), instantiates the parser with
  ``.*`` and lacked its new output ``hunting``. 7682aa7 declares it; the
  patch's RTL is unchanged, and the release run does not build that bench.
  CI on clean clones of 7682aa7 and 02f7fbc exited 0 (16 and 15
  minutes).
- ``make antenna-strict`` on the release run's base GDS: 4 gate polygons
  over 200, the largest cumulative ratio 200.8 (Metal2), within the 220
  that may stand. On the final revision's GDS (``make antenna-strict`` with that GDS): 2 gate polygons, the largest at 200.1 (Metal4).
- ``make short-reset final-short-reset`` at da59817's RTL: 297 cases each,
  ``SHORT RESET PASS``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open, all listed in ``tb/pending``
   * - signoff-30, ``signoff/nipissing_rpt.toml``, base
     - ``SIGNOFF OPEN``, 24 passed
     - bench, coverage, mutants, gatesim (all on the run ``crc_errors``),
       goals (cell area)
   * - signoff-31, ``signoff/nipissing_rpt_final.toml``, final revision
     - ``SIGNOFF OPEN``, 25 passed
     - bench, coverage, mutants, gatesim (all on the run ``crc_errors``),
       goals (cell area, power)
   * - signoff-32, ``signoff/nipissing_rpt_final_125.toml``, final revision
     - ``SIGNOFF OPEN``, 24 passed
     - bench, coverage, mutants, gatesim, power, ir

The bench items are the locked bench's run ``crc_errors``, whose model
lists a header value at its second hunted failure with an idle lane after
it; the RTL lists none such (specification, Parser). It shows the same
three errors as on release 1.4. Gate-level simulation fails on the same
run, and coverage and mutants stop on it before they measure. The record
check was not applicable, since these runs wrote the figures that later
runs are compared with.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-30)
     - final revision (signoff-31, signoff-32)
   * - setup slack, slow
     - +0.217 ns at 8.695 ns
     - +0.878 ns at 8.695 ns, +0.183 ns at 8.0 ns
   * - hold slack, slow / typical / fast
     - +0.262 / +0.148 / +0.046 ns
     - +0.266 / +0.106 / +0.025 ns
   * - cells at synthesis, placed
     - 42,143, 50,595
     - 46,854, 55,625
   * - registers
     - 7,868
     - 8,439
   * - cell area (goal)
     - 918,765 um2 (884,000 um2, open)
     - 1,007,834 um2 (967,000 um2, open)
   * - power, typical, bench workload (goal)
     - 56.917 mW (57.5 mW)
     - 59.125 mW (59.0 mW, open); not measured at 8.0 ns
   * - static IR drop
     - 0.201%
     - 0.158%
   * - clock skew, port skew (sign-off)
     - 0.370 ns, 0.199 ns
     - 0.375 ns, 0.247 ns
   * - global route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - throughput rx / tx, local latency
     - 14.745 / 14.723 Gb/s, 5 cycles
     - 14.745 / 14.723 Gb/s, 5 cycles

Own checks
----------

In the release run the base's own checks passed: the four-state check and
its bad case, the scan shift through 8 chains and 7,868 flops and its bad
case, the clock report at every corner and its bad case, the floorplan
checks on the routed layout and their bad cases, the frozen-outline bad
case, and ``make mends-signoff`` (design, bench, coverage, mutants against
the bench whose reject list model follows the RTL, with the short port
cases): lines 99.8%, branches 98.8%, mutants 30 of 30 and 19 of 20 in
control logic, ``slot_first`` never reset the one survivor. By the locked
bench alone, lines 99.2%, branches 97.8%, mutants 83.3% and 70.0% in
control logic.

Own clock report of the base, slow corner (insertion, skew over flops and
SRAM pins): ``rx_clk`` 2.465 ns, 0.504 ns; ``tx_clk`` 2.236 ns, 0.508 ns;
``ring_clk`` 1.782 ns, 0.227 ns. Fast corner: ``rx_clk`` 1.058 ns, 0.200
ns; ``tx_clk`` 0.966 ns, 0.232 ns.

The final revision's own checks passed: the four-state check, the scan
shift through 8 chains and 8,439 flops, the clock report at every corner
(slow: ``rx_clk`` 2.569 ns, 0.430 ns; ``tx_clk`` 2.121 ns, 0.500 ns;
``ring_clk`` 2.163 ns, 0.235 ns; fast: ``rx_clk`` 1.132 ns, 0.159 ns;
``tx_clk`` 0.927 ns, 0.187 ns) and the floorplan check on the routed
layout. ``make final-mends-signoff`` passed design, bench, coverage and
mutants: lines 99.9%, branches 98.9%, mutants 30 of 30 and 19 of 20, with
``slot_first`` never reset the one survivor; by its copy of the locked
bench alone, lines 99.3%, branches 98.0%, mutants 83.3% and 70.0% in
control logic.

The 125 MHz bin's power and IR items did not run, as in release 1.4: the
locked bench keeps ``tx_clk`` at 8.6937 ns, and with ``rx_clk`` at 8.0 ns
the upstream outruns tx.

.. image:: release-1.5-base.png

route-19, the base revision of release 1.5.

.. image:: release-1.5-final.png

final-15, the final revision of release 1.5.
