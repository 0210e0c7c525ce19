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
corner. The base revision is described first. The final revision adds a
frame signature unit for frozen-frame detection (see Frame signature), in
registers that the base revision reserves, and is otherwise the same.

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

Speed grade: 125 MHz
--------------------

From release 1.3, the final revision is offered in a second, faster bin.
One layout, built by the flow at the faster period, signs off in both bins;
the base revision stays at 115 MHz.

.. list-table::
   :header-rows: 1

   * - target
     - 115 MHz bin
     - 125 MHz bin
   * - ``rx_clk``, ``tx_clk`` period
     - 8.695 ns
     - 8.000 ns
   * - throughput, each side (one 128-bit word per cycle)
     - 14.72 Gb/s
     - 16.0 Gb/s
   * - ``ring_clk`` period; scan shift
     - 40 ns; 25 MHz
     - 40 ns; 25 MHz
   * - setup and hold uncertainty
     - 0.26 ns; 0.05 ns
     - 0.26 ns; 0.05 ns
   * - corners
     - setup at slow (1.08 V, 125 C) with OCV; hold at slow and fast
     - the same
   * - port budgets (ns)
     - as in Boundary conditions
     - the same, in ns
   * - ``rx_clk``, ``tx_clk`` insertion; skew
     - at most 3.0 ns; within 0.7 ns, every corner, every flop and SRAM clock pin
     - the same
   * - local latency
     - at most 7 ``rx_clk`` cycles
     - at most 7 ``rx_clk`` cycles

The port budgets are the PHYs' and the panel blocks' own delays, so they stay
the same in nanoseconds and take a larger share of the shorter cycle:
``lv_ready`` and ``bco_ready``, which reach their output stage's load enable
without a register, keep 8.000 - 0.26 - 4.3 = 3.44 ns and
8.000 - 0.26 - 3.5 = 4.24 ns of the cycle.

Constraints that derive from the period. The constraints name the period once,
``rpt_period`` in ``constraints/periods.sdc`` (8.695 ns unless the reader sets
it first), and these values follow it:

- the periods of ``rx_clk`` and ``tx_clk`` in the functional mode;
- the maximum delay of each crossing into ``rx_clk`` or ``tx_clk`` (one period
  of the receiving clock, clock latencies left out): the commit, video and
  read-pointer counts of the line buffers, the reset handshake's flags, the
  back-channel FIFO's pointers and entries, the settings request and held bus,
  and the status acknowledge;
- the maximum delay of ``rx_rst_n`` and ``tx_rst_n`` into their reset
  synchronizers (one period of the clock that releases them);
- the synthesis target (``flow/config.tcl``).

Absolute, whatever the bin: ``ring_clk``'s period and each bound of one
``ring_clk`` period (``ring_rst_n``, the crossings into the ring), the scan
shift clocks, the port budgets, the uncertainties, the derates of 0.95 and
1.05, the electrical limits (fanout 8, transition 2.5074 ns), and the clock
tree's insertion and skew limits.

The 125 MHz bin's sign-off configuration is
``signoff/nipissing_rpt_final_125.toml``, with its own limits file that
differs from the final revision's only in the two periods. Its goal is a
setup slack at slow of at least +0.05 ns. The 115 MHz configuration keeps the
final revision's goals (59.0 mW, 967,000 um2, +0.10 ns).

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
  stream by at least four lanes, or starts in lane 0 of a later word. This
  lets each line buffer's staging FIFO drain (see Line buffers).
- A stream starts a frame with a video packet whose ``SOF`` is set.

Parser
------

The parser registers ``fwd_data`` and ``fwd_valid`` (cycle 0), decodes every
lane as an idle or header candidate and computes each candidate's packet end
from its own ``LEN`` (cycle 1), tracks packet ownership of each lane
(cycle 2), and checks each packet's CRC (cycles 3 and 4). A word with
``fwd_valid`` low carries nothing and does not advance the tracker.

The tracker is either locked or hunting. While locked, every lane between
packets must be a valid header or idle. Anything else counts a header error,
at most one a word, and the tracker hunts from the next lane.

While hunting, the first valid header whose lane value is not in the reject
list starts a packet, which is then processed as usual. A packet placed while
hunting whose CRC is good locks the tracker from its CRC lane on. If its CRC
is bad, hunting goes on from the lane after its CRC lane, and its header value
enters the four-entry reject list (oldest entry replaced) unless that lane is
idle, or that lane starts a packet as the sender may start one there and the
failed packet is kept. A packet is kept when it is aligned or when its CRC
lane is neither a valid header nor equal to one of the three lanes before it
on the link. A packet whose header value is already in the list changes
nothing, so no value enters the list twice. The list is cleared on lock and by
an rx reset.

A packet is aligned when only idle lanes lie between its header and the CRC
lane of a packet that was good or aligned. Every packet placed while locked
is aligned. A lane that the tracker passes over and that is not idle (pixel
data, or a header whose value is listed) ends the alignment, and only a good
CRC brings it back. After an rx reset no packet is aligned until the first
good CRC.

