cts-01: clock tree and repair on the first outline; global route over the macros
================================================================================

Run: the flow on the RTL of commit f9ccf7e, first outline (400 rows, core
2268.0 x 1512.0 um), ``NUM_THREADS=8``, through the clock tree with setup and
hold repair at the slow and fast corners, then global route trials.

Report lines::

    final |      15 |     162 |      135 |      0 |    50 |    +0.1% |   -1.707 |      -21.4 |      -60.6 |     46 | u_tx.u_reframer.row\[7\]_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final |      32 |    2201 |            0 |    +1.3% |   0.050 |   0.000 | u_lb2_ram3.u_macro/A_DIN[20]
    worst slack max -1.974
    worst slack min 0.043

Figures after the tree: standard-cell area 943,483 um2, 62.3% of the rows;
2,674 clock buffers and 2,201 hold buffers, most of them on the SRAMs'
``A_DIN`` inputs. Clock insertion and skew at the slow corner
(``scripts/clock_report.tcl``): rx_clk 3.436 ns and 0.901 ns, tx_clk 3.746 ns
and 1.288 ns, ring_clk 1.201 ns and 0.102 ns.

Global route over the macros
----------------------------

The first trial overflowed over the SRAMs, where FastRoute saw almost no
Metal5 capacity although the macro LEF does not obstruct Metal5. FastRoute
treats the top layer of its range as blocked above a macro that obstructs the
layer below, so the SRAMs' vertical Metal4 obstruction (3.9 um stripes every
8.84 um) was copied onto Metal5, the top of the range. Ripping up the whole
power grid changed little (Metal5 overflow 20,112 to 17,646). Ending the
range at TopMetal1 with an adjustment of 1.0 (no capacity) restores Metal5;
the detailed router still stops at Metal5.

.. list-table::
   :header-rows: 1

   * - placement of this run, 0 congestion iterations
     - Metal5 resources
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
   * - range Metal2 to Metal5
     - 489,168
     - 6,284
     - 742
     - 9,069
     - 14,172
     - 30,267
   * - range to TopMetal1, no capacity there
     - 728,585
     - 2,956
     - 3
     - 7,699
     - 28
     - 10,686
   * - the same after the clock tree and repair
     - 728,585
     - 2,678
     - 1,366
     - 17,889
     - 4,515
     - 26,448

Diagnosis of what remains: about 70% of the overflow is vertical wiring on
Metal2 and Metal4 across whole macros, mostly ``u_tx.capture_data`` and
repair buffers, because the placer puts the tx readers and the gather between
or beyond the channels. A fence of the whole tx back end in the east region
made it worse (117,574) and failed detailed placement. A 50-iteration global
route was stopped after 25 minutes.

Consequences: the re-framer's setup path grew from -0.64 to -1.97 ns after the
tree (the RTL of de7ebcb pipelines it); the tree misses its insertion and skew
targets; the outline grows to 424 rows so that these cells fill 48.7% of the
rows (core 2403.84 x 1602.72 um, die 2426.88 x 1617.84 um, channels
94.42 um). Not run: detailed routing, extraction, the fast corner's clock
figures.
