Floorplan and clocking
======================

The twelve SRAMs stand in two columns in the middle of the die, with the rx
logic in a west region and the tx logic and ring node in an east region. The
macros pair up across three horizontal channels, one per line buffer, and the
data runs along each channel in the direction of the link, from the write pins
fed from the west to the read data leaving to the east.

Figures marked (est.) rest on the first estimate and will be replaced by
measured ones after the first synthesis and placement. SRAM timing is taken
from the kit's slow Liberty view of ``RM_IHPSG13_2P_512x32_c2_bm_bist``.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - area (mm2)
   * - scan flops (est.)
     - 5,500 x 63.5 um2 (``sg13g2_sdfrbpq_1``)
     - 0.349
   * - other cells (est.)
     - 24,500 x 11.8 um2 average (a NAND2 is 7.3, a MUX2 18.1)
     - 0.289
   * - placed cells
     - 0.349 + 0.289
     - 0.638
   * - after tree and repair (est.)
     - 0.638 x 1.15 to 1.20, planned at
     - 0.75
   * - placement rows at 49%
     - 0.75 / 0.49
     - 1.531
   * - macros
     - 12 x 685.49 um x 219.77 um
     - 1.808
   * - keep-outs
     - 2 x 12 um x 1510 um + 6 x 5.5 um x 1371 um
     - 0.081
   * - core
     - 1.531 + 1.808 + 0.081
     - 3.420

The keep-outs are 12 um along the two short sides of the macro block and
5.5 um along each of the six pin edges, for pin access. The outline is 1.5
times as wide as tall, so H = sqrt(3.420 / 1.5) = 1.510 mm
and W = 1.5 x 1.510 = 2.265 mm, about 2.27 by 1.51 mm. The 49% counts standard
cells (fill and decap excluded) in the rows left after the macros and
keep-outs. It grows with logic alone, so the final revision's 8% gives
0.75 x 1.08 / 1.531 = 53% in the same outline.

Outline at freeze
~~~~~~~~~~~~~~~~~

The first runs used 424 rows, sized from the provisional tree of cts-01. The
first routed pass (route-01, 424 rows, before its ECO) then held 912,211 um2 of
standard cells, fill and decap excluded, 47.1% of its 1,937,547 um2 of rows.
The tree took about 90,000 um2 in clock buffers and gate clones, the hold
repair for the SRAM inputs about 2,000 cells, and 7,791 tie cells hold the
SRAMs' unused inputs and the reset pins of flops without a reset.

At 49% the cells need 912,211 / 0.49 = 1,861,655 um2 of rows. We measured the
row area of the floorplan stage at 419 to 421 rows (``CORE_ROWS``), since
the cut around the macros and halos is not a simple function of H:

.. list-table::
   :header-rows: 1

   * - rows
     - core (um)
     - rows left (um2)
     - cells of route-01
   * - 419
     - 2375.52 x 1583.82
     - 1,847,261
     - 49.4%
   * - 420
     - 2381.28 x 1587.60
     - 1,865,385
     - 48.9%
   * - 421
     - 2387.04 x 1591.38
     - 1,883,552
     - 48.4%

The outline is frozen at 420 rows:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core height H
     - 420 x 3.78 = 1587.60 um
   * - core width W
     - 1.5 x H, rounded down to whole 0.48 um sites: 2381.28 um
   * - die
     - W + 2 x 11.52 um by H + 2 x 7.56 um: 2404.32 x 1602.72 um = 3.853 mm2
   * - channel width (DR-11)
     - (H - 6 x 219.77 - 2 x 2.0) / 3 = 88.33 um
   * - west and east regions (DR-12)
     - 769.44 um and 214.99 um, split 3.58 : 1 (rounded to sites)
   * - final revision
     - (912,211 + 73,000) / 1,865,385 = 52.8%

