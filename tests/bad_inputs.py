#!/usr/bin/env python3
"""Runs each gate and reset check on a known bad input, and passes only when each one fails for its reason."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from simulation import ROOT, Failed, require  # noqa: E402

SWAPPED_CHAIN = 3
SWAPPED_POSITION = 500


def edit(text, old, new, what):
    if text.count(old) != 1:
        raise Failed(f"cannot make the bad input: {what} is not found once")
    return text.replace(old, new)


def swap_scan_inputs(netlist, listing, path):
    """Netlist copy in which two neighbouring flops of one chain take each other's scan input."""
    names = {}
    for line in require(listing).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(SWAPPED_CHAIN) and fields[2].isdigit():
            names[int(fields[2])] = fields[3].replace("\\", "")
    if SWAPPED_POSITION + 1 not in names:
        raise Failed(f"cannot make the bad input: chain {SWAPPED_CHAIN} is too short")
    first, second = names[SWAPPED_POSITION], names[SWAPPED_POSITION + 1]
    text = require(netlist).read_text()
    spans = []
    for name in (first, second):
        match = re.search(r"\s" + re.escape("\\" + name + " ") + r"\s*\((.*?)\);", text, re.S)
        if not match or ".SCD(" not in match[1]:
            raise Failed(f"cannot make the bad input: no scan flop {name}")
        spans.append((match.start(1), match.end(1), match[1]))
    connections = [re.search(r"\.SCD\([^)]*\)", body)[0] for _, _, body in spans]

    # The later instance in the text changes first, so that the other's offsets hold.
    edits = [(start, end, body.replace(connections[index], connections[1 - index]))
             for index, (start, end, body) in enumerate(spans)]
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    path.write_text(text)
    return f"chain {SWAPPED_CHAIN}, flops {SWAPPED_POSITION} and {SWAPPED_POSITION + 1} ({first}, {second})"


def run(words, expected, what):
    result = subprocess.run(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    found = re.search(expected, result.stdout, re.M)
    if result.returncode == 1 and found:
        print(f"bad inputs: caught, {what}")
        return True
    print(f"bad inputs: NOT caught, {what} (exit {result.returncode}, expected line {expected!r})")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulation command")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--listing", required=True, help="scan chain listing of the layout")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    python = sys.executable
    caught = []

    # Scan inputs of two chain flops swapped
    swapped = out / "uqrx_swapped.v"
    what = swap_scan_inputs(args.netlist, args.listing, swapped)
    caught.append(run(
        [python, "-B", "tests/scan/scan_shift.py", "--simulate", args.simulate, "--netlist", str(swapped),
         "--listing", args.listing, "--out", str(out / "scan")],
        rf"^\s+{SWAPPED_CHAIN}\s.*FAIL$", f"scan shift with swapped scan inputs in {what}"))

    # Capture counter that loads 3
    occ = out / "occ.v"
    occ.write_text(edit(require(ROOT / "rtl/occ.v").read_text(), "pulses_left <= 2'd2;", "pulses_left <= 2'd3;",
                        "the counter load"))
    caught.append(run(
        [python, "-B", "tests/occ/occ_sim.py", "--simulate", args.simulate, "--rtl",
         "--replace", f"rtl/occ.v={occ}", "--out", str(out / "occ")],
        r"capture \d has 3 rising and 3 falling edges", "clock controllers with a counter that loads 3"))

    # host_tx_valid without its reset
    packet_tx = out / "packet_tx.v"
    packet_tx.write_text(edit(require(ROOT / "rtl/packet_tx.v").read_text(),
                              "            link_restart_q <= 1'b1;\n            host_tx_valid <= 1'b0;\n",
                              "            link_restart_q <= 1'b1;\n", "the reset of host_tx_valid"))
    caught.append(run(
        [python, "-B", "tests/resets/reset_sim.py", "--simulate", args.simulate,
         "--replace", f"rtl/packet_tx.v={packet_tx}", "--out", str(out / "resets")],
        r"^reset: unknown host_tx_valid", "reset states with host_tx_valid left without reset"))

    print(f"bad inputs: {sum(caught)} of {len(caught)} caught")
    return 0 if all(caught) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"bad inputs: FAIL, {error}")
        sys.exit(1)
