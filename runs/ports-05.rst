ports-05: a damaged line found by passing over lanes
=====================================================

Release 1.6 kept a damaged packet off the reject list only when it was
aligned, that is when the tracker had followed the sender's boundaries up to
it. After a header error the tracker hunts and finds the next true line by
passing over the damaged line's lanes, so that line is not aligned. When it
was damaged in its CRC lane and the next line followed straight after it
(header in lane 0 after a CRC lane in lane 3), its header value was listed,
and on a link of one stream that value is the header of every line but the
start-of-frame line. The next line was still tried and locked the tracker,
but the lock's clear reached the lane decode only from the fourth word after
its CRC lane, so the line after it was passed over as listed, counted a
header error and was lost. With two damaged lines the value stayed listed
for the rest of the frame.

This record gives the runs before the mend (release 1.6's RTL, dcc9c0e), at
a first mend (6307eef) and after the mend (09949e7). Every port case was
built with Verilator from ``tests/ports/nipissing_rpt_ports_tb.sv`` as in
b8bc070 and later; the runs on dcc9c0e and 6307eef used that bench with the
older RTL in a separate checkout.

Cause and mend
--------------

A true packet ends on a CRC value, which has the form of a valid header (15
fixed bits) or repeats one of the lanes before it only by chance. A false
header found in a flat or striped picture ends on a lane of that picture,
which repeats the lane one period before it, and is a valid header in the
pictures that make false headers in every lane. The lane decode now marks
every lane that is a valid header, listed or not, or equals one of the three
lanes before it on the link, and the tracker passes the mark of each CRC
lane to the parser. A failed packet placed while hunting is kept, that is
not listed when the next lane starts a packet as the sender may, when it is
aligned or when its CRC lane carries no mark (specification, Parser).

The first mend (6307eef) marked header-shaped lanes only. The rx datapath
unit bench and the model then showed that the project's own flat colour,
lanes ``7eb4117e b4117eb4 117eb411`` of which only the first is a valid
header, makes a false packet of LEN 382 that ends on the third lane and is
followed straight by the same false header. With that header in lane 0 the
first mend kept every such false packet, so they ran along the picture and
past its end. Release 1.6 listed it at its first failure. The repeat of the
three lanes before restores that, and no layout was made of 6307eef.

Port cases
----------

``reject_scan_damaged`` sends four frames of stream 0 (``LOCAL_STREAM`` 0,
``BUF_MAP`` 0xFF) for each LEN from 42 to 74 with ``LEN + 2`` a multiple of
four, lines back to back from lane 0, line 4 with a bit of its header lane
flipped and line 5 with a bit of its CRC lane flipped, and eight idle words
after each frame. ``reject_scan_damaged2`` damages lines 5 and 6 in the CRC
lane with LEN 62. ``reject_scan_streams`` alternates local lines of stream 1
(LEN 70) with stream-0 control packets (LEN 26), the stream-0 packet after
local line 3 damaged in its header lane and local line 4 in its CRC lane.
Each case checks that every good line reaches ``lv_*`` in full with
``lv_crc_err`` low, that each damaged-CRC line arrives, and that
``RX_STATUS`` rises by one header error a damaged header lane and no CRC
error.

.. list-table::
   :header-rows: 1

   * - case
     - dcc9c0e (release 1.6)
     - 09949e7 and later, both revisions
   * - ``reject_scan_damaged``
     - 52 of 56 good lines at every length (line 7 lost in each frame), 8 header errors a length; FAIL
     - 56 of 56 at every length, 4 header errors a length; PASS
   * - ``reject_scan_damaged2``
     - 13 of 52 good lines, ``RX_STATUS`` 0x00070000; FAIL
     - 52 of 52, 0x00040000; PASS
   * - ``reject_scan_streams``
     - 56 of 60 good local lines (line 5 lost in each frame), 0x00080000; FAIL
     - 60 of 60, 0x00040000; PASS

``reject_flat_lane0`` sends four frames of local stream 1, each with a
start-of-frame line, two LEN 42 lines, one to four picture lines of LEN 1440
in the flat colour, the last with a damaged header lane, and six LEN 42 lines
back to back. The tracker hunts from the damaged header and finds the false
header in lane 0. The case checks that every good line reaches ``lv_*``,
that the false header is tried at least once and at most twice a frame (its
first failure and the list's window), and one header error a frame.

.. list-table::
   :header-rows: 1

   * - case
     - dcc9c0e
     - 6307eef
     - 09949e7 and later, both revisions
   * - ``reject_flat_lane0``
     - pass
     - 6 of 9 good lines in frame 0 (30 of 42 in all), the false header tried 4 times a frame; FAIL
     - 42 of 42, tried twice a frame, false lanes on ``lv_data`` by ``n + 4``; PASS

``make port-checks`` and ``make final-port-checks`` ran 34 cases and passed
on 407f1d4's tree (``PORTS PASS: 34 cases``, about 2 minutes each).

The 30 earlier port cases pass on 09949e7 and later in both revisions. The
alternating false headers sweep gives the same result as release 1.6: ``make
reject-alternate-sweep-64`` passes its 12 alignments, and ``make
reject-alternate-sweep`` fails 8 of 24 alignments, all of them 28-lane ones,
each with 5 of the 6 local packets after the picture delivered
(specification, Parser, weaknesses).

Unit bench and model
--------------------

The rx datapath unit bench and the model ``model/rpt_model.py`` follow the
kept rule. The bench's phase ``hunted`` (a damaged line found after a header
error with the next line straight after it, a hunted packet with a
header-shaped CRC lane, an aligned one) and its phase ``picture`` (the flat
colour's false header in lane 0, then a damaged line on a flat payload) give
these verdicts:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hunted``
     - ``picture``
   * - dcc9c0e
     - 12 of 13 local packets, 3 header errors against 2; FAIL
     - 4 of 5 local packets, 2 header errors against 1; FAIL
   * - 6307eef
     - pass
     - 1 of 5 local packets; FAIL
   * - 09949e7 and later
     - pass
     - pass

``make unit`` passes 8 benches and ``make final-unit`` 9. The model's
``--self-test`` reports 0 failed checks, and 17 with ``--inject-error``.

Locked bench
------------

``signoff run signoff/nipissing_rpt.toml --only bench`` passed 17 of 17
items on 6307eef's RTL and again on 09949e7's, ``crc_errors`` included. The
locked bench lists a value that fails while hunting unless the lane after its
CRC lane is idle, and its runs do not reach the kept rule, so no pending row
was needed.

Weaknesses seen
---------------

These were found by probes that are not part of the cases. The first two
ran on 6307eef's RTL; the marks they depend on (a damaged next header, a
header-shaped CRC lane) are the same in 09949e7, and they were not run
again:

- A damaged CRC lane followed by a damaged header lane (line 4 header, line
  5 CRC, line 6 header, LEN 62) lists the line's value. On one stream lines 7
  to 15 of each frame are lost, and line 1 of the next frame too, 13 of 52
  good lines in all. The specification lists this case.
- A CRC lane damaged into a valid header gives release 1.6's behaviour, one
  good line lost a frame (52 of 56; 56 of 60 on two streams).
- Pictures whose lanes repeat with a period of four lanes or more are not
  caught by the repeat, for example three 24-bit colours in turn (9 lanes) or
  columns of four pixels in two 24-bit colours (6 lanes).
- A false header tried once more inside the list's window can still hide the
  next true header when its packet is long (a false LEN above about 700 in a
  1440-lane line), as the specification's weakness for short flat regions
  says.

Three to six damaged CRC lanes in a row, and the two-stream case with the
CRC lanes moved to lanes 0 to 2 (local LEN 67 to 71 against control LEN 24
to 27), passed in probes on the mended RTL.
