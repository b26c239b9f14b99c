"""Check the spare-cell clusters of a layout and report how far the logic is from them."""
import argparse
import collections
import math
import pathlib
import re
import sys

NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"^spare_(\d{2,})_(.+)$")
FLOP = "sg13g2_dfrbp_1"
FLOP_CLOCK = "CLK"
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | SWAPPED
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "GENERATE", "MASKSHIFT",
                     "PROPERTY"}
LISTED_FINDINGS = 20


class Unreadable(Exception):
    pass


class ArgumentParser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        sys.exit(f"spare_report: {message}")


# Tcl settings
def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise Unreadable(f"unbalanced braces in {text!r}")
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise Unreadable(f"unbalanced braces in {text!r}")
    if word:
        words.append(word)
    return words


def read_tcl_sets(path, names):
    """The values of the named set commands; other commands are passed over."""
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    found, command, start = {}, "", 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not command:
            start = number
        command += line + "\n"
        if command.count("{") > command.count("}"):
            continue
        match = re.fullmatch(r"\s*set\s+(\w+)\s+(.*?)\s*", command, re.S)
        if match and match.group(1) in names:
            value = match.group(2)
            if value.startswith("{"):
                if not value.endswith("}"):
                    raise Unreadable(f"{path}:{start}: cannot read the value of {match.group(1)}")
                value = value[1:-1]
            found[match.group(1)] = value
        command = ""
    if command:
        raise Unreadable(f"{path}:{start}: command not closed at the end of the file")
    missing = [name for name in names if name not in found]
    if missing:
        raise Unreadable(f"{path}: no setting {', '.join(missing)}")
    return found


def read_settings(settings_path, plan_path):
    names = ["spare_bound", "spare_mix", "spare_tie_cell", "spare_high_cell", "spare_tie_fanout"]
    values = read_tcl_sets(settings_path, names)
    plan = read_tcl_sets(plan_path, ["corridor", "stage_one_fence", "stage_two_fence"])
    try:
        settings = {
            "bound": float(values["spare_bound"]),
            "tie_cell": values["spare_tie_cell"],
            "high_cell": values["spare_high_cell"],
            "fanout": int(values["spare_tie_fanout"]),
        }
        mix_words = tcl_words(values["spare_mix"])
        if not mix_words or len(mix_words) % 2:
            raise Unreadable(f"{settings_path}: spare_mix is not a list of cells and counts")
        settings["mix"] = [(mix_words[i], int(mix_words[i + 1])) for i in range(0, len(mix_words), 2)]
        corridor = [float(word) for word in tcl_words(plan["corridor"])]
        fences = {name: [float(word) for word in tcl_words(plan[name])]
                  for name in ("stage_one_fence", "stage_two_fence")}
    except ValueError as error:
        raise Unreadable(f"a spare or floorplan setting is not a number: {error}")
    for master, count in settings["mix"]:
        if not master.startswith("sg13g2_") or count < 1:
            raise Unreadable(f"{settings_path}: spare_mix entry {master} {count} is not a cell and a count")
    if len(corridor) != 2:
        raise Unreadable(f"{plan_path}: corridor is not a y span")
    for name, box in fences.items():
        if len(box) != 4:
            raise Unreadable(f"{plan_path}: {name} is not a box x0 y0 x1 y1")
    settings["keepouts"] = {"pass-through corridor": corridor, **fences}
    return settings


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path}: no such file")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"size": None, "class": "", "pins": {}, "lef": path}
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}: cannot read the SIZE of {macro}: {line.strip()}")
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] in ("DIRECTION", "USE") and pin is not None:
                macros[macro]["pins"][pin][words[0].lower()] = words[1]
    return macros