The back-to-back pairs stand 2.0 um apart. The macros' NWell reaches their
back edge, and the kit wants 1.8 um of PWell between NWells of different nets
(NW.b1). The first routed pass had the pairs 0.42 um apart, for Metal2
spacing alone, and its DRC found 528 NW.b1 markers along both gaps (run
signoff-01).

The regions are split for the final revision (DR-12). In route-01 the west
region held 639,728 um2 of cells, the east one 199,268 um2 and the columns'
span 73,215 um2 (``scripts/region_report.tcl``). The frame signature adds
about 8% of the base's cells, 73,000 um2, all rx logic in the west. Equal
density in both regions in the final revision needs
west : east = (639,728 + 73,000) : 199,268 = 3.58 : 1, which gives both
regions about 59% in the final revision. The channels keep their measured
22%, which holds the capture registers, the SRAM tie cells and diodes, and the
long nets' buffers.

Sizing the merge queue
~~~~~~~~~~~~~~~~~~~~~~

``MERGE_DEPTH`` moves the outline most. An entry is 40 flops, about
40 x 63.5 = 2,540 um2. Eight entries fewer take
8 x 2,540 x 1.175 / 0.49 = 0.049 mm2 of rows off, and since the core area is
1.5 H^2, H falls by 0.049 mm2 / (3 x 1.510 mm) = 11 um to about 1,499 um
(est.). The review put the smallest outline at 1,486 to 1,498 um. We take
1,486 um, the narrower figure, for the channel routing trial.

Macros and channels
-------------------

Each macro is 685.49 by 219.77 um, with every signal pin on one long edge in
Metal2 and its supply pins on Metal4. The data pins spread from 2.2 to 683.3 um
along that edge. ``B_CLK`` is at 328.1 um and ``A_CLK`` at 357.4 um from the
macro's west end.

The macros stay unrotated. Counted from the south, each column holds an MX
macro (pins up), a channel, an R0 macro (pins down), and that pair twice more.
The outer macros sit on the core's north and south edges and the pairs abut
back to back, so the stack is 6 x 219.77 = 1318.6 um high, and the two columns
abut for a width of 2 x 685.49 = 1371.0 um.

.. list-table::
   :header-rows: 1

   * - outline height H (um)
     - channel width (H - 1318.6)/3 (um)
     - channel centre lines (um from south)
   * - 1510 (first estimate)
     - 63.8
     - 251.7, 755.0, 1258.3
   * - 1486 (smallest ``MERGE_DEPTH``)
     - 55.8
     - 247.7, 743.0, 1238.3

Buffer ``b`` owns channel ``b``. Lanes 0 and 1 are the west column's pair and
lanes 2 and 3 the east column's. The channel holds the buffer's write drivers
and its 128 capture registers, 128 x 63.5 = 8,130 um2, beside the read pins. A
5.5 um keep-out along each pin edge leaves 63.8 - 11 = 52.8 um of rows per
channel at the first estimate.

Across the middle of a channel, where the columns meet, run about 160 wires
(est.): 64 write-data bits for lanes 2 and 3 and 12 write address and enable
bits going east, 64 captured read-data bits of lanes 0 and 1 and 12 read
address and enable bits, both clock trunks and a few scan and gate enables. At
55.8 um, Metal3 and Metal5 give 55.8 / 0.42 = 132 horizontal tracks each, 264
in all, before the Metal5 straps take their share. That margin is the reason
for the global route trial at 1,486 um before the outline is frozen.

Other west-to-east traffic crosses on Metal5 over the macros: settings (94
bits and the handshake), the rx status word (64 bits and its toggle), the Gray
counts (3 x 20 bits east, 3 x 10 bits west) and the back-channel FIFO, about
310 wires (est.) against 1318.6 / 0.42 = 3,139 tracks less the macro grid.

Regions
-------

The regions share W - 1371 - 2 x 12 = 870 um. We expect the base logic to
split as follows (est.):

- West (parser, CRC check, filter, local output and its FIFO, buffer writers,
  merge queue): about 0.43 mm2.
