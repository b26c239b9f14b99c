"""Hold one revision's hand-off views to the block's ports, pins and timing.

Any finding, or anything that cannot be read, fails the run.
"""
import argparse
import fnmatch
import hashlib
import pathlib
import re
import sys

from check_floorplan import Unreadable, read_settings

DESIGN = "sldc_enc"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTION_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
FREE_LAYER = "TopMetal2"
NOMINAL_VOLTAGE = {"slow": 1.08, "typical": 1.20, "fast": 1.32}
CLOCK_PORTS = {"clk_core", "clk_buf"}

# Ports under a budget and the clock that it counts from
BUDGETS = [("s_axis_*", "clk_core"), ("m_axis_*", "clk_core"), ("pt_in_*", "clk_buf"), ("pt_out_*", "clk_buf")]

# The model may be at most this much more optimistic than the block, in ns.
# Reports give 0.1 ps, and the top's ports sit on the models' first slew index,
# so only the load of an output is interpolated.
OPTIMISTIC_LIMIT = 0.002


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# Ports
def rtl_ports(path):
    text = read_text(path)
    header = re.search(rf"module\s+{DESIGN}\b.*?\)\s*;", text, re.S)
    if not header:
        raise Unreadable(f"{path}: no module {DESIGN}")
    ports = {}
    pattern = r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(pattern, header.group(0)):
        for bit in expand(name, msb or None, lsb or None):
            ports[bit] = direction
    if not ports:
        raise Unreadable(f"{path}: no ports in the header of {DESIGN}")
    return ports


