"""Find the die width at which a placed layout fills the core to the target.

The cell and macro areas are measured on the placed DEF as the floorplan
check measures them. The core of each candidate width is built by the rule of
flow/floorplan.tcl: height = width / aspect, and the core inset on the site
and row grid. The smallest width on the step that keeps utilization at or
under max_utilization is printed, and written into the settings with --update.
"""
import argparse
import math
import pathlib
import re
import sys

from check_floorplan import Layout, Unreadable, read_lef_sizes, read_settings

# Die widths are taken in steps of 4.8 um, so that the height at 1.6:1 is a
# whole multiple of 3 um (at 1.2:1 of 4 um) and lies on the manufacturing grid.
STEP = 4.8
GRID = 0.005


def read_site(paths, name):
    for path in paths:
        site = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:2] == ["SITE", name] and len(words) == 2:
                site = name
            elif site and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif site and words[:1] == ["END"]:
                site = None
    raise Unreadable(f"no SIZE of site {name} in the LEF files")


def core_of(width, settings, site):
    """The core box of a die width, in units of the manufacturing grid."""
    aspect = float(settings["die_aspect"])
    inset = round(float(settings["core_inset"]) / GRID)
    site_width, row_height = (round(value / GRID) for value in site)
    die_width = round(width / GRID)
    die_height = round(width / aspect / GRID)
    left = math.ceil(inset / site_width) * site_width
    bottom = math.ceil(inset / row_height) * row_height
    right = left + (die_width - inset - left) // site_width * site_width
    top = bottom + (die_height - inset - bottom) // row_height * row_height
    return [value * GRID for value in (left, bottom, right, top)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--settings", type=pathlib.Path, action="append", required=True,
                        help="settings files, a later one overriding an earlier; --update writes the last")
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--update", action="store_true", help="write the width into the settings")
    arguments = parser.parse_args()

    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        sizes, classes = read_lef_sizes(arguments.lef)
        site = read_site(arguments.lef, settings["site"])
        layout = Layout(arguments.def_file)
    except (Unreadable, KeyError, ValueError, IndexError, OSError) as error:
        sys.exit(f"size_die: cannot read the inputs: {error!r}")

    cells = macros = 0.0
    for name, (master, place) in layout.components.items():
        if master not in sizes:
            sys.exit(f"size_die: no LEF size for {master}")
        if place is None:
            sys.exit(f"size_die: {name} is not placed")
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    target = float(settings["max_utilization"])
    aspect = float(settings["die_aspect"])

    def utilization(width):
        left, bottom, right, top = core_of(width, settings, site)
        return (cells + macros) / ((right - left) * (top - bottom))

    current = float(settings["die_width"])
    print(f"size_die: cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2")
    print(f"size_die: die width {current:.1f} um now, utilization {100 * utilization(current):.1f}%")
    width = STEP * math.ceil(math.sqrt((cells + macros) / target * aspect) / STEP)
    while utilization(width) > target:
        width += STEP
    while utilization(width - STEP) <= target:
        width -= STEP
    core = core_of(width, settings, site)
    print(f"size_die: die {width:.1f} x {width / aspect:.1f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization {100 * utilization(width):.1f}% against {100 * target:.0f}%")
    print(f"size_die: set die_width {width:g}")

    if arguments.update:
        target_file = arguments.settings[-1]
        text = target_file.read_text()
        text, count = re.subn(r"^set die_width \S+$", f"set die_width {width:g}", text, flags=re.M)
        if count != 1:
            sys.exit(f"size_die: {target_file} holds {count} die_width lines, not one")
        target_file.write_text(text)
        print(f"size_die: {target_file} updated")


if __name__ == "__main__":
    main()
