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

![placed base revision, run place-01](runs/place-01.png)

This is the base revision. **It is not signed off**: the design is placed,
not yet routed, and the open items stand in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| `rx_clk` setup, slow corner | 115 MHz (8.695 ns), slack >= 0 | +0.924 ns at placement, ideal clocks | place-01, f9ccf7e |
| `tx_clk` setup, slow corner | 115 MHz (8.695 ns), slack >= 0 | -0.636 ns at placement, ideal clocks | place-01, f9ccf7e |
| hold, fast corner | slack >= 0 | not run (-0.521 ns at the slow corner before any repair) | place-01, f9ccf7e |
| throughput | 14.7 Gb/s each side | rx 14.745 Gb/s, tx 14.723 Gb/s | bench workload, f9ccf7e |
| local latency | at most 7 `rx_clk` cycles | 5 cycles | bench latency, f9ccf7e |
| cells | about 30,000 | 29,356 logic cells (35,811 with buffers, ties and macros) | place-01, f9ccf7e |
| utilization | 49% at freeze | 51.6% in the first outline (2291 x 1527 um die) | place-01, f9ccf7e |
| clock insertion, skew | at most 3.0 ns, within 0.7 ns | not run (no clock tree yet) | |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS | clean | not run | |
| mutants | 26 of 30, 14 of 20 | 20 of 30, 13 of 20 | sign-off mutants, f9ccf7e |

## What is closed and what is open

Closed: the specification and interface documents, the full-size RTL of
every unit, the self-checking testbench (eleven runs, all pass), the
constraints for the `func` and `shift` modes, and the flow through placement
with eight stitched scan chains. Open: the re-framer's long path on `tx_clk`,
the surviving mutants, the clock tree, routing, GDS and the whole sign-off run,
the outline at freeze, and the cases listed as open in `doc/design_review.rst`.
RTL freeze has not been declared.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
KLayout and the IHP SG13G2 PDK with its OpenROAD flow platform (`$PDK_ROOT`,
`$FLOW_HOME`), and the installed `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run signoff/nipissing_rpt.toml`
counts as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
lock, design, bench and mutant checks, the flow through placement and scan
stitching, the constraint and floorplan checks (each with a case that must
fail), and `signoff run --early` on the placed database.

| command | what it does |
|---|---|
| `make flow` | synthesis to scan stitching, a database after each stage in `build/nipissing_rpt/` |
| `make ci` | the CI checks above |
| `make synth MERGE_DEPTH=8` | another merge-queue depth (8 to 32, 16 by default) |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the top-level testbench and the reference model |
| `tests/unit/` | unit benches; `tests/cases/` inputs that checks must reject |
| `constraints/` | SDC by mode and interface |
| `flow/` | synthesis, floorplan, pins, scan, power grid and placement scripts |
| `scripts/` | the constraint, floorplan and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, units, floorplan and design review |
| `runs/` | the run table and a record of each run that decided something |
