Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding is a case that fails under the plan as it stood, and the plan was
changed as listed. DR-1 to DR-12 come from the review of the plan, SR-1 to
SR-6 from a second review of the specification, and NF-1 to NF-9 were found
later by the benches, by reasoning, by the first sign-off run and by the
review of the final revision. FR-1 to FR-6 come from that review of the final
revision's drop (the frame signature), which worked its cases through the
specification and the patched RTL. ST-1 to ST-8 come from the review of the
settings-transfer change of release 1.2 (NF-9), which was given the
requirements, the specification and the change, and worked through resets
of each length and phase, resets during a transfer, ring resets, scan and
the first cycle after each reset. Every row
names the testbench run or flow run that covers it. Bench statuses are those
of commit e8e04de, where the twelve bench runs and the unit benches pass, and
which signoff-01 ran again; signoff-14 and signoff-15 ran the twelve bench
runs again at d3f6e5f, on each revision's RTL, and all passed (17 of 17
bench items in each). signoff-16 and signoff-17 ran them once more at
805c8fc, under the bench top ``nipissing_rpt_bench`` with the settings check
of NF-8, in whole sign-off runs of both revisions. Layout statuses are those of the runs in
``runs/``: route-10 and its whole sign-off run signoff-12 for the base
revision, final-06 and signoff-13 for the final revision, both built and
signed off by ``make signoff`` in a clean clone at 733ffc2. route-10 is
built by the same stages as route-06 up to its ECO, whose figures it gives
again (the fix stage's first lines, route-09.rst), and then by the fix
stage with its SRAM input diodes. The rows that name route-06 or final-03
hold for the stages before the fix stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - A 361-row line commits and the committed row pointer goes from 0 to 361, seven Gray bits at once. tx samples it half updated (511) and forwards stale rows under a good CRC.
     - serious
     - Commits cross as a Gray count of packets, one step per commit. The reader takes each length from the stored header and steps its pointer one row a cycle.
     - unit benches: rx commit counts, tx read pointer and back-channel FIFO pointers each step one Gray bit per cycle
     - pass
   * - DR-2
     - With ``lv_ready`` registered, the output register cannot load word 1 at the edge that takes word 0. The port runs at half rate and a 361-word line overflows the local FIFO. ``bco`` fails alike.
     - serious
     - ``lv_ready`` and ``bco_ready`` drive their output stage's load enable directly (budgets 4.1 and 4.9 ns). All other inputs stay registered.
     - test=workload (one word a cycle on both ports), test=backpressure, paths from both ready ports in the sign-off run's timing at slow and fast
     - pass in the bench and at sign-off: signoff-16 (route-11, the same layout as route-10 and signoff-12) gives ``lv_ready`` +0.507 ns of setup slack at slow against its 4.3 ns budget and ``bco_ready`` +1.046 ns against 3.5 ns, hold +0.312 and +0.356 ns at fast; signoff-17 (final-07, as final-06 and signoff-13) +0.131 and +1.433 ns, hold +0.211 and +0.183 ns
   * - DR-3
     - A five-lane control packet committed just before a line takes the stream's whole slot. The line waits a line period, and the next line finds 151 free rows of the 361 it needs.
     - serious
     - A slot carries committed packets in order while the next one fits. Slot lengths include a control allowance (370 words for a 361-word line).
     - test=buffers (control packets between lines, no overflow)
     - pass
   * - DR-4
     - A line ends in lane 0 with the same stream's next header in lane 2. Macro 0 is needed at rows r+360 and r+361 in one cycle, and a lane is lost.
     - serious
     - Two-row staging FIFO per buffer, one row written a cycle. A header follows the previous CRC lane of its stream by at least four lanes, or starts in lane 0 of a later word.
     - test=buffers (every start lane, next packet at the smallest spacing)
     - pass
   * - DR-5
     - A packet with its header in lane 2 waits for the next word and reaches the ``lv`` register at cycle 7. A spilled CRC lane and a gap in ``fwd_valid`` push it to cycle 8.
     - serious
     - Local FIFO bypassed while empty, CRC lane carried on the port with the verdict beside it, held lanes flushed as a partial word when ``fwd_valid`` drops. Worst case is cycle 6.
     - test=latency (every start and end lane, with and without gaps, fails above seven cycles)
     - pass, 5 cycles
   * - DR-6
     - tx leaves reset with its read pointer at 0 while its synchronized commit count still says 300, and sends old rows again with a good CRC.
     - serious
     - Each FIFO between two domains is emptied as a whole by either reset, through the handshake of SR-2. Each side stays closed until the handshake has ended. A reader that was not reset ends its packet with a bad CRC.
     - test=reset_rx, test=reset_tx, test=reset_ring (mid-traffic, and an access in the first cycle after the reset)
     - pass
   * - DR-7
     - ``rx_rst_n`` asserts while a ``bci`` word arrives every tx cycle. The synchronized flag takes two or three cycles, and words are taken into logic in reset and lost.
     - serious
     - Replaced by the fix of SR-2. ``bci_ready`` falls at a ``tx_clk`` edge once tx has seen the rx reset, and the words taken before then are dropped and counted in ``TX_DROPS``, so no word is lost uncounted.
     - test=reset_rx (delivered plus dropped against taken), unit bench ``rpt_backchannel_tb``
     - pass
   * - DR-8
     - After an even number of writes the settings toggle is 0. A tx reset restarts its synchronizer at 0, tx sees no edge and runs on defaults. A ring reset alone fails the other way.
     - serious
     - Settings move by a four-phase handshake that rx and tx read as a level. The ring sends all settings again after any reset.
     - test=reset_rx, test=reset_tx, test=reset_ring (each after an even and an odd number of writes), test=ring
     - pass
   * - DR-9
     - The local stream changes from 1 to 3. tx moves its slots at once while a buffer still holds up to 1.42 lines of the old stream, which leave in the wrong slot with a good CRC.
     - serious
     - rx changes a stream's destination only at that stream's start of frame. tx picks each slot's buffer from the stream number in the buffer's next stored header.
     - test=routing_change (checked packet by packet, moves to a higher and to a lower buffer)
     - pass
   * - DR-10
     - With the reference stream absent the fill level reads 0, and every line is lengthened until a buffer overflows.
     - minor
     - Line length follows the last wait measured in the previous line period, and is held when no buffer measured one (see SR-4).
     - test=buffers (one forwarded stream absent)
     - pass
   * - DR-11
     - Six macro rows and three 60 um channels stand 1498.6 um. At ``MERGE_DEPTH`` = 8 the 49% outline is 1486 to 1498 um tall, shorter than the stack.
     - serious
     - Outer rows flush with the core edges, pairs back to back, channels (H - 1318.6 um)/3 wide. Channel routing is tried at the narrowest outline before the outline is frozen.
     - floorplan check in CI, global route trial at the narrowest outline
     - run dr11-01: the narrowest outline at ``MERGE_DEPTH`` = 8 is 416 rows (1572.48 um, 84.3 um channels). Run route-01 (424 rows, 94.42 um channels) routes with no overflow once the channels hold only their SRAM pin cells (place-03). The frozen outline's 88.33 um channels route with no overflow and no detailed-route violation in both revisions (route-10, final-06)
   * - DR-12
     - The frame signature is rx logic, so the final revision's 8% lands in the west region, which rises from 55% to 62% while the block reads 53%.
     - minor
     - The columns are placed at freeze for the final revision's split. Measured in route-01, with the signature's 73,000 um2 added to the west, equal density needs west : east = 3.58 : 1 (769.44 um and 214.99 um), about 59% in each in the final revision.
     - floorplan check in CI, ``scripts/region_report.tcl`` for both revisions
     - measured, not equal: routed in the frozen outline (``scripts/region_report.tcl`` on each final database), the base has west 58.8%, east 43.1%, 49.9% in all (route-10), and the final revision west 64.6%, east 48.1%, 54.6% in all (final-06). Both route with no overflow, so the split stands
   * - SR-1
     - After a reset or a damaged length the parser cannot find the packet boundary again.
     - serious
     - Header check byte (``HCS``), hunting with a four-entry reject list, lock confirmed by a good CRC.
     - test=crc_errors (damaged lengths, false headers in flat-colour payload), test=reset_rx; the port cases ``reject_*`` (damaged lines back to back, found while locked and after a header error, on one and two streams, false headers in flat and alternating pictures, after an rx reset); the rx datapath unit bench's phases ``aligned``, ``hunted`` and ``picture``
     - pass (the port cases in ``make port-checks`` and ``make final-port-checks``, 34 cases each, runs/ports-05.rst)
   * - SR-2
     - A reset of one domain changes live flops of the other asynchronously. ``bci_ready`` can fall inside the sender's setup window, and the re-framer's pointer-sampling flops are cleared mid-cycle.
     - serious
     - Every flop is reset by its own domain only. The FIFOs between rx and tx are emptied through a four-phase handshake (``rpt_link_reset``): each side's ``down`` flag is set by its own reset and cleared once the other side has acknowledged it, and each side clears its halves on its own clock. The crossing Gray registers have no reset and are zeroed only while the receiver is known to be closed. ``bci_ready`` is a tx register, and the words taken before tx learns of an rx reset are dropped and counted in ``TX_DROPS`` (0x14).
     - unit benches ``rpt_link_reset_tb`` (random resets and pulses shorter than a cycle on either side, clock ratios up to 20%, a clear only while the other side is closed), ``rpt_async_fifo_tb`` (resets with words held, exact lost-word count, an assertion that no pointer jumps while its receiver is open), ``rpt_backchannel_tb`` (``bci_ready`` only at ``tx_clk`` edges, delivered plus dropped against taken); test=reset_rx and test=reset_tx (16 rx resets at 8 phases against ``tx_clk``, tx resets in a read and a write, an access in the first cycle after each, the ``rx_clk`` edge at which rx reopens after a tx reset), and the extra bench test=reset_cross with clock-domain checkers bound to the readers, writers, FIFO sides and handshake
     - pass
   * - SR-3
     - A committed packet longer than its stream's slot can never be sent and blocks its buffer.
     - serious
     - The reader skips a packet longer than its stream's whole slot and counts it.
     - test=buffers (short slot, skip count read on the ring)
     - pass
   * - SR-4
     - Line-length control needs a buffer fill level that tx cannot know.
     - serious
     - tx times the wait from each video commit's arrival to its transmission start, from a separate Gray count of video commits, and keeps it inside ``LAT_LO`` to ``LAT_HI``.
     - test=line_length, test=buffers
     - pass with at most two video packets queued in a buffer (see NF-3)
   * - SR-5
     - Ending an outgoing packet early does not end it for the next repeater, which reads on by the header's length.
     - serious
     - The reader pads with idle payload to the header's length, sends an inverted CRC and starts nothing else first.
     - test=reset_rx (length and CRC of the cut packet checked on ``ds``)
     - pass
   * - SR-6
     - After an rx reset the panel receives the wrong stream.
     - serious
     - rx drops all packets until the settings arrive, then each stream opens at its own start of frame.
     - test=reset_rx, test=routing_change
     - pass
   * - NF-1
     - A packet of fewer than five words is followed by idle words while the reader fetches the next header, so two control packets and a 361-word line need 371 words and miss a 368-word slot by a whole line period.
     - minor
     - The gap (``5 - w`` words) is part of the specification, and slot lengths must allow five words for each short packet.
     - test=buffers (slots of 371 words)
     - pass
   * - NF-2
     - A stream moved to a lower-numbered buffer at its start of frame leaves from the new buffer first, ahead of its own older packets in the old one.
     - serious
     - The re-framer prefers a buffer whose next packet does not start a frame.
     - test=routing_change
     - pass
   * - NF-3
     - With three or more video packets queued in one buffer, only the last two to leave are timed, so the line is not shortened for the first.
     - minor
     - Open. A line of 361 rows leaves room for one more in a 512-row buffer, so this needs short video packets. The specification states the limit.
     - test=line_length queues at most two
     - open
   * - NF-4
     - A line-buffer reader's state is cleared asynchronously by the buffer reset, which an rx reset asserts, while tx flops keep sampling it.
     - serious
     - The reader state runs on the tx reset only and is held empty while the tx side of the handshake is closed. Its read pointer keeps its value through the tx reset and is zeroed only while rx is closed. The writer likewise, with rx and tx exchanged.
     - unit benches ``rpt_tx_datapath_tb`` (rx reset seen as a level, the open packet finished with an inverted CRC, a read pointer moving more than one bit only under clear) and ``rpt_rx_datapath_tb``; test=reset_rx and test=reset_tx (16 rx resets at 8 phases against ``tx_clk``, tx resets in a read and a write, an access in the first cycle after each), and the extra bench test=reset_cross with clock-domain checkers bound to the readers, writers, FIFO sides and handshake
     - pass
   * - NF-5
     - Back-to-back SRAMs 0.42 um apart leave 0.42 um of PWell between their NWells, which reach the macros' back edges; the kit wants 1.8 um (NW.b1).
     - serious
     - Pairs stand 2.0 um apart in the frozen outline.
     - DRC in the whole sign-off run
     - pass (signoff-12 and signoff-13: DRC clean, so no NW.b1 marker)
   * - NF-6
     - A ring read of ``RX_STATUS`` or ``RX_DROPS`` (and of 0x21 to 0x24 in the final revision) during an rx reset, or in the first cycle after it, returns the last capture when that capture's toggle was 0 and zero when it was 1, since the reset returns rx's toggle to 0 and the ring copies only on a change.
     - moderate
     - The ring clears its copy of a domain's status while it sees that domain in reset, through the synchronizer that the settings transfer already has, so rx's and tx's status registers read zero from three ``ring_clk`` edges after the reset asserts until the first capture after the release, whatever the last toggle was.
     - test=reset_rx and test=reset_tx: four resets each, with the last capture's toggle high and low and the capture copied or not, status reads during the reset and in the first ``ring_clk`` cycle after it, and the other domain's status unchanged; seen to fail with a sink that ignores the reset
     - pass
   * - NF-7
     - ``rx_rst_n`` asserts just before the ``ring_clk`` edge at which the ring copies a capture. The reset clears ``stat_hold`` asynchronously under the copy, which can then mix old bits with zeros, and with NF-6 the mixed value can stay for the whole reset.
     - minor
     - ``stat_hold`` has no reset, as ``cfg_hold`` has none for the same reason, so a reset never changes it under a copy.
     - reasoning; not testable in RTL simulation
     - fixed in the RTL
   * - NF-8
     - The ring repeats the settings transfer without end while tx is up (``~tx_alive_last`` stuck at 1). Equal settings arrive again, so no port shows the repeat, and the mutant survived every run.
     - minor
     - The specification states that a transfer starts only after a write or a release, so with no transfer in flight tx cannot have its settings before the ring has seen its release. The bench top ``nipissing_rpt_bench`` adds a check of that at the ports (``tb/rpt_settings_idle_check.sv``): after a tx reset that begins with no transfer in flight, the first ``ds`` word comes at least three ``ring_clk`` and three ``tx_clk`` periods after the release.
     - test=reset_tx and test=line_length (nine tx resets judged, first word 282 to 318 ns after the release against a bound of 146 ns); the mutant's first word comes 126 ns after it
     - pass; the mutant fails test=reset_tx and test=line_length
   * - NF-9
     - A ``tx_rst_n`` pulse shorter than a ``ring_clk`` period clears tx's settings, but the ring's two-stage synchronizer can miss the release of tx's reset synchronizer, which is low for only one or two ``tx_clk`` cycles. No transfer starts, and tx stays without settings until the next write or reset, although ``interface.rst`` allows a reset of any length. rx behaves alike (``make short-reset``, runs/short-reset-01.rst).
     - serious
     - Release 1.2: rx and tx each hold a loaded level (``cfg_valid``), cleared by their reset and set by a loaded transfer. The ring synchronizes it and starts a transfer while a side that it sees out of reset lacks its settings (``rpt_cfg_source``). The base layout takes the change by a functional ECO on release 1.1's layout, the final revision by its own rebuild.
     - ``make short-reset`` (all three resets, three lengths, 16 phases and 17 points of a settings transfer: 92 of 297 cases fail on 1.1, none of them ring resets); test=reset_rx, test=reset_tx and test=reset_ring with ``+short_resets`` (runs/short-reset-01.rst)
     - fixed in the RTL (release 1.2)
   * - ST-1
     - The ring reloads the held bus at every ``ring_clk`` edge of its own reset, since ``start`` is high there. A ring reset that meets a tx (or rx) load of a request still high after that side's reset, within about 26 ns of the side's release, changes ``cfg_hold`` under the load, and tx can take old and reset settings mixed (the review's sweep: ``H_TOTAL`` 2748 with ``SLOT_LEN0`` 370, 201 of 851 points with 3 ns of bus skew). Present since release 1.0; the level of NF-9 makes the request high through a side's reset the normal case.
     - serious
     - The held bus's clock gate opens on ``start`` only out of reset (``start & rst_n``), so the bus first changes at the third ``ring_clk`` edge after the ring's release, at least 80 ns after the assertion.
     - review's simulation of the settings and status units with random phases, skew on the bus and metastable first stages (120 runs, no load near a change); the zero-delay benches cannot show a load under a changing bus
     - fixed in the RTL (release 1.2)
   * - ST-2
     - With the level of NF-9 alone, a long reset of one side holds the request high for the whole reset, since the transfer that the ring starts for that side waits for its acknowledge, and every write meanwhile waits too: with ``tx_rst_n`` held for 10 us, a ``CTRL`` write reached rx 8977 ns after its last byte, against 32 ``ring_clk`` cycles.
     - serious
     - A side that the ring sees in reset counts as done for the request's fall (``ack_seen | ~alive_seen``) and starts no transfer of its own (``~loaded_seen & alive_seen``). It loads the transfer in flight, or the one that the ring starts once it sees the side out of reset.
     - review's simulation (writes during rx and tx resets, 160 runs, none late); the locked bench's ``test=reset_rx`` and ``test=reset_tx`` write during the resets; unit bench ``rpt_ring_node_tb`` (writes during an rx reset)
     - fixed in the RTL (release 1.2)
   * - ST-3
     - An rx (or tx) reset shorter than a ``ring_clk`` period can end between two samples of the ring's synchronizer, which then never sees the domain in reset. The reset clears the status toggle, and the ring copies the held word, the last capture from before the reset, which stays until the first capture after the release (about 0.6 us). ``interface.rst`` said a read after a reset never returns a value from before it.
     - minor
     - The specification and ``interface.rst`` state the window. An RTL fix (a status level like the settings level) changes every status copy register's load, about 150 registers of the layout, and is left for a release that is not an ECO.
     - review's simulation (4059 stale reads over 20 runs); not in the benches
     - open, documented
   * - ST-4
     - The 32-cycle bound for settings after a reset did not hold for an rx or tx reset released during a longer ring reset (up to 107 cycles after the side's release).
     - minor
     - The bound counts from the later of the side's release and the ring's.
     - specification
     - fixed in the documents
   * - ST-5
     - The specification said rx and tx load the held bus on the request's rising edge, and that the ring sees every reset, however short; the RTL loads while the request is high and the acknowledge low, and a side released under a high request reloads before the ring sees it. The reset table's tx row lacked "once the settings arrive".
     - minor
     - Wording corrected to the RTL.
     - specification
     - fixed in the documents
   * - ST-6
     - A reset pulse shorter than the synchronizer flops' minimum pulse width (0.18 ns at slow with a sharp edge) can reset part of a domain, for example its settings but not its loaded level, which is NF-9 again.
     - note
     - The specification and ``interface.rst`` require pulses of at least 0.5 ns at the port, the shortest that the short-reset cases apply.
     - specification; ``make short-reset`` at 0.5 ns
     - fixed in the documents
   * - ST-7
     - After scan, with no reset, the flops keep shifted values: with ``cfg_valid`` high and nothing pending, the ring never sends settings, and rx and tx keep scan values as settings.
     - note
     - The specification and ``interface.rst`` require the resets to be asserted before ``test_mode`` falls and released after it.
     - specification
     - fixed in the documents
   * - ST-8
     - The held bus's stability rests on the clock ratio: a sink loads up to two of its cycles after it last saw the request high, and the bus changes one ``ring_clk`` period after the request falls, about 22 ns of margin at 115 MHz (24 ns at the final revision's 125 MHz grade).
     - note
     - The specification states the margin. ``constraints/crossings.sdc`` already holds ``cfg_hold`` and the request into rx and tx to one rx or tx period (``set_max_delay`` of ``rpt_period``: 8.695 ns, 8.000 ns in the 125 MHz grade), well inside it.
     - specification; sign-off's path-delay group (signoff runs of release 1.2)
     - covered by constraints
   * - FR-1
     - A fault in the frame signature or its wiring passes every run of CI and of the whole sign-off: the top-level bench never writes ``FS_CTRL``, 31 of the 32 uncovered branches of the final revision are in the new unit, a mutant of its lane rotation survives, and its unit bench builds in Verilator only.
     - serious
     - Top-level runs of the frame signature (still picture, one changed pixel, selection change at a start of frame, a failed CRC, an rx reset in mid-frame and an access after it) against the reference model's ``FrameSignature``; the patched unit benches run in ``make final-unit``; the four-state check enables both channels.
     - the final revision's ``ring`` run (still picture, one changed lane, selection changes, failed CRCs and a header error, an rx reset in mid-frame with an access in the first cycle after it), which all fail on the base RTL; coverage 99.84% of lines and 98.42% of branches with nothing in the new unit uncovered; ``make final-unit``
     - pass
   * - FR-2
     - 0x20 reads 0x30 after ``FORWARD_STREAM`` is written and rx is reset, although both channels are disabled; the specification said 0x20 to 0x2F read zero then.
     - minor
     - The statement covers 0x21 to 0x2F; 0x20 reads as written.
     - specification
     - fixed in the documents
   * - FR-3
     - The drop was planned as about 8% more logic (32,500 cells). Synthesis gives 34,238 logic cells against 30,344 (+12.8%): the unit alone is 3,134 cells, 1,655 of them XOR or XNOR and 363 flip-flops, and the wider status crossing adds about 700. Utilization of the frozen outline rises above the planned 53%.
     - moderate
     - Recorded and carried into the layout. Savings that were found (a status crossing raised only at a comparison, the shared-word lane in the unused position of the update vector) are not taken, so that the reviewed unit stays as it is.
     - first synthesis of the final revision; final-06: 35,320 logic cells at placement against the base's 31,364 in route-10 (+12.6%), and 54.6% of the rows routed (``scripts/region_report.tcl``), with no overflow and no detailed-route violation
     - closed by final-06: 54.6% against the planned 53%, routed clean, DRC clean in signoff-13
   * - FR-4
     - ``doc/interface.rst`` gave 0x22 as one field, and the shared-word case said a packet "ends in lane 0" where its last payload lane is lane 0 and its CRC lane lane 1.
     - minor
     - Both documents corrected.
     - specification
     - fixed in the documents
   * - FR-5
     - A write to ``FS_CTRL`` or ``CTRL`` reaches rx up to 32 ``ring_clk`` cycles after its last byte, and nothing said which setting a start of frame inside that window sees; the flag of frame k appears only at frame k+1's start of frame.
     - minor
     - The specification allows either setting for a start of frame inside the window, and states when the flag and count of a frame appear.
     - specification; final revision's bench
     - fixed in the documents
   * - FR-6
     - The CRC definition, the shared word (a packet of one channel ending in lane 0 while the other's starts in lane 3), a selection or enable change at and between starts of frame, ``FORWARD_STREAM`` equal to ``LOCAL_STREAM``, back-to-back starts of frame and a ring reset were worked through the RTL and behaved as specified; the check value "123456789012" gives 0xB7E0821A as stated.
     - none
     - No fault found.
     - unit bench ``rpt_frame_signature_tb``; the review's own top-level run
     - pass

Review of release 1.2's hand-off
--------------------------------

RH-1 to RH-6 come from the review of release 1.2's hand-off: the README,
the run records, the release run and the layouts. They are about the
records and the flow, not the design's behaviour.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 22 6

   * - id
     - finding
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - RH-1
     - The README declared release 1.2 signed off at its head while its open items called 1.2 work in progress with 1.1's layouts signed off; its picture was route-12 and its targets table 1.1's (as the 1.1 review's second finding had said of 1.0).
     - moderate
     - The README opens with the current release: its layouts' pictures, its targets table with the runs that made each figure, and its open items; earlier releases are in the release history only.
     - README
     - fixed in the documents
   * - RH-2
     - runs/release-1.2.rst gave no worst path, and its before-and-after table no clock insertion or skew, though the ECO added four ``ring_clk`` sinks and the final revision was rebuilt.
     - moderate
     - Every release record gives the worst setup path at slow and hold path at fast of each revision and bin, and insertion and skew per clock and corner. For 1.2 they are added from a rebuild of its layouts at 9d382e0 (runs/release-1.2.rst).
     - runs/release-1.2.rst; runs/grade-01.rst
     - final-09's added; route-14's open
   * - RH-3
     - runs/runs.rst had no rows for route-14, final-09, signoff-21 and signoff-22.
     - minor
     - Rows added.
     - runs/runs.rst
     - fixed in the documents
   * - RH-4
     - The release run's clone was brought forward three times with ``git pull`` while it ran.
     - moderate
     - ``make release`` runs ``make signoff`` with ``--record`` at one commit from an empty build folder: it refuses a build folder that holds anything or a checkout with changes, and fails if ``HEAD`` or a tracked file other than runs/signoff.csv changes during the run. A fix means a new release run at the fixed commit.
     - ``make release`` (seen refusing a non-empty build folder and a changed checkout)
     - fixed in the flow
   * - RH-5
     - The functional ECO rerouted 95 nets by sign-off's count against the stage's 64, and ``lc_data[28]``'s setup arc moved +110.6 ps at slow though its net is in none of the ECO's cones.
     - moderate
     - ``scripts/rerouted_nets.tcl`` names the nets that an ECO stage's router changed without touching their pins, each with its nearest edited net. On the rebuilt ECO: 63 edited, 9 removed and 23 rerouted make sign-off's 95; 22 of the 23 are neighbours of new wires, and ``lc_data[28]`` is not rerouted. Keeping them untouched is not solved.
     - runs/release-1.2.rst
     - explained, not fixed
   * - RH-6
     - The stricter antenna deck had not been run on release 1.1's or 1.2's GDS.
     - minor
     - To run on release 1.3's GDS (``make antenna-strict final-antenna-strict``).
     - release 1.3's record
     - open
