synth-01: cell count and the merge-queue depth
==============================================

The specification sets ``MERGE_DEPTH`` between 8 and 32 after trial
synthesis, to come nearest the planned 30,000 cells. Counts are from
``make synth MERGE_DEPTH=N`` (``build/nipissing_rpt/reports/synth_cells.txt``)
and leave out buffers, ties and the twelve macros.

.. list-table::
   :header-rows: 1

   * - commit
     - ``MERGE_DEPTH``
     - cells
     - all cells
   * - f9ccf7e (first synthesis, place-01)
     - 16
     - 29,356
     - 35,811
   * - 144bfef (re-framer pipelined)
     - 8
     - 28,839
     - 35,241
   * - 144bfef
     - 16
     - 29,957
     - 36,345
   * - 144bfef
     - 32
     - 31,566
     - 38,259

Each entry of the queue costs about 70 cells (40 flip-flops and their load
and read select). 16 entries come nearest 30,000 (43 cells short), so the
depth stays at 16, the plan's value. Scan replacement keeps the count, and the
clock tree and repair add cells after synthesis (cts-01).
