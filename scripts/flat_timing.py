#!/usr/bin/env python3
"""Tables of the slot's flat timing against the timing with the encoder's model."""

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
BLOCK = "u_enc"

# Boundary groups: the slice, whether the slot launches (in) or captures
# (out), the clock, and the budget as a share of the core period or in ns.
GROUPS = [
    ("input_stream", "input stream", "u_input_slice", "in", "clk_core", ("share", 0.45)),
    ("s_axis_tready", "s_axis_tready", "u_input_slice", "out", "clk_core", ("share", 0.45)),
    ("output_stream", "output stream", "u_output_slice", "out", "clk_core", ("share", 0.40)),
    ("m_axis_tready", "m_axis_tready", "u_output_slice", "in", "clk_core", ("share", 0.40)),
    ("pass_in", "pass-through in", "u_launch", "in", "clk_buf", ("ns", 3.0)),
    ("pass_out", "pass-through out", "u_capture", "out", "clk_buf", ("ns", 3.0)),
]
SLICES = [("u_input_slice", "clk_core"), ("u_output_slice", "clk_core"),
          ("u_launch", "clk_buf"), ("u_capture", "clk_buf")]

DIFFERENCE_FLAG = 0.050
SKEW_LIMIT = 0.150

CHECK_LINES = ("library setup time", "library hold time", "clock gating setup time",
               "clock gating hold time")
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S.*?)\s*$")


class Failure(Exception):
    pass


def parse_path(name, lines):
    """Points and figures of one path of report_checks -format full_clock_expanded."""
    path = {"name": name, "launch": [], "capture": [], "uncertainty": 0.0, "crpr": 0.0}
    section = "launch"
    for line in lines:
        text = line.strip()
        if text.startswith("Startpoint:"):
            path["startpoint"] = text.split()[1]
        elif text.startswith("Endpoint:"):
            path["endpoint"] = text.split()[1]
        elif text.endswith("slack (MET)") or text.endswith("slack (VIOLATED)"):
            path["slack"] = float(text.split()[0])
        elif text.endswith("data arrival time") and "arrival" not in path:
            path["arrival"] = float(text.split()[0])
            section = "capture"
        elif text.endswith("data required time") and "required" not in path:
            path["required"] = float(text.split()[0])
            section = "done"
        elif section in ("launch", "capture"):
            point = POINT.match(line)
            if point:
                incr, time, edge, pin, cell = point.groups()
                path[section].append((float(incr), float(time), pin, cell))
                continue
            step = STEP.match(line)
            if not step:
                continue
            incr, time, what = step.groups()
            if what.startswith("clock ") and what.endswith("edge)"):
                path[section + "_edge"] = float(time)
            elif what == "clock uncertainty" and section == "capture":
                path["uncertainty"] = float(incr)
            elif what == "clock reconvergence pessimism" and section == "capture":
                path["crpr"] = float(incr)
            elif what in CHECK_LINES and section == "capture":
                # The report takes a setup time off the required time.
                path["check"] = -float(incr) if "setup" in what else float(incr)
    for key in ("startpoint", "endpoint", "slack", "arrival", "required", "launch_edge", "capture_edge", "check"):
        if key not in path:
            raise Failure(f"{name}: the path has no {key.replace('_', ' ')}")
    if not path["launch"] or not path["capture"]:
        raise Failure(f"{name}: the path has no points")

    # The launching register's clock pin separates the launch clock from data.
    start = [i for i, point in enumerate(path["launch"]) if point[2].startswith(path["startpoint"] + "/")]
    if not start:
        raise Failure(f"{name}: no point of the startpoint {path['startpoint']}")
    first = start[0]
    path["launch_pin"] = path["launch"][first][2]
    path["launch_clock"] = path["launch"][first][1] - path["launch_edge"]
    path["capture_pin"] = path["capture"][-1][2]
    path["capture_clock"] = path["capture"][-1][1] - path["capture_edge"]

    # A point's increment counts to the level of its pin, except that the
    # wire which crosses between the levels counts to the slot.
    parent = block = 0.0
    previous = path["launch"][first][2]
    for incr, _, pin, _ in path["launch"][first + 1:]:
        inside = pin.startswith(BLOCK + "/")
        crossing = inside != previous.startswith(BLOCK + "/")
        if inside and not crossing:
            block += incr
        else:
            parent += incr
        previous = pin
    path["parent_data"] = parent
    path["block_data"] = block
    return path


