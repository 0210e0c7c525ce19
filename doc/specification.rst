Nipissing-RPT specification
===========================

Nipissing-RPT is the repeater partition of a daisy-chained display
serializer. It takes the descrambled forward link from the deserializer PHY,
sends the stream addressed to this panel to the local video port, stores the
other three streams in line buffers and sends them on to the serializer PHY on
a locally regenerated line and frame schedule. Control packets from the
downstream link are merged with the panel's own control packets and sent back
upstream. A register ring node holds the settings.

The block is one flat level, ``nipissing_rpt``, built in IHP SG13G2 and
closed at the slow corner (1.08 V, 125 C) with 5% OCV, hold also at the fast
corner. The base revision is described here. The final revision adds
frame-signature logic in registers that are reserved below.

Clocks and throughput
---------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ns)
     - source
   * - ``rx_clk``
     - 115 MHz
     - 8.695
     - deserializer PHY, west edge
   * - ``tx_clk``
     - 115 MHz
     - 8.695
     - local reference, east edge
   * - ``ring_clk``
     - 25 MHz
     - 40.0
     - register ring, north edge

The three clocks are mutually asynchronous. One 128-bit word per cycle on
each side gives 128 x 115 MHz = 14.72 Gb/s.

Boundary conditions
-------------------

The port budgets count from the mean clock arrival at our registers. Every
input, the clocks included, is assumed to be driven by a ``sg13g2_buf_4``, and
every output drives 10 fF. The input and output delays are:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget (ns)
   * - ``fwd_*``, ``bco_*``
     - ``rx_clk``
     - 3.5
   * - ``ds_*``, ``bci_*``
     - ``tx_clk``
     - 3.5
   * - ``lv_*``
     - ``rx_clk``
     - 4.3
   * - ``lc_*``
     - ``rx_clk``
     - 4.7
   * - ``ring_*``
     - ``ring_clk``
     - 18.0

``lv_ready`` and ``bco_ready`` reach their output stage's load enable without
a register, so they keep 8.695 - 0.26 - 4.3 = 4.1 ns and
8.695 - 0.26 - 3.5 = 4.9 ns of the cycle.

Link format
-----------

A link word is 128 bits made of four 32-bit lanes. Lane ``i`` is bits
``[32*i+31:32*i]``, and lane 0 is first in link order. A packet is one header
lane, ``LEN`` payload lanes and one CRC lane. It can start in any lane.
Between packets the link carries idle lanes, which are all zero.

Header lane:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:24
     - ``HCS``
     - header check, CRC-8 (polynomial 0x07, initial value 0x00, MSB first) over bits 23:0
   * - 23:17
     - ``MARKER``
     - 7'b1011010
   * - 16
     - ``SOL``
     - start of line
   * - 15
     - ``SOF``
     - start of frame
   * - 14
     - ``CTRL``
     - 0 video, 1 control
   * - 13:12
     - ``STREAM``
     - stream number 0 to 3
   * - 11:0
     - ``LEN``
     - payload length in lanes, 3 to 4095

A lane is a valid header when ``MARKER`` and ``HCS`` match and ``LEN`` is at
least 3. The shortest packet is therefore five lanes, so a word holds at most
one header and at most one CRC lane, and they belong to different packets.

The CRC lane is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
no reflection and no final inversion (the CRC-32/MPEG-2 definition), over the
header lane and the payload lanes in link order, each lane taken MSB first.

A video line of 1920 pixels at 24 bits is 1440 payload lanes, so a line
packet is 1442 lanes long.

Rules for the sender:

- After a CRC lane the next lane is a header or idle.
- A packet's header follows the CRC lane of the previous packet of the same
  stream by at least four lanes. This lets each line buffer's staging FIFO
  drain (see Line buffers).
- A stream starts a frame with a video packet whose ``SOF`` is set.

Parser
------

The parser registers ``fwd_data`` and ``fwd_valid`` (cycle 0), decodes every
lane as an idle or header candidate and computes each candidate's packet end
from its own ``LEN`` (cycle 1), tracks packet ownership of each lane
(cycle 2), and checks each packet's CRC (cycles 3 and 4). A word with
``fwd_valid`` low carries nothing and does not advance the tracker.

The tracker is either locked or hunting. While locked, the lane after a CRC
lane must be a valid header or idle. Anything else counts a header error and
the tracker starts hunting from the next lane.

While hunting, the first valid header whose lane value is not in the reject
list starts a packet, which is then processed as usual. If its CRC is good
the tracker is locked. If its CRC is bad, its header value enters the
four-entry reject list (oldest entry replaced) and hunting goes on from the
lane after its CRC lane. The reject list is cleared on lock. A picture of one
flat colour repeats at most three lane values, so a false header made from
pixel data is tried at most three times before the true boundary is found.

