"""Shift a pattern through every scan chain of a stitched netlist.

The chains and their lengths come from the stitch reports. A parent level
gives its own report and netlist and then the block's, in pairs of --chains
and --netlist in the same order. Before the run every report is checked
against the chains of the design and against the scan registers of its
netlist. The bench then shows each chain's length in shift, and the run
passes when every chain says so at the length of its report.
"""
import argparse
import pathlib
import re
import sys

import run_bench

# Chains of each top, the clock of each, and the bench that shifts them
BLOCK_CHAINS = {**{chain: "clk_core" for chain in range(8)}, 8: "clk_buf"}
DESIGNS = {
    "sldc_enc": (BLOCK_CHAINS, "scan_shift_tb"),
    "sldc_slot": ({**BLOCK_CHAINS, 9: "clk_core", 10: "clk_buf"}, "slot_scan_tb"),
}
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbp_\d+\s", re.M)
CHAIN_LINE = re.compile(r"chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
FLOP_LINE = re.compile(r"flop \S+ [-\d.]+ [-\d.]+$")
RESULT_LINE = re.compile(r"SCAN (PASS|FAIL) chain (\d+)\b.*?length (\d+)")


def read_report(path):
    """Chain number to (clock, length), with the flops counted under each."""
    chains = {}
    counted = {}
    current = None
    ended = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        match = CHAIN_LINE.match(line)
        if match:
            chain, clock, scan_in, scan_out, length = match.groups()
            chain = int(chain)
            if int(scan_in) != chain or int(scan_out) != chain:
                sys.exit(f"scan_sim: {path}:{number}: chain {chain} is not on its own ports")
            if chain in chains:
                sys.exit(f"scan_sim: {path}:{number}: chain {chain} is listed twice")
            chains[chain] = (clock, int(length))
            counted[chain] = 0
            current = chain
        elif FLOP_LINE.match(line) and current is not None:
            counted[current] += 1
        elif line == "end chains":
            ended = True
        elif line:
            sys.exit(f"scan_sim: {path}:{number}: line not understood: {line}")
    if not ended:
        sys.exit(f"scan_sim: {path} has no end line")
    return chains, counted


def check_report(chains, counted, netlist):
    """The report's own lengths against its flop lines and the scan registers of its netlist."""
    problems = []
    for chain, (_, length) in sorted(chains.items()):
        if counted[chain] != length:
            problems.append(f"chain {chain} has length {length} and {counted[chain]} flop lines")
    registers = len(SCAN_FLOP.findall(pathlib.Path(netlist).read_text()))
    total = sum(length for _, length in chains.values())
    if registers != total:
        problems.append(f"{netlist} has {registers} scan registers, the chains of its report {total}")
    return problems


def check_design(chains, design_chains):
    problems = []
    if sorted(chains) != sorted(design_chains):
        problems.append(f"the reports have chains {sorted(chains)}, the design {sorted(design_chains)}")
    for chain, (clock, _) in sorted(chains.items()):
        if chain in design_chains and design_chains[chain] != clock:
            problems.append(f"chain {chain} is on {clock}, not {design_chains[chain]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--top", default="sldc_enc", choices=sorted(DESIGNS), help="the design whose chains are shifted")
    parser.add_argument("--chains", required=True, action="append", help="a stitch report, one for each netlist")
    parser.add_argument("--netlist", required=True, action="append", help="the netlist of the report in the same place")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail", help="the chains, as 2,5, that must fail while all others pass")
    arguments = parser.parse_args()
    if len(arguments.chains) != len(arguments.netlist):
        parser.error(f"{len(arguments.chains)} reports and {len(arguments.netlist)} netlists given")
    design_chains, bench_top = DESIGNS[arguments.top]
    missing = [path for path in arguments.chains + arguments.netlist if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"scan_sim: missing inputs: {' '.join(missing)}")

    # Reports
    chains = {}
    problems = []
    for report, netlist in zip(arguments.chains, arguments.netlist):
        report_chains, counted = read_report(report)
        problems += check_report(report_chains, counted, netlist)
        for chain in sorted(set(report_chains) & set(chains)):
            problems.append(f"chain {chain} is in more than one report")
        chains.update(report_chains)
    problems += check_design(chains, design_chains)
    for problem in problems:
        print(f"scan_sim: {problem}")
    if problems:
        sys.exit(1)
    print(f"scan_sim: {len(chains)} chains, lengths "
          + ", ".join(f"{chain}:{length}" for chain, (_, length) in sorted(chains.items())))

    # Shift
    plusargs = [f"+length_{chain}={length}" for chain, (_, length) in sorted(chains.items())]
    sources = arguments.model + arguments.netlist + [arguments.bench]
    status, lines = run_bench.run(arguments.command, bench_top, sources, arguments.out, plusargs)

    results = {}
    for line in lines:
        match = RESULT_LINE.search(line)
        if match:
            verdict, chain, length = match.groups()
            results[int(chain)] = (verdict, int(length))
            print(f"  {line.strip()}")
    failing = {int(word) for word in arguments.expect_fail.split(",")} if arguments.expect_fail else set()
    problems = []
    for chain, (_, length) in sorted(chains.items()):
        wanted = "FAIL" if chain in failing else "PASS"
        verdict, shown = results.get(chain, (None, None))
        if verdict != wanted:
            problems.append(f"chain {chain}: {verdict or 'no result'}, where {wanted} was wanted")
        elif shown != length:
            problems.append(f"chain {chain}: the bench shifted {shown} bits, the report has {length}")
    if failing and status == 0:
        problems.append("the simulator ended with exit 0")
    if not failing and status != 0:
        problems.append(f"the simulator ended with exit {status}")
    for problem in problems:
        print(f"scan_sim: {problem}")
    if problems:
        sys.exit(1)
    if failing:
        print(f"scan_sim: chains {', '.join(str(chain) for chain in sorted(failing))} failed as expected, and only they")
    else:
        print("scan_sim: every chain shifts at its length")


if __name__ == "__main__":
    main()
