ports-02: line-length control under a clock offset, and the reject list rule
===========================================================================

Two mends of release 1.3 cured the case that had been reported but not its
cause. This record gives the port cases added for each cause, their results
before the mends (release 1.3's RTL at 842a863) and after them (4247b70,
the same RTL at 58d663d), and the runs that chose the mends. Every case was
built with Verilator from ``tests/ports/nipissing_rpt_ports_tb.sv`` as at
58d663d; the runs on 842a863 used that bench with 842a863's RTL.

Line length under a clock offset
--------------------------------

While every second line of a forwarded stream was dropped for lack of room,
its buffer measured a wait only in every second line period, and the
generator kept ``H_TOTAL`` in the periods between, so the control moved the
line by half a cycle a line. A ``tx_clk`` 345 ppm slower than ``rx_clk``
raises the wait by 0.52 cycles a line, more than that.

A first mend let every buffer's last wait count also in the next line
period. The issue's input then settled (``+phase=1300 +tx_ppm=345
+periods=1222``: 427 of the first 1000 lines of each forwarded stream lost,
none of the 222 after), but the locked bench's ``line_length`` run failed
with 11 errors, for example "TX_LINES moved from 00000000 to 00000003 after
two waits below LAT_LO, expected two lengthened lines": its model takes one
line-length decision per measured wait, which is what the specification
said for periods without losses. The mend kept is narrower: a buffer's wait
also counts in the next period only when that buffer dropped a packet in the
wait's period or the one before. The drops reach tx as one level per buffer
that turns over at each drop, through a two-stage synchronizer. A probe of
the line-length decision on the issue's input showed, in every line period
without a wait, the previous period's wait kept and the line shortened, and
the wait falling 0.48 cycles a line period from 1479 (phase 1146).

.. list-table::
   :header-rows: 1

   * - case
     - input
     - 842a863
     - 58d663d
   * - ``line_offset``
     - default settings, ``tx_clk`` 8.698 ns against ``rx_clk`` 8.695 ns,
       one 1920-pixel line of each stream every 1500 cycles, phase 1454
       (first wait about 1171 cycles), 700 line periods; at most 280 lines
       lost in the first 560 periods and none after
     - FAIL: streams 1 to 3 each lose 280 of the first 560 lines and 70 of
       the 140 after, every second line to the end
     - PASS: 267 of the first 560 lines lost, none of the 140 after
   * - ``line_window``
     - the same at one rate, phase 100, 320 line periods
     - PASS: 110 of the first 260 lines lost, none after
     - PASS: 56 of the first 260 lines lost, none after, since the control
       now also shortens the lines of the dropped lines' periods

The specification's settling time for an offset of ``e`` cycles a line is
``(W0 - 915) / (1 - e)`` line periods, every second line lost: for a first
wait of 1171 and ``e`` = 0.52, 530 line periods and about 265 lines, against
267 lost in the run above.

Reject list
-----------

The reject list took a true header that failed twice while hunting, and its
single suspect let two false values that failed in turn replace each other.
The rule now lists a packet placed while hunting whose CRC fails unless the
lane after its CRC lane is idle.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - 842a863
     - 58d663d
   * - ``reject_damaged``
     - one-stream link, per frame a SOF line, three good lines, three
       damaged lines, ten good lines, eight idle words after each; four
       frames
     - FAIL: 16 of 56 good lines on lv, 0 of the 40 after the damaged lines
     - PASS: 56 of 56
   * - ``reject_alternate``
     - local stream 3; a stream-0 packet that lost three lanes ends inside a
       stream-1 picture of 64 lanes that alternate between the stream-3
       headers ``c6b53007`` (LEN 7) and ``dab53003`` (LEN 3); ordinary
       packets after it, a stream-3 packet first
     - FAIL: nine false packets, ``c6b53007`` tried 5 times and ``dab53003``
       4 times, false lanes on ``lv_data`` after edge ``n + 11``, one of the
       six local packets after the picture lost
     - PASS: each value tried twice, false lanes after ``n + 8``, true lanes
       after ``n + 5``, six of six local packets delivered
   * - ``reject_rules``
     - the list's rules in turn; its CRC lane 3 part now expects a packet
       whose value failed twice, each time followed by idle lanes, to be
       delivered
     - FAIL: that packet was passed over
     - PASS
   * - ``reject_list``, ``reject_lane0``, ``reject_reset``
     - as in ports-01
     - PASS
     - PASS

A first version of the mend also took the decision for a CRC lane in lane 3
from lane 0 of the next word as soon as that word followed in the next
cycle, one word earlier. It moved the worst false lanes of the sweep below
from ``n + 9`` to ``n + 8`` in four of twelve alignments but left ``n + 9``
and ``n + 10`` in the others, and it was taken out again to keep the rule
and its model simple.