The tracker hunts after reset, after a header error and after every bad CRC.
A bad CRC while locked counts a CRC error. The CRC verdict comes three words after the
tracker has placed a packet's boundaries, so a change of the reject list takes
effect from the fourth word after the CRC lane. In that window a header that
was just rejected can be tried once more.

Stream routing
--------------

Every stream has a destination: the local port, one of the three line
buffers, or none. Settings from the ring give the local stream
(``CTRL.LOCAL_STREAM``) and a buffer for every other stream (``BUF_MAP``).

A stream's destination changes only at that stream's own start of frame, that
is at a video header with ``SOF`` set. There the stream takes its destination
from the settings in force, and keeps it until its next start of frame. A
packet in flight is never split between destinations.

After an rx reset every stream's destination is none, and rx drops all
packets until the settings that the ring sends after every reset have
arrived. From then on each stream opens at its own next start of frame. The
panel therefore never receives a stream that is not addressed to it.

Packets to the local port are passed on whatever their CRC, with the verdict
on the word that carries the CRC lane. Packets to a line buffer are written
as they arrive and committed only when their CRC is good, else rewound and
counted.

Local output
------------

The local port carries the whole packet, header and CRC lane included,
realigned so that the header is in lane 0. Lanes of a packet that does not
start in lane 0 wait in a holding register for the next word. When
``fwd_valid`` drops, held lanes leave as a partial word. The local FIFO (eight
words) is bypassed while empty, so that the ``lv`` output register loads
straight from the realigner.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``lv_valid``
     - a word is offered; it moves when ``lv_ready`` is high at the same edge
   * - ``lv_data[127:0]``
     - lanes of one packet, first lane in lane 0
   * - ``lv_keep[3:0]``
     - valid lanes, always contiguous from lane 0
   * - ``lv_sop``
     - the word holds the packet's header
   * - ``lv_eop``
     - the word holds the packet's CRC lane, which is the last kept lane
   * - ``lv_crc_err``
     - with ``lv_eop``: the CRC check failed

A word never holds lanes of two packets. A lane reaches ``lv_data`` at most
seven ``rx_clk`` cycles after its word entered the input register, with
``lv_ready`` high. When the FIFO is full, a word that cannot be stored is
lost and counted, and the packet reaches the port without it. With the link
full the panel can therefore hold ``lv_ready`` low for at most eight cycles
in a row without loss.

Line buffers
------------

There are three line buffers. Each is four two-port 512x32 SRAMs side by
side, 512 rows of 128 bits. Port A writes on ``rx_clk`` and port B reads on
``tx_clk``. A packet is stored from its header in lane 0 of a new row,
followed by its payload. The CRC lane is not stored. A packet of ``LEN``
payload lanes takes ``ceil((LEN+1)/4)`` rows, 361 for a video line.

The writer assembles rows from the incoming lanes and pushes them into a
two-row staging FIFO, which writes at most one row a cycle into the SRAMs.
The end of one packet can complete two rows in one word, and the sender's
four-lane spacing rule then leaves a word with no completed row of that
stream, so the FIFO drains.

At a header the writer checks that the packet fits into the free rows less
three, a margin that keeps the check off the long path. A packet that does not
fit is dropped whole and counted as a drop, so a packet with ``LEN`` above 2035
never enters a buffer. A packet whose CRC
fails is rewound, so the write pointer returns to the packet's first row,
and is counted as a CRC error only. A packet cut by a reset of its buffer is counted as a drop.
A packet is committed only once its last row is in the SRAMs, so the reader
never reads a row that is still being written. A row that finds the staging
FIFO full (the sender broke the spacing rule) rewinds its packet, which is
counted as a drop.

Crossings of each buffer:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - coding
   * - committed packet count, 10 bits
     - rx to tx
     - Gray, one step per commit
   * - committed video packet count, 4 bits
     - rx to tx
     - Gray, one step per commit of a video packet
   * - read pointer, 10 bits (rows, with wrap bit)
     - tx to rx
     - Gray, one step per row read

Every Gray crossing changes at most one bit per source cycle. The reader takes
each packet's length from its stored header.

Re-framer
---------

The re-framer starts a line period every ``H`` ``tx_clk`` cycles. Each line
period holds one slot for each stream, in stream order from the line start,
with the slot lengths ``SLOT_LEN[s]`` in words. Cycles after the last slot are
idle.

