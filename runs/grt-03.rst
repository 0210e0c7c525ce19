grt-03: read bands, write mouths and a gather strip
====================================================

Run: the working tree after fe00b2b with ``CHANNEL_GUIDES=1``, 424 rows,
``NUM_THREADS=4``. The tree was built before the macro clustering changed,
so it matches the reference, which is the same flow without guides. Both are
judged by a global route with no congestion iterations (``make grt-trial``),
as in grt-01.

Guides
------

``flow/guides.tcl`` places three kinds of fence:

- read bands, six rows along each SRAM's pin edge, holding that lane's
  capture and held registers (744 registers);
- write mouths, 150 um of the west region at the west end of each channel,
  reaching 60 um over the macro rows on either side, holding the two staging
  entries of the buffer (768 registers);
- a strip 100 um wide along the east column, holding every cell that a
  capture or held register drives other than a register (1,069 cells, the
  gather's first level).

With fences in place the timing-driven placement stopped with ``RSZ-2008``
(as in grt-02), so the guided placement is plain and is followed by
``repair_design``. A first try without ``repair_design`` reached 6,461 units of
overflow at placement. Its repair after the tree was still at -44 ns after
690 passes and was stopped.

Tool lines::

    guides: 744 registers in read bands, 768 in write mouths, 1069 gather cells
    cells: 29956 logic (7236 flops), 5568 buffers, 7791 ties, 12 macros
    standard cell area: 783810 um2, row area: 1937547 um2, utilization: 40.5%
    worst setup slack -4.819 ns, total negative slack -3894.797 ns, worst hold slack -0.425 ns

    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -13.539
    worst slack max -1.525
    worst slack min 0.049

    overflow        macro    channel       west       east        all
    Metal2            991         65        769        370       2195
    Metal3              1        153         92        290        536
    Metal4           7915        432       1266        452      10065
    Metal5            231        275        215        525       1246

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - no guides
     - guides
   * - placement: overflow / Metal2 and Metal4 over macros
     - 12,130 / 11,665
     - 7,779 / 5,126
   * - placement: WNS / TNS / hold (ns)
     - +0.652 / 0 / -0.534
     - -4.819 / -3894.8 / -0.425
   * - clock tree: overflow / Metal2 and Metal4 over macros
     - 21,357 / 18,938
     - 14,053 / 8,906
   * - clock tree and repair: WNS / TNS / hold (ns)
     - -0.199 / -1.039 / +0.050
     - -1.525 / -13.539 / +0.049
   * - cell area after the tree (um2) / utilization
     - 906,068 / 46.8%
     - 908,901 / 46.9%
   * - rx_clk insertion / skew, slow (ns)
     - 3.156 / 1.135
     - 3.053 / 1.179
   * - tx_clk insertion / skew, slow (ns)
     - 2.786 / 0.812
     - 3.096 / 0.933
   * - placement / clock tree stage
     - not timed / 2 min 55 s
     - 1 min 31 s / 5 min 18 s

.. image:: grt-03.png
   :width: 640

Overflowing gcells after the clock tree, vertical in red and horizontal in
blue.

Diagnosis
---------

These are the first guides that helped the route. Overflow over the macros
falls by half at placement and after the tree. The read data now mostly turns
in the east region, and the captured and held data drop from about 5,550 to
1,538 gcell hits over the macros. What remains over the macros is spread over both
columns (buffered nets 3,299, unnamed nets 2,291, the write data to the
staging 462). There is new overflow at the write mouths, where 256 registers
and their fan-in sit in 150 um, and in the gather strip. The regions
now hold about 4,000 units, against 21 without guides.

Timing pays for it. The placement is no longer timing driven, and repair
after the tree leaves -1.525 ns on a ripple counter of writer 2
(``u_rx.g_writer[2].u_writer.commit_count``), whose cells are spread out. The
clock trees also got worse, probably because the placement is no longer
timing driven and the tx sinks spread from the channels to the gather strip.

The guides stay in the flow but are off by default (``CHANNEL_GUIDES=0``),
until placement inside the fences can be timing driven.

Congestion iterations
---------------------

Global route with congestion iterations did not finish in earlier trials (ten
iterations on the reference ran for 27 minutes). With three iterations on this
database, FastRoute ran the three iterations, then took the non-default rule
off one clock net and started again (``[WARNING GRT-0273] Disabled NDR (to
reduce congestion) for net: clknet_2_3_0_tx_clk_regs``), about one net each
25 s. The tree had put 187 nets under non-default rules. ``flow/grt.tcl`` now
removes the rules before the route. Three iterations then took 2.5 minutes
with 8 threads::

    overflow        macro    channel       west       east        all
    Metal2            152         12         47         53        264
    Metal3             22         94         38        313        467
    Metal4           2693        237         52         64       3046
    Metal5            201        184        110        455        950
    tns max -101.420
    worst slack max -2.046

.. list-table::
   :header-rows: 1

   * - 3 iterations, rules removed
     - no guides
     - guides
   * - overflow
     - 8,708
     - 4,734
   * - Metal2 and Metal4 over macros
     - 7,097
     - 2,845
   * - WNS / TNS (ns), global route estimate
     - +0.022 / 0
     - -2.046 / -101.4
   * - hold WNS (ns), global route estimate
     - -0.610
     - -0.883

Both fall quickly once the loop is gone, so 0-iteration figures overstate
what the router leaves. The guided run keeps half the overflow of the
unguided one, and pays for it in setup.

Not checked
-----------

- More congestion iterations, and the clock tree built with
  ``-apply_ndr none`` in place of removing the rules before the route.
- The detailed router on clock nets without their rules.
- A timing-driven incremental placement after the fenced pass. It failed in
  grt-02's east seed for another reason, and was not tried here.
- Detailed routing was not started, since no run came near zero overflow.
