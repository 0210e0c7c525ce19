cts-02: clock tree insertion and skew
======================================

Runs: the stitched databases of place-03 (variant 1, and variant 2 with the
rx status block), with a trial copy of ``flow/cts.tcl`` that builds the tree
alone and measures registers at the slow corner before repair. The full stage
is measured by ``make clock-report`` (flops and SRAM clock pins, both corners).
``NUM_THREADS`` 2 or 3.

Measured on the stage
---------------------

The clock tree stage of place-03 variant 1 (buffer distance 250 um, clusters
of 8 within 60 um, SRAM pins in pairs within 100 um), after repair::

    CLOCK FAIL at slow (insertion limit 3.0 ns, skew limit 0.7 ns)
      rx_clk insertion 3.624 ns over 3.000 ns at stat_lv_losses[13]_reg/CLK
      rx_clk skew 0.970 ns over 0.700 ns (u_backchannel.u_queue.port_data[29]_reg/CLK to stat_lv_losses[13]_reg/CLK)
      tx_clk insertion 3.344 ns over 3.000 ns at u_tx.u_reframer.gather_crc_word[61]_reg/CLK
      tx_clk skew 0.935 ns over 0.700 ns (u_tx.g_reader[0].u_reader.rest_ahead[6]_reg/CLK to u_tx.u_reframer.gather_crc_word[61]_reg/CLK)
    CLOCK FAIL at fast (insertion limit 3.0 ns, skew limit 0.7 ns)
      rx_clk skew 0.726 ns over 0.700 ns (u_rx.crc_error_reg/CLK to stat_lv_losses[13]_reg/CLK)
      tx_clk skew 0.872 ns over 0.700 ns (u_tx.g_reader[2].u_reader.too_long_reg/CLK to u_tx.g_reader[2].u_reader.held_data[28]_reg/CLK)

Diagnosis
---------

Nearly every rx flop is behind a clock gate, and the gates are leaves of the
root tree. The tree builder then balances the ungated register tree against
the gated branches with a chain of delay buffers (``CTS-0036 inserted 83
delay buffers`` on rx_clk, 60 on tx_clk): twelve ``sg13g2_buf_16`` in a row,
1.2 ns, ahead of ``clkbuf_regs_0_rx_clk``. The gated branches whose flops are
spread out set the mark. A writer's staging gate reached its flops 1.0 to
1.4 ns after its own output, and a capture gate, whose 128 flops span a
channel, 0.7 ns after. The bulk of the rx flops arrived between 2.7 and
3.1 ns.

The late tail of rx_clk was the rx status counters and their snapshot
(``stat_*``, ``u_rx_status``, ``u_rx_cfg``), placed beside the ring node at
x = 2100 to 2190 um, 2.2 mm from the ``rx_clk`` pin. They now stand in the
west region (place-03, variant 2).

Trials before repair, slow corner, registers only
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - placement
     - setting
     - rx_clk insertion / skew (ns)
     - tx_clk insertion / skew (ns)
     - clock buffers
   * - variant 1
     - distance 250 um
     - 3.626 / 0.971
     - 3.095 / 0.695
     - 2,007
   * - variant 1
     - ``-delay_buffer_derate`` 0 or 0.5
     - 3.626 / 0.971
     - 3.095 / 0.695
     - 2,007
   * - variant 1
     - ``-no_insertion_delay``
     - 3.728 / 2.113
     - 3.850 / 2.089
     - 2,020
   * - variant 1
     - distance 400 um
     - 3.463 / 0.981
     - 2.798 / 0.713
     - 1,815
   * - variant 1
     - cluster diameter 100 um
     - 3.607 / 1.044
     - 3.071 / 0.662
     - 1,950
   * - variant 2
     - distance 250 um
     - 3.648 / 0.878
     - 3.001 / 0.853
     - 1,975
   * - variant 2
     - distance 400 um
     - 3.393 / 0.754
     - 2.868 / 0.873
     - 1,843
   * - variant 2
     - distance 600 um
     - 3.468 / 0.914
     - 2.961 / 1.013
     - 1,761

The delay buffer derate changes nothing, so the chain does not come from the
balance between SRAM and register trees. Ignoring the SRAMs' insertion delay
doubles the skew. A distance of 400 um is the best of the three and is now the
flow's setting. No setting met either limit.

Not checked
-----------

- A tree with the gates hung higher, or a trunk of our own along the
  channels as the floorplan plans it.
- Fast-corner figures of the trials (only the full stage was measured at
  both corners).
