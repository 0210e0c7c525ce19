nipissing_rpt interfaces
========================

``nipissing_rpt`` takes the forward link on the west edge on ``rx_clk`` and
drives the regenerated link on the east edge on ``tx_clk``. The back-channel
runs the other way on the same two edges. Local video, local control and the
register ring are on the north edge, and scan is at the south corners. The
lane, header and CRC encoding is defined in the specification, section Link
format, and is not repeated here.

Port timing
-----------

Every output is driven straight from a flop. Every input goes straight into a
flop, except ``lv_ready`` and ``bco_ready``. These two drive the load enable of
their output stage (through its clock gate) in the same cycle, because a
registered ready would halve the rate of the port.

Delays count from the mean clock arrival at our registers. The minimum delay is
0 ns on all ports, for hold.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - input delay (ns)
     - output delay (ns)
   * - forward link input
     - west
     - ``rx_clk``
     - 3.5
     -
   * - back-channel out
     - west
     - ``rx_clk``
     - 3.5
     - 3.5
   * - local video out
     - north
     - ``rx_clk``
     - 4.3
     - 4.3
   * - local control in
     - north
     - ``rx_clk``
     - 4.7
     - 4.7
   * - downstream output
     - east
     - ``tx_clk``
     -
     - 3.5
   * - back-channel in
     - east
     - ``tx_clk``
     - 3.5
     - 3.5
   * - register ring
     - north
     - ``ring_clk``
     - 18
     - 18

Speed grade: 125 MHz
~~~~~~~~~~~~~~~~~~~~

From release 1.3 the final revision is also offered at 125 MHz: ``rx_clk``
and ``tx_clk`` at 8.000 ns, 16.0 Gb/s on each side at one word per cycle.
The port delays above stay the same in nanoseconds in both bins, since they
are the PHYs' and the panel blocks' own delays; ``ring_clk`` stays at 40 ns.
One layout serves both bins. Each bin has its own hand-off SDC
(``views/nipissing_rpt_func.sdc`` at 115 MHz and
``views/nipissing_rpt_func_125.sdc`` at 125 MHz), and the integration notes
give each bin's port timing, clock insertion and skew, and power. The
specification's section "Speed grade: 125 MHz" lists the constraints that
follow the period.

Forward link input
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``fwd_data``
     - in
     - 128
     - ``rx_clk``
     - link word, lane ``i`` in bits ``[32*i+31:32*i]``, lane 0 first
   * - ``fwd_valid``
     - in
     - 1
     - ``rx_clk``
     - the word carries link lanes

The PHY presents one word at each ``rx_clk`` rising edge with ``fwd_valid``
high, and the block takes it. There is no ready, and the link cannot be
stalled. A word with ``fwd_valid`` low carries nothing and does not advance the
packet tracker. At one word per cycle the port carries 128 x 115 MHz =
14.72 Gb/s.

The sender must keep three rules:

- After a CRC lane the next lane is a header or idle.
- A header follows the CRC lane of the previous packet of the same stream by at
  least four lanes, or starts in lane 0 of a later word.
- A stream starts a frame with a video packet whose ``SOF`` is set.

A packet goes to the destination of its stream (see Stream routing). Packets to
the local port leave on ``lv_*`` whatever their CRC. Packets to a line buffer
are committed when their CRC is good. A packet with a bad CRC is rewound, and a
packet of a stream whose destination is none is dropped. A packet that does not
fit into the free rows is dropped whole, and the stream's next packet is judged
alone.

The tracker hunts after reset, after a header error and after a bad CRC.
While hunting, the first valid header whose lane value is not in the four-entry
reject list starts a packet, which is handled as usual. A packet placed while
hunting whose CRC is bad puts its header value into the list unless the lane
after its CRC lane is idle, or that lane starts a packet as the rules above
allow and the failed packet either continued the boundaries of a locked packet
or ends on a CRC lane that is neither a valid header nor equal to one of the
three lanes before it (the specification, Parser, gives the rule and its
limits). A packet started from a false header can reach the local port, and
it ends with ``lv_crc_err`` set, in full or cut as Local video output says. A packet placed while hunting whose CRC is
good locks the tracker from its CRC lane on. The counters see these events:

- A header error counts when, while locked, a lane between packets is neither
  a valid header nor idle, at most one a word.
- A CRC error counts for each bad CRC while locked, whatever the packet's
  destination. A rewound buffer packet counts here and nowhere else.
- A buffer drop counts a packet that did not fit.

Reset
   While rx is in reset the port takes nothing and the words are lost. The
   logic is in reset from the fall of ``rx_rst_n`` until the second ``rx_clk``
   edge after its rise (two-stage synchronizer). The word of the first cycle
   after that is taken by a hunting parser. All packets are dropped until the
   settings have arrived from the ring, and each stream then opens at its own
   next start of frame.

Stream routing
~~~~~~~~~~~~~~

Each stream goes to the local port, to one of the three line buffers, or
nowhere. ``CTRL.LOCAL_STREAM`` names the local stream, and ``BUF_MAP`` gives a
buffer, or 3 for none, to each stream. The ``BUF_MAP`` field of the local
stream is not used. A stream takes its destination from the settings in force
at each of its own start-of-frame headers (a video header with ``SOF`` set) and
keeps it until its next one. A packet is not split between destinations.

Every forwarded stream is meant to have a buffer of its own. Two streams may
name the same buffer only when the link keeps the spacing rule across both,
that is, when every packet of either stream that is not in lane 0 of a word
follows the CRC lane of the previous packet of either stream by at least four
lanes. The downstream output of a repeater keeps this for every pair of
streams, because every packet on it starts in lane 0 of a word. A link that
breaks the rule can lose a packet that fits (see Two packets of one buffer in
one word).

A buffer is read in the order in which its packets were committed. A packet
at its head leaves only in its own stream's slot, and the packets behind it
wait, whatever their stream. Each packet still leaves in its own stream's
slot, in order within its stream.

Local video output
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lv_valid``
     - out
     - 1
     - ``rx_clk``
     - a word is offered
   * - ``lv_ready``
     - in
     - 1
     - ``rx_clk``
     - the display block takes the word at this edge
   * - ``lv_data``
     - out
     - 128
     - ``rx_clk``
     - lanes of one packet, first lane in lane 0
   * - ``lv_keep``
     - out
     - 4
     - ``rx_clk``
     - valid lanes, contiguous from lane 0
   * - ``lv_sop``
     - out
     - 1
     - ``rx_clk``
     - the word holds the packet's header, in lane 0
   * - ``lv_eop``
     - out
     - 1
     - ``rx_clk``
     - the word holds the packet's CRC lane, as the last kept lane
   * - ``lv_crc_err``
     - out
     - 1
     - ``rx_clk``
     - with ``lv_eop``, the CRC check failed; low on other words

A word moves at each ``rx_clk`` rising edge where ``lv_valid`` and ``lv_ready``
are both high. ``lv_ready`` acts in the cycle in which it is seen, so the port
moves one word per cycle while it is held high. An offered word stays on
``lv_*`` with ``lv_valid`` high until it moves. Lanes outside ``lv_keep`` carry
no meaning and are not checked.

The port carries whole packets of the local stream, header and CRC lane
included, realigned so that the header is in lane 0. No word holds lanes of
two packets. A packet is at least five lanes long, so ``lv_sop`` and ``lv_eop``
are not high in the same word. A word in the middle of a packet can be
partial, with fewer than four kept lanes and ``lv_eop`` low, when the held
lanes are flushed because ``fwd_valid`` dropped.

With ``lv_ready`` high, a lane that enters the input register at edge ``n`` is
on ``lv_data`` after edge ``n + 7`` at the latest, for every start and end lane
and with or without gaps in ``fwd_valid``. A packet that a false header started
while the tracker hunts can take one cycle more.

A packet placed while hunting that ends in the word in which the next local
packet of its stream starts breaks the rules for the sender, so it is taken
for false and cut: it reaches the port without the four lanes before its
last word, which holds its CRC lane with ``lv_eop`` and ``lv_crc_err`` set,
or not at all when its header would have been in the lanes left out (the
specification, Local output). Such cuts keep false packets that follow each
other without idle lanes from delaying the packets after them. A false
packet can still cover and hide a true packet (specification, Parser,
weaknesses).

