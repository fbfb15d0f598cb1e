#!/usr/bin/env python3
"""Reads each hand-off SDC alone into the timer on the block's netlist and fails on any message, sourced file or
unknown object. A shift-mode file also gets its corner's parasitics and the select checks of the clock muxes."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
NAME = re.compile(r"uqrx_(?P<mode>[a-z]+)(_(?P<case>\w+))?_(?P<corner>ss|ff)\.sdc$")

# Commands that would read or run another file
OUTSIDE = re.compile(r"(^|[\[;{]\s*)(source|include_file|read_sdc|read_tcl|load|package|exec|open)\b")

# Sections of the timer's log, each opened by its own marker
SECTIONS = {"reading": "read", "setup": "setup check", "spef": "parasitics", "selects": "select checks"}

# Select checks
MUXES = ("u_occ_smp.u_mux.u_cell", "u_occ_sys.u_mux.u_cell")
SIDES = ("setup", "hold")
NUMBER = r"-?\d+\.\d+"
CLOCK = re.compile(rf"^check: scan_clk period (?P<period>{NUMBER}) waveform (?P<rise>{NUMBER}) (?P<fall>{NUMBER})$")
SELECT = re.compile(
    rf"^check: select (?P<mux>\S+) (?P<side>\S+) startpoint (?P<startpoint>\S+) check (?P<check>\S+) "
    rf"slack (?P<slack>{NUMBER}) launch (?P<launch_edge>rise|fall) (?P<launch_clock>{NUMBER}) "
    rf"delay (?P<delay>{NUMBER}) at (?P<launch>{NUMBER}) capture (?P<capture_edge>rise|fall) (?P<capture>{NUMBER})$")

# The report gives times to 1 ps
TOLERANCE = 0.0015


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


def judge_selects(selects, clock):
    """Problems of the four select checks of a shift-mode file."""
    if clock is None:
        return ["the timer's log gives no period and waveform of scan_clk"]
    problems = []
    for mux in MUXES:
        for side in SIDES:
            found = [item for item in selects if item["mux"] == mux and item["side"] == side]
            if len(found) != 1:
                problems.append(f"{mux} {side}: {len(found)} select checks found, not 1")
                continue
            item = found[0]
            label = f"{mux} {side}"
            if item["startpoint"] != "scan_en" or item["check"] != side:
                problems.append(f"{label}: the worst path is a {item['check']} check from {item['startpoint']}, "
                                f"not a {side} check from scan_en")
                continue
            if item["slack"] < 0:
                problems.append(f"{label}: slack {item['slack']:.3f} ns is negative")
            if item["launch_edge"] != "rise" or abs(item["launch_clock"] + item["delay"] - item["launch"]) > TOLERANCE:
                problems.append(f"{label}: scan_en is launched at {item['launch_edge']} {item['launch_clock']:.3f} "
                                f"{item['delay']:+.3f} = {item['launch']:.3f}, not from a scan_clk rise")
                continue

            # The -max input delay counts from the rise that ends the window.
            # The window starts at the fall just before it, where the -min
            # input delay puts scan_en's earliest change.
            if side == "setup":
                edge, time = "rise", item["launch_clock"]
            else:
                edge, time = "fall", item["launch_clock"] - clock["period"] + clock["fall"] - clock["rise"]
            if item["capture_edge"] != edge or abs(item["capture"] - time) > TOLERANCE:
                problems.append(f"{label}: captured at scan_clk {item['capture_edge']} {item['capture']:.3f}, "
                                f"not at the {edge} {time:.3f}")
    return problems


def read_alone(path, args, netlist=None):
    """Problems and select checks of one SDC read in a session of its own, on the given or the block's netlist."""
    result = {"problems": [], "selects": [], "shift": False}
    problems = result["problems"]
    match = NAME.search(path.name)
    if not match:
        problems.append(f"{path.name}: the name gives no mode and corner")
        return result
    problems += scan_text(path)
    environment = dict(os.environ, CHECK_CORNER=match["corner"], CHECK_SDC=str(path.resolve()),
                       CHECK_NETLIST=str(Path(netlist or args.netlist).resolve()),
                       CHECK_SRAM_VIEWS=str(Path(args.sram_views).resolve()))
    environment.pop("CHECK_SPEF", None)

    # Shift mode gets the corner's parasitics
    result["shift"] = match["mode"] == "shift"
    if result["shift"]:
        spef = args.spef.get(match["corner"])
        if spef is None:
            problems.append(f"no SPEF is given for the {match['corner']} corner")
            return result
        environment.update(CHECK_SPEF=str(spef.resolve()),
                           CHECK_REPORTS=str((Path(args.out) / f"{path.stem}.selects.txt").resolve()))

    log = Path(args.out) / f"{path.stem}.log"
    try:
        run = subprocess.run([args.timer, "-no_init", "-threads", "1", "-exit", str(HERE / "check_sdc.tcl")],
                             cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        problems.append(f"the timer ran past {args.timeout} s")
        return result
    except OSError as error:
        problems.append(f"the timer did not start: {error}")
        return result
    log.write_text(run.stdout)
    if run.returncode != 0:
        problems.append(f"the timer exited {run.returncode}, see {log}")

    # Every line inside a section is a message of that step, and fails.
    section = None
    seen = set()
    clock = None
    for line in run.stdout.splitlines():
        if line.startswith("check: "):
            word = line.split()[1]
            seen.add(word)
            if word == "select":
                select = SELECT.match(line)
                if select:
                    item = select.groupdict()
                    for key in ("slack", "launch_clock", "delay", "launch", "capture"):
                        item[key] = float(item[key])
                    result["selects"].append(item)
                else:
                    problems.append(f"unparsed: {line}")
                continue
            if word == "scan_clk":
                clock = CLOCK.match(line)
                if clock:
                    clock = {key: float(value) for key, value in clock.groupdict().items()}
                else:
                    problems.append(f"unparsed: {line}")
                continue
            section = word if word in SECTIONS else None
            if word in ("read_sdc", "the"):
                problems.append(line[len("check: "):])
            elif word == "clocks":
                if len(line.split()) < 3:
                    problems.append("no clock is defined")
            continue
        if section and line.strip():
            problems.append(f"{SECTIONS[section]}: {line.strip()}")

    markers = ["reading", "read", "clocks", "setup", "end"]
    if result["shift"]:
        markers[4:4] = ["spef", "spef_read", "selects", "scan_clk", "selects_end"]
    for marker in markers:
        if marker not in seen:
            problems.append(f"the timer's log has no line 'check: {marker}', see {log}")
            break
    if result["shift"]:
        problems += judge_selects(result["selects"], clock)
    elif result["selects"]:
        problems.append("select checks in a file that is not of shift mode")
    return result


def check_all(paths, args, netlists=None):
    netlists = netlists or {}
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        found = list(pool.map(lambda path: read_alone(path, args, netlists.get(path)), paths))
    return dict(zip(paths, found))


def move_scan_en_min(text):
    """The shift file with scan_en's -min input delay 1.0 ns earlier."""
    pattern = re.compile(r"^(set_input_delay -clock scan_clk -min )(\S+)( \[get_ports scan_en\])$", re.M)
    if len(pattern.findall(text)) != 1:
        return None
    return pattern.sub(lambda match: f"{match[1]}{float(match[2]) - 1.0:.1f}{match[3]}", text)


def drop_hold_multicycle(text):
    """The shift file without the hold multicycle path of scan_en."""
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("set_multicycle_path -1 -hold -from [get_ports scan_en]")]
    return "".join(kept) if len(kept) == len(lines) - 1 else None


