#!/usr/bin/env python3
"""Simulates both clock controllers from shift to capture and back, and checks their output pulses."""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simulation  # noqa: E402
from simulation import Failed, require  # noqa: E402

HERE = Path(__file__).resolve().parent
COLUMNS = ("scan_en", "scan_clk", "clk_smp", "u_occ_smp", "clk_sys", "u_occ_sys")
CONTROLLERS = (("u_occ_smp", "clk_smp"), ("u_occ_sys", "clk_sys"))
CAPTURES = 2
PULSES = 2
SHARE = 0.45
TOLERANCE_NS = 0.002
# With delays, every output edge of one kind must trail its source edge by the
# same time to within this spread, and by at least the shortest lag.
LAG_SPREAD_NS = 0.010
SHORTEST_LAG_NS = 0.1


def shown(path):
    """A path inside the checkout, relative to it."""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(simulation.ROOT)) if path.is_relative_to(simulation.ROOT) else str(path)


def late_select(sdf, delay, path):
    """SDF copy in which the select of each controller's mux arrives delay ns late, for the bad input."""
    pattern = re.compile(r"(\(INTERCONNECT \S+ u_occ_(?:smp|sys)\\\.u_mux\\\.u_cell/S) .*\)$")
    lines = []
    found = 0
    for line in require(sdf).read_text().splitlines():
        match = pattern.search(line)
        if match:
            line = line[:match.start()] + f"{match[1]} ({delay}::{delay}) ({delay}::{delay}))"
            found += 1
        lines.append(line)
    if found != len(CONTROLLERS):
        raise Failed(f"cannot make the bad input: {found} mux select wires in {sdf}, expected {len(CONTROLLERS)}")
    path.write_text("\n".join(lines) + "\n")
    return path


def read_record(path):
    rows = []
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"(\d+\.\d+)" + r" ([01xz])" * len(COLUMNS), line.strip().lower())
        if not match:
            raise Failed(f"{path}:{number}: unparsed line: {line}")
        rows.append((float(match[1]), dict(zip(COLUMNS, match.groups()[1:]))))
    if not rows:
        raise Failed(f"{path}: empty record")
    return rows


def changes(rows, name):
    """Each change of one signal as (time, new value), after its first recorded value."""
    result = []
    value = rows[0][1][name]
    for time, values in rows[1:]:
        if values[name] != value:
            value = values[name]
            result.append((time, value))
    return result


def edges(events, value):
    return [time for time, new in events if new == value]


def lag(time, sources, longest):
    """How long time trails the latest source edge at or before it, or None when that is longer than longest."""
    earlier = [source for source in sources if source <= time + TOLERANCE_NS]
    if not earlier or time - earlier[-1] > longest:
        return None
    return max(time - earlier[-1], 0.0)


def check_lags(name, kind, lags, timed, errors):
    """Without delays every lag is zero. With them the lags of one kind agree and are not zero."""
    if not lags or not timed:
        return
    if max(lags) - min(lags) > LAG_SPREAD_NS:
        errors.append(f"{name}: {kind} edges trail their source by {min(lags):.3f} to {max(lags):.3f} ns, "
                      f"more than {LAG_SPREAD_NS} ns apart")
    if min(lags) < SHORTEST_LAG_NS:
        errors.append(f"{name}: {kind} edges trail their source by only {min(lags):.3f} ns, so the delays "
                      f"are not in the simulation")


