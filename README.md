# Nipissing-RPT

Nipissing-RPT is the repeater partition of a daisy-chained automotive display
serializer. It takes one 128-bit link word per `rx_clk` cycle from the
deserializer PHY, sends the stream addressed to this panel to the local video
port, stores the other three streams in three line buffers of four two-port
512x32 SRAMs each, and sends them on to the serializer PHY on `tx_clk` with
regenerated line timing and CRC. Control packets from the downstream link are
merged with the panel's own and sent back upstream, and a register ring node
holds the settings. The block is one flat level, `nipissing_rpt`, in IHP
SG13G2 at 115 MHz on `rx_clk` and `tx_clk`. Two revisions are delivered in
one outline, with the same pins, macro placement and power grid: the base
revision, and the final revision, which adds frozen-frame detection (a frame
signature) as a patch in `eco/final/`.

## Current release: 1.7, not finished

**Release 1.7** mends the reject list for a damaged line that the tracker
finds by passing over lanes, in the RTL of both revisions (09949e7, tests to
407f1d4). It is not signed off. Its base revision is laid out and signed off
`SIGNOFF OPEN`. Its final revision's layout has not finished, so the last
finished layout of the final revision is release 1.6's, at 37cd0fb
(final-19), whose RTL lacks this mend. Release 1.2 at f9be3a1 is the last
release with `SIGNOFF PASS`.

- The release run `make release NUM_THREADS=6` in a clean clone of 407f1d4
  beside the locked limits, from an empty build folder, laid out the base
  (route-23) and signed it off: `SIGNOFF OPEN nipissing_rpt`, 28 passed,
  only the listed goals open (signoff-45), and the own checks passed. It
  wrote the base's figures to runs/signoff.csv.
- The same run's final revision (final-20) stopped in its ECO stage on one
  unit of global-route overflow, with setup at -2.930 ns at 8.0 ns after the
  repair, so the run compared no final databases and ended `release:
  407f1d4... failed` (runs/release-1.7.rst).
- b8aad9a gives the final revision's first global route 50 congestion
  iterations, so that the repair sees the detours that remove the overflow.
  final-21, laid out at b8aad9a from final-20's clock-tree database in a
  working build, passed its ECO stage without overflow at -3.865 ns at 8.0
  ns, on one net from the tx CRC to `ds_data[64]_reg` with 7.2 ns of slew.
  The first fix round's route of the nets it touched took that net, and the
  second round started at -0.120 ns (TNS -0.159 ns, hold -0.071 ns) and the
  third at 0.000 ns with a TNS of 0 (hold +0.026 ns), on the
  flow's own extraction. The run was in its third fix round when this
  release's records were written; its fill, views and sign-off were not
  reached (runs/release-1.7.rst).

A failed packet placed while hunting is kept off the reject list, when the
lane after its CRC lane starts a packet as the sender may, if it is aligned
or if its CRC lane is neither a valid header nor equal to one of the three
lanes before it on the link (specification, Parser). A true packet ends on a
CRC value, which has either form only by chance, and a false packet in a
flat or striped picture ends on a lane of that picture. Before, a damaged
line found by passing over lanes after a header error, with the next line
straight after it, listed its stream's value, and good lines were lost with
extra header errors. The new port cases `reject_scan_damaged`,
`reject_scan_damaged2` and `reject_scan_streams` fail on release 1.6's RTL
and pass on this one, `reject_flat_lane0` guards the flat 24-bit colour that
a first form of the mend (6307eef) kept, and `make port-checks
final-port-checks` run 34 cases in each revision (runs/ports-05.rst).

The locked bench passes every run on this RTL in both revisions,
`crc_errors` included (signoff-45 for the base, the final revision's bench
check in CI), and bench, gate-level simulation, coverage and mutants are
judged by each revision's own sign-off configuration, with the short port
cases as an extra bench. The mends' configurations of releases 1.3 to 1.5
run at ff401a5.

![base revision of release 1.7, route-23](runs/release-1.7-base.png)

route-23, the base revision of release 1.7, after the whole flow.

### Targets and results

The base revision's figures are from the release run at 407f1d4: signoff-45
(route-23) and the own checks of the same run. The final revision's are
release 1.6's (final-19, release run at 37cd0fb, signoff-43 and
signoff-44), a layout of the RTL before this mend.

