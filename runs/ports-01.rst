ports-01: seven defects found at the ports, and their mends
===========================================================

Driving ``nipissing_rpt`` through its ports against the requirements, the
interface notes and the specification showed seven defects in release 1.2's
RTL of both revisions. We wrote one port-level case for each
(``tests/ports/nipissing_rpt_ports_tb.sv``, ``make port-checks`` and ``make
final-port-checks``), from the documents and not from the RTL, and mended
the RTL at each cause. The cases use the ports and the register ring only,
so they run unchanged on either revision.

Causes and mends
----------------

- ``line_window``: the default ``LAT_HI`` of 1400 let the wait settle above
  915 cycles, the largest at which a 1920-pixel line still fits behind the
  previous one of its stream, so every second line of each forwarded stream
  was dropped for good. ``LAT_HI`` now resets to 800 (specification, Line
  length, derives both figures).
- ``shared_buffer_limit``, ``shared_buffer``, ``route_share``: back-to-back
  packets of two streams that share a buffer can complete more rows than
  words, which no staging FIFO of one row a cycle can take for long. The
  mend is in the documents: while a buffer takes two streams, every packet to
  it starts in lane 0 of a word or keeps four lanes after the CRC lane of the
  previous packet to that buffer. Our own downstream output keeps this rule.
- ``route_order``: tx chose a buffer from the next headers only, so a stream
  whose older packet waited behind another stream's packet in its old buffer
  left its newer packets first. The first packet of a stream in another
  buffer now carries a stamp of the old buffer's commit end, and tx holds it
  back until that buffer has consumed every row before the stamp.
- ``reject_list``: a damaged true header found while hunting entered the
  reject list, so every later packet of a one-stream frame with the same
  header value was passed over. Such a header now enters the list at once
  only at a broken boundary, else at its second failure.
- ``settings_at_line``: slot lengths and the local stream's underflow
  exemption were taken in every cycle. A line now keeps those with which it
  started.
- ``merge_ready``: the merge queue reserved an entry at every edge with
  ``lc_ready`` high. It now reserves one only for a word taken.
- ``wait_count``: the video packet count that crosses to tx was four bits
  wide, so 17 outstanding packets read as one and an early packet was timed.
  It is now 10 bits wide.

A first mend of ``line_window`` also let the line length step by the wait's
distance from the window, up to the line's idle cycles, which settled a
stream after at most 29 lost lines. The top-level bench then failed five
more runs (``line_length``, ``routing_change``, ``crc_errors``,
``reset_rx`` and ``reset_tx`` with short resets), all on its line grid,
which allows a line of ``H_TOTAL`` plus or minus one cycle. We kept the
one-cycle step, as the specification has it, and state the settling time
instead.

Results
-------

The bench at 7da4e8c, on the RTL before the mends (b60cf1c) and after them
(7da4e8c), base revision:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - line_window
     - FAIL: every second line lost after line period 260 (first wait 1025 cycles)
     - PASS: 110 of 260 lines lost while settling, none after
   * - shared_buffer_limit
     - PASS (7 of 8 packets, the drop counted)
     - PASS
   * - shared_buffer, route_share
     - PASS
     - PASS
   * - route_order
     - FAIL: ds packet 68 of stream 1 left after packet 75
     - PASS
   * - reject_list
     - FAIL: 16 of 56 good lines on lv, 0 of the 40 after the damaged lines
     - PASS
   * - settings_at_line
     - FAIL: a stream 3 packet at cycle 800 of line 5, outside its slot
     - PASS
   * - merge_ready
     - FAIL: ``lc_ready`` low with 15 words queued
     - PASS
   * - wait_count
     - FAIL: TX_LINES counts 12 lengthened lines after 12 bursts
     - PASS

``make final-port-checks`` at 7da4e8c passed all nine cases on the final
revision, and ``make unit`` (8 benches) and ``make final-unit`` (9) passed.
The defect's own upstream phase for ``line_window`` (1300 cycles, a first
wait of 1325) was run once with ``+phase=1300 +periods=1000
+settle_lines=820 +settle_loss=410``: 410 of the first 820 lines of each
forwarded stream were lost, and none of the 180 after them, as the
specification's settling formula gives.

Each case was seen to fail on a bad input where it passes: ``+lose=N``
leaves a packet off the link for the three sharing cases, a slot layout
moved by 50 words failed ``route_share``, and a run cut by ``PORT_TIMEOUT``
was reported as stopped without its verdict.

The top-level bench through sign-off (``signoff run ... --only
design,bench``) on the base at 7da4e8c's RTL passed 14 of 17 runs. The three
that fail are listed in ``tb/pending``: ``ring`` and ``reset_ring`` with
short resets expect ``LAT_HI`` to reset to 1400, and ``crc_errors`` expects
three packets that the new reject list rule delivers to be passed over. A
copy of the bench package with the new rule passed ``crc_errors``; the
locked files are unchanged.

Coverage and mutants against the mends' expectations
-----------------------------------------------------

The three failing runs stop the sign-off coverage and mutant checks, which
need every run to pass without a mutant. ``make mends-signoff`` runs them on
the base with the bench's three expectations updated
(``tests/cases/bench_mends.patch``), the bound-checker run, and the short
port cases as an extra bench. At 121ad23 coverage passed and the mutants
fell short in control logic, 13 of 20 against 14:

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - coverage
     - mutants, all
     - mutants, control
   * - 121ad23
     - 17 of 17
     - pass
     - 26 of 30
     - 13 of 20 (fail)
   * - c740b3a
     - 17 of 17
     - pass
     - 26 of 30
     - 16 of 20