# DEF
class Layout:
    def __init__(self, path):
        if not path.is_file():
            raise Unreadable(f"{path}: no such file")
        self.path = path
        self.scale = None
        self.components = {}
        self.nets = {}
        self.counts = {}
        self.open_net = None
        self.net_routing = False
        section = None
        statement, start = [], 0
        with path.open() as lines:
            for number, line in enumerate(lines, 1):
                text = line.strip()
                if section is None:
                    match = re.fullmatch(r"(COMPONENTS|NETS)\s+(\d+)\s*;", text)
                    if match:
                        section = match.group(1)
                        self.counts[section] = int(match.group(2))
                    elif text.startswith("UNITS DISTANCE MICRONS"):
                        self.scale = float(text.split()[3])
                    continue
                if not text:
                    continue
                if text == f"END {section}":
                    if statement or (section == "NETS" and self.open_net is not None):
                        raise Unreadable(f"{path}:{number}: a statement is not closed before END {section}")
                    section = None
                    continue
                if section == "NETS":
                    self.net_line(text, number)
                    continue
                if not statement:
                    start = number
                statement += text.split()
                if statement[-1] == ";":
                    self.component(statement, start)
                    statement = []
        if section is not None:
            raise Unreadable(f"{path}: the {section} section has no END")
        if self.scale is None:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
        for name, found in (("COMPONENTS", self.components), ("NETS", self.nets)):
            if name not in self.counts:
                raise Unreadable(f"{path}: no {name} section")
            if len(found) != self.counts[name]:
                raise Unreadable(f"{path}: {name} gives {self.counts[name]} entries, {len(found)} were read")

    def component(self, words, number):
        if len(words) < 4 or words[0] != "-":
            raise Unreadable(f"{self.path}:{number}: cannot read the component: {' '.join(words)}")
        name, master = words[1], words[2]
        place, index = None, 3
        while words[index] != ";":
            if words[index] != "+" or index + 1 >= len(words):
                raise Unreadable(f"{self.path}:{number}: cannot read the component {name}")
            option = words[index + 1]
            if option in PLACEMENTS:
                point = words[index + 2:index + 7]
                if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                    raise Unreadable(f"{self.path}:{number}: cannot read the place of {name}")
                try:
                    place = (int(point[1]), int(point[2]), point[4])
                except ValueError:
                    raise Unreadable(f"{self.path}:{number}: cannot read the place of {name}")
                index += 7
            elif option == "UNPLACED":
                index += 2
            elif option in COMPONENT_OPTIONS:
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise Unreadable(f"{self.path}:{number}: unknown option + {option} of component {name}")
        if name in self.components:
            raise Unreadable(f"{self.path}:{number}: component {name} appears twice")
        self.components[name] = (master, place)

    def net_line(self, text, number):
        # Only the connections are kept, the routing is passed over.
        words = text.split()
        if words[0] == "-":
            if self.open_net is not None:
                raise Unreadable(f"{self.path}:{number}: net {self.open_net} is not closed")
            if len(words) < 2:
                raise Unreadable(f"{self.path}:{number}: net without a name")
            if words[1] in self.nets:
                raise Unreadable(f"{self.path}:{number}: net {words[1]} appears twice")
            self.open_net = words[1]
            self.nets[words[1]] = []
            self.net_routing = False
            words = words[2:]
        elif self.open_net is None or words[0] not in ("(", "+", "NEW"):
            raise Unreadable(f"{self.path}:{number}: cannot read the line: {text}")
        elif words[0] == "NEW" and not self.net_routing:
            raise Unreadable(f"{self.path}:{number}: routing of {self.open_net} without + ROUTED: {text}")
        index = 0
        while index < len(words) and not self.net_routing:
            word = words[index]
            if word == ";":
                break
            if word == "+":
                self.net_routing = True
                break
            if word != "(" or index + 3 >= len(words):
                raise Unreadable(f"{self.path}:{number}: cannot read a connection of {self.open_net}: {text}")
            end = words.index(")", index) if ")" in words[index:] else -1
            if end not in (index + 3, index + 5) or (end == index + 5 and words[index + 3:index + 5] != ["+", "SYNTHESIZED"]):
                raise Unreadable(f"{self.path}:{number}: cannot read a connection of {self.open_net}: {text}")
            if words[index + 1] == "*":
                raise Unreadable(f"{self.path}:{number}: connection to every component in {self.open_net}")
            self.nets[self.open_net].append((words[index + 1], words[index + 2]))
            index = end + 1
        if self.net_routing:
            for position, word in enumerate(words):
                if word == "+" and not re.fullmatch(r"[A-Z]+", words[position + 1] if position + 1 < len(words) else ""):
                    raise Unreadable(f"{self.path}:{number}: cannot read an option of {self.open_net}: {text}")
        if words and words[-1] == ";":
            self.open_net = None


