Integration notes
=================

These notes are for the chip that instantiates ``nipissing_rpt``. The ports
and registers are specified in ``interface.rst`` and the floorplan in
``floorplan.rst``.

Revisions
---------

Two revisions are handed over, in the same outline, with the same pins,
macro placement and power grid (``make final-compare-frozen``):

- The base revision, which first samples ship.
- The final revision, which adds the frame signature (frozen-frame
  detection, registers 0x20 to 0x24). It has no new pins. Its logic is
  34,672 cells against the base's 30,716 at synthesis in the released runs
  (signoff-13 and signoff-12), all of the difference in the rx (west)
  region, the ring's read map and the status crossing. With both channels disabled, as after every reset, it behaves
  as the base at every port, and 0x21 to 0x2F read zero.

Clocks and resets
-----------------

- ``rx_clk`` (west edge) and ``tx_clk`` (east edge) run at 115 MHz and
  ``ring_clk`` (north edge) at 25 MHz. The three are asynchronous to each
  other, and the block needs no phase relation between them.
- The port budgets count from the mean clock arrival at our registers. The
  chip balances the deserializer PHY's digital against our ``rx_clk``
  insertion, the serializer PHY's against our ``tx_clk`` insertion, and the
  display output block against ``rx_clk``. The block's insertion is at most
  3.0 ns with a skew within 0.7 ns over flops and macro clock pins alike; the
  measured figures are in the README.
- Every input, clocks included, is assumed to be driven by a ``sg13g2_buf_4``,
  and every output to drive 10 fF.
- The three resets are active low and asserted asynchronously. Each is
  released inside the block through two flip-flops of its own clock, so the
  chip may release them at any time. Any order of reset of the three domains
  is allowed. After any reset the ring node sends the whole settings again.
- Each reset reaches only its own domain's flops. A reset of rx or tx alone
  empties the line buffers and the back-channel FIFO through a handshake that
  the other side follows on its own clock, so the other side's ports keep
  changing on their own clock edges only. ``bci_ready`` falls after the fourth or
  fifth ``tx_clk`` edge after ``rx_rst_n`` asserts, and both sides open again
  within 24 cycles of their own clocks after the later release; the
  back-channel words that tx took in between are dropped and counted in
  ``TX_DROPS`` (0x14). The status registers of a domain in reset
  read zero.

Measured clock insertion
------------------------

Release 1.1 (route-13 with signoff-20, final-08 with signoff-19), earliest /
mean / latest in ns over flops and SRAM pins, own clock report and sign-off
means:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - base 1.1
     - final 1.1
   * - ``rx_clk`` slow / typical / fast
     - 2.165 / 2.332 / 2.855; 1.382 / 1.483 / 1.789; 0.938 / 1.003 / 1.209
     - 2.113 / 2.329 / 2.755; 1.359 / 1.491 / 1.743; 0.939 / 1.021 / 1.214
   * - ``tx_clk`` slow / typical / fast
     - 1.815 / 2.083 / 2.418; 1.155 / 1.326 / 1.536; 0.783 / 0.902 / 1.041
     - 1.794 / 1.973 / 2.316; 1.151 / 1.269 / 1.481; 0.790 / 0.868 / 1.009
   * - ``ring_clk`` slow / typical / fast
     - 1.608 / 1.625 / 1.796; 1.040 / 1.045 / 1.156; 0.712 / 0.717 / 0.794
     - 1.678 / 1.684 / 2.068; 1.074 / 1.078 / 1.306; 0.727 / 0.734 / 0.894

Power at typical on the bench's sustained workload is 54.2 mW (base) and
56.3 mW (final) in release 1.1; static drop 0.186% (2.232 mV) and 0.276%
(3.309 mV). The table below and the supply notes give release 1.0's figures.