def read_report(path):
    """Sections of one report of flat_timing.tcl."""
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    with open(path) as file:
        lines = file.read().split("\n")
    if not lines or not lines[0].startswith("flat_timing "):
        raise Failure(f"{path} is not a report of flat_timing.tcl")
    if "end report" not in lines:
        raise Failure(f"{path} is cut short (no end report)")
    report = {"files": {}, "arrivals": {}, "references": {}, "slot_references": {}, "groups": {}, "worst": {},
              "paths": {}, "pins": {}, "boundary": {}, "slices": {}}
    head = lines[0].split()
    report["head"] = dict(zip(head[1::2], head[2::2]))
    index = 1
    while index < len(lines):
        line = lines[index]
        words = line.split()
        index += 1
        if not words:
            continue
        key = words[0]
        if key == "end" and words[1:] == ["report"]:
            break
        if key == "file":
            report["files"][words[1]] = words[2]
        elif key == "annotation":
            report["annotation"] = dict(zip(words[1::2], (int(word) for word in words[2::2])))
        elif key == "run":
            report["run"] = (float(words[2]), float(words[4]))
        elif key in ("spef_warning", "unannotated", "partial"):
            pass
        elif key == "reference":
            report["references"][words[1]] = words[2]
        elif key == "slot_reference":
            report["slot_references"][words[1]] = words[2]
        elif key == "arrival":
            report["arrivals"][words[2]] = (words[1], float(words[3]), float(words[4]))
        elif key == "slice":
            report["slices"][words[1]] = int(words[4])
        elif key == "group":
            report["groups"][words[1]] = (words[3], words[5])
        elif key in ("worst", "scan_in"):
            report["worst"][f"{key} {words[1]}"] = None if words[2] == "none" else float(words[2])
        elif key == "boundary":
            report["boundary"][words[1]] = int(words[5])
        elif key in ("record", "path") or (key == "pin" and words[-1] != "none"):
            closing = "end record" if key == "record" else "end path"
            body = []
            while index < len(lines) and lines[index] != closing:
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise Failure(f"{path}: the section '{line}' has no end")
            index += 1
            if key == "path":
                report["paths"][(words[1], words[2])] = parse_path(f"{path}: {line}", body)
            elif key == "pin":
                report["pins"][(words[1], words[2])] = parse_path(f"{path}: {line}", body)
        elif key == "pin":
            report["pins"][(words[1], words[2])] = None
        else:
            raise Failure(f"{path}: unparsed line '{line}'")
    if "annotation" not in report:
        raise Failure(f"{path} has no annotation line")
    return report


def mean_arrival(report, pin, where):
    if pin not in report["arrivals"]:
        raise Failure(f"{where}: no clock arrival of {pin}")
    _, early, late = report["arrivals"][pin]
    return (early + late) / 2


def checked_views(reports, manifest_dir):
    """Every file of the encoder that a session read must be the one of its hand-off manifest."""
    manifest = os.path.join(manifest_dir, "manifest.txt")
    if not os.path.isfile(manifest):
        raise Failure(f"{manifest} does not exist")
    sums = {}
    with open(manifest) as file:
        for line in file:
            words = line.split()
            if len(words) == 3:
                sums[words[2]] = words[0]
    findings = []
    done = set()
    for report in reports:
        for key, name in report["files"].items():
            if not key.startswith("block_") or name in done:
                continue
            done.add(name)
            base = os.path.basename(name)
            if base not in sums:
                findings.append(f"{base} is not in {manifest}")
                continue
            digest = hashlib.sha256()
            with open(name, "rb") as file:
                for chunk in iter(lambda: file.read(1 << 22), b""):
                    digest.update(chunk)
            if digest.hexdigest() != sums[base]:
                findings.append(f"{name} is not the {base} of {manifest}")
    return findings


