Integration notes
=================

These notes are for the chip that instantiates ``nipissing_rpt``. The ports
and registers are specified in ``interface.rst`` and the floorplan in
``floorplan.rst``. The base revision's figures are those of release 1.7:
the release run ``make release NUM_THREADS=6`` at 407f1d4 laid out the base
revision (route-23) and signed it off in signoff-45, with the project's own
checks on the same layout (runs/release-1.7.rst). The final revision's
layout of release 1.7 has not finished, so its figures are those of release
1.6 (final-19, release run at 37cd0fb, signoff-43 at 115 MHz and signoff-44
at 125 MHz, runs/release-1.6.rst), whose RTL lacks release 1.7's reject list
mend.

Revisions
---------

Two revisions are handed over, in the same outline, with the same pins,
macro placement and power grid (``make final-compare-frozen``):

- The base revision, which first samples ship.
- The final revision, which adds the frame signature (frozen-frame
  detection, registers 0x20 to 0x24). It has no new pins. In release 1.6
  its logic was 46,742 cells against the base's 42,091 at synthesis, all of
  the difference in the rx (west) region, the ring's read map and the status
  crossing. With both channels disabled, as after every reset, it behaves
  as the base at every port, and 0x21 to 0x2F read zero.

Speed grades
------------

Both revisions run ``rx_clk`` and ``tx_clk`` at 115 MHz (8.695 ns). The final
revision is also offered at 125 MHz (8.000 ns). Its one layout, built by the
flow at 8.000 ns, signs off in both bins. The port delays are the same in
nanoseconds in both bins, ``ring_clk`` stays at 40 ns, and the clock
insertion below holds for both. Each bin has its own functional SDC among the
hand-off views. The 125 MHz bin's power and static drop are not measured
(Open items).

Clocks and resets
-----------------

- ``rx_clk`` (west edge) and ``tx_clk`` (east edge) run at 115 MHz (125 MHz
  in the final revision's faster bin) and ``ring_clk`` (north edge) at
  25 MHz. The three are asynchronous to each
  other, and the block needs no phase relation between them.
- The port budgets count from the mean clock arrival at our registers. The
  chip balances the deserializer PHY's digital against our ``rx_clk``
  insertion, the serializer PHY's against our ``tx_clk`` insertion, and the
  display output block against ``rx_clk``. The block's insertion is at most
  3.0 ns with a skew within 0.7 ns over flops and macro clock pins alike; the
  measured figures are below.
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

Routed and extracted, in ns over every flop and SRAM clock pin of the clock.
Earliest and latest are from the project's clock report (``make
clock-report CLOCK_DB=.../final.odb``, run by the release run on each final
database); the mean is the arrival that the port budgets count from, from
the sign-off run (``clock_arrival_*`` of signoff-45 for the base and
signoff-43 for the final revision). The two come from different timing
sessions: for ``ring_clk`` the final revision's sign-off mean lies up to 5
ps below the clock report's earliest pin. The spread is within the
specification's 0.7 ns at every corner in both revisions (largest: 0.565
ns, the final revision's ``tx_clk`` at slow).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - base earliest
     - base mean
     - base latest
     - final earliest
     - final mean
     - final latest
   * - ``rx_clk``
     - slow
     - 1.798
     - 1.929
     - 2.260
     - 2.035
     - 2.304
     - 2.549
   * - ``rx_clk``
     - typ
     - 1.153
     - 1.241
     - 1.469
     - 1.336
     - 1.480
     - 1.640
   * - ``rx_clk``
     - fast
     - 0.792
     - 0.848
     - 1.013
     - 0.944
     - 1.017
     - 1.135
   * - ``tx_clk``
     - slow
     - 1.901
     - 2.032
     - 2.356
     - 1.747
     - 2.004
     - 2.312
   * - ``tx_clk``
     - typ
     - 1.233
     - 1.296
     - 1.490
     - 1.124
     - 1.275
     - 1.467
   * - ``tx_clk``
     - fast
     - 0.838
     - 0.885
     - 1.005
     - 0.773
     - 0.868
     - 1.000
   * - ``ring_clk``
     - slow
     - 1.559
     - 1.586
     - 1.770
     - 1.724
     - 1.733
     - 1.886
   * - ``ring_clk``
     - typ
     - 0.994
     - 1.021
     - 1.152
     - 1.096
     - 1.120
     - 1.218
   * - ``ring_clk``
     - fast
     - 0.683
     - 0.702
     - 0.810
     - 0.743
     - 0.773
     - 0.855