def box_of(layout, macros, name):
    master, place = layout.components[name]
    width, height = macros[master]["size"]
    x, y, orientation = place
    if orientation in SWAPPED:
        width, height = height, width
    x, y = x / layout.scale, y / layout.scale
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def unit_of(name):
    match = re.match(r"(.+?)(?:\\?\.|(?<!\\)/)", name)
    return match.group(1) if match else "top"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# Checks
def check(layout, macros, settings):
    findings = []
    mix_kinds = {master[len("sg13g2_"):]: (master, count) for master, count in settings["mix"]}

    for name, (master, place) in layout.components.items():
        if master not in macros:
            raise Unreadable(f"no LEF macro {master} (component {name})")
        if macros[master]["size"] is None:
            raise Unreadable(f"no SIZE of {master} in {macros[master]['lef']}")

    # Spares by cluster
    clusters = collections.defaultdict(lambda: {"logic": [], "ties": [], "highs": []})
    for name, (master, place) in layout.components.items():
        match = SPARE.match(name)
        if not match:
            if name.startswith("spare_"):
                findings.append(f"names: {name} does not follow spare_<cluster>_<cell>_<n>")
            continue
        tag, rest = match.groups()
        if place is None:
            findings.append(f"place: {name} is not placed")
        if re.fullmatch(r"tie_\d+", rest):
            clusters[tag]["ties"].append(name)
            if master != settings["tie_cell"]:
                findings.append(f"ties: {name} is {master}, not {settings['tie_cell']}")
        elif re.fullmatch(r"tiehi_\d+", rest):
            clusters[tag]["highs"].append(name)
            if master != settings["high_cell"]:
                findings.append(f"ties: {name} is {master}, not {settings['high_cell']}")
        else:
            clusters[tag]["logic"].append(name)

    tags = sorted(clusters, key=int)
    if not tags:
        findings.append("mix: the layout holds no spare cells")
    for number in range(int(tags[-1]) + 1 if tags else 0):
        if f"{number:02d}" not in clusters:
            findings.append(f"mix: cluster {number:02d} is missing (clusters 00 to {tags[-1]} expected)")

    for tag in tags:
        cluster = clusters[tag]
        expected = set()
        for kind, (master, count) in mix_kinds.items():
            for n in range(count):
                name = f"spare_{tag}_{kind}_{n}"
                expected.add(name)
                if name not in layout.components:
                    findings.append(f"mix: cluster {tag} lacks {name} ({master})")
                elif layout.components[name][0] != master:
                    findings.append(f"mix: {name} is {layout.components[name][0]}, not {master}")
        for name in cluster["logic"]:
            if name not in expected:
                findings.append(f"mix: {name} ({layout.components[name][0]}) is not in spare_mix")
        if cluster["highs"] != [f"spare_{tag}_tiehi_0"]:
            findings.append(f"ties: cluster {tag} has tie-high cells {sorted(cluster['highs'])}, "
                            f"not exactly spare_{tag}_tiehi_0")
        if not cluster["ties"]:
            findings.append(f"ties: cluster {tag} has no tie-low cell")

    # Connections of the spares
    pin_nets = collections.defaultdict(list)
    for net, members in layout.nets.items():
        for instance, pin in members:
            if instance.startswith("spare_"):
                pin_nets[(instance, pin)].append(net)
    for (instance, pin), nets in sorted(pin_nets.items()):
        if len(nets) > 1:
            findings.append(f"pins: {instance} {pin} is on {len(nets)} nets {sorted(nets)}")
        if instance not in layout.components:
            findings.append(f"pins: net {nets[0]} connects {instance} {pin}, which is not a component")

    def direction(master, pin):
        entry = macros[master]["pins"].get(pin)
        if entry is None or entry["use"] in ("POWER", "GROUND"):
            return None
        return entry["direction"]

    # Tie nets
    # The net of tie cell spare_NN_tie_<t> is spare_NN_low_<t>. A net named
    # after the cell itself, as older layouts have it, is accepted as well.
    ties = {tie: tag for tag in tags for tie in clusters[tag]["ties"]}
    tie_cells = set(ties) | {high for tag in tags for high in clusters[tag]["highs"]}
    tie_nets = {}
    for tie, tag in sorted(ties.items()):
        master = layout.components[tie][0]
        outputs = [pin for pin in sorted(macros[master]["pins"]) if direction(master, pin) == "OUTPUT"]
        index = tie.rsplit("_", 1)[1]
        names = (f"spare_{tag}_low_{index}", tie)
        for pin in outputs:
            nets = pin_nets.get((tie, pin), [])
            if not nets or nets[0] not in names:
                findings.append(f"ties: {tie} {pin} drives {nets[0] if nets else 'nothing'}, not a net {' or '.join(names)}")
            else:
                tie_nets[nets[0]] = (tag, tie, pin)
        if not outputs:
            findings.append(f"ties: {master} of {tie} has no output pin in the LEF")

    # Pins of the spares
    flop_clocks = collections.Counter()
    for tag in tags:
        cluster = clusters[tag]
        for name in cluster["logic"] + cluster["highs"]:
            master = layout.components[name][0]
            for pin in sorted(macros[master]["pins"]):
                kind = direction(master, pin)
                if kind is None:
                    continue
                nets = pin_nets.get((name, pin), [])
                net = nets[0] if nets else None
                if kind == "OUTPUT":
                    if net is not None:
                        findings.append(f"pins: output {name} {pin} is on net {net}, not unconnected")
                elif master == FLOP and pin == FLOP_CLOCK:
                    if net is None:
                        findings.append(f"pins: {name} {pin} is unconnected, not on the clk_core tree")
                    elif net in tie_nets or net.startswith("spare_"):
                        findings.append(f"pins: {name} {pin} is on the tie net {net}, not on the clk_core tree")
                    else:
                        flop_clocks[net] += 1
                elif kind == "INPUT":
                    if net is None:
                        findings.append(f"pins: {name} {pin} is unconnected, not on a tie net of cluster {tag}")
                    elif net not in tie_nets or tie_nets[net][0] != tag:
                        findings.append(f"pins: {name} {pin} is on net {net}, not on a tie net of cluster {tag}")
                else:
                    findings.append(f"pins: {name} {pin} has direction {kind or 'none'} in the LEF")

    for net, members in sorted(layout.nets.items()):
        if net not in tie_nets:
            if net.startswith("spare_"):
                findings.append(f"ties: net {net} is not driven by the tie cell of its cluster and number")
            continue
        tag, tie, output = tie_nets[net]
        loads = [member for member in members if member != (tie, output)]
        if len(loads) > settings["fanout"]:
            findings.append(f"ties: {net} has {len(loads)} loads, more than {settings['fanout']}")
        for instance, pin in loads:
            if instance == "PIN" or not instance.startswith(f"spare_{tag}_") or instance not in layout.components:
                findings.append(f"ties: {net} has the load {instance} {pin} from outside its cluster")
            elif instance in tie_cells:
                findings.append(f"ties: {net} has the load {instance} {pin}, which is a tie cell")

    # Corridor and fences
    cells = {}
    for name, (master, place) in layout.components.items():
        if place is not None:
            cells[name] = box_of(layout, macros, name)
    corridor_bottom, corridor_top = settings["keepouts"]["pass-through corridor"]
    for tag in tags:
        cluster = clusters[tag]
        for name in cluster["logic"] + cluster["ties"] + cluster["highs"]:
            if name not in cells:
                continue
            x0, y0, x1, y1 = cells[name]
            if y0 < corridor_top and y1 > corridor_bottom:
                findings.append(f"place: {name} at ({x0:.2f}, {y0:.2f}) stands in the pass-through corridor")
            for fence in ("stage_one_fence", "stage_two_fence"):
                fx0, fy0, fx1, fy1 = settings["keepouts"][fence]
                if x0 < fx1 and x1 > fx0 and y0 < fy1 and y1 > fy0:
                    findings.append(f"place: {name} at ({x0:.2f}, {y0:.2f}) stands in {fence}")

    # Distance of the logic to the nearest cluster
    centres = {}
    for tag in tags:
        cluster = clusters[tag]
        points = [centre(cells[name]) for name in cluster["logic"] + cluster["ties"] + cluster["highs"]
                  if name in cells]
        if points:
            centres[tag] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    logic = {}
    for name, (master, place) in layout.components.items():
        if name.startswith("spare_") or macros[master]["class"].startswith("BLOCK") or NOT_LOGIC.match(master):
            continue
        if place is None:
            findings.append(f"place: logic cell {name} is not placed")
            continue
        logic[name] = centre(cells[name])
    nearest = {}
    if centres:
        centre_list = list(centres.items())
        for name, (x, y) in logic.items():
            best, best_d2 = None, math.inf
            for tag, (cx, cy) in centre_list:
                d2 = (x - cx) ** 2 + (y - cy) ** 2
                if d2 < best_d2:
                    best, best_d2 = tag, d2
            nearest[name] = (best, math.sqrt(best_d2))
    far = sorted(((distance, name) for name, (tag, distance) in nearest.items() if distance > settings["bound"]),
                 reverse=True)
    for distance, name in far[:LISTED_FINDINGS]:
        x, y = logic[name]
        findings.append(f"bound: {name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um from cluster "
                        f"{nearest[name][0]}, beyond spare_bound {settings['bound']:g} um")
    if len(far) > LISTED_FINDINGS:
        findings.append(f"bound: {len(far) - LISTED_FINDINGS} more logic cells beyond spare_bound, "
                        f"{len(far)} in all")
    if logic and not centres:
        findings.append("bound: no cluster centre to measure the logic cells from")

    return {"clusters": clusters, "tags": tags, "centres": centres, "logic": logic, "nearest": nearest,
            "cells": cells, "flop_clocks": flop_clocks, "far": len(far), "findings": findings}