| target | specification | base revision (route-23) | final revision (final-19, release 1.6) | run |
|---|---|---|---|---|
| setup, slow corner | 115 MHz (8.695 ns), slack >= 0; goal at least +0.10 ns; final revision's bin 125 MHz (8.0 ns), goal +0.05 ns | +0.264 ns | +0.865 ns at 8.695 ns, +0.170 ns at 8.0 ns | signoff-45; signoff-43 and signoff-44 |
| hold, every corner | slack >= 0 | +0.034 ns (worst, fast) | +0.025 ns (worst, fast) | signoff-45; signoff-43 |
| throughput | 14.7 Gb/s each side | rx 14.745 Gb/s, tx 14.723 Gb/s | rx 14.745 Gb/s, tx 14.723 Gb/s | bench in signoff-45; signoff-43 |
| local latency | at most 7 `rx_clk` cycles | 5 cycles on the locked bench; in the port cases' alternating false headers true local packets by `n + 5`, false packets by `n + 8`; a true local packet hidden by a false one after a 28-lane flat region (open item) | the same on release 1.6's RTL | bench in signoff-45; runs/ports-05.rst |
| cells | about 30,000 (final: about 32,500); goal at most 884,000 um2 (final: 967,000 um2) | 51,187 placed cells, 926,068 um2 (goal open); 42,856 cells at synthesis | 55,471 placed cells, 1,006,210 um2 (goal open); 46,742 cells at synthesis | signoff-45; signoff-43 |
| clock insertion, skew (flops and SRAM pins) | at most 3.0 ns, within 0.7 ns, every corner | slow: rx 2.260 / 0.462, tx 2.356 / 0.454, ring 1.770 / 0.211 ns; fast rx 1.013 / 0.221, tx 1.005 / 0.167 ns | slow: rx 2.549 / 0.514, tx 2.312 / 0.565, ring 1.886 / 0.163 ns; fast rx 1.135 / 0.191, tx 1.000 / 0.226 ns | own clock report |
| port skew | port registers within sign-off's limit of the mean arrival (0.5 ns for `rx_clk` and `tx_clk`, 1.2 ns for `ring_clk`) | 0.212 ns (largest) | 0.203 ns (largest) | signoff-45; signoff-43 |
| global route | no overflow | 0 | 0 | the global-route stage's log |
| DRC, LVS, antennas | clean | pass | pass | signoff-45; signoff-43 |
| stricter antenna deck | ratio up to 220 may stand | 6 gate polygons over 200, largest 200.4 (Metal5) | 8 gate polygons over 200, largest 201.9 | `make antenna-strict` on route-23's and final-19's GDS |
| crossings | every crossing through a listed scheme | pass (15 of 15) | pass (15 of 15) | signoff-45; signoff-43 |
| static IR drop | at most 3% per rail | 0.162% | 0.221% | signoff-45; signoff-43 |
| power | goal at most 57.5 mW (final: 59.0 mW) | 58.160 mW at typical, bench workload (goal open) | 59.735 mW (goal open); not measured at 8.0 ns | signoff-45; signoff-43 |
| outline | 1.5 : 1 rectangle, locked die area and aspect | die 3.853 mm2, aspect 1.500 | the same: outline, pins, macros and grid identical to the base | signoff-45; `FROZEN PASS` of final-19 against route-22, and of route-23 against release 1.6's base power-grid database built again from dcc9c0e |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | lines 99.8%, branches 98.8%, mutants 30 of 30 and 19 of 20 | lines 99.9%, branches 98.9%, mutants 30 of 30 and 19 of 20 | signoff-45; signoff-43 |
| scan shift, four-state check | every chain shifts; no control output unknown after reset | pass, 8 chains, 7,880 flops | pass, 8 chains, 8,444 flops | own checks |
| goals | power, cell area and setup slack as above | 7 of 9 | 7 of 9 | signoff-45; signoff-43 |

### Open items of release 1.7

- The final revision's layout of the mended RTL and its sign-off at 115 and
  125 MHz, and the frozen-outline comparison of the two revisions' final
  databases. final-21, at b8aad9a, met setup at 8.0 ns (0.000 ns, hold
  +0.026 ns) after its second fix round on the flow's own extraction and
  had not finished (runs/release-1.7.rst).
- The cell area goals (884,000 um2 and 967,000 um2) and the power goals
  (57.5 mW and 59.0 mW) were set for release 1.2's RTL and layout. The
  mends of releases 1.3 to 1.6 add about 555 flops, release 1.7's lane
  marks 765 cells at synthesis, and the final revision closes at 8.0 ns for
  the 125 MHz bin. route-23 takes 58.160 mW, 0.483 mW more than route-22,
  0.390 mW of it combinational (runs/release-1.7.rst).
