route-15 and final-10: first layouts of the mended RTL
======================================================

Both revisions of the mended RTL were laid out by the whole flow in one
``make signoff NUM_THREADS=6`` of the working checkout, started at f3dd7f8.
The RTL, constraints, flow scripts and final patch of every later commit up
to this record are the same, so each stage's inputs are this record's
commit's. The base no longer starts from release 1.1's routed database, and
the final revision takes its outline, pins and macros from the base's own
power grid. The final revision closes at 8.0 ns (``FINAL_PERIOD``), the
base at 8.695 ns.

The run was not finished when the record was written, and no sign-off
check has judged its layouts. The figures are the flow's own, at the slow
corner, with placement-estimated parasitics up to global route and extracted
ones from the post-route ECO on.

.. list-table::
   :header-rows: 1

   * - stage
     - base (8.695 ns)
     - final revision (8.0 ns)
     - base, release 1.2's RTL (pre run)
   * - placement: cells (flops), standard-cell area
     - 45,545 (7,865), 840,719 um2
     - 50,286 (8,436), 922,969 um2
     - 42,293 (7,314), 783,503 um2
   * - placement: setup WNS / hold WNS
     - -0.269 / -0.306 ns
     - -1.233 / -0.432 ns
     - -1.382 / -0.430 ns
   * - clock tree: setup / hold WNS
     - +0.175 / +0.050 ns
     - +0.196 / +0.050 ns
     - +0.150 / +0.051 ns
   * - global route: setup / hold WNS, overflow
     - +0.304 / -0.169 ns, 0
     - +0.276 / -0.021 ns, 0
     - +0.352 / -0.087 ns, 0
   * - detailed route: violations, wire length
     - 0, 4,110,786 um
     - 0, 4,639,480 um
     - not run
   * - post-route ECO, extracted, after its repair: setup / hold WNS
     - +0.164 / +0.061 ns
     - +0.147 / +0.070 ns (-0.705 ns on 9 endpoints before the repair)
     - not run
   * - fix stage, two rounds: setup / hold WNS
     - +0.160 / -0.010 ns, then +0.160 / +0.023 ns
     - +0.147 / +0.070 ns, then +0.187 / +0.070 ns
     - not run
   * - final database: cells, standard-cell area (fill and decap aside)
     - 50,269, 916,495 um2
     - not reached when recorded
     - not run

The pre run is the same flow on release 1.2's RTL (b60cf1c plus the
whole-flow Makefile of 601c7aa), to global route only, in a scratch build.

The mends add about 550 flops to the base (the order stamps and sweeps, the
10-bit video counts, the per-line slot copies, the parser's suspect) and
57,000 um2 of standard cells at placement, 7.3% over release 1.2's RTL. The
base's final database holds 916,495 um2 of standard cells by our own count
(an OpenROAD script over the database, fill and decap cells left out),
against 856,482 um2 that sign-off measured for release 1.2's base and the
goal of 884,000 um2, so the area goal is expected to fail.

The final revision's flow, at 8.0 ns, ends its fix stage with +0.187 ns,
the first layout of that revision whose flow meets 8.0 ns; the sign-off
command has not timed it at either period. Its post-route ECO first saw
-0.705 ns on nine endpoints and repaired them.

Whole sign-off of the base, in progress
---------------------------------------

The base's ``signoff run signoff/nipissing_rpt.toml`` (no ``--record``) on
this layout had printed these verdicts when the record was closed, about 37
minutes into the run, and had not ended:

- pass: lock, design, size, structure, equiv, antenna, grid, placement,
  macros, crossings, parasitics, slack (42 of 42 items), corners, lvs,
  routing;
- open, as ``tb/pending`` lists: bench (14 of 17 runs), coverage and mutants
  (they stop on the three failing runs);
- fail: electrical, 17 of 19 items. One SRAM input is over its slew limit
  at the slow corner in both modes::

      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lb1_ram2.u_macro/A_DIN[21] 0.6885 ns (at most 0.5952)

  Its net needs a repair or a buffer in the fix stage, which the next run
  must take up.

The remaining checks (gatesim, drc, power, ir, clocks, sdc and the goals
among them) had not reported, so the power and area goals are not known.

.. image:: route-15.png

route-15, the base revision's final database (``scripts/layout_picture.py``
on its DEF): the twelve SRAMs in the east, the logic in the west and in the
channels, as in release 1.2.
