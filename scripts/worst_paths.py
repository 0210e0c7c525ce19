#!/usr/bin/env python3
"""python3 scripts/worst_paths.py RUN_FOLDER [--run NAME]

RUN_FOLDER is a sign-off run's out folder (build/signoff-runs/full or
build/signoff-runs/final). Prints the worst functional setup path at the
slow corner, the worst hold path at the fast corner and the worst path of
each path group, as reStructuredText list-tables.
"""
import json
import math
import re
import sys
from pathlib import Path

MODE = "func"
SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
SHOWN_CELLS = 16


class ReportError(Exception):
    pass


# REPORT PARSING

def parse_row(text, where):
    tokens = text.split()
    numbers = []
    while tokens and re.fullmatch(r"-?\d+(\.\d+)?", tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if not numbers:
        raise ReportError(f"{where}: no delay or time in '{text.strip()}'")
    edge = None
    if tokens and tokens[0] in ("^", "v"):
        edge = tokens.pop(0)
    if not tokens:
        raise ReportError(f"{where}: no description in '{text.strip()}'")
    description = " ".join(tokens)
    delay = numbers[-2] if len(numbers) >= 2 else None
    return {"delay": delay, "time": numbers[-1], "edge": edge, "text": description}


def split_blocks(lines, name):
    blocks = []
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"{name}:{current[0][0]}: path ends without a slack line")
            current = []
        if current is None:
            if line.strip() and not line.startswith("[WARNING"):
                raise ReportError(f"{name}:{number}: text outside a path: '{line.strip()}'")
            continue
        current.append((number, line))
        if re.search(r"slack \((MET|VIOLATED)\)\s*$", line):
            blocks.append(current)
            current = None
    if current is not None:
        raise ReportError(f"{name}:{current[0][0]}: path ends without a slack line (report cut short?)")
    if not blocks:
        raise ReportError(f"{name}: no path in the report")
    return blocks


def header_field(block, label, name):
    for index, (number, line) in enumerate(block):
        if line.startswith(label + ":"):
            value = line[len(label) + 1:].strip()
            if index + 1 < len(block) and block[index + 1][1].startswith(" ") and block[index + 1][1].strip().startswith("("):
                value += " " + block[index + 1][1].strip()
            return value
    raise ReportError(f"{name}:{block[0][0]}: path has no {label} line")


def parse_path(block, name):
    start = header_field(block, "Startpoint", name)
    end = header_field(block, "Endpoint", name)
    group = header_field(block, "Path Group", name)
    kind = header_field(block, "Path Type", name)
    start_name = start.split(" (")[0]
    start_is_port = "port" in start[len(start_name):]

    sections = {"arrival": [], "required": []}
    section = None
    arrival = required = slack = None
    for number, line in block:
        where = f"{name}:{number}"
        stripped = line.strip()
        if stripped.startswith("Fanout"):
            continue
        if stripped.startswith("-----"):
            if section is None and arrival is None:
                section = "arrival"
            continue
        if section is None or not stripped:
            continue
        row = parse_row(line, where)
        if row["text"] == "data arrival time" and section == "arrival":
            arrival = row["time"]
            section = "required"
        elif row["text"] == "data required time" and section == "required":
            required = row["time"]
            section = "summary"
        elif row["text"].startswith("slack ("):
            slack = row["time"]
        elif section in sections:
            sections[section].append(row)
    if arrival is None or required is None or slack is None:
        raise ReportError(f"{name}:{block[0][0]}: path {start_name} to {end} lacks its arrival, required time or slack")
    expected = required - arrival if kind == "max" else arrival - required
    if abs(expected - slack) > 0.0002:
        raise ReportError(f"{name}:{block[0][0]}: slack {slack} does not follow from required {required} and arrival {arrival}")

    # LAUNCH SIDE
    rows = sections["arrival"]
    launch_edge = next((row["time"] for row in rows if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])), None)
    if start_is_port:
        start_index = next((i for i, row in enumerate(rows) if row["text"] == f"{start_name} (in)"), None)
    else:
        start_index = next((i for i, row in enumerate(rows) if row["text"].startswith(start_name + "/")), None)
    if start_index is None:
        raise ReportError(f"{name}:{block[0][0]}: startpoint {start_name} is not on its own path")
    launch_pin = start_index
    if start_is_port:
        launch_pin = max((i for i in range(start_index) if rows[i]["edge"] and "/" in rows[i]["text"]), default=None)
    launch = None
    if launch_edge is not None and launch_pin is not None:
        launch = rows[launch_pin]["time"] - launch_edge
    first_cell = start_index + (1 if start_is_port else 2)
    end_row = rows[-1]
    if not end_row["edge"]:
        raise ReportError(f"{name}:{block[0][0]}: path {start_name} has no endpoint pin before its arrival time")
    cells = []
    for row in rows[first_cell:-1]:
        match = re.fullmatch(r"(\S+)/\S+ \((\S+)\)", row["text"])
        if not match:
            raise ReportError(f"{name}:{block[0][0]}: data path row '{row['text']}' is not a cell pin")
        cells.append((match.group(1), match.group(2), row["delay"]))

    # CAPTURE SIDE
    rows = sections["required"]
    capture_edge = next((row["time"] for row in rows if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])), None)
    capture_pins = [row for row in rows if row["edge"] and "/" in row["text"]]
    capture = None
    if capture_edge is not None and capture_pins:
        capture = capture_pins[-1]["time"] - capture_edge
    check = next((row for row in rows if row["text"].startswith(("library ", "clock gating ", "output external delay"))), None)
    if check is None and not any(row["text"] in ("max_delay", "min_delay") for row in rows):
        raise ReportError(f"{name}:{block[0][0]}: path {start_name} has no setup, hold or output check")
    pessimism = next((row["delay"] for row in rows if row["text"] == "clock reconvergence pessimism"), None)

    return {
        "group": group, "kind": kind, "start": start_name, "start_port": start_is_port,
        "start_cell": None if start_is_port else cell_of(sections["arrival"][start_index]["text"]),
        "end": end_row["text"], "cells": cells,
        "launch": launch, "capture": capture, "pessimism": pessimism,
        "check": check, "arrival": arrival, "required": required, "slack": slack,
    }


