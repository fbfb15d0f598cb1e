#!/usr/bin/env python3
"""Holds the routed layout to a clean detailed route and to slack that is not negative or is listed as pending."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "uqrx"
SHIFT_CLOCKS = {"scan_clk", "smp_shift", "sys_shift"}


class Failed(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"missing file {path}")
    return path.read_text()


def corner_names(config):
    """Flow corner to library corner, such as slow to ss_100C_1v60, from the flow settings."""
    text = read(config)
    match = re.search(r"^export CORNERS\s*=\s*(.+)$", text, re.M)
    if not match:
        raise Failed(f"{config}: no CORNERS setting")
    names = {}
    for corner in match.group(1).split():
        libs = re.search(rf"^export {corner.upper()}_LIB_FILES\s*=.*?__(\w+)\.lib", text, re.M)
        if not libs:
            raise Failed(f"{config}: no cell library for corner {corner}")
        names[corner] = libs.group(1)
    return names


# Router violations
# The detailed router's report lists each marker left after its last pass,
# and its log states the count of that pass. Both must be there and agree.
def router_violations(reports, logs, summary):
    report = reports / "5_route_drc.rpt"
    markers = sum(line.startswith("violation type:") for line in read(report).splitlines())

    log = logs / "5_2_route.log"
    text = read(log)
    if not re.search(r"^write_db \S*5_2_route\.odb", text, re.M):
        raise Failed(f"{log}: the detailed route did not finish")
    if not re.search(r"DRT-0198\] Complete detail routing", text):
        raise Failed(f"{log}: the router did not complete")
    counts = re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", text)
    if not counts:
        raise Failed(f"{log}: no violation count")
    logged = int(counts[-1])

    stated = re.search(r"^router DRC violations: (\d+)$", summary, re.M)
    if not stated:
        raise Failed("finish summary: no router DRC line")
    stated = int(stated.group(1))

    if len({markers, logged, stated}) != 1:
        raise Failed(f"router violations disagree: {markers} in {report.name}, {logged} in {log.name}, "
                     f"{stated} in the finish summary")
    return markers


# Worst slack per check
# The finish report holds the worst path of each path group at either delay.
# Each path is named by its check, the mode of its clock and its corner, as
# the sign-off command names slack items.
def check_kind(description, delay):
    if "recovery check" in description:
        return "recovery"
    if "removal check" in description:
        return "removal"
    side = "setup" if delay == "max" else "hold"
    if "gating-check" in description:
        return f"gating_{side}"
    if description.startswith("output port"):
        return f"output_{side}"
    # A data check at a mux select ends at an internal pin, clocked by scan_clk.
    if "flip-flop" in description or "latch" in description or description.startswith("internal path endpoint"):
        return side
    raise Failed(f"unknown endpoint kind: {description}")


def worst_paths(path, corners):
    text = read(path)
    paths = []
    for delay in ("max", "min"):
        sections = re.findall(rf"^\S+ report_checks -path_delay {delay}\n-+\n(.*?)(?=^=+$|\Z)", text, re.M | re.S)
        if len(sections) != 1:
            raise Failed(f"{path}: {len(sections)} sections of report_checks -path_delay {delay}, not one")
        blocks = re.split(r"^Startpoint:", sections[0], flags=re.M)[1:]
        if not blocks:
            raise Failed(f"{path}: no paths at {delay} delay")
        for block in blocks:
            endpoint = re.search(r"^Endpoint: (\S+)\s+\((.*)\)\s*$", block, re.M)
            group = re.search(r"^Path Group: (.+)$", block, re.M)
            kind = re.search(r"^Path Type: (\w+)$", block, re.M)
            corner = re.search(r"^Corner: (\w+)$", block, re.M)
            slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
            clock = endpoint and re.search(r"clock(?:ed by)? (\S+)$", endpoint.group(2))
            # A bound from a port with no -to also ends at the unloaded outputs of
            # antenna load cells. Such a path takes the clock of its start.
            if endpoint and endpoint.group(2) == "internal path endpoint" and group and group.group(1) == "path delay":
                start = re.match(r"\s*\S+\s+\((.*)\)\s*$", block.split("\n", 1)[0])
                clock = start and re.search(r"clocked by (\S+)$", start.group(1))
            if not (endpoint and group and kind and corner and slack and clock):
                raise Failed(f"{path}: a path at {delay} delay that cannot be read: {block.strip()[:80]}")
            if kind.group(1) != delay:
                raise Failed(f"{path}: a {kind.group(1)} path among the {delay} paths")
            if corner.group(1) not in corners:
                raise Failed(f"{path}: unknown corner {corner.group(1)}")
            paths.append({
                "delay": delay,
                "kind": check_kind(endpoint.group(2), delay),
                "mode": "shift" if clock.group(1) in SHIFT_CLOCKS else "func",
                "corner": corner.group(1),
                "group": group.group(1),
                "endpoint": endpoint.group(1),
                "slack": float(slack.group(1)),
            })
    return paths


def corner_slack(summary, corners):
    """Worst slack of each corner at max and min delay, from the project's finish summary."""
    worst = {}
    for corner in corners:
        line = re.search(rf"^{corner}\s+setup WNS\s+(-?[\d.]+) ns .*hold WNS\s+(-?[\d.]+) ns", summary, re.M)
        if not line:
            raise Failed(f"finish summary: no slack line for corner {corner}")
        worst[(corner, "max")] = float(line.group(1))
        worst[(corner, "min")] = float(line.group(2))
    return worst