def netlist_ports(path):
    ports = {}
    with open(path) as file:
        inside = False
        for line in file:
            if re.match(rf"\s*module\s+{DESIGN}\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|endmodule|sg13g2_|RM_IHPSG13_)", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    for bit in expand(name, msb, lsb):
                        ports[bit] = direction
    if not ports:
        raise Unreadable(f"{path}: no ports of module {DESIGN}")
    return ports


def compare_ports(label, expected, found, findings):
    for name in sorted(expected.keys() - found.keys()):
        findings.append(f"{label}: port {name} missing")
    for name in sorted(found.keys() - expected.keys()):
        findings.append(f"{label}: extra port {name}")
    for name in sorted(expected.keys() & found.keys()):
        if expected[name] != found[name]:
            findings.append(f"{label}: {name} is {found[name]}, not {expected[name]}")


# LEF
def read_lef(path):
    macro = {"pins": {}, "obstructions": set(), "size": None, "layers": set()}
    pin, in_port, in_obstruction, layer = None, False, False, None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if "LAYER" in words:
            macro["layers"].add(words[words.index("LAYER") + 1])
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "PORT":
            in_port = True
        elif keyword == "END" and len(words) == 1:
            in_port = in_obstruction = False
        elif keyword == "END" and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].add(layer)
        elif keyword == "RECT" and in_port and pin is not None:
            try:
                pin["shapes"].append((layer, *[float(word) for word in words[1:5]]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable RECT")
    if macro["size"] is None or not macro["pins"]:
        raise Unreadable(f"{path}: no SIZE or no PIN")
    return macro


def pin_rules(settings):
    """{port pattern: (side, allowed layers)} from the flow settings."""
    words = settings["pin_sides"]
    if len(words) % 4:
        raise Unreadable("pin_sides is not in groups of side, length, layers, ports")
    rules = {}
    for side, _, layers, ports in zip(words[0::4], words[1::4], words[2::4], words[3::4]):
        for pattern in ports.split():
            rules[pattern] = (side, set(layers.split()))
    return rules


def check_lef(lef, ports, settings, findings):
    width = float(settings["die_width"])
    height = round(width / float(settings["die_aspect"]), 3)
    if abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        findings.append(f"lef: size {lef['size'][0]} x {lef['size'][1]}, not {width} x {height}")

    signals = {name: pin["direction"] for name, pin in lef["pins"].items() if name not in SUPPLIES}
    compare_ports("lef", ports, signals, findings)

    rules = pin_rules(settings)
    corridor_layers = set(settings["corridor_pin_layers"])
    top_supply = settings["top_supply_layer"]
    for name, pin in sorted(lef["pins"].items()):
        if not pin["shapes"]:
            findings.append(f"lef: pin {name} has no shape")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                findings.append(f"lef: {name} is USE {pin['use']}, not {SUPPLIES[name]}")
            if layers != {top_supply}:
                findings.append(f"lef: {name} on {' '.join(sorted(layers))}, not {top_supply} alone")
            continue
        if name not in ports:
            continue
        matched = [rule for pattern, rule in rules.items() if fnmatch.fnmatchcase(name, pattern)]
        if matched:
            side, allowed = matched[0]
        else:
            side, allowed = ("west" if ports[name] == "input" else "east"), corridor_layers
        if not layers <= allowed:
            findings.append(f"lef: {name} on {' '.join(sorted(layers))}, allowed {' '.join(sorted(allowed))}")
        edge = {"north": lambda box: box[4] >= lef["size"][1] - 0.001, "south": lambda box: box[2] <= 0.001,
                "west": lambda box: box[1] <= 0.001, "east": lambda box: box[3] >= lef["size"][0] - 0.001}[side]
        if not any(edge(shape) for shape in pin["shapes"]):
            findings.append(f"lef: {name} does not reach the {side} edge")

    if lef["obstructions"] != OBSTRUCTION_LAYERS:
        findings.append(f"lef: obstructions on {' '.join(sorted(lef['obstructions']))},"
                        f" not {' '.join(sorted(OBSTRUCTION_LAYERS))}")
    if FREE_LAYER in lef["layers"]:
        findings.append(f"lef: {FREE_LAYER} is used, but must stay free for the top level")


# Liberty
def read_liberty(path):
    library = {"cells": [], "voltage": None, "pins": {}, "clocks": set()}
    pin = None
    for line in read_text(path).splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            library["cells"].append(match.group(1))
        match = re.match(r"\s*nom_voltage\s*:\s*([-\d.]+)", line)
        if match:
            library["voltage"] = float(match.group(1))
        match = re.match(r'\s*(pin|bus|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            continue
        if pin is None:
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and pin not in library["pins"]:
            library["pins"][pin] = match.group(1)
        if re.match(r"\s*clock\s*:\s*true", line):
            library["clocks"].add(pin)
    if not library["pins"]:
        raise Unreadable(f"{path}: no pins")
    return library


def check_liberty(corner, library, ports, findings):
    label = f"{corner} liberty"
    if library["cells"] != [DESIGN]:
        findings.append(f"{label}: cells {' '.join(library['cells']) or 'none'}, not {DESIGN} alone")
    expected = NOMINAL_VOLTAGE[corner]
    if library["voltage"] is None or abs(library["voltage"] - expected) > 0.001:
        findings.append(f"{label}: nom_voltage {library['voltage']}, not {expected}")
    compare_ports(label, ports, library["pins"], findings)
    for name in sorted(CLOCK_PORTS - library["clocks"]):
        findings.append(f"{label}: {name} is not a clock pin")


# Manifest
def check_manifest(folder, names, findings):
    listed = {}
    for number, line in enumerate(read_text(folder / "manifest.txt").splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[1].isdigit():
            raise Unreadable(f"{folder / 'manifest.txt'}:{number}: not 'checksum size name'")
        listed[words[2]] = (words[0], int(words[1]))
    for name in sorted(set(names) - listed.keys()):
        findings.append(f"manifest: {name} not listed")
    for name, (checksum, size) in sorted(listed.items()):
        path = folder / name
        if not path.is_file():
            findings.append(f"manifest: {name} missing")
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        if path.stat().st_size != size or digest.hexdigest() != checksum:
            findings.append(f"manifest: {name} differs from its entry")


# Port slacks
def read_ports(path):
    clocks, slacks, ended = {}, {}, False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if words[:1] == ["clock"] and len(words) == 6:
            clocks[words[1]] = (float(words[3]), float(words[4]))
        elif words[:1] == ["port"] and len(words) == 5:
            slacks[words[1]] = tuple(None if word == "none" else float(word) for word in words[3:5])
        elif words == ["end", "ports"]:
            ended = True
        else:
            raise Unreadable(f"{path}:{number}: unreadable line: {line}")
    if not ended:
        raise Unreadable(f"{path}: cut short")
    return clocks, slacks


def budget_clock(name):
    for pattern, clock in BUDGETS:
        if fnmatch.fnmatchcase(name, pattern):
            return clock
    return None


def check_slacks(corner, block_path, top_path, ports, constants, findings):
    block_clocks, block = read_ports(block_path)
    top_clocks, top = read_ports(top_path)
    for clock in sorted(CLOCK_PORTS):
        if clock not in block_clocks or top_clocks.get(clock) != block_clocks[clock]:
            findings.append(f"{corner}: the top's arrivals of {clock} differ from the block's")
            return None

    # The block credits the clock tree that a port's register shares with the
    # budget's reference register, which the model cannot hold. The credit is
    # at most the reference's own early-to-late spread.
    differences = {"setup": [], "hold": []}
    compared = 0
    for name in sorted(ports):
        clock = budget_clock(name)
        if clock is None:
            continue

        # A port tied to a constant has no path in the block, nor through
        # the model.
        if name.split("[")[0] in constants:
            for where, slacks in (("block", block), ("top", top)):
                if name not in slacks:
                    findings.append(f"{corner}: {name} is missing from the {where}'s port report")
                elif slacks[name] != (None, None):
                    findings.append(f"{corner}: constant port {name} has a path in the {where}")
            continue

        early, late = block_clocks[clock]
        pessimistic_limit = late - early + OPTIMISTIC_LIMIT
        for index, side in enumerate(("setup", "hold")):
            theirs = block.get(name, (None, None))[index]
            ours = top.get(name, (None, None))[index]
            if theirs is None or ours is None:
                findings.append(f"{corner}: no {side} slack of {name} in the "
                                f"{'block' if theirs is None else 'top'}")
                continue
            difference = ours - theirs
            differences[side].append((difference, name))
            if difference > OPTIMISTIC_LIMIT:
                findings.append(f"{corner}: model {side} slack above the block's at {name}, {difference:+.4f} ns")
            elif difference < -pessimistic_limit:
                findings.append(f"{corner}: model {side} slack below the block's at {name}, {difference:+.4f} ns,"
                                f" more than the {clock} spread")
        compared += 1
    return compared, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--settings", type=pathlib.Path, action="append", required=True,
                        help="settings files, a later one overriding an earlier")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[],
                        help="an output that the block ties to a constant, with no path to time")
    arguments = parser.parse_args()

    findings, lines, ports = [], [], {}
    try:
        ports = rtl_ports(arguments.rtl)
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        folder = arguments.views

        names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v", f"{DESIGN}_func.sdc",
                 f"{DESIGN}_shift.sdc"]
        names += [f"{DESIGN}_{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")]
        check_manifest(folder, names, findings)

        compare_ports("netlist", ports, netlist_ports(folder / f"{DESIGN}.v"), findings)
        powered = dict(ports, **{name: "inout" for name in SUPPLIES})
        compare_ports("supply netlist", powered, netlist_ports(folder / f"{DESIGN}_pg.v"), findings)
        check_lef(read_lef(folder / f"{DESIGN}.lef"), ports, settings, findings)

        for corner in arguments.corners:
            if corner not in NOMINAL_VOLTAGE:
                raise Unreadable(f"no nominal voltage known for corner {corner}")
            try:
                check_liberty(corner, read_liberty(folder / f"{DESIGN}_{corner}.lib"), ports, findings)
                result = check_slacks(corner, folder / "reports" / f"ports_{corner}.rpt",
                                      folder / "readback" / f"ports_{corner}.rpt", ports,
                                      set(arguments.constant), findings)
            except Unreadable as error:
                findings.append(f"unreadable: {error}")
                continue
            if result is None:
                continue
            compared, differences = result
            for side, values in differences.items():
                if values:
                    low, high = min(values), max(values)
                    lines.append(f"{corner} {side}: {compared} ports, model minus block from {low[0]:+.4f} ns"
                                 f" ({low[1]}) to {high[0]:+.4f} ns ({high[1]})")
    except Unreadable as error:
        findings.append(f"unreadable: {error}")

    skipped = sorted(name for name in ports if budget_clock(name) is None)
    for finding in findings:
        print(f"FAIL {finding}")
    for line in lines:
        print(line)
    if skipped:
        print(f"slacks not compared, no budget at the top: {' '.join(skipped)}")
    if arguments.constant:
        print(f"constant outputs, without a path in the block or the model: {' '.join(arguments.constant)}")
    print(f"check_views {arguments.views}: {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
