power-01: where the power and area of release 1.0 are, and the first recovery attempt
=====================================================================================

Release 1.0 closed with 63.9 mW at typical on the bench's workload
(signoff-12) and no power plan. ``make power-report`` (9bc5741) reads a
database with the activity of a whole sign-off run's power check and gives
the power by class, by clock tree and by unit. On route-11's ``final.odb``
with signoff-16's extracted parasitics it equals the sign-off's figure::

    POWER final.odb: 63.933 mW = clock 25.190 + sequential 22.618 + combinational 11.580 + macro 4.545
    POWER internal 45.152, switching 18.764, leakage 0.017 mW; 100.0% of 157245 pins annotated

On the same design after the clock tree (``8_cts.odb``, placement estimate)
it gives 63.961 mW, so ideas can be judged there.

Breakdown of route-11
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - power (mW)
   * - clock network (tree buffers, gates, dummy loads)
     - 2,713
     - 102,726
     - 25.190
   * - flip-flops
     - 7,312
     - 464,370
     - 22.618
   * - combinational logic, of which signal buffers
     - 30,801, 7,466
     - 296,943, 72,059
     - 11.580 (with ties and diodes), 5.78 in buffers
   * - ties
     - 8,013
     - 58,155
     - below 0.001
   * - antenna diodes
     - 1,485
     - 8,083
     - 
   * - SRAMs
     - 12
     - 1,807,802
     - 4.545

Clock network. 2,096 of the tree's cells are ``sg13g2_buf_16``, and they
draw 24.5 of the 25.2 mW. The tree builder drives every level with its root
buffer, including the leaves, which carry five flops on average::

    CLOCK rx_clk  period 8.695 ns  4264 flops  12 SRAM pins  1580 cells  13.490 mW (internal 9.175, switching 4.313, leakage 0.002)
      levels, cells from the port to a flop, gates included: min 10, median 11, max 15
      wire: 1306 nets, 1306 routed, 183772 um routed, 157439 um half-perimeter
      capacitance: pins 34.95 pF, wire 30.11 pF, total 65.06 pF; times toggle rate 26.27 pF
    CLOCK tx_clk  period 8.695 ns  2621 flops  12 SRAM pins  952 cells  11.301 mW (internal 7.706, switching 3.594, leakage 0.001)
    CLOCK ring_clk  period 40.000 ns  427 flops  0 SRAM pins  181 cells  0.399 mW

By place in the tree, ``rx_clk``'s power is 31.6% in the register-group
subtrees, 28.1% in gates split into parts with their subtrees, 14.4% in
gates kept whole, 2.1% in the SRAM branches and 20.7% in the rest of the
tree. ``tx_clk``'s is 73.9% in the register-group subtrees, since most tx
flops have no gate.

Sequential. 12.8 of the 22.6 mW is the flops' own clock-pin power (rx 47%,
tx 71% of each clock's flop power). 2,194 flops have no clock gate, and
1,451 of them change Q in under 5% of their clock cycles; the largest
groups are the reader's ``slot_limit`` (52 flops, 0.261 mW), the line
timing's ``last_wait`` (36, 0.155 mW) and the sixteen-bit status counters
(0.08 mW each). The 2,194 ungated flops draw 11.3 mW, most of it in their
clock pins, and a gate on the groups that hold would save part of that.
It needs an RTL change after freeze and was not tried in this attempt,
since the tree's leaves alone bring the estimate under the power goal.

Ties. 5,349 ``sg13g2_tiehi`` and 2,664 ``sg13g2_tielo``, 58,155 um2, 6.3% of
the cell area. The tiehi cells hold the reset pins of flops without reset
(4,938 flops) and a few other inputs, one cell each. Every tielo is on an
SRAM pin or a scan output.

Buffers. 5,254 signal buffers come from timing-driven placement (4.27 mW),
706 hold buffers draw 0.28 mW. 492 chains of two or more ``sg13g2_buf_1``
hold 3,600 cells; the deepest, 68 deep with 971 cells, is the static
``scan_en`` tree and draws nothing.

Clock tree attempts at the tree stage
-------------------------------------