Backpressure
   The forward link cannot be held, so words wait in the eight-word local FIFO
   behind the output register. A word that finds the FIFO full is lost and
   counted in ``RX_DROPS[31:16]``. The rest of its packet is still passed on,
   so a lost header or CRC lane leaves a packet without ``lv_sop`` or
   ``lv_eop`` on the port.

Reset
   ``lv_valid`` falls at once when ``rx_rst_n`` asserts. A packet cut by the
   reset ends without ``lv_eop``. After release ``lv_valid`` stays low until
   the local stream opens at its first start of frame after the settings
   arrive, so the first word after a reset carries ``lv_sop``.

Local control input
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lc_valid``
     - in
     - 1
     - ``rx_clk``
     - a control packet is offered
   * - ``lc_data``
     - in
     - 40
     - ``rx_clk``
     - one control packet
   * - ``lc_ready``
     - out
     - 1
     - ``rx_clk``
     - the word is taken at this edge

A word moves at each ``rx_clk`` rising edge where ``lc_valid`` and ``lc_ready``
are both high. A taken word is not lost or changed outside a reset. It leaves
on ``bco_data`` unchanged. The merge queue holds ``MERGE_DEPTH`` words (16).
``lc_ready`` is low at an edge only when the queue holds ``MERGE_DEPTH``
words, a word taken at the previous edge included. While ``bco_ready`` is low, ``lc_ready``
therefore stays high from an empty queue for exactly 16 words when the output
stage holds a word, and for 17 when it is empty.

Reset
   ``lc_ready`` falls at once when ``rx_rst_n`` asserts, and the words in the
   queue are lost. ``lc_ready`` rises within four ``rx_clk`` cycles after
   ``rx_rst_n`` rises. A word held on the port across the reset is taken once,
   at the first edge with ``lc_ready`` high.

Back-channel input
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``bci_valid``
     - in
     - 1
     - ``tx_clk``
     - a control packet from the downstream link is offered
   * - ``bci_data``
     - in
     - 40
     - ``tx_clk``
     - one control packet
   * - ``bci_ready``
     - out
     - 1
     - ``tx_clk``
     - the word is taken at this edge

A word moves at each ``tx_clk`` rising edge where ``bci_valid`` and
``bci_ready`` are both high. Words enter an eight-entry asynchronous FIFO to
``rx_clk`` and leave on ``bco_data`` unchanged.

Reset
   ``bci_ready`` falls at once when ``tx_rst_n`` asserts, and the words in the
   FIFO are lost. Otherwise ``bci_ready`` changes only just after a ``tx_clk``
   edge.

   When ``rx_rst_n`` asserts, tx learns of it through a synchronizer.
   ``bci_ready`` stays high for at most four ``tx_clk`` edges, counting the
   first edge after the assertion as the first (five when the synchronizer
   resolves late), and the words taken at those edges are dropped. tx then
   empties its half of the FIFO and adds to ``TX_DROPS`` every word taken
   since its half last opened that rx had not read. A word that rx has read
   but not yet delivered on ``bco_data`` is lost without being counted. For
   each rx reset, the words delivered on ``bco`` plus the words added to
   ``TX_DROPS`` equal the words taken on ``bci`` since tx's half last opened,
   or one less.

   After the later release, ``bci_ready`` rises within 24 ``tx_clk`` cycles,
   once both halves of the FIFO have been emptied and have seen each other
   open again.

Back-channel output
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``bco_valid``
     - out
     - 1
     - ``rx_clk``
     - a control packet is offered
   * - ``bco_data``
     - out
     - 40
     - ``rx_clk``
     - one control packet, from ``lc_data`` or ``bci_data``
   * - ``bco_ready``
     - in
     - 1
     - ``rx_clk``
     - the upstream side takes the word at this edge

A word moves at each ``rx_clk`` rising edge where ``bco_valid`` and
``bco_ready`` are both high. ``bco_ready`` acts in the cycle in which it is
seen, so the port moves one word per cycle while it is held high. An offered
word stays on ``bco_*`` until it moves.

The output stage loads a new word when it is empty or when its word moves at
that edge. It takes the word from the merge queue (local) or from the
back-channel FIFO (upstream) as given under Where requests meet.

Reset
   ``bco_valid`` falls at once when ``rx_rst_n`` asserts, and the output
   stage, the merge queue and the FIFO are emptied. A tx reset empties only the
   FIFO, and the port goes on serving local words, including the one already
   in the output stage. FIFO words that rx reads in the few cycles before it
   sees the tx reset are delivered as usual.

Downstream output
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ds_valid``
     - out
     - 1
     - ``tx_clk``
     - the word carries link lanes
   * - ``ds_data``
     - out
     - 128
     - ``tx_clk``
     - link word, lane 0 first

There is no ready. Once the line timing runs, ``ds_valid`` is high in every
``tx_clk`` cycle and ``ds_data`` carries packets and idle lanes (all zero).

Line timing
   A line period is ``H_TOTAL`` cycles, or one cycle shorter or longer when
   the line-length control acts. It holds one slot per
   stream, in stream order from the line start, of ``SLOT_LEN0`` to
   ``SLOT_LEN3`` words. Cycles after the last slot are idle. A slot of length
   0 is passed over. A slot that would run past the end of the line is cut
   there, and a packet still starts only if it fits into what is left of its
   slot. Every line keeps the slot lengths, and the local stream of the
   empty-slot rule, with which it started.

Slot content
   In the slot of stream ``s`` the re-framer takes the lowest numbered buffer
   whose next committed packet belongs to ``s`` and is not held back for
   order (see Routing change during a frame). It sends that buffer's
   packets in order while the next one belongs to ``s`` and still fits into
   what is left of the slot. A packet of ``LEN`` payload lanes takes
   ``ceil((LEN+2)/4)`` words, for example 361 for a video line.

Packet form
   An outgoing packet starts in lane 0 of a word. Its header is rebuilt from
   the stored fields with a fresh ``HCS``, and its CRC lane is computed afresh.
   Lanes after the CRC lane in its last word are idle. A forwarded packet
   therefore carries the same lane values as the packet received, moved to
   start in lane 0.

Empty slot
   A slot that sends nothing is idle and counts in ``TX_STATUS[15:0]``,
   except the local stream's slot, which is idle by design and never counts.
   A slot of length 0 is no slot and never counts either.

Skipped packet
   A next packet that needs more words than its stream's whole slot
   (``ceil((LEN+2)/4) > SLOT_LEN[s]``) cannot be sent. The reader skips
   it, counts it in ``TX_STATUS[31:16]`` and goes on with the following one.

Packet times
   A packet's times count from ``rx_clk`` edge ``n``, at which its CRC lane
   enters the input register.

   - Its commit reaches tx at the third ``tx_clk`` edge after ``rx_clk`` edge
     ``n + 6``, two to three ``tx_clk`` cycles after it (the fourth edge when
     the synchronizer resolves late). We call this edge ``c``.
   - With nothing before it in its buffer, the packet can start on ``ds_*``
     from edge ``c + 10``, that is with its header on ``ds_data`` from that
     edge, when its slot is active and it fits. A packet held back for order
     starts only after its release. A video packet that starts
     from edge ``p`` is timed by the line-length control as a wait of
     ``p - c - 6`` cycles.
   - Behind a packet of ``w`` words that starts from edge ``p``, the next
     packet of its buffer can start from edge ``p + 5`` or ``p + w``,
     whichever is later, when its commit reached tx by edge ``p - 5``. The
     reader cannot fetch a header while it reads the rows of the packet being
     sent, so a packet whose commit reaches tx later is fetched after that
     packet's last row read. It starts at the earliest five idle words after
     the packet before it (four when that packet's last word holds only the
     CRC lane), or from ``c + 10`` if that is later.
   - Skipping a packet takes its reader four cycles. With nothing before it
     in its buffer, the packet is skipped in the cycle after edge ``c + 4``,
     and a packet behind it that has reached tx by then can start from edge
     ``c + 14``.
   - The rows that the writer's fit check counts as free follow the read
     pointer, which steps one row a cycle, in order, towards the end of the
     last packet started or skipped. It passes the first row of a packet that
     starts on ``ds_*`` from edge ``p`` at edge ``p - 2``, and the first row
     of a packet skipped as above at edge ``c + 7``. rx counts each step from
     the fourth ``rx_clk`` edge after it, three to four ``rx_clk`` cycles
     later (the fifth edge when the synchronizer resolves late), and judges a
     header that enters the input register at edge ``m`` against the count of
     edge ``m + 3``.

