"""Hold a placed layout to the floorplan and scan targets of the flow settings.

Reads a DEF, the LEF files of its cells and macros, flow/settings.tcl and the
floorplan that the layout derived from it (floorplan/plan.tcl in the build
folder), and checks the die, utilization, keep-outs, pin sides, macro
orientations and bands, the scan chains and their clocks, and the routing
layers. Each finding is printed; any finding, or anything that cannot be read,
fails the run.
"""
import argparse
import collections
import pathlib
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
REPEATER = re.compile(r"sg13g2_(buf|dlygate|inv)")
CLOCK_GATE = "sg13g2_slgcp_1"
BAND_OF = {"u_head_table": "north_band", "u_window": "window_field", "u_match": "match_band", "u_fifo": "south_band"}
RESET_PORTS = {"rst_core_n", "rst_buf_n"}


class Unreadable(Exception):
    pass


# Settings
def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise Unreadable(f"unbalanced braces in: {text}")
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise Unreadable(f"unbalanced braces in: {text}")
    if current:
        words.append(current)
    return words


def read_settings(path):
    settings, pending = {}, ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending += line + "\n"
        if pending.count("{") != pending.count("}"):
            continue
        match = re.fullmatch(r"\s*set\s+(\w+)\s+(.*?)\s*", pending, re.S)
        if not match:
            raise Unreadable(f"{path}:{number}: not a plain set command: {pending.strip()}")
        value = match.group(2)
        settings[match.group(1)] = tcl_words(value[1:-1]) if value.startswith("{") else value
        pending = ""
    if pending:
        raise Unreadable(f"{path}: unfinished setting at the end")
    return settings


def numbers(words):
    return [float(word) for word in words]


# LEF
def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = words[1]
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
    return sizes, classes


# DEF
def unescape(name):
    return name.replace("\\", "")


def sections(text):
    """Statements of each DEF section, as lists of words."""
    found, current, statement, closing = {}, None, [], False
    for word in text.split():
        if closing:
            closing = False
            continue
        if current is None:
            if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                current, statement = word, []
                found[current] = []
            continue
        if word == "END" and not statement:
            current, closing = None, True
            continue
        statement.append(word)
        if word == ";":
            found[current].append(statement[:-1])
            statement = []
    for name in found:
        found[name] = found[name][1:] if found[name] and found[name][0][:1] != ["-"] else found[name]
    return found


def point(words, index):
    """The point in parentheses behind the keyword at index."""
    return float(words[index + 2]), float(words[index + 3])


