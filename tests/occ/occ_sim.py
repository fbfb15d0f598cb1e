#!/usr/bin/env python3
"""Simulates both clock controllers from shift to capture and back, and checks their output pulses."""

import argparse
import json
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


def near(time, times):
    return any(abs(time - other) <= TOLERANCE_NS for other in times)


def check_controller(rows, name, clock, period, errors):
    """Pulses of one controller's output in each capture, and its phases throughout."""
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
            if not near(rise, fast_rises) or not near(fall, fast_falls):
                errors.append(f"{name}: capture {index} pulse at {rise:.3f} ns is not a {clock} pulse")

    # Shift follows scan_clk alone
    bounds = [0.0, *sorted(falls + rises), rows[-1][0] + 1.0]
    for start, end in zip(bounds[::2], bounds[1::2]):
        mine = [time for time, _ in output if start <= time < end]
        theirs = [time for time, _ in scan_clk if start <= time < end]
        if len(mine) != len(theirs) or not all(near(time, theirs) for time in mine):
            errors.append(f"{name}: from {start:.3f} to {end:.3f} ns the output does not follow scan_clk "
                          f"({len(mine)} edges against {len(theirs)})")
    print(f"occ: {name} shortest phase {shortest:.3f} ns, {SHARE:.0%} of the fast period is "
          f"{SHARE * period:.3f} ns")
    return captures


def excerpt(rows, captures, source):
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
        f"Generated by tests/occ/occ_sim.py (make occ_sim) from a simulation of {source}.",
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
    parser.add_argument("--table", help="where the waveform excerpt goes after a pass")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads(require(simulation.ROOT / "design.json").read_text())
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    if args.netlist and args.replace:
        raise Failed("--replace goes with --rtl")
    if args.netlist:
        design_files = [require(args.netlist)]
        description = f"the synthesized netlist ({args.netlist})"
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
                                 plusargs=[f"+record={record_path.resolve()}"], timeout=args.timeout)
    if status != 0:
        tail = "\n".join(line for line in log.splitlines() if "warning" not in line)[-2000:]
        raise Failed(f"simulation exited {status}:\n{tail}")
    rows = read_record(record_path)

    errors = []
    captures = []
    for name, clock in CONTROLLERS:
        captures += check_controller(rows, name, clock, periods[clock], errors)
    for capture in captures:
        highs = ", ".join(f"{high:.3f}" for high in capture["highs"])
        print(f"occ: {capture['controller']} capture {capture['capture']}: {len(capture['rises'])} pulses, "
              f"high {highs} ns")
    if captures:
        (out / "excerpt.txt").write_text(excerpt(rows, captures, description))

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
