#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAIN_CLOCKS = {0: "rx_clk", 1: "rx_clk", 2: "rx_clk", 3: "rx_clk", 4: "rx_clk",
                5: "tx_clk", 6: "tx_clk", 7: "ring_clk"}
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq?_\d+\s", re.MULTILINE)
REPORT_LINE = re.compile(r"(\d+) (\S+) (\d+) (\S+) (\S+)")
RESULT_LINE = re.compile(r"^chain (\d+) (\S+) length (\d+): (.*)$", re.MULTILINE)
TESTS = Path(__file__).resolve().parent.parent
RUN_TIMEOUT = 900


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout=RUN_TIMEOUT):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s, see {log}")


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.fullmatch(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, clock, length = int(match[1]), match[2], int(match[3])
        if chain not in CHAIN_CLOCKS or chain in chains:
            fail(f"{path}:{number}: unexpected or repeated chain {chain}")
        if clock != CHAIN_CLOCKS[chain]:
            fail(f"{path}:{number}: chain {chain} is on {clock}, not on {CHAIN_CLOCKS[chain]}")
        if length < 1:
            fail(f"{path}:{number}: chain {chain} is empty")
        chains[chain] = (clock, length)
    if sorted(chains) != sorted(CHAIN_CLOCKS):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to 7")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    start = time.monotonic()

    # INPUTS
    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"no {path}")
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [TESTS / "xcheck/sg13g2_slgcp_1.v", sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", args.netlist,
               TESTS / "scan/nipissing_rpt_scan_tb.sv"]
    for path in [liberty] + sources:
        if not path.is_file():
            fail(f"no {path}")
    chains = read_chains(args.chains)
    args.out.mkdir(parents=True, exist_ok=True)

    # FLOP COUNT
    flops = len(SCAN_FLOP.findall(args.netlist.read_text()))
    chained = sum(length for _, length in chains.values())

    # CELL MODELS
    # The kit's flop primitives update Q in the same step as the clock, so a
    # flop deeper in the clock tree takes the new value of its neighbour and a
    # bit is lost. Models built from the Liberty file assign Q nonblocking.
    # read_liberty cannot model the clock gate, which comes from tests/xcheck.
    cells = args.out / "cells.v"
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; opt_clean; "
            f"write_verilog -noattr {cells}"], args.out / "cells.log"):
        fail(f"yosys could not build the cell models, see {args.out}/cells.log")

    # COMPILE
    simulation = args.out / "scan.vvp"
    if run(["iverilog", "-g2012", "-o", str(simulation), "-s", "nipissing_rpt_scan_tb", str(cells)]
           + [str(path) for path in sources], args.out / "compile.log"):
        fail(f"iverilog could not compile, see {args.out}/compile.log")

    # SHIFT
    # Each clock's chains go to one of up to --jobs simulations, balanced by flops.
    clocks = {}
    for chain, (clock, length) in chains.items():
        clocks.setdefault(clock, []).append(chain)
    groups = [[] for _ in range(max(1, min(args.jobs, len(clocks))))]
    load = [0] * len(groups)
    for clock in sorted(clocks, key=lambda name: -sum(chains[c][1] for c in clocks[name])):
        least = load.index(min(load))
        groups[least] += clocks[clock]
        load[least] += sum(chains[c][1] for c in clocks[clock])

    runs = []
    for number, group in enumerate(groups):
        plusargs = []
        for chain in group:
            plusargs += [f"+length{chain}={chains[chain][1]}", f"+clock{chain}={chains[chain][0]}"]
        log = args.out / f"shift_{number}.log"
        try:
            with open(log, "w") as output:
                process = subprocess.Popen(["vvp", "-n", str(simulation)] + plusargs,
                                           stdout=output, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            fail("vvp not found")
        runs.append((process, log, group))

    results = {}
    try:
        for process, log, group in runs:
            code = process.wait(timeout=max(1, RUN_TIMEOUT - (time.monotonic() - start)))
            text = log.read_text()
            if code or "shift done:" not in text:
                fail(f"vvp stopped before the end of the shift (exit {code}), see {log}")
            for match in RESULT_LINE.finditer(text):
                results[int(match[1])] = match[0]
            if sorted(results.keys() & set(group)) != sorted(group):
                fail(f"{log} lacks chains {sorted(set(group) - results.keys())}")
    except subprocess.TimeoutExpired:
        fail(f"the shift ran over {RUN_TIMEOUT} s, see {args.out}")
    finally:
        for process, _, _ in runs:
            if process.poll() is None:
                process.kill()

    # SUMMARY
    for chain in sorted(results):
        print(results[chain])
    print(f"scan flops: {flops} in {args.netlist}, {chained} in {args.chains}")
    failed = [chain for chain in sorted(results) if not results[chain].endswith(", ok")]
    problems = [f"chain {chain}" for chain in failed]
    if flops != chained:
        problems.append(f"{flops} scan flops against {chained} in the chains")
    elapsed = time.monotonic() - start
    if problems:
        fail(", ".join(problems) + f" ({elapsed:.0f} s)")
    print(f"SCAN PASS: {len(results)} chains, {chained} flops shifted ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
