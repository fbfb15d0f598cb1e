#!/usr/bin/env python3
"""Reads each hand-off SDC alone into the timer on the block's netlist and fails on any message, sourced file or
unknown object."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
NAME = re.compile(r"uqrx_(?P<mode>\w+)_(?P<corner>ss|ff)\.sdc$")

# Commands that would read or run another file
OUTSIDE = re.compile(r"(^|[\[;{]\s*)(source|include_file|read_sdc|read_tcl|load|package|exec|open)\b")

# The one warning that the scan_en window gives by design (Floorplan notes,
# scan_en): the reader takes a mux select, which only data checks end at, as
# no valid endpoint of the select's hold multicycle path. Each is listed in
# the summary, not passed over.
EXPECTED = [
    re.compile(r"Warning 1551: .* 'u_occ_s(mp|ys)\.u_mux\.u_cell/S' is not a valid endpoint\.$"),
]
EXPECTED_SEEN = {}


class Failed(Exception):
    pass


def scan_text(path):
    """Lines of the file that would read or run another file."""
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if OUTSIDE.search(code.strip()):
            problems.append(f"line {number} reads or runs another file: {line.strip()}")
    return problems


def read_alone(path, args):
    """Problems found by reading one SDC in a session of its own."""
    match = NAME.search(path.name)
    if not match:
        return [f"{path.name}: the name gives no mode and corner"]
    problems = scan_text(path)
    environment = dict(os.environ, CHECK_CORNER=match["corner"], CHECK_SDC=str(path.resolve()),
                       CHECK_NETLIST=str(Path(args.netlist).resolve()),
                       CHECK_SRAM_VIEWS=str(Path(args.sram_views).resolve()))
    log = Path(args.out) / f"{path.stem}.log"
    try:
        result = subprocess.run([args.timer, "-no_init", "-threads", "1", "-exit", str(HERE / "check_sdc.tcl")],
                                cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return problems + [f"the timer ran past {args.timeout} s"]
    except OSError as error:
        return problems + [f"the timer did not start: {error}"]
    log.write_text(result.stdout)
    if result.returncode != 0:
        problems.append(f"the timer exited {result.returncode}, see {log}")

    # Every line between the markers is a message of the read or of the setup check.
    section = None
    seen = set()
    expected = []
    for line in result.stdout.splitlines():
        if line.startswith("check: "):
            word = line.split()[1]
            seen.add(word)
            if word in ("reading", "setup"):
                section = word
            elif word in ("read", "end"):
                section = None
            elif word in ("read_sdc", "the"):
                problems.append(line[len("check: "):])
            elif word == "clocks":
                if len(line.split()) < 3:
                    problems.append("no clock is defined")
            continue
        if section == "reading" and line.strip():
            if any(pattern.search(line.strip()) for pattern in EXPECTED):
                expected.append(line.strip())
                continue
            problems.append(f"read: {line.strip()}")
        elif section == "setup" and line.strip():
            problems.append(f"setup check: {line.strip()}")
    for marker in ("reading", "read", "clocks", "setup", "end"):
        if marker not in seen:
            problems.append(f"the timer's log has no line 'check: {marker}', see {log}")
            break
    EXPECTED_SEEN[path.name] = expected
    return problems


def check_all(paths, args):
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        found = list(pool.map(lambda path: read_alone(path, args), paths))
    return dict(zip(paths, found))


def bad_inputs(paths, args):
    """Copies of the first SDC with a sourced file and with an unknown port, each of which must fail."""
    source = paths[0]
    text = source.read_text()
    folder = Path(args.out) / "bad"
    folder.mkdir(parents=True, exist_ok=True)
    match = NAME.search(source.name)
    cases = {
        "sourced": (f"source {ROOT / 'constraints/clocks.sdc'}\n", [r"reads or runs another file", r"sources"]),
        "unknown_port": ("set_load 0.020 [get_ports smp_x]\n", [r"port 'smp_x' not found"]),
    }
    caught = []
    for case, (line, expected) in cases.items():
        path = folder / f"uqrx_{case}_{match['corner']}.sdc"
        path.write_text(text + line)
        problems = read_alone(path, args)
        if all(any(re.search(pattern, problem) for problem in problems) for pattern in expected):
            print(f"handoff sdc: bad input {case} fails as it should:")
            for problem in problems:
                print(f"    {problem}")
            caught.append(f"{path.name:<24} fails as it should")
        else:
            print(f"handoff sdc: FAIL, bad input {case} was not caught: {problems or 'no problem found'}")
            caught.append(f"{path.name:<24} FAIL, not caught")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="hand-off SDC files, named uqrx_MODE_CORNER.sdc")
    parser.add_argument("--netlist", required=True, help="the block's netlist")
    parser.add_argument("--sram-views", required=True, help="folder of the SRAM Liberty views")
    parser.add_argument("--timer", default="sta", help="OpenSTA command")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--summary", help="file for the result table")
    parser.add_argument("--threads", type=int, default=3, help="timer sessions at a time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a session")
    parser.add_argument("--bad-inputs", action="store_true", help="also check that bad copies fail")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    paths = [Path(path) for path in args.sdc]
    for path in paths:
        if not path.is_file():
            raise Failed(f"missing file {path}")

    results = check_all(paths, args)
    lines = [f"{'file':<24} result", *(f"{path.name:<24} {'pass' if not problems else 'FAIL'}"
                                        for path, problems in results.items())]
    for path, problems in results.items():
        for problem in problems[:20]:
            print(f"handoff sdc: {path.name}: {problem}")
        if len(problems) > 20:
            print(f"handoff sdc: {path.name}: {len(problems) - 20} more")
    print("\n".join(lines))
    warned = [f"{path.name:<24} {line}" for path in paths for line in EXPECTED_SEEN.get(path.name, [])]
    if warned:
        lines += ["", "Expected warnings of the scan_en window", *warned]
        print("\n".join(lines[-len(warned) - 1:]))

    passed = all(not problems for problems in results.values())
    if args.bad_inputs:
        caught = bad_inputs(paths, args)
        passed = passed and not any("FAIL" in line for line in caught)
        lines += ["", "Bad inputs", *caught]
    if args.summary:
        Path(args.summary).write_text(
            "Hand-off SDC read alone on the block's netlist\n\n"
            "Generated by constraints/handoff/check_sdc.py (make handoff_sdc).\n\n" + "\n".join(lines) + "\n")
    print(f"handoff sdc: {'pass' if passed else 'FAIL'}, {len(paths)} files")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"handoff sdc: FAIL, {error}")
        sys.exit(1)