# Report
def report(layout, macros, settings, result):
    lines = []
    clusters, tags, nearest = result["clusters"], result["tags"], result["nearest"]
    lines.append(f"spare cells of {layout.path}")
    lines.append(f"spare_bound {settings['bound']:g} um, spare_tie_fanout {settings['fanout']}, "
                 f"spare_mix {' '.join(f'{master} {count}' for master, count in settings['mix'])}")
    lines.append("")
    lines.append(f"clusters {len(tags)}")

    by_master = collections.Counter()
    for name, (master, place) in layout.components.items():
        if SPARE.match(name):
            by_master[master] += 1
    lines.append("")
    lines.append("spare cells by master")
    for master, count in sorted(by_master.items()):
        lines.append(f"  {master:<18} {count:6d}")
    lines.append(f"  {'all':<18} {sum(by_master.values()):6d}")
    ties = sum(len(clusters[tag]["ties"]) for tag in tags)
    highs = sum(len(clusters[tag]["highs"]) for tag in tags)
    lines.append(f"tie cells: {ties} tie-low ({settings['tie_cell']}), {highs} tie-high ({settings['high_cell']})")

    # Standard cells are every component whose LEF class is not BLOCK, except
    # fill, decap and antenna cells; spares and their tie cells are counted.
    standard, standard_area, spare_logic, spare_area = 0, 0.0, 0, 0.0
    for name, (master, place) in layout.components.items():
        if macros[master]["class"].startswith("BLOCK") or NOT_LOGIC.match(master):
            continue
        width, height = macros[master]["size"]
        standard += 1
        standard_area += width * height
        match = SPARE.match(name)
        if match and name in clusters[match.group(1)]["logic"]:
            spare_logic += 1
            spare_area += width * height
    lines.append("")
    lines.append("standard cells: components other than macros (LEF class BLOCK) and sg13g2_fill_*, "
                 "sg13g2_decap_* and sg13g2_antenna* cells, spares and tie cells included")
    lines.append(f"  standard cells {standard}, logic spares {spare_logic} "
                 f"({100.0 * spare_logic / max(standard, 1):.2f} %)")
    lines.append(f"  standard-cell area {standard_area:.1f} um2, logic spares {spare_area:.1f} um2 "
                 f"({100.0 * spare_area / max(standard_area, 1e-9):.2f} %)")
    clock_nets = result["flop_clocks"]
    named = sum(1 for net in clock_nets if "clk_core" in net)
    lines.append(f"  spare flip-flop clock pins {sum(clock_nets.values())}, on {len(clock_nets)} nets other than "
                 f"tie nets, of which {named} are named for clk_core")

    lines.append("")
    lines.append("distance of logic cells to the nearest cluster centre (cell centre to the mean of the cluster's "
                 "cell centres)")
    distances = [distance for tag, distance in nearest.values()]
    if distances:
        farthest = max(nearest, key=lambda name: nearest[name][1])
        lines.append(f"  logic cells {len(distances)}")
        lines.append(f"  max {max(distances):.1f} um ({farthest}, cluster {nearest[farthest][0]})")
        lines.append(f"  mean {sum(distances) / len(distances):.1f} um")
        lines.append(f"  95th percentile {percentile(distances, 0.95):.1f} um (nearest rank)")
        lines.append(f"  beyond spare_bound {settings['bound']:g} um: {result['far']}")
    else:
        lines.append("  no distances: no logic cells or no clusters")

    # Units, and the unit that most of each cluster's nearest cells belong to
    # Most cells of the flat netlist lost their unit's name in synthesis
    # (registers keep it), so a cluster is given to the unit with the most
    # named cells among those nearest to it.
    unit_cells = collections.Counter()
    unit_far = collections.defaultdict(float)
    catchment = collections.defaultdict(collections.Counter)
    serving = collections.defaultdict(set)
    for name, (tag, distance) in nearest.items():
        unit = unit_of(name)
        unit_cells[unit] += 1
        unit_far[unit] = max(unit_far[unit], distance)
        serving[unit].add(tag)
        if unit != "top":
            catchment[tag][unit] += 1
    leading = {}
    for tag in tags:
        if catchment[tag]:
            leading[tag] = sorted(catchment[tag].items(), key=lambda item: (-item[1], item[0]))[0][0]
    lines.append("")
    lines.append("units: cells named <unit>.<rest>, the others are top; a cluster leads for the unit that has the "
                 "most named cells among the logic cells nearest to it, and serves every unit with a cell nearest to it")
    lines.append(f"  {'unit':<16} {'cells':>7} {'max_um':>8} {'leads':>6} {'serves':>7}")
    led = collections.Counter(leading.values())
    for unit in sorted(unit_cells, key=lambda unit: (unit == "top", unit)):
        lines.append(f"  {unit:<16} {unit_cells[unit]:7d} {unit_far[unit]:8.1f} {led[unit]:6d} {len(serving[unit]):7d}")
    empty = [tag for tag in tags if tag not in leading]
    lines.append(f"  clusters nearest to no named cell: {len(empty)}{' (' + ' '.join(empty) + ')' if empty else ''}")

    lines.append("")
    lines.append("clusters")
    lines.append(f"  {'cluster':<8} {'x_um':>8} {'y_um':>8} {'cells':>6} {'ties':>5} {'nearest':>8} "
                 f"{'max_um':>8}  unit")
    own_distances = collections.defaultdict(list)
    for tag, distance in nearest.values():
        own_distances[tag].append(distance)
    for tag in tags:
        cluster = clusters[tag]
        x, y = result["centres"].get(tag, (math.nan, math.nan))
        own = own_distances[tag]
        lines.append(f"  {tag:<8} {x:8.1f} {y:8.1f} {len(cluster['logic']) + len(cluster['ties']) + len(cluster['highs']):6d} "
                     f"{len(cluster['ties']):5d} {len(own):8d} {max(own, default=0.0):8.1f}  {leading.get(tag, '-')}")

    lines.append("")
    findings = result["findings"]
    for finding in findings:
        lines.append(f"FAIL {finding}")
    lines.append(f"result: {'FAIL' if findings else 'pass'}, {len(findings)} findings")
    lines.append("end spares")
    return lines


def main():
    parser = ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--settings", type=pathlib.Path, required=True)
    parser.add_argument("--plan", type=pathlib.Path, required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    # A stale report must not outlive a run that cannot finish.
    arguments.report.unlink(missing_ok=True)
    try:
        settings = read_settings(arguments.settings, arguments.plan)
        macros = read_lef(arguments.lef)
        layout = Layout(arguments.def_file)
        result = check(layout, macros, settings)
        lines = report(layout, macros, settings, result)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        sys.exit(f"spare_report: FAIL cannot read the inputs: {error}")
    arguments.report.write_text("\n".join(lines) + "\n")
    for finding in result["findings"][:LISTED_FINDINGS * 2]:
        print(f"spare_report: FAIL {finding}")
    if len(result["findings"]) > LISTED_FINDINGS * 2:
        print(f"spare_report: {len(result['findings']) - LISTED_FINDINGS * 2} more findings in {arguments.report}")
    print(f"spare_report: {len(result['tags'])} clusters, {len(result['findings'])} findings, "
          f"report in {arguments.report}")
    sys.exit(1 if result["findings"] else 0)


if __name__ == "__main__":
    main()
