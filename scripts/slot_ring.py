"""Utilization of the slot's ring: its cells over the area of its rows.

Reads the routed DEF and the cell LEF. Fillers and the encoder are left out;
every other placed cell counts. Fails on a DEF without rows or cells, or on
a cell that the LEF does not size.
"""
import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) ")


def sizes(lef):
    found = {}
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            found[macro] = float(words[1]) * float(words[3])
        elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
            macro = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, required=True, help="the cells' LEF")
    parser.add_argument("--fill", nargs="+", default=["sg13g2_fill_*", "sg13g2_decap_*"])
    parser.add_argument("--block", default="u_enc")
    arguments = parser.parse_args()

    area = sizes(arguments.lef)
    text = arguments.def_file.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    site_area = {}
    row_area = 0.0
    rows = 0
    for line in text.splitlines():
        match = ROW.match(line)
        if match:
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            row_area += int(count_x) * int(count_y) * int(step_x) / units * 3.78
            rows += 1
    cells = 0
    cell_area = 0.0
    counts = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for line in section.splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        if name == arguments.block or any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in arguments.fill):
            continue
        if master not in area:
            sys.exit(f"slot_ring: {master} of {name} has no size in {arguments.lef}")
        cells += 1
        cell_area += area[master]
        group = name.split(".")[0] if "." in name else "other"
        counts[group] = counts.get(group, 0) + 1
    if rows == 0 or cells == 0:
        sys.exit("slot_ring: the DEF has no rows or no cells")
    print(f"ring rows {rows} row_area_um2 {row_area:.0f}")
    print(f"ring cells {cells} cell_area_um2 {cell_area:.0f} utilization_pct {100.0 * cell_area / row_area:.2f}")
    for group, count in sorted(counts.items()):
        print(f"group {group} {count}")
    print("end ring")


if __name__ == "__main__":
    main()
