place-02: pipelined re-framer in the widened outline
=====================================================

Run: ``make ci`` on a clean clone of commit 144bfef with an empty ``HOME``
(``NUM_THREADS=4``), 18 minutes in all. The outline has 424 rows (core
2403.84 x 1602.72 um, die 2426.88 x 1617.84 um, channels 94.42 um), sized in
cts-01 so that the cells after the tree and repair fill 49% of the rows.

Report lines::

    cells: 29956 logic (7236 flops), 5199 buffers, 7791 ties, 12 macros
    standard cell area: 781698 um2, row area: 1937547 um2, utilization: 40.3%
    worst setup slack 0.652 ns, total negative slack 0.000 ns, worst hold slack -0.534 ns
    PASS  bench        17 of 17 items passed, 321 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 580 s
    FLOORPLAN PASS

Worst slack by group, ideal clocks, estimated parasitics: rx_clk +0.652 ns,
tx_clk +0.861 ns (the SRAM read into ``u_tx.capture_data``, with no logic to
remove), ring_clk +20.11 ns, crossings +4.45 ns, recovery +2.41 ns.

.. image:: place-02.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - figure
     - place-01 (f9ccf7e)
     - place-02 (144bfef)
   * - tx_clk worst slack
     - -0.636 ns
     - +0.861 ns
   * - rx_clk worst slack
     - +0.924 ns
     - +0.652 ns
   * - total negative slack
     - -12.887 ns
     - 0
   * - logic cells
     - 29,356
     - 29,956
   * - utilization
     - 51.6% (400 rows)
     - 40.3% (424 rows)

Not run here: the clock tree and hold repair (hold -0.534 ns is with ideal
clocks), routing, the fast corner. The bench took 321 s here against about
90 s on an idle machine, because other runs shared the cores.