def check_controller(rows, name, clock, period, errors, timed=False):
    """Pulses of one controller's output in each capture, and its phases throughout.

    Without delays each output edge falls on its source edge. With timed, it may trail it by up to half the
    source's period, by the same time for every edge of one kind.
    """
    scan_clk = changes(rows, "scan_clk")

    # With delays the output is unknown at the start, until its inputs have
    # passed the cells, and must be known before scan_clk first rises. The
    # start ends at the last unknown value before that rise: an output can be
    # known for a while before its select is, as long as both mux inputs agree
    # (run 21, where the clk_smp select settled 2.3 ns after the first fast
    # clock edge reached the gate at ss).
    if timed:
        first_scan = edges(scan_clk, "1")[0]
        unknown = [index for index, (time, values) in enumerate(rows)
                   if values[name] not in "01" and time < first_scan]
        start = unknown[-1] + 1 if unknown else 0
        if start >= len(rows) or rows[start][0] >= first_scan:
            errors.append(f"{name}: output still unknown at the first rise of scan_clk")
            return []
        print(f"occ: {name} known from {rows[start][0]:.3f} ns")
        rows = rows[start:]
    for time, values in rows:
        if values[name] not in "01":
            errors.append(f"{name}: output is {values[name]} at {time:.3f} ns")
            return []
    output = changes(rows, name)
    fast = changes(rows, clock)
    scan_en = changes(rows, "scan_en")
    scan_clk = changes(rows, "scan_clk")

    # Fast clock as the testbench drives it
    fast_rises = edges(fast, "1")
    fast_falls = edges(fast, "0")
    gaps = [later - earlier for earlier, later in zip(fast_rises, fast_rises[1:])]
    if not gaps or max(abs(gap - period) for gap in gaps) > TOLERANCE_NS:
        errors.append(f"{clock}: period is not {period} ns in the record")

    # No phase of the output is shorter than the share of the fast period
    if len(output) < 2:
        errors.append(f"{name}: the output does not toggle")
        return []
    shortest = min(later[0] - earlier[0] for earlier, later in zip(output, output[1:]))
    for earlier, later in zip(output, output[1:]):
        width = later[0] - earlier[0]
        if width < SHARE * period:
            level = "high" if earlier[1] == "1" else "low"
            errors.append(f"{name}: {level} for {width:.3f} ns at {earlier[0]:.3f} ns, "
                          f"under {SHARE:.0%} of {period} ns")

    # Windows between the changes of scan_en
    falls = edges(scan_en, "0")
    rises = edges(scan_en, "1")
    if len(falls) != CAPTURES or len(rises) != CAPTURES:
        errors.append(f"scan_en falls {len(falls)} and rises {len(rises)} times, expected {CAPTURES}")
        return []
    fast_longest = period / 2 if timed else TOLERANCE_NS
    lags = {"capture rise": [], "capture fall": [], "shift rise": [], "shift fall": []}
    captures = []
    for index, (start, end) in enumerate(zip(falls, rises), 1):
        pulse_rises = [time for time, new in output if new == "1" and start < time < end]
        pulse_falls = [time for time, new in output if new == "0" and start < time < end]
        highs = [fall - rise for rise, fall in zip(pulse_rises, pulse_falls)]
        lows = [rise - fall for fall, rise in zip(pulse_falls, pulse_rises[1:])]
        captures.append({"controller": name, "capture": index, "scan_en_fall": start, "rises": pulse_rises,
                         "highs": highs, "lows": lows, "period": period})
        if len(pulse_rises) != PULSES or len(pulse_falls) != PULSES:
            errors.append(f"{name}: capture {index} has {len(pulse_rises)} rising and {len(pulse_falls)} "
                          f"falling edges, expected {PULSES}")
            continue
        if any(fall < rise for rise, fall in zip(pulse_rises, pulse_falls)):
            errors.append(f"{name}: capture {index} starts high")
        for rise, fall in zip(pulse_rises, pulse_falls):
            rise_lag = lag(rise, fast_rises, fast_longest)
            fall_lag = lag(fall, fast_falls, fast_longest)
            if rise_lag is None or fall_lag is None:
                errors.append(f"{name}: capture {index} pulse at {rise:.3f} ns is not a {clock} pulse")
                continue
            lags["capture rise"].append(rise_lag)
            lags["capture fall"].append(fall_lag)

    # Shift follows scan_clk alone
    scan_times = [time for time, _ in scan_clk]
    scan_longest = min(later - earlier for earlier, later in zip(scan_times, scan_times[1:])) if timed \
        else TOLERANCE_NS
    bounds = [0.0, *sorted(falls + rises), rows[-1][0] + 1.0]
    for start, end in zip(bounds[::2], bounds[1::2]):
        mine = [(time, new) for time, new in output if start <= time < end]
        theirs = [(time, new) for time, new in scan_clk if start <= time < end]
        followed = len(mine) == len(theirs)
        for time, new in mine:
            trail = lag(time, [other for other, value in theirs if value == new], scan_longest)
            if trail is None:
                followed = False
            else:
                lags["shift rise" if new == "1" else "shift fall"].append(trail)
        if not followed:
            errors.append(f"{name}: from {start:.3f} to {end:.3f} ns the output does not follow scan_clk "
                          f"({len(mine)} edges against {len(theirs)})")
    for kind, values in lags.items():
        check_lags(name, kind, values, timed, errors)
    print(f"occ: {name} shortest phase {shortest:.3f} ns, {SHARE:.0%} of the fast period is "
          f"{SHARE * period:.3f} ns")
    if timed:
        print(f"occ: {name} trails its source by " + ", ".join(
            f"{kind} {min(values):.3f} to {max(values):.3f} ns" for kind, values in lags.items() if values))
    if timed:
        for capture in captures:
            capture["lags"] = {kind: (min(values), max(values)) for kind, values in lags.items() if values}
    return captures


