"""Write the design description of a patched copy of the RTL."""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the project's design description")
    parser.add_argument("--rtl", required=True, help="folder that holds the patched copy of rtl/")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    folder = pathlib.Path(arguments.rtl)
    files = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            name = str(folder / name)
            if not pathlib.Path(name).exists():
                sys.exit(f"patched_design: {name} is missing")
        files.append(name)
    if files == design["files"]:
        sys.exit(f"patched_design: {arguments.design} lists no file under rtl/")
    design["files"] = files
    pathlib.Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
