#!/usr/bin/env python3
"""Table of the worst setup and hold path of each path group in a sign-off run's timing reports."""
import argparse
import os
import pathlib
import re
import sys

REPORTS = (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min"))
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time", "Description")
# Times are printed to 0.1 ps, so a slack can differ from the printed
# required minus arrival time by the rounding of all three.
SLACK_TOLERANCE = 0.0002

NUMBER = r"-?\d+\.\d+"
NAMED = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
CONTINUED = re.compile(r"^\s+\((.+)\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
PATH_TYPE = re.compile(r"^Path Type: (\S+)$")
DASHES = re.compile(r"^-+$")
PIN = re.compile(rf"^\s+(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \(([^()]+)\)$")
STEP = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})(?: [v^])?\s+(\S.*)$")
TIME = re.compile(rf"^\s+({NUMBER})\s+data (arrival|required) time$")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
STEPS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
                   r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold|recovery|removal) time"
                   r"|clock gating (setup|hold) time|input external delay|output external delay|max_delay|min_delay)$")
CHECK_KIND = re.compile(r"\b(setup|hold|recovery|removal) check\b|\b(clock gating)-check\b")
PORTS = ("in", "out")


class Failure(Exception):
    pass


class Path:
    def __init__(self, report, line):
        self.report = report
        self.line = line
        self.fields = {}
        self.launch = []
        self.cells_count = None
        self.endpoint = None
        self.arrival = None
        self.required = None
        self.summary_arrival = None
        self.summary_required = None
        self.slack = None
        self.met = None

    def fail(self, message, line=None):
        raise Failure(f"{self.report}:{line or self.line}: {message}")

    def header_done(self, line):
        for field in ("Endpoint", "Path Group", "Path Type"):
            if field not in self.fields:
                self.fail(f"the path that starts here has no {field} line", line)

    def close(self, expected_type, line):
        if self.summary_required is None or self.summary_arrival is None:
            self.fail("the slack is not preceded by the required and arrival times", line)
        if self.summary_required != self.required:
            self.fail(f"data required time {self.summary_required} differs from the {self.required} above", line)
        if self.summary_arrival != -self.arrival:
            self.fail(f"data arrival time {-self.summary_arrival} differs from the {self.arrival} above", line)
        if self.fields["Path Type"] != expected_type:
            self.fail(f"path type {self.fields['Path Type']} in a report of path type {expected_type}")
        margin = self.required - self.arrival if expected_type == "max" else self.arrival - self.required
        if abs(margin - self.slack) > SLACK_TOLERANCE:
            self.fail(f"slack {self.slack} does not follow from arrival {self.arrival} and required {self.required}",
                      line)
        if (self.met and self.slack < 0) or (not self.met and self.slack > 0):
            self.fail(f"slack {self.slack} is marked {'MET' if self.met else 'VIOLATED'}", line)

    @property
    def startpoint(self):
        return self.fields["Startpoint"][0]

    # Endpoint pin
    # The header names a register or macro endpoint by its instance, so the
    # pin is taken from the last line before the data arrival time.
    def endpoint_pin(self):
        endpoint = self.fields["Endpoint"][0]
        line, _, pin, _ = self.launch[-1] if self.launch else (self.line, 0, "", "")
        if pin != endpoint and not pin.startswith(endpoint + "/"):
            self.fail(f"the data path ends at {pin or 'no pin'}, not at the endpoint {endpoint}", line)
        return pin

    @property
    def group(self):
        return self.fields["Path Group"]

    @property
    def kind(self):
        match = CHECK_KIND.search(self.fields["Endpoint"][1])
        return (match.group(1) or match.group(2)) if match else ""

    # Cells on the data path
    # The launch section begins with the clock path, and a path from an input
    # port may show the clock path of its reference pin, so the data path is
    # taken to begin at the first output of the startpoint itself.
    def cells(self):
        for index, (_, fanout, pin, _) in enumerate(self.launch):
            if fanout and (pin == self.startpoint or pin.startswith(self.startpoint + "/")):
                return sum(1 for _, count, _, name in self.launch[index:] if count and name not in PORTS)
        self.fail(f"no output of the startpoint {self.startpoint} before the data arrival time")