- The reject list's weaknesses (specification, Parser). When a flat region
  is shorter than the false packets tried in it, the last one runs past its
  end and hides the true packets that it covers: `make
  reject-alternate-sweep` loses the first local packet after a 28-lane
  picture of two alternating false values in 8 of 12 alignments, so that
  target fails and CI runs only the 64-lane alignments (runs/ports-05.rst).
  A false header whose packet ends just before an idle lane is not listed.
  A picture whose lanes repeat with a period of four lanes or more is not
  caught by the repeat, so its false packets can be kept and follow each
  other to the end of the region. A damaged true packet whose CRC lane is a
  valid header or repeats one of the three lanes before it by chance, or
  whose CRC lane and next header are both damaged, is listed, and on a link
  of one stream the lines after it are lost until the list is cleared.
  After a packet that lost lanes on the link, false headers that keep the
  sender's rules are aligned and not listed.
- The 125 MHz bin's power and IR drop are not measured: the locked bench
  keeps `tx_clk` at 8.6937 ns whatever the workload's period, and with
  `rx_clk` at 8.0 ns the upstream outruns tx.
- The control mutant `slot_first` never reset survives the port cases in
  both revisions. It was proved equal to the RTL at the ports of
  `rpt_tx_datapath` on release 1.3's RTL; on release 1.4's RTL, whose tx
  datapath this release keeps, the proof did not finish
  (runs/proofs-02.rst), so `make mutant-proofs final-mutant-proofs` fail
  and are not part of CI.
- After the streams open, and also with a `tx_clk` offset inside the
  tolerance, a stream loses every second line until the line-length control
  has brought the wait below 915 cycles: at most about 286 lines at one
  rate and about 592 at 345 ppm slow (specification, Line length).
- ST-3 and NF-3 stay stated limits, as in release 1.3.

## Release history

Figures are base / final revision, setup at slow, hold at fast, and power at
typical on the bench workload.