Line length
   Each buffer times, in ``tx_clk`` cycles, the wait from the arrival of a
   video packet's commit at tx to the start of that packet's transmission. At
   each line start the generator takes the last wait measured in the previous
   line period by the lowest numbered buffer that measured one. A wait is
   measured in the period in which its packet starts, or in the next one when
   the packet starts in the last five cycles of a period. A wait longer than
   4095 cycles is taken as 4095. A buffer that dropped a packet (counted in
   ``RX_DROPS[15:0]``) in the period of its wait or in the one before also
   keeps that wait for the next period. Above ``LAT_HI`` the new line is
   ``H_TOTAL - 1`` cycles, below ``LAT_LO`` it is ``H_TOTAL + 1``, and with no
   measurement it is ``H_TOTAL``. Control packets take no part. ``TX_LINES``
   counts the lengthened and shortened lines. The default window keeps every
   forwarded 1920-pixel line once settled, and a stream can lose every second
   line while the control settles after the streams open, also with a
   ``tx_clk`` offset inside the tolerance. The specification, Line length,
   derives the window, the settling time with and without an offset and the
   bound that ``LAT_HI`` must keep.

Reset
   ``ds_valid`` falls at once when ``tx_rst_n`` asserts, and a packet being
   sent is cut without its CRC lane. After release, tx starts a line period
   once the settings have arrived, and ``ds_valid`` rises with its first word.

   An rx reset does not stop the port. tx sees it at the third ``tx_clk``
   edge after ``rx_rst_n`` asserts, counting the first edge after the
   assertion as the first (the fourth when the synchronizer resolves late). A
   packet committed before the reset can still start on ``ds_*`` up to the
   ninth edge (tenth). Payload lanes driven from the fifth edge (sixth) on are
   idle, so a packet is sent whole only when its last word is on ``ds_*`` by
   the fourth edge (fifth). Any other packet is finished with idle payload
   lanes up to the length in its header, followed by a CRC lane that is the
   inverse of the correct CRC. The slots are then idle until the buffers fill
   again.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a frame byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a frame byte is present
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - frame byte

A frame is seven bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high: hop count, command, address and four data bytes, most
significant first. A new frame may follow the previous one directly, since the
byte count restarts after seven bytes and whenever ``ring_in_valid`` falls.
There is no backpressure.

The node passes each byte on through an input and an output register. A byte
sampled at ``ring_clk`` edge ``n`` is driven on ``ring_out_*`` from edge
``n + 1``, so the next node samples it at edge ``n + 2``.

.. list-table::
   :header-rows: 1

   * - frame seen
     - passed on as
     - action
   * - request (command bit 7 clear), hop count 0
     - response: command with bit 7 set, hop count 0, same address, the register's value (after the write, for a write)
     - 0x01 writes, any other request reads
   * - request, hop count not 0
     - same frame with the hop count less one
     - none
   * - response (command bit 7 set)
     - unchanged, except that a non-zero hop count is passed on less one. A node makes its response with hop count 0.
     - none
   * - frame cut short by ``ring_in_valid`` falling
     - as far as it came
     - none

A write takes effect when its seventh byte arrives. Bits that are not listed in
the register map read as zero and ignore writes.

Reset
   ``ring_out_valid`` falls at once when ``ring_rst_n`` asserts, and the
   registers return to their reset values. A frame whose first byte is sampled
   before the second ``ring_clk`` edge after ``ring_rst_n`` rises is dropped
   whole, so it is neither passed on nor executed. The node then takes the
   first frame whose first byte follows a cycle with ``ring_in_valid`` low, so
   a frame right behind a dropped one is dropped too.

Registers
~~~~~~~~~

