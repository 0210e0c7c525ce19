Runs
====

One row per run that decided something. Slack is at the slow corner with 5%
derates and 0.26 ns setup uncertainty; before the clock tree the clocks are
ideal and parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - mutants-01
     - 77218b0, 39a9d30
     - mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-01.rst
   * - place-01
     - f9ccf7e
     - placement, scan stitched
     - -0.636 (tx_clk)
     - -12.887
     - -0.521
     - not run
     - not run
     - 780,174
     - place-01.rst
   * - mutants-02
     - e8e04de
     - mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-02.rst
   * - cts-01
     - f9ccf7e
     - clock tree, global route trials
     - -1.974 (tx_clk)
     - -66.8
     - +0.043
     - 26,448 (0 iterations)
     - not run
     - 943,483
     - cts-01.rst
   * - synth-01
     - f9ccf7e, 144bfef
     - synthesis at depths 8, 16 and 32
     - 
     - 
     - 
     - 
     - 
     - 
     - synth-01.rst
   * - place-02
     - 144bfef
     - placement, scan stitched
     - +0.652 (rx_clk)
     - 0
     - -0.534
     - not run
     - not run
     - 781,698
     - place-02.rst
