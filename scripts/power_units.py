#!/usr/bin/env python3
"""Sum a power run's instance table by class, by unit and by macro group."""
import argparse
import collections
import json
import math
import pathlib
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = COLUMNS[2:]
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
CLASS_TOLERANCE = 0.005
UNIT_TOLERANCE = 0.001
# A figure at or near zero is compared in absolute terms, 1 nW.
FLOOR_MW = 1e-6

UNITS = (
    ("u_framer", "input framer"),
    ("u_candidate", "candidate unit"),
    ("u_comparator", "comparator"),
    ("u_match_store", "match store"),
    ("u_cost", "cost unit"),
    ("u_emitter", "emitter"),
    ("u_output_fifo", "output FIFO"),
    ("u_passthrough", "pass-through"),
)
TOP_UNITS = ("u_core_reset", "u_buf_reset")
CLOCK_NETWORK = "clock network"
SPARE = "spare cells"
TOP = "top"
ROWS = [unit for unit, _ in UNITS] + [CLOCK_NETWORK, SPARE, TOP]

MACRO_GROUPS = (
    ("head table", re.compile(r"^u_candidate\.u_head_table\.u_macro$")),
    ("window copies", re.compile(r"^u_comparator\.u_window[0-5]\.u_macro$")),
    ("match tables", re.compile(r"^u_match_store\.u_match[0-2]\.u_macro$")),
    ("output FIFO", re.compile(r"^u_output_fifo\.u_fifo\.u_macro$")),
)

# Cell kinds
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
FLOP_CELL = re.compile(r"^sg13g2_(s?df|s?dl[hl])")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clk_core_sram)")
# Cells without logic, which the sign-off's netlist leaves out
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap)_")
NO_OUTPUT_CELL = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


class Failure(Exception):
    pass


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokens(text, path):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: cannot parse the netlist here: {text[position:position + 40]!r}")
    return found


