dr11-01: smallest outline at MERGE_DEPTH 8
==========================================

Run: commit fe00b2b with ``MERGE_DEPTH=8`` and ``CORE_ROWS=416``, synthesis to
the clock tree and repair, then a global route with no congestion iterations
(``make grt-trial``). No channel guides. ``NUM_THREADS=4``, 7 min 9 s to the
clock tree.

Outline
-------

The outline was derived from measured area, not from the floorplan
estimate. At 424 rows and depth 8, placement gave 752,350 um2 of standard cells
(fill and decap excluded). The clock tree and repair of the regular outline
(depth 16) raised 781,698 to 906,068 um2, a factor of 1.159, so depth 8 should
end near 872,000 um2 and needs 1,779,700 um2 of rows at 49%. The rows model
of the floorplan script gives:

.. list-table::
   :header-rows: 1

   * - rows
     - core H x W (um)
     - channel (um)
     - rows (um2)
     - expected fill
   * - 415
     - 1568.70 x 2352.96
     - 83.08
     - 1,775,953
     - 49.1%
   * - 416
     - 1572.48 x 2358.72
     - 84.34
     - 1,793,905
     - 48.6%
   * - 393 (floorplan estimate, 1486 um)
     - 1485.54 x 2228.16
     - 55.36
     - 1,394,232
     - 62.5%

We took 416 rows, the same rounding as the regular outline (at or under 49%).
The run measured 1,793,905 um2 of rows, as the model gave, and after the tree
and repair 876,773 um2 of cells, 48.9%. The 1,486 um of the floorplan estimate
cannot hold the measured cells at depth 8. The cell area came out about 0.87 mm2
against the estimate's 0.75 mm2.

Tool lines
----------

::

    cells: 28839 logic (6913 flops), 5015 buffers, 7471 ties, 12 macros
    standard cell area: 751973 um2, row area: 1793905 um2, utilization: 41.9%
    worst setup slack -0.077 ns, total negative slack -0.355 ns, worst hold slack -0.524 ns

    tns max -0.638
    worst slack max -0.170
    worst slack min 0.037

    overflow        macro    channel       west       east        all
    Metal2           2381         15          2         38       2436
    Metal3              4        652          1          0        657
    Metal4          17927        186          8         34      18155
    Metal5            549        969          9          0       1527

    clock rx_clk   corner slow sinks  3940 (12 SRAM)  insertion 3.021 ns  earliest 2.179 ns  skew 0.842 ns  FAIL
    clock tx_clk   corner slow sinks  2586 (12 SRAM)  insertion 2.940 ns  earliest 2.132 ns  skew 0.807 ns  FAIL
    clock rx_clk   corner fast sinks  3940 (12 SRAM)  insertion 1.729 ns  earliest 1.082 ns  skew 0.647 ns  PASS
    clock tx_clk   corner fast sinks  2586 (12 SRAM)  insertion 1.659 ns  earliest 1.061 ns  skew 0.598 ns  PASS

.. image:: dr11-01.png
   :width: 640

Overflowing gcells after the clock tree, vertical in red and horizontal in
blue, over the placed cells (grey) and the macros (light grey).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - regular outline, depth 16, 424 rows
     - trial, depth 8, 416 rows
   * - WNS / TNS / hold after the tree (ns)
     - -0.199 / -1.039 / +0.050
     - -0.170 / -0.638 / +0.037
   * - cell area after the tree (um2) / utilization
     - 906,068 / 46.8%
     - 876,773 / 48.9%
   * - channel width (um)
     - 94.42
     - 84.34
   * - overflow, 0 iterations
     - 21,357
     - 22,791
   * - of it in the channels (all layers)
     - 1,890
     - 1,822
   * - of it Metal2 and Metal4 over macros
     - 18,938
     - 20,308

Diagnosis
---------

The channels are not the limit at 84 um: their overflow is the same as at
94 um, about 1,800 units, most of it on Metal3 and Metal5 in channels 1 and 2
at the gap between the columns and east of it, where the captured data of
the west column runs east. The
design still fails for the reason of the regular outline. The red columns
in the picture stand between the channels over the four inner macro rows.
They are nets with pins in two channels, mainly ``u_tx.capture_data``
(4,006 gcells) and resizer buffers on such nets (5,711), and this time clock
nets too (1,361 gcells on ``clknet*``). The outer macro rows, which no such net
needs to cross, stay almost clean.

The floorplan check passes at 416 rows (``scripts/check_floorplan.tcl`` with
``CORE_ROWS=416``: utilization 41.9% at placement, chains of 785 and 786, 1287
and 411 flops). The trial therefore neither confirms nor rules out the
smallest outline. It
shows that the channel width is not what fails, and that the outline question
waits on the inter-channel wiring. The clock targets are missed at the slow
corner, as in the regular outline.

The figures above were taken with the clock tree's non-default rules in
place. ``flow/grt.tcl`` now removes them before the route (see grt-03), and
the same trial then gives 20,510 units (Metal4 15,753, Metal2 3,115).

Not checked
-----------

- Global route with congestion iterations, and any detailed routing.
- The 393-row outline of the floorplan estimate. At the measured area it would
  start at 62.5%, outside the placement's utilization band.