# Pending list
def pending_items(path):
    items = []
    for line in read(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key = line.split()[0].split(":")
        if len(key) >= 2 and fnmatch.fnmatchcase(DESIGN, key[0]) and key[1] == "slack":
            items.append(":".join(key[2:]) or "*")
    return items


def listed(item, pending):
    return any(fnmatch.fnmatchcase(item, pattern) for pattern in pending)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the flow's reports folder")
    parser.add_argument("--logs", required=True, help="the flow's logs folder")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    reports, logs = Path(args.reports), Path(args.logs)

    misses, lines = [], []
    try:
        corners = corner_names(args.config)
        pending = pending_items(args.pending)
        summary = read(reports / "6_finish_summary.rpt")
        violations = router_violations(reports, logs, summary)
        paths = worst_paths(reports / "6_finish.rpt", corners)
        worst = corner_slack(summary, corners)
    except Failed as error:
        print(f"check_routed: FAIL, cannot judge: {error}", file=sys.stderr)
        return 1

    lines.append(f"Router violations after the last pass: {violations}")
    if violations:
        misses.append(f"{violations} router violations")

    lines.append("")
    lines.append("Worst path of each path group (ns)")
    rows = [["Delay", "Group", "Check", "Mode", "Corner", "Slack", "Result", "Endpoint"]]
    for path in paths:
        item = f"{path['kind']}/{path['mode']}/{corners[path['corner']]}"
        result = "pass"
        if path["slack"] < 0:
            result = "pending" if listed(item, pending) else "FAIL"
            if result == "FAIL":
                misses.append(f"slack {path['slack']:.3f} ns on {item} ({path['group']}), not in the pending list")
        rows.append([path["delay"], path["group"], path["kind"], path["mode"], corners[path["corner"]],
                     f"{path['slack']:.3f}", result, path["endpoint"]])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]

    # The finish report shows each group at its worst corner only. A corner
    # whose own worst slack is negative, with no negative path shown at that
    # corner and delay, has a failure of unknown check and mode, so we pass it
    # only when every check and mode of that delay is pending there.
    lines.append("")
    lines.append("Worst slack of each corner (ns, finish summary)")
    for (corner, delay), slack in sorted(worst.items()):
        result = "pass"
        if slack < 0:
            shown = [path for path in paths
                     if path["corner"] == corner and path["delay"] == delay and path["slack"] <= slack + 0.006]
            kinds = ("setup", "output_setup", "recovery", "gating_setup") if delay == "max" else \
                    ("hold", "output_hold", "removal", "gating_hold")
            every = [f"{kind}/{mode}/{corners[corner]}" for kind in kinds for mode in ("func", "shift", "capture")]
            if shown:
                result = "shown above"
            elif all(listed(item, pending) for item in every):
                result = "pending"
            else:
                result = "FAIL"
                misses.append(f"slack {slack:.3f} ns at {delay} delay at {corner}, with no path shown for it")
        lines.append(f"  {corner} {delay}: {slack:.3f} {result}")

    lines.append("")
    lines += [f"FAIL: {miss}" for miss in misses] or ["No router violation, and no negative slack outside the pending list."]
    print("\n".join(lines))
    print(f"check_routed: {'FAIL' if misses else 'pass'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