By the rules for the sender, the lane after a true packet's CRC lane is idle,
the header of another stream's packet, or, when the CRC lane is lane 3, the
header of any stream's packet in lane 0. A true packet's CRC lane holds a CRC,
which has the form of a valid header (15 fixed bits, about one value in
33,000) or equals one of the three payload lanes before it only by chance. A
damaged true packet is therefore kept, whether the tracker was locked before
it or found it by passing over other lanes (after a header error, an rx reset
or a false packet), and it is listed only when the lane after its CRC lane
breaks these rules. A stream loses only its damaged packets, however many come
in a row and however closely its packets follow each other, but for the
weaknesses below.

A false header made from pixel data is found by passing over other lanes, so
it is not aligned. In a region whose lanes repeat with a period of up to three
lanes (a flat colour or two alternating colours, of 8, 16, 24 or 32 bits a
pixel), its CRC lane equals the lane one period before it, so it is not kept
and is listed at its first bad CRC whatever follows. Elsewhere it is followed
by more pixel data or by the true packet's CRC lane, and is listed at its
first bad CRC.

The tracker hunts after reset, after a header error and after every bad CRC.
A bad CRC while locked counts a CRC error. A packet placed while hunting
counts no CRC error, and does not lock the tracker when its CRC is bad. The
CRC verdict comes three words after the tracker has placed a packet's
boundaries, so a change of the reject list takes effect from the fourth word
after the CRC lane, or the fifth when the CRC lane is lane 3, where lane 0 of
the next word decides. A packet of a value just listed that starts before
then is still tried, so a false header is tried at most once and once more
for each of its packets that can start within the 15 lanes after its CRC lane
(19 after a CRC lane in lane 3).

The reject list still has these weaknesses:

- A false header whose packet ends just before an idle lane is not listed. In
  a picture where such a lane follows (a black pixel of value zero), the
  value is tried again wherever the tracker meets it while hunting.
- When a flat region is shorter than the false packets tried in it, the last
  one runs past its end and hides the true packets that it covers. The
  tracker locks on the first true header after that false packet's CRC
  lane. With two false values that alternate (a picture of a colour with two
  lane values that make headers) and a picture of 28 payload lanes, the first
  local packet after the picture was lost in 8 of 12 alignments
  (``make reject-alternate-sweep``, runs/ports-03.rst); with 64 lanes the
  list took both values before the picture ended in all 12.
- A region whose lanes repeat with a period of four lanes or more (three
  24-bit colours in turn, or columns of four pixels in two 24-bit colours,
  say) is not caught by the repeat. A false packet placed there whose CRC lane is not a valid header and
  whose next lane starts a packet where the sender may start one is kept, and
  when the period fits the packet's length plus two and the sender's lane
  rules, such false packets follow each other to the end of the region, as
  after lost lanes below.
- A damaged true packet that the tracker finds by passing over other lanes,
  and whose CRC lane is a valid header or equals one of the three lanes before
  it by chance, is listed when a header follows it straight. The next packet
  is still tried and, when it is good, locks the tracker, but a header of the
  listed value in the three words after the word of that packet's CRC lane is
  passed over, counts a header error and loses its packet, because the clear
  takes effect from the fourth word.
- When a packet lost lanes on the link, the tracker places the next packet
  where the short packet's length field says, and a false header found there
  is aligned. If the false headers that follow each other there keep the
  sender's rules (another stream's value, or a value in lane 0 after a CRC
  lane in lane 3), they are not listed and can be tried along a flat region
  to its end.
- A true packet whose CRC lane and the lane after it are both damaged is
  listed at once. On a link that carries one stream with one header value,
  the rest of the frame is passed over, and the line after the next
  start-of-frame line is lost too, because the clear takes effect from the
  fourth word.
- Two damaged packets in a row count one CRC error, because the second is
  placed while hunting.

Stream routing
--------------

Every stream has a destination: the local port, one of the three line
buffers, or none. Settings from the ring give the local stream
(``CTRL.LOCAL_STREAM``) and a buffer for every other stream (``BUF_MAP``).

A stream's destination changes only at that stream's own start of frame, that
is at a video header with ``SOF`` set. There the stream takes its destination
from the settings in force, and keeps it until its next start of frame. A
packet in flight is never split between destinations.

Every forwarded stream is meant to have a buffer of its own. Two streams may
share a buffer, for good or for a while during a routing change, only when
the packets written to that buffer keep the spacing rule across both streams
(see Line buffers). Every packet on the downstream output of a repeater
starts in lane 0, so repeaters in a chain can always share and move buffers.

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
``lv_ready`` high. A packet that a false header started while the tracker
hunts can take one cycle more.

By the rules for the sender, a packet's header never shares a word with the
CRC lane of the previous packet of its stream. A packet placed while hunting
that ends in the word in which the next local packet of its stream starts is
therefore false, and the realigner cuts it: of the lanes in that word and
the lanes held from the word before, only the word with its CRC lane goes
on, with ``lv_eop`` and ``lv_crc_err`` set, so the packet lacks the four
lanes before that word; when its header would be in the words dropped, none
of it reaches the port. Without the cut, each such pair would put one word
more into the FIFO than the link brings, and false packets that follow each
other without idle lanes would delay the next true packet. Cut lanes are not
counted as lost. When the FIFO is full, a word that cannot be
stored is lost and counted, and the packet reaches the port without it. With
the link full the panel can therefore hold ``lv_ready`` low for at most eight
cycles in a row without loss.

