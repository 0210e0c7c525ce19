# Nipissing-RPT

Nipissing-RPT is the repeater partition of a daisy-chained automotive display
serializer. It takes one 128-bit link word per `rx_clk` cycle from the
deserializer PHY, sends the stream addressed to this panel to the local video
port, stores the other three streams in three line buffers of four two-port
512x32 SRAMs each, and sends them on to the serializer PHY on `tx_clk` with
regenerated line timing and CRC. Control packets from the downstream link are
merged with the panel's own and sent back upstream, and a register ring node
holds the settings. The block is one flat level, `nipissing_rpt`, in IHP
SG13G2 at 115 MHz on `rx_clk` and `tx_clk`.

![routed base revision at the frozen outline, run route-09](runs/route-09.png)

Two revisions are delivered in one outline: the base revision and the final
revision, which adds frozen-frame detection (a frame signature) as a patch in
`eco/final/`. Both were built and signed off by `make signoff` in a clean
clone of the repository with an empty build folder (route-10 and final-06,
at 733ffc2) and judged by whole `signoff run`s in both modes at every
corner. **Both revisions have `SIGNOFF PASS`:** signoff-12 for
`nipissing_rpt` and signoff-13 for `nipissing_rpt_final`, whose outline,
pins, macro placement and power grid are identical to the base's. The
project's own checks pass on both layouts. Releases 1.0, 1.0.1 and 1.1
are declared below; release 1.1 (power and area recovery) has its own
figures table.

## Targets and results