def cell_of(text):
    match = re.search(r"\((\S+)\)$", text)
    return match.group(1) if match else None


def read_paths(path, kind):
    if not path.is_file():
        raise ReportError(f"{path}: report missing")
    paths = [parse_path(block, str(path)) for block in split_blocks(path.read_text().splitlines(), str(path))]
    wrong = [p for p in paths if p["kind"] != kind]
    if wrong:
        raise ReportError(f"{path}: path {wrong[0]['start']} is of type {wrong[0]['kind']}, not {kind}")
    return paths


def read_facts(path):
    if not path.is_file():
        raise ReportError(f"{path}: timing facts missing")
    clocks, worst = [], {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) > 1:
            clocks.append(fields[1])
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    return clocks, worst


# TABLES

def ns(value):
    return "" if value is None else f"{value:+.3f}"


def literal(text):
    return f"``{text}``"


def data_path(cells):
    groups = []
    for cell in cells:
        is_buffer = re.search(r"_buf_\d+$", cell[1]) is not None
        if is_buffer and groups and groups[-1][0]:
            groups[-1][1].append(cell)
        else:
            groups.append((is_buffer, [cell]))
    items = []
    for is_buffer, members in groups:
        if is_buffer and len(members) >= 3:
            types = {}
            for member in members:
                types[member[1]] = types.get(member[1], 0) + 1
            kinds = ", ".join(f"{count} {kind}" for kind, count in types.items())
            delay = sum(member[2] for member in members)
            items.append(f"{literal(members[0][0])} to {literal(members[-1][0])} ({kinds}, {delay:.3f} ns)")
        else:
            items.extend(f"{literal(member[0])} ({member[1]})" for member in members)
    if len(items) > SHOWN_CELLS:
        half = SHOWN_CELLS // 2
        items = items[:half] + [f"{len(items) - 2 * half} more"] + items[-half:]
    if not cells:
        return "none"
    total = sum(cell[2] for cell in cells)
    buffers = sum(1 for cell in cells if re.search(r"_buf_\d+$", cell[1]))
    counts = f"{len(cells)} cell{'s' if len(cells) != 1 else ''} ({buffers} buffer{'s' if buffers != 1 else ''})"
    return f"{counts}, {total:.3f} ns: " + ", ".join(items)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (cell if cell else ""))
    return "\n".join(lines)


def describe(path):
    start = literal(path["start"]) + (" (input port)" if path["start_port"] else f" ({path['start_cell']})")
    end_name, _, end_cell = path["end"].partition(" (")
    end = literal(end_name) + (" (output port)" if end_cell.startswith("out") else f" ({end_cell.rstrip(')')})")
    skew = None
    if path["launch"] is not None and path["capture"] is not None:
        skew = path["capture"] - path["launch"]
    check = ""
    if path["check"] is not None:
        check = f"{path['check']['text']} {ns(path['check']['delay'])}"
    return [
        ("path group", path["group"]),
        ("startpoint", start),
        ("endpoint", end),
        ("cells after the startpoint", data_path(path["cells"])),
        ("launch clock arrival (ns)", ns(path["launch"]) or "not timed (path delay)"),
        ("capture clock arrival (ns)", ns(path["capture"]) or "not timed (path delay)"),
        ("skew, capture less launch (ns)", ns(skew)),
        ("reconvergence pessimism (ns)", ns(path["pessimism"])),
        ("check (ns)", check),
        ("data arrival (ns)", f"{path['arrival']:.3f}"),
        ("required (ns)", f"{path['required']:.3f}"),
        ("slack (ns)", ns(path["slack"])),
    ]