The registers on port paths lie within 0.212 ns (base) and 0.203 ns
(final) of the mean at every corner, against sign-off's limit of 0.5 ns for
``rx_clk`` and ``tx_clk`` (signoff-45, signoff-43).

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
- Power at the typical corner on the bench's sustained workload is
  58.160 mW for the base revision (signoff-45) and 59.735 mW for the final
  revision at 115 MHz (signoff-43). Of the 3% static drop per rail, the
  block's share is what our run reports: 0.162% (1.945 mV) for the base
  and 0.221% (2.649 mV) for the final revision. The chip's own grid drop down to these
  feed points must fit in the rest. The 125 MHz bin's power and drop were
  not measured.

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
     - ``nipissing_rpt_func.sdc``, ``nipissing_rpt_shift.sdc``, with propagated clocks and the port budgets counted from the tree's mean arrival; the final revision's folder also holds ``nipissing_rpt_func_125.sdc``, the functional mode of the 125 MHz bin
   * - timing models
     - ``nipissing_rpt_slow.lib``, ``_typ``, ``_fast``, each written in a session with only its own corner loaded, from the 115 MHz ``func`` constraints without driving cells (the final revision's too)
   * - layout
     - ``nipissing_rpt.gds``

The same folder also holds the database (``nipissing_rpt.odb``) and, after
``make signoff``, the sign-off run's timing and IR reports (``reports/``;
the final revision's 125 MHz run's under ``reports_125/``). ``make
final-views`` builds the same set for the final revision under
``build/final/nipissing_rpt/views/``. The SDC files are written by the timer
and stand alone.

The base revision's views were built by the release run at 407f1d4 and its
reports are those of signoff-45. The final revision's views and reports are
those of the release run at 37cd0fb (signoff-43 and signoff-44).

Changes since release 1.2
-------------------------

Release 1.2 is the last release signed off with ``SIGNOFF PASS``. The
scripts that place the outline, pins, macros and power grid and the port
budgets (``constraints/ports.sdc``) are the same as release 1.2's; release
1.7's layout was not compared with release 1.2's. These behaviours at the
ports changed; the interface notes give each one in full:

- The final revision has a 125 MHz bin with its own functional SDC.
- Forward link: a header may also start in lane 0 of any word after the
  previous CRC lane of its stream. While hunting, a packet whose CRC fails
  puts its header value into the reject list by the rule in Forward link
  input; a header error counts for a lane between packets that is neither a
  valid header nor idle, at most one a word.
- Two streams may name one buffer only when the link keeps the spacing rule
  across both. A stream's first packet in a new buffer leaves only after its
  old buffer's earlier packets.
- Local video output: a packet started from a false header can take one
  cycle more than seven, and a false packet that ends in the word where the
  next local packet of its stream starts is cut.
- Local control input: from an empty queue with ``bco_ready`` low,
  ``lc_ready`` stays high for exactly 16 words when the output stage holds a
  word, and 17 when it is empty.
- Downstream output: ``LAT_HI`` resets to 800 (was 1400). The line-length
  control also keeps a buffer's wait for the next period after a drop, and a
  line keeps the slot lengths and local stream with which it started. tx
  applies settings from the first line whose first word is on ``ds_data``
  after the twelfth ``tx_clk`` edge after it loaded them. After an rx reset
  a packet is sent whole only when its last word is out by the fourth
  ``tx_clk`` edge (fifth).
- Register ring: a byte passes through an input and an output register, so
  the next node samples it two ``ring_clk`` edges after this node did (one
  before). A response passes on a non-zero hop count less one. After a ring
  reset, a frame right behind a dropped one is dropped too.

Differences between the revisions
---------------------------------

- Registers 0x20 to 0x24 (frame signature control, flags and repeat
  counts) exist in the final revision only; in the base they read zero.
- In release 1.6 the final revision had 4,361 more placed cells (55,471
  against 51,110) and 53.9% utilization against 49.7% on the routed layout
  (``make check-final``). The added logic is on ``rx_clk`` in the west
  region and on ``ring_clk`` (the ring's read map of the new registers):
  its ``rx_clk`` tree had 4,855 sinks against 4,390 and its ``ring_clk``
  tree 535 against 429; ``tx_clk`` has 3,078 in both. route-23's
  ``rx_clk`` tree has 4,397 sinks.
- Pins, pin order, outline, macro placement and the power grid are
  identical (``FROZEN PASS`` of release 1.6's two final databases; release
  1.7's final revision copies them from the same base power-grid
  database), so one chip floorplan serves both; the timing views, SPEF and clock insertion
  differ (table above).

Open items
----------

Neither revision is signed off: each sign-off run gave ``SIGNOFF OPEN``, and
everything open is listed in ``tb/pending`` with its reason (the cell area
and power goals of both revisions, and the 125 MHz bin's power and static
drop). The final revision's layout of release 1.7's RTL has not finished.
The README lists the open items. For integration:

- Balance against the mean arrivals in the clock table above; the earliest
  and latest figures are there for the margin.
- Antennas by the kit's deck made stricter (a diode counted only where the
  layers built so far join it to the gate, ``make antenna-strict``): 6 gate
  polygons at a ratio of up to 200.4 in the base (route-23, on Metal5) and
  8 at up to 201.9 in the final revision (final-19, on Metal4), against
  200. Sign-off's antenna check passes both.
  Every SRAM signal input has a diode beside its pin.
- The LEF's antenna areas leave out the metal inside the block.
- The 125 MHz bin's power and static drop are not measured: the locked
  bench keeps ``tx_clk`` at 8.6937 ns whatever the workload's period.