def excerpt(rows, captures, source, target):
    """Text table of every change around the first capture."""
    first = [capture for capture in captures if capture["capture"] == 1]
    start = first[0]["scan_en_fall"]
    ends = [capture["rises"][-1] + capture["highs"][-1] for capture in first if capture["highs"]]
    end = max(ends, default=start + 90.0) + 10.0
    rise = changes(rows, "scan_en")[1][0]
    header = f"{'time (ns)':>10}" + "".join(f"{column:>11}" for column in COLUMNS)
    lines = [
        "Clock controllers from shift to capture and back",
        "",
        f"Generated by tests/occ/occ_sim.py (make {target}) from a simulation of {source}.",
        "",
        "Capture pulses (ns)",
        "",
        f"{'controller':<11}{'capture':>8}{'fast period':>13}{'pulses':>8}{'high':>16}{'low between':>13}"
        f"{'first rise after scan_en falls':>32}",
    ]
    for capture in captures:
        highs = " ".join(f"{high:.3f}" for high in capture["highs"])
        lows = " ".join(f"{low:.3f}" for low in capture["lows"])
        delay = capture["rises"][0] - capture["scan_en_fall"] if capture["rises"] else float("nan")
        lines.append(f"{capture['controller']:<11}{capture['capture']:>8}{capture['period']:>13.3f}"
                     f"{len(capture['rises']):>8}{highs:>16}{lows:>13}{delay:>32.3f}")
    timed = [capture for capture in captures if capture["capture"] == 1 and "lags" in capture]
    if timed and any(capture["lags"] for capture in timed):
        kinds = ("capture rise", "capture fall", "shift rise", "shift fall")
        lines += ["", "Delay of each controller output behind the edge at the block's clock pin (ns)", "",
                  f"{'controller':<11}" + "".join(f"{kind:>16}" for kind in kinds)]
        for capture in timed:
            spans = [capture["lags"].get(kind) for kind in kinds]
            lines.append(f"{capture['controller']:<11}" + "".join(
                f"{span[0]:>16.3f}" if span and span[1] - span[0] < 0.0005
                else f"{span[0]:>9.3f}-{span[1]:.3f}" if span else f"{'-':>16}" for span in spans))
    lines += ["", "Every change around the first capture", "", header]
    windows = [(start - 25.0, end), (rise - 1.0, rise + 35.0)]
    for number, (low, high) in enumerate(windows):
        if number:
            lines.append(f"{'...':>10}")
        for time, values in rows:
            if low <= time <= high:
                lines.append(f"{time:>10.3f}" + "".join(f"{values[column]:>11}" for column in COLUMNS))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulation command")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="synthesized netlist of the whole design")
    source.add_argument("--rtl", action="store_true", help="the RTL of design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="with --rtl, an RTL file to swap for a copy")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--name", default="synthesized netlist", help="what the netlist is, for the excerpt")
    parser.add_argument("--sdf", help="delays for the netlist, which then runs with the cells' timing models")
    parser.add_argument("--target", default="occ_sim", help="make target, for the excerpt")
    parser.add_argument("--late-select", type=float, metavar="NS",
                        help="bad input: with --sdf, the mux select of each controller arrives NS late")
    parser.add_argument("--table", help="where the waveform excerpt goes after a pass")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads(require(simulation.ROOT / "design.json").read_text())
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    if args.netlist and args.replace:
        raise Failed("--replace goes with --rtl")
    if args.sdf and not args.netlist:
        raise Failed("--sdf goes with --netlist")
    if args.late_select is not None and not args.sdf:
        raise Failed("--late-select goes with --sdf")
    if args.netlist:
        design_files = [require(args.netlist)]
        description = f"the {args.name} ({shown(args.netlist)})"
        if args.sdf:
            description += f" with the delays of {shown(args.sdf)}"
            if args.late_select is not None:
                args.sdf = late_select(args.sdf, args.late_select, out / "late_select.sdf")
                description += f", the mux selects {args.late_select} ns late"
        probe = "dut.\\{name}.u_mux.u_cell .X"
    else:
        replace = dict(item.split("=", 1) for item in args.replace)
        design_files = simulation.rtl_files(replace)
        description = "the RTL" + "".join(f", with {name} from {copy}" for name, copy in replace.items())
        probe = "dut.{name}.u_mux.u_cell.X"
    (out / "occ_probes.svh").write_text(
        "// Generated by tests/occ/occ_sim.py\n"
        f"assign smp_clk_out = {probe.format(name='u_occ_smp')};\n"
        f"assign sys_clk_out = {probe.format(name='u_occ_sys')};\n")

    record_path = out / "record.txt"
    record_path.unlink(missing_ok=True)
    files = [*simulation.cell_files(), *map(require, simulation.SRAM_MODELS), *design_files,
             require(HERE / "occ_tb.sv")]
    status, log = simulation.run(args.simulate, "occ_tb", files, out, include=[out],
                                 plusargs=[f"+record={record_path.resolve()}"], timeout=args.timeout,
                                 sdf=("occ_tb.dut", args.sdf) if args.sdf else None)
    if status != 0:
        tail = "\n".join(line for line in log.splitlines() if "warning" not in line)[-2000:]
        raise Failed(f"simulation exited {status}:\n{tail}")
    rows = read_record(record_path)

    errors = []
    captures = []
    for name, clock in CONTROLLERS:
        captures += check_controller(rows, name, clock, periods[clock], errors, timed=bool(args.sdf))
    for capture in captures:
        highs = ", ".join(f"{high:.3f}" for high in capture["highs"])
        print(f"occ: {capture['controller']} capture {capture['capture']}: {len(capture['rises'])} pulses, "
              f"high {highs} ns")
    if captures:
        (out / "excerpt.txt").write_text(excerpt(rows, captures, description, args.target))

    if errors:
        for error in errors:
            print(f"occ: {error}")
        print(f"clock controllers: FAIL, {len(errors)} error{'s' if len(errors) > 1 else ''} on {description}")
        return 1
    if args.table:
        shutil.copyfile(out / "excerpt.txt", args.table)
        print(f"occ: excerpt written to {args.table}")
    print(f"clock controllers: pass, {CAPTURES} captures of {PULSES} pulses each on {description}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"clock controllers: FAIL, {error}")
        sys.exit(1)