All on the base with shared ties (7baf29c), judged on ``8_cts.odb`` with the
same activity: power from ``report_power`` at typical with the placement
estimate (63.96 to 64.0 mW for the tree as built, within 0.1% of the
committed report), insertion and skew from ``make clock-report`` (limits
3.0 and 0.7 ns). The tree-builder options were passed through a scratch
copy of ``flow/cts.tcl``; only the last attempt is committed.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - clock cells
     - power (mW)
     - rx_clk at slow, insertion / skew (ns)
     - verdict
   * - tree as built
     - none
     - 2,086 buf_16
     - 64.0
     - 2.599 / 0.697
     - reference
   * - b, c
     - ``-sink_clustering_buffer sg13g2_buf_4``, or ``-sink_buffer_max_cap_derate 1.0``
     - 2,058 buf_16, 28 buf_4
     - 63.5
     - not run
     - the sink buffer serves only the root's own clusters
   * - d, e
     - ``-tree_buf sg13g2_buf_4`` or ``sg13g2_buf_8``
     - 2,047 to 2,051 buf_16
     - 63.4
     - not run
     - no effect on the levels
   * - f, g
     - ``-buf_list`` without buf_16, root buf_16
     - 2,050 to 2,056 buf_16
     - 63.3 to 63.6
     - not run
     - the root buffer drives every level
   * - h
     - root buffer buf_4
     - 70 buf_16, 1,998 buf_4
     - 50.4
     - 3.933 / 1.391
     - fails insertion and skew, tx_clk too
   * - i
     - root buffer buf_8
     - 70 buf_16, 2,028 buf_8
     - 54.9
     - 3.095 / 1.086
     - fails
   * - j
     - leaves of flops alone to buf_4 after the whole stage
     - 533 buf_16, 1,553 buf_4
     - 54.0
     - 2.638 / 0.700
     - passes; sizes after the timing repair, so not a stage step
   * - k
     - the same to buf_8
     - 533 buf_16, 1,553 buf_8
     - 57.5
     - 2.597 / 0.698
     - passes, a third of j's saving
   * - a1b
     - leaves to buf_4 in the stage, before the SRAM branches
     - 542 buf_16, 1,544 buf_4
     - 54.1
     - 2.700 / 0.741
     - fails skew: some leaves become the latest
   * - t4, t6
     - buf_4 up to 4 or 6 loads, buf_8 above
     - 
     - 56.6, 54.4
     - 2.690 / 0.774, 2.700 / 0.741
     - fails: load count does not find the slow leaves
   * - a1c
     - buf_4, then buf_8 on any leaf whose flops arrive after the clock's latest flop before sizing (79ace40)
     - 542 buf_16, 1,534 buf_4, 10 buf_8
     - 54.1
     - 2.659 / 0.701
     - taken: the skew of the tree as built, within the estimate's spread

The committed report on a1c's tree stage::

    POWER 8_cts.odb: 54.116 mW = clock 15.622 + sequential 22.661 + combinational 11.288 + macro 4.546

against 63.961 mW before (clock 25.346). The clock power falls by 9.7 mW,
and the 1,534 smaller leaves take about 47,000 um2 off.

Tie sharing and setup margin
----------------------------

7baf29c lets a tie take over the loads of neighbouring ties of its kind
within 20 um, up to eight. Eight loads 20 um away add about 66 fF (limit
0.3 pF), and all that wire on one reset pin stays under half of Metal2's
antenna ratio, before the tie's own diffusion counts. At placement the base
goes from 8,013 to 4,377 ties and 806,909 to 780,520 um2 with the same
slack; the final revision from 8,283 to 4,400 ties. Ties on SRAM pins keep
their own cells.

79ace40 also raises the setup margin of the tree stage's repair, the ECO
and the fix stage from 0.05 to 0.15 ns, since sign-off read +0.029 ns after
a fix stage that had aimed at +0.05.

Attempt a1 to the routed stages
-------------------------------

a1 is all of the above (7baf29c, 79ace40, with the goals of 0b14fdb) on
both revisions, ``NUM_THREADS=6``, in a separate worktree. At global route
both are clean and the area is down by about 8%:

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - a1 base
     - final-07
     - a1 final
   * - overflow at global route
     - 0
     - 0
     - 0
     - 0
   * - setup / hold WNS at global route (ns)
     - +0.319 / -0.018
     - +0.292 / -0.029
     - +0.282 / -0.008
     - +0.374 / -0.038
   * - standard-cell area at global route (um2)
     - 920,111
     - 845,601
     - 1,008,245
     - 931,280
   * - ECO stage
     - passes
     - stops
     - passes
     - passes, +0.140 / -0.012 ns extracted
   * - fix stage
     - passes
     - not reached
     - passes
     - first round exits 1

Neither revision reached GDS:

- The base's ECO inserted 92 repair buffers and 401 hold buffers (route-11:
  88 and 386, with the same 225 um largest legalization move), then its
  incremental global route stopped::

      ECO: 2662 nets with new global routes
      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  The congestion map of that route was not read in this attempt,
  so the cause is open. The setup repair at the new margin found only 17
  endpoints and resized 8 cells, so the margin alone does not explain it.
- The final revision's first fix round finished its detailed route with no
  antenna violation and then exited with status 1. Its log ends after the
  router's report and gives no error, so the failing step is not known.

Both runs were stopped there. main took the attempt off again
(b20482f), so that ``make signoff`` builds release 1.0.1's flow; the three
commits stay in the history for the next attempt.

Not run
-------

Sign-off's power check on an a1 layout (none reached GDS), the clock gating
of held ungated flops, sharing of the SRAM pins' ties, and any repeater
planning for the ``sg13g2_buf_1`` chains.
