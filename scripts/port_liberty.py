"""Write a black-box Liberty cell with the ports of an RTL module.

The cell has pins with their directions and no timing arcs, so that the
slot's own logic can be synthesized before the encoder's hand-off model
exists. Clock ports are marked as clocks. Fails on a module that it cannot
find or on a port line that it does not understand.
"""
import argparse
import pathlib
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--clocks", nargs="+", default=[])
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    text = arguments.rtl.read_text()
    start = re.search(rf"^module {re.escape(arguments.module)}\b", text, re.M)
    if not start:
        sys.exit(f"port_liberty: no module {arguments.module} in {arguments.rtl}")
    header = text[start.start():text.index(");", start.start())]
    ports = []
    for line in header.splitlines()[1:]:
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("parameter") or stripped in (") (", "#(", ")"):
            continue
        match = PORT.match(line)
        if not match:
            sys.exit(f"port_liberty: port line not understood: {stripped}")
        direction, _, high, low, name, _ = match.groups()
        ports.append((name, direction, int(high) if high else None, int(low) if low else None))
    if not ports:
        sys.exit("port_liberty: no ports found")

    lines = [f"/* black-box view of {arguments.module}, written by scripts/port_liberty.py from {arguments.rtl} */",
             f"library ({arguments.module}_ports) {{",
             "  delay_model : table_lookup;", "  time_unit : \"1ns\";", "  voltage_unit : \"1V\";",
             "  current_unit : \"1mA\";", "  capacitive_load_unit (1, pf);", "  pulling_resistance_unit : \"1kohm\";",
             "  nom_voltage : 1.08;", "  nom_temperature : 125;", "  nom_process : 1;"]
    widths = sorted({(high, low) for _, _, high, low in ports if high is not None})
    for high, low in widths:
        lines += [f"  type (bus_{high}_{low}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {high - low + 1};", f"    bit_from : {high};", f"    bit_to : {low};",
                  "    downto : true;", "  }"]
    lines += [f"  cell ({arguments.module}) {{", "    area : 0;", "    dont_touch : true;", "    dont_use : true;"]
    for name, direction, high, low in ports:
        body = [f"      direction : {direction};"]
        if direction == "input":
            body.append("      capacitance : 0.002;")
        if name in arguments.clocks:
            body.append("      clock : true;")
        if high is None:
            lines += [f"    pin ({name}) {{", *body, "    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{high}_{low};", *body, "    }"]
    lines += ["  }", "}"]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"port_liberty: {arguments.output}, {len(ports)} ports of {arguments.module}")


if __name__ == "__main__":
    main()
