release-1.4: the line-length control under a clock offset and the reject list rule
===================================================================================

Release 1.4 carries the mends of runs/ports-02.rst in both revisions: drops
reach tx's line-length control, which keeps a dropping buffer's wait for the
next line period, and the reject list takes a value that failed while
hunting unless the lane after its CRC lane is idle. Both revisions were laid
out anew in the frozen outline.

Runs
----

- route-18 and signoff-26: the release run ``make release NUM_THREADS=6``
  in a clean clone of 58d663d beside the locked limits, from an empty build
  folder, started at 17:10 and ended at 19:18 with ``release: 58d663d
  failed``. It laid out both revisions, signed off the base (signoff-26,
  ``SIGNOFF OPEN``) with all of the base's own checks, and compared the two
  final databases (``FROZEN PASS``). Its sign-off of the final revision
  (final-13) at 115 MHz had reported ``FAIL crossings 14 of 15 items
  passed``: scan chain 7 ended on ``u_ring.u_cfg_source.u_sync.stage1[0]_reg``,
  the first stage of the synchronizer of the tx reset's loaded level into
  the ring, whose Q then also fed ``scan_out[7]``. That run and the 125 MHz
  one were stopped before their verdicts.
- final-14, signoff-28 and signoff-29: 861df51 mends the scan stitching
  (``flow/scan.tcl``: a chain's last flop is never a synchronizer's first
  stage, also when its D comes through buffers, inverters and the reset
  bypass multiplexer). In a working checkout of 861df51 whose build folder
  held final-13's stages, ``make final-signoff PDN_READY=1 NUM_THREADS=6
  SIGNOFF_FLAGS=--record`` ran the scan replacement again (its database came
  out byte for byte the same, so the power grid and placement were kept),
  stitched the chains again and ran every later stage (19:08 to 20:36), the
  views, both sign-off runs side by side (signoff-28 at 115 MHz and
  signoff-29 at 125 MHz, to 22:11) and the final revision's own checks. The
  recipe's last step, ``make final-mends-signoff``, was stopped; the same
  RTL and bench gave its result at 8373351 (below). ``make compare-frozen``
  of final-14 against route-18 gave ``FROZEN PASS`` (780 rows, 565 pins, 12
  macros, 44,606 wires).
- 861df51's flow change leaves the base's layout the same: the scan
  replacement and the chain stage run on route-18's databases gave files
  byte for byte equal to route-18's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open, all listed in ``tb/pending``
   * - signoff-26, ``signoff/nipissing_rpt.toml``, base at 58d663d
     - ``SIGNOFF OPEN``, 24 passed
     - bench, coverage, mutants, gatesim (all on the run ``crc_errors``),
       goals (cell area)
   * - signoff-27, ``signoff/nipissing_rpt_final.toml``, final-13 at 58d663d
     - stopped; ``FAIL crossings`` before it was stopped
     - 
   * - signoff-28, ``signoff/nipissing_rpt_final.toml``, final-14 at 861df51
     - ``SIGNOFF OPEN``, 25 passed
     - bench, coverage, mutants, gatesim (all on the run ``crc_errors``),
       goals (cell area, power)
   * - signoff-29, ``signoff/nipissing_rpt_final_125.toml``, final-14 at 861df51
     - ``SIGNOFF OPEN``, 24 passed
     - bench, coverage, mutants, gatesim, power, ir