Line buffers
------------

There are three line buffers. Each is four two-port 512x32 SRAMs side by
side, 512 rows of 128 bits. Port A writes on ``rx_clk`` and port B reads on
``tx_clk``. A packet is stored from its header in lane 0 of a new row,
followed by its payload. The CRC lane is not stored. A packet of ``LEN``
payload lanes takes ``ceil((LEN+1)/4)`` rows, 361 for a video line.

The writer assembles rows from the incoming lanes and pushes them into a
two-row staging FIFO, which writes one row a cycle into the SRAMs. Inside a
packet a word completes at most one row. Only the word with the CRC lane of a
packet that started in lane 1 or 2 can complete two, when the CRC lane is in
lane 2 or 3 (lane 3 for a start in lane 2). The FIFO is full after such a
word, stays full through words that complete one row, and has room for two
rows again after a word that completes none. The writer therefore loses
nothing as long as such a word lies between any two two-row words of one
buffer.

The spacing rule provides that word when it holds for all packets written to
the buffer. A packet that starts in lane 1 to 3 and follows the CRC lane of
the previous packet to its buffer by at least four lanes completes no row in
its header word, because the earlier packet ended in an earlier word and the
new packet's first row ends in the next word. A packet that starts in lane 0
never completes two rows in one word. For a buffer that takes one stream this
is the sender's rule.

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
   * - committed video packet count, 10 bits
     - rx to tx
     - Gray, one step per commit of a video packet
   * - read pointer, 10 bits (rows, with wrap bit)
     - tx to rx
     - Gray, one step per row read

Every Gray crossing changes at most one bit per source cycle. The reader takes
each packet's length from its stored header. The video count is as wide as
the packet count, so the reader's count of outstanding video packets is exact
up to the 512 one-row packets that a buffer can hold.

Order across buffers
~~~~~~~~~~~~~~~~~~~~

A stream that moves to another buffer at its start of frame can leave packets
in its old buffer. rx keeps, for every stream, the buffer that committed its
last packet. The first packet that a stream writes to a different buffer
carries a stamp in bits 31:17 of its stored header, which tx rebuilds from
the other fields anyway. The stamp names the old buffer and its commit end,
the rows committed there since the buffers opened, modulo 8192. A stamped
packet that is rewound or dropped leaves the stream's record unchanged, so
the stream's next packet is stamped in its place. Bit 17 is 0 in every
received header (``MARKER``), so an unstamped header is stored as it came.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:19
     - commit end of the old buffer
   * - 18
     - old buffer, seen from buffer ``b``: 0 for buffer ``b+1``, 1 for buffer ``b+2``, modulo 3
   * - 17
     - 1: the header carries a stamp

The reader holds a stamped packet back, so that it is no candidate for any
slot and is not skipped, until the old buffer's reader has consumed every row
up to the stamped commit end. Every earlier packet of the stream in the old
buffer has then left or been skipped, and so has every other packet that the
old buffer committed before it.

The comparison is on 13 bits. When the stamp is made the old buffer lags it
by at most 512 rows, and the reader counts the stamped packet's commit a few
cycles after its CRC lane. The old buffer can run 4096 rows past the stamp
only while the stamped packet waits behind older packets of its own buffer.
Each reader guards against this with a sweep per other buffer. A round starts
at the reader's count of seen commits, and once the other buffer has consumed
512 rows since then, every stamped packet counted by the start is released. A
round ends after at most 1020 rows, so the sweep releases a packet before the
other buffer is 2040 rows past its commit.

A packet waits only for packets committed before it, so the oldest packet
that has not left is always at the head of its buffer and free to leave in
its stream's next slot. A stream's packets therefore leave in link order, and
no set of buffers can wait for each other. A clear acts on the three buffers
at once, on both sides. It zeroes the commit ends, the stream records and the
readers' positions together, so no stamp outlives the rows that it refers to.

Re-framer
---------

The re-framer starts a line period every ``H`` ``tx_clk`` cycles. Each line
period holds one slot for each stream, in stream order from the line start,
with the slot lengths ``SLOT_LEN[s]`` in words. Cycles after the last slot are
idle.

Each buffer's reader fetches the header of its next committed packet as soon
as there is one and its read port is free. In the slot of stream ``s`` the
re-framer takes the lowest numbered buffer whose next packet belongs to
stream ``s`` and is not held back for order (see Order across buffers),
preferring a buffer whose next packet does not start a frame. It sends that
buffer's committed packets in order while the next one belongs to ``s`` and
still fits into what is left of the slot. A packet of ``LEN`` payload lanes
takes ``ceil((LEN+2)/4)`` words. A slot with nothing to send is idle and is
counted as underflow. The local stream's slot is idle because no buffer holds
it, and it is not counted. The buffer for a slot is chosen from the stored headers, never from the
routing settings, so a routing change reaches tx in order with its data. A
buffer is read in commit order, so a stream that joins a buffer waits behind
every packet that the buffer still holds, of its old stream or of any other,
and each of these leaves only in its own stream's slot.

