"""Run one testbench in the simulator and hold its log to the bench's verdict lines.

A run passes when the simulator ends with exit 0, the log holds the pass line
and no line with FAIL or starting with the simulator's error prefix. A run
given --expect-fail passes only when the simulation fails and each expected
finding stands in such a line of the log.
"""
import argparse
import pathlib
import shlex
import subprocess
import sys
import time


def run(command, top, sources, out, plusargs=()):
    """Writes the file list, runs the bench, and returns the exit code and the log's lines."""
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    missing = [source for source in sources if not pathlib.Path(source).is_file()]
    if missing:
        sys.exit(f"run_bench: missing sources: {' '.join(missing)}")
    files = out / "files.f"
    files.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in sources))
    words = shlex.split(command.replace("{files}", str(files)).replace("{top}", top)) + list(plusargs)
    (out / "command.txt").write_text(shlex.join(words) + "\n")

    start = time.monotonic()
    log = out / "sim.log"
    with open(log, "w") as handle:
        status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    print(f"run_bench: {top} ended with exit {status} after {seconds:.1f} s, log {log}")
    return status, lines


def failure_lines(lines, error_prefix):
    return [line for line in lines if "FAIL" in line or (error_prefix and line.startswith(error_prefix))]


def judge_pass(status, lines, pass_line, error_prefix):
    problems = []
    if status != 0:
        problems.append(f"the simulator ended with exit {status}")
    if not any(line.startswith(pass_line) for line in lines):
        problems.append(f"no line '{pass_line}'")
    failures = failure_lines(lines, error_prefix)
    if failures:
        problems.append(f"{len(failures)} lines of the log hold FAIL")
    return problems


def judge_expected_failure(status, lines, expected, error_prefix):
    problems = []
    if status == 0:
        problems.append("the simulator ended with exit 0")
    found = failure_lines(lines, error_prefix)
    for finding in expected:
        if not any(finding in line for line in found):
            problems.append(f"no failure line with '{finding}'")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the file list and log")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--error-prefix", help="start of the simulator's lines for a failed assertion or $error")
    verdict = parser.add_mutually_exclusive_group(required=True)
    verdict.add_argument("--pass", dest="pass_line", help="start of the bench's pass line")
    verdict.add_argument("--expect-fail", action="append", help="a finding that the failed run must show")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    status, lines = run(arguments.command, arguments.top, arguments.sources, arguments.out, arguments.plusarg)
    for line in lines:
        if "PASS" in line or "FAIL" in line:
            print(f"  {line.strip()}")
    if arguments.pass_line:
        problems = judge_pass(status, lines, arguments.pass_line, arguments.error_prefix)
    else:
        problems = judge_expected_failure(status, lines, arguments.expect_fail, arguments.error_prefix)
    for problem in problems:
        print(f"run_bench: {problem}")
    if problems:
        sys.exit(1)
    print("run_bench: passed" if arguments.pass_line else "run_bench: failed as expected")


if __name__ == "__main__":
    main()