Registers are 32 bits wide.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - field
     - reset
   * - 0x00
     - ``ID``
     - read
     - 31:0
     - block identifier
     - 0x4E525054
   * - 0x01
     - ``CTRL``
     - read, write
     - 1:0
     - ``LOCAL_STREAM``
     - 0
   * - 0x02
     - ``BUF_MAP``
     - read, write
     - 7:0
     - ``[2s+1:2s]`` buffer of stream ``s``, 3 for none
     - 0x93 (stream 0 none, streams 1, 2, 3 to buffers 0, 1, 2)
   * - 0x03
     - ``H_TOTAL``
     - read, write
     - 11:0
     - line period in ``tx_clk`` cycles
     - 1500
   * - 0x04 to 0x07
     - ``SLOT_LEN0`` to ``SLOT_LEN3``
     - read, write
     - 11:0
     - slot length in words
     - 370
   * - 0x08
     - ``LAT_WINDOW``
     - read, write
     - 11:0
     - ``LAT_LO``
     - 100
   * -
     -
     -
     - 27:16
     - ``LAT_HI``
     - 800
   * - 0x10
     - ``RX_STATUS``
     - read
     - 15:0
     - CRC errors
     - 0
   * -
     -
     -
     - 31:16
     - header errors
     - 0
   * - 0x11
     - ``RX_DROPS``
     - read
     - 15:0
     - buffer drops
     - 0
   * -
     -
     -
     - 31:16
     - local FIFO losses
     - 0
   * - 0x12
     - ``TX_STATUS``
     - read
     - 15:0
     - underflow slots
     - 0
   * -
     -
     -
     - 31:16
     - skipped packets
     - 0
   * - 0x13
     - ``TX_LINES``
     - read
     - 15:0
     - lengthened lines
     - 0
   * -
     -
     -
     - 31:16
     - shortened lines
     - 0
   * - 0x14
     - ``TX_DROPS``
     - read
     - 15:0
     - back-channel words dropped by an rx reset
     - 0
   * -
     -
     -
     - 31:16
     - zero
     - 0
   * - 0x20 to 0x2F
     - reserved
     - read
     - 31:0
     - base revision only: read as zero, writes ignored (the final revision's registers follow)
     - 0
   * - other
     -
     - read
     - 31:0
     - none
     - 0

Writes to read-only and unused addresses are ignored. The status counters
saturate at 0xFFFF and are cleared only by the reset of their own domain.

Frame signature registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision uses addresses 0x20 to 0x24 for the frame signature, which
the specification describes in its section Frame signature, with the rules
for each channel. Every other address behaves as in the base revision.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - field
     - reset
   * - 0x20
     - ``FS_CTRL``
     - read, write
     - 0
     - ``LOCAL_ENABLE``
     - 0
   * -
     -
     -
     - 1
     - ``FORWARD_ENABLE``
     - 0
   * -
     -
     -
     - 5:4
     - ``FORWARD_STREAM``
     - 0
   * - 0x21
     - ``FS_LOCAL_STATUS``
     - read
     - 15:0
     - repeat count of the local channel
     - 0
   * -
     -
     -
     - 16
     - ``REPEAT``: the last compared frame was a repeat
     - 0
   * - 0x22
     - ``FS_FORWARD_STATUS``
     - read
     - 15:0
     - repeat count of the forwarded channel
     - 0
   * -
     -
     -
     - 16
     - ``REPEAT`` of the forwarded channel
     - 0
   * - 0x23
     - ``FS_LOCAL_SIGNATURE``
     - read
     - 31:0
     - signature of the last reliable frame of the local channel
     - 0
   * - 0x24
     - ``FS_FORWARD_SIGNATURE``
     - read
     - 31:0
     - signature of the last reliable frame of the forwarded channel
     - 0
   * - 0x25 to 0x2F
     - reserved
     - read
     - 31:0
     - none
     - 0

``FS_CTRL`` is a setting: a write starts a settings transfer, and rx loads it
with the other settings. 0x21 to 0x24 come with the rx status capture. The
repeat counts saturate at 0xFFFF, and all four are cleared only by an rx
reset. While both channels have stayed disabled since the last rx reset, 0x21
to 0x2F read as zero in both revisions. 0x20 reads as written, because a read
returns the ring's copy of ``FS_CTRL`` (0x30 after a write of
``FORWARD_STREAM`` = 3 alone, for example).