def read_report(report, expected_type):
    try:
        lines = report.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{report}: cannot be read ({error})")

    paths = []
    path = None
    state = "outside"
    last_named = None
    for number, text in enumerate(lines, 1):
        if text.startswith("Startpoint:") and path:
            path.fail(f"the path that starts here has no slack line (the next path starts at line {number})")
        if not text.strip():
            if state in ("header", "capture", "outside"):
                continue
            if state == "summary":
                raise Failure(f"{report}:{number}: the path that starts at line {path.line} has no slack line")
            raise Failure(f"{report}:{number}: blank line inside the {state} section of a path")

        # Header
        if state in ("outside", "header"):
            named = NAMED.match(text)
            if named and (named.group(1) == "Startpoint") == (state == "outside"):
                if state == "outside":
                    path = Path(report, number)
                    state = "header"
                if named.group(1) in path.fields:
                    raise Failure(f"{report}:{number}: second {named.group(1)} line in one path")
                path.fields[named.group(1)] = [named.group(2), named.group(3) or ""]
                last_named = named.group(1) if named.group(3) is None else None
                continue
            if state == "outside":
                raise Failure(f"{report}:{number}: line outside a path: {text.strip()}")
            continued = CONTINUED.match(text)
            if continued and last_named:
                path.fields[last_named][1] = continued.group(1)
                last_named = None
                continue
            last_named = None
            group, path_type = GROUP.match(text), PATH_TYPE.match(text)
            if group or path_type:
                field = "Path Group" if group else "Path Type"
                if field in path.fields:
                    raise Failure(f"{report}:{number}: second {field} line in one path")
                path.fields[field] = (group or path_type).group(1)
                continue
            if tuple(text.split()) == COLUMNS:
                path.header_done(number)
                state = "columns"
                continue

        elif state == "columns":
            if DASHES.match(text):
                state = "launch"
                continue

        # Launch and capture
        elif state in ("launch", "capture"):
            pin, step, time = PIN.match(text), STEP.match(text), TIME.match(text)
            if pin:
                if state == "launch":
                    path.launch.append((number, int(pin.group(1) or 0), pin.group(7), pin.group(8)))
                continue
            if time and state == "launch" and time.group(2) == "arrival":
                path.arrival = float(time.group(1))
                path.cells_count = path.cells()
                path.endpoint = path.endpoint_pin()
                state = "capture"
                continue
            if time and state == "capture" and time.group(2) == "required":
                path.required = float(time.group(1))
                state = "summary"
                continue
            if step and STEPS.match(step.group(3)):
                continue

        # Summary
        elif state == "summary":
            time, slack = TIME.match(text), SLACK.match(text)
            if DASHES.match(text):
                continue
            if time:
                value = float(time.group(1))
                if time.group(2) == "required" and path.summary_required is None:
                    path.summary_required = value
                    continue
                if time.group(2) == "arrival" and path.summary_arrival is None:
                    path.summary_arrival = value
                    continue
            if slack:
                path.slack = float(slack.group(1))
                path.met = slack.group(2) == "MET"
                path.close(expected_type, number)
                paths.append(path)
                path = None
                state = "outside"
                continue

        raise Failure(f"{report}:{number}: cannot parse this line of the {state} section: {text.strip()}")

    if path:
        path.fail(f"the path that starts here has no slack line (the report ends at line {len(lines)})")
    if not paths:
        raise Failure(f"{report}: no path in the report")
    return paths


def read_run(run):
    timing = run / "timing"
    if not timing.is_dir():
        raise Failure(f"{timing}: no such folder")
    modes = sorted(folder for folder in timing.iterdir() if folder.is_dir() and not folder.name.startswith("."))
    if not modes:
        raise Failure(f"{timing}: no mode folder")

    worst = {}
    counts = {"reports": 0, "paths": 0}
    for mode in modes:
        corners = sorted(folder for folder in mode.iterdir() if folder.is_dir() and not folder.name.startswith("."))
        if not corners:
            raise Failure(f"{mode}: no corner folder in mode {mode.name}")
        for corner in corners:
            for check, name, path_type in REPORTS:
                report = corner / name
                if not report.is_file():
                    raise Failure(f"{report}: missing report")
                paths = read_report(report, path_type)
                counts["reports"] += 1
                counts["paths"] += len(paths)
                groups = worst.setdefault((mode.name, corner.name, check), {})
                for path in paths:
                    if path.group not in groups or path.slack < groups[path.group].slack:
                        groups[path.group] = path
    return worst, counts


