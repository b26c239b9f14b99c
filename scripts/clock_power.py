#!/usr/bin/env python3
"""Power of the clock trees by level and by unit, from a power run's instance table."""

import argparse
import collections
import csv
import sys


def fail(text):
    sys.exit(f"clock_power: {text}")


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except (TypeError, ValueError):
        fail(f"{path}: {column} of {row.get('instance', '?')} does not parse: {row[column]!r}")


def level_of(cell):
    if cell["kind"] == "gate":
        return "clock gates"
    side = "above" if cell["gates_above"] == "0" else "below"
    if cell["registers"] == "0" and cell["macros"] != "0":
        return "SRAM branch buffers"
    leaf = cell["tree_loads"] == "0"
    return f"{'leaf' if leaf else 'root and trunk'} buffers {side} the gates"


LEVELS = [
    "root and trunk buffers above the gates",
    "leaf buffers above the gates",
    "SRAM branch buffers",
    "clock gates",
    "root and trunk buffers below the gates",
    "leaf buffers below the gates",
    "flip-flops on a free clock",
    "flip-flops behind a gate",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="tree cells of the clock report")
    parser.add_argument("--sinks", required=True, help="register clock pins of the clock report")
    parser.add_argument("--instances", required=True, help="instance table of a power run")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_table(args.cells, ["instance", "cell", "kind", "clock", "gates_above", "tree_loads",
                                    "registers", "macros", "wire_um", "unit"])
    sinks = read_table(args.sinks, ["clock", "pin", "gates_above"])
    instances = read_table(args.instances, ["instance", "cell", "internal_w", "switching_w", "total_w"])
    power = {row["instance"]: row for row in instances}
    for row in cells + sinks:
        for column in ("instance", "pin"):
            if column in row:
                row[column] = row[column].replace("\\", "")

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0.0, 0.0])
    for cell in cells:
        row = power.get(cell["instance"])
        if row is None:
            fail(f"tree cell {cell['instance']} is not in {args.instances}")
        level = level_of(cell)
        entry = totals[(cell["clock"], level)]
        entry[0] += 1
        entry[1] += number(row, "internal_w", args.instances)
        entry[2] += number(row, "switching_w", args.instances)
        entry[3] += number(cell, "wire_um", args.cells)
        units[cell["unit"]][0] += number(row, "total_w", args.instances)

    for sink in sinks:
        name = sink["pin"].rsplit("/", 1)[0]
        row = power.get(name)
        if row is None:
            fail(f"register {name} is not in {args.instances}")
        level = "flip-flops on a free clock" if sink["gates_above"] == "0" else "flip-flops behind a gate"
        entry = totals[(sink["clock"], level)]
        entry[0] += 1
        entry[1] += number(row, "internal_w", args.instances)
        entry[2] += number(row, "switching_w", args.instances)
        unit = name.split(".", 1)[0] if name.startswith("u_") else ("spares" if name.startswith("spare_") else "top")
        units[unit][1] += number(row, "total_w", args.instances)

    lines = [args.title, "", "By level (mW; wire in um)::", ""]
    lines.append(f"    {'clock':9} {'level':40} {'cells':>6} {'internal':>9} {'switching':>9} {'total':>8} {'wire':>9}")
    for clock in ("clk_core", "clk_buf"):
        for level in LEVELS:
            if (clock, level) not in totals:
                continue
            count, internal, switching, wire = totals[(clock, level)]
            lines.append(f"    {clock:9} {level:40} {count:6d} {1e3 * internal:9.3f} {1e3 * switching:9.3f} "
                         f"{1e3 * (internal + switching):8.3f} {wire:9.0f}")
    lines += ["", "By unit (mW)::", "", f"    {'unit':16} {'tree cells':>10} {'flip-flops':>10}"]
    for unit in sorted(units):
        tree, flops = units[unit]
        lines.append(f"    {unit:16} {1e3 * tree:10.3f} {1e3 * flops:10.3f}")
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