class Netlist:
    """One flat module: each instance's cell and the nets on its input and output pins."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.ranges = {}
        self.aliases = {}
        self.pins = {}
        self._read(pathlib.Path(path).read_text(errors="replace"))
        self._resolve()

    def _read(self, text):
        self.items = tokens(text, self.path)
        self.at = 0
        modules = 0
        while self.at < len(self.items):
            kind, value = self._next()
            if value == "module":
                modules += 1
                if modules > 1:
                    raise Failure(f"{self.path}: more than one module; a flat netlist was expected")
                self._module()
            else:
                raise Failure(f"{self.path}: '{value}' outside a module")
        if modules == 0:
            raise Failure(f"{self.path}: no module")

    def _next(self):
        if self.at >= len(self.items):
            raise Failure(f"{self.path}: the netlist ends early")
        item = self.items[self.at]
        self.at += 1
        return item

    def _peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def _expect(self, value):
        _, found = self._next()
        if found != value:
            raise Failure(f"{self.path}: '{value}' expected, '{found}' found")

    def _statement(self):
        words = []
        while True:
            item = self._next()
            if item[1] == ";":
                return words
            words.append(item)

    def _module(self):
        self._next()
        self._statement()
        while True:
            kind, value = self._next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self._declaration(self._statement())
            elif value == "assign":
                self._assign(self._statement())
            elif kind == "name":
                self._instance(value)
            else:
                raise Failure(f"{self.path}: unexpected '{value}' in the module")

    def _declaration(self, words):
        bounds = None
        index = 0
        if index < len(words) and words[index][1] == "[":
            msb, lsb = int(words[index + 1][1]), int(words[index + 3][1])
            bounds = (msb, lsb)
            index += 5
        for kind, value in words[index:]:
            if kind == "name" and bounds and value not in ("wire", "reg", "logic"):
                self.ranges[value] = bounds

    def _bits(self, words, at):
        """Nets of one expression starting at words[at], and the index after it."""
        kind, value = words[at]
        if value == "{":
            nets = []
            at += 1
            while words[at][1] != "}":
                part, at = self._bits(words, at)
                nets += part
                if words[at][1] == ",":
                    at += 1
            return nets, at + 1
        if kind == "number":
            return [], at + 1
        if kind != "name":
            raise Failure(f"{self.path}: '{value}' is not a net")
        at += 1
        if at < len(words) and words[at][1] == "[":
            first = int(words[at + 1][1])
            if words[at + 2][1] == ":":
                last = int(words[at + 3][1])
                step = 1 if last >= first else -1
                return [f"{value}[{bit}]" for bit in range(first, last + step, step)], at + 5
            return [f"{value}[{first}]"], at + 3
        if value in self.ranges:
            msb, lsb = self.ranges[value]
            step = 1 if lsb >= msb else -1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)], at
        return [value], at

    def _assign(self, words):
        equal = [index for index, (_, value) in enumerate(words) if value == "="]
        if len(equal) != 1:
            raise Failure(f"{self.path}: assign without a single '='")
        left, _ = self._bits(words[:equal[0]], 0)
        right, _ = self._bits(words[equal[0] + 1:], 0)
        if len(left) != len(right):
            raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self, cell):
        if self._peek() == "#":
            self._next()
            depth = 0
            while True:
                _, value = self._next()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        kind, name = self._next()
        if kind != "name":
            raise Failure(f"{self.path}: instance of {cell} without a name")
        if name in self.cells:
            raise Failure(f"{self.path}: instance {name} appears twice")
        words = self._statement()
        if not words or words[0][1] != "(" or words[-1][1] != ")":
            raise Failure(f"{self.path}: instance {name} has no pin list")
        pins = {}
        at = 1
        while at < len(words) - 1:
            if words[at][1] == ",":
                at += 1
                continue
            if words[at][1] != "." or words[at + 2][1] != "(":
                raise Failure(f"{self.path}: instance {name}: pins must be connected by name")
            pin = words[at + 1][1]
            at += 3
            nets = []
            if words[at][1] != ")":
                nets, at = self._bits(words, at)
            if words[at][1] != ")":
                raise Failure(f"{self.path}: instance {name}: pin {pin} is not closed")
            pins[pin] = nets
            at += 1
        self.cells[name] = cell
        self.pins[name] = pins

    def _resolve(self):
        """Pin lists to nets, with assigned names replaced by their sources."""
        def root(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net

        unknown = collections.Counter()
        for name, pins in self.pins.items():
            cell = self.cells[name]
            inputs, outputs = [], []
            for pin in pins:
                pins[pin] = [root(net) for net in pins[pin]]
                (outputs if pin in OUTPUT_PINS else inputs).extend(pins[pin])
            if pins and not outputs and not NO_OUTPUT_CELL.match(cell) and not name.startswith("spare_"):
                unknown[cell] += 1
            self.inputs[name] = inputs
            self.outputs[name] = outputs
        if unknown:
            raise Failure(f"{self.path}: no known output pin on cells " + ", ".join(sorted(unknown)))


# Run files

def read_instances(path):
    text = pathlib.Path(path).read_text(errors="replace")
    lines = text.splitlines()
    if not lines:
        raise Failure(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path}: missing column {', '.join(missing)}")
    place = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[place["instance"]] or not fields[place["cell"]]:
            raise Failure(f"{path}:{number}: cannot parse the line ({len(fields)} fields, "
                          f"{len(header)} expected): {line[:80]!r}")
        values = []
        for column in POWER_COLUMNS:
            try:
                value = float(fields[place[column]])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {column} {fields[place[column]]!r}") from None
            if not math.isfinite(value):
                raise Failure(f"{path}:{number}: {column} is not finite ({fields[place[column]]})")
            values.append(value)
        name = fields[place["instance"]]
        if name in rows:
            raise Failure(f"{path}:{number}: instance {name} appears twice")
        rows[name] = (fields[place["cell"]], values)
    return rows


def read_figures(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: cannot parse: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Failure(f"{path}: figure {name} is missing or not a number")
        if not math.isfinite(value):
            raise Failure(f"{path}: figure {name} is not finite")
        values[name] = float(value)
    return values


# Attribution
# Registers, clock gates and macros belong to the unit that their names start
# with. A flattened cell goes to the unit that most of the registers and macros
# at the first level its output reaches belong to, searching forward through
# other flattened cells. A tie is broken the same way backward through its
# fan-in, and then by the order of the unit table.

def kind_of(name, cell):
    if MACRO_CELL.match(cell):
        return "macro"
    if FLOP_CELL.match(cell):
        return "flop"
    if GATE_CELL.match(cell):
        # A spare clock gate gates no clock, and the timer counts it among
        # the combinational cells.
        return "combinational" if name.startswith("spare_") else "gate"
    if CLOCK_TREE_NAME.match(name):
        return "clock"
    return "combinational"


def unit_by_name(name):
    prefix = name.split(".", 1)[0]
    if "." in name and prefix in ROWS:
        return prefix
    if "." in name and prefix in TOP_UNITS:
        return TOP
    return None


class Attribution:
    def __init__(self, netlist):
        self.netlist = netlist
        self.kind = {name: kind_of(name, cell) for name, cell in netlist.cells.items()}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name in netlist.cells:
            for net in netlist.outputs[name]:
                self.drivers[net].append(name)
            for net in netlist.inputs[name]:
                self.loads[net].append(name)
        self.anchor = {}
        for name, kind in self.kind.items():
            if kind in ("flop", "gate", "macro") and not name.startswith("spare_"):
                self.anchor[name] = unit_by_name(name) or TOP
        self.unit = {}
        self.how = collections.Counter()
        for name, kind in self.kind.items():
            if name.startswith("spare_"):
                self.unit[name] = SPARE
            elif kind == "clock":
                self.unit[name] = CLOCK_NETWORK
            elif name in self.anchor:
                self.unit[name] = self.anchor[name]
            elif unit_by_name(name):
                self.unit[name] = unit_by_name(name)
                self.how["named"] += 1
        for name, kind in self.kind.items():
            if name in self.unit:
                continue
            if not netlist.outputs[name]:
                self.unit[name] = TOP
                self.how["without an output"] += 1
            else:
                self.unit[name] = self._search(name)

    def _reach(self, start, forward):
        """Units of the registers and macros at the first level that has any, by count."""
        step_nets = self.netlist.outputs if forward else self.netlist.inputs
        across = self.loads if forward else self.drivers
        seen = {start}
        nets = set(step_nets[start])
        while nets:
            found = collections.Counter()
            cells = []
            for net in nets:
                for other in across.get(net, ()):
                    if other in seen:
                        continue
                    seen.add(other)
                    if other in self.anchor:
                        found[self.anchor[other]] += 1
                    elif self.kind[other] == "combinational":
                        cells.append(other)
            if found:
                return found
            nets = set()
            for other in cells:
                nets.update(step_nets[other])
        return collections.Counter()

    def _search(self, name):
        ahead = self._reach(name, forward=True)
        if not ahead:
            self.how["reaches no register"] += 1
            return TOP
        best = max(ahead.values())
        tied = [unit for unit in ROWS if ahead.get(unit) == best]
        if len(tied) == 1:
            self.how["forward"] += 1
            return tied[0]
        behind = self._reach(name, forward=False)
        best_behind = max((behind.get(unit, 0) for unit in tied), default=0)
        chosen = [unit for unit in tied if behind.get(unit, 0) == best_behind]
        self.how["backward" if len(chosen) == 1 and best_behind > 0 else "table order"] += 1
        return chosen[0]


# Sums

def close(mine, report, tolerance):
    return abs(mine - report) <= max(tolerance * abs(report), FLOOR_MW)


def summarize(rows, figures, netlist):
    missing = []
    physical = 0
    for name, (cell, values) in rows.items():
        if name in netlist.cells:
            if netlist.cells[name] != cell:
                raise Failure(f"instance {name} is {cell} in the table and {netlist.cells[name]} in the netlist")
        elif PHYSICAL_CELL.match(cell) and not any(values):
            physical += 1
        else:
            missing.append(name)
    if missing:
        raise Failure(f"{len(missing)} instances of the table are not in the netlist, first {missing[0]}")
    unlisted = sum(1 for name in netlist.cells if name not in rows)

    attribution = Attribution(netlist)
    by_kind = collections.Counter()
    by_column = collections.Counter()
    table = {row: collections.Counter() for row in ROWS}
    groups = collections.OrderedDict((group, [0, 0.0]) for group, _ in MACRO_GROUPS)
    other_macros = []
    for name, (cell, values) in rows.items():
        if name not in netlist.cells:
            continue
        total = values[3] * 1000.0
        for column, value in zip(POWER_COLUMNS, values):
            by_column[column] += value * 1000.0
        kind = attribution.kind[name]
        by_kind[kind] += total
        row = table[attribution.unit[name]]
        row[kind] += total
        row["total"] += total
        if kind == "flop":
            row["flops"] += 1
        if kind == "macro":
            for group, pattern in MACRO_GROUPS:
                if pattern.match(name):
                    groups[group][0] += 1
                    groups[group][1] += total
                    break
            else:
                other_macros.append(name)
    if other_macros:
        raise Failure(f"macros in no group: {', '.join(other_macros)}")

    classes = [
        ("internal", figures["internal_power_mw"], by_column["internal_w"]),
        ("switching", figures["switching_power_mw"], by_column["switching_w"]),
        ("leakage", figures["leakage_power_mw"], by_column["leakage_w"]),
        ("total", figures["power_mw"], by_column["total_w"]),
        ("clock", figures["clock_power_mw"], by_kind["clock"] + by_kind["gate"]),
        ("sequential", figures["sequential_power_mw"], by_kind["flop"]),
        ("combinational", figures["combinational_power_mw"], by_kind["combinational"]),
        ("macro", figures["macro_power_mw"], by_kind["macro"]),
    ]
    problems = [f"{name}: the table sums to {mine:.6f} mW, the report has {report:.6f} mW"
                for name, report, mine in classes if not close(mine, report, CLASS_TOLERANCE)]
    unit_total = sum(table[row]["total"] for row in ROWS)
    if not close(unit_total, figures["power_mw"], UNIT_TOLERANCE):
        problems.append(f"units: the rows sum to {unit_total:.6f} mW, the report has {figures['power_mw']:.6f} mW")
    return {
        "classes": classes, "units": table, "unit_total": unit_total, "groups": groups,
        "how": attribution.how, "physical": physical, "unlisted": unlisted,
        "cells": len(rows), "problems": problems,
    }


# Output

def simple_table(headers, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = [str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                 for cell, width, side in zip(cells, widths, align)]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def percent(mine, report):
    if report == 0:
        return "0.00 %" if mine == 0 else "n/a"
    return f"{100.0 * (mine - report) / report:+.2f} %"


def render(summary, title, sources):
    out = []
    heading = f"Power by class, unit and macro group: {title}" if title else "Power by class, unit and macro group"
    out += [heading, "=" * len(heading), ""]
    out += [f"Read from {', '.join(sources)}.", ""]

    out += ["By class", "--------", ""]
    rows = [(name, f"{report:.3f}", f"{mine:.3f}", percent(mine, report)) for name, report, mine in summary["classes"]]
    out += [simple_table(("class", "report mW", "table mW", "difference"), rows, "lrrr"), ""]
    out += ["The first four rows add up the table's columns, the last four its instances by cell kind: "
            "clock is the clock tree and the clock gates, sequential the flip-flops, macro the SRAMs, "
            "and combinational every other cell. Each must agree with the report within 0.5 %.", ""]

    out += ["By unit", "-------", ""]
    names = dict(UNITS)
    rows = []
    sums = collections.Counter()
    for row in ROWS:
        values = summary["units"][row]
        label = f"{names[row]} ({row})" if row in names else row
        combinational = values["combinational"] + values["clock"]
        rows.append((label, values["flops"], f"{values['flop']:.3f}", f"{values['gate']:.3f}",
                     f"{combinational:.3f}", f"{values['macro']:.3f}", f"{values['total']:.3f}"))
        for key in ("flops", "flop", "gate", "macro", "total"):
            sums[key] += values[key]
        sums["combinational"] += combinational
    rows.append(("sum", sums["flops"], f"{sums['flop']:.3f}", f"{sums['gate']:.3f}", f"{sums['combinational']:.3f}",
                 f"{sums['macro']:.3f}", f"{sums['total']:.3f}"))
    out += [simple_table(("unit", "flip-flops", "flip-flop mW", "clock gate mW", "combinational mW", "macro mW",
                          "total mW"), rows, "lrrrrrr"), ""]
    how = summary["how"]
    out += [f"Each clock gate (sg13g2_slgcp_1, u_*.u_cell) is counted in its own unit, under clock gates. "
            f"The clock network row holds the clock tree's buffers and inverters (clkbuf_*, clkload*) and the "
            f"clk_core_sram branch, in its combinational column. The reset synchronizers (u_core_reset, u_buf_reset) "
            f"are in top. Of the flattened combinational cells, {how['forward']} went to a unit by the registers "
            f"that their output reaches first, {how['backward']} by their fan-in after a tie, "
            f"{how['table order']} by table order after a tie both ways, and {how['reaches no register']} reach "
            f"no register and are in top, as are {how['without an output']} cells without an output (antenna "
            f"diodes and fillers); {how['named']} carry a unit's name. The units sum to "
            f"{summary['unit_total']:.3f} mW.", ""]

    out += ["By macro group", "--------------", ""]
    rows = [(group, count, f"{total:.3f}") for group, (count, total) in summary["groups"].items()]
    rows.append(("sum", sum(count for count, _ in summary["groups"].values()),
                 f"{sum(total for _, total in summary['groups'].values()):.3f}"))
    out += [simple_table(("macro group", "macros", "mW"), rows, "lrr"), ""]

    notes = [f"The table has {summary['cells']} rows."]
    if summary["physical"]:
        notes.append(f"{summary['physical']} of them are filler or decap cells at 0 W, which the netlist "
                     f"leaves out and the sums skip.")
    if summary["unlisted"]:
        notes.append(f"{summary['unlisted']} instances of the netlist have no row.")
    out += [" ".join(notes), ""]
    return "\n".join(out)


def tsv_lines(summary, title):
    lines = ["run\ttable\trow\tcolumn\tvalue"]
    for name, report, mine in summary["classes"]:
        lines.append(f"{title}\tclass\t{name}\treport_mw\t{report:.9g}")
        lines.append(f"{title}\tclass\t{name}\ttable_mw\t{mine:.9g}")
    for row in ROWS:
        values = summary["units"][row]
        for column, key in (("flip_flops", "flops"), ("flip_flop_mw", "flop"), ("clock_gate_mw", "gate"),
                            ("macro_mw", "macro"), ("total_mw", "total")):
            lines.append(f"{title}\tunit\t{row}\t{column}\t{values[key]:.9g}")
        lines.append(f"{title}\tunit\t{row}\tcombinational_mw\t{values['combinational'] + values['clock']:.9g}")
    for group, (count, total) in summary["groups"].items():
        lines.append(f"{title}\tmacro_group\t{group}\tmacros\t{count}")
        lines.append(f"{title}\tmacro_group\t{group}\tmw\t{total:.9g}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", help="a sign-off power run: power/instances.tsv, report.json, layout/final.v")
    parser.add_argument("--instances", help="the instance table, in place of the run's")
    parser.add_argument("--report", help="the report with the figures, in place of the run's")
    parser.add_argument("--netlist", help="the netlist that the run read, in place of the run's")
    parser.add_argument("--title", default="", help="name of the run in the headings and the TSV")
    parser.add_argument("--out", help="file for the tables (standard output without it)")
    parser.add_argument("--tsv", help="file for the figures as TSV")
    arguments = parser.parse_args()

    run = pathlib.Path(arguments.run) if arguments.run else None
    paths = {
        "instances": arguments.instances or (run and run / "power" / "instances.tsv"),
        "report": arguments.report or (run and run / "report.json"),
        "netlist": arguments.netlist or (run and run / "layout" / "final.v"),
    }
    try:
        for what, path in paths.items():
            if not path:
                raise Failure(f"no {what} given: --run or --{what}")
            if not pathlib.Path(path).is_file():
                raise Failure(f"missing file {path}")
        rows = read_instances(paths["instances"])
        figures = read_figures(paths["report"])
        netlist = Netlist(paths["netlist"])
        summary = summarize(rows, figures, netlist)
    except (Failure, OSError) as error:
        sys.exit(f"power_units: {error}")

    title = arguments.title or (str(run) if run else str(paths["instances"]))
    text = render(summary, arguments.title, [str(path) for path in paths.values()])
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    if arguments.tsv:
        pathlib.Path(arguments.tsv).write_text(tsv_lines(summary, title))
    for problem in summary["problems"]:
        print(f"power_units: {problem}", file=sys.stderr)
    if summary["problems"]:
        sys.exit(1)
    print(f"power_units: {title}: {summary['unit_total']:.3f} mW over {len(ROWS)} rows, every check met",
          file=sys.stderr)


if __name__ == "__main__":
    main()