class Layout:
    def __init__(self, path):
        text = path.read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]
        found = sections(text)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in found:
                raise Unreadable(f"{path}: no {name} section")
        self.components = {}
        for words in found["COMPONENTS"]:
            name, master = unescape(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    x, y = point(words, index)
                    place = (x / self.scale, y / self.scale, words[index + 5], word)
            self.components[name] = (master, place)
        self.pins = {}
        for words in found["PINS"]:
            pin = {"net": None, "layer": None, "at": None, "box": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layer"] = words[index + 1]
                    pin["box"] = [float(words[index + 3]), float(words[index + 4]), float(words[index + 7]), float(words[index + 8])]
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y = point(words, index)
                    pin["at"] = (x / self.scale, y / self.scale)
            self.pins[unescape(words[1])] = pin
        self.nets = {}
        for words in found["NETS"]:
            members, index = [], 2
            while index < len(words) and words[index] == "(":
                members.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            self.nets[unescape(words[1])] = members
        self.blockages = []
        for words in found.get("BLOCKAGES", []):
            if "PLACEMENT" in words and "RECT" in words:
                index = words.index("RECT")
                x0, y0 = point(words, index)
                x1, y1 = point(words, index + 4)
                self.blockages.append(("SOFT" in words, [v / self.scale for v in (x0, y0, x1, y1)]))
        self.regions = {}
        for words in found.get("REGIONS", []):
            x0, y0 = point(words, 1)
            x1, y1 = point(words, 5)
            self.regions[words[1]] = [v / self.scale for v in (x0, y0, x1, y1)]
        self.groups = {}
        for words in found.get("GROUPS", []):
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(unescape(word))
            self.groups[words[1]] = members
        self.special = self.special_wires(found.get("SPECIALNETS", []))
        self.pin_net = {}
        for net, members in self.nets.items():
            for instance, pin in members:
                self.pin_net[(instance, pin)] = net

    def special_wires(self, statements):
        """Rectangles of special wires: (net, layer, x0, y0, x1, y1) in um."""
        wires = []
        for words in statements:
            net = words[1]
            index = 0
            while index < len(words):
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                    layer, width = words[index + 1], words[index + 2]
                    if not re.fullmatch(r"\d+", width):
                        index += 1
                        continue
                    half = int(width) / 2
                    cursor, points = index + 3, []
                    while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                        if words[cursor] == "(":
                            x, y = words[cursor + 1], words[cursor + 2]
                            last = points[-1] if points else (0, 0)
                            points.append((float(last[0]) if x == "*" else float(x), float(last[1]) if y == "*" else float(y)))
                            cursor += 4
                        else:
                            cursor += 1
                    if len(points) >= 2:
                        xs = [p[0] for p in points]
                        ys = [p[1] for p in points]
                        if max(ys) == min(ys):
                            box = (min(xs), min(ys) - half, max(xs), max(ys) + half)
                        else:
                            box = (min(xs) - half, min(ys), max(xs) + half, max(ys))
                        wires.append((net, layer, *[v / self.scale for v in box]))
                    index = cursor
                elif words[index] == "RECT":
                    layer = words[index + 1]
                    x0, y0 = point(words, index + 1)
                    x1, y1 = point(words, index + 5)
                    wires.append((net, layer, *[v / self.scale for v in (x0, y0, x1, y1)]))
                    index += 10
                else:
                    index += 1
        return wires

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def driver(self, net):
        """The port or (instance, pin) that drives a net."""
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.endswith("DOUT"):
                return (instance, pin)
        return None


# Checks
class Report:
    def __init__(self):
        self.findings = []
        self.notes = []

    def fail(self, text):
        self.findings.append(text)

    def note(self, text):
        self.notes.append(text)


def inside(box, outer, slack=0.01):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(layout, sizes, name):
    master, place = layout.components[name]
    width, height = sizes[master]
    if place[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def check_die(layout, settings, report):
    die = numbers(settings["die_area"])
    if [round(v, 3) for v in layout.die] != [round(v, 3) for v in die]:
        report.fail(f"die {layout.die} differs from the settings' {die}")
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    if width <= height:
        report.fail("the long edge of the die does not run east to west")
    ratio = width / height
    aspect = float(settings.get("die_aspect", 1.6))
    if abs(ratio - aspect) > 0.02:
        report.fail(f"die aspect ratio {ratio:.3f}, not {aspect:g}")
    report.note(f"die {width:.2f} x {height:.2f} um, ratio {ratio:.3f}")


def check_utilization(layout, settings, sizes, classes, report):
    core = numbers(settings["core_area"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    unplaced = []
    for name, (master, place) in layout.components.items():
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        if place is None:
            unplaced.append(name)
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    if unplaced:
        report.fail(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
    utilization = (cell_area + macro_area) / core_area
    limit = float(settings["max_utilization"])
    report.note(f"cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2, "
                f"utilization {100 * utilization:.1f}%")
    if utilization > limit:
        report.fail(f"utilization {100 * utilization:.1f}% over the target of {100 * limit:.0f}%")


def check_macros(layout, settings, sizes, classes, report):
    places = settings["macro_places"]
    if len(places) % 5:
        raise Unreadable("macro_places does not hold five words a macro")
    macros = [name for name, (master, _) in layout.components.items() if classes.get(master) == "BLOCK"]
    matched = set()
    for start in range(0, len(places), 5):
        word, master, x, y, orient = places[start:start + 5]
        found = [name for name in macros if re.search(rf"(^|[./]){word}[./]", name)]
        if len(found) != 1:
            report.fail(f"{len(found)} macros match {word}")
            continue
        name = found[0]
        matched.add(name)
        placed_master, place = layout.components[name]
        if placed_master != master:
            report.fail(f"{name} is a {placed_master}, not a {master}")
        if place is None:
            report.fail(f"{name} is not placed")
            continue
        if place[3] not in ("FIXED", "FIRM", "COVER"):
            report.fail(f"{name} is {place[3]}, not fixed in place")
        orientation = ORIENTATIONS.get(place[2], place[2])
        if orientation != orient:
            report.fail(f"{name} is in {orientation}, not {orient}")
        box = component_box(layout, sizes, name)
        if abs(box[0] - float(x)) > 0.001 or abs(box[1] - float(y)) > 0.001:
            report.fail(f"{name} stands at ({box[0]:.3f}, {box[1]:.3f}), not ({x}, {y})")
        band = next(value for key, value in BAND_OF.items() if word.startswith(key))
        bottom, top = numbers(settings[band])
        if box[1] < bottom - 0.01 or box[3] > top + 0.01:
            report.fail(f"{name} leaves its band {band} ({bottom} to {top})")
        pins_down = orientation in ("R0", "MY")
        facing = "south" if pins_down else "north"
        if word.startswith("u_window") and "window_channels" in settings:
            channels = [numbers(tcl_words(channel)) for channel in settings["window_channels"]]
            edge = box[1] if pins_down else box[3]
            faced = [channel for channel in channels if abs((channel[1] if pins_down else channel[0]) - edge) < 0.01]
            expected = facing if faced else "a channel"
        elif word.startswith("u_window"):
            channel = numbers(settings["window_field"])
            middle = (channel[0] + channel[1]) / 2
            expected = "south" if box[1] > middle else "north"
        else:
            expected = {"u_head_table": "south", "u_match": "south", "u_fifo": "north"}[re.sub(r"\d+$", "", word)]
        if facing != expected:
            report.fail(f"{name} has its pins facing {facing}, not {expected}")
    for name in macros:
        if name not in matched:
            report.fail(f"macro {name} is in no place of the settings")
    boxes = [(name, component_box(layout, sizes, name)) for name in macros if layout.components[name][1]]
    for index, (name, box) in enumerate(boxes):
        if not inside(box, numbers(settings["core_area"])):
            report.fail(f"{name} lies outside the core")
        for other, second in boxes[index + 1:]:
            if overlaps(box, second):
                report.fail(f"{name} overlaps {other}")


def check_keepouts(layout, settings, sizes, classes, report):
    wanted = numbers(settings["soft_blockages"])
    have = [tuple(round(v, 2) for v in box) for soft, box in layout.blockages if soft]
    for start in range(0, len(wanted), 4):
        box = tuple(round(v, 2) for v in wanted[start:start + 4])
        if box not in have:
            report.fail(f"soft blockage {box} is missing")
    corridor = numbers(settings["corridor"])
    fenced = set()
    for name, fence in (("pass_stage_one", "stage_one_fence"), ("pass_stage_two", "stage_two_fence")):
        if name not in layout.regions or name not in layout.groups:
            report.fail(f"fence {name} is missing")
            continue
        if [round(v, 2) for v in layout.regions[name]] != [round(v, 2) for v in numbers(settings[fence])]:
            report.fail(f"fence {name} differs from the settings")
        for member in layout.groups[name]:
            fenced.add(member)
            if member in layout.components and not inside(component_box(layout, sizes, member), layout.regions[name]):
                report.fail(f"{member} stands outside its fence {name}")
        registers = [m for m in layout.groups[name] if SCAN_FLOP.match(layout.components.get(m, ("", None))[0])]
        width = len([pin for pin in layout.pins if pin.startswith("pt_in_")])
        if len(registers) != width:
            report.fail(f"fence {name} holds {len(registers)} registers, not one for each of the {width} pass-through bits")
    strip = (numbers(settings["core_area"])[0], corridor[0], numbers(settings["core_area"])[2], corridor[1])
    intruders = []
    for name, (master, place) in layout.components.items():
        if place is None or classes.get(master) == "BLOCK" or name in fenced:
            continue
        if REPEATER.match(master):
            continue
        if overlaps(component_box(layout, sizes, name), strip):
            intruders.append(name)
    if intruders:
        report.fail(f"logic in the corridor beside the pass-through registers and repeaters (cells: {len(intruders)}), "
                    f"such as {intruders[0]}")


def check_pins(layout, settings, report):
    die = layout.die
    edges = {"north": lambda at: abs(at[1] - die[3]) < 1.0, "south": lambda at: abs(at[1] - die[1]) < 1.0,
             "west": lambda at: abs(at[0] - die[0]) < 1.0, "east": lambda at: abs(at[0] - die[2]) < 1.0}
    along = {"north": 0, "south": 0, "west": 1, "east": 1}
    supplies = {name for name, pin in layout.pins.items() if pin.get("use") in ("POWER", "GROUND")}
    for name, pin in layout.pins.items():
        if name in supplies:
            continue
        if pin["at"] is None:
            report.fail(f"pin {name} is not placed")
        elif pin["layer"] not in LAYERS[1:5]:
            report.fail(f"pin {name} is on {pin['layer']}, outside Metal2 to Metal5")
    groups = settings["pin_groups"]
    if len(groups) % 4:
        raise Unreadable("pin_groups does not hold four words a group")
    grouped = set()
    for start in range(0, len(groups), 4):
        edge, span, layers, patterns = groups[start], numbers(tcl_words(groups[start + 1])), tcl_words(groups[start + 2]), tcl_words(groups[start + 3])
        for pattern in patterns:
            regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$")
            names = [name for name in layout.pins if regex.match(name)]
            if not names:
                report.fail(f"pin pattern {pattern} matches no pin")
            for name in names:
                grouped.add(name)
                pin = layout.pins[name]
                if pin["at"] is None:
                    continue
                if not edges[edge](pin["at"]):
                    report.fail(f"pin {name} is not on the {edge} edge")
                elif not span[0] <= pin["at"][along[edge]] <= span[1]:
                    report.fail(f"pin {name} lies outside {span[0]} to {span[1]} along the {edge} edge")
                if pin["layer"] not in layers:
                    report.fail(f"pin {name} is on {pin['layer']}, not on {' or '.join(layers)}")
    corridor = numbers(settings["corridor"])
    corridor_layers = settings["corridor_pin_layers"]
    bits = [name[len("pt_in_"):] for name in layout.pins if name.startswith("pt_in_")]
    if not bits:
        report.fail("no pass-through pins")
    for bit in bits:
        west, east = layout.pins.get(f"pt_in_{bit}"), layout.pins.get(f"pt_out_{bit}")
        if west is None or east is None or west["at"] is None or east["at"] is None:
            report.fail(f"pass-through pin pair of {bit} is missing or unplaced")
            continue
        grouped.update({f"pt_in_{bit}", f"pt_out_{bit}"})
        if not edges["west"](west["at"]):
            report.fail(f"pt_in_{bit} is not on the west edge")
        if not edges["east"](east["at"]):
            report.fail(f"pt_out_{bit} is not on the east edge")
        if abs(west["at"][1] - east["at"][1]) > 0.001:
            report.fail(f"pt_in_{bit} and pt_out_{bit} are at different heights")
        if not corridor[0] <= west["at"][1] <= corridor[1]:
            report.fail(f"pt_in_{bit} lies outside the corridor")
        for pin_name, pin in ((f"pt_in_{bit}", west), (f"pt_out_{bit}", east)):
            if pin["layer"] not in corridor_layers:
                report.fail(f"{pin_name} is on {pin['layer']}, not on {' or '.join(corridor_layers)}")
    for name in layout.pins:
        if name not in grouped and name not in supplies:
            report.fail(f"pin {name} belongs to no pin group")


def check_layers(layout, settings, report):
    top = settings["top_signal_layer"]
    if top != "Metal5":
        report.fail(f"top signal layer {top}, not Metal5")
    for layer in settings["signal_layers"] + settings["clock_layers"]:
        if LAYERS.index(layer) > LAYERS.index("Metal5"):
            report.fail(f"routing layer range reaches {layer}")
    if settings["top_supply_layer"] != "TopMetal1":
        report.fail(f"top supply layer {settings['top_supply_layer']}, not TopMetal1")
    corridor = numbers(settings["corridor"])
    layers = collections.Counter()
    for net, layer, x0, y0, x1, y1 in layout.special:
        layers[layer] += 1
        if layer not in LAYERS[:6] and not layer.startswith("Via") and not layer.startswith("TopVia1"):
            report.fail(f"supply wire of {net} on {layer}")
        strap = max(x1 - x0, y1 - y0) > 10.0
        if layer == "Metal5" and strap and y1 > corridor[0] and y0 < corridor[1]:
            report.fail(f"Metal5 supply wire of {net} at y {y0:.2f} to {y1:.2f} lies in the corridor")
    for layer in ("Metal1", "Metal5", "TopMetal1"):
        if not layers[layer]:
            report.fail(f"no supply wire on {layer}")


def repeater_output(master):
    return "Y" if master.startswith("sg13g2_inv") else "X"


def trace_back(layout, net, through_gates=False):
    """The port or cell output behind a net, through repeaters (and clock
    gates if asked), with the count of inversions on the way."""
    seen, inversions = set(), 0
    while net and net not in seen:
        seen.add(net)
        driver = layout.driver(net)
        if driver is None:
            return None, inversions
        instance, pin = driver
        if instance == "PIN":
            return ("PIN", pin), inversions
        master = layout.components[instance][0]
        if REPEATER.match(master):
            inversions += master.startswith("sg13g2_inv")
            net = layout.net_of(instance, "A")
        elif through_gates and master == CLOCK_GATE:
            net = layout.net_of(instance, "CLK")
        else:
            return (instance, pin), inversions
    return None, inversions


def forward(layout, readers, net):
    """Pins that a net reaches through repeaters: [(instance, pin, inversions)]."""
    found, stack, seen = [], [(net, 0)], set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in readers.get(net, []):
            if instance == "PIN":
                found.append((instance, pin, inversions))
                continue
            master = layout.components[instance][0]
            if REPEATER.match(master) and pin == "A":
                stack.append((layout.net_of(instance, repeater_output(master)), inversions + master.startswith("sg13g2_inv")))
            elif pin not in ("X", "Y", "Q", "Q_N"):
                found.append((instance, pin, inversions))
    return found


def check_scan(layout, settings, report):
    flops = {name for name, (master, _) in layout.components.items() if SCAN_FLOP.match(master)}
    if not flops:
        report.fail("no scan registers")
        return
    readers = collections.defaultdict(list)
    for net, members in layout.nets.items():
        for instance, pin in members:
            readers[net].append((instance, pin))

    clock_of, first_stages = {}, set()
    for flop in flops:
        source, _ = trace_back(layout, layout.net_of(flop, "CLK"), through_gates=True)
        clock_of[flop] = source[1] if source and source[0] == "PIN" else None
        enable = trace_back(layout, layout.net_of(flop, "SCE"))
        if enable[0] != ("PIN", "scan_en") or enable[1] % 2:
            report.fail(f"{flop} takes SCE from {enable[0]} with {enable[1]} inversions, not from scan_en")
        reset, _ = trace_back(layout, layout.net_of(flop, "RESET_B"))
        if reset in {("PIN", port) for port in RESET_PORTS}:
            for instance, pin, _ in forward(layout, readers, layout.net_of(flop, "Q")):
                if instance in flops and pin == "D":
                    first_stages.add(flop)
    if len(first_stages) != 2:
        report.fail(f"{len(first_stages)} synchronizer first stages found, not 2")

    wanted = {}
    chains = settings["scan_chains"]
    for start in range(0, len(chains), 2):
        for chain in tcl_words(chains[start + 1]):
            wanted[int(chain)] = chains[start]
    stitched = set()
    for chain, clock in sorted(wanted.items()):
        net = layout.pins.get(f"scan_in[{chain}]", {}).get("net")
        members, ended = [], False
        while net and len(members) <= len(flops):
            reached = forward(layout, readers, net)
            scan_data = [(instance, inversions) for instance, pin, inversions in reached if instance in flops and pin == "SCD"]
            ends = [inversions for instance, pin, inversions in reached if (instance, pin) == ("PIN", f"scan_out[{chain}]")]
            if ends:
                ended = True
                if ends[0] % 2:
                    report.fail(f"chain {chain}: inverted on the way to scan_out[{chain}]")
                break
            if len(scan_data) != 1:
                report.fail(f"chain {chain}: after {len(members)} registers the chain reaches {len(scan_data)} scan inputs")
                break
            flop, inversions = scan_data[0]
            if inversions % 2:
                report.fail(f"chain {chain}: inverted on the way to {flop}")
            members.append(flop)
            net = layout.net_of(flop, "Q")
        if not members:
            report.fail(f"chain {chain}: scan_in[{chain}] reaches no register")
            continue
        if not ended:
            report.fail(f"chain {chain}: does not reach scan_out[{chain}]")
        clocks = {clock_of[flop] for flop in members}
        if clocks != {clock}:
            report.fail(f"chain {chain}: clocked by {sorted(str(c) for c in clocks)}, not {clock} alone")
        if members[-1] in first_stages:
            report.fail(f"chain {chain}: ends on the synchronizer first stage {members[-1]}")
        overlap = stitched & set(members)
        if overlap:
            report.fail(f"chain {chain}: registers on two chains, such as {sorted(overlap)[0]}")
        stitched.update(members)
        report.note(f"chain {chain} on {clock}: {len(members)} registers")
    missing = flops - stitched
    if missing:
        report.fail(f"{len(missing)} scan registers on no chain, such as {sorted(missing)[0]}")
    for net, members in layout.nets.items():
        source, _ = trace_back(layout, net)
        if source == ("PIN", "scan_en"):
            loads = [member for member in members if member[0] != "PIN" and member != layout.driver(net)]
            if len(loads) > 8:
                report.fail(f"scan_en net {net} drives {len(loads)} pins, over the fanout of 8")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--settings", type=pathlib.Path, action="append", required=True,
                        help="settings files, a later one overriding an earlier")
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        sizes, classes = read_lef_sizes(arguments.lef)
        layout = Layout(arguments.def_file)
        check_die(layout, settings, report)
        check_utilization(layout, settings, sizes, classes, report)
        check_macros(layout, settings, sizes, classes, report)
        check_keepouts(layout, settings, sizes, classes, report)
        check_pins(layout, settings, report)
        check_layers(layout, settings, report)
        check_scan(layout, settings, report)
    except (Unreadable, KeyError, ValueError, IndexError, OSError) as error:
        print(f"check_floorplan: cannot read the inputs: {error!r}")
        sys.exit(2)
    for note in report.notes:
        print(f"check_floorplan: {note}")
    for finding in report.findings:
        print(f"check_floorplan: FAIL {finding}")
    print(f"check_floorplan: {len(report.findings)} findings")
    sys.exit(1 if report.findings else 0)


if __name__ == "__main__":
    main()