def literal(name):
    return f"``{name}``"


def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


def missing_groups(worst):
    modes = sorted({mode for mode, _, _ in worst})
    groups = sorted({group for paths in worst.values() for group in paths})
    sentences = []
    for group in groups:
        lacking = {}
        for check, _, _ in REPORTS:
            places = []
            for mode in modes:
                corners = [corner for name, corner, kind in worst if (name, kind) == (mode, check)]
                absent = [corner for corner in corners if group not in worst[(mode, corner, check)]]
                if absent == corners:
                    places.append(f"mode {mode}")
                else:
                    places += [f"{mode} at {corner}" for corner in absent]
            if len(places) == len(modes) and all(place.startswith("mode ") for place in places):
                places = ["any mode"]
            lacking[check] = places
        if lacking["setup"] and lacking["setup"] == lacking["hold"]:
            sentences.append(f"No setup or hold report of {' or '.join(lacking['setup'])} "
                             f"contains a path of the group {group}.")
            continue
        for check, places in lacking.items():
            if places:
                sentences.append(f"No {check} report of {' or '.join(places)} contains a path of the group {group}.")
    return sentences


def render(worst, counts, title, name):
    headers = ("Mode", "Corner", "Check", "Group", "Slack (ns)", "Arrival (ns)", "Required (ns)", "Cells", "Kind",
               "Startpoint", "Endpoint")
    order = [check for check, _, _ in REPORTS]
    rows = []
    for mode, corner, check in sorted(worst, key=lambda key: (key[0], key[1], order.index(key[2]))):
        for group, path in sorted(worst[(mode, corner, check)].items()):
            rows.append((mode, corner, check, group, f"{path.slack:.3f}", f"{path.arrival:.3f}",
                         f"{path.required:.3f}", path.cells_count, path.kind, literal(path.startpoint),
                         literal(path.endpoint)))

    lines = [f".. generated by scripts/worst_paths.py from {name}; do not edit", "", title, "=" * len(title), ""]
    lines.append(f"Worst path of each path group in the timing reports of the sign-off run {name}. "
                 f"It is the path of least slack among the {counts['paths']} paths of "
                 f"{counts['reports']} reports (setup.rpt and hold.rpt of every mode and corner).")
    lines += [""] + simple_table(headers, rows) + [""]
    lines.append("Arrival and required are the data arrival and data required times of the path. "
                 "Cells counts the cell outputs on the data path, from the startpoint's own output to the endpoint, "
                 "so a launching register is counted and the capturing one is not. "
                 "Endpoint is the pin at the end of the data path. "
                 "Kind is the check that the report names in the endpoint's description, and it is blank where "
                 "the report names none.")
    missing = missing_groups(worst)
    if missing:
        lines += [""] + [" ".join(missing)]
    return "\n".join(lines) + "\n"


def display_name(run, name):
    folder = os.path.abspath(run)
    parts = pathlib.PurePath(folder).parts
    if not name:
        return parts[-1]
    wanted = pathlib.PurePosixPath(name).parts
    if tuple(parts[-len(wanted):]) != tuple(wanted):
        raise Failure(f"--name {name} is not the end of the run folder {folder}")
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="output folder of a sign-off run, which holds timing/")
    parser.add_argument("--name", help="the run folder as the table names it, the last parts of its path "
                        "(its own name without it)")
    parser.add_argument("--title", default="Worst timing paths", help="title of the table")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    run = pathlib.Path(arguments.run)
    out = pathlib.Path(arguments.out)
    try:
        if not run.is_dir():
            raise Failure(f"{run}: no such folder")
        name = display_name(run, arguments.name)
        worst, counts = read_run(run)
        text = render(worst, counts, arguments.title, name)
        partial = out.with_name(out.name + ".new")
        partial.write_text(text)
        partial.replace(out)
    except (Failure, OSError) as error:
        sys.exit(f"worst_paths: {error}")
    print(out)


if __name__ == "__main__":
    main()