Each buffer's reader fetches the header of its next committed packet as soon
as there is one. In the slot of stream ``s`` the re-framer takes the lowest
numbered buffer whose next packet belongs to stream ``s``, preferring a
buffer whose next packet does not start a frame. A stream that moved to
another buffer at its start of frame therefore leaves its old buffer first. It sends that
buffer's committed packets in order while the next one belongs to ``s`` and
still fits into what is left of the slot. A packet of ``LEN`` payload lanes
takes ``ceil((LEN+2)/4)`` words. A slot with nothing to send is idle and is
counted as underflow. The local stream's slot is idle because no buffer holds
it, and it is not counted. The buffer for a slot is chosen from the stored headers, never from the
routing settings, so a routing change reaches tx in order with its data. A
buffer that is given to a new stream while it still holds packets of its old
stream holds the new stream back until those packets have left.

A next packet longer than its stream's whole configured slot can never be
sent. The reader skips it, counts it and goes on with the following packet.

A slot is bound to a buffer in its first cycle in which some buffer's next
packet belongs to the slot's stream, so a packet committed during its own
slot can still leave in it. Whether a packet fits is judged in the cycle it
starts. Each reader fetches the next header after a packet starts and holds
it four cycles later, so a packet of ``w`` words (``w`` below 5) is followed
by ``5 - w`` idle words before the next packet of the same buffer. Longer
packets follow each other without a gap. Slots are cut at the line end, and
slot lengths that add up to more than the line period are a configuration
error: a packet that fits its configured slot but not the cut slot waits.

An outgoing packet starts in lane 0 of a word. Its header is rebuilt from the
stored fields with a fresh ``HCS``, its CRC lane is computed afresh, and the
lanes after the CRC lane in its last word are idle.

Line length
-----------

The nominal line period is ``H_TOTAL``. Each buffer times, in ``tx_clk``
cycles, the wait from the arrival of a video packet's commit at tx to the
start of that packet's transmission. At each line start the generator takes
the last wait measured in the previous line period by the lowest numbered
buffer that measured one. A reader keeps the arrival times of two
outstanding video packets, one line waiting and the next being written. With
three or more video packets outstanding in one buffer, only the last two to
leave are timed, and the earlier ones take no part. If it exceeds ``LAT_HI`` the new line is one cycle
shorter than ``H_TOTAL``; if it is below ``LAT_LO`` the line is one cycle
longer. When no buffer measured a wait, for example with one forwarded stream
absent, the line keeps ``H_TOTAL``. Control packets take no part.

Back-channel merger
-------------------

Words from ``bci_*`` (``tx_clk``) enter an eight-entry asynchronous FIFO to
``rx_clk``. Words from ``lc_*`` enter the merge queue of ``MERGE_DEPTH``
entries (16). The output stage takes a word from one of the two sources
whenever it is empty or ``bco_ready`` is high. When both sources have a word,
the one not taken last time wins. The order within each source is kept.

Register ring
-------------

The ring carries frames of seven bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high: hop count, command, address and four data bytes,
most significant first. The node registers every input byte and passes it
on from its output register, two cycles after it arrived. A request frame (command bit 7 clear) with hop count zero is for this
node: the node executes it and passes on a response frame with command bit 7
set, hop count zero, the same address and the register's value (for a write,
the value after the write). A request with a non-zero hop count is passed on
with the hop count less one. Responses are passed on unchanged. A frame cut
short by ``ring_in_valid`` falling is passed on as far as it came and does
nothing. After its reset the node waits for ``ring_in_valid`` low before it
takes the next frame, so it never starts in the middle of one.

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - 0x01
     - write
   * - 0x02
     - read
   * - 0x81
     - write response
   * - 0x82
     - read response

Registers (32 bits, reset value in brackets):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x4E525054
   * - 0x01
     - ``CTRL``
     - read, write
     - [1:0] ``LOCAL_STREAM`` (0)
   * - 0x02
     - ``BUF_MAP``
     - read, write
     - [2s+1:2s] buffer of stream s, 3 for none (0x93: streams 1, 2, 3 to buffers 0, 1, 2)
   * - 0x03
     - ``H_TOTAL``
     - read, write
     - [11:0] line period in ``tx_clk`` cycles (1500)
   * - 0x04 to 0x07
     - ``SLOT_LEN0`` to ``SLOT_LEN3``
     - read, write
     - [11:0] slot length in words (370)
   * - 0x08
     - ``LAT_WINDOW``
     - read, write
     - [11:0] ``LAT_LO`` (100), [27:16] ``LAT_HI`` (1400)
   * - 0x10
     - ``RX_STATUS``
     - read
     - [15:0] CRC errors, [31:16] header errors
   * - 0x11
     - ``RX_DROPS``
     - read
     - [15:0] buffer drops, [31:16] local FIFO losses
   * - 0x12
     - ``TX_STATUS``
     - read
     - [15:0] underflow slots, [31:16] skipped packets
   * - 0x13
     - ``TX_LINES``
     - read
     - [15:0] lengthened lines, [31:16] shortened lines
   * - 0x20 to 0x2F
     - reserved
     - read
     - frame signature of the final revision, read as zero here

