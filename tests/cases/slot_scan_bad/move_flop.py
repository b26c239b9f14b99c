"""Copy of a stitch report with the last register of one chain moved to the end of another.

Both chains then have a wrong length, while the counts of the report and of
the netlist still agree, so only the shift itself can find it.
"""
import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^(chain (\d+) \w+ scan_in\[\d+\] scan_out\[\d+\] )(\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--from", dest="source", type=int, required=True)
    parser.add_argument("--to", dest="target", type=int, required=True)
    parser.add_argument("report")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Header and flop lines of each chain, in the report's order
    order = []
    headers = {}
    flops = {}
    current = None
    tail = []
    with open(arguments.report) as handle:
        for line in handle.read().splitlines():
            match = CHAIN_LINE.match(line.strip())
            if match:
                current = int(match.group(2))
                order.append(current)
                headers[current] = [match.group(1), int(match.group(3))]
                flops[current] = []
            elif line.strip().startswith("flop ") and current is not None:
                flops[current].append(line)
            elif line.strip():
                tail.append(line)
    for chain in (arguments.source, arguments.target):
        if chain not in flops or not flops[chain]:
            sys.exit(f"move_flop: {arguments.report} has no register in chain {chain}")

    flops[arguments.target].append(flops[arguments.source].pop())
    headers[arguments.source][1] -= 1
    headers[arguments.target][1] += 1
    with open(arguments.output, "w") as handle:
        for chain in order:
            handle.write(f"{headers[chain][0]}{headers[chain][1]}\n")
            handle.write("".join(f"{line}\n" for line in flops[chain]))
        handle.write("".join(f"{line}\n" for line in tail))
    print(f"move_flop: last register of chain {arguments.source} moved to chain {arguments.target}")


if __name__ == "__main__":
    main()