Settings and status transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring holds the settings (0x01 to 0x08, and 0x20 in the final revision) and
copies all of them to rx and tx in one transfer. A transfer starts after every settings write, after a ring
reset, and while rx or tx, out of reset, lacks its settings after a reset of any length. A write is loaded by rx and tx within 32
``ring_clk`` cycles after its seventh byte. rx applies the routing at each
stream's start of frame, as does the frame signature. tx applies its settings
from the first line that starts on ``ds_*`` at least twelve ``tx_clk`` cycles
after it has loaded them, that is, whose first word is on ``ds_data`` after
the twelfth ``tx_clk`` edge after the loading edge, or later (the generator
takes them five cycles before its line start, and the line reaches ``ds_*``
seven cycles after that). ``LOCAL_STREAM`` for the empty-slot rule applies
from the first line whose first slot starts after the load, so a line never
mixes two settings. The line-length window is the one in force when the wait
is compared, three cycles later, so it can be newer than the line's
``H_TOTAL``.
A ring read returns the ring's copy, which can therefore be ahead of the value in
use.

rx and tx capture their counters every 64 cycles, and the ring keeps the latest
capture. A counted event can be read on the ring within 2 us, measured to the
``ring_clk`` edge at which the node takes the value of a read. That is the
edge after the one that samples the frame's fourth byte (its first data byte)
on ``ring_in_data``. After a ring
reset the status registers read zero until the next capture arrives. The
status registers of rx (0x10, 0x11) or of tx (0x12 to 0x14) read zero from
the fourth ``ring_clk`` edge after that domain's reset asserts until its
first capture after the release. A reset shorter than a ``ring_clk`` period
can end before the ring samples it. The registers then keep, or take again,
the last capture from before the reset until the first capture after the
release, within 64 cycles of the domain's clock and a few ``ring_clk``
cycles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``rx_clk``
     - in
     - 1
     - west
     - 115 MHz from the deserializer PHY (125 MHz in the final revision's faster bin)
   * - ``rx_rst_n``
     - in
     - 1
     - west
     - rx reset, active low
   * - ``tx_clk``
     - in
     - 1
     - east
     - 115 MHz from the local reference (125 MHz in the final revision's faster bin)
   * - ``tx_rst_n``
     - in
     - 1
     - east
     - tx reset, active low
   * - ``ring_clk``
     - in
     - 1
     - north
     - 25 MHz ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low

The three clocks are mutually asynchronous. Each reset is asserted
asynchronously and released by a two-stage synchronizer in its own domain, and
reaches no flop of another domain. Any one reset may be asserted alone, at any
time, for any length from 0.5 ns on. After scan, the resets are asserted while
``test_mode`` is still high and released after ``scan_en`` and ``test_mode``
have fallen.

.. list-table::
   :header-rows: 1

   * - reset
     - ports while in reset
     - after release
   * - ``rx_rst_n``
     - ``lv_valid``, ``bco_valid`` and ``lc_ready`` low. ``bci_ready`` low from the fifth ``tx_clk`` edge (sixth at worst), the words taken until then counted in ``TX_DROPS``. Line buffers and back-channel FIFO emptied. A packet on ``ds_*`` whose last word is not out by the fourth ``tx_clk`` edge (fifth) is finished with idle payload lanes and an inverted CRC, which can cut two packets (see Reset under Downstream output)
     - packets dropped until the settings arrive, then each stream opens at its own start of frame
   * - ``tx_rst_n``
     - ``ds_valid`` and ``bci_ready`` low; line buffers and back-channel FIFO emptied, so rx drops the packet that it is writing
     - line timing restarts at a line start once the settings arrive
   * - ``ring_rst_n``
     - ``ring_out_valid`` low
     - settings return to their reset values and are sent to rx and tx

The settings in use after any reset are the ring's registers at that time. They
do not depend on how many writes came before the reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``scan_en``
     - in
     - 1
     -
     - shift; holds the SRAM enables off and opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - chain outputs, tied low in the RTL until the chains are stitched

Chains 0 to 4 are on ``rx_clk``, chains 5 and 6 on ``tx_clk`` and chain 7 on
``ring_clk``. No chain crosses a clock domain. In shift mode each clock pin
runs at 25 MHz. In functional mode ``scan_en`` and ``test_mode`` are held at 0.

Where requests meet
-------------------

Local and upstream words at the back-channel output
   When only one source has a word, the output stage takes it. When both have
   one, the source that did not give the previous word wins, so with both
   backed up ``bco`` alternates strictly between them. The order within each
   source is kept, and no word is lost, repeated or changed. Otherwise the
   interleave is free, because the FIFO crossing adds two or three ``rx_clk``
   cycles. The first contested choice after a reset is free.

Ring write during a settings transfer
   The register is updated at once and is sent by the next transfer, which
   starts when the current one has ended. Of several writes to one register,
   the last one is in force at the end.

Ring write to a read-only register
   The write is ignored and starts no transfer. The response carries the
   register's current value, zero for a reserved or unused address.

Two packets of one buffer in one word
   A packet is stored from lane 0 of a new row, and each buffer's staging
   FIFO writes one row a cycle. Inside a packet a word completes at most one
   row. The word with the CRC lane of a packet that started in lane 1 or 2
   can complete two. The spacing rule puts every later header of that buffer
   at lane 1 or above into a later word, in which the buffer completes no
   row, so the two-row FIFO drains before the next two-row word and no lane
   is lost. A packet
   that starts in lane 0 never completes two rows in one word and needs no
   spacing. If a sender breaks the rule and a row finds the staging FIFO
   full, the packet is rewound and counted as a buffer drop.

Read and write of one buffer row
   This cannot happen. rx writes at or beyond the first row after the last
   committed packet, and takes the free rows from the read pointer as
   synchronized from tx. That copy lags the real pointer, and as a Gray code
   that steps by one it always holds a value the pointer had. The writer
   therefore sees at most the true free space, and does not write a row that is
   committed and unread. tx reads only the rows of packets whose commit it has
   counted, and a commit is counted after the packet's last row is written. A
   rewind moves the write pointer back only over rows that were not
   committed, so the reader does not read an uncommitted row.

Routing change during a frame
   Each stream takes its new destination at its own next start of frame, and
   the packets in flight keep the old one. Between the start of frame of the
   stream that leaves the local port and that of the stream that joins it,
   the local port carries both or neither. A buffer can likewise take the
   packets of two streams between the start of frame of the stream that
   joins it and that of the stream that leaves it, and the spacing rule of
   Stream routing then covers both. A stream's first packet in its new buffer
   is held back until every packet that its old buffer had committed before
   it has left or been skipped, so each forwarded packet leaves in its
   stream's slot and in link order within its stream. A buffer that fills
   meanwhile drops whole packets and counts them.

Both frame signature channels in one word (final revision)
   A packet of one followed stream can have its last payload lane in lane 0
   and its CRC lane in lane 1 of the word in which a packet of the other has
   its header in lane 2 and its first payload lane in lane 3. Both payload
   lanes are taken in that cycle, so neither signature waits or loses a lane.

``FS_CTRL`` write near a start of frame (final revision)
   A write to ``FS_CTRL`` during a frame acts at the next start of frame of
   the stream concerned, never inside a frame. The write reaches rx up to 32
   ``ring_clk`` cycles after its seventh byte, and a start-of-frame header
   that arrives within that window may see either the old or the new
   setting. Both outcomes are allowed.

Settings transfer and a reset
   rx and tx load the held settings on the request level, not on an edge. A
   side that was reset during a transfer loads the settings when it leaves
   reset. A reset of rx or tx of any length from 0.5 ns on, also one shorter
   than a clock period, leaves that side without settings until a transfer
   arrives, and the ring starts one while a side out of reset lacks them. The
   side has its settings within 32 ``ring_clk`` cycles after the later of its
   own release and the ring's. A side held in reset does not hold back
   settings writes to the other side.
