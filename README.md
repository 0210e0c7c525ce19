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

![routed base revision, run route-01](runs/route-01.png)

This is the base revision. **It is not signed off.** The first full pass is
routed to GDS and has had a whole `signoff run` (signoff-01: `SIGNOFF FAIL`,
every miss listed in `signoff/pending`). The RTL is frozen, and the outline is
sized; the flow now builds the frozen outline, which has not been routed yet.

## Targets and results

Figures from signoff-01 are `signoff run signoff/nipissing_rpt.toml` on the
routed layout of route-01 (424 rows).

| target | specification | measured | run, commit |
|---|---|---|---|
| `rx_clk`, `tx_clk` setup, slow corner | 115 MHz (8.695 ns), slack >= 0 | -0.141 ns, 3 of 15,256 endpoints (re-framer gather); shift mode +0.115 ns | signoff-01, c679e68 |
| hold, every corner | slack >= 0 | -0.112 ns at fast, 14 endpoints (SRAM address and data inputs); -0.052 ns at typical | signoff-01, c679e68 |
| throughput | 14.7 Gb/s each side | rx 14.745 Gb/s, tx 14.723 Gb/s | signoff-01 bench |
| local latency | at most 7 `rx_clk` cycles | 5 cycles | signoff-01 bench |
| cells | about 30,000 | 29,956 logic cells at `MERGE_DEPTH` 16; 48,495 placed with tree, repair, ties and diodes | signoff-01 |
| clock insertion, skew (flops and SRAM pins) | at most 3.0 ns, within 0.7 ns, every corner | routed and extracted, slow: rx 2.701 / 0.735 ns, tx 3.161 / 1.034 ns (missed, latest at SRAM clock pins); fast: met. Placement estimate met (rx 2.830 / 0.578, tx 2.818 / 0.654) | signoff-01 own script; cts-03, f756355 |
| clock-pin slew at typical | at most 150 ps (sign-off) | 169.6 ps on 4 ring_clk pins | signoff-01 |
| port skew | registers on port paths within 300 ps of the mean | 0.325 ns | signoff-01 |
| global route | no overflow | 0 (second route, 50 iterations) | route-01, 8dee674 |
| DRC | clean | router 0 markers; KLayout 528 NW.b1 markers between back-to-back SRAMs, fixed in the frozen outline (2.0 um gap) | signoff-01 |
| LVS | clean | pass (SRAMs as the kit's black boxes) | signoff-01 |
| antennas | none | 18 nets after the detailed route (the global route's repair had left none) | signoff-01 |
| static IR drop | at most 3% per rail | 0.19% (2.28 mV), fed at 352 and 320 crossings with the chip's straps | signoff-01 |
| power | | 64.4 mW at typical, bench workload | signoff-01 |
| utilization | 49% at freeze | 47.1% in the 424-row pass; the frozen 420-row outline gives 48.9% for the same cells | route-01, signoff-01 |
| outline | 1.5 : 1 rectangle | die 2404.32 x 1602.72 um = 3.853 mm2 (core 2381.28 x 1587.60 um), frozen | doc/floorplan.rst |
| coverage | 90% of lines and branches | 99.8% of lines, 98.2% of branches | signoff-01 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | signoff-01 |
| scan shift | every chain shifts | 8 chains, 7,236 flops, pass | signoff-01 own script |

## RTL freeze

The RTL is frozen at commit de7ebcb (its last change; the bench last changed
at e8e04de), declared with the commit that records signoff-01. A later RTL
change needs a reason from a report, a review or a failing test.

## What is open

- Setup, hold, electrical (slew and capacitance on long nets, port
  buffers), antennas and the ring clock's pin slew in signoff-01, and the
  clock insertion and skew on the routed tree. The global-route stage now
  repairs with margins taken from signoff-01 and the placement buffers the
  ports; neither has been routed yet. An ECO stage on the routed database
  was tried and did not route (route-01), so no ECO stage is in the flow.
- The frozen outline (420 rows, 2.0 um between back-to-back SRAMs, regions
  split 3.58 : 1) is placed (setup -2.25 ns before the tree's repair,
  place-04) and through the clock tree (-0.364 ns after repair, tx_clk skew
  0.746 ns on the estimate, route-02). Its global route stopped at 123 units
  of overflow after the hold repair added 900 buffers at the SRAM write
  inputs (route-02), so it is not routed.
- `runs/signoff.csv` holds no recorded figures yet (the `record` check).
- The cases open in `doc/design_review.rst` (SR-2, NF-3, NF-4).

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Icarus
Verilog, Verilator, KLayout and the IHP SG13G2 PDK with its OpenROAD flow
platform (`$PDK_ROOT`, `$FLOW_HOME`), and the installed `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/nipissing_rpt.toml` counts as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
lock, design, bench, coverage and mutant checks, the four-state reset check
in Icarus, the flow through placement and scan stitching, the constraint and
floorplan checks (each with a case that must fail), and `signoff run --early`
on the placed database. It takes about 18 minutes.

| command | what it does |
|---|---|
| `make flow` | synthesis to scan stitching, a database after each stage in `build/nipissing_rpt/` |
| `make cts grt route fill final` | the later stages, each from the database of the one before, to `final.gds` |
| `make signoff` | the layout to GDS, the hand-off views, the whole `signoff run` and the project's own checks |
| `make views` | abstract LEF, netlist, SPEF and Liberty for each corner, SDC for each mode, GDS, in `views/` |
| `make clock-report` | clock insertion and skew over flops and SRAM clock pins, at both corners |
| `make scan-shift` | a pattern through every scan chain of the final netlist, in Icarus |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make check-final` | the floorplan targets and the 49% utilization on the routed layout |
| `make power-sources` | the IR feed points in `signoff/nipissing_rpt.power.toml` (generated) |
| `make compare-frozen BASE_DB=...` | outline, pins, macros and power grid of the final revision against the base |
| `make synth MERGE_DEPTH=8` | another merge-queue depth (8 to 32, 16 by default) |

Each own check has a `-bad` target that must see it fail. A stage reruns when
the content of its inputs changes. `build/` may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the top-level testbench and the reference model |
| `tests/unit/` | unit benches; `tests/xcheck/` the four-state check; `tests/scan/` the scan shift check; `tests/cases/` inputs that checks must reject |
| `constraints/` | SDC by mode and interface |
| `flow/` | one script per stage: synthesis, floorplan, pins, scan, power grid, placement, clock tree, global and detailed routing, fill, final, views |
| `scripts/` | the constraint, floorplan, clock, region, power-feed, frozen-outline and picture scripts |
| `signoff/` | sign-off configuration, locked limits, IR feed points and open items |
| `doc/` | specification, interface, units, floorplan, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |
