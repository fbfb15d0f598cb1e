#!/usr/bin/env python3
"""Simulates both clock controllers from shift to capture and back, and checks their output pulses."""

import argparse
import json
import os
import re
import shutil
import statistics
import sys
import time as clock_time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simulation  # noqa: E402
from simulation import Failed, require  # noqa: E402

HERE = Path(__file__).resolve().parent
WINDOW_FILE = simulation.ROOT / "constraints/scan_enable.sdc"
WINDOW_NAMES = ("scan_en_after_fall", "scan_en_before_rise")
COLUMNS = ("scan_en", "scan_clk", "clk_smp", "u_occ_smp", "clk_sys", "u_occ_sys",
           "u_occ_smp/S", "u_occ_sys/S", "u_occ_smp/A1", "u_occ_sys/A1")
EXCERPT_COLUMNS = COLUMNS[:6]
CONTROLLERS = (("u_occ_smp", "clk_smp"), ("u_occ_sys", "clk_sys"))
PULSES = 2
SHARE = 0.45
TOLERANCE_NS = 0.002
# With delays, every output edge of one kind must trail its source edge by the
# median lag of its kind to within this spread, and that median must be at
# least the shortest lag.
LAG_SPREAD_NS = 0.010
SHORTEST_LAG_NS = 0.1
SWEEP_STEP_NS = 0.1
SCAN_CELL = re.compile(r"sky130_fd_sc_hd__s(e)?df\w+")

# Run plan
# Each scan_en change is placed at an offset from a numbered fall of scan_clk.
# Capture 1 lasts 400 ns and capture 2 two scan_clk periods, the shortest that
# the window rule allows.
PLAN = (
    (1, "fall", 5, "earliest"),
    (1, "rise", 15, "earliest"),
    (2, "fall", 20, "latest"),
    (2, "rise", 22, "latest"),
)

# A bad case moves one change of capture 1 outside one edge of the window. The
# other changes then stand in the middle of the window, so that the case alone
# can fail.
CASES = {
    "rise_early": ("rise", "earliest"),
    "rise_late": ("rise", "latest"),
    "fall_early": ("fall", "earliest"),
    "fall_late": ("fall", "latest"),
}
CASE_CAPTURE = 1


def shown(path):
    """A path inside the checkout, relative to it."""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(simulation.ROOT)) if path.is_relative_to(simulation.ROOT) else str(path)


def read_window(path):
    """The two window variables of the scan_en constraints, in ns."""
    text = require(path).read_text()
    window = []
    for name in WINDOW_NAMES:
        lines = re.findall(rf"^\s*set\s+{name}\s+(.*?)\s*$", text, re.M)
        if len(lines) != 1:
            raise Failed(f"{shown(path)}: {len(lines)} lines set {name}, expected 1")
        try:
            value = float(lines[0])
        except ValueError:
            raise Failed(f"{shown(path)}: unparsed value of {name}: {lines[0]}")
        if value < 0:
            raise Failed(f"{shown(path)}: {name} is negative")
        window.append(value)
    return tuple(window)


def schedule(window, half, case=None, outside=0.0):
    """Every scan_en change of a run as a dict, in order of time."""
    after_fall, before_rise = window
    if after_fall + before_rise >= half:
        raise Failed(f"the scan_en window is empty: {after_fall} + {before_rise} ns of a {half} ns low phase")
    offsets = {"earliest": after_fall, "latest": half - before_rise, "middle": (after_fall + half - before_rise) / 2}
    changes = []
    for capture, edge, fall, place in PLAN:
        change = {"capture": capture, "edge": edge, "fall": fall, "place": place, "outside": None}
        if case:
            change["place"] = "middle"
            case_edge, case_place = CASES[case]
            if capture == CASE_CAPTURE and edge == case_edge:
                change["place"] = case_place
                change["outside"] = outside
        change["offset"] = offsets[change["place"]]
        if change["outside"] is not None:
            change["offset"] += -outside if change["place"] == "earliest" else outside
        changes.append(change)

    # A moved change stays between the rise of scan_clk before its low phase
    # and the fall after it, and inside the window at most as far as its
    # other edge.
    for change in changes:
        if change["outside"] is None:
            continue
        if not -half < change["offset"] < 2 * half:
            raise Failed(f"{outside} ns outside the window leaves the scan_clk cycle around it")
        if outside < -(half - after_fall - before_rise):
            raise Failed(f"{outside} ns outside the window is beyond its other edge")
    return changes


def describe(change):
    text = f"scan_en {change['edge']}s {change['offset']:.3f} ns after scan_clk fall {change['fall']}"
    if change["outside"] is None:
        place = "in the middle" if change["place"] == "middle" else f"at the {change['place']} edge"
        return f"{text}, {place} of the window"
    if change["outside"] < 0:
        return f"{text}, {-change['outside']:.1f} ns inside the {change['place']} edge of the window"
    side = "before" if change["place"] == "earliest" else "after"
    return f"{text}, {change['outside']:.1f} ns {side} the {change['place']} edge of the window"


def sdf_name(name):
    return re.sub(r"(\W)", r"\\\1", name)


def late_wires(sdf, pins, delay, path, what):
    """SDF copy in which the wire into each pin, named as in the SDF, takes delay ns, for a bad input."""
    pattern = re.compile(r"^(\s*\(INTERCONNECT \S+ (\S+)) .*\)$")
    found = dict.fromkeys(pins, 0)
    lines = []
    for line in require(sdf).read_text().splitlines():
        match = pattern.match(line)
        if match and match[2] in found:
            line = f"{match[1]} ({delay}::{delay}) ({delay}::{delay}))"
            found[match[2]] += 1
        lines.append(line)
    if any(count != 1 for count in found.values()):
        raise Failed(f"cannot make the bad input: {sum(found.values())} {what} wires in {shown(sdf)}, "
                     f"expected {len(pins)}")
    path.write_text("\n".join(lines) + "\n")
    return path


def read_flops(path, netlist):
    """Scan flops of a list, one instance name a line as the netlist spells it, each checked against the netlist."""
    names = []
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("\\") and len(line) > 1 and not re.search(r"\s", line):
            names.append(line[1:])
        elif re.fullmatch(r"[A-Za-z_][\w$]*", line):
            names.append(line)
        else:
            raise Failed(f"{shown(path)}:{number}: not an instance name: {line}")
    if not names:
        raise Failed(f"{shown(path)}: no scan flop listed")
    if len(set(names)) != len(names):
        raise Failed(f"{shown(path)}: a scan flop is listed twice")
    text = require(netlist).read_text()
    for name in names:
        spelled = verilog_name(name)
        match = re.search(rf"^[ \t]*(\S+)[ \t]+{re.escape(spelled)}[ \t]*\(", text, re.M)
        if not match:
            raise Failed(f"{shown(path)}: {name} is not an instance of {shown(netlist)}")
        if not SCAN_CELL.fullmatch(match[1]):
            raise Failed(f"{shown(path)}: {name} is a {match[1]}, not a scan flop")
    return names


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def read_setups(sdf, names):
    """Setup time of SCE before the rise of CLK at each flop, for a rise and a fall of SCE, from the SDF."""
    text = require(sdf).read_text()
    setups = {}
    for name in names:
        start = text.find(f"(INSTANCE {sdf_name(name)})")
        if start < 0:
            raise Failed(f"{shown(sdf)}: no cell {name}")
        end = text.find("(CELL", start)
        block = text[start:end if end > 0 else len(text)]
        found = {}
        for edge in ("posedge", "negedge"):
            match = re.search(rf"\(SETUP \({edge} SCE\) \(posedge CLK\) \(([-\d.]*):([-\d.]*):([-\d.]+)\)\)", block)
            if not match:
                raise Failed(f"{shown(sdf)}: no setup of SCE at its {edge} for {name}")
            found["1" if edge == "posedge" else "0"] = float(match[3])
        setups[name] = found
    return setups


def flop_probes(names):
    """Probe file for the scan enable and clock pin of each listed flop."""
    lines = ["// Generated by tests/occ/occ_sim.py\n"]
    for index, name in enumerate(names):
        cell = f"dut.{verilog_name(name)}"
        lines += [f"wire flop_{index}_scan_enable = {cell}.SCE;\n",
                  f"wire flop_{index}_clock = {cell}.CLK;\n",
                  f"always @(flop_{index}_scan_enable or flop_{index}_clock) begin\n",
                  "    if (flop_record != 0) begin\n",
                  f"        $fdisplay(flop_record, \"%0.3f {index} %b %b\", $realtime, flop_{index}_scan_enable, "
                  f"flop_{index}_clock);\n",
                  "    end\n",
                  "end\n"]
    return "".join(lines)


def read_flop_record(path, names):
    """Each change of SCE and CLK at each listed flop, as {name: {"SCE": [(time, value)], "CLK": [...]}}."""
    pins = {name: {"SCE": [], "CLK": []} for name in names}
    values = {name: ("x", "x") for name in names}
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"(\d+\.\d+) (\d+) ([01xz]) ([01xz])", line.strip().lower())
        if not match or int(match[2]) >= len(names):
            raise Failed(f"{path}:{number}: unparsed line: {line}")
        name = names[int(match[2])]
        time = float(match[1])
        for pin, old, new in zip(("SCE", "CLK"), values[name], (match[3], match[4])):
            if new != old:
                pins[name][pin].append((time, new))
        values[name] = (match[3], match[4])
    return pins


def value_before(events, time):
    """Value of a pin just before a time, with the time of the change that set it."""
    earlier = [(other, new) for other, new in events if other < time - TOLERANCE_NS]
    return earlier[-1] if earlier else (None, "x")


def check_scan_enables(rows, plan, flops, setups, pins, scan_period, errors, notes):
    """SCE of each listed flop against its first CLK rise after each rise of scan_en, and against its first
    capture edge after each fall, with the flop's setup time. Returns the least slack of each change."""
    half = scan_period / 2
    scan_clk = changes(rows, "scan_clk")
    scan_rises = edges(scan_clk, "1")
    falls_at_pins = edges(scan_clk, "0")
    scan_en = changes(rows, "scan_en")
    slacks = []
    for name in flops:
        sce = pins[name]["SCE"]
        clock = pins[name]["CLK"]

        # Known from the first rise of scan_clk on
        if not sce or not clock:
            errors.append(f"{name}: {'SCE' if not sce else 'CLK'} does not change in the record")
            continue
        unknown = [pin for pin, events in (("SCE", sce), ("CLK", clock))
                   if value_before(events, scan_rises[0])[1] not in "01"
                   or any(new not in "01" for time, new in events if time >= scan_rises[0])]
        if unknown:
            errors.append(f"{name}: {unknown[0]} is unknown after the first rise of scan_clk")
            continue
        clock_rises = edges(clock, "1")

        # Lag of CLK behind scan_clk in the first shift
        lags = [rise - latest(scan_rises, rise) for rise in clock_rises
                if scan_rises[0] <= rise < scan_en[0][0]]
        if not lags or max(lags) - min(lags) > LAG_SPREAD_NS:
            errors.append(f"{name}: CLK does not follow scan_clk in the first shift")
            continue
        lag = statistics.median(lags)

        for change, (time, value) in zip(plan, scan_en):
            if value == "1":
                # First CLK rise from the scan_clk rise that ends the window
                # on, or from the change on if that comes first
                start = min(time, following(scan_rises, falls_at_pins[change["fall"] - 1]) or time)
                edge = next((rise for rise in clock_rises if rise > start), None)
                kind = "first CLK rise"
            else:
                # First capture edge, skipping a scan_clk pulse that the mux
                # lets through around the change
                nearby = [rise + lag for rise in scan_rises if abs(rise - time) <= half + TOLERANCE_NS]
                edge = next((rise for rise in clock_rises if rise > time and
                             all(abs(rise - other) > LAG_SPREAD_NS for other in nearby)), None)
                kind = "first capture edge"
            edge_name = "rises" if value == "1" else "falls"
            if edge is None:
                errors.append(f"{name}: no {kind} at CLK after scan_en {edge_name} at {time:.3f} ns")
                continue
            setup = setups[name][value]
            settled, level = value_before(sce, edge)
            if level != value:
                slack = float("-inf")
                settled = None
                detail = f"SCE is still {level} at the {kind} ({edge:.3f} ns)"
            else:
                slack = edge - setup - settled
                detail = (f"SCE {edge_name} at {settled:.3f} ns, {edge - settled:.3f} ns before the {kind} "
                          f"({edge:.3f} ns), against a setup time of {setup:.3f} ns")
            slacks.append({"change": change, "time": time, "flop": name, "slack": slack, "setup": setup,
                           "edge": edge, "settled": settled})
            if slack < 0:
                errors.hazard(name, "scan enable late", edge, None, change_time=time,
                              message=f"scan enable late at {name}: scan_en {edge_name} at {time:.3f} ns, {detail}")

    # Least slack of each change
    least = []
    for change, (time, _) in zip(plan, scan_en):
        items = [item for item in slacks if item["time"] == time]
        if items:
            least.append(min(items, key=lambda item: item["slack"]))
    for item in least:
        slack = f"{item['slack']:.3f} ns" if item["settled"] is not None else "none, SCE had not changed,"
        notes.append(f"occ: scan enables after scan_en {item['change']['edge']}s at {item['time']:.3f} ns: least "
                     f"slack {slack} at {item['flop']} (setup {item['setup']:.3f} ns)")
    return least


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


def high_phases(rows, name):
    """Each high phase of a signal as (rise, fall), with fall None when it is still high at the end."""
    phases = []
    rise = rows[0][0] if rows[0][1][name] == "1" else None
    for time, new in changes(rows, name):
        if new == "1":
            rise = time
        elif rise is not None:
            phases.append((rise, time))
            rise = None
    if rise is not None:
        phases.append((rise, None))
    return phases


def latest(times, time):
    earlier = [other for other in times if other <= time + TOLERANCE_NS]
    return earlier[-1] if earlier else None


def following(times, time):
    later = [other for other in times if other >= time - TOLERANCE_NS]
    return later[0] if later else None


class Errors(list):
    """Error messages, each with the hazard it shows and the scan_en change nearest to it."""

    def __init__(self, scan_en):
        super().__init__()
        self.scan_en = scan_en
        self.hazards = []

    def hazard(self, name, kind, time, detail, message=None, change_time=None):
        if change_time is None:
            change_time, value = min(self.scan_en, key=lambda change: abs(change[0] - time))
        else:
            value = next(new for other, new in self.scan_en if other == change_time)
        edge = "rises" if value == "1" else "falls"
        self.append(message or f"{name}: {kind} at {time:.3f} ns, where scan_en {edge} at {change_time:.3f} ns: "
                               f"{detail}")
        self.hazards.append((kind, name, change_time))


def check_controller(rows, plan, name, clock, period, scan_period, errors, notes, timed=False):
    """Pulses of one controller's output in each capture, and its phases throughout.

    Without delays each output edge falls on its source edge. With timed, it may trail it by up to half the
    source's period, by the median lag of its kind to within the spread.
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
        notes.append(f"occ: {name} known from {rows[start][0]:.3f} ns")
        rows = rows[start:]
    for time, values in rows:
        if values[name] not in "01":
            errors.append(f"{name}: output is {values[name]} at {time:.3f} ns")
            return []
    output = changes(rows, name)
    fast = changes(rows, clock)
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
            errors.hazard(name, f"short {level} phase", earlier[0], None,
                          message=f"{name}: {level} for {width:.3f} ns at {earlier[0]:.3f} ns, "
                                  f"under {SHARE:.0%} of {period} ns")

    # Shift and capture stretches
    # Each ends in the middle of the low phase of scan_clk in which scan_en
    # is meant to change, so that a change moved out of its window still
    # counts for that phase, and an output edge that trails scan_clk by less
    # than a quarter of its period stays on its own side.
    half = scan_period / 2
    falls_at_pins = edges(scan_clk, "0")
    bounds = [falls_at_pins[change["fall"] - 1] + half / 2 for change in plan]
    stretches = [(float("-inf"), bounds[0], None)]
    for index, (start, end) in enumerate(zip(bounds, bounds[1:] + [float("inf")])):
        stretches.append((start, end, plan[index]["capture"] if plan[index]["edge"] == "fall" else None))

    def stretch(time):
        return next(index for index, (start, end, _) in enumerate(stretches) if start <= time < end)

    output_highs = high_phases(rows, name)
    scan_highs = high_phases(rows, "scan_clk")
    scan_rises = [rise for rise, _ in scan_highs]
    scan_falls = [fall for _, fall in scan_highs if fall is not None]
    tolerance = LAG_SPREAD_NS if timed else TOLERANCE_NS

    # Shift follows scan_clk alone, pulse for pulse
    shift_pairs = []
    for index, (start, end, capture) in enumerate(stretches):
        if capture is not None:
            continue
        sources = [pulse for pulse in scan_highs if stretch(pulse[0]) == index]
        outputs = [pulse for pulse in output_highs if stretch(pulse[0]) == index]
        taken = {source: [] for source in sources}
        for pulse in outputs:
            source = latest([rise for rise, _ in sources], pulse[0])
            if source is None:
                errors.hazard(name, "extra edges", pulse[0], "an output pulse in shift before any scan_clk pulse")
                continue
            taken[next(item for item in sources if item[0] == source)].append(pulse)
        for source, pulses in taken.items():
            if not pulses:
                errors.hazard(name, "missing edges", source[0],
                              f"the scan_clk pulse at {source[0]:.3f} ns does not reach the output")
            elif len(pulses) > 1:
                errors.hazard(name, "extra edges", pulses[1][0],
                              f"the scan_clk pulse at {source[0]:.3f} ns gives {len(pulses)} output pulses")
            elif source[1] is not None and pulses[0][1] is not None:
                shift_pairs.append((source, pulses[0]))

    # Lags in shift
    # With delays, the typical lag of each kind is the median, and a pulse
    # that starts late or ends early against it was cut by the select.
    lags = {"capture rise": [], "capture fall": [], "shift rise": [], "shift fall": []}
    shift_rise_lags = [pulse[0] - source[0] for source, pulse in shift_pairs]
    shift_fall_lags = [pulse[1] - source[1] for source, pulse in shift_pairs]
    typical = {
        "shift rise": statistics.median(shift_rise_lags) if timed and shift_pairs else 0.0,
        "shift fall": statistics.median(shift_fall_lags) if timed and shift_pairs else 0.0,
    }
    for (source, pulse), rise_lag, fall_lag in zip(shift_pairs, shift_rise_lags, shift_fall_lags):
        full = source[1] - source[0] + typical["shift fall"] - typical["shift rise"]
        late_rise = rise_lag - typical["shift rise"] > tolerance
        early_fall = typical["shift fall"] - fall_lag > tolerance
        if late_rise or early_fall:
            errors.hazard(name, "short high phase", pulse[1] if early_fall else pulse[0],
                          f"the scan_clk pulse at {source[0]:.3f} ns leaves the output high for "
                          f"{pulse[1] - pulse[0]:.3f} ns, against {full:.3f} ns")
            continue
        if abs(rise_lag - typical["shift rise"]) > tolerance or abs(fall_lag - typical["shift fall"]) > tolerance:
            errors.hazard(name, "edge off scan_clk", pulse[0],
                          f"the output pulse of the scan_clk pulse at {source[0]:.3f} ns trails it by "
                          f"{rise_lag:.3f} and {fall_lag:.3f} ns, others by {typical['shift rise']:.3f} and "
                          f"{typical['shift fall']:.3f} ns")
            continue
        lags["shift rise"].append(rise_lag)
        lags["shift fall"].append(fall_lag)

    # Capture gives exactly two pulses of the fast clock
    fast_longest = period / 2 if timed else TOLERANCE_NS
    candidates = []
    stretch_pulses = {}
    for index, (start, end, capture) in enumerate(stretches):
        if capture is None:
            continue
        pulses = [pulse for pulse in output_highs if stretch(pulse[0]) == index]
        stretch_pulses[capture] = pulses
        rises = sum(1 for time, new in output if new == "1" and start <= time < end)
        falls = sum(1 for time, new in output if new == "0" and start <= time < end)
        if rises != PULSES or falls != PULSES:
            errors.append(f"{name}: capture {capture} has {rises} rising and {falls} falling edges, "
                          f"expected {PULSES}")
        for pulse in pulses:
            source_rise = latest(fast_rises, pulse[0])
            source_fall = following(fast_falls, source_rise) if source_rise is not None else None
            if pulse[1] is None or source_fall is None:
                continue
            rise_lag = max(pulse[0] - source_rise, 0.0)
            fall_lag = pulse[1] - source_fall
            if rise_lag <= fast_longest and -TOLERANCE_NS <= fall_lag <= fast_longest:
                candidates.append((pulse, rise_lag, max(fall_lag, 0.0)))
    typical["capture rise"] = statistics.median(lag for _, lag, _ in candidates) if timed and candidates else 0.0
    typical["capture fall"] = statistics.median(lag for _, _, lag in candidates) if timed and candidates else 0.0
    fast_pulses = set()
    for pulse, rise_lag, fall_lag in candidates:
        if max(abs(rise_lag - typical["capture rise"]), abs(fall_lag - typical["capture fall"])) <= tolerance:
            fast_pulses.add(pulse)
            lags["capture rise"].append(rise_lag)
            lags["capture fall"].append(fall_lag)
    full_fast = following(fast_falls, fast_rises[0]) - fast_rises[0] + typical["capture fall"] - typical["capture rise"]
    for capture, pulses in stretch_pulses.items():
        for pulse in pulses:
            if pulse in fast_pulses:
                continue
            width = (pulse[1] if pulse[1] is not None else rows[-1][0]) - pulse[0]
            scan_rise = latest(scan_rises, pulse[0])
            scan_fall = latest(scan_falls, pulse[1]) if pulse[1] is not None else None
            from_scan = (scan_rise is not None and abs(pulse[0] - scan_rise - typical["shift rise"]) <= tolerance) or \
                (scan_fall is not None and abs(pulse[1] - scan_fall - typical["shift fall"]) <= tolerance)
            if from_scan:
                errors.hazard(name, "extra edges", pulse[0],
                              f"scan_clk reaches the output in capture {capture}, high for {width:.3f} ns")
            elif width < full_fast - tolerance:
                errors.hazard(name, "short high phase", pulse[0],
                              f"a pulse of capture {capture} is high for {width:.3f} ns, against {full_fast:.3f} ns "
                              f"of a full {clock} pulse")
            else:
                errors.hazard(name, f"edge off {clock}", pulse[0],
                              f"a pulse of capture {capture} is high for {width:.3f} ns and is not a {clock} pulse")

    # With delays, every kind of edge trails its source
    if timed:
        for kind, values in lags.items():
            if values and typical[kind] < SHORTEST_LAG_NS:
                errors.append(f"{name}: {kind} edges trail their source by only {typical[kind]:.3f} ns, so the "
                              f"delays are not in the simulation")

    notes.append(f"occ: {name} shortest phase {shortest:.3f} ns, {SHARE:.0%} of the fast period is "
                 f"{SHARE * period:.3f} ns")
    if timed:
        notes.append(f"occ: {name} trails its source by " + ", ".join(
            f"{kind} {min(values):.3f} to {max(values):.3f} ns" for kind, values in lags.items() if values))
    captures = []
    scan_en = changes(rows, "scan_en")
    for capture, pulses in stretch_pulses.items():
        rises = [rise for rise, _ in pulses]
        highs = [fall_time - rise for rise, fall_time in pulses if fall_time is not None]
        lows = [later[0] - earlier[1] for earlier, later in zip(pulses, pulses[1:]) if earlier[1] is not None]
        entry = {"controller": name, "capture": capture, "scan_en_fall": edges(scan_en, "0")[capture - 1],
                 "rises": rises, "highs": highs, "lows": lows, "period": period}
        if timed:
            entry["lags"] = {kind: (min(values), max(values)) for kind, values in lags.items() if values}
        captures.append(entry)
    return captures


def select_timing(rows, plan, name, scan_period, errors):
    """Where each change of the mux select falls in the low phase of scan_clk at the mux's own input."""
    half = scan_period / 2
    select = changes(rows, f"{name}/S")
    scan_at_mux = changes(rows, f"{name}/A1")
    falls_at_pins = edges(changes(rows, "scan_clk"), "0")
    scan_en = changes(rows, "scan_en")
    result = []
    for change, (time, value) in zip(plan, scan_en):
        arrivals = [other for other, new in select if new == value and other >= time - TOLERANCE_NS]
        fall = following(edges(scan_at_mux, "0"), falls_at_pins[change["fall"] - 1])
        rise = following(edges(scan_at_mux, "1"), falls_at_pins[change["fall"] - 1] + half)
        if not arrivals or fall is None or rise is None:
            errors.append(f"{name}: the select or scan_clk at the mux does not follow the change of scan_en at "
                          f"{time:.3f} ns")
            continue
        result.append({"controller": name, "change": change, "time": time, "select": arrivals[0] - time,
                       "after_fall": arrivals[0] - fall, "before_rise": rise - arrivals[0]})
    return result