Other addresses read as zero and ignore writes.

Settings and status transfer
----------------------------

Settings cross from ring to rx and tx as held data with a four-phase
handshake. The ring copies all settings into a held bus and raises a request.
rx and tx each synchronize the request, load the held bus on its rising edge
and raise their acknowledge. The ring lowers the request once both
acknowledges are high, and starts no new transfer before both are low again.
A ring write during a transfer updates the register at once and is sent by
the next transfer, so the last write always arrives.

The ring starts a transfer after every settings write and whenever rx, tx or
the ring itself has just left reset. After a ring reset the settings return to
their reset values and are sent to rx and tx. rx and tx see a request level,
not an edge, so the settings in use never depend on how many writes came
before a reset.

rx and tx each capture their status counters into a held register every 64
cycles, when the ring has acknowledged the previous capture, and toggle a
flag. The ring synchronizes the flag, copies the held register and returns
the toggle. Status counters saturate and are cleared by their own domain's
reset only.

Resets
------

``rx_rst_n``, ``tx_rst_n`` and ``ring_rst_n`` are active low, asserted
asynchronously and released through a two-stage synchronizer in their own
domain. ``test_mode`` bypasses the synchronizers.

A reset of one domain clears that domain's logic. Each FIFO between two
domains (the three line buffers and the back-channel FIFO) is reset as a whole: either side's
reset asserts into the reset synchronizers of both sides, and each side is
released by its own clock. Each side stays closed after its release until it
sees the other side released through a synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - ports while in reset
     - after release
   * - ``rx_rst_n``
     - ``lv_valid``, ``bco_valid`` and ``lc_ready`` low; ``bci_ready`` low at once, since the back-channel FIFO's tx side is reset with it; line buffers emptied
     - packets dropped until the settings arrive, then each stream opens at its own start of frame
   * - ``tx_rst_n``
     - ``ds_valid`` and ``bci_ready`` low; line buffers and back-channel FIFO emptied, so rx drops the packet that it is writing
     - line timing restarts at a line start
   * - ``ring_rst_n``
     - ``ring_out_valid`` low
     - settings return to their reset values and are sent to rx and tx

A reader that is not reset while its buffer is emptied by an rx reset finishes
its outgoing packet: it sends idle payload lanes up to the length in the
header and then a CRC lane that is the inverse of the correct CRC. It starts
no other packet before that. The next repeater therefore sees the packet end
where the header said, with a bad CRC, and loses only that packet.

Scan and clock gating
---------------------

Full scan on eight chains: five on ``rx_clk``, two on ``tx_clk`` and one on
``ring_clk``. No chain crosses a clock domain, so no lockup latches are
needed. In shift mode every clock pin runs at 25 MHz. ``scan_en`` selects
shift, holds the SRAM enables off and opens every clock gate through its test
enable. ``test_mode`` bypasses the reset synchronizers. In functional mode
both are 0. The scan ports are declared in the RTL with ``scan_out`` tied low,
and the flow stitches the chains by placement.

Chains 0 to 4 are clocked by ``rx_clk``, 5 and 6 by ``tx_clk`` and 7 by
``ring_clk``. ``scan_in`` and ``scan_out`` of each chain have a 3.5 ns budget
against its clock in both modes, and in shift mode every other port has
3.5 ns against the clock of its interface. ``scan_en`` is timed in shift mode
only, and ``test_mode`` is static in every mode.

Clock gates are instantiated through ``rpt_clock_gate`` on register banks
with a common enable: FIFO entries, the merge queue, ring registers, buffer
capture registers and pipeline stages on valid.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``rpt_sram_2p512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes on ``rx_clk``, port B reads on ``tx_clk``, read data one cycle after the read, BIST inputs off, ``A_DLY`` and ``B_DLY`` tied high, enables held off by ``scan_en``
   * - ``rpt_clock_gate``
     - ``sg13g2_slgcp_1``, test enable from ``scan_en``
   * - ``rpt_sync``
     - two flip-flops in the destination domain
   * - ``rpt_reset_sync``
     - two flip-flops with asynchronous clear, bypassed by ``test_mode``
