place-04: the frozen outline through placement
===============================================

Run: the working tree that became this record's commit, 420 rows, 2.0 um
between back-to-back SRAMs, regions split 3.58 : 1, ports buffered,
``NUM_THREADS`` 4. ``make chains check-floorplan check-constraints``.

::

    SRAM pin cells: 4464, of them 648 diodes
    buffers in the channels: 4
    cells moved out of the channels: 0 west, 2 east
    [INFO RSZ-0027] Inserted 163 sg13g2_buf_1 input buffers.
    [INFO RSZ-0028] Inserted 317 sg13g2_buf_1 output buffers.
    cells: 30604 logic (7236 flops), 6397 buffers, 7791 ties, 12 macros
    standard cell area: 796690 um2, row area: 1865385 um2, utilization: 42.7%
    worst setup slack -2.246 ns, total negative slack -41.451 ns, worst hold slack -0.311 ns
    FLOORPLAN PASS
    CONSTRAINTS PASS (func)
    CONSTRAINTS PASS (shift)

.. list-table::
   :header-rows: 1

   * - figure
     - 424 rows (route-01)
     - 420 rows, frozen
   * - die (um)
     - 2426.88 x 1617.84
     - 2404.32 x 1602.72
   * - west / east region (um)
     - 657.12 / 349.87
     - 769.44 / 214.99
   * - channel (um)
     - 94.42
     - 88.33
   * - placement WNS / TNS (ns), ideal clocks
     - -0.737 / -10.8
     - -2.246 / -41.5
   * - utilization at placement
     - 40.9%
     - 42.7%

The worst paths are the re-framer's gather (``stage_4`` to
``gather_crc_word``, -2.25 ns) and the writers' staging data from
``word_valid`` (-1.48 ns). The east region is 215 um wide and holds the
gather, the CRC generator and the downstream outputs, which now stand
closer together but further from the channel mouths. At 424 rows the tree
stage's repair took -0.74 ns to +0.09 ns; whether it closes -2.25 ns is not
known.

Not run: the clock tree and every later stage at this outline.