def excerpt(rows, captures, selects, enables, source, target, window):
    """Text table of every change around the first capture."""
    first = [capture for capture in captures if capture["capture"] == 1]
    start = first[0]["scan_en_fall"]
    ends = [capture["rises"][-1] + capture["highs"][-1] for capture in first if capture["highs"]]
    end = max(ends, default=start + 90.0) + 10.0
    rise = changes(rows, "scan_en")[1][0]
    header = f"{'time (ns)':>10}" + "".join(f"{column:>11}" for column in EXCERPT_COLUMNS)
    lines = [
        "Clock controllers from shift to capture and back",
        "",
        f"Generated by tests/occ/occ_sim.py (make {target}) from a simulation of {source}.",
        f"The scan_en window runs from {window[0]} ns after scan_clk falls to {window[1]} ns before it rises "
        f"({shown(window[2])}).",
        "",
        "Capture pulses (ns)",
        "",
        f"{'controller':<11}{'capture':>8}{'fast period':>13}{'pulses':>8}{'high':>24}{'low between':>20}"
        f"{'first rise after scan_en falls':>32}",
    ]
    for capture in captures:
        highs = " ".join(f"{high:.3f}" for high in capture["highs"])
        lows = " ".join(f"{low:.3f}" for low in capture["lows"])
        delay = capture["rises"][0] - capture["scan_en_fall"] if capture["rises"] else float("nan")
        lines.append(f"{capture['controller']:<11}{capture['capture']:>8}{capture['period']:>13.3f}"
                     f"{len(capture['rises']):>8}{highs:>24}{lows:>20}{delay:>32.3f}")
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
    if selects:
        lines += ["", "Mux select against scan_clk at the mux inputs (ns)", "",
                  f"{'controller':<11}{'capture':>8}{'scan_en':>8}{'at pin':>10}{'after fall':>12}{'select':>9}"
                  f"{'after fall':>12}{'before rise':>13}",
                  f"{'':<11}{'':>8}{'':>8}{'':>10}{'of scan_clk':>12}{'delay':>9}{'at mux':>12}{'at mux':>13}"]
        for item in selects:
            change = item["change"]
            lines.append(f"{item['controller']:<11}{change['capture']:>8}{change['edge']:>8}{item['time']:>10.3f}"
                         f"{change['offset']:>12.3f}{item['select']:>9.3f}{item['after_fall']:>12.3f}"
                         f"{item['before_rise']:>13.3f}")
    if enables:
        lines += ["", "Listed flop of least scan enable slack after each change of scan_en (ns)", "",
                  f"{'capture':>7}{'scan_en':>8}{'at pin':>10}{'SCE':>10}{'CLK':>10}{'setup':>8}{'slack':>8}  flop"]
        for item in enables:
            change = item["change"]
            changed = item["settled"] is not None
            settled = f"{item['settled']:>10.3f}" if changed else f"{'-':>10}"
            slack = f"{item['slack']:>8.3f}" if changed else f"{'-':>8}"
            lines.append(f"{change['capture']:>7}{change['edge']:>8}{item['time']:>10.3f}{settled}"
                         f"{item['edge']:>10.3f}{item['setup']:>8.3f}{slack}  {item['flop']}")
    lines += ["", "Every change around the first capture", "", header]
    windows = [(start - 25.0, end), (rise - 1.0, rise + 35.0)]
    for number, (low, high) in enumerate(windows):
        if number:
            lines.append(f"{'...':>10}")
        previous = None
        for time, values in rows:
            shown_values = tuple(values[column] for column in EXCERPT_COLUMNS)
            if low <= time <= high and shown_values != previous:
                lines.append(f"{time:>10.3f}" + "".join(f"{value:>11}" for value in shown_values))
            previous = shown_values
    return "\n".join(lines) + "\n"