- East (re-framer back end, CRC generation, back-channel in, ring node): about
  0.26 mm2.
- Channels (capture registers, 3 x 128 x 63.5 um2 = 0.024 mm2, plus write
  drivers and clock buffers): about 0.06 mm2.

The final revision's frame signature is rx logic and adds 8% x 0.75 = 0.06 mm2
to the west alone. Sizing the regions for the base would leave the west short
in the final revision (DR-12), so we size them for equal density in the final:
west : east = (0.43 + 0.06) : 0.26 = 1.88, and 870 / 2.88 = 302 um. The east
region is therefore about 300 um wide and the west about 570 um.

.. list-table::
   :header-rows: 1

   * - region
     - rows (mm2)
     - base density
     - final density
   * - west, 570 um
     - 0.570 x 1.510 = 0.861
     - 0.43 / 0.861 = 50%
     - 0.49 / 0.861 = 57%
   * - east, 300 um
     - 0.300 x 1.510 = 0.453
     - 0.26 / 0.453 = 57%
     - 57%
   * - channels
     - 3 x 52.8 um x 1371 um = 0.217
     - 0.06 / 0.217 = 28%
     - 28%
   * - block
     - 1.531
     - 49%
     - 53%

Placement
---------

Over the columns, Metal1 to Metal4 are taken by the SRAMs and Metal5 runs
horizontally, so a net can cross a macro row only beside the columns or in
the 26 um gap between them. A cell in a channel that joins two channels
forces such a crossing, and the first trials left up to 8,708 units of
vertical overflow over the macros (runs grt-01 to grt-04). Placement
therefore keeps every cell out of the channels except those that serve one
SRAM pin:

- Each capture register stands beside its ``B_DOUT`` pin, one row out from
  the macro, because the read data is valid only 6.6 ns after ``B_CLK``.
- The tie cells of the SRAMs' unused inputs stand beside their pins, in the
  row next to the macro, with the capture registers' own ties.
- Every SRAM input that logic drives gets an antenna diode beside its pin,
  the clock pins excepted. The SRAM abstract carries no antenna data, so the
  router cannot see the gate behind the pin.
- The rx status counters, their snapshot and the rx settings registers (143
  flops) stand in a block 200 um wide in the north-east corner of the west
  region. Left free, they were placed beside the ring node in the east
  region, 2.2 mm from the ``rx_clk`` pin, and set the latest arrival of the
  rx tree.

These cells are fixed while the rest is placed with hard blockages over the
three channels, across both columns. The placer only discourages cells from a
blockage, so afterwards its buffers that stand in a channel are removed, and
each other cell in a channel is moved to the edge of its clock domain's region
(west for ``rx_clk``, east for ``tx_clk`` and ``ring_clk``), found from the
first flop or SRAM port in its fanout. The first legalization runs with the
blockages in place. They are then removed, and the long nets along the
channels get their buffers, which may stand in the channels.

Pins
----

The macro columns reach the north and south edges and block Metal1 to Metal4,
so no pin is placed above or below them. Pins on the west and east edges are
on Metal3, and pins on the north and south edges on Metal2.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - average pitch (um)
   * - west
     - forward link input, back-channel out, ``rx_clk``, ``rx_rst_n``
     - 129 + 42 + 2 = 173
     - 1510 / 173 = 8.7
   * - east
     - downstream output, back-channel in, ``tx_clk``, ``tx_rst_n``
     - 129 + 42 + 2 = 173
     - 8.7
   * - north, above the west region
     - local video out, local control in
     - 137 + 42 = 179
     - 570 / 179 = 3.2
   * - north, above the east region
     - register ring, ``ring_clk``, ``ring_rst_n``
     - 18 + 2 = 20
     - 300 / 20 = 15
   * - south-west corner
     - ``scan_in[4:0]``, ``scan_out[4:0]`` (rx chains), ``scan_en``, ``test_mode``
     - 12
     -
   * - south-east corner
     - ``scan_in[7:5]``, ``scan_out[7:5]`` (tx and ring chains)
     - 6
     -