| release | commit | change | setup (ns) | hold (ns) | power (mW) | cell area (um2) | runs |
|---|---|---|---|---|---|---|---|
| 1.0 | 733ffc2, bench of d3f6e5f | both revisions; the fix stage gives SRAM inputs a diode (route-09) | +0.029 / +0.084 | +0.041 / +0.025 | 63.9 / 65.6 | 930,277 / 1,017,953 | signoff-12, signoff-13 (route-10, final-06, clean clone); bench again in signoff-14, signoff-15 |
| 1.0.1 | b20482f: 733ffc2 with the bench of 17ab76d | bench top with the settings check that kills mutant 18; CI keeps the final revision's lock, design and bench checks | unchanged | unchanged | unchanged | unchanged | signoff-16, signoff-17 (route-11, final-07) |
| 1.1 | 9201b68: 733ffc2's design, bench of 17ab76d, recovery flow | power and area recovery, no RTL change | +0.152 / +0.164 | +0.027 / +0.028 | 54.2 / 56.3 | 856,270 / 941,811 | signoff-20 (route-13), signoff-19 (final-08 at bde83c2) |
| 1.2 | f9be3a1 (declared at 9d382e0) | NF-9, settings after a short reset: the base by a functional ECO on 1.1's layout, the final revision rebuilt | +0.152 / +0.198 | +0.027 / +0.057 | 54.2 / 55.7 | 856,482 / 937,872 | signoff-21 (route-14), signoff-22 (final-09), clean clone (runs/release-1.2.rst) |
| 1.3 | a7b2c33 | mends of seven defects found at the ports, both revisions laid out anew; `SIGNOFF OPEN`, not signed off | +0.332 / +0.793 | +0.065 / +0.057 | 57.4 / 59.8 | 917,230 / 1,000,152 | signoff-23 (route-17), signoff-24 and signoff-25 (final-12), clean clone (runs/release-1.3.rst) |
| 1.4 | 58d663d, the final revision's layout at 861df51 | mends of the line-length control under a clock offset and of the reject list rule, both revisions laid out anew; `SIGNOFF OPEN`, not signed off | +0.305 / +0.895 | +0.053 / +0.047 | 57.3 / 59.8 | 917,103 / 1,002,512 | signoff-26 (route-18, release run), signoff-28 and signoff-29 (final-14, working build seeded from the release run) (runs/release-1.4.rst) |
| 1.5 | da59817 (final revision's unit bench mended in 7682aa7) | the cut of false packets at the local output, both revisions laid out anew by one release run; `SIGNOFF OPEN`, not signed off | +0.217 / +0.878 | +0.046 / +0.025 | 56.9 / 59.1 | 918,765 / 1,007,834 | signoff-30 (route-19), signoff-31 and signoff-32 (final-15), release run (runs/release-1.5.rst) |
| 1.6 | 37cd0fb (RTL of 95e938e, flow of bd7186c) | the aligned packet's exemption from the reject list, both revisions laid out anew; `SIGNOFF OPEN` (signoff-42 to signoff-44), not signed off | +0.201 / +0.865 | +0.053 / +0.025 | 57.7 / 59.7 | 926,924 / 1,006,210 | signoff-42 (route-22), signoff-43 and signoff-44 (final-19), release run; earlier signoff-33 to signoff-38 (route-20, final-16, final-17) (runs/release-1.6.rst) |
| 1.7 | 407f1d4 (base); the final revision's layout not finished | the kept rule of the reject list (a failed hunted packet whose CRC lane is neither a header nor a repeat of the three lanes before it); the base laid out anew, `SIGNOFF OPEN` (signoff-45), not signed off | +0.264 / none | +0.034 / none | 58.2 / none | 926,068 / none | signoff-45 (route-23), release run; final-20 stopped in its ECO stage (runs/release-1.7.rst) |

**Release 1.0.** At 733ffc2 `make signoff NUM_THREADS=6` in a clean clone
gave `SIGNOFF PASS nipissing_rpt` (signoff-12) and `SIGNOFF PASS
nipissing_rpt_final` (signoff-13), and every own check and the
frozen-outline comparison passed. The same commit's runs in the main
checkout (signoff-10, signoff-11) gave the same figures with the lock
compared, which the clean clone could not do. d3f6e5f adds one bench check
that no layout stage reads, and the bench, coverage, gate-level simulation
and mutant checks ran again on it against the same layouts.

**Release 1.0.1.** The layouts of 733ffc2, built again on a new machine
(route-11, final-07), passed whole sign-off runs at 805c8fc beside the
locked limits: signoff-16 (30 passed) and signoff-17 (31 passed), with
every recorded figure unchanged and mutants 30 of 30 and 20 of 20. The
commits from 805c8fc to b20482f add the power report, records and an
attempt at power recovery that b20482f takes off again. b20482f changes no
RTL, constraint or flow script of 733ffc2, and its synthesis gives the same
netlist.

**Release 1.1.** signoff-20 (29 passed) and signoff-19 (30 passed) include
the goals, and the lock check passed in both. The recovery shares ties on
flops without reset and other tied inputs among up to eight neighbours
within 20 um (7baf29c, 8,013 to 4,377 ties in the base), puts the clock
tree's leaves of flops on `sg13g2_buf_4` in place of the root's
`sg13g2_buf_16` (`sg13g2_buf_8` where a flop would become the clock's
latest, 79ace40), and repairs with a setup margin of 0.15 ns. The ECO and
fix stages check their incremental route (bde83c2), and the fix stage sizes
up the leaf behind a clock's latest sink while its skew is within 30 ps of
0.7 ns (9201b68).

**Release 1.2.** Both revisions `SIGNOFF PASS` with the goals (9 of 9) in
one `make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record` of a clean clone
beside the locked limits (runs/release-1.2.rst). It fixes NF-9, settings
after a short reset: the base revision by a functional ECO on release
1.1's layout, which chip integration holds for first samples, and the final
revision by its own rebuild in the frozen outline.

**Release 1.3.** The release run at a7b2c33 gave `SIGNOFF OPEN` for both
revisions and the 125 MHz bin, every failing item listed: the locked bench
then expected release 1.2's `LAT_HI` and reject list, and the area and
final power goals were open (runs/release-1.3.rst). Two of its mends left
their cause (runs/ports-02.rst); release 1.4 mends them.

**Release 1.4.** The release run at 58d663d gave `SIGNOFF OPEN` for the
base (signoff-26); its final revision failed the crossing check on a scan
chain that ended on a synchronizer's first stage, and after 861df51's
stitching fix the final revision, laid out again from its chain stage,
gave `SIGNOFF OPEN` at 115 and 125 MHz (signoff-28, signoff-29). A false
packet chain could still delay the true local packet after it
(runs/release-1.4.rst); release 1.5 mends that.

**Release 1.5.** The release run at da59817 gave `SIGNOFF OPEN` for both
revisions and the 125 MHz bin (signoff-30 to signoff-32). The locked bench
then modelled release 1.3's reject list, and the area and final power goals
were open. It cut false packets at the local output (runs/release-1.5.rst).
Its reject list still listed a damaged line whose next line followed
straight (runs/ports-04.rst); release 1.6 mends that.

**Release 1.6.** The release run at 37cd0fb gave `SIGNOFF OPEN` for both
revisions and the 125 MHz bin (signoff-42 to signoff-44), only the listed
goals, and the bin's power and IR, open. It kept an aligned damaged packet
off the reject list (runs/release-1.6.rst). A damaged line that the tracker
found by passing over lanes after a header error was still listed when the
next line followed straight (runs/ports-05.rst); release 1.7 mends that.

**Release 1.7.** See "Current release" above and runs/release-1.7.rst.

Each release stays buildable from its commit. Release 1.2's base layout,
release 1.1's rebuilt and changed by the functional ECO, is built by `make
signoff` at f9be3a1 (`make rerouted-nets` at b60cf1c). Its scripts and
patches (`eco/r11.mk`, `eco/r11/rtl.patch`, `scripts/eco_patch.py`,
`scripts/layout_nets.tcl`, `flow/functional_eco.tcl`,
`scripts/rerouted_nets.tcl`) stay in the tree for that, and the Makefile no
longer reads them.

## RTL freeze

The RTL was frozen at commit de7ebcb. The changes after the freeze were
each made for a review finding or, for the 125 MHz grade, a timing report.
Releases 1.0 to 1.1 start from 01110d3's RTL, 73da751 is release 1.2's, and
release 1.3 adds the mends of the defects found at the ports.

| commit | change | reason |
|---|---|---|
| 01110d3 | Each domain's flops are reset through its own synchronizer only. The line buffers and the back-channel FIFO are emptied through a four-phase reset handshake (`rpt_link_reset`), `bci_ready` changes on `tx_clk` edges only, and back-channel words lost to an rx reset are counted in `TX_DROPS` (0x14). | SR-2 and NF-4: a reset of one domain changed the other domain's live flops between its clock edges |
| 01110d3 | The ring clears its copy of a domain's status while that domain is in reset, and the held status has no reset. | NF-6 and NF-7: a status read during or just after an rx reset returned a stale value or zero depending on the last capture's toggle |
| 73da751 | Settings transfer: rx and tx hold a loaded level (`cfg_valid`) that their reset clears and the ring synchronizes. The ring starts a transfer while a side that it sees out of reset lacks settings, lets a side seen in reset drop out of the handshake, and loads the held bus only out of its own reset. The specification changed first (15a790b, d3cfb9d). | NF-9 (`make short-reset`): a reset shorter than a `ring_clk` period could leave rx or tx without settings. ST-1 and ST-2 from the review of the change: the held bus changed under a load during a ring reset, and a long reset of one side held back writes to the other |
| 38c6aee | Final revision only (`eco/final/rtl.patch`), for the 125 MHz grade: `rpt_crc_gen` sums the CRC step's word part and state part, with the first-word select after the state's matrix; each `rpt_lb_writer` staging entry selects its data and address on `stage_write`, which equals the old select whenever the entry's clock gate is open. | Timing reports at 8.0 ns of attempt a1 (runs/grade-01.rst): after global route the worst path ran from `gather_first_reg` through the start-state select and seven XOR levels into `ds_data` (+0.134 ns); at placement (-3.136 ns) and after global route (+0.333 ns) the writer's path ran from `a_end` through the fit check and row count into the 128-bit entry selects, on five buffers in series |

| f862665 | Line buffers: a stream's first packet in another buffer carries a stamp of its old buffer's commit end, and tx holds it back until that buffer has consumed every row before the stamp (a sweep bounds the compare); the video packet count that crosses to tx is 10 bits wide. | Port cases `route_order` (a stream's packets left out of link order after a routing change) and `wait_count` (17 outstanding video packets read as one, so an early packet was timed) |
| d88ebb1, 195ba61 | Parser: a header that fails while hunting enters the reject list at once only at a broken boundary (the lane after its CRC lane neither idle nor a header), else at its second failure. Merge queue: `lc_ready` reserves an entry only for a word taken. | Port cases `reject_list` (a damaged true header was listed, and the rest of a one-stream frame was passed over) and `merge_ready` (`lc_ready` low with 15 words queued) |
| 4247b70 | Line timing: each writer's drops cross to tx as a level that turns over per drop, and a buffer's wait also counts in the next line period when that buffer dropped a packet in the wait's period or the one before. Parser: a header that fails while hunting enters the reject list unless the lane after its CRC lane is idle; the suspect is gone. | Port cases `line_offset` (a `tx_clk` 345 ppm slow kept losing every second line), `reject_damaged` (three damaged lines listed a one-stream frame's only value) and `reject_alternate` (two alternating false values replaced each other as the suspect without end) |
| de2a725 | Stream filter: a packet placed while hunting that ends in the word where the next local packet of its stream starts is cut: only its CRC-lane word goes on, with `lv_crc_err`, or none of it when its header is in the lanes left out; the parser gives the filter its lock state. | Port case `reject_alternate_short`: after a flat region of 28 lanes of two alternating false header values, the first true local packet reached `lv_data` after edge `n + 8`, against the requirement's seven cycles (runs/ports-03.rst) |
| de29068 | Parser: a packet that follows the CRC lane of a good or aligned packet with only idle lanes between is aligned, and an aligned packet whose CRC fails is listed only when the lane after its CRC lane breaks the sender's rules (neither idle, nor another stream's header, nor any header in lane 0 after a CRC lane in lane 3). | Port cases `reject_back_to_back`, `reject_back_to_back3` (lines of one stream sent back to back: a damaged line listed the stream's only value, so the line after the next one or the rest of the frame was lost, with header errors) and `reject_two_streams` (the same on a link of two streams packed straight) (runs/ports-04.rst) |
| 09949e7 (first form 6307eef) | Parser: a failed packet placed while hunting is also kept, and so not listed when the next lane starts a packet as the sender may, when its CRC lane is neither a valid header nor equal to one of the three lanes before it on the link; the lane decode marks such lanes and the tracker passes the CRC lane's mark. | Port cases `reject_scan_damaged`, `reject_scan_damaged2` and `reject_scan_streams` (a damaged line that the tracker found by passing over lanes after a header error, with the next line straight after it, listed the stream's value, so the line after the next one or the rest of the frame was lost, with header errors); `reject_flat_lane0` (6307eef's first form kept the false packets of the project's flat 24-bit colour in lane 0) (runs/ports-05.rst) |
| f4f924e, f3dd7f8, 71a2169 | Line timing: `LAT_HI` resets to 800, derived from the buffer depth and the line; a line keeps the slot lengths and the local stream with which it started. | Port cases `line_window` (every second line of each forwarded stream lost for good at the default window) and `settings_at_line` (slots and the underflow exemption changed mid-line) |

Each mend is in both revisions: the final revision's drop (frame signature)
is a patch in `eco/final/` on top of the base's RTL, regenerated on the
mended base (4d23c09, and again in 4247b70; its unit bench of the frame
signature declares the parser's new output since 7682aa7).

## Standing limits

The open items of each release are in its section above. These hold for
every release:

- Antennas by a stricter reading than sign-off's: the kit's antenna deck
  with a diode counted only where it joins the gate by the layers built so
  far (`make antenna-strict`) found, in release 1.0's GDS, one base input
  at a ratio of 200.3 and four final-revision inputs at 200.2 to 200.6, all
  on Metal4, against 200 (route-09.rst). They are within the 220 that the
  sign-off command's help lets stand and are not fixed. The deck was not run
  on the GDS of releases 1.1 to 1.4 (RH-6). On release 1.5's GDS it found
  4 base gate polygons at up to 200.8 and 2 final-revision ones at 200.1
  (runs/release-1.5.rst), and on release 1.6's (route-22, final-19) 2 base
  ones at up to 200.4 and 8 final-revision ones at up to 201.9
  (runs/release-1.6.rst), and on release 1.7's base (route-23) 6 at up to
  200.4, side by side on Metal5 (runs/release-1.7.rst). It is not part
  of sign-off.
- Release 1.1's recovery met its goals without its sequential and buffer
  parts: no clock gate on the held ungated flops (a gate needs an RTL
  change), a tie on each SRAM pin, and the chains of `sg13g2_buf_1` not
  replanned (runs/power-02.rst). Release 1.2's base keeps 1.1's layout,
  whose `rx_clk` skew at slow was 0.690 ns, 10 ps within 0.7 ns.
- Sign-off's own notes on what it leaves out: equivalence with `scan_en` at
  0 only, SRAMs as black boxes in LVS, DRC and the crossing search, no
  crossing search in shift mode, `rx_rst_n`'s crossing listed with a reason
  and not verified, the crossings' Gray coding left to the bench, no density
  check in DRC, some `LEF58_ENCLOSURE` rules skipped by the router's checker,
  no glitch power.
- The lock check compares only where the locked copy lies beside the
  checkout; a clean clone for a release run is made in the same parent
  folder (signoff-21 and signoff-22 passed it so).
- The hand-off LEF gives each pin's gate and diffusion area but not the
  metal inside the block (`ANTENNAPARTIALMETALAREA`). The figure at hand,
  the whole net's metal, would overstate it: input port nets such as
  `bci_data[0]` run about 1,600 um on Metal3 along the south edge to their
  buffer, partly on Metal5 jumpers.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Icarus
Verilog, Verilator, KLayout, SymbiYosys with Yices, and the IHP SG13G2 PDK with its OpenROAD flow
platform (`$PDK_ROOT`, `$FLOW_HOME`), and the installed `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/nipissing_rpt.toml` counts as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs, six at a
time with a fixed thread split, the base's sign-off lock, design, bench,
coverage and mutant checks, the final revision's lock, design and bench
checks, the unit benches of both, the four-state reset check in Icarus,
the base's flow through placement and scan stitching, the constraint and
floorplan checks (each with a case that must fail), `signoff run --early`
on the placed database, the port cases of both revisions (`make
port-checks final-port-checks`), the 64-lane alignments of the alternating
false headers (`make reject-alternate-sweep-64`), and the mutant proofs'
failing case (`make
mutant-proofs-bad`); the mutant proofs themselves do not finish on the
current RTL and are not part of CI. The final revision's coverage and mutants
moved to `make signoff`, whose whole sign-off run covers them, because
their Verilator builds made CI take 85 to 125 minutes. On a clean clone of
b20482f with an empty HOME on an idle 15-core machine, `.ci/run` took 14.7
minutes and exited 0; its critical path is the final revision's bench
build, one large C++ unit compiled by a single process (runs/ci-01.rst).

The layouts and sign-off runs recorded here used `NUM_THREADS=6`:
`make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record` builds both revisions
from the committed files and signs them off. It builds the base's
power-grid database first, then runs the two revisions side by side as two
jobs of NUM_THREADS threads each (12 threads in all at 6), the final
revision from the base's power grid, and last compares the two final
databases' frozen outline. Both revisions run every stage, as up to
9201b68 and again in release 1.3; from 978dabb to f9be3a1 the base was
release 1.1's repaired routed database with a functional ECO. At
733ffc2, in the clean clone of route-10, the run took 3 hours 19 minutes on
a 15-core machine: 1 hour 33 minutes of layout and 29 minutes of sign-off
for the base, 1 hour 40 minutes of layout and 93 minutes of sign-off for the
final revision. The release run of 1.3 at a7b2c33 took 4 hours 42 minutes,
of which the final revision's coverage and mutants took 53 minutes. The
release run of 1.4 at 58d663d laid out both revisions in about 1 hour 30
minutes and had signed off the base 2 hours after its start;
final-14's stages from the chains to the GDS took 1 hour 27 minutes, and
its two sign-off runs side by side 1 hour 25 minutes. The release run of
1.5 at da59817 laid out both revisions side by side in 1 hour 30 minutes,
signed off the base 2 hours after its start, and ended after 4 hours 4 minutes, of which
the final revision's `final-mends-signoff` took about 43 minutes. The
release run of 1.6 at 95e938e laid out both revisions side by side in 1
hour 30 minutes, signed off the base 2 hours after its start, and ended
after 3 hours 18 minutes; its final revision's two sign-off runs side by
side, with the port cases as an extra bench, took about 1 hour 35 minutes. A
stage reruns only when the content of its inputs changes, so the thread
count must stay the same from start to end. In the working build of
final-17 the fix stage's first two rounds gave databases byte for byte the
same as the release run's. The release run of 1.6 at 37cd0fb, on a new
machine, had the base's final database after 1 hour 54 minutes and the
final revision's after 2 hours 15 minutes, signed off the base 2 hours 35
minutes after its start, and ended after 4 hours 24 minutes; its final
revision's two sign-off runs side by side took about 2 hours. The release
run of 1.7 at 407f1d4 had the base's final database after 1 hour 54 minutes
and signed it off in 35 minutes; its final revision stopped in the ECO stage
after 1 hour 30 minutes, and the run ended after 2 hours 39 minutes.

Since the 125 MHz grade, the final revision's synthesis and layout close at
`FINAL_PERIOD` (8.0 ns), and its sign-off runs twice on that one layout, side
by side: `signoff/nipissing_rpt_final.toml` at 115 MHz and
`signoff/nipissing_rpt_final_125.toml` at 125 MHz. The base's stages read the
same constraint values as before (`RPT_PERIOD` unset, 8.695 ns).

A release is signed off by `make release NUM_THREADS=6` in a clean clone
made beside the locked limits: `make signoff` with `--record` at one commit,
from an empty build folder to the verdict. It refuses a build folder that
holds anything or a checkout with changes, and fails if `HEAD` or a tracked
file other than runs/signoff.csv changes during the run; a fix means a new
release run at the fixed commit.

| command | what it does |
|---|---|
| `make flow` | synthesis to scan stitching, a database after each stage in `build/nipissing_rpt/` |
| `make cts grt route eco fix fill final` | the later stages, each from the database of the one before, to `final.gds`; `eco` is the post-route ECO on the routed database (`10_eco.odb`): extraction, repair, and a whole detailed route again; `fix` repairs what that route left, in `FIX_ROUNDS` rounds (two, three for the final revision) that each route only the nets they touch (`10_fix.odb`) |
| `make signoff` | for both revisions side by side: the layout to GDS, the hand-off views, the whole `signoff run` (the final revision's at 115 and 125 MHz), the project's own checks; then the frozen-outline comparison |
| `make release` | `make signoff` with `--record` at one commit from an empty build folder, refused or failed if the checkout changes |
| `make views` | GDS, database, abstract LEF, netlist, SPEF and Liberty for each corner, SDC for each mode, in `build/nipissing_rpt/views/`; the final revision's also `nipissing_rpt_func_125.sdc` for the 125 MHz bin |
| `make final-src` | the final revision's sources: the base's with `eco/final/*.patch` applied, in `build/final/src/` |
| `make final-flow final-cts final-grt final-route final-layout final-views` | the final revision's stages in `build/final/nipissing_rpt/`, from the base's `5_pdn.odb` |
| `make base-signoff`, `make final-signoff` | one revision's layout, views, whole `signoff run` (`signoff/nipissing_rpt.toml`, `signoff/nipissing_rpt_final.toml`) and own checks |
| `make final-compare-frozen` | outline, pins, macros and power grid of the two revisions' final databases |
| `make unit`, `make final-unit` | the unit benches of each revision |
| `make port-checks`, `make final-port-checks` | the port cases of each revision, one run of `tests/ports/nipissing_rpt_ports_tb.sv` per defect found at the ports and per rule that only the ports can check (`+case=NAME`, logs in `build/ports/`) |
| `make mutant-proofs`, `make final-mutant-proofs` | the proof that the mutant `slot_first` never reset equals the RTL at the ports of `rpt_tx_datapath` (SymbiYosys); it passed on release 1.3's RTL and does not finish within its time-out on the current RTL, so it fails and is not part of CI; `make mutant-proofs-bad` must find the mutant `underflow` never reset different |
| `make reject-alternate-sweep` | the port case `reject_alternate` at 24 alignments of its false packets (`+lost=1` to 12, pictures of 64 and 28 lanes); eight 28-lane alignments lose the first local packet after the picture (specification, Parser, weaknesses), so it fails and is not part of CI; `make reject-alternate-sweep-64` runs the 12 alignments of the 64-lane picture, in CI |
| `make clock-report` | clock insertion and skew over flops and SRAM clock pins, at the slow, typical and fast corners |
| `make scan-shift` | a pattern through every scan chain of the final netlist, in Icarus |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make check-final` | the floorplan targets and the 49% utilization on the routed layout (reported only for the final revision) |
| `make antenna-strict`, `make final-antenna-strict` | the kit's antenna deck made stricter (a diode counts only where the layers so far join it), run on the final GDS and summarized by gate; a report, not part of sign-off |
| `make power-sources` | the IR feed points in `signoff/nipissing_rpt.power.toml` (generated) |
| `make power-report` | power by class, clock tree, unit, clock gate and buffer origin on the workload activity of a sign-off run (`POWER_DB`, `POWER_RUN`; `make power-report-bad` must reject a workload without activity) |
| `make short-reset`, `make final-short-reset` | resets of rx, tx and the ring of 0.5 ns and of one and two own-clock cycles at 16 phases and during a settings transfer, each with an access in the first cycle after it (NF-9); not part of CI |
| `python3 scripts/worst_paths.py RUN_FOLDER --run NAME` | the worst functional setup path at slow, hold path at fast and each group's worst of a sign-off run, as list-tables |
| `make synth MERGE_DEPTH=8` | another merge-queue depth (8 to 32, 16 by default) |

Each own check has a `-bad` target that must see it fail. A stage reruns when
the content of its inputs changes, `NUM_THREADS` included, so a run keeps
one thread count from start to end. `build/` may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the base revision's RTL, one module per file |
| `eco/final/` | the final revision's drop: RTL, model, unit bench and four-state bench as a patch, and its make rules |
| `eco/r11/` | release 1.1's RTL as a patch on release 1.2's RTL, for release 1.2's base layout at f9be3a1 (`eco/r11.mk`, not read by the Makefile) |
| `tb/`, `model/` | the top-level testbench with the open items (`tb/pending`), and the reference model |
| `tests/unit/` | unit benches; `tests/ports/` the port cases; `tests/xcheck/` the four-state check; `tests/scan/` the scan shift check; `tests/formal/` the clock gate model of the mutant proofs; `tests/cases/` inputs that checks must reject |
| `constraints/` | SDC by mode and interface, shared by both revisions and both bins (`periods.sdc` holds the period) |
| `flow/` | one script per stage: synthesis, floorplan, pins, scan, power grid, placement, clock tree, global route, detailed route, post-route ECO, functional ECO, fill, final, views |
| `scripts/` | the constraint, floorplan, clock, region, power-feed, frozen-outline, functional-ECO patch, mutant proof, worst-path and picture scripts |
| `signoff/` | sign-off configuration of both revisions and of the final revision's 125 MHz bin, locked limits and the bin's limits, modes and IR feed points |
| `doc/` | specification, interface, units, floorplan, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
