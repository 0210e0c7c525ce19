Integration notes
=================

These notes are for the chip that instantiates ``nipissing_rpt``. The ports
and registers are specified in ``interface.rst`` and the floorplan in
``floorplan.rst``.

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
- Of the 3% static drop per rail, the block's share is what our run reports.
  The chip's own grid drop down to these feed points must fit in the rest.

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
     - ``nipissing_rpt.lef``: signal pins on Metal2 and Metal3, supply pins on TopMetal1, every layer up to TopMetal1 blocked
   * - netlist
     - ``nipissing_rpt.v``, without fill cells
   * - parasitics
     - ``nipissing_rpt_slow.spef``, ``_typ``, ``_fast``: the kit's nominal rules, with capacitance times 1.12 and 0.88 at the slow and fast corners
   * - constraints
     - ``nipissing_rpt_func.sdc``, ``nipissing_rpt_shift.sdc``, with propagated clocks and the port budgets counted from the tree's mean arrival
   * - timing models
     - ``nipissing_rpt_slow.lib``, ``_typ``, ``_fast``, each written in a session with only its own corner loaded, from the ``func`` constraints without driving cells
   * - layout
     - ``nipissing_rpt.gds``

The views of route-01 (424 rows) were built in 3.5 minutes. Their
``ds_valid`` clock-to-output is 2.27 ns in the slow model and 1.02 ns in the
fast one. That layout misses sign-off (``signoff/pending``), so its views are
not handed over; the views of a signed-off layout at the frozen outline will
be.
