"""Judge a spare-cell drill: its route, its cells against the base DEF, and its timing."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from count_touched import read_components, read_summary  # noqa: E402


def read_drill(path):
    """Spares, edits, rerouted nets and the route's figures of the drill's report."""
    lines = [line for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != "end drill":
        raise ValueError(f"{path}: no end line, the report is cut short")
    drill = {"spares": [], "edits": [], "rerouted": [], "faults": []}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "spare" and len(words) == 5:
            drill["spares"].append((words[1], words[2], words[3], float(words[4])))
        elif words[0] in ("join", "link", "move", "clock"):
            drill["edits"].append(line)
        elif words[0] == "rerouted" and len(words) == 3:
            drill["rerouted"].append((words[1], int(words[2])))
        elif words[0] in ("input", "recipe", "markers_file"):
            drill[words[0]] = " ".join(words[1:])
        elif words[0] in ("cells", "fill", "cell_faults", "wiring_faults", "antenna_violations") and len(words) == 2:
            drill[words[0]] = int(words[1])
        elif line.startswith("  "):
            drill["faults"].append(line.strip())
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    for key in ("input", "recipe", "markers_file", "cells", "fill", "cell_faults", "wiring_faults",
                "antenna_violations"):
        if key not in drill:
            raise ValueError(f"{path}: no {key} line")
    return drill


def read_paths(path):
    """[(mode, corner, pin, setup slack or None, hold slack or None)] of one timing run."""
    lines = [line for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != "end paths":
        raise ValueError(f"{path}: no end line, the list is cut short")
    rows = []
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 6:
            raise ValueError(f"{path}: line not understood: {line}")
        mode, corner, _, pin, setup, hold = words
        rows.append((mode, corner, pin, None if setup == "none" else float(setup), None if hold == "none" else float(hold)))
    if not rows:
        raise ValueError(f"{path}: no pin")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drill", required=True, help="the drill's own report")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--drill-def", required=True)
    parser.add_argument("--before", nargs="+", required=True, help="timing summaries of the base")
    parser.add_argument("--after", nargs="+", required=True, help="timing summaries of the drill")
    parser.add_argument("--paths", nargs="+", required=True, help="slacks through the spares' outputs")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        drill = read_drill(arguments.drill)
        base_cells = read_components(arguments.base_def, [])
        drill_cells = read_components(arguments.drill_def, [])
        before = {row[:2]: row for row in map(read_summary, arguments.before)}
        after = {row[:2]: row for row in map(read_summary, arguments.after)}
        paths = [row for path in arguments.paths for row in read_paths(path)]
    except (OSError, ValueError) as error:
        print(f"drill_report: FAIL {error}")
        sys.exit(1)

    failures = []
    notes = []

    # Route and cells
    # The DEF comparison takes every component, fill included, so that it
    # stands beside the drill's own check of the database.
    if drill["markers_file"] != "empty" or drill["wiring_faults"] or drill["antenna_violations"]:
        failures.append(f"route: markers file {drill['markers_file']}, {drill['wiring_faults']} wiring faults, "
                        f"{drill['antenna_violations']} antenna violations")
    if drill["cell_faults"]:
        failures.append(f"{drill['cell_faults']} cells changed in the database, first {drill['faults'][:1]}")
    differ = sorted(name for name in base_cells.keys() | drill_cells.keys()
                    if base_cells.get(name) != drill_cells.get(name))
    if not base_cells:
        failures.append(f"{arguments.base_def} holds no cells")
    for name in differ[:10]:
        failures.append(f"{name}: {base_cells.get(name, 'absent')} in the base, {drill_cells.get(name, 'absent')} in the drill")

    # Timing
    # Each figure must be met, or be no worse than the base's. A miss that the
    # base already has is carried and named, since no metal change of the
    # spares reaches it.
    if before.keys() != after.keys():
        failures.append("the timing summaries of base and drill cover other modes or corners")
    for key in sorted(before.keys() & after.keys()):
        for index, figure in ((3, "setup_wns"), (4, "setup_tns"), (5, "hold_wns"), (6, "hold_tns")):
            old, new = before[key][index], after[key][index]
            if new >= 0 or new >= old:
                if new < 0:
                    notes.append(f"{key[0]} {key[1]} {figure} {new:.3f}: carried from the base ({old:.3f})")
                continue
            failures.append(f"{key[0]} {key[1]} {figure} {new:.3f}, worse than the base's {old:.3f}")
    covered = {(mode, corner) for mode, corner, *_ in paths}
    if covered != set(after.keys()):
        failures.append("the slacks through the spares cover other modes or corners than the summaries")
    for mode, corner, pin, setup, hold in paths:
        for side, slack in (("setup", setup), ("hold", hold)):
            if slack is None:
                failures.append(f"{mode} {corner} {pin}: no timed {side} path")
            elif slack < 0:
                failures.append(f"{mode} {corner} {pin}: {side} slack {slack:.3f}")

    lines = [
        f"input {drill['input']}",
        f"recipe {drill['recipe']}",
        "",
        f"{'role':12} {'kind':8} {'spare':22} {'distance_um':>11}",
    ]
    lines.extend(f"{role:12} {kind:8} {spare:22} {distance:11.1f}" for role, kind, spare, distance in drill["spares"])
    lines.append("")
    lines.extend(drill["edits"])
    lines.append("")
    lines.append(f"rerouted {len(drill['rerouted'])}: " + " ".join(f"{name}({loads})" for name, loads in drill["rerouted"]))
    lines.append(f"cells {len(drill_cells)}, fill {drill['fill']}, differing from the base {len(differ)}")
    lines.append(f"route: markers file {drill['markers_file']}, wiring faults {drill['wiring_faults']}, "
                 f"antenna violations {drill['antenna_violations']}")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'period':>7} {'layout':6} {'setup_wns':>9} {'setup_tns':>9} {'hold_wns':>9} {'hold_tns':>9}")
    for key in sorted(before.keys() & after.keys()):
        for label, row in (("base", before[key]), ("drill", after[key])):
            lines.append(f"{key[0]:6} {key[1]:6} {row[2]:>7} {label:6} " + " ".join(f"{value:9.3f}" for value in row[3:]))
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'pin':26} {'setup':>7} {'hold':>7}")
    for mode, corner, pin, setup, hold in sorted(paths):
        text = " ".join(f"{'none' if slack is None else f'{slack:.3f}':>7}" for slack in (setup, hold))
        lines.append(f"{mode:6} {corner:6} {pin:26} {text}")
    lines.append("")
    lines.extend(f"note {note}" for note in notes)
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"result {'FAIL' if failures else 'pass'}")
    lines.append("end report")
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"drill_report: {line}" if line else "")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