Routed and extracted, base revision from route-10 (signoff-12) and final
revision from final-06 (signoff-13), both built by ``make signoff`` in a
clean clone at 733ffc2. Earliest and latest are over every flop and SRAM
clock pin of the clock, from the project's clock report (``make
clock-report CLOCK_DB=.../final.odb``); the mean is the arrival that the
port budgets count from, from the sign-off run (``clock_arrival_*``). The
spread is within the specification's 0.7 ns at every corner in both
revisions (largest: base ``tx_clk`` 0.635 ns at slow). In the base revision
the SRAM clock branches of channel mouths 0 and 1 of ``rx_clk`` and mouth 1
of ``tx_clk`` have an ``sg13g2_buf_8`` mouth buffer in place of
``sg13g2_buf_16``, which the fix stage chose to bring their pins within
0.65 ns of the latest flop (route-08.rst).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - base earliest (ns)
     - base mean (ns)
     - base latest (ns)
     - final earliest (ns)
     - final mean (ns)
     - final latest (ns)
   * - ``rx_clk``
     - slow
     - 2.142
     - 2.300
     - 2.744
     - 2.147
     - 2.290
     - 2.728
   * - ``rx_clk``
     - typical
     - 1.367
     - 1.471
     - 1.736
     - 1.371
     - 1.470
     - 1.719
   * - ``rx_clk``
     - fast
     - 0.925
     - 1.001
     - 1.180
     - 0.939
     - 1.006
     - 1.166
   * - ``tx_clk``
     - slow
     - 1.687
     - 2.017
     - 2.322
     - 1.964
     - 2.116
     - 2.404
   * - ``tx_clk``
     - typical
     - 1.070
     - 1.290
     - 1.484
     - 1.256
     - 1.352
     - 1.554
   * - ``tx_clk``
     - fast
     - 0.725
     - 0.880
     - 1.011
     - 0.860
     - 0.923
     - 1.077
   * - ``ring_clk``
     - slow
     - 1.626
     - 1.661
     - 1.840
     - 1.712
     - 1.715
     - 2.059
   * - ``ring_clk``
     - typical
     - 1.046
     - 1.074
     - 1.188
     - 1.101
     - 1.105
     - 1.299
   * - ``ring_clk``
     - fast
     - 0.709
     - 0.740
     - 0.814
     - 0.748
     - 0.758
     - 0.890

The registers on port paths lie within 0.313 ns (base) and 0.246 ns
(final) of the mean at every corner, against sign-off's limit of 0.5 ns.

Power
-----

- One supply pair, ``VDD`` and ``VSS``, at 1.2 V. The SRAMs' ``VDDARRAY!``
  is on ``VDD``.
- The block's supply pins are its TopMetal1 straps, vertical, 2.2 um wide,
  one pair every 75.6 um. TopMetal2 belongs to the chip: the chip's TopMetal2
  straps cross ours and are joined to them by vias at every crossing.
- We judge our static drop with a feed at every crossing of our TopMetal1
  straps with the chip's TopMetal2 straps, which we assume horizontal with one
  pair every 151.2 um. A wider chip pitch raises our drop, so the chip must
  keep at least this density over the block.