``rx_clk`` and ``tx_clk`` are placed at mid-height, level with the middle
channel, and the ready pins next to their output stages.

Routing layers
--------------

Signals use Metal1 to Metal5, with Metal1 mostly taken by the rails and cell
pins. Over the macros only Metal5 is free, and it runs horizontally, so no
signal crosses the macro block from north to south. North-edge pins reach the
channels through the regions. TopMetal1 carries only our grid. TopMetal2
belongs to the chip and holds nothing of ours.

Power grid
----------

- Metal1 rails along the standard-cell rows.
- Metal5 horizontal straps and TopMetal1 vertical straps over the core.
- A macro grid of Metal5 straps across each SRAM, tied down to its
  ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, which run vertically on Metal4.
  ``VDDARRAY!`` is connected to ``VDD``.
- Block supply pins ``VDD`` and ``VSS`` on TopMetal1 only.

The strap widths and pitches are set in the power grid script and checked by
the IR run.

Static IR drop is held to 3% per rail for this block, 36 mV at the typical
corner's 1.20 V. Our figure is judged with feeds only where the chip's
TopMetal2 straps will cross our TopMetal1 straps, at the pitch stated in the
integration notes, and not on every strap. In the chip the drops of the two
levels add, so the chip's own grid, from its supply down to those crossings,
must fit in the chip's total budget less our 3%.

Clock trees
-----------

``rx_clk`` enters at mid-height on the west edge. A spine in the west region
reaches the three channel centre lines, 503 um above and below the middle one,
and a trunk runs east along each channel to the ``A_CLK`` pins of its four
macros. The furthest is 570 + 12 + 685.5 + 357.4 = 1625 um from the west edge,
so the longest rx path is about 0.50 + 1.63 = 2.13 mm. The west-region flops
hang off the spine, much nearer the root.

``tx_clk`` enters at mid-height on the east edge, and its trunks run west along
the channels to the ``B_CLK`` pins and the capture registers beside each
macro. The furthest ``B_CLK`` is 300 + 12 + (685.5 - 328.1) + 685.5 = 1355 um
from the east edge, so the longest tx path is about 0.50 + 1.36 = 1.86 mm.

Each tree reaches twelve macro clock pins and its domain's flops with an
insertion delay of at most 3.0 ns and a skew within 0.7 ns, macro pins
included. The kit's fanout limit of 8 binds the tree too. ``ring_clk`` enters
on the north edge above the east region and has a small tree of its own.

The stock tree builder did not follow this plan (runs cts-02 and cts-03).
Nearly every rx flop sits behind a clock gate, the gates are leaves of one
root tree over the whole die, and the ungated flops were padded by a chain of
twelve delay buffers to match the latest gated branch: 3.3 ns of insertion.
The tree is therefore built from groups, before the tool balances them:

- A gate whose flops span more than 600 um (half perimeter) is cloned, one
  clone for each part, at the part's centroid. The capture, held and
  writer staging groups, which run along a channel, are split this way.
- The ungated flops of each clock are split the same way, and each part
  hangs on its own ``sg13g2_buf_16``.
- The root's sinks other than SRAM pins are grouped within 1,000 um under one
  buffer each, so that no east gate is fed from a west leaf.
- Groups of any size are split to that span, and after the tree a leaf
  buffer more than 100 um from the centroid of its flops is moved there.
- After the tree, a clock net with more than eight loads has its loads split
  behind buffers of the driver's kind.

Each group then takes 0.5 to 0.7 ns below its gate or buffer at the slow
corner, and the root sets the rest.

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

Left to the tree builder, each SRAM clock pin was balanced against the flops
through a chain of up to 14 delay buffers, and the chain's last nets crossed
the macro rows, where extraction gave 2.5 times the estimated capacitance
(cts-04). The SRAM pins are therefore taken off before the tree is built and
get branches of their own, which follow the plan above:

