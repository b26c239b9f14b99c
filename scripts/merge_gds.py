"""Write the GDS of a routed layout: the DEF's wires and pins with the cells'
and macros' own GDS in place of their LEF views.

Run with a Python that has KLayout's module. The DEF is read with the kit's
layer map, which puts pin shapes on datatype 2 and their labels on datatype 25
of each metal, as the kit's LVS deck reads them. Every cell of the DEF must
come from one of the GDS files; an empty or missing cell fails the run.
"""
import argparse
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--map", type=pathlib.Path, required=True, help="the kit's layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    # Cell layouts, looked up by name in the order given
    sources = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(str(path))
        sources.append(layout)

    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(arguments.map)
    config.lef_files = [str(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = sources
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.dbu = 0.001

    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != arguments.top:
        sys.exit(f"merge_gds: top cells {[cell.name for cell in tops]}, not {arguments.top} alone")

    # Every placed cell needs a drawn layout.
    top = tops[0]
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {empty[0]}")
    names = {cell.name for source in sources for cell in source.each_cell()}
    unknown = sorted({layout.cell(index).name for index in top.each_child_cell()} - names)
    unknown = [name for name in unknown if not name.startswith("VIA")]
    if unknown:
        sys.exit(f"merge_gds: {len(unknown)} cells come from none of the GDS files, such as {unknown[0]}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    # No time stamps in the library and structure headers, so that a rebuild
    # from the same inputs gives the same bytes and its checksum can be compared
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(arguments.output), options)
    box = top.dbbox()
    print(f"merge_gds: {arguments.output}, top {top.name}, {len(list(top.each_child_cell()))} child cells, "
          f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")


if __name__ == "__main__":
    main()