A line runs with one set of slot settings from its start to its end. tx takes
``H_TOTAL`` and ``SLOT_LEN0`` to ``SLOT_LEN3`` for a line five ``tx_clk``
cycles before the generator starts it and holds them to its end; the line
starts on ``ds_*`` seven cycles after the generator starts it. The local
stream, whose slot is exempt from the underflow count, is taken at the first
slot of the line. Settings that arrive later apply from the following line.
The window (``LAT_LO``, ``LAT_HI``) that decides whether the line is one cycle
longer or shorter is compared with the wait one cycle before the generator
starts the line, three cycles after its ``H_TOTAL`` was taken, so it can be
newer than the line's ``H_TOTAL``.

A next packet longer than its stream's whole slot in the line in progress can
never be sent. The reader skips it, counts it and goes on with the following
packet.

A slot is bound to a buffer in its first cycle in which some buffer's next
packet belongs to the slot's stream, so a packet committed during its own
slot can still leave in it. Whether a packet fits is judged in the cycle it
starts. When the next packet of a buffer is committed by then, its reader
fetches its header right after a packet starts and holds it four cycles
later, so a packet of ``w`` words (``w`` below 5) is followed by ``5 - w``
idle words before the next packet of the same buffer. Longer packets then
follow each other without a gap. The read port is busy while the rows of the
packet being sent are read, so a packet committed later is fetched after
that packet's last row read and leaves some cycles after that packet ends.
The interface notes give these times under Downstream output. Slots are cut at the line end, and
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
buffer that measured one. A wait is measured in the period in which its
packet starts, or in the next one when the packet starts in the last five
cycles of a period. A wait longer than 4095 cycles is taken as 4095. A reader
keeps the arrival times of two outstanding video packets, one line waiting
and the next being written. With three or more video packets outstanding in
one buffer, only the last two to leave are timed, and the earlier ones take
no part. A buffer that dropped a packet (counted in ``RX_DROPS[15:0]``) in the
period in which it measured a wait, or in the period before, keeps that wait
for the next period as well, so that the control still acts in the line
periods of the lines that its stream loses (see Offset and settling). A drop
reaches tx through a two-stage synchronizer as a level that turns over once
per drop, so two drops of one buffer within about three ``tx_clk`` cycles
count as none, and an rx or tx reset can count as one. When no buffer measured or
kept a wait, for example with one forwarded stream absent, the line keeps
``H_TOTAL``. Control packets take no part.

Above ``LAT_HI`` the new line is one cycle shorter than ``H_TOTAL``, and
below ``LAT_LO`` it is one cycle longer. A window with ``LAT_LO`` above
``LAT_HI`` shortens rather than lengthens.

Largest wait
~~~~~~~~~~~~

The writer takes a packet of ``r`` rows only into the free rows less three
(see Line buffers). The previous line of the same stream must therefore have
been read down to ``509 - r`` rows when the next header arrives, so the
reader has to release ``f = 2r - 509`` of its rows first. Counted from the
header word of a line of ``w`` words, with ``rx_clk`` and ``tx_clk`` at the
same rate:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last word of the packet
     - ``w - 1``
   * - commit count changes, two cycles after the CRC lane
     - 3
   * - tx synchronizer, binary register, restart of the arrival age
     - 3
   * - the wait
     - ``W``
   * - first row released after the start, then one row a cycle
     - ``2 + f``
   * - rx synchronizer, binary pointer, free-row count
     - 3
   * - the two sampling phases together
     - 1

The next header arrives one upstream line period ``H`` after the first, so a
line keeps its successor only while::

    W <= H - w - (2r - 509) - 11

Each synchronizer that resolves a cycle late costs one cycle more. With an
upstream line period of 1500 cycles:

.. list-table::
   :header-rows: 1

   * - line
     - ``r``
     - ``w``
     - ``f``
     - largest ``W``
     - with late synchronizers
   * - 1920 pixels (``LEN`` 1440)
     - 361
     - 361
     - 213
     - 915
     - 913
   * - longest packet of a 370-word slot (``LEN`` 1478)
     - 370
     - 370
     - 231
     - 888
     - 886

At the ports, a forwarded 1920-pixel stream that waits 915 cycles keeps every
line, and one that waits 916 loses every second line. For the 370-row packet
the edge lies between 888 and 889.

Window
~~~~~~

The wait measured in a line does not yet include that line's own step, so
the control answers a drift a line late, and the wait can rise to
``LAT_HI + 2`` before it turns and fall to ``LAT_LO - 2``. The reset values
are:

- ``LAT_HI`` 800, so the wait stays at or below 802, plus two cycles of
  crossing jitter, 82 cycles inside the 886 of the longest packet that the
  default slot takes.
- ``LAT_LO`` 100, so the wait stays at or above 98, well above the few cycles
  that a packet needs to catch the start of its slot.

Once the wait lies in the window no line is lost, whatever the upstream
phase.

Offset and settling
~~~~~~~~~~~~~~~~~~~