def bad_inputs(paths, args):
    """Bad copies of the first SDC and of the ff shift SDC, each of which must fail for its own reason alone.
    With --bad-netlist the ff shift SDC is also read, with its SPEF, on that netlist."""
    shift = [path for path in paths
             if (match := NAME.search(path.name)) and match["mode"] == "shift" and match["corner"] == "ff"]
    if not shift:
        raise Failed("no ff shift file to make bad inputs from")
    slack = [rf"^{re.escape(mux)} hold: slack -\d" for mux in MUXES]
    capture = [rf"^{re.escape(mux)} hold: captured at scan_clk" for mux in MUXES]
    cases = {
        "sourced": (paths[0], lambda text: text + f"source {ROOT / 'constraints/clocks.sdc'}\n",
                    [r"reads or runs another file", r"sources"]),
        "unknown_port": (paths[0], lambda text: text + "set_load 0.020 [get_ports smp_x]\n",
                         [r"port 'smp_x' not found"]),
        "scan_en_early": (shift[0], move_scan_en_min, slack),
        "no_hold_multicycle": (shift[0], drop_hold_multicycle, capture),
    }
    if args.bad_netlist:
        cases["bad_netlist"] = (shift[0], lambda text: text, [r"^parasitics: Warning \d+: .* not found\.$"])

    folder = Path(args.out) / "bad"
    folder.mkdir(parents=True, exist_ok=True)
    copies = {}
    caught = []
    for case, (source, change, expected) in cases.items():
        match = NAME.search(source.name)
        text = change(source.read_text()) if match else None
        if text is None:
            print(f"handoff sdc: FAIL, bad input {case} cannot be made from {source.name}")
            caught.append(f"{case:<24} FAIL, cannot be made from {source.name}")
            continue
        path = folder / f"uqrx_{match['mode']}_{case}_{match['corner']}.sdc"
        path.write_text(text)
        copies[case] = path

    netlists = {copies["bad_netlist"]: args.bad_netlist} if "bad_netlist" in copies else {}
    results = check_all(list(copies.values()), args, netlists)
    for case, path in copies.items():
        expected = cases[case][2]
        problems = results[path]["problems"]
        missing = [pattern for pattern in expected if not any(re.search(pattern, problem) for problem in problems)]
        other = [problem for problem in problems if not any(re.search(pattern, problem) for pattern in expected)]
        if not missing and not other:
            print(f"handoff sdc: bad input {case} fails as it should, with {len(problems)} problems:")
            for problem in problems[:6]:
                print(f"    {problem}")
            if len(problems) > 6:
                print(f"    {len(problems) - 6} more")
            caught.append(f"{path.name:<40} fails as it should, {len(problems)} problems")
        else:
            print(f"handoff sdc: FAIL, bad input {case} does not fail as it should: "
                  f"missing {missing or 'none'}, other problems {other or 'none'}")
            caught.append(f"{path.name:<40} FAIL, not caught for its own reason")
    return caught