def simulate(args, design_files, plan, out, periods, timed, flops=None):
    """One run of the bench: the record's rows, errors, captures, select timing and scan enable slacks.

    flops, given as (names, setups), are the scan flops whose SCE and CLK pins are recorded and checked.
    """
    out.mkdir(parents=True, exist_ok=True)
    schedule_path = out / "scan_en.txt"
    schedule_path.write_text("".join(f"{change['fall']} {change['offset']:.3f} {0 if change['edge'] == 'fall' else 1}\n"
                                     for change in plan))
    record_path = out / "record.txt"
    record_path.unlink(missing_ok=True)
    flop_record_path = out / "flops.txt"
    flop_record_path.unlink(missing_ok=True)
    plusargs = [f"+record={record_path.resolve()}", f"+schedule={schedule_path.resolve()}"]
    if flops:
        plusargs.append(f"+flop_record={flop_record_path.resolve()}")
    files = [*simulation.cell_files(), *map(require, simulation.SRAM_MODELS), *design_files,
             require(HERE / "occ_tb.sv")]
    status, log = simulation.run(args.simulate, "occ_tb", files, out, include=[out],
                                 plusargs=plusargs,
                                 timeout=args.timeout, sdf=("occ_tb.dut", args.sdf) if args.sdf else None)
    if status != 0:
        tail = "\n".join(line for line in log.splitlines() if "warning" not in line)[-2000:]
        raise Failed(f"simulation exited {status}:\n{tail}")
    rows = read_record(record_path)

    # The bench and this plan must agree on every change of scan_en
    scan_period = periods["scan_clk"]
    falls_at_pins = edges(changes(rows, "scan_clk"), "0")
    scan_en = changes(rows, "scan_en")
    if len(scan_en) != len(plan):
        raise Failed(f"scan_en changes {len(scan_en)} times in the record, expected {len(plan)}")
    for change, (time, value) in zip(plan, scan_en):
        if change["fall"] > len(falls_at_pins):
            raise Failed(f"scan_clk falls {len(falls_at_pins)} times in the record, fewer than the plan needs")
        expected = falls_at_pins[change["fall"] - 1] + change["offset"]
        if abs(time - expected) > TOLERANCE_NS or value != ("0" if change["edge"] == "fall" else "1"):
            raise Failed(f"scan_en changes to {value} at {time:.3f} ns, expected {describe(change)} "
                         f"at {expected:.3f} ns")

    errors = Errors(scan_en)
    notes = []
    captures = []
    selects = []
    for name, clock in CONTROLLERS:
        captures += check_controller(rows, plan, name, clock, periods[clock], scan_period, errors, notes, timed=timed)
        selects += select_timing(rows, plan, name, scan_period, errors)
    enables = []
    if flops:
        names, setups = flops
        pins = read_flop_record(flop_record_path, names)
        enables = check_scan_enables(rows, plan, names, setups, pins, scan_period, errors, notes)
    return rows, errors, notes, captures, selects, enables