The control moves the line by one cycle a line, so it follows a ``tx_clk``
offset against the upstream line rate of up to one cycle in ``H_TOTAL``, 667
ppm with the default settings. An offset of ``e`` cycles a line (``e`` =
``H_TOTAL`` times the offset, 0.52 at 345 ppm) moves the wait by ``e`` cycles
a line period: up when ``tx_clk`` is slower than the upstream line rate, down
when it is faster.

The control is slow to settle. After the streams open, the worst upstream
phase is a first packet that just misses its slot and waits about 1486
cycles. While the wait is above the largest wait of the table (915 for a
1920-pixel line), every second line of each forwarded stream is dropped for
lack of room, and only the kept lines are timed. Their buffers drop a packet
in the period of each kept line's wait, so each wait also counts in the next
period (see above), and the control shortens every line. The wait then falls
by ``1 - e`` cycles a line period with a slow ``tx_clk``, or ``1 + e`` with a
fast one. A first wait ``W0`` above 915 costs about ``(W0 - 915) / (1 - e)``
line periods, in which every second line of each forwarded stream is lost,
and no line after. With ``rx_clk`` and ``tx_clk`` at one rate, a forwarded
1920-pixel stream loses at most about 286 lines, every second one of its first
571 line periods (about 7.4 ms at the default settings); with ``tx_clk`` 345
ppm slow, at most about 592 lines within 1183 line periods. Inside the
tolerance the loss always ends, but it lasts longer the closer the offset
comes to one cycle a line. A faster step would settle sooner, but it would
move lines by more than the one cycle that the line grid allows.

User settings must keep:

- ``LAT_HI <= H - w - (2r - 509) - 15``, for the longest line (``w`` words,
  ``r`` rows) of any forwarded stream. This is 884 with the default
  settings.
- ``LAT_LO >= 10``, so that a packet never misses the start of its slot.

Back-channel merger
-------------------

Words from ``bci_*`` (``tx_clk``) enter an eight-entry asynchronous FIFO to
``rx_clk``. Words from ``lc_*`` enter the merge queue of ``MERGE_DEPTH``
entries (16), and ``lc_ready`` falls only when the queue is full. The output stage takes a word from one of the two sources
whenever it is empty or ``bco_ready`` is high. When both sources have a word,
the one not taken last time wins. The order within each source is kept.

An rx reset loses the words in the merge queue and the output stage, and
the words that the FIFO holds are dropped and counted in ``TX_DROPS`` (see
Resets).

Register ring
-------------

The ring carries frames of seven bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high: hop count, command, address and four data bytes,
most significant first. The node registers every input byte and passes it
on from its output register, two cycles after it arrived. A request frame (command bit 7 clear) with hop count zero is for this
node: the node executes it and passes on a response frame with command bit 7
set, hop count zero, the same address and the register's value (for a write,
the value after the write). A request with a non-zero hop count is passed on
with the hop count less one. Responses are passed on unchanged, except that a
non-zero hop count is passed on less one, because the node decides the hop
count before it sees the command. A frame cut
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
     - [11:0] ``LAT_LO`` (100), [27:16] ``LAT_HI`` (800)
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
   * - 0x14
     - ``TX_DROPS``
     - read
     - [15:0] back-channel words dropped by an rx reset, [31:16] zero
   * - 0x20 to 0x2F
     - reserved
     - read
     - read as zero in the base revision; the final revision's frame signature registers (see Frame signature)

Other addresses read as zero and ignore writes.

Settings and status transfer
----------------------------

Settings cross from ring to rx and tx as held data with a four-phase
handshake. The ring copies all settings into a held bus and raises a request.
rx and tx each synchronize the request, load the held bus while the request
is high and their acknowledge is low, and raise their acknowledge. The ring lowers the request once both
acknowledges are high, and starts no new transfer before both are low again.
A ring write during a transfer updates the register at once and is sent by
the next transfer, so the last write always arrives.

rx and tx each hold a loaded level (``cfg_valid``). Their own reset clears
it, and it rises when they load a transfer. The ring synchronizes both
levels, and also each domain's reset state. It starts a transfer after every
settings write, after its own reset, and while rx or tx, seen out of reset,
has its level low, but only when no transfer is in flight. A domain that the
ring sees in reset takes no part in a transfer: the ring lowers the request
once each of rx and tx has acknowledged or is seen in reset, so a long reset
of one side never holds back a write to the other. A reset of rx or tx of
any length therefore leaves that side either loading the transfer still in
flight when it leaves reset, or without settings until the ring, having
seen its level low, starts one. The ring loads the held bus and raises the
request at two later ``ring_clk`` edges, and never loads the bus while it is
in reset itself. After a ring reset the settings return to their reset
values and are sent to rx and tx. The settings in use therefore never depend
on how many writes came before a reset.

After the later of its own release and the ring's, rx or tx has its
settings again within 32 ``ring_clk`` cycles, also when a transfer was in
flight or the reset was shorter than a clock period. Until then rx drops
every packet, and tx sends nothing (``ds_valid`` low). No transfer starts
while both levels are high, unless a write or a ring reset asks for one. The
held bus changes at the earliest one ``ring_clk`` period after the request
falls, and a sink loads at most two of its own cycles after it last saw the
request high, so the bus is stable while it is loaded. The crossing
constraints hold the bus and the request to one ``rx_clk`` period, well
inside that margin.