def select_table(results):
    lines = [f"{'file':<20} {'mux':<24} {'check':<6} {'slack':>7}  {'scan_en launched':<30} captured"]
    for path, result in results.items():
        for item in result["selects"]:
            launch = (f"{item['launch_edge']} {item['launch_clock']:.3f} {item['delay']:+.3f} "
                      f"= {item['launch']:.3f}")
            capture = f"{item['capture_edge']} {item['capture']:.3f}"
            lines.append(f"{path.name:<20} {item['mux']:<24} {item['side']:<6} {item['slack']:>7.3f}  "
                         f"{launch:<30} {capture}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="hand-off SDC files, named uqrx_MODE_CORNER.sdc")
    parser.add_argument("--netlist", required=True, help="the block's netlist")
    parser.add_argument("--sram-views", required=True, help="folder of the SRAM Liberty views")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="hand-off SPEF of a corner, for the select checks in shift mode")
    parser.add_argument("--timer", default="sta", help="OpenSTA command")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--summary", help="file for the result table")
    parser.add_argument("--threads", type=int, default=3, help="timer sessions at a time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a session")
    parser.add_argument("--bad-inputs", action="store_true", help="also check that bad copies fail")
    parser.add_argument("--bad-netlist", help="with --bad-inputs, a netlist that the SPEF does not match")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    paths = [Path(path) for path in args.sdc]
    for path in paths:
        if not path.is_file():
            raise Failed(f"missing file {path}")
    spef = {}
    for corner, name in args.spef:
        if corner not in ("ss", "ff") or corner in spef:
            raise Failed(f"--spef {corner}: the corner is unknown or given twice")
        if not Path(name).is_file():
            raise Failed(f"missing file {name}")
        spef[corner] = Path(name)
    args.spef = spef
    if args.bad_netlist and not Path(args.bad_netlist).is_file():
        raise Failed(f"missing file {args.bad_netlist}")

    results = check_all(paths, args)
    lines = [f"{'file':<24} {'result':<7} problems", *(f"{path.name:<24} {'pass' if not result['problems'] else 'FAIL':<7} "
                                                        f"{len(result['problems'])}" for path, result in results.items())]
    for path, result in results.items():
        problems = result["problems"]
        for problem in problems[:20]:
            print(f"handoff sdc: {path.name}: {problem}")
        if len(problems) > 20:
            print(f"handoff sdc: {path.name}: {len(problems) - 20} more")

    # Select checks
    shift = {path: result for path, result in results.items() if result["shift"]}
    others = list(dict.fromkeys(NAME.search(path.name)["mode"] for path, result in results.items()
                                if not result["shift"] and NAME.search(path.name)))
    lines += ["", "Select checks of the clock controller muxes in shift mode, in ns", *select_table(shift)]
    if not shift:
        lines.append("FAIL, no file of shift mode was checked")
    if others:
        lines += ["", f"Files of {' and '.join(others)} mode get no select check, since there the selects are held "
                      "by case analysis."]
    print("\n".join(lines))

    passed = bool(shift) and all(not result["problems"] for result in results.values())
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