def moved_hazards(errors, plan):
    """Hazards found at the change that a bad case moved, as {kind: [controllers or flops]}."""
    moved = next(index for index, change in enumerate(plan) if change["outside"] is not None)
    time = errors.scan_en[moved][0]
    found = {}
    for kind, name, change_time in errors.hazards:
        if change_time is not None and abs(change_time - time) <= TOLERANCE_NS:
            found.setdefault(kind, set()).add(name)
    return {kind: sorted(names) for kind, names in found.items()}


def hazard_list(found, flops):
    """Kinds of hazard with the controllers that show them, or the number of flops for a late scan enable."""
    items = []
    for kind, names in found.items():
        if kind == "scan enable late":
            items.append(f"{kind} ({len(names)} of {len(flops[0])} listed flops)")
        else:
            items.append(f"{kind} ({' '.join(names)})")
    return ", ".join(items)


def sweep(args, design_files, periods, window, out, flops):
    """Moves the case's change outward in steps until a run fails at it, and prints the first failing offset."""
    half = periods["scan_clk"] / 2
    first = round(args.sweep_from / SWEEP_STEP_NS)
    last = round(args.sweep_to / SWEEP_STEP_NS)
    if last < first:
        raise Failed("--sweep-to is below --sweep-from")
    corner = shown(args.sdf) if args.sdf else "no delays"
    started = clock_time.monotonic()
    with open(out / "sweep.txt", "w") as log:

        def report(line):
            print(line)
            log.write(line + "\n")
            log.flush()

        report(f"occ sweep: {args.case} with {corner}, window {window[0]} ns after scan_clk falls to {window[1]} ns "
               f"before it rises")
        for step in range(first, last + 1):
            outside = round(step * SWEEP_STEP_NS, 1)
            plan = schedule(window, half, args.case, outside)
            moved = next(change for change in plan if change["outside"] is not None)
            run_started = clock_time.monotonic()
            _, errors, _, _, _, _ = simulate(args, design_files, plan, out / "run", periods, bool(args.sdf), flops)
            seconds = clock_time.monotonic() - run_started
            if not errors:
                report(f"occ sweep: {args.case} {outside:.1f} ns outside: pass ({seconds:.1f} s)")
                continue
            for error in errors:
                report(f"occ sweep:   {error}")
            found = moved_hazards(errors, plan)
            total = clock_time.monotonic() - started
            if not found:
                report(f"occ sweep: {args.case} {outside:.1f} ns outside: FAIL away from the moved change "
                       f"({describe(moved)}), so the sweep is undecided ({total:.0f} s in all)")
                return 1
            kinds = hazard_list(found, flops)
            report(f"occ sweep: {args.case} with {corner} first fails {outside:.1f} ns outside the window, "
                   f"{describe(moved)}: {kinds} ({seconds:.1f} s, {total:.0f} s in all)")
            return 0
        report(f"occ sweep: {args.case} with {corner} passes up to {args.sweep_to:.1f} ns outside the window, "
               f"so no failing offset was found ({clock_time.monotonic() - started:.0f} s in all)")
        return 1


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
    parser.add_argument("--late-scan-enables", type=float, metavar="NS",
                        help="bad input: with --flops, the SCE pin of each listed flop takes its changes NS late")
    parser.add_argument("--case", choices=sorted(CASES),
                        help="bad input: one change of scan_en moves outside the window, the others to its middle")
    parser.add_argument("--outside", type=float, default=1.0, metavar="NS",
                        help="with --case, how far outside its edge the change moves")
    parser.add_argument("--sweep-to", type=float, metavar="NS",
                        help=f"with --case, move the change outward in {SWEEP_STEP_NS} ns steps until a run fails, "
                             "at most NS outside")
    parser.add_argument("--sweep-from", type=float, default=0.0, metavar="NS",
                        help="with --sweep-to, the first offset (below 0 is inside the window)")
    parser.add_argument("--flops", metavar="FILE",
                        help="with --sdf, scan flops whose SCE and CLK pins are checked, one instance name a line "
                             "as the netlist spells it")
    parser.add_argument("--window", default=str(WINDOW_FILE), help="constraints file with the scan_en window")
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
    if args.sweep_to is not None and not args.case:
        raise Failed("--sweep-to goes with --case")
    late_scan_enables = args.late_scan_enables is not None
    if args.case and (args.late_select is not None or late_scan_enables or args.table):
        raise Failed("--case goes without --late-select, --late-scan-enables and --table")
    if args.flops and not args.sdf:
        raise Failed("--flops goes with --sdf")
    if late_scan_enables and (not args.flops or args.late_select is not None):
        raise Failed("--late-scan-enables goes with --flops and without --late-select")
    window = read_window(args.window)
    print(f"occ: scan_en window from {window[0]} ns after scan_clk falls to {window[1]} ns before it rises "
          f"({shown(args.window)})")

    flops = None
    if args.flops:
        names = read_flops(args.flops, args.netlist)
        flops = (names, read_setups(args.sdf, names))
        print(f"occ: {len(names)} scan flops from {shown(args.flops)}, with the setup times of SCE in "
              f"{shown(args.sdf)}")
    (out / "occ_flop_probes.svh").write_text(flop_probes(flops[0] if flops else []))

    if args.netlist:
        design_files = [require(args.netlist)]
        description = f"the {args.name} ({shown(args.netlist)})"
        if args.sdf:
            description += f" with the delays of {shown(args.sdf)}"
            if args.late_select is not None:
                selects = [sdf_name(f"{name}.u_mux.u_cell") + "/S" for name, _ in CONTROLLERS]
                args.sdf = late_wires(args.sdf, selects, args.late_select, out / "late_select.sdf", "mux select")
                description += f", the mux selects {args.late_select} ns late"
            if late_scan_enables:
                enables = [sdf_name(name) + "/SCE" for name in flops[0]]
                args.sdf = late_wires(args.sdf, enables, args.late_scan_enables, out / "late_scan_enables.sdf",
                                      "scan enable")
                description += f", the scan enables of the listed flops {args.late_scan_enables} ns late"
        probe = "dut.\\{name}.u_mux.u_cell .{pin}"
    else:
        replace = dict(item.split("=", 1) for item in args.replace)
        design_files = simulation.rtl_files(replace)
        description = "the RTL" + "".join(f", with {name} from {copy}" for name, copy in replace.items())
        probe = "dut.{name}.u_mux.u_cell.{pin}"
    (out / "occ_probes.svh").write_text(
        "// Generated by tests/occ/occ_sim.py\n" + "".join(
            f"assign {short}_{signal} = {probe.format(name=name, pin=pin)};\n"
            for name, short in (("u_occ_smp", "smp"), ("u_occ_sys", "sys"))
            for signal, pin in (("clk_out", "X"), ("select", "S"), ("scan_clk", "A1"))))
    if args.sweep_to is not None:
        (out / "run").mkdir(exist_ok=True)
        for probes in ("occ_probes.svh", "occ_flop_probes.svh"):
            shutil.copyfile(out / probes, out / "run" / probes)
        return sweep(args, design_files, periods, window, out, flops)

    plan = schedule(window, periods["scan_clk"] / 2, args.case, args.outside)
    for change in plan:
        print(f"occ: capture {change['capture']}, {describe(change)}")
    rows, errors, notes, captures, selects, enables = simulate(args, design_files, plan, out, periods,
                                                               bool(args.sdf), flops)
    for note in notes:
        print(note)
    for capture in captures:
        highs = ", ".join(f"{high:.3f}" for high in capture["highs"])
        print(f"occ: {capture['controller']} capture {capture['capture']}: {len(capture['rises'])} pulses, "
              f"high {highs} ns")
    for item in selects:
        print(f"occ: {item['controller']} select follows scan_en {item['change']['edge']} at {item['time']:.3f} ns "
              f"by {item['select']:.3f} ns, {item['after_fall']:.3f} ns after scan_clk falls at the mux and "
              f"{item['before_rise']:.3f} ns before it rises")
    if captures:
        (out / "excerpt.txt").write_text(excerpt(rows, captures, selects, enables, description, args.target,
                                                 (*window, args.window)))

    if args.case:
        found = moved_hazards(errors, plan)
        moved = next(change for change in plan if change["outside"] is not None)
        kinds = hazard_list(found, flops) or "no hazard"
        print(f"occ: {args.case}, {describe(moved)}: {kinds}")
    if errors:
        for error in errors:
            print(f"occ: {error}")
        print(f"clock controllers: FAIL, {len(errors)} error{'s' if len(errors) > 1 else ''} on {description}")
        return 1
    if args.table:
        shutil.copyfile(out / "excerpt.txt", args.table)
        print(f"occ: excerpt written to {args.table}")
    print(f"clock controllers: pass, {len(plan) // 2} captures of {PULSES} pulses each on {description}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"clock controllers: FAIL, {error}")
        sys.exit(1)