``make reject-alternate-sweep`` runs ``reject_alternate`` with the false
packets moved against the word (``+lost=1`` to 12) and with pictures of 64
and 28 lanes. At 58d663d 18 of 24 alignments failed:

.. list-table::
   :header-rows: 1

   * - picture
     - ``+lost``
     - false packets
     - false lanes after edge
     - true local packets after the picture
   * - 64 lanes
     - 1 to 4
     - 5
     - ``n + 8`` (pass)
     - 6 of 6, ``n + 5``
   * - 64 lanes
     - 5 to 8
     - 5
     - ``n + 9`` (fail)
     - 6 of 6, ``n + 5``
   * - 64 lanes
     - 9 to 12
     - 5
     - ``n + 10`` (fail)
     - 6 of 6, ``n + 5``
   * - 28 lanes
     - 1, 2
     - 4
     - ``n + 7``
     - 6 of 6, ``n + 8`` (fail)
   * - 28 lanes
     - 3 to 6, 8, 9, 11, 12
     - 3 or 4
     - ``n + 7`` or ``n + 8``
     - 5 of 6 (fail): the last false packet runs past the picture's end
   * - 28 lanes
     - 7, 10
     - 3
     - ``n + 7``, ``n + 8``
     - 6 of 6, ``n + 7`` (pass)

False packets that follow each other without idle lanes make more words
than the link brings, since no word of the local output holds lanes of two
packets, and the tries inside the verdict window (a value listed at its
first failure can still be tried by packets that start within the next four
or five words) add one cycle each. The specification lists these weaknesses
and the interface notes give ``n + 10`` as the worst seen.

Top-level bench
---------------

The locked bench, which expects ``LAT_HI`` 800 and release 1.3's reject
rule, through ``signoff run ... --only bench`` at 4247b70's RTL: in every
configuration only the run ``crc_errors`` failed (a stream-3 LEN 10 packet
that its model passes over after two idle-followed failures is delivered,
and RX_STATUS counts one CRC error more). The base's run, made with
842a863's ``tb/pending``, also reported that nothing failed under the rows of
``ring`` and ``reset_ring`` with short resets, which then left the file; the
final revision at 115 MHz and at 125 MHz, with the new file, gave ``OPEN
bench 16 of 17 items passed``. The mends' bench (``make mends-signoff``,
``tests/cases/bench_mends.patch`` with only the reject list's model changed)
passed its design and coverage checks at 4247b70's RTL.

Survivors of the mends' bench
-----------------------------

``make mends-signoff`` at 4247b70's RTL passed coverage, bench and mutants,
with four survivors:

- 5 (all): ``rpt_line_timing.sv``, ``drop_last[2]`` stuck at 0, so buffer
  2's synchronized drop level reads as a drop while it is high.
- 18 (all): ``rpt_parser.sv``, the ``~crc_ok`` term of ``reject_pending``
  stuck at 0, so a packet placed while hunting whose CRC lane is lane 3 is
  listed on a good CRC too, when lane 0 of the next word is not idle.
- 103 (control): ``slot_first`` never reset (``rpt_line_timing.sv``), as in
  release 1.3.
- 109 (control): ``rpt_lb_writer.sv``, bit 7 of writer 0's ``other_end``
  stuck at 0 in writer 1's ``commit_row`` logic.

Three port cases were added, one for each survivor but 103. ``line_drop_hold`` (stream 3
to buffer 2, a window of 0 to 2 cycles, isolated video packets) expects one
shortened line per wait before a drop, two for the wait in the period of a
LEN 2100 packet that no buffer can hold, and one per wait after that drop;
on a copy of the RTL with survivor 5's change it counted 8 shortened lines
for the last four waits and failed. ``reject_lane3_lock`` (a good packet
placed while hunting ends in lane 3, a stream-1 packet with a bad CRC follows
in lane 0, then a packet of the good packet's value) failed on a copy with
survivor 18's change ("packet 5 (LEN 6) did not reach lv after a packet of
its value locked the tracker"); a first form of it, with the following
packet good, passed on that copy, because the following packet's lock
empties the list again. ``route_order_buffer1`` moves stream 3 from buffer 1
to buffer 0 when buffer 1 has committed 178 rows, so that the stamp's bit 7
is set; on a copy with survivor 109's change, stream 3's packet 7 left after
its packet 10. All three pass on the RTL and run in the mends' benches.
``make mends-signoff`` at 4247b70's RTL with the first two cases (the third
came later) left only 103 and 109: mutants all 83.3% and control 65.0% by
the locked bench alone, and every survivor but those two killed by the
mends' bench. 103 is the subject of the mutant proofs, which do not finish
on this RTL (runs/proofs-02.rst).