The bench items are the locked bench's run ``crc_errors``, whose model
lists a header value at its second hunted failure with an idle lane after
it; the RTL lists none such (specification, Parser). Gate-level simulation
fails on the same run, and coverage and mutants stop on it before they
measure. The record check was not applicable, since these runs wrote the
figures that later runs are compared with.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-26)
     - final revision (signoff-28, signoff-29)
   * - setup slack, slow
     - +0.305 ns at 8.695 ns
     - +0.895 ns at 8.695 ns, +0.200 ns at 8.0 ns
   * - hold slack, slow / typical / fast
     - +0.214 / +0.114 / +0.053 ns
     - +0.162 / +0.151 / +0.047 ns
   * - cells at synthesis, placed
     - 41,598, 50,339
     - 46,689, 55,203
   * - registers
     - 7,864
     - 8,435
   * - cell area (goal)
     - 917,103 um2 (884,000 um2, open)
     - 1,002,512 um2 (967,000 um2, open)
   * - power, typical, bench workload (goal)
     - 57.315 mW (57.5 mW)
     - 59.808 mW (59.0 mW, open); not measured at 8.0 ns
   * - static IR drop
     - 0.169%
     - 0.174%
   * - clock skew, port skew (sign-off)
     - 0.427 ns, 0.242 ns
     - 0.447 ns, 0.214 ns
   * - global route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - throughput rx / tx, local latency
     - 14.745 / 14.723 Gb/s, 5 cycles
     - 14.745 / 14.723 Gb/s, 5 cycles

Own checks
----------

In the release run the base's own checks passed: the four-state check and
its bad case, the scan shift through 8 chains and 7,864 flops and its bad
case, the clock report at every corner and its bad case, the floorplan
checks on the routed layout and their bad cases, the frozen-outline bad
case, and ``make mends-signoff`` (design, bench, coverage, mutants against
the bench whose reject list model follows the RTL): lines 99.8%, branches
98.8%, mutants 28 of 30 and 18 of 20 in control logic. Its survivors were
``drop_last[2]`` stuck at 0, the ``~crc_ok`` term of ``reject_pending``
stuck at 0, ``slot_first`` never reset, and bit 7 of buffer 1's commit end
stuck at 0; the port cases ``line_drop_hold``, ``reject_lane3_lock`` and
``route_order_buffer1`` (8373351) kill all but ``slot_first``, and CI's
``mends-signoff`` at 8373351 gave mutants 30 of 30 and 19 of 20.

Own clock report of the base, slow corner (insertion, skew over flops and
SRAM pins): ``rx_clk`` 2.345 ns, 0.460 ns; ``tx_clk`` 2.097 ns, 0.397 ns;
``ring_clk`` 1.728 ns, 0.145 ns. Fast corner: ``rx_clk`` 1.010 ns, 0.188
ns; ``tx_clk`` 0.914 ns, 0.147 ns.

The final revision's own checks at 861df51 passed: the four-state check,
the scan shift through 8 chains and 8,435 flops, the clock report at every
corner (slow: ``rx_clk`` 2.498 ns, 0.546 ns; ``tx_clk`` 2.447 ns, 0.469
ns; ``ring_clk`` 1.916 ns, 0.215 ns; fast: ``rx_clk`` 1.108 ns, 0.221 ns;
``tx_clk`` 1.071 ns, 0.224 ns) and the floorplan check on the routed
layout. ``make final-mends-signoff`` at 8373351, whose RTL and bench are
those of 861df51, passed design, bench, coverage and mutants: lines 99.9%,
branches 98.9%, mutants 30 of 30 and 19 of 20 (one more proved
equivalent), with ``slot_first`` never reset the one survivor.

The 125 MHz bin's power and IR items did not run: the workload with
``rx_clk`` at 8.0 ns fails on the final netlist (``BENCH FAIL: 7 errors``),
because the locked bench keeps ``tx_clk`` at 8.6937 ns and the upstream then
outruns tx.

Other runs of this release
--------------------------

- ``make short-reset`` and ``make final-short-reset`` at 8373351 (RTL of
  58d663d): 297 cases each, ``SHORT RESET PASS``.
- The port cases of both revisions, 25 each, and CI on a clean clone of
  8373351 (exit 0 in 16 minutes), runs/ports-02.rst.
- The slot_first mutant proof does not finish on this RTL
  (runs/proofs-02.rst).
- The stricter antenna deck (``make antenna-strict``) was not run on this
  release's GDS.

.. image:: release-1.4-base.png

route-18, the base revision of release 1.4.

.. image:: release-1.4-final.png

final-14, the final revision of release 1.4.
