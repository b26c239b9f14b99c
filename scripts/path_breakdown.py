#!/usr/bin/env python3
"""Tables of failing endpoints and worst setup paths from path_breakdown.tcl's reports."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PIN_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((VIOLATED|MET)\)$")
SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)$")
VALUE_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+)$")
UNITS = {
    "u_framer": "framer", "u_candidate": "candidate", "u_comparator": "comparator",
    "u_match_store": "match store", "u_cost": "cost", "u_emitter": "emitter",
    "u_output_fifo": "output FIFO", "u_passthrough": "pass-through",
}


class ReportError(Exception):
    pass


def read_report(path, last):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != last:
        raise ReportError(f"{path}: does not end with '{last}'")
    return lines


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(name):
    top = name.split(".", 1)[0].split("/", 1)[0]
    return UNITS.get(top, "top level" if "." not in name else top)


def parse_ends(path):
    groups = defaultdict(list)
    group = None
    for line in read_report(path, "end ends"):
        if line.startswith("group "):
            group = line[6:]
            continue
        match = END_LINE.match(line)
        if match:
            if group is None:
                raise ReportError(f"{path}: endpoint before any group: {line}")
            groups[group].append((match.group(1), float(match.group(5))))
        elif "VIOLATED" in line:
            raise ReportError(f"{path}: unparsed line: {line}")
    return groups


def parse_paths(path):
    paths, block = [], None
    for line in read_report(path, "end paths"):
        if line.startswith("Startpoint:"):
            if block is not None:
                raise ReportError(f"{path}: path from {block[0].split(':', 1)[1].strip()}: "
                                  "missing clock, setup or slack lines")
            block = [line]
        elif block is not None:
            block.append(line)
            if line.strip().endswith(("slack (VIOLATED)", "slack (MET)")):
                paths.append(parse_path(block))
                block = None
    if block is not None:
        raise ReportError(f"{path}: a path without its slack")
    return paths


def parse_path(block):
    path = {"start": block[0].split(":", 1)[1].strip(), "latency": [], "pins": []}
    for line in block[1:]:
        pin = PIN_LINE.match(line)
        if pin:
            path["pins"].append((float(pin.group(1)), pin.group(3), pin.group(4)))
            continue
        slack = SLACK_LINE.match(line)
        if slack:
            path["slack"] = float(slack.group(1))
            continue
        value = VALUE_LINE.match(line)
        if not value:
            continue
        text = value.group(3).strip()
        if text.startswith("clock network delay ("):
            path["latency"].append(float(value.group(1)))
        elif text == "clock uncertainty":
            path["uncertainty"] = float(value.group(1))
        elif text == "clock reconvergence pessimism":
            path["crpr"] = float(value.group(1))
        elif text.startswith("library setup time"):
            path["setup"] = -float(value.group(1))
    if len(path["latency"]) != 2 or "setup" not in path or "slack" not in path or len(path["pins"]) < 3:
        raise ReportError(f"path from {path['start']}: missing clock, setup or slack lines")

    pins = path["pins"]
    path["end"] = pins[-1][1]
    path["launch_cell"] = pins[0][2]
    path["capture_cell"] = pins[-1][2]
    path["clock_to_q"] = pins[1][0]
    cells, wires, levels = 0.0, 0.0, 0
    for (delay, name, _), (_, previous, _) in zip(pins[2:], pins[1:]):
        if instance(name) == instance(previous):
            cells += delay
            levels += 1
        else:
            wires += delay
    path["cells"], path["wires"], path["levels"] = cells, wires, levels
    path["skew"] = path["latency"][1] - path["latency"][0] + path.get("crpr", 0.0)
    return path


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return out


def short(name):
    return name.replace("$_DFF_P_", "").replace("$_DFFE_PP0P_", "").replace("$_DFF_PP0_", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of ends.rpt, paths.rpt and recursion.rpt")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="the run that made the reports, named in the output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.reports)
    try:
        period = read_report(folder / "paths.rpt", "end paths")[0].split()[1]
        groups = parse_ends(folder / "ends.rpt")
        paths = parse_paths(folder / "paths.rpt")
        recursion = parse_paths_from(folder / "recursion.rpt")
        pin_classes = parse_pins(folder / "pins.rpt")
    except (ReportError, OSError, ValueError, IndexError) as error:
        print(f"path_breakdown: {error}", file=sys.stderr)
        return 1
    if not paths:
        print("path_breakdown: no path in paths.rpt", file=sys.stderr)
        return 1

    out = [f".. generated by scripts/path_breakdown.py from {args.run}; do not edit", ""]
    out += [args.title, "=" * len(args.title), ""]
    out += [f"Functional mode, slow corner, core period {period} ns. Source: {args.run}.", ""]

    out += ["Failing endpoints", "-----------------", ""]
    rows = []
    for group, ends in groups.items():
        by_unit = Counter(unit(name) for name, _ in ends)
        for name, count in sorted(by_unit.items()):
            worst = min(slack for end, slack in ends if unit(end) == name)
            total = sum(slack for end, slack in ends if unit(end) == name)
            rows.append((group, name, count, f"{worst:.3f}", f"{total:.3f}"))
    if rows:
        out += table(("Group", "Unit", "Endpoints", "Worst (ns)", "Total (ns)"), rows)
    else:
        out.append("No endpoint fails.")
    out.append("")
    ends = [(group, name, slack) for group, items in groups.items() for name, slack in items]
    if ends:
        out += table(("Group", "Endpoint", "Slack (ns)"),
                     [(group, f"``{short(name)}``", f"{slack:.3f}") for group, name, slack in sorted(ends, key=lambda e: e[2])])
        out.append("")

    out += ["Worst setup paths of clk_core", "-----------------------------", ""]
    rows = []
    for number, path in enumerate(paths, 1):
        rows.append((number, f"``{short(path['start'])}``", f"``{short(path['end'])}``", path["levels"],
                     f"{path['clock_to_q']:.3f}", f"{path['cells']:.3f}", f"{path['wires']:.3f}",
                     f"{path['setup']:.3f}", f"{path['latency'][0]:.3f}", f"{path['latency'][1]:.3f}",
                     f"{path['skew']:.3f}", f"{path['slack']:.3f}"))
    out += table(("#", "Startpoint", "Endpoint", "Levels", "Clock to Q", "Cells", "Wires", "Setup",
                  "Launch clock", "Capture clock", "Skew", "Slack"), rows)
    out += ["", "Times are in ns. Levels counts the cells after the launching register or macro. Clock to Q is "
            "the launch's own delay (a macro's where the path starts at one), Cells and Wires the rest of the "
            "data path, and Setup the capture's library setup time (a macro's where it ends at one; negative "
            "where the library's check lies after the clock edge). Skew is the capture clock's latency less the "
            "launch clock's, with the reconvergence credit.", ""]

    out += ["SRAM pins", "---------", ""]
    out += table(("Pins", "Count", "Worst slack (ns)"),
                 [(name.replace("_", " "), count, f"{slack:.3f}") for name, count, slack in pin_classes])
    out.append("")

    out += ["Cost recursion", "--------------", ""]
    path = recursion[0]
    out.append(f"The worst setup path into the recursion's first entry starts at ``{short(path['start'])}``, has "
               f"{path['levels']} levels and a slack of {path['slack']:.3f} ns.")
    Path(args.out).write_text("\n".join(out) + "\n")
    return 0


def parse_pins(path):
    classes = []
    for line in read_report(path, "end pins")[:-1]:
        match = re.match(r"^class (\S+) pins (\d+) slack (-?\d+\.\d+)$", line)
        if not match:
            raise ReportError(f"{path}: unparsed line: {line}")
        classes.append((match.group(1), int(match.group(2)), float(match.group(3))))
    if not classes:
        raise ReportError(f"{path}: no pin class")
    return classes


def parse_paths_from(path):
    lines = read_report(path, "end recursion")
    text = Path(path).with_suffix(".paths")
    text.write_text("\n".join(lines[:-1] + ["end paths"]) + "\n")
    found = parse_paths(text)
    if not found:
        raise ReportError(f"{path}: no path")
    return found


if __name__ == "__main__":
    sys.exit(main())
