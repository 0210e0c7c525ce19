route-02: the frozen outline after placement
=============================================

Run: commit 1735599, 420 rows, ``make final NUM_THREADS=8`` in a build
folder that already held the synthesis to the power grid of place-04. The
global-route stage stopped on its overflow limit after 50 min of the run.

Clock tree stage
----------------

::

    clock gate clones: 80
    register groups of rx_clk: 13
    register groups of tx_clk: 14
    root regions of rx_clk: 8
    root regions of tx_clk: 5
    clock nets split for fanout: 40
    worst slack max -4.252          (before repair)
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 581 hold buffers.
    tns max -0.455
    worst slack max -0.364
    worst slack min 0.050

The clock report on the placement estimate::

    clock rx_clk   corner slow sinks  4263 (12 SRAM)  insertion 2.979 ns  earliest 2.469 ns  skew 0.510 ns  PASS
    clock tx_clk   corner slow sinks  2586 (12 SRAM)  insertion 2.932 ns  earliest 2.186 ns  skew 0.746 ns  FAIL
    clock ring_clk corner slow sinks   411 ( 0 SRAM)  insertion 2.080 ns  earliest 1.819 ns  skew 0.261 ns  PASS
    clock rx_clk   corner fast sinks  4263 (12 SRAM)  insertion 1.631 ns  earliest 1.288 ns  skew 0.343 ns  PASS
    clock tx_clk   corner fast sinks  2586 (12 SRAM)  insertion 1.564 ns  earliest 1.219 ns  skew 0.345 ns  PASS

.. list-table::
   :header-rows: 1

   * - figure
     - route-01 (424 rows)
     - route-02 (420 rows)
   * - placement WNS (ns), ideal clocks
     - -0.737
     - -2.246
   * - after the tree and repair: WNS / TNS (ns)
     - +0.092 / 0
     - -0.364 / -0.455
   * - rx_clk insertion / skew, slow, estimate (ns)
     - 2.830 / 0.578
     - 2.979 / 0.510
   * - tx_clk insertion / skew, slow, estimate (ns)
     - 2.818 / 0.654
     - 2.932 / 0.746

First global route
------------------

The first route of 10 iterations took 2 min 35 s. On its parasitics setup
was at -0.200 ns and hold at -0.558 ns. The repair with the margins from
signoff-01 (0.3 ns setup, 0.15 ns hold, 20% slew, 40% capacitance) inserted
151 buffers in 158 nets for slew and capacitance, could not repair all setup
(``RSZ-0062``), and found 1,887 hold endpoints, for which it inserted 900 hold
buffers. The second route then ran its 50 iterations in 20 min 16 s and left
123 units, over the stage's limit of 10::

    overflow        macro    channel       west       east        all
    Metal3              2          2          0          0          4
    Metal4             91          0          0          1         92
    Metal5              7         20          0          0         27
    overflow total 123
    make: *** [Makefile:109: build/nipissing_rpt/9_grt.odb] Error 1

Diagnosis so far
----------------

The narrower east region (215 um, from 350) costs the gather and the tx
tree: setup after the tree is 0.46 ns worse, and tx_clk skew rises from
0.654 to 0.746 ns on the estimate. The hold margin of 0.15 ns turned 244
hold endpoints (route-01, 0.05 ns) into 1,887 and 900 hold buffers, most of
them on the SRAMs' write inputs, and the route over and beside the macros
overflowed. The hold misses come from SRAM clock branches that arrive late
against the writer flops (signoff-01); padding the data at this margin costs
more routing than the channels have. The next pass should balance the SRAM
clock pins against their writer flops and keep the hold margin near 0.05 ns,
at this outline, which is frozen.
