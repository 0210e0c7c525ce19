place-03: channels kept to their SRAM pin cells
================================================

Runs: commit 83a5fbf with the working changes that became 93bd930, 424 rows,
``NUM_THREADS`` 4 to 8. Each variant was taken through placement and scan
stitching, judged by a global route with no congestion iterations
(``make grt-trial`` on the stitched database), and the last two also through
the clock tree stage and a global route with 20 iterations.

Cause
-----

grt-01 to grt-04 showed that the overflow over the macros comes from nets
with pins in two channels inside the columns' span. Such a net has to cross
a macro row, where only horizontal Metal5 is free. The placer sees no
obstruction in wirelength, so it puts a gate with inputs from three channels
(the gather, for instance) in the middle channel.

What was tried
--------------

1. Capture registers, SRAM ties and (later) antenna diodes fixed beside their
   pins, hard blockages over the three channels across both columns during
   global placement, blockages removed before legalization.
2. As 1, with the rx status and settings flops fixed in the north-east corner
   of the west region (see cts-02), and legalization with the blockages still
   in place. At the default displacement 31 cells in mid-channel could not be
   legalized (``DPL-0036``). ``-max_displacement`` takes whole microns only
   (``STA-0574 -max_displacement '392.745' is not a positive integer``).
3. As 2, with every buffer removed after global placement and the nets
   buffered again by ``repair_design``.
4. As 2, keeping the placer's buffers.
5. As 2, removing only the 520 placer buffers that stood in a channel.
6. As 5, moving each other cell left in a channel to its clock domain's region
   before legalization (2 west, 89 east). This is 93bd930.

Tool lines::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0591114, HPWL increase: 43.4368%.
    [WARNING GPL-0999] Revert to iter:  390 overflow: 0.202 HPWL: 3116793771
    buffers in the channels: 520
    cells moved out of the channels: 2 west, 89 east

Result
------

.. list-table::
   :header-rows: 1

   * - variant
     - placement WNS / TNS (ns)
     - hold WNS (ns)
     - overflow, 0 iterations
     - of it vertical over macros
   * - place-02 (reference)
     - +0.652 / 0
     - -0.534
     - 12,130
     - 11,665
   * - 1
     - +0.282 / 0
     - -0.540
     - 3,384
     - 3,192
   * - 3
     - -6.990 / -4,177
     - -0.378
     - not run
     -
   * - 4
     - +0.183 / 0
     - -0.378
     - 1,833
     - 1,097
   * - 5
     - -0.869 / -14.4
     - -0.378
     - 1,624
     - 1,248
   * - 6 (93bd930)
     - -0.737 / -10.8
     - -0.378
     - 1,654
     - 1,253

Variant 1 still left 782 placer buffers and about 250 other cells in the
channels, because the placer stopped at 20% overflow (the divergence above)
and a blockage only raises density. One of them, a gather gate at
(1620, 777) in the middle channel, took inputs from the capture registers of
channels 0 and 2. Removing every buffer (3) let ``repair_design`` rebuild the
high-fanout nets as chains of ``sg13g2_buf_1`` and lost 7 ns. Keeping the
buffers (4) let the legalizer move those in mid-channel to the nearer region,
often the wrong one: a buffer of captured read data went to the west edge and
a buffer of write data to the east region. Variant 5 removes only those.

On variant 5's clock tree database (tree built at a buffer distance of
400 um, then repaired to WNS -0.449 ns, TNS -1.07 ns, hold +0.050 ns), a
global route with 20 congestion iterations ended with 6 units of overflow in
2 min 55 s with 4 threads::

    Metal3          325769        161269           49.50%             1 /  0 /  1
    Metal4          462298        141104           30.52%             0 /  1 /  4
    Metal5          831900        208754           25.09%             1 /  0 /  1
    Total          1810033        603730           33.35%             2 /  1 /  6
    worst slack max 0.002
    worst slack min -0.319

On variant 1's clock tree database, a trial with 10 iterations had not
finished after 12 minutes, nor the regular stage (50 iterations) after 25.
Both were stopped.

What remains at 0 iterations
----------------------------

Most of the remaining 0-iteration overflow over the macros is on nets that
``repair_design`` buffered after the blockages were removed. It places a
long net's buffer on the net's Steiner tree, which can lie in another
channel: the write data to ``u_lb0_ram2`` (channel 0) got a buffer in
channel 1. The router's rip-up clears these, as the 20-iteration trial shows,
at the cost of wire length. The clock nets count too, since they are not
buffered before the tree.

Not checked
-----------

- Variant 6 at global route with iterations. It goes through the regular
  stage in route-01.
- Whether a lower overflow target for the placer would leave fewer cells in
  the channels.