- For each clock and each channel, an ``sg13g2_buf_16`` stands at the
  channel's mouth on the clock's side (8 um outside the macro columns) and one
  beside each column's pair of clock pins, on the channel's centre line. The
  wire between them runs along the channel, about 1,070 um to the far column.
- The mouth is tapped from the clock's own ungated tree, within 800 um, where
  the pins then arrive with the clock's earliest flop. A second pass corrects
  each branch by the delay that the first one measured.
- An early SRAM clock helps both SRAM paths. A write input needs 0.46 ns of
  hold after ``A_CLK``, and its data leaves a writer flop clocked no earlier,
  so only the shortest write paths still need hold buffers. The read data leaves ``B_CLK``
  6.9 ns after it at the slow corner, so every picosecond that ``B_CLK`` is
  early is setup margin for the capture registers. The write address and data
  have about 5 ns of setup to spare.

Clock wires are estimated with Metal4's resistance and capacitance. Against
route-01's extraction this gave the smallest spread of errors over the flops
(0.07 to 0.14 ns against 0.19 ns with the platform's clock wire values), and
the spread is what becomes skew.

Timing budgets
--------------

The period of ``rx_clk`` and ``tx_clk`` is 8.695 ns (8.000 ns in the final
revision's 125 MHz grade, last item), with 0.26 ns of setup uncertainty and
5% OCV at the slow corner.

SRAM read path
   ``B_CLK`` to ``B_DOUT`` takes 6.56 to 6.86 ns at the slow corner over the
   view's range of clock slew (8 to 595 ps) and load (0.8 to 64 fF). With OCV
   the worst case is 6.86 x 1.05 = 7.20 ns, which leaves
   8.695 - 7.20 - 0.26 = 1.23 ns for the wire, the capture setup and any
   earlier clock arrival at the capture register than at the macro. No gate
   fits before the capture, so ``B_DOUT`` goes straight into a capture
   register beside each macro, on the same tree branch as its ``B_CLK``. The
   3:1 gather follows a cycle later.

Ready paths
   ``lv_ready`` has 8.695 - 4.3 - 0.26 = 4.13 ns, about 4.1 ns, from the pin
   to the enable of its output stage's clock gate, setup included.
   ``bco_ready`` has 8.695 - 3.5 - 0.26 = 4.93 ns, about 4.9 ns. The clock
   gate sits above its leaves, so its clock arrives ahead of the mean arrival
   by the leaf stage, and that difference comes off these budgets. The local
   output stage is therefore placed under the north-edge ``lv`` pins and the
   merger output beside the west-edge ``bco`` pins.

Other port paths
   The same arithmetic gives the inside budget of every other port: 4.93 ns
   for the 3.5 ns ports (forward, back-channel, downstream), 4.13 ns for the
   local video outputs, 8.695 - 4.7 - 0.26 = 3.73 ns for local control, and
   40 - 18 - 0.26 = 21.74 ns for the ring.

125 MHz grade (final revision, 8.000 ns)
   The same budgets in nanoseconds leave 8.000 - 7.20 - 0.26 = 0.54 ns on the
   SRAM read path, 3.44 ns for ``lv_ready`` and the local video outputs,
   4.24 ns for ``bco_ready`` and the other 3.5 ns ports, and 3.04 ns for local
   control; the ring is unchanged. The read path binds first: with 0.54 ns
   for the wire, the capture setup and the clock skew, a capture register
   clocked 0.41 ns ahead of its SRAM (attempt a2, runs/grade-01.rst) keeps
   0.13 ns after global route. SRAM clock branches aimed 0.3 ns ahead of the
   earliest flop (attempt a3) gave the read path +0.545 ns, but the tree
   around them then left hold misses of up to 0.23 ns and a delay cell on
   ``bco_ready``, so the flow keeps the branches on the earliest flop.