- Of the 3% static drop per rail, the block's share is what our run reports:
  0.243% (2.911 mV) for the base revision at 63.9 mW (typical corner, the
  bench's sustained workload, signoff-12), and 0.151% (1.817 mV) at 65.6 mW for the final
  revision (signoff-13). The chip's own grid drop down to these feed points
  must fit in the rest.

Scan
----

Eight chains: 0 to 4 on ``rx_clk``, 5 and 6 on ``tx_clk``, 7 on ``ring_clk``.
No chain crosses a clock domain, so the tester must shift each chain with its
own clock, all at 25 MHz. ``scan_in`` and ``scan_out`` of chains 0 to 4,
``scan_en`` and ``test_mode`` lie near the south-west corner; chains 5 to 7
near the south-east corner. ``test_mode`` bypasses the reset synchronizers and
is held at 1 through a scan test. The SRAMs are held idle while ``scan_en`` is
high and are not tested by scan. Their BIST ports are tied off inside the
wrappers.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database under
``build/nipissing_rpt/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``nipissing_rpt.lef``: signal pins on Metal2 and Metal3, supply pins on TopMetal1, every layer up to TopMetal1 blocked. Each signal pin carries the gate area of the cell and SRAM inputs on its net (``ANTENNAGATEAREA``, 238 input pins) and the diffusion area of its drivers and diodes (``ANTENNADIFFAREA``), summed from the kit's LEF views, so that the chip's antenna check sees them; the metal inside the block is not given (no ``ANTENNAPARTIALMETALAREA``)
   * - netlist
     - ``nipissing_rpt.v``, without fill cells
   * - parasitics
     - ``nipissing_rpt_slow.spef``, ``_typ``, ``_fast``: the kit's nominal rules; the slow and fast files are the typical one with its ``*C_UNIT`` line set to 1.12 and 0.88 pF, the spread that sign-off applies to the same rules
   * - constraints
     - ``nipissing_rpt_func.sdc``, ``nipissing_rpt_shift.sdc``, with propagated clocks and the port budgets counted from the tree's mean arrival
   * - timing models
     - ``nipissing_rpt_slow.lib``, ``_typ``, ``_fast``, each written in a session with only its own corner loaded, from the ``func`` constraints without driving cells
   * - layout
     - ``nipissing_rpt.gds``

The same folder also holds the database (``nipissing_rpt.odb``) and, after
``make signoff``, the sign-off run's timing and IR reports (``reports/``).
``make final-views`` builds the same set for the final revision under
``build/final/nipissing_rpt/views/``. The SDC files are written by the timer
and stand alone.

The views of both revisions were built by ``make signoff`` in the clean
clone at 733ffc2 (route-10, final-06); the reports under ``reports/`` are
those of signoff-12 and signoff-13.

Release 1.2
-----------

Release 1.2 changes the settings transfer between the ring and rx and tx
(NF-9): a reset of rx or tx of any length from 0.5 ns on is now followed by
a transfer, and a side held in reset no longer holds back settings writes to
the other side. The ports, their timing budgets and the register map are
unchanged.

The base revision's layout is release 1.1's with a functional ECO. The
layout has no spare cells, so the ECO is a base-layer change: 25 cells were
added in free sites of the ring region and 11 removed, no other cell moved
or changed size, and 64 nets were routed again (runs/release-1.2.rst).
Every mask layer can therefore differ from release 1.1's, though only around
those cells and nets. Pins, pin shapes, outline and the abstract are
unchanged: ``nipissing_rpt.lef`` is identical to release 1.1's, byte for
byte. The final revision was rebuilt by the flow in the same outline.

The base's timing models moved as follows against release 1.1's
(``scripts/compare_views.py``, route-13's views against route-14's). No arc
was added or removed, and 86, 65 and 59 of 2,235 tables moved by 1 ps or
more at slow, typical and fast. The largest moves:

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - typical
     - fast
   * - ``lc_data[28]`` setup / hold against ``rx_clk``
     - +110.6 / -110.6 ps
     - +60.6 / -60.6 ps
     - +34.9 / -34.9 ps
   * - ``ring_out_data[6]`` clock to output (``ring_clk``)
     - +64.9 ps
     - +37.3 ps
     - +21.0 ps
   * - ``ring_out_data[3]`` clock to output
     - +53.2 ps
     - +30.6 ps
     - under +17.8 ps

The ``ring_clk`` outputs are later because the new flops load the ring's
clock leaves and the routes around them changed. ``lc_data[28]``'s input
net was routed again beside the new wires. 40, 34 and 22 tables moved by
5 ps or more at slow, typical and fast; after those above, the largest at
slow are ``ring_out_data[2]`` (+50.8 ps) and ``lc_data[34]`` (setup -49.0 ps,
hold +49.0 ps).

Differences between the revisions
---------------------------------

- Registers 0x20 to 0x24 (frame signature control, flags and repeat
  counts) exist in the final revision only; in the base they read zero.
- The final revision has 5,028 more placed cells and 54.6%
  utilization against 49.9%, all of the added logic on ``rx_clk`` in the
  west region; its ``rx_clk`` tree has 4,741 sinks against 4,276.
- Pins, pin order, outline, macro placement and the power grid are
  identical (``make final-compare-frozen``), so one chip floorplan serves
  both; the timing views, SPEF and clock insertion differ (table above).

Open items
----------

``signoff/pending`` is empty: the latest sign-off runs (signoff-12,
signoff-13) miss nothing, and the own checks pass on both layouts. The
README lists what is open. For integration:

- Balance against the mean arrivals in the clock table above; the earliest
  and latest figures are there for the margin.
- Antennas by the kit's deck made stricter (a diode counted only where the
  layers built so far join it to the gate): one cell input at a ratio of
  200.3 in the base and four at 200.2 to 200.6 in the final revision, all
  on Metal4, against 200. Sign-off's antenna check passes both. Every SRAM
  signal input has a diode beside its pin.
- The LEF's antenna areas leave out the metal inside the block.