The figures are from signoff-12 (base) and signoff-13 (final revision), the
two `signoff run`s of `make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record` in
a clean clone at 733ffc2 (route-10, final-06). They equal, figure for
figure, those of signoff-10 and signoff-11, the same commit's runs in the
main checkout, where the lock check passed for both revisions; in the clean
clone it had no locked copy to compare with and was not applicable.
Own-check figures are from the project's scripts in the same `make
signoff`. `runs/signoff.csv` holds the recorded figures of both. The same
layouts, built again on a new machine (route-11, final-07), passed whole
sign-off runs beside the locked limits with the bench of 17ab76d
(signoff-16, signoff-17), whose record check found every main figure
unchanged.

| target | specification | base revision | final revision | run |
|---|---|---|---|---|
| setup, slow corner | 115 MHz (8.695 ns), slack >= 0 | +0.029 ns; typical +1.944 ns; shift +6.346 ns | +0.084 ns; typical +1.718 ns; shift +6.216 ns | signoff-12, signoff-13 |
| hold, every corner | slack >= 0 | functional +0.191 / +0.099 / +0.041 ns at slow / typical / fast; shift +0.079 ns at fast | functional +0.153 / +0.114 / +0.025 ns; shift +0.044 ns at fast | signoff-12, signoff-13 |
| throughput | 14.7 Gb/s each side | rx 14.745 Gb/s, tx 14.723 Gb/s | rx 14.745 Gb/s, tx 14.723 Gb/s | bench in signoff-12, signoff-13 |
| local latency | at most 7 `rx_clk` cycles | 5 cycles | 5 cycles | bench |
| cells | about 30,000 (final: about 32,500) | 30,716 logic cells at synthesis; 50,324 placed cells, 930,277 um2 | 34,672 logic cells at synthesis; 55,352 placed cells, 1,017,953 um2 | signoff-12, signoff-13 |
| clock insertion, skew (flops and SRAM pins) | at most 3.0 ns, within 0.7 ns, every corner | slow: rx 2.744 / 0.601 ns, tx 2.322 / 0.635 ns, ring 1.840 / 0.214 ns; typical rx 1.736 / 0.369, tx 1.484 / 0.414 ns; fast rx 1.180 / 0.255, tx 1.011 / 0.286 ns | slow: rx 2.728 / 0.581 ns, tx 2.404 / 0.440 ns, ring 2.059 / 0.348 ns; typical rx 1.719 / 0.348, tx 1.554 / 0.298 ns; fast rx 1.166 / 0.227, tx 1.077 / 0.218 ns | own clock report in `make signoff` (route-10, final-06) |
| register skew, clock-pin slew | sign-off's clock checks; at most 150 ps at typical | register skew 0.573 ns, latency 2.300 ns; pin slew 52.5 ps | register skew 0.488 ns, latency 2.290 ns; pin slew 44.1 ps | signoff-12, signoff-13 |
| port skew | port registers within sign-off's limit of the mean arrival (0.5 ns for `rx_clk` and `tx_clk`, 1.2 ns for `ring_clk`) | 0.313 ns (`rx_clk`, slow) | 0.246 ns (largest) | signoff-12, signoff-13 |
| global route | no overflow | 0 | 0 | route-10, final-06 |
| DRC, routing rules | clean | 0 markers; router 0 | 0 markers; router 0 | signoff-12, signoff-13 |
| LVS | clean | pass (SRAMs as the kit's black boxes) | pass | signoff-12, signoff-13 |
| antennas | none | 0 (sign-off's check); the kit's deck made stricter: one cell input at 200.3, against 200 | 0 (sign-off's check); the stricter deck: four cell inputs at 200.2 to 200.6 | signoff-12, signoff-13; stricter deck on each GDS (route-09.rst) |
| static IR drop | at most 3% per rail | 0.243% (2.911 mV) | 0.151% (1.817 mV) | signoff-12, signoff-13 |
| power | | 63.9 mW at typical, bench workload | 65.6 mW at typical, bench workload | signoff-12, signoff-13 |
| utilization | 49% (final: near 53%) | 49.9% of the rows | 54.6% of the rows | `scripts/region_report.tcl` and own `check-final` on route-10, final-06 |
| outline | 1.5 : 1 rectangle, locked die area and aspect | die 2404.32 x 1602.72 um = 3.853 mm2, aspect 1.500 | the same: outline, pins, macros and grid identical to the base (`make final-compare-frozen`) | signoff-12, signoff-13, own comparison in `make signoff` |
| coverage | 90% of lines and branches | 99.8% of lines, 98.2% of branches | 99.84% of lines, 98.42% of branches | signoff-12, signoff-13, again in signoff-16, signoff-17 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (signoff-14 before 17ab76d: 29 of 30) | 30 of 30, 20 of 20 | signoff-16, signoff-17 |
| scan shift | every chain shifts | 8 chains, 7,312 flops, pass | 8 chains, 7,883 flops, pass | own scan shift on each final netlist |
| four-state reset check | no control output unknown after reset | pass | pass | own xcheck |

### Release 1.1: power and area recovery

The figures of release 1.1 are from signoff-20 (base, route-13, at 9201b68)
and signoff-19 (final revision, final-08, at bde83c2, whose databases
9201b68 rebuilds byte for byte), whole `signoff run`s beside the locked
limits with the recovery goals in each revision's sign-off configuration
(runs/power-02.rst). Every row of the table above not named here is
unchanged in kind and passed again in these runs.

| figure | goal | base 1.0 | base 1.1 | final 1.0 | final 1.1 | run |
|---|---|---|---|---|---|---|
| power at typical, bench workload | base at most 57.5 mW, final at most 59.0 mW | 63.9 mW | 54.2 mW (clock 15.6, sequential 22.5, combinational 11.5, SRAM 4.5) | 65.6 mW | 56.3 mW (clock 16.2, sequential 23.3, combinational 12.3, SRAM 4.5) | signoff-20, signoff-19 |
| standard-cell area | base at most 884,000 um2, final at most 967,000 um2 | 930,277 um2 | 856,270 um2; 46,665 placed cells | 1,017,953 um2 | 941,811 um2; 51,473 placed cells | signoff-20, signoff-19 |
| setup at slow | at least +0.10 ns | +0.029 ns | +0.152 ns | +0.084 ns | +0.164 ns | signoff-20, signoff-19 |
| hold, functional, slow / typical / fast | at least 0 | +0.191 / +0.099 / +0.041 ns | +0.089 / +0.083 / +0.027 ns; shift +0.055 ns | +0.153 / +0.114 / +0.025 ns | +0.246 / +0.118 / +0.028 ns; shift +0.028 ns | signoff-20, signoff-19 |
| clock insertion / skew at slow (own report) | at most 3.0 ns, within 0.7 ns | rx 2.744 / 0.601 ns | rx 2.855 / 0.690, tx 2.418 / 0.603, ring 1.796 / 0.188 ns | rx 2.728 / 0.581 ns | rx 2.755 / 0.642, tx 2.316 / 0.522, ring 2.068 / 0.390 ns | own clock report in signoff-20's and signoff-19's `make` runs |
| clock insertion / skew, typical and fast | as above | | typical rx 1.789 / 0.407, tx 1.536 / 0.381; fast rx 1.209 / 0.271, tx 1.041 / 0.257 ns | | typical rx 1.743 / 0.384, tx 1.481 / 0.330; fast rx 1.214 / 0.275, tx 1.009 / 0.220 ns | the same |
| port skew | sign-off's limits | 0.313 ns | 0.368 ns | 0.246 ns | 0.286 ns | signoff-20, signoff-19 |
| static IR drop | at most 3% | 0.243% | 0.186% (2.232 mV) | 0.151% | 0.276% (3.309 mV) | signoff-20, signoff-19 |
| coverage, mutants | 90%; 85% / 70% | 99.8% / 98.2%; 30 / 20 of 30 / 20 | 99.8% / 98.2%; all caught | 99.84% / 98.42%; all caught | 99.84% / 98.42%; all caught | signoff-20, signoff-19 |

The recovery: ties on flops without reset and other tied cell inputs are
shared among up to eight neighbours within 20 um (7baf29c; 8,013 to 4,377
ties in the base), the clock tree's leaves of flops take `sg13g2_buf_4`
(`sg13g2_buf_8` where a flop would become the clock's latest, 79ace40) in
place of the root's `sg13g2_buf_16`, the setup margin of the repair stages
is 0.15 ns, the ECO and fix stages check their incremental route
(bde83c2), and the fix stage sizes up the leaf behind a clock's latest sink
while its skew is within 30 ps of 0.7 ns (9201b68). No RTL changed.

## RTL freeze

The RTL was frozen at commit de7ebcb. Two changes came after the freeze,
each for a review finding, and the layout runs since start from them:

| commit | change | reason |
|---|---|---|
| 01110d3 | Each domain's flops are reset through its own synchronizer only. The line buffers and the back-channel FIFO are emptied through a four-phase reset handshake (`rpt_link_reset`), `bci_ready` changes on `tx_clk` edges only, and back-channel words lost to an rx reset are counted in `TX_DROPS` (0x14). | SR-2 and NF-4: a reset of one domain changed the other domain's live flops between its clock edges |
| 01110d3 | The ring clears its copy of a domain's status while that domain is in reset, and the held status has no reset. | NF-6 and NF-7: a status read during or just after an rx reset returned a stale value or zero depending on the last capture's toggle |

The final revision's drop (frame signature) is a patch in `eco/final/` on
top of this RTL; the base's sources stay as they are.

## What is open

- Antennas by a stricter reading than sign-off's: the kit's antenna deck
  with a diode counted only where it joins the gate by the layers built so
  far (`make antenna-strict`, after the sign-off command's help) finds, in
  the base's GDS, an `sg13g2_o21ai_1` input at a ratio of 200.3, and in the
  final revision's four cell inputs at 200.2 to 200.6, all on Metal4,
  against 200. They are within the 220 that the help lets stand and are not
  fixed. Sign-off's antenna check passes both layouts, and the kit's own
  deck is not part of sign-off. The SRAM inputs that this deck marked in
  route-08 and final-04 (up to 261.0) have diodes since 733ffc2
  (route-09.rst).
- The base's setup slack at slow is +0.029 ns (signoff-12), down from
  +0.173 ns before the SRAM input diodes; the path is a chain of
  `sg13g2_buf_1` fanout buffers in the tx gather and was not repaired
  further.
- A `tx_rst_n` or `rx_rst_n` pulse shorter than a `ring_clk` period can
  leave the domain without settings (NF-9): its own settings are cleared,
  but the ring's synchronizer can miss the one or two cycles for which the
  domain's reset synchronizer is low, so no transfer starts, and the ring
  keeps that domain's old status. `make short-reset` fails 92 of 297 cases
  on both revisions (runs/short-reset-01.rst), and the reset_rx, reset_tx
  and reset_ring bench runs, which now include such pulses, stand in
  `signoff/pending` until the RTL of both revisions is changed.
- NF-3 (only two outstanding video packets per buffer are timed for line
  length) stays a listed limit.
- Sign-off's own notes on what it leaves out: equivalence with `scan_en` at
  0 only, SRAMs as black boxes in LVS, DRC and the crossing search, no
  crossing search in shift mode, `rx_rst_n`'s crossing listed with a reason
  and not verified, the crossings' Gray coding left to the bench, no density
  check in DRC, some `LEF58_ENCLOSURE` rules skipped by the router's checker,
  no glitch power.
- The lock check cannot compare in a clean clone (no locked copy beside
  it); it passed for both revisions in signoff-16 and signoff-17 and on its
  own at b20482f in the main checkout.
- The hand-off LEF gives each pin's gate and diffusion area but not the
  metal inside the block (`ANTENNAPARTIALMETALAREA`). The figure at hand,
  the whole net's metal, would overstate it: input port nets such as
  `bci_data[0]` run about 1,600 um on Metal3 along the south edge to their
  buffer, partly on Metal5 jumpers.
- Power and area recovery (release 1.1) met its goals on both revisions
  (table above) without its sequential and buffer parts: no clock gate was
  added to the held ungated flops (22.5 mW of sequential power is as in
  1.0, and a gate needs an RTL change after freeze), the SRAM pins keep a
  tie each, and the chains of `sg13g2_buf_1` were not replanned
  (runs/power-02.rst). The base's `rx_clk` skew at slow is 0.690 ns, 10 ps
  within 0.7 ns, and hold at fast is +0.027 ns (base) and +0.028 ns
  (final).
- The global-route stage lets up to 10 units of overflow through to the
  detailed router, which refuses congested guides (DRT-0352); every run
  so far ended that stage at 0. A whole `make signoff` from a clean clone
  at 9201b68 was not run: route-13 and final-08 reuse a1's stages up to
  the routed database, built from the same flow files (runs/power-02.rst).

## Release

**Release 1.0: the design and flow of commit 733ffc2, with the bench of
d3f6e5f.** At 733ffc2 `make signoff NUM_THREADS=6` in a clean clone gave
`SIGNOFF PASS nipissing_rpt` (signoff-12) and `SIGNOFF PASS
nipissing_rpt_final` (signoff-13), every own check passed on both layouts,
and the frozen-outline comparison of the two passed. The lock check passed
for both revisions in the main checkout (signoff-10, signoff-11, and again
on its own at the release's last commit). d3f6e5f adds one check to the
bench, which no layout stage reads; the bench, coverage, gate-level
simulation and mutant checks ran again on it against the same layouts
(signoff-14, signoff-15). The commits after it change only the records and
the documents. The open items above stand with the release. The released
design stays buildable: `make signoff` rebuilds both revisions from the
committed files.

**Release 1.0.1: commit b20482f, the design and flow of 733ffc2 with the
bench of 17ab76d.** The bench top `nipissing_rpt_bench` adds the settings
check that kills mutant 18, and CI keeps the final revision's lock, design
and bench checks only. The layouts of 733ffc2, built again (route-11,
final-07), passed whole sign-off runs at 805c8fc beside the locked limits:
`SIGNOFF PASS nipissing_rpt` (signoff-16, 30 passed) and `SIGNOFF PASS
nipissing_rpt_final` (signoff-17, 31 passed), with every recorded figure
unchanged. The commits between 805c8fc and b20482f add the power report,
records and documents, and an attempt at power recovery that b20482f takes
off again. b20482f changes no RTL, constraint or flow script of 733ffc2;
design.json differs in its bench entries only, and synthesis, which reads
it, gives the same netlist again. The commits
after b20482f change only the records and the documents.

**Release 1.1: commit 9201b68, the design of 733ffc2 with the bench of
17ab76d and the recovery flow.** `SIGNOFF PASS nipissing_rpt` (signoff-20,
route-13, 29 passed, goals included) and `SIGNOFF PASS nipissing_rpt_final`
(signoff-19, final-08, 30 passed, goals included), every own check passed
on both layouts and the frozen-outline comparison of the two passed. The
lock check passed in both runs. The commits after 9201b68 change only the
records and the documents. Release 1.0 (733ffc2) and 1.0.1 (b20482f) stay
buildable from their commits.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Icarus
Verilog, Verilator, KLayout and the IHP SG13G2 PDK with its OpenROAD flow
platform (`$PDK_ROOT`, `$FLOW_HOME`), and the installed `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/nipissing_rpt.toml` counts as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs, six at a
time with a fixed thread split, the base's sign-off lock, design, bench,
coverage and mutant checks, the final revision's lock, design and bench
checks, the unit benches of both, the four-state reset check in Icarus,
the base's flow through placement and scan stitching, the constraint and
floorplan checks (each with a case that must fail), and `signoff run
--early` on the placed database. The final revision's coverage and mutants
moved to `make signoff`, whose whole sign-off run covers them, because
their Verilator builds made CI take 85 to 125 minutes. On a clean clone of
b20482f with an empty HOME on an idle 15-core machine, `.ci/run` took 14.7
minutes and exited 0; its critical path is the final revision's bench
build, one large C++ unit compiled by a single process (runs/ci-01.rst).

The layouts and sign-off runs recorded here used `NUM_THREADS=6`:
`make signoff NUM_THREADS=6 SIGNOFF_FLAGS=--record` builds both revisions
from the committed files and signs them off. It runs the two revisions side
by side, as two jobs of NUM_THREADS threads each (12 threads in all at 6),
since the final revision's layout needs only the base's power-grid
database, and last compares the two final databases' frozen outline. In the
clean clone of route-10 it took 3 hours 19 minutes on a 15-core machine:
1 hour 33 minutes of layout and 29 minutes of sign-off for the base, 1
hour 40 minutes of layout and 93 minutes of sign-off for the final
revision. A stage
reruns only when the content of its inputs changes, so the thread count
must stay the same from start to end.

| command | what it does |
|---|---|
| `make flow` | synthesis to scan stitching, a database after each stage in `build/nipissing_rpt/` |
| `make cts grt route eco fix fill final` | the later stages, each from the database of the one before, to `final.gds`; `eco` is the post-route ECO on the routed database (`10_eco.odb`): extraction, repair, and a whole detailed route again; `fix` repairs what that route left, in two rounds that each route only the nets they touch (`10_fix.odb`) |
| `make signoff` | for both revisions side by side: the layout to GDS, the hand-off views, the whole `signoff run`, the project's own checks; then the frozen-outline comparison |
| `make views` | GDS, database, abstract LEF, netlist, SPEF and Liberty for each corner, SDC for each mode, in `build/nipissing_rpt/views/` |
| `make final-src` | the final revision's sources: the base's with `eco/final/*.patch` applied, in `build/final/src/` |
| `make final-flow final-cts final-grt final-route final-layout final-views` | the final revision's stages in `build/final/nipissing_rpt/`, from the base's `5_pdn.odb` |
| `make base-signoff`, `make final-signoff` | one revision's layout, views, whole `signoff run` (`signoff/nipissing_rpt.toml`, `signoff/nipissing_rpt_final.toml`) and own checks |
| `make final-compare-frozen` | outline, pins, macros and power grid of the two revisions' final databases |
| `make unit`, `make final-unit` | the unit benches of each revision |
| `make clock-report` | clock insertion and skew over flops and SRAM clock pins, at the slow, typical and fast corners |
| `make scan-shift` | a pattern through every scan chain of the final netlist, in Icarus |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make check-final` | the floorplan targets and the 49% utilization on the routed layout (reported only for the final revision) |
| `make antenna-strict`, `make final-antenna-strict` | the kit's antenna deck made stricter (a diode counts only where the layers so far join it), run on the final GDS and summarized by gate; a report, not part of sign-off |
| `make power-sources` | the IR feed points in `signoff/nipissing_rpt.power.toml` (generated) |
| `make power-report` | power by class, clock tree, unit, clock gate and buffer origin on the workload activity of a sign-off run (`POWER_DB`, `POWER_RUN`; `make power-report-bad` must reject a workload without activity) |
| `make short-reset`, `make final-short-reset` | resets of 0.5 ns and of one and two cycles of each domain at 16 phases and during a settings transfer, each with an access in the first cycle after it; a listed miss (NF-9) that fails until the RTL is changed, not part of CI |
| `make synth MERGE_DEPTH=8` | another merge-queue depth (8 to 32, 16 by default) |

Each own check has a `-bad` target that must see it fail. A stage reruns when
the content of its inputs changes, `NUM_THREADS` included, so a run keeps
one thread count from start to end. `build/` may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the base revision's RTL, one module per file |
| `eco/final/` | the final revision's drop: RTL, model, unit bench and four-state bench as a patch, and its make rules |
| `tb/`, `model/` | the top-level testbench and the reference model |
| `tests/unit/` | unit benches; `tests/xcheck/` the four-state check; `tests/scan/` the scan shift check; `tests/cases/` inputs that checks must reject |
| `constraints/` | SDC by mode and interface, shared by both revisions |
| `flow/` | one script per stage: synthesis, floorplan, pins, scan, power grid, placement, clock tree, global route, detailed route, post-route ECO, fill, final, views |
| `scripts/` | the constraint, floorplan, clock, region, power-feed, frozen-outline, worst-path and picture scripts |
| `signoff/` | sign-off configuration of both revisions, locked limits, IR feed points and open items |
| `doc/` | specification, interface, units, floorplan, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
