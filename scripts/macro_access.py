"""Table of macro reads and writes per input byte, from the access counter's log.

The counter (power/access_count_tb.sv) runs the testbench unchanged and prints
one ACCESS line for the totals, one for each macro and one for the engines'
window reads. Every line that starts with ACCESS must parse, and every macro
must be present, or the script fails.
"""
import argparse
import pathlib
import re
import sys

MACROS = {
    "u_candidate.u_head_table": "head table",
    "u_comparator.u_window0": "window copy 0",
    "u_comparator.u_window1": "window copy 1",
    "u_comparator.u_window2": "window copy 2",
    "u_comparator.u_window3": "window copy 3",
    "u_comparator.u_window4": "window copy 4",
    "u_comparator.u_window5": "window copy 5",
    "u_match_store.u_match0": "match table 0",
    "u_match_store.u_match1": "match table 1",
    "u_match_store.u_match2": "match table 2",
    "u_output_fifo.u_fifo": "output FIFO",
}

TOTALS = re.compile(r"^ACCESS cycles (\d+) positions (\d+)$")
MACRO = re.compile(r"^ACCESS (\S+) a_reads (\d+) a_writes (\d+) b_reads (\d+) b_writes (\d+)$")
ENGINES = re.compile(r"^ACCESS engine_reads (\d+) start_reads (\d+) lost_run_ahead_reads (\d+) lost_at_finish (\d+)$")


def parse(path):
    if not path.is_file():
        sys.exit(f"macro_access: no log {path}")
    totals = None
    engines = None
    macros = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("ACCESS"):
            continue
        if match := TOTALS.match(line):
            totals = tuple(int(value) for value in match.groups())
        elif match := ENGINES.match(line):
            engines = tuple(int(value) for value in match.groups())
        elif (match := MACRO.match(line)) and match.group(1) in MACROS:
            macros[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        else:
            sys.exit(f"macro_access: {path}:{number}: line not understood: {line.strip()}")
    if totals is None or engines is None:
        sys.exit(f"macro_access: {path} has no totals or no engine line")
    missing = [name for name in MACROS if name not in macros]
    if missing:
        sys.exit(f"macro_access: {path} has no counts for {' '.join(missing)}")
    if totals[1] == 0:
        sys.exit(f"macro_access: {path} counts no input byte")
    return totals, macros, engines


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    (cycles, positions), macros, (engine_reads, start_reads, lost_reads, lost_at_finish) = parse(arguments.log)
    rows = []
    for name, label in MACROS.items():
        a_reads, a_writes, b_reads, b_writes = macros[name]
        rows.append([label, f"{a_reads / positions:.3f}", f"{a_writes / positions:.3f}",
                     f"{b_reads / positions:.3f}", f"{b_writes / positions:.3f}"])
    text = [f"{positions} input bytes in {cycles} cycles of clk_core", "",
            table(rows, ["macro", "A reads", "A writes", "B reads", "B writes"]), "",
            f"Engine window reads: {engine_reads} ({engine_reads / positions:.3f} per byte), "
            f"{start_reads} at a run's start, {engine_reads - start_reads} ahead of the compare, "
            f"of which {lost_reads} ({lost_reads / positions:.3f} per byte) were lost at the run's end, "
            f"{lost_at_finish} of them issued in the cycle where the run ended."]
    output = "\n".join(text) + "\n"
    if arguments.out:
        arguments.out.write_text(output)
    print(output, end="")


if __name__ == "__main__":
    main()