rx and tx each capture their status counters into a held register every 64
cycles, when the ring has acknowledged the previous capture, and toggle a
flag. The ring synchronizes the flag, copies the held register and returns
the toggle. Status counters saturate and are cleared by their own domain's
reset only. The held register has no reset, so that a reset never changes it
under a copy. The ring clears its copy of a domain's status while it sees that domain in
reset, so the status registers of rx (or tx) read zero from the fourth
``ring_clk`` edge after a reset that the ring samples until the first capture
after the release. A reset shorter than a ``ring_clk`` period can end between
two samples. The copy then keeps the last capture from before the reset, or
takes it once more, until the first capture after the release, which comes
within 64 cycles of the domain's clock and the toggle's synchronizer.

Frame signature
---------------

The frame signature unit exists only in the final revision. It detects
frozen frames: on ``rx_clk`` it computes a CRC-32 signature of every frame of
two streams, and flags a frame whose signature equals that of the frame just
before it on the same stream. The local channel follows the local stream.
The forwarded channel follows the stream chosen with
``FS_CTRL.FORWARD_STREAM``, normally one that ``BUF_MAP`` sends to a line
buffer. Each channel has a repeat flag, a repeat count and the signature of
its last complete frame in the ring's status registers.

The unit takes the link as the parser delivers it, with each packet's CRC
verdict, ahead of the stream filter. Destinations, buffer drops and local FIFO
losses therefore do not change a signature, and the forwarded channel can
also follow a stream whose destination is none.

Signature
~~~~~~~~~

A frame of stream ``s`` starts at a video header of stream ``s`` with ``SOF``
set, the same start of frame that the stream routing uses, and ends at the
next one. Its signature covers the payload lanes of the frame's video packets
of stream ``s``, in link order. Headers, CRC lanes, idle lanes, control
packets and the lanes of other streams are not covered.

The signature is CRC-32 with polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and no final inversion, each lane taken MSB first.
This is the definition of the packet CRC, run over the whole frame. The
register is set to 0xFFFFFFFF at the start-of-frame header only, and carries
on from one packet to the next. The signature is its value after the frame's
last payload lane. For example, a frame whose video payload is the three
lanes 0x31323334 0x35363738 0x39303132 (ASCII "123456789012") has the
signature 0xB7E0821A, whether they arrive in one packet or are split over
several.

Comparison
~~~~~~~~~~

A channel compares a frame when it ends, at the next start-of-frame header of
its stream. The frame is compared with the frame before it on the same stream
when the channel signed both from their start-of-frame headers and both are
reliable. The repeat flag then takes the result, and the repeat count steps
by one for each repeat and saturates at 0xFFFF. The flag keeps its value until
the next comparison. Because frame ``k`` is compared at the start-of-frame
header that begins frame ``k+1``, its flag and count appear at the start of
frame ``k+1``.

A reliable frame becomes the reference for the next frame, and its signature
is shown in the channel's signature register. An unreliable frame is neither
compared nor kept, and the frame after it is not compared either, because it
has no reference. The signature register keeps the last reliable frame.

A frame is unreliable when, between its start-of-frame header and the header
that ends it, the parser finds any packet of any stream with a bad CRC
(locked or hunting), or counts a header error. Errors on other streams count
too, because a packet taken with a wrong length can swallow packets of the
followed stream, and only its own CRC then fails. In a word, a CRC lane and
the lanes counted as a header error always come before a header, so errors in
the word of a start-of-frame header belong to the frame that ends there.

A word that holds payload lanes of a followed packet and the header of the
next video packet of the same stream can only come from a sender that breaks
the spacing rule. The frame open before that header and the frame open after
it are both unreliable.

Settings and channel changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``FS_CTRL`` (0x20) holds ``LOCAL_ENABLE``, ``FORWARD_ENABLE`` and
``FORWARD_STREAM``. It is a setting like 0x01 to 0x08: a write starts a
settings transfer, and rx loads it with the other settings. A channel takes
its settings only at start-of-frame headers, so a change of enable or of
selection takes effect at the next start of frame of the stream concerned.
The local channel selects ``CTRL.LOCAL_STREAM``, as rx has it at the header.
The forwarded channel selects ``FORWARD_STREAM``, or no stream while that is
the local stream, so the two channels never follow one stream.

A write reaches rx up to 32 ``ring_clk`` cycles after its seventh byte. A
start-of-frame header that arrives within that window may see either the old
or the new setting, and both outcomes are correct.

At a start-of-frame header of stream ``s``, each channel acts as follows.

.. list-table::
   :header-rows: 1

   * - channel before the header
     - enabled and selects ``s``
     - otherwise
   * - signing a frame of ``s``
     - ends and compares the frame, starts the next one
     - ends and compares the frame, then stops
   * - signing a frame of another stream
     - abandons that frame, which is neither compared nor kept, and starts a frame of ``s`` with no reference
     - no change
   * - stopped
     - starts a frame of ``s`` with no reference
     - no change

After a channel is enabled, its first frame is therefore compared at the end
of its second frame.

Resets and status
~~~~~~~~~~~~~~~~~

