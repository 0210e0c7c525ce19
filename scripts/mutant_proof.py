#!/usr/bin/env python3
"""Proves that a mutant with one reset assignment deleted equals the RTL at
the ports of a module. Both copies run from a reset with shared inputs, and
every output and register but the mutated one must stay equal; the mutated
register may differ only where the invariants allow.

usage: mutant_proof.py --top TOP --module MODULE --delete LINE --register PATH
                       --invariant EXPR ... --out DIR [--assume EXPR ...] RTL_FILE ...
"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"PROOF FAIL: {message}")
    sys.exit(1)


def run(command, cwd, log, timeout):
    # sby stops its solvers itself on SIGTERM, but not on SIGKILL.
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.terminate()
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            fail(f"{command[0]} ran past {timeout} s, see {log}")


def rename_module(text, old, new, path):
    pattern = re.compile(rf"^module {old}\b", re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"{path} does not declare module {old} exactly once")
    return pattern.sub(f"module {new}", text)


def make_mutant(args, source, files):
    by_module = {}
    for path in files:
        for name in re.findall(r"^module (\w+)", path.read_text(), re.M):
            by_module[name] = path
    for name in (args.top, args.module):
        if name not in by_module:
            fail(f"no RTL file declares module {name}")

    text = by_module[args.module].read_text()
    lines = text.splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if line.rstrip("\n") == args.delete]
    if len(hits) != 1:
        fail(f"'{args.delete}' stands {len(hits)} times in {by_module[args.module].name}, not once")
    del lines[hits[0]]
    mutant = rename_module("".join(lines), args.module, f"{args.module}_mutant", by_module[args.module])
    mutant_files = [source / f"{args.module}_mutant.sv"]
    mutant_files[0].write_text(mutant)

    if args.top != args.module:
        top = rename_module(by_module[args.top].read_text(), args.top, f"{args.top}_mutant", by_module[args.top])
        instance = re.compile(rf"^(\s*){args.module}(\s+u_\w+)", re.M)
        if len(instance.findall(top)) != 1:
            fail(f"{args.top} does not instantiate {args.module} exactly once")
        top = instance.sub(rf"\g<1>{args.module}_mutant\g<2>", top)
        mutant_files.append(source / f"{args.top}_mutant.sv")
        mutant_files[1].write_text(top)
    print(f"mutant: line {hits[0] + 1} of {by_module[args.module].name} deleted: {args.delete.strip()}")
    return mutant_files


def read_design(args, work, files):
    names = " ".join(str(path) for path in files)
    script = work / "ports.ys"
    script.write_text(
        f"read_slang {names} --top {args.top}\n"
        f"prep -top {args.top}\n"
        "write_json ports.json\n"
        "flatten\n"
        f"select -write registers.txt t:*dff* t:*dlatch* %co:+[Q] w:* %i\n"
    )
    if run(["yosys", "-q", "-s", script.name], work, work / "ports.log", 600) != 0:
        fail(f"yosys could not read the design, see {work / 'ports.log'}")
    design = json.loads((work / "ports.json").read_text())
    ports = design["modules"][args.top]["ports"]
    registers = []
    for line in (work / "registers.txt").read_text().split():
        name = line.split("/", 1)[1].removeprefix("$driver$")
        if name.startswith("$"):
            fail(f"flop output {name} has no name to compare")
        registers.append(name)
    if args.register not in registers:
        fail(f"register {args.register} is not among the flops of {args.top}")
    return ports, registers


def write_harness(args, work, ports, registers):
    inputs = []
    wires = []
    connections_gold = []
    connections_mutant = []
    outputs = []
    for name, port in ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "input":
            inputs.append(f"  input  logic {vector}{name}")
            connections_gold.append(f".{name}({name})")
            connections_mutant.append(f".{name}({name})")
        else:
            wires.append(f"  logic {vector}gold_{name};")
            wires.append(f"  logic {vector}mutant_{name};")
            connections_gold.append(f".{name}(gold_{name})")
            connections_mutant.append(f".{name}(mutant_{name})")
            outputs.append(name)

    body = ["module formal_harness ("]
    body.append(",\n".join(inputs))
    body += [");", ""]
    body += wires
    body += ["", f"  {args.top} gold ({', '.join(connections_gold)});"]
    body += [f"  {args.top}_mutant mutant ({', '.join(connections_mutant)});", ""]
    body += ["  logic started = 1'b0;", "", "  always_ff @(posedge clk) begin", "    started <= 1'b1;", "  end", ""]
    body += ["  always_comb begin", f"    if (!started) assume (!{args.reset});"]
    for expression in args.assume:
        body.append(f"    assume ({expression});")
    for name in outputs:
        body.append(f"    assert (gold_{name} == mutant_{name});")
    for name in registers:
        if name != args.register:
            body.append(f"    if (!started) assume (gold.{name} == mutant.{name});")
            body.append(f"    assert (gold.{name} == mutant.{name});")
    for expression in args.invariant:
        body.append(f"    assert ({expression});")
    body += ["  end", "", "endmodule", ""]
    (work / "formal_harness.sv").write_text("\n".join(body))
    return len(outputs), len(registers) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--delete", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--invariant", action="append", required=True)
    parser.add_argument("--assume", action="append", default=[])
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--engine", choices=["smtbmc yices", "smtbmc z3", "abc pdr"], default="smtbmc yices")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    work = Path(args.out).resolve()
    shutil.rmtree(work, ignore_errors=True)
    source = work / "src"
    source.mkdir(parents=True)
    files = []
    for name in args.rtl:
        path = Path(name)
        if not path.is_file():
            fail(f"{name} is missing")
        files.append(Path(shutil.copy(path, source / path.name)))

    mutant_files = make_mutant(args, source, files)
    ports, registers = read_design(args, work, files)
    outputs, compared = write_harness(args, work, ports, registers)
    print(f"harness: {outputs} outputs and {compared} registers compared, invariant on {args.register}")

    names = " ".join(path.name for path in files + mutant_files)
    (work / "proof.sby").write_text(
        "[options]\n"
        "mode prove\n"
        f"depth {args.depth}\n"
        "multiclock on\n"
        "\n[engines]\n"
        f"{args.engine}\n"
        "\n[script]\n"
        f"read_slang {names} formal_harness.sv --top formal_harness\n"
        "prep -top formal_harness\n"
        "flatten\n"
        "setundef -anyseq t:$aldff\n"
        "setundef -zero\n"
        + ("memory_map\ntechmap\nopt -fast\nsetundef -zero\n" if args.engine == "abc pdr" else "")
        +
        "\n[files]\n"
        + "".join(f"src/{path.name}\n" for path in files + mutant_files)
        + "formal_harness.sv\n"
    )
    run(["sby", "-f", "proof.sby"], work, work / "sby.log", args.timeout)
    log = (work / "sby.log").read_text()
    summary = [line for line in log.splitlines() if "summary:" in line or "DONE" in line]
    print("\n".join(summary[-6:]))

    if "DONE (PASS" in log:
        print(f"PROOF PASS: the mutant of {args.register} equals the RTL at the ports of {args.top}")
        return
    if "DONE (FAIL" in log and "[basecase]" in log:
        fail(f"counterexample from reset, see {work / 'sby.log'}")
    if "FAIL for induction" in log:
        fail(f"the induction step failed, see {work / 'sby.log'}")
    fail(f"the proof did not finish, see {work / 'sby.log'}")

if __name__ == "__main__":
    main()
