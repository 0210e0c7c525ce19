ports-04: damaged lines that follow each other without a gap
=============================================================

Release 1.5's reject list listed a header value that failed while hunting
whenever the lane after its CRC lane was not idle. On a link that carries one
stream, lines whose ``LEN + 2`` is a multiple of four and that a sender with a
backlog puts back to back end in lane 3, and the next line's header follows
in lane 0. A damaged line placed while hunting therefore listed its stream's
only header value. This record gives the runs before the mend (the RTL of
release 1.5, ff401a5) and after it. Every run was built with Verilator from
``tests/ports/nipissing_rpt_ports_tb.sv`` as in the mend's commit; the runs on
ff401a5 used that bench with ff401a5's RTL in a separate checkout.

Cause and mend
--------------

Two damaged lines in a row: the first fails while locked and counts a CRC
error, the second is placed while hunting, fails and is listed because the
third line's header follows it. The third line is tried before the listing
takes effect and locks the tracker, but the lock's clear reaches the lane
decode only from the fourth word after its CRC lane, so the fourth line's
header, right after it, was passed over and counted as a header error. With
three damaged lines the third one fails too, and every later line of the
frame carries the listed value.

The tracker now marks a packet that follows the previous packet's CRC lane
with only idle lanes between (``b_follow``), and the parser keeps whether
the open packet is aligned: it follows a packet that was good or itself
aligned. An aligned packet that fails is a damaged true packet. It is listed
only when the lane after its CRC lane breaks the sender's rules, that is when
that lane is neither idle nor the start of another stream's packet, nor of
any stream's packet in lane 0 after a CRC lane in lane 3 (specification,
Parser).

Port cases
----------

``reject_back_to_back`` and ``reject_back_to_back3`` send four frames of
stream 0 (``LOCAL_STREAM`` 0, ``BUF_MAP`` 0xFF), LEN 42, every header in lane
0 of the word after the previous line's CRC lane, with lines 4 and 5 (or 4
to 6) damaged in the CRC lane and eight idle words after each frame. Both
check that every good line reaches ``lv_*`` and that ``RX_STATUS`` reads 4 CRC
errors and no header error.

.. list-table::
   :header-rows: 1

   * - case
     - ff401a5
     - mended RTL
   * - ``reject_back_to_back``
     - 52 of 56 good lines (line 7 lost in every frame), 4 CRC and 4 header errors; FAIL
     - 56 of 56, 4 CRC and 0 header errors; PASS
   * - ``reject_back_to_back3``
     - 13 of 56 good lines (lines 7 to 16 lost in every frame, line 1 in frames 1 to 3), 4 CRC and 3 header errors; FAIL
     - 56 of 56, 4 CRC and 0 header errors; PASS
   * - ``reject_two_streams``
     - 21 of 25 good stream-2 packets (each packet after a damaged pair lost), 4 CRC and 4 header errors; FAIL
     - 25 of 25, 4 CRC and 0 header errors; PASS

``reject_two_streams`` carries the same fault on a link of two streams:
stream 2 (local, LEN 33 throughout, so one header value) and stream 1 (to
none), each packet straight after the other stream's CRC lane. Four times a
stream-1 packet fails while locked and the stream-2 packet after it fails
while hunting, with its CRC lane in lane 0, 1, 2 and 3 in turn. On ff401a5
that value was listed, the next stream-1 packet locked the tracker, and the
stream-2 packet straight after it was passed over with a header error.

With ``+line_len=46``, 58 and 74 the mended RTL gives the same figures in
the two one-stream cases; on ff401a5, 46 and 74 gave the same failures as 42.
``make port-checks`` and ``make final-port-checks`` pass all 29 cases on the
mended RTL (30 with ``reject_lane3_scan``, below).

Alternating false headers
-------------------------

``make reject-alternate-sweep`` on the mended RTL, against ports-03's
figures of de2a725 (the same RTL as ff401a5 in the parser):

.. list-table::
   :header-rows: 1

   * - picture, lost
     - ff401a5
     - mended RTL
   * - 64, 1 to 12
     - each: 4 false (1 cut), ``n + 6``; 6 of 6 true, ``n + 5``; PASS
     - each: 5 false (1 cut), ``n + 8`` (odd) or ``n + 6`` (even); 6 of 6 true, ``n + 5``; PASS
   * - 28, 1 2 7 10
     - 2 or 3 false, ``n + 5`` or ``n + 6``; 6 of 6; PASS
     - 2 or 3 false, ``n + 5`` or ``n + 6``; 6 of 6; PASS
   * - 28, 3 4 5 6 8 9 11 12
     - 2 to 4 false; 5 of 6; FAIL
     - 2 to 4 false; 5 of 6; FAIL

In this case a stream-0 packet that lost three lanes on the link fails while
locked and ends inside the picture, so the first false header after it is
aligned. When it ends in lane 3, the next false header follows in lane 0,
which the sender's rules allow, and it is not listed. One more false packet
then reaches ``lv`` at every alignment of the 64-lane picture, and its lanes
are on ``lv_data`` after edge ``n + 8`` at the latest, the interface notes'
limit for false packets. The 28-lane picture loses the first local packet
after it at the same eight alignments as before (specification, Parser,
weaknesses).

Locked bench, coverage and mutants
----------------------------------

The locked top-level bench now models release 1.5's list rule (a value that
fails while hunting is listed unless the lane after its CRC lane is idle).
Its runs do not reach the aligned packet's exemption, and on the mended RTL
``signoff run signoff/nipissing_rpt.toml --only bench`` passed every run,
``crc_errors`` included; its only failing item was the pending row of
``crc_errors``, under which nothing failed any more.

``--only design,bench,coverage,mutants`` of the base at 95e938e's RTL:

.. list-table::
   :header-rows: 1

   * - benches
     - coverage (lines, branches)
     - mutants (all, control)
   * - locked bench and ``reset_cross``
     - 99.2%, 97.8%: pass
     - 25 of 30 (83.3%, below 85%), 14 of 20 (70.0%)
   * - with the short port cases as an extra bench
     - pass
     - 29 of 30, 19 of 20: pass

The port cases therefore became an extra bench of each revision's own
sign-off configuration, and the mends' configurations went. Of the two
survivors, ``slot_first`` never reset is the known one (runs/proofs-02.rst).
The other, the ``crc_ok`` term of ``reject_pending`` stuck at 0, lists a good
packet placed while hunting whose CRC lane is lane 3. ``reject_lane3_lock``
caught it before, but its locking packet is now aligned and followed by
another stream's header, which the exemption covers. The new case
``reject_lane3_scan`` puts a word of fill lanes before that packet, so it is
not aligned: with the mutant applied to a copy of the RTL it fails ("packet
5 (LEN 6) did not reach lv after a packet of its value locked the tracker"),
on the RTL it passes, and ``make port-checks`` passes 30 cases.

Not run
-------

A true packet found by passing over other lanes (after a header error) that
is damaged and followed straight by a header is still listed; no port case
runs it, and the specification lists it as a weakness.
