place-01: first placement of the full-size base
================================================

Run: ``make ci`` on a clean clone of commit f9ccf7e (``NUM_THREADS=4``),
synthesis to scan stitching, 16 minutes including the sign-off bench and
mutant checks. Outline of the first estimate: core 2268.0 x 1512.0 um, die
2291.04 x 1527.12 um. Clocks are ideal and parasitics are estimated from
placement, at the slow corner with 5% derates and 0.26 ns setup uncertainty.

Report lines::

    synthesized cells: 35811 in all, 29356 without buffers, ties and macros (6441 buffers, 2 ties, 12 macros)
    cells: 29356 logic (7171 flops), 5538 buffers, 7767 ties, 12 macros
    standard cell area: 780174 um2, row area: 1513427 um2, utilization: 51.6%
    worst setup slack -0.636 ns, total negative slack -12.887 ns, worst hold slack -0.521 ns

Worst paths by group: rx_clk +0.924 ns, tx_clk -0.636 ns, ring_clk
+21.27 ns, crossings (path delay) +5.16 ns, recovery +3.61 ns. Every chain
stays in its clock domain: five rx chains of 850 or 851 flops, two tx chains of
1254 and 1255, one ring chain of 411.

.. image:: place-01.png
   :width: 480

Diagnosis
---------

- tx_clk: the worst path starts at the held header row of a line-buffer
  reader (``u_tx.g_reader[2].u_reader.held_data[12]``, a ``LEN`` bit) and
  ends at the re-framer's row counter (``u_tx.u_reframer.row[7]``), through
  about 45 cells: the packet's word count, the fit against what is left of the
  slot, the choice among three readers and the counter load all fall in one
  cycle. The fix is a pipeline stage in the re-framer's decision.
- Hold -0.52 ns is before any clock tree or hold repair, with ideal clocks.
- Utilization is 51.6% by the specification's measure before the clock tree
  and repair, above the 49% of the freeze target, so the outline grows at
  freeze.
- 7,767 tie cells hold the SRAMs' BIST, mask and unused port inputs (about
  330 pins a macro). They are counted apart from the logic.

Not run here: clock tree, global and detailed routing, parasitic extraction,
the fast corner.
