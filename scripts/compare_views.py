#!/usr/bin/env python3
"""Compares two releases' hand-off views: the abstract's pins and each timing
arc of the timing models, corner by corner.

usage: compare_views.py OLD_VIEWS NEW_VIEWS [--design NAME] [--threshold NS]
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"no {path}")
    return path.read_text()


# ABSTRACT
def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        shapes = re.findall(r"^\s*(LAYER \S+|RECT [^;]+;)", body, re.M)
        pins[name] = shapes
    if not pins:
        fail("no PIN in the abstract")
    return pins


def lef_size(text):
    match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    if not match:
        fail("no SIZE in the abstract")
    return match.groups()


# TIMING MODEL
# Arcs are keyed by pin, related pin, timing type and table; a table's value
# is the list of its numbers.
def liberty_arcs(text):
    arcs = {}
    pin = None
    arc = None
    table = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\)", line):
            arc = {"related_pin": None, "timing_type": None, "tables": {}}
            arcs.setdefault(pin, []).append(arc)
            continue
        if arc is None:
            continue
        match = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?;', line)
        if match:
            arc[match.group(1)] = match.group(2)
            continue
        match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", line)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'\s*values\("([^)]*)"\)', line)
        if match and table:
            arc["tables"][table] = [float(v) for v in match.group(1).replace('"', "").split(",")]
            table = None
    keyed = {}
    for pin_name, pin_arcs in arcs.items():
        for arc in pin_arcs:
            for table, values in arc["tables"].items():
                keyed[(pin_name, arc["related_pin"], arc["timing_type"], table)] = values
    if not keyed:
        fail("no timing arc in the model")
    return keyed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--design", default="nipissing_rpt")
    parser.add_argument("--threshold", type=float, default=0.001)
    args = parser.parse_args()

    old_lef = read(args.old / f"{args.design}.lef")
    new_lef = read(args.new / f"{args.design}.lef")
    old_pins = lef_pins(old_lef)
    new_pins = lef_pins(new_lef)
    size_same = lef_size(old_lef) == lef_size(new_lef)
    changed_pins = sorted(p for p in set(old_pins) | set(new_pins) if old_pins.get(p) != new_pins.get(p))
    print(f"abstract: {len(new_pins)} pins, size {'unchanged' if size_same else 'CHANGED'}, "
          f"{len(changed_pins)} pins changed{': ' + ', '.join(changed_pins[:10]) if changed_pins else ''}")

    moved_total = 0
    for corner in ("slow", "typ", "fast"):
        old_arcs = liberty_arcs(read(args.old / f"{args.design}_{corner}.lib"))
        new_arcs = liberty_arcs(read(args.new / f"{args.design}_{corner}.lib"))
        missing = sorted(set(old_arcs) ^ set(new_arcs))
        moved = []
        for key in sorted(set(old_arcs) & set(new_arcs)):
            old_values, new_values = old_arcs[key], new_arcs[key]
            if len(old_values) != len(new_values):
                moved.append((key, float("nan")))
                continue
            delta = max((n - o for o, n in zip(old_values, new_values)), key=abs)
            if abs(delta) >= args.threshold:
                moved.append((key, delta))
        moved_total += len(moved) + len(missing)
        print(f"{corner}: {len(new_arcs)} tables, {len(moved)} moved by {args.threshold * 1000:.0f} ps or more, "
              f"{len(missing)} only in one release")
        for key in missing:
            print(f"  only in {'new' if key in new_arcs else 'old'}: {key[0]} from {key[1]} {key[2]} {key[3]}")
        for (pin, related, kind, table), delta in sorted(moved, key=lambda item: -abs(item[1])):
            print(f"  {pin} from {related} {kind} {table}: {delta * 1000:+.1f} ps")
    print(f"VIEWS COMPARED: {'pins unchanged' if not changed_pins and size_same else 'pins CHANGED'}, "
          f"{moved_total} arc tables moved or added")


if __name__ == "__main__":
    main()