def worst_of(paths):
    return min(paths, key=lambda path: path["slack"])


def pick(paths, figure, label):
    matches = [path for path in paths if round(path["slack"], 4) == round(figure, 4)]
    if not matches:
        raise ReportError(f"{label}: no path in the report has the recorded slack {figure:.6f} ns")
    if worst_of(paths)["slack"] < matches[0]["slack"]:
        raise ReportError(f"{label}: the report holds a path worse than the recorded slack {figure:.6f} ns")
    return matches[0]


def main():
    arguments = sys.argv[1:]
    run = None
    if "--run" in arguments:
        position = arguments.index("--run")
        if position + 1 >= len(arguments):
            sys.exit(__doc__)
        run = arguments[position + 1]
        del arguments[position:position + 2]
    if len(arguments) != 1:
        sys.exit(__doc__)
    folder = Path(arguments[0])

    try:
        record_path = folder / "report.json"
        if not record_path.is_file():
            raise ReportError(f"{record_path}: run record missing")
        record = json.loads(record_path.read_text())
        figures = record.get("figures", {})
        setup_key = f"setup_slack_{MODE}_{SETUP_CORNER}_ns"
        hold_key = f"hold_slack_{MODE}_{HOLD_CORNER}_ns"
        for key in (setup_key, hold_key):
            if not isinstance(figures.get(key), (int, float)) or math.isnan(figures[key]):
                raise ReportError(f"{record_path}: no figure {key}")

        timing = folder / "timing" / MODE
        setup_paths = read_paths(timing / SETUP_CORNER / "setup.rpt", "max")
        hold_paths = read_paths(timing / HOLD_CORNER / "hold.rpt", "min")
        setup_clocks, setup_worst = read_facts(timing / SETUP_CORNER / "sta.tsv")
        hold_clocks, hold_worst = read_facts(timing / HOLD_CORNER / "sta.tsv")
        for label, worst, kind, key in (("setup", setup_worst, "max", setup_key), ("hold", hold_worst, "min", hold_key)):
            if kind not in worst:
                raise ReportError(f"{timing}: sta.tsv gives no worst {kind} slack")
            if abs(worst[kind] - figures[key]) > 1e-6:
                raise ReportError(f"{label}: sta.tsv gives {worst[kind]} ns, report.json {figures[key]} ns")
        setup = pick(setup_paths, figures[setup_key], str(timing / SETUP_CORNER / "setup.rpt"))
        hold = pick(hold_paths, figures[hold_key], str(timing / HOLD_CORNER / "hold.rpt"))

        clocks = setup_clocks or hold_clocks
        if not clocks:
            raise ReportError(f"{timing}: sta.tsv names no clock")
        groups = list(clocks)
        for path in setup_paths + hold_paths:
            if path["group"] not in groups:
                groups.append(path["group"])
        group_rows = []
        for group in groups:
            row = [group]
            for paths, report in ((setup_paths, "setup.rpt"), (hold_paths, "hold.rpt")):
                members = [path for path in paths if path["group"] == group]
                if not members and group in clocks:
                    raise ReportError(f"{timing}: clock {group} has no path group in {report}")
                if members:
                    worst = worst_of(members)
                    row += [ns(worst["slack"]), f"{literal(worst['start'])} to {literal(worst['end'].split(' (')[0])}"]
                else:
                    row += ["no path", ""]
            group_rows.append(row)
    except (ReportError, OSError, ValueError) as error:
        print(f"WORST PATHS FAILED: {error}", file=sys.stderr)
        sys.exit(1)

    label = f"{run}, {record.get('name', folder.name)}" if run else record.get("name", folder.name)
    setup_rows = describe(setup)
    hold_rows = describe(hold)
    print(list_table(
        f"{label}: worst paths, mode {MODE}",
        ["", f"setup at {SETUP_CORNER}", f"hold at {HOLD_CORNER}"],
        [[name, setup_value, hold_value] for (name, setup_value), (_, hold_value) in zip(setup_rows, hold_rows)]))
    print()
    print(list_table(
        f"{label}: worst path of each group, mode {MODE}",
        ["group", f"setup at {SETUP_CORNER} (ns)", "setup path", f"hold at {HOLD_CORNER} (ns)", "hold path"],
        group_rows))


if __name__ == "__main__":
    main()