An rx reset clears both channels, their references, flags, counts and
signature registers, and a frame cut by the reset is lost. After the reset
the settings are disabled until the ring's settings arrive, and each channel
then starts at the next start of frame of its stream. That frame has no
reference, so no frame is flagged before the second complete frame after the
reset. A ring reset returns ``FS_CTRL`` to zero and sends it to rx, so each
channel ends and compares its frame at the next start of frame of its stream
and then stops. A tx reset does not reach the unit.

The flags, counts and signatures cross to the ring in the rx status capture.
A comparison can be read on the ring within 2 us after the header that ended
the frame has arrived on ``fwd_data``. The bound runs to the ``ring_clk`` edge
at which the node takes the value of a read, which is the edge after the one
that samples the frame's fourth byte (its first data byte) on
``ring_in_data``.

Registers of the final revision:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x20
     - ``FS_CTRL``
     - read, write
     - [0] ``LOCAL_ENABLE`` (0), [1] ``FORWARD_ENABLE`` (0), [5:4] ``FORWARD_STREAM`` (0)
   * - 0x21
     - ``FS_LOCAL_STATUS``
     - read
     - [15:0] repeat count, [16] ``REPEAT``: the last compared frame was a repeat
   * - 0x22
     - ``FS_FORWARD_STATUS``
     - read
     - as ``FS_LOCAL_STATUS``, for the forwarded channel
   * - 0x23
     - ``FS_LOCAL_SIGNATURE``
     - read
     - signature of the last reliable frame of the local channel
   * - 0x24
     - ``FS_FORWARD_SIGNATURE``
     - read
     - signature of the last reliable frame of the forwarded channel
   * - 0x25 to 0x2F
     - reserved
     - read
     - read as zero

Every reset value is zero. While both channels have stayed disabled since the
last rx reset, 0x21 to 0x2F read as zero, as in the base revision. 0x20 reads
as written (0x30 after a write of ``FORWARD_STREAM`` = 3 alone, for example),
because a read returns the ring's copy of ``FS_CTRL``.

Signature datapath
~~~~~~~~~~~~~~~~~~

The unit marks each word from the parser with the lanes that each channel
covers: a prefix that ends a packet, a whole word, or a suffix after a header.
It registers the word with its covered lanes moved to the top of a four-lane
vector, so that one CRC update of 128 data bits (a tree of XOR gates, 128
inputs to 32 outputs) can take from one to four lanes, with the channel's
register entering at the first covered lane. The update serves whichever
channel has lanes in the word, and a channel's register is its only feedback.

Both channels have lanes in one word only when a packet of one has its last
payload lane in lane 0 and its CRC lane in lane 1, and a packet of the other
has its header in lane 2 and its first payload lane in lane 3. The
second channel's lane then goes through a separate one-lane update (32 inputs
to 32 outputs), so no word waits. The comparison reads the channel's register
and its reference straight from flip-flops. A frame that ends with payload in
the word of the next start-of-frame header is unreliable anyway, so it needs
no result from the update in that cycle.

The drop was planned as about 8% more logic, 32,500 cells in all. The first
synthesis of the final revision gave 34,238 logic cells against the base's
30,344, which is 12.8% more. The unit itself is 3,134 cells, of which 1,655
are XOR or XNOR gates and 363 are flip-flops. The wider rx status capture and
its ring copy add about 700 cells.

Resets
------

``rx_rst_n``, ``tx_rst_n`` and ``ring_rst_n`` are active low, asserted
asynchronously and released through a two-stage synchronizer in their own
domain. ``test_mode`` bypasses the synchronizers. A reset pulse must be at
least 0.5 ns long at the port. The synchronizer flops' reset pins need
0.18 ns at the slow corner with a sharp edge, and a shorter pulse could
reset part of a domain only. Above that, a reset of any length, also one
shorter than a clock period, acts in full and is followed by a settings
transfer (see Settings and status transfer).

After scan, the resets must be asserted while ``test_mode`` is still high,
and released only after ``scan_en`` and ``test_mode`` have fallen. The flops
hold shifted values until then, and the settings transfer that follows the
resets replaces them.

A reset of one domain clears that domain's logic and nothing else. Every flop
is reset only by the synchronizer of its own domain, and no flop has the other
domain's reset on its reset pin. The four FIFOs between rx and tx (the three
line buffers and the back-channel FIFO) are emptied by either reset through
one handshake, ``rpt_link_reset``, which each domain sees only as levels that
have passed a synchronizer and acts on at edges of its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - ports while in reset
     - after release
   * - ``rx_rst_n``
     - ``lv_valid``, ``bco_valid`` and ``lc_ready`` low. ``bci_ready`` falls at a ``tx_clk`` edge once tx has seen the reset, and the words that tx still holds are dropped and counted in ``TX_DROPS``. Line buffers emptied, and each packet on ``ds_*`` that is not out by the fourth ``tx_clk`` edge is finished with an inverted CRC
     - packets dropped until the settings arrive, then each stream opens at its own start of frame
   * - ``tx_rst_n``
     - ``ds_valid`` and ``bci_ready`` low. Line buffers and back-channel FIFO emptied, so rx drops the packet that it is writing
     - line timing restarts at a line start once the settings arrive
   * - ``ring_rst_n``
     - ``ring_out_valid`` low
     - settings return to their reset values and are sent to rx and tx

