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

![placed base revision, run place-02](runs/place-02.png)

This is the base revision. **It is not signed off**: the design is placed
and has been through a trial clock tree, but it is not routed, and no whole
`signoff run` has been made.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| `rx_clk` setup, slow corner | 115 MHz (8.695 ns), slack >= 0 | +0.652 ns at placement, ideal clocks | place-02, 144bfef |
| `tx_clk` setup, slow corner | 115 MHz (8.695 ns), slack >= 0 | +0.861 ns at placement, ideal clocks | place-02, 144bfef |
| setup after the tree | slack >= 0 | -0.199 ns (TNS -1.04 ns) after repair; +0.022 ns at the global-route estimate | grt-03 reference, fe00b2b |
| hold, both corners | slack >= 0 | +0.050 ns after the tree and repair, -0.61 ns at the global-route estimate (not yet understood) | grt-03 reference, fe00b2b |
| throughput | 14.7 Gb/s each side | rx 14.745 Gb/s, tx 14.723 Gb/s | bench workload, 144bfef |
| local latency | at most 7 `rx_clk` cycles | 5 cycles | bench latency, 144bfef |
| cells | about 30,000 | 29,956 logic cells at `MERGE_DEPTH` 16 (36,345 with buffers, ties and macros) | synth-01, 144bfef |
| utilization | 49% at freeze | 40.3% at placement, sized so that the cells after tree and repair fill 48.7% (core 2403.84 x 1602.72 um) | place-02, cts-01 |
| clock insertion, skew | at most 3.0 ns, within 0.7 ns | tx 2.438 / 0.660 ns: met; rx 3.281 / 1.099 ns: missed (slow corner) | grt-04, fe00b2b |
| global route | no overflow | 8,708 after the tree with three congestion iterations, most of it vertical over the SRAMs: missed | grt-03 reference, fe00b2b |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS | clean | not run | |
| coverage | 90% of lines and branches | 99.8% of lines, 98.2% of branches | place-02 (CI), 144bfef |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | mutants-02, e8e04de |

## What is closed and what is open

Closed: the specification and interface documents, the full-size RTL of
every unit, the self-checking testbench (twelve runs, all pass, with the
coverage and mutant bars met), the constraints for the `func` and `shift`
modes, and the flow through placement with eight stitched scan chains, which
meets setup at placement. Open: global routing, which still overflows where the
tx read data crosses the SRAMs; the clock tree's insertion and skew; detailed
routing, GDS and the whole sign-off run; and the cases listed as open in
`doc/design_review.rst` (SR-2, NF-3, NF-4). RTL freeze has not been declared,
and the outline is sized provisionally from cts-01.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
KLayout and the IHP SG13G2 PDK with its OpenROAD flow platform (`$PDK_ROOT`,
`$FLOW_HOME`), and the installed `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run signoff/nipissing_rpt.toml`
counts as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
lock, design, bench, coverage and mutant checks, the four-state reset check
in Icarus, the flow through placement and scan stitching, the constraint and
floorplan checks (each with a case that must fail), and `signoff run --early`
on the placed database. It takes about 18 minutes.

| command | what it does |
|---|---|
| `make flow` | synthesis to scan stitching, a database after each stage in `build/nipissing_rpt/` |
| `make cts grt route fill final` | the later stages, each from the database of the one before |
| `make clock-report` | clock insertion and skew over flops and SRAM clock pins, at both corners |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make ci` | the CI checks above |
| `make synth MERGE_DEPTH=8` | another merge-queue depth (8 to 32, 16 by default) |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the top-level testbench and the reference model |
| `tests/unit/` | unit benches; `tests/xcheck/` the four-state check; `tests/cases/` inputs that checks must reject |
| `constraints/` | SDC by mode and interface |
| `flow/` | one script per stage: synthesis, floorplan, pins, scan, power grid, placement, clock tree, routing, fill, final |
| `scripts/` | the constraint, floorplan and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, units, floorplan and design review |
| `runs/` | the run table and a record of each run that decided something |
