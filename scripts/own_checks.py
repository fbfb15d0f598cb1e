#!/usr/bin/env python3
"""Judges the figures that the layout scripts write, and prints them as tables."""

import argparse
import fnmatch
import hashlib
import os
import sys
from pathlib import Path

# Targets
SKEW_NS = 0.6
INSERTION_NS = 4.5
PORT_SPREAD_NS = 0.8
CHAINS = 16
DOMAIN_CLOCKS = {"func": None, "capture": None, "shift": "scan_clk"}
CROSSINGS = [
    ("cfg", "configuration bundle, shadow to applied", "request toggle", 8.928),
    ("status", "status bundle, snapshot to status copy", "acknowledge toggle", 10.0),
    ("fifo_i", "I symbol FIFO, words to read register", "Gray write pointer", 10.0),
    ("fifo_q", "Q symbol FIFO, words to read register", "Gray write pointer", 10.0),
]
SRAM_DISTANCE_UM = 100.0
SRAMS = 10
SRAM_BITS = 32
DIE_MM2 = 7.0
ASPECT = 4.0
ASPECT_SHARE = 0.05
UTILIZATION_PCT = 55.0
UTILIZATION_POINTS = 1.0


class Missing(Exception):
    pass


def show(name):
    return name.replace("\\", "")


def records(path):
    """Lines of a figures file by their first word; key-value lines become dicts."""
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing figures file {path}")
    found = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found.setdefault(line.split()[0], []).append(line)
    return found


def pairs(line, skip):
    words = line.split()[skip:]
    if len(words) % 2:
        raise Missing(f"odd figures line: {line}")
    return dict(zip(words[0::2], words[1::2]))


def single(found, kind, path):
    if kind not in found:
        raise Missing(f"{path}: no {kind} line")
    return found[kind][0].split(None, 1)[1] if len(found[kind][0].split()) > 1 else ""


def number(entry, key, where):
    if key not in entry:
        raise Missing(f"{where}: no figure {key}")
    return float(entry[key])


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


# Pending list
# Rows of the sign-off command have NAME:CHECK keys. A project row has a key
# without a colon, an fnmatch pattern of the keys that a check names its
# misses by, such as clock_insertion_clk_sys_shift_slow.
def project_rows(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing pending list {path}")
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key = line.split()[0]
        if ":" not in key:
            rows.append(key)
    return rows


def settle(keyed, universe, pending_path, misses):
    """Misses under a row of the pending list are pending; a row of this check with no miss under it fails."""
    rows = [row for row in project_rows(pending_path) if any(fnmatch.fnmatchcase(key, row) for key in universe)]
    lines = []
    for key, text in keyed:
        matched = [row for row in rows if fnmatch.fnmatchcase(key, row)]
        if matched:
            lines.append(f"PENDING: {key}: {text} (row {matched[0]})")
        else:
            misses.append(f"{key}: {text}")
    for row in rows:
        if not any(fnmatch.fnmatchcase(key, row) for key, _ in keyed):
            misses.append(f"pending row {row} of {pending_path}: nothing fails under it")
    return lines


def clock_targets(args, misses):
    lines = []
    rows, port_rows, tap_rows, hold_rows = [], [], [], []
    taps = {}
    keyed, universe = [], []
    databases, parasitics = set(), set()

    def judge(key, failed, text):
        universe.append(key)
        if failed:
            keyed.append((key, text))
        return "FAIL" if failed else "pass"

    for mode in args.modes:
        for corner in args.corners:
            path = Path(args.figures) / f"{mode}_{corner}.txt"
            found = records(path)
            databases.add(single(found, "database", path))
            parasitics.add(single(found, "parasitics", path))
            domains = {line.split()[1]: pairs(line, 2) for line in found.get("domain", [])}
            tap_sets = {line.split()[1]: pairs(line, 2) for line in found.get("taps", [])}
            holds = {line.split()[1]: pairs(line, 2) for line in found.get("cross_tap_hold", [])}
            for domain in ("clk_smp", "clk_sys"):
                where = f"{mode} {corner} {domain}"
                suffix = f"{domain}_{mode}_{corner}"
                if domain not in domains:
                    raise Missing(f"{path}: no figures for {domain}")
                entry = domains[domain]
                registers = int(number(entry, "registers", where))
                unclocked = int(number(entry, "unclocked", where))
                expected = DOMAIN_CLOCKS[mode] or domain
                if registers == 0:
                    raise Missing(f"{where}: no registers found under the controller")
                problems = []
                if unclocked:
                    problems.append(f"{unclocked} of {registers} registers get no single clock")
                if entry.get("clocks") != expected:
                    problems.append(f"clocked by {entry.get('clocks')}, not {expected}")
                judge(f"clock_registers_{suffix}", bool(problems), f"{where}: {', '.join(problems)}")
                low, mean, high = (number(entry, key, where) for key in ("min", "mean", "max"))
                skew = high - low
                verdicts = [
                    judge(f"clock_skew_{suffix}", skew > SKEW_NS, f"{where}: skew {skew:.3f} ns over {SKEW_NS} ns, "
                          f"from {show(entry['earliest'])} to {show(entry['latest'])}"),
                    judge(f"clock_insertion_{suffix}", high > INSERTION_NS,
                          f"{where}: insertion {high:.3f} ns over {INSERTION_NS} ns at {show(entry['latest'])}"),
                ]
                verdict = "FAIL" if "FAIL" in verdicts else "pass"
                rows.append([mode, corner, domain, entry["clocks"], registers, f"{low:.3f}", f"{mean:.3f}",
                             f"{high:.3f}", f"{skew:.3f}", verdict])

                # Taps of the domain
                if domain not in tap_sets:
                    raise Missing(f"{path}: no tap figures for {domain}")
                summary = tap_sets[domain]
                count = int(number(summary, "count", where))
                if count == 0:
                    raise Missing(f"{where}: no tap buffers found")
                under = int(number(summary, "registers", where))
                foreign = int(number(summary, "foreign", where))
                judge(f"clock_tap_registers_{suffix}", foreign > 0,
                      f"{where}: {foreign} registers under its taps belong to no or another domain")
                latest = {}
                for line in found.get("tap", []):
                    words = line.split()
                    if words[1] != domain:
                        continue
                    tap = words[2]
                    figures = pairs(line, 3)
                    if int(number(figures, "registers", f"{where} tap {tap}")) == 0:
                        raise Missing(f"{where}: tap {tap} drives no register")
                    latest[tap] = number(figures, "max", f"{where} tap {tap}")
                    taps.setdefault((mode, domain, tap), {})[corner] = (
                        int(figures["registers"]), number(figures, "min", where), latest[tap])
                if len(latest) != count:
                    raise Missing(f"{where}: {len(latest)} tap lines for {count} taps")
                first, last = min(latest, key=latest.get), max(latest, key=latest.get)
                tap_rows.append([mode, corner, domain, count, under, registers - under, f"{latest[first]:.3f}", first,
                                 f"{latest[last]:.3f}", last, f"{latest[last] - latest[first]:.3f}"])

                # Hold between taps at the fast corner
                if corner != "fast":
                    continue
                if domain not in holds or "slack" not in holds[domain]:
                    raise Missing(f"{path}: no hold path between the taps of {domain}")
                hold = holds[domain]
                slack = number(hold, "slack", where)
                verdict = judge(f"cross_tap_hold_{domain}_{mode}", slack < 0,
                                f"{where}: hold slack {slack:.3f} ns between taps, {show(hold['from'])} to {show(hold['to'])}")
                hold_rows.append([mode, domain, int(number(hold, "searched", where)), f"{slack:.3f}", verdict,
                                  show(hold["from"]), show(hold["to"])])

            if mode != "shift":
                continue
            if "ports" not in found:
                raise Missing(f"{path}: no figures for the scan port registers")
            entry = pairs(found["ports"][0], 1)
            where = f"shift {corner} scan ports"
            heads, tails = int(number(entry, "heads", where)), int(number(entry, "tails", where))
            if heads != CHAINS or tails != CHAINS:
                raise Missing(f"{where}: {heads} chain heads and {tails} chain tails, not {CHAINS} each")
            judge(f"scan_port_registers_{corner}",
                  bool(int(number(entry, "unclocked", where)) or int(number(entry, "outside_domains", where))),
                  f"{where}: registers outside the domain trees or without one clock")
            low, high = number(entry, "min", where), number(entry, "max", where)
            verdict = judge(f"scan_port_spread_{corner}", high - low > PORT_SPREAD_NS,
                            f"{where}: arrival spread {high - low:.3f} ns over {PORT_SPREAD_NS} ns")
            port_rows.append([corner, int(number(entry, "registers", where)), f"{low:.3f}", f"{high:.3f}",
                              f"{high - low:.3f}", verdict, show(entry["earliest"]), show(entry["latest"])])

    lines.append(f"Database: {', '.join(sorted(databases))}")
    lines.append(f"Parasitics: {', '.join(sorted(parasitics))}")
    lines.append("")
    lines.append(f"Clock arrival at the registers of each domain (ns, from the clock port). Min is the earliest early "
                 f"arrival, Mean the mean late arrival and Max the latest late arrival, which is the insertion; skew is "
                 f"Max minus Min. Skew at most {SKEW_NS}, insertion at most {INSERTION_NS}")
    lines += table(["Mode", "Corner", "Domain", "Clock", "Registers", "Min", "Mean", "Max", "Skew", "Result"], rows)
    lines.append("")
    lines.append(f"Shift mode, scan_in first and scan_out last registers of the {CHAINS} chains (ns). Min is the earliest "
                 f"early arrival, Max the latest late one; spread at most {PORT_SPREAD_NS}")
    lines += table(["Corner", "Registers", "Min", "Max", "Spread", "Result", "Earliest", "Latest"], port_rows)
    lines.append("")
    lines.append("Taps of each domain, by the latest late arrival among each tap's registers (ns); a report, not a target")
    lines += table(["Mode", "Corner", "Domain", "Taps", "Registers", "Outside taps", "Earliest", "Tap",
                    "Latest", "Tap", "Spread"], tap_rows)
    lines.append("")
    lines.append("Worst hold slack at the fast corner between registers under different taps of one domain (ns); "
                 "none may be negative")
    lines += table(["Mode", "Domain", "Taps", "Slack", "Result", "From", "To"], hold_rows)
    lines.append("")
    lines.append("Misses are keyed clock_insertion_DOMAIN_MODE_CORNER, clock_skew_DOMAIN_MODE_CORNER, "
                 "clock_registers_DOMAIN_MODE_CORNER, clock_tap_registers_DOMAIN_MODE_CORNER, cross_tap_hold_DOMAIN_MODE, "
                 "scan_port_registers_CORNER and scan_port_spread_CORNER. A row of the pending list whose key, without a "
                 "colon, matches one (fnmatch) makes that miss pending.")
    pending = settle(keyed, universe, args.pending, misses)
    if pending:
        lines.append("")
        lines += pending
        args.met = f"No miss outside the pending list, {len(pending)} pending."

    # Listing of every tap
    listing = [f"Generated by scripts/own_checks.py (make {args.target}) from the layout scripts' figures", "",
               f"Database: {', '.join(sorted(databases))}", f"Parasitics: {', '.join(sorted(parasitics))}", "",
               "Registers under each tap, with the earliest early and the latest late arrival among them (ns)"]
    header = ["Mode", "Domain", "Tap", "Registers"]
    for corner in args.corners:
        header += [f"Min {corner}", f"Max {corner}"]
    listing_rows = []
    for (mode, domain, tap), by_corner in sorted(taps.items()):
        row = [mode, domain, tap, by_corner[args.corners[0]][0]]
        for corner in args.corners:
            if corner not in by_corner:
                raise Missing(f"{mode} {domain} tap {tap}: no figures at {corner}")
            row += [f"{by_corner[corner][1]:.3f}", f"{by_corner[corner][2]:.3f}"]
        listing_rows.append(row)
    listing += table(header, listing_rows)
    Path(args.taps).parent.mkdir(parents=True, exist_ok=True)
    Path(args.taps).write_text("\n".join(listing) + "\n")
    lines.append("")
    lines.append(f"Tap listing: {args.taps}")
    return lines


def layout_line(databases, source):
    if len(databases) != 1:
        raise Missing(f"figures from {len(databases)} layouts")
    database = Path(next(iter(databases)))
    if not database.is_file():
        raise Missing(f"layout {database} is gone")
    digest = hashlib.sha256()
    with database.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return f"Layout: {os.path.relpath(database)} (sha256 {digest.hexdigest()[:16]}), {source}"


def crossing_report(args, misses):
    lines = []
    rows, worst_rows = [], []
    databases, parasitics = set(), set()
    for corner in args.corners:
        path = Path(args.figures) / f"{corner}.txt"
        found = records(path)
        databases.add(single(found, "database", path))
        parasitics.add(single(found, "parasitics", path))
        entries = {}
        for kind, entry in found.items():
            if kind.endswith("_data") or kind.endswith("_control"):
                entries[kind] = pairs(entry[0], 1)
        for name, _, control, bound in CROSSINGS:
            figures = {}
            for part in ("data", "control"):
                where = f"{corner} {name} {part}"
                if f"{name}_{part}" not in entries:
                    raise Missing(f"{path}: no figures for {name}_{part}")
                entry = entries[f"{name}_{part}"]
                captures, paths = int(number(entry, "captures", where)), int(number(entry, "paths", where))
                if captures == 0 or paths == 0:
                    raise Missing(f"{where}: {captures} capture registers, {paths} bounded paths")
                if paths != captures:
                    misses.append(f"{where}: {paths} bounded paths for {captures} capture registers")
                arrival, slack = number(entry, "arrival", where), number(entry, "slack", where)
                if arrival > bound or slack < 0:
                    misses.append(f"{where}: arrival {arrival:.3f} ns, slack {slack:.3f} ns against {bound} ns")
                figures[part] = (captures, arrival, slack, entry)
            verdict = "pass" if all(a <= bound and s >= 0 for _, a, s, _ in figures.values()) else "FAIL"
            bits, data, data_slack, entry = figures["data"]
            _, held, held_slack, _ = figures["control"]
            rows.append([name, corner, f"{bound:.3f}", bits, f"{data:.3f}", f"{data_slack:.3f}", f"{held:.3f}",
                         f"{held_slack:.3f}", verdict])
            worst_rows.append([name, corner, show(entry["from"]), show(entry["to"])])
    lines.append(layout_line(databases, args.source))
    lines.append(f"Parasitics: {', '.join(sorted(parasitics))}")
    lines.append("Mode: func. Capture mode reads the same crossing bounds.")
    lines.append("")
    lines.append("Crossings")
    lines += table(["Name", "Data", "Control bit"], [[name, data, control] for name, data, control, _ in CROSSINGS])
    lines.append("")
    lines.append("Worst arrival from the source register's clock pin, clock latency ignored (ns). "
                 "Slack counts the capture register's setup time.")
    lines += table(["Crossing", "Corner", "Bound", "Bits", "Data", "Data slack", "Control", "Control slack", "Result"], rows)
    lines.append("")
    lines.append("Worst data path")
    lines += table(["Crossing", "Corner", "From", "To"], worst_rows)
    return lines


def sram_distance(args, misses):
    found = records(args.figures)
    database = single(found, "database", args.figures)
    macros = {line.split()[1]: line.split()[3] for line in found.get("macro", [])}
    if len(macros) != SRAMS:
        raise Missing(f"{args.figures}: {len(macros)} macros, not {SRAMS}")
    pins = {name: [] for name in macros}
    seen = {name: 0 for name in macros}
    for line in found.get("pin", []):
        words = line.split()
        macro, bit, rest = words[1], int(words[3]), words[4:]
        if macro not in pins or len(rest) % 2:
            raise Missing(f"odd figures line: {line}")
        seen[macro] += 1
        head, captures = {}, []
        for key, value in zip(rest[0::2], rest[1::2]):
            if key == "capture":
                captures.append({})
            (captures[-1] if captures else head)[key] = value
        where = f"{show(macro)} dout1[{bit}]"
        if len(captures) != 1:
            misses.append(f"{where}: {len(captures)} capture registers, not one")
            continue
        entry = captures[0]
        register = entry["capture"]
        if not register.startswith(f"{macro.rsplit('.', 1)[0]}.read_data"):
            misses.append(f"{where}: captured by {show(register)}, not the wrapper's read_data register")
        pins[macro].append((float(entry["distance"]), bit, show(register), int(entry["buffers"]), float(head["wire"])))
    rows = []
    for macro, entries in sorted(pins.items()):
        if seen[macro] != SRAM_BITS or not entries:
            raise Missing(f"{show(macro)}: {seen[macro]} read data pins, {len(entries)} of them captured, not {SRAM_BITS}")
        distance, bit, register, buffers, wire = max(entries)
        over = sum(entry[0] > SRAM_DISTANCE_UM for entry in entries)
        verdict = "pass" if not over else "FAIL"
        if over:
            misses.append(f"{show(macro)}: {over} of {SRAM_BITS} read data pins farther than {SRAM_DISTANCE_UM:.0f} um "
                          f"from their capture register, worst dout1[{bit}] at {distance:.1f} um")
        rows.append([show(macro), macros[macro], f"dout1[{bit}]", f"{distance:.1f}", buffers, f"{wire:.1f}",
                     sum(entry[3] > 0 for entry in entries), over, verdict])
    lines = [f"Database: {database}", ""]
    lines.append(f"Manhattan distance from each port 1 read data pin to its capture register's data pin (um), "
                 f"worst pin per macro; at most {SRAM_DISTANCE_UM:.0f}. Wire is the farthest load on the pin's own net.")
    lines += table(["Macro", "Master", "Worst pin", "Distance", "Buffers", "Wire", "Buffered pins", "Pins over", "Result"], rows)
    return lines


def outline(args, misses):
    layout, floorplan = records(args.layout), records(args.floorplan)
    die = [float(value) for value in single(layout, "die", args.layout).split()]
    core = [float(value) for value in single(layout, "core", args.layout).split()]
    plan_die = [float(value) for value in single(floorplan, "die", args.floorplan).split()]
    plan_core = [float(value) for value in single(floorplan, "core", args.floorplan).split()]
    if len(die) != 4 or len(core) != 4 or len(plan_core) != 4:
        raise Missing("die or core lines without four coordinates")
    if die != plan_die or core != plan_core:
        misses.append("the layout's die or core differs from the floorplan's")
    if "instances" not in floorplan:
        raise Missing(f"{args.floorplan}: no instances line")
    area = pairs(floorplan["instances"][0], 0)
    rows = []
    for name, (x0, y0, x1, y1) in (("Die", die), ("Core", core)):
        width, height = x1 - x0, y1 - y0
        rows.append([name, f"{width:.2f}", f"{height:.2f}", f"{width * height / 1e6:.4f}", f"{width / height:.3f}"])
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / 1e6
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    core_area = (plan_core[2] - plan_core[0]) * (plan_core[3] - plan_core[1])
    utilization = 100 * (float(area["cells"]) + float(area["macros"])) / core_area
    results = [
        ["Die area", f"under {DIE_MM2} mm2", f"{die_area:.4f} mm2", die_area < DIE_MM2],
        ["Die aspect ratio", f"{ASPECT:.0f}:1 within {ASPECT_SHARE:.0%}", f"{aspect:.3f}:1", abs(aspect / ASPECT - 1) <= ASPECT_SHARE],
        ["Starting utilization", f"{UTILIZATION_PCT:.0f}% within {UTILIZATION_POINTS:.0f} point", f"{utilization:.2f}%",
         abs(utilization - UTILIZATION_PCT) <= UTILIZATION_POINTS],
    ]
    for name, target, value, met in results:
        if not met:
            misses.append(f"{name.lower()} {value}, target {target}")
    lines = [f"Database: {single(layout, 'database', args.layout)}",
             f"Floorplan database: {single(floorplan, 'database', args.floorplan)}", ""]
    lines += table(["Outline", "Width (um)", "Height (um)", "Area (mm2)", "Aspect"], rows)
    lines.append("")
    lines.append(f"Starting utilization: cells {float(area['cells']) / 1e6:.4f} mm2 and macros "
                 f"{float(area['macros']) / 1e6:.4f} mm2 over a core of {core_area / 1e6:.4f} mm2")
    lines.append("")
    lines += table(["Target", "Limit", "Measured", "Result"], [row[:3] + ["pass" if row[3] else "FAIL"] for row in results])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", required=True, help="make target, named in the report's first line")
    commands = parser.add_subparsers(dest="check", required=True)
    command = commands.add_parser("clock_targets")
    command.add_argument("--figures", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--pending", required=True, help="pending list, whose project rows are read")
    command.add_argument("--taps", required=True, help="listing of every tap to write")
    command = commands.add_parser("crossing_report")
    command.add_argument("--figures", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--source", required=True, help="where the layout comes from, such as its commit")
    command = commands.add_parser("sram_distance")
    command.add_argument("--figures", required=True)
    command = commands.add_parser("outline")
    command.add_argument("--layout", required=True)
    command.add_argument("--floorplan", required=True)
    args = parser.parse_args()

    judge = {"clock_targets": clock_targets, "crossing_report": crossing_report,
             "sram_distance": sram_distance, "outline": outline}[args.check]
    misses = []
    try:
        lines = judge(args, misses)
    except (Missing, KeyError, ValueError) as error:
        print(f"{args.check}: FAIL, cannot judge: {error}", file=sys.stderr)
        Path(args.out).unlink(missing_ok=True)
        return 1
    lines = [f"Generated by scripts/own_checks.py (make {args.target}) from the layout scripts' figures", ""] + lines
    lines.append("")
    lines += [f"FAIL: {miss}" for miss in misses] or [getattr(args, "met", "All targets met.")]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{args.check}: {'FAIL' if misses else 'pass'} ({args.out})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