Two port cases were added for the survivors (c740b3a): ``reject_rules``
(a value listed before a lock is listed afresh after it, a suspect is kept
across a value listed at a broken boundary in lane 3, no suspect survives an
rx reset) and ``video_count_long`` (the line-length control still acts after
282 video packets through one buffer). Each was seen to fail on a copy of
the RTL with the mutant made by hand, at ``rpt_parser.sv`` lines 210 and 229
and ``rpt_lb_reader.sv`` line 416. The survivors at c740b3a:

- ``rpt_parser.sv:231``, ``suspect_valid`` never reset. The suspect's value
  resets to zero, which no placed header has, so we expect no port to show
  it; this rests on reading the RTL, not on a proof.
- ``rpt_lb_writer.sv:326``, bit 8 of buffer 2's stamp row stuck at 0, and
  ``rpt_lb_reader.sv:259``, the sweep's reset on ``lb_open`` lost: no case
  moves a stream out of buffer 2 after 256 rows, or resets tx during a
  routing change.
- ``rpt_line_timing.sv:167``, ``slot_first`` never reset.
- In the draw over all modules: bit 5 of buffer 1's video Gray count,
  the tracker's index of the lane after the CRC lane, ``stream_home`` in the
  rx datapath, and ``tx_done`` in the settings transfer (a survivor since
  release 1.0, killed by the ring node's unit bench).

The final revision's same run (``make final-mends-signoff``, part of its
whole sign-off run) was made at eed8513 in the working checkout: bench 17 of
17, coverage passed, mutants 26 of 30 and 16 of 20 (one more in control
logic, ``b_any`` in the frame signature, was proved equivalent), with the
same survivors as the base.

Cases for the survivors
-----------------------

Seven more port cases answer the survivors of c740b3a. Each was seen to
fail with its mutant made by hand in a scratch copy of the RTL of both
revisions, and passes on the real RTL of both:

.. list-table::
   :header-rows: 1

   * - case
     - survivor
     - FAIL line with the mutant
   * - ``route_order_far``
     - ``rpt_lb_writer.sv:326``, bit 8 of buffer 2's stamp row
     - ds packet 15 of stream 3 left after packet 18 of the same stream
   * - ``route_order_reset``
     - ``rpt_lb_reader.sv:259``, made in all three sweep registers
     - ds packet 17 of stream 3 left after packet 20 of the same stream
   * - ``route_order_sweep``
     - ``rpt_lb_reader.sv:259``, in ``cover_valid`` alone, as the tool makes it
     - ds packet 35 of stream 3 left after packet 38 of the same stream
   * - ``own_buffer``
     - ``rpt_rx_datapath.sv:219``, bit 5 of ``stream_home``
     - stream 2 packet 10, committed before slot 2 of line 5, left in line 10
   * - ``settings_tx_stopped``
     - ``rpt_cfg_source.sv:83``, ``tx_done`` stuck at 1
     - TX_STATUS counted 6 underflow slots in 10 lines of 300 cycles, 30 expected
   * - ``reject_lane0``
     - ``rpt_packet_tracker.sv:131``, the lane after a CRC lane in lane 0
     - packet 4 (LEN 7) did not reach lv after its value failed with an idle lane after the CRC lane
   * - ``video_count_buffer1``
     - ``rpt_lb_writer.sv:312``, bit 5 of buffer 1's video Gray count
     - TX_LINES counts 0 lengthened and 0 shortened lines after LAT_LO went to 4000

``settings_tx_stopped`` holds ``tx_clk`` low for about 4 us, which the
specification does not list as an operating condition: with both clocks
running, tx sees the request within three cycles and the mutant does not
show. ``route_order_sweep`` depends on an rx reset landing after buffer 0's
sweep has released a backlog and while about ten packets still wait; its
own guards fail the case if the timing drifts away from that state, and a
reset moved to line 5 was seen to trip them. Only an rx reset reaches that
state, since a tx reset clears the reader.

With these cases ``make mends-signoff`` at 8b74629 caught 30 of 30 mutants
and 18 of 20 in control logic (runs/route-16.rst). ``suspect_valid`` and
``slot_first`` never reset still survive; after a reset every read of
either is masked by state that the same reset clears (by reading the RTL,
no proof was run).

Weaknesses
----------

- After the streams open a forwarded stream loses every second line until
  the wait is below 915 cycles: up to 571 lines at the worst upstream phase.
- Three damaged lines of one header value in a row while hunting still list
  the value, and a one-stream frame then loses its remaining lines. Two false
  headers that fail in turn at kept boundaries are never listed.
- The local stream is taken at a line's first slot, the slot lengths five
  cycles before its start, so a ``CTRL`` write that lands between the two
  applies the local stream one line before the slots.
- The locked bench's domain checkers watch register lists of a fixed width
  (``tb/rpt_domain_bind.sv``). The wider video counts make the writer's and
  reader's lists 105 and 138 bits against 93 and 120, and Verilator drops the
  top bits with a warning, so those registers and the stamp registers are no
  longer domain-checked there.
- The order stamp's sweep, which bounds its 13-bit compare, has no directed
  test of the wrap: it needs more than 4,000 rows through one buffer while
  another is blocked. ``route_order_sweep`` tests one round of it across an
  rx reset.
