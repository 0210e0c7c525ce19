grt-04: clock tree options on the unguided placement
======================================================

Run: the placed and stitched database of fe00b2b (424 rows, no guides), with
``flow/cts.tcl`` and trial copies of it. The trials build the tree alone and
measure it before repair, at the slow corner. The full stage also repairs and
is measured by ``make clock-report`` at both corners. ``NUM_THREADS=4``.

Where the clock nets stand in the overflow
-------------------------------------------

We counted the nets listed in the congestion report's vertical entries over
the macros. In the reference clock-tree database, clock nets (``tx_clk``,
``rx_clk``, ``clknet*`` and the staging, capture and held gate outputs)
account for 429 of 10,337 listings, 4%. In dr11-01 they account for 1,487 of
12,739, 12%. The clock trunks are a minor part of
the overflow, and the inter-channel data nets are the main part.

Trials before repair
--------------------

.. list-table::
   :header-rows: 1

   * - distance (um)
     - macro clusters
     - other
     - rx_clk insertion / skew (ns)
     - tx_clk insertion / skew (ns)
     - clock buffers
   * - 250
     - 8
     -
     - 3.106 / 1.030
     - 2.813 / 0.841
     - 1,984
   * - 250
     - 8
     - ``-obstruction_aware``
     - 3.106 / 1.030
     - 2.813 / 0.841
     - 1,984
   * - 250
     - 2, 100 um
     -
     - 3.226 / 0.914
     - 2.428 / 0.655
     - 2,026
   * - 250
     - 2, 100 um
     - ``-balance_levels``
     - 3.226 / 0.914
     - 2.428 / 0.655
     - 2,026
   * - 150
     - 2, 100 um
     -
     - 3.850 / 0.964
     - 3.021 / 0.628
     - 2,326

``-obstruction_aware`` changes nothing, which suggests that it is already the
default in this version (the command also has ``-no_obstruction_aware``).
``-balance_levels`` changes nothing either.

Full stage
----------

.. list-table::
   :header-rows: 1

   * - figure
     - macro clusters of 8
     - macro clusters of 2 within 100 um
   * - WNS / TNS / hold (ns)
     - -0.199 / -1.039 / +0.050
     - -0.255 / -1.611 / +0.050
   * - rx_clk slow: insertion / skew (ns)
     - 3.156 / 1.135 FAIL
     - 3.281 / 1.099 FAIL
   * - tx_clk slow: insertion / skew (ns)
     - 2.786 / 0.812 FAIL
     - 2.438 / 0.660 PASS
   * - rx_clk fast: insertion / skew (ns)
     - 1.835 / 0.812 FAIL
     - 1.892 / 0.761 FAIL
   * - tx_clk fast: insertion / skew (ns)
     - 1.554 / 0.602 PASS
     - 1.426 / 0.544 PASS
   * - cell area (um2) / clock buffers (um2)
     - 906,068 / 94,886
     - 908,568 / 96,829
   * - overflow, 0 iterations
     - 21,357
     - 21,702

With clusters of eight, the SRAM clock pins of both columns shared clusters,
and the latest tx sink was an SRAM's ``B_CLK`` (``u_lb1_ram2``), 0.81 ns after
the earliest flop. Clusters of two within 100 um join the two SRAMs that face
each other across a channel, and tx_clk then meets both targets at both
corners. ``flow/config.tcl`` now sets this (``cts_macro_cluster_size 2``,
``cts_macro_cluster_diameter 100``).

rx_clk still fails. The earliest sinks are the write staging entries behind
their clock gates (``u_rx.g_writer[1].u_writer.g_stage[1]``, 2.02 ns), and the
latest are ungated writer and status flops at 3.16 to 3.28 ns. On this
netlist the gated branches arrive early, not late. A buffer distance of
150 um made everything worse.

Not checked
-----------

- The new setting with the guides of grt-03, and at 416 rows.
- Any way of delaying the staging subtrees or speeding up the free rx leaves
  (for example ``insert_buffer`` on the gate outputs, or a separate root for
  the west region).
