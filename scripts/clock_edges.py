#!/usr/bin/env python3
"""List the flip-flops whose clock pin rises in a VCD window, by register."""
import argparse
import collections
import pathlib
import re
import sys

from power_units import CLOCK_TREE_NAME, FLOP_CELL, GATE_CELL, ROWS, TOP, Failure, Netlist, unit_by_name

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
ANY_INDEX = re.compile(r"\[\d+\]")
GROUPS_SHOWN = 25


def register_of(name):
    return TRAILING_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


class Signal:
    """Rising edges and high time of one VCD variable."""

    def __init__(self):
        self.value = None
        self.since = None
        self.rises = 0
        self.high = 0

    def change(self, time, value):
        if self.value == "1" and self.since is not None:
            self.high += time - self.since
        if self.value == "0" and value == "1":
            self.rises += 1
        self.value = value
        self.since = time


def read_vcd(path, scope, wanted):
    """Signals of the wanted (instance, pin) pairs under scope, and the window's first and last time."""
    scope = scope.split("/")
    stack = []
    by_id = {}
    signals = {}
    first = last = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                words = line.split()
                if len(stack) == len(scope) + 1 and stack[:-1] == scope and (stack[-1], words[4]) in wanted:
                    signal = signals.setdefault((stack[-1], words[4]), Signal())
                    by_id.setdefault(words[3], []).append(signal)
            elif line.startswith("$enddefinitions"):
                break
        for line in handle:
            head = line[:1]
            if head == "#":
                last = int(line[1:])
                if first is None:
                    first = last
            elif head and head in "01xzXZ":
                for signal in by_id.get(line[1:].strip(), ()):
                    signal.change(last, head.lower())
            elif head == "b":
                value, identifier = line[1:].split()
                for signal in by_id.get(identifier, ()):
                    signal.change(last, value[-1].lower())
    if first is None or last is None or last <= first:
        raise Failure(f"{path}: no window (first time {first}, last {last})")
    for signal in signals.values():
        signal.change(last, signal.value)
    return signals, first, last


def clock_source(netlist, drivers, net):
    """The clock gate or port that a clock net comes from, through clock tree cells."""
    seen = set()
    while net not in seen:
        seen.add(net)
        sources = drivers.get(net, [])
        if not sources:
            return net
        cell = sources[0]
        if GATE_CELL.match(netlist.cells[cell]):
            return cell
        if not CLOCK_TREE_NAME.match(cell) or not netlist.inputs[cell]:
            return f"{cell} (not a clock tree cell)"
        net = netlist.inputs[cell][0]
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", default="mode_power_tb/dut")
    parser.add_argument("--tsv", required=True, help="registers with their flops and clock source")
    parser.add_argument("--out", required=True, help="summary as reStructuredText")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        for path in (arguments.vcd, arguments.netlist):
            if not pathlib.Path(path).is_file():
                raise Failure(f"missing file {path}")
        netlist = Netlist(arguments.netlist)
        drivers = collections.defaultdict(list)
        for name in netlist.cells:
            for net in netlist.outputs[name]:
                drivers[net].append(name)

        flops = sorted(name for name, cell in netlist.cells.items() if FLOP_CELL.match(cell))
        gates = sorted(name for name, cell in netlist.cells.items() if GATE_CELL.match(cell))
        for name in flops:
            if len(netlist.pins[name].get("CLK", [])) != 1:
                raise Failure(f"flop {name} has no CLK net")
        wanted = {(name, "CLK") for name in flops} | {(name, pin) for name in gates for pin in ("GATE", "SCE", "GCLK")}
        signals, first, last = read_vcd(arguments.vcd, arguments.scope, wanted)
        missing = [name for name in flops if (name, "CLK") not in signals]
        if missing:
            raise Failure(f"{len(missing)} flops have no CLK pin in the VCD, first {missing[0]}")
    except (Failure, OSError) as error:
        sys.exit(f"clock_edges: {error}")

    window = last - first
    sources = {name: clock_source(netlist, drivers, netlist.pins[name]["CLK"][0]) for name in flops}

    def enable(gate, pin):
        signal = signals.get((gate, pin))
        return 100.0 * signal.high / window if signal else float("nan")

    registers = collections.OrderedDict()
    for name in flops:
        entry = registers.setdefault(register_of(name), {"flops": 0, "clocked": 0, "rises": 0, "sources": set()})
        entry["flops"] += 1
        rises = signals[(name, "CLK")].rises
        if rises:
            entry["clocked"] += 1
            entry["rises"] = max(entry["rises"], rises)
            entry["sources"].add(sources[name])

    lines = ["register\tunit\tflops\tclocked_flops\tedges_per_flop\tclock_source\tgate_enable_high_pct\tgate_scan_enable_high_pct"]
    for register, entry in registers.items():
        if not entry["clocked"]:
            continue
        for source in sorted(entry["sources"]):
            gated = source in netlist.cells
            lines.append("\t".join([
                register, unit_by_name(register) or TOP, str(entry["flops"]), str(entry["clocked"]),
                str(entry["rises"]), source,
                f"{enable(source, 'GATE'):.1f}" if gated else "", f"{enable(source, 'SCE'):.1f}" if gated else ""]))
    pathlib.Path(arguments.tsv).write_text("\n".join(lines) + "\n")

    # Summary by unit and by clock source
    clocked = [name for name in flops if signals[(name, "CLK")].rises]
    by_unit = collections.Counter(unit_by_name(name) or TOP for name in clocked)
    all_by_unit = collections.Counter(unit_by_name(name) or TOP for name in flops)
    by_source = collections.Counter(sources[name] for name in clocked)
    groups = collections.Counter(ANY_INDEX.sub("[*]", register_of(name)) for name in clocked)
    core_rises = max((signals[(name, "CLK")].rises for name in clocked), default=0)

    out = []
    heading = f"Flip-flops clocked in the window: {arguments.title}" if arguments.title else "Flip-flops clocked in the window"
    out += [heading, "=" * len(heading), ""]
    out += [f"{len(clocked)} of {len(flops)} flip-flops see at least one rising clock edge between "
            f"{first} and {last} (VCD time units) in {arguments.vcd}, at most {core_rises} each.", ""]

    def table(headers, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
        rule = "  ".join("=" * width for width in widths)
        body = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        head = "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()
        return [rule, head, rule] + body + [rule, ""]

    out += ["By unit", "-------", ""]
    out += table(("unit", "clocked", "flip-flops"), [(row, by_unit[row], all_by_unit[row]) for row in ROWS
                                                     if all_by_unit[row]])
    out += ["By clock source", "---------------", ""]
    rows = []
    for source, count in by_source.most_common():
        gated = source in netlist.cells
        rows.append((source, count, f"{enable(source, 'GATE'):.1f}" if gated else "ungated",
                     f"{enable(source, 'SCE'):.1f}" if gated else ""))
    out += table(("clock source", "clocked flops", "GATE high %", "SCE high %"), rows)
    out += ["Largest register groups", "-----------------------", ""]
    out += [f"The {min(len(groups), GROUPS_SHOWN)} largest of {len(groups)} register groups, with generate indices "
            f"as [*]; {arguments.tsv} lists every register.", ""]
    out += table(("register group", "clocked flops"), groups.most_common(GROUPS_SHOWN))
    pathlib.Path(arguments.out).write_text("\n".join(out))
    print(f"clock_edges: {len(clocked)} of {len(flops)} flip-flops clocked in the window, "
          f"{len(lines) - 1} register rows in {arguments.tsv}")


if __name__ == "__main__":
    main()