def block_port_paths(block_dir):
    """Ports that have a setup path in the encoder's own report at the slow corner."""
    path = os.path.join(block_dir, "reports", "ports_slow.rpt")
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    ports = set()
    ended = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["end", "ports"]:
                ended = True
            elif words and words[0] == "port" and len(words) == 5 and words[3] != "none":
                ports.add(words[1])
    if not ended:
        raise Failure(f"{path} is cut short")
    return ports


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def ns(value):
    return "none" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the sessions' reports")
    parser.add_argument("--views", required=True, help="the encoder's hand-off views of the revision")
    parser.add_argument("--name", required=True, help="the slot's configuration")
    parser.add_argument("--run", help="the reports' folder as the tables name it")
    parser.add_argument("--core-period", type=float, required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    misses = []
    flags = []
    reports = {}
    for mode in MODES:
        for corner in CORNERS:
            reports[("flat", mode, corner)] = read_report(os.path.join(args.reports, f"flat_{mode}_{corner}.rpt"))
    for corner in CORNERS:
        reports[("model", "func", corner)] = read_report(os.path.join(args.reports, f"model_func_{corner}.rpt"))

    for key, report in reports.items():
        annotation = report["annotation"]
        for item in ("spef_warnings", "unannotated", "partial"):
            if annotation.get(item, -1) != 0:
                misses.append(f"{'_'.join(key)}: annotation {item} {annotation.get(item)}")
    misses += checked_views(reports.values(), args.views)

    flat_slow = reports[("flat", "func", "slow")]
    flat_fast = reports[("flat", "func", "fast")]
    model_slow = reports[("model", "func", "slow")]
    model_fast = reports[("model", "func", "fast")]
    budgeted = block_port_paths(args.views)
    text = []

    # Boundary groups
    rows = []
    details = []
    for group, title, slice_name, side, clock, _ in GROUPS:
        figures = {}
        for view, report, delay in (("model", model_slow, "max"), ("flat", flat_slow, "max"),
                                    ("model", model_fast, "min"), ("flat", flat_fast, "min")):
            if (group, delay) not in report["paths"]:
                raise Failure(f"{view} {report['head']['corner']}: no {delay} path of {title}")
            figures[(view, delay)] = report["paths"][(group, delay)]
        setup_difference = figures[("flat", "max")]["slack"] - figures[("model", "max")]["slack"]
        hold_difference = figures[("flat", "min")]["slack"] - figures[("model", "min")]["slack"]
        marks = []
        if abs(setup_difference) > DIFFERENCE_FLAG:
            marks.append("setup")
            flags.append(f"{title}: flat setup slack differs from the model's by {setup_difference * 1000:+.0f} ps")
        if abs(hold_difference) > DIFFERENCE_FLAG:
            marks.append("hold")
            flags.append(f"{title}: flat hold slack differs from the model's by {hold_difference * 1000:+.0f} ps")
        rows.append([title, ns(figures[("model", "max")]["slack"]), ns(figures[("flat", "max")]["slack"]),
                     ns(setup_difference), ns(figures[("model", "min")]["slack"]),
                     ns(figures[("flat", "min")]["slack"]), ns(hold_difference), ", ".join(marks) or "-"])
        for (view, delay), path in figures.items():
            check = "setup, slow" if delay == "max" else "hold, fast"
            details.append([title, check, view, ns(path["slack"]), f"{path['launch_clock']:.3f}",
                            f"{path['capture_clock']:.3f}", f"{path['parent_data']:.3f}",
                            f"{path['block_data']:.3f}", f"{path['check']:+.3f}", f"{path['crpr']:.3f}"])
            if path["slack"] < 0:
                misses.append(f"{title}: {view} {check} slack {path['slack']:+.4f} ns")
    text.append("Boundary paths\n--------------\n")
    text.append("Worst slack of each boundary group in the functional mode, setup at the slow corner and hold at "
                "the fast corner, in ns. A difference is the flat slack less the model's, and a difference over "
                f"{DIFFERENCE_FLAG * 1000:.0f} ps is flagged.\n")
    text.append(table(["group", "model setup", "flat setup", "difference", "model hold", "flat hold",
                       "difference", "flag"], rows))
    text.append("\nThe same paths broken down, in ns. The clock columns are the arrivals at the launching and "
                "capturing clock pins, which in the model are the encoder's clock pins. The data delay counts "
                "each point to the level of its pin, except the wire that crosses between the levels, which "
                "counts to the slot. The model's own arcs count to the encoder, and its setup and hold times "
                "stand for the encoder's side of the paths that it captures.\n")
    text.append(table(["group", "check", "view", "slack", "launch clock", "capture clock", "slot data",
                       "encoder data", "setup or hold", "CRPR"], details))
    text.append("\nStart and end of each path:\n")
    listing = []
    for group, title, *_ in GROUPS:
        for view, report, delay in (("model", model_slow, "max"), ("flat", flat_slow, "max"),
                                    ("model", model_fast, "min"), ("flat", flat_fast, "min")):
            path = report["paths"][(group, delay)]
            check = "setup" if delay == "max" else "hold"
            listing.append([title, check, view, f"``{path['startpoint']}``", f"``{path['endpoint']}``"])
    text.append(table(["group", "check", "view", "startpoint", "endpoint"], listing))

    # Skew against the reference registers
    rows = []
    for corner, report in (("slow", flat_slow), ("fast", flat_fast)):
        for slice_name, clock in SLICES:
            where = f"flat func {corner}"
            if clock not in report["references"]:
                raise Failure(f"{where}: no reference register of {clock}")
            reference = report["references"][clock]
            reference_arrival = mean_arrival(report, reference, where)
            arrivals = [(early + late) / 2 for pin, (kind, early, late) in report["arrivals"].items()
                        if kind == "register" and (pin.startswith(slice_name + ".") or pin.startswith(slice_name + "/"))]
            if not arrivals or len(arrivals) != report["slices"].get(slice_name):
                raise Failure(f"{where}: the clock arrivals of {slice_name} are incomplete")
            low = min(arrivals) - reference_arrival
            high = max(arrivals) - reference_arrival
            worst = max(abs(low), abs(high))
            verdict = "met" if worst <= SKEW_LIMIT else "over"
            if worst > SKEW_LIMIT:
                misses.append(f"{slice_name} at {corner}: clock skew {worst * 1000:.0f} ps against the reference, "
                              f"over {SKEW_LIMIT * 1000:.0f} ps")
            rows.append([slice_name, clock, corner, len(arrivals), f"{min(arrivals):.3f}", f"{max(arrivals):.3f}",
                         f"{reference_arrival:.3f}", f"{low * 1000:+.0f}", f"{high * 1000:+.0f}", verdict])
    text.append("\nClock skew\n----------\n")
    text.append("Mean clock arrival (midway between early and late) at each slice's registers against the flat "
                "arrival at the encoder's reference register of the same clock, the one that the hand-off "
                f"constraints name. The limit is {SKEW_LIMIT * 1000:.0f} ps either way.\n")
    for clock, pin in sorted(flat_slow["references"].items()):
        text.append(f"- ``{clock}``: ``{pin}``")
    text.append("")
    text.append(table(["slice", "clock", "corner", "registers", "earliest ns", "latest ns", "reference ns",
                       "skew low ps", "skew high ps", "verdict"], rows))

    # Budget use
    rows = []
    for group, title, slice_name, side, clock, (kind, value) in GROUPS:
        budget = value * args.core_period if kind == "share" else value
        reference = flat_slow["references"][clock]
        reference_arrival = mean_arrival(flat_slow, reference, "flat func slow")
        pins = {pin: path for (name, pin), path in flat_slow["pins"].items() if name == group}
        if not pins or len(pins) != flat_slow["boundary"].get(group):
            raise Failure(f"flat func slow: the pins of {title} are incomplete")
        worst = None
        for pin, path in sorted(pins.items()):
            port = pin.split("/", 1)[1]
            if path is None:
                if port in budgeted:
                    misses.append(f"{title}: no flat path through {pin}, which the encoder times")
                continue
            if side == "in":
                clock_term = mean_arrival(flat_slow, path["launch_pin"], "flat func slow") - reference_arrival
                use = clock_term + path["parent_data"]
            else:
                clock_term = reference_arrival - mean_arrival(flat_slow, path["capture_pin"], "flat func slow")
                use = path["parent_data"] + path["check"] + clock_term
            if worst is None or use > worst[0]:
                worst = (use, pin, clock_term, path)
        if worst is None:
            raise Failure(f"flat func slow: no path of {title} for its budget")
        use, pin, clock_term, path = worst
        hold = flat_fast["paths"][(group, "min")]["slack"]
        verdict = "met" if use <= budget and hold >= 0 else "missed"
        if use > budget:
            misses.append(f"{title}: the slot uses {use:.3f} ns of its {budget:.3f} ns budget at {pin}")
        if hold < 0:
            misses.append(f"{title}: flat hold slack {hold:+.4f} ns at the fast corner")
        check = f"{path['check']:.3f}" if side == "out" else "-"
        rows.append([title, "launch" if side == "in" else "capture", f"``{port}``", f"{clock_term:+.3f}",
                     f"{path['parent_data']:.3f}", check, f"{use:.3f}", f"{budget:.3f}", f"{budget - use:+.3f}",
                     ns(hold), verdict])
    text.append("\nBudget use\n----------\n")
    text.append("The slot's side of each boundary at the slow corner, for the pin that uses most of it, in ns. "
                "Where the slot launches, it is the launching register's clock arrival less the reference "
                "register's, plus clock-to-output and wire to the encoder's pin. Where it captures, it is the "
                "wire from the pin, the setup time and the reference register's arrival less the capturing "
                "register's. Arrivals are means of early and late, and data delays are the late, derated ones. "
                "Hold is the flat hold slack of the group at the fast corner with the clock tree as built.\n")
    text.append(table(["group", "slot", "worst pin", "clock term", "data", "setup", "use", "budget", "left",
                       "hold, fast", "verdict"], rows))

    # All paths
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for view in ("flat", "model"):
                key = (view, mode, corner)
                if key not in reports:
                    continue
                worst = reports[key]["worst"]
                for item in ("worst setup", "worst hold", "scan_in hold"):
                    if item not in worst:
                        raise Failure(f"{'_'.join(key)}: no '{item}' line")
                    if worst[item] is None:
                        raise Failure(f"{'_'.join(key)}: no path for '{item}'")
                    if worst[item] < 0:
                        misses.append(f"{view} {mode} {corner}: {item} slack {worst[item]:+.4f} ns")
                rows.append([mode, corner, view, ns(worst["worst setup"]), ns(worst["worst hold"]),
                             ns(worst["scan_in hold"])])
    text.append("\nAll paths\n---------\n")
    text.append("Worst setup and hold slack over every path of the slot, in ns, and the worst hold from the "
                "``scan_in`` ports. The encoder's models are of the functional mode only.\n")
    text.append(table(["mode", "corner", "view", "setup", "hold", "hold from scan_in"], rows))
    text.append("\nThe slot's port budgets count from the register nearest the mean clock arrival of the "
                "session's registers, which in the flat design are mostly the encoder's, so its port paths "
                "can differ between the views. The registers taken at the slow corner:\n")
    rows = []
    for view in ("flat", "model"):
        for clock, pin in sorted(reports[(view, "func", "slow")]["slot_references"].items()):
            rows.append([view, clock, f"``{pin}``"])
    text.append(table(["view", "clock", "register"], rows))

    title = f"Flat timing of ``{args.name}``"
    header = [title, "=" * len(title), "",
              f"Generated by scripts/flat_timing.py from the reports of scripts/flat_timing.tcl in "
              f"{args.run or os.path.basename(os.path.normpath(args.reports))}/. The slot is timed flat through the "
              f"encoder's netlist and parasitics and, in the functional mode, with the encoder's timing model "
              f"in its place. The core clock period is {args.core_period:.3f} ns.", ""]
    with open(args.tables, "w") as file:
        file.write("\n".join(header + text) + "\n")

    verdict = "FAIL" if misses else "PASS"
    with open(args.summary, "w") as file:
        file.write(f"flat timing {args.name}: {verdict}, {len(misses)} misses, {len(flags)} flags\n")
        for miss in misses:
            file.write(f"miss {miss}\n")
        for flag in flags:
            file.write(f"flag {flag}\n")
        for (view, mode, corner), report in reports.items():
            seconds, memory = report.get("run", (0, 0))
            file.write(f"session {view} {mode} {corner}: {seconds:.0f} s, {memory:.0f} MB\n")
    with open(args.summary) as file:
        sys.stdout.write(file.read())
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        sys.stderr.write(f"flat_timing: {failure}\n")
        sys.exit(1)