Reset handshake
~~~~~~~~~~~~~~~

rx and tx each own one side of the handshake, with three registered levels
in their own domain:

- ``down`` is set by the side's own reset. It is cleared at an edge of the
  side's clock once the side sees the acknowledge, which is the other side's
  synchronized copy of ``down``, synchronized back.
- ``clear`` is high while the side sees the other side's ``down``, or while
  its own ``down`` is set and acknowledged.
- ``open`` rises once its own ``down``, the other side's ``down`` as seen, and
  ``clear`` have all been low for eight cycles of the side's clock. It falls at
  the first edge after any of them rises.

While ``clear`` is high, the side sets its half of every FIFO to the empty
state on its own clock. While ``open`` is low, the side neither takes nor
offers anything through these FIFOs:

- A closed rx side stores no packet. Each packet that starts for a buffer is
  dropped and counted as a buffer drop, and the packet being written when rx
  closes is counted once as a drop. The back-channel FIFO offers no word to
  the output stage.
- A closed tx side fetches no header. The packet being sent is finished as
  described below, and ``bci_ready`` is low.

``down`` stays set until the other side has seen it and answered, so a reset
pulse of any length empties both halves. The side that was reset stays closed
after its release until that answer arrives, and the side that was not reset
stays closed until it sees ``down`` fall. After the later release, rx and tx
both open within 24 cycles of their own clocks.

Gray values across the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five kinds of Gray values cross between rx and tx: the committed packet and
video packet counts and the read pointers of the line buffers, and both
pointers of the back-channel FIFO. The receiver must never see a jump of more
than one step while it is open. A reset of the sending register to zero is
such a jump, and the receiver could sample a mixed value before it sees
``down``.

The crossing Gray registers therefore have no reset. During their own side's
reset they keep their last value, which stays a valid pointer for a receiver
that has not yet seen ``down``. They are set to zero only by ``clear``, so
only when the receiver is known to be closed:

- While a side sees the other side's ``down``, the other side is in reset or
  waiting for its acknowledge, and is closed.
- When a side's own ``down`` is acknowledged, the other side has seen it and
  closed. The acknowledge synchronizer is cleared by the side's own reset, so
  an acknowledge that is taken after a reset was sampled after that reset
  began. The other side was closed at that moment and cannot open within its
  next eight cycles. Within three of its cycles it sees the new ``down`` and
  stays closed until ``down`` falls. An acknowledge left over from an earlier
  handshake is therefore as good as a new one.

``down`` falls only at an edge at which ``clear`` sets the Gray registers to
zero. The receiver opens eight of its cycles after it sees ``down`` fall,
while the zero value crosses its two-stage synchronizer within three. These
bounds count cycles of the receiving clock only, so they hold for any ratio
of the two clocks, and in particular for 115 MHz with either clock up to 20%
faster than the other.

We chose to hold and then clear the Gray registers, rather than to make
``down`` reach the receiver before the jump, because the latter would need a
delay in the sender's cycles that is longer than the receiver's synchronizer,
and so a bound on the clock ratio.

Reset of rx
~~~~~~~~~~~

A reader that is not reset while its buffer is emptied by an rx reset finishes
its outgoing packet: it sends idle payload lanes up to the length in the
header and then a CRC lane that is the inverse of the correct CRC. The next
repeater therefore sees the packet end where the header said, with a bad CRC,
and loses only that packet. A packet committed before the reset can still
start on ``ds_*`` up to the ninth ``tx_clk`` edge after ``rx_rst_n`` asserts
(tenth when the synchronizer resolves late), and is sent whole only when its
last word is out by the fourth edge (fifth), so at most two packets are cut.

``bci_ready`` is a tx register and changes only at ``tx_clk`` edges. After
``rx_rst_n`` asserts, it falls after the fourth ``tx_clk`` edge, or the fifth
when the synchronizer resolves late, counting the first edge after the
assertion as the first. The words taken at these edges are dropped and
counted. At the edge after ``clear`` rises, tx empties its half of the FIFO and
adds to ``TX_DROPS`` the words that it holds by its own view: the words taken
on ``bci`` since its half last opened, including the one taken at that edge,
less the words that rx has read. rx's read pointer stops when rx's reset
asserts and has crossed its synchronizer by then, so a word that rx read is
never counted. A word that rx has read but not yet delivered sits in the
``bco`` output register and is lost with rx's reset without being counted,
like the words of the merge queue. Over each rx reset that finds tx's half
open, the words that left on ``bco`` plus the count added to ``TX_DROPS``
therefore equal the words taken on ``bci`` since tx's half last opened, or
one less. ``TX_DROPS`` saturates at 0xFFFF and is cleared by tx's reset only.

Reset of tx
~~~~~~~~~~~

rx sees a tx reset as a level. It drops the packet that it is writing (counted
as a buffer drop), empties its halves, and keeps the buffers closed until the
handshake ends. Each stream then goes on with its next packet, as after a
buffer drop. The back-channel FIFO's rx half is emptied too, but the word
already in the ``bco`` output register is delivered. Words that rx reads
before it sees the reset are delivered as usual.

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
