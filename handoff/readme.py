"""Notes of the hand-off folder: every view, the layout that it comes from, its checks and caveats."""

import argparse
import datetime
import hashlib
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def last_line(path, prefix):
    """The last line of a check's report that starts with prefix."""
    if not path.exists():
        sys.exit(f"{path}: missing, so the check did not run")
    lines = [line for line in path.read_text().splitlines() if line.startswith(prefix)]
    if not lines:
        sys.exit(f"{path}: no line starting with '{prefix}'")
    return lines[-1]


def lef_verdict(path):
    """The LEF check's verdict and the number of its checks that passed."""
    last_line(path, "")
    lines = path.read_text().splitlines()
    passed = sum(line.startswith("PASS ") for line in lines)
    return f"{lines[-1]}, {passed} checks passed (lef_check.txt)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--layout", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--model-corners", nargs="+", required=True)
    parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("CORNER", "RULES"))
    parser.add_argument("--via-lef", required=True, help="technology LEF that gives the via resistance")
    args = parser.parse_args()

    views = [
        ("uqrx.gds", "GDS of the routed and filled layout, the one that DRC and LVS read, copied. Pin shapes "
                     "stand on the metal's pin and drawing datatypes, with labels on its label datatype."),
        ("uqrx.lef", "LEF abstract: outline, signal pins on the west and east edges on met3, and every layer "
                     "that the block uses (li1 to met5) closed over the whole outline. VDD and VSS are pins at "
                     "both ends of each met5 strap, 2 um long, where the chip's grid meets the block. The pins "
                     "carry the antenna figures that the layout tool computed."),
        ("lef_check.txt", "Check of the abstract: read back into the layout tool, its pins against the GDS's "
                          "pin shapes and labels, signal pins on the short edges only, supply pins at the strap "
                          "ends that the DEF gives, and met1 to met4 closed over the outline."),
    ]
    for corner in args.model_corners:
        views.append((f"uqrx_{args.mode}_{corner}.lib",
                      f"Liberty timing view at {corner} in {args.mode} mode, library uqrx_{args.mode}_{corner}, "
                      f"cell uqrx, from uqrx_{corner}.spef. Written in a session with this corner alone, from "
                      f"the mode's SDC without its set_driving_cell lines. Check arcs include the block's "
                      f"derates, and delay arcs include none, so the top applies its own to them."))
    views.append(("arcs.txt", "Port arcs of each Liberty view read back into the timer against the block's own "
                              "timing of the same layout at the same corner, with the tolerance."))
    views.append(("uqrx.v", "Routed netlist with the scan chains stitched, written from the routed database with "
                            "every cell that has a signal connection, the antenna diodes included. Fill and tap "
                            "cells are left out."))
    views.append(("netlist_check.txt", "Check of the netlist: the same instances, masters and connections as the "
                                       "flow's netlist, plus exactly the database's antenna diodes on their nets, "
                                       "and every instance pin of the three SPEF files on its net."))
    views.append(("scan_chains.csv", "Scan chains: chain, clock, scan ports, length and each register in shift "
                                     "order, from the flow's chain listing and checked against the netlist."))
    for corner, rules in args.spef:
        views.append((f"uqrx_{corner}.spef", f"Parasitics for {corner}, extracted from the routed layout with the "
                                             f"kit's rules {rules}, as sign-off extracts that corner. The rules "
                                             f"hold no via resistance, and vias take the kit's from "
                                             f"{args.via_lef} at every corner."))

    missing = [name for name, _ in views if not (args.dir / name).exists()]
    if missing:
        sys.exit(f"{args.dir}: views missing: {', '.join(missing)}")
    described = {name for name, _ in views} | {"README"}
    others = sorted(path.name for path in args.dir.iterdir() if path.is_file() and path.name not in described)

    lines = [
        "uqrx hand-off views",
        "",
        f"Generated by handoff/readme.py (make handoff) from {args.source}.",
        "None of these files is committed. The README of the checkout tells whether the design is",
        "signed off, and which sign-off items are still open.",
        "",
        "Layout",
    ]
    for path in args.layout:
        if not path.exists():
            sys.exit(f"{path}: missing")
        written = datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
        lines.append(f"  {str(path):<36} sha256 {digest(path)}...  written {written}")
    lines += ["", "Views"]
    for name, text in views:
        lines.append(f"  {name}")
        words, line = text.split(), "    "
        for word in words:
            if len(line) + len(word) > 92:
                lines.append(line.rstrip())
                line = "    "
            line += word + " "
        lines.append(line.rstrip())
    if others:
        lines += ["", "Made by other targets (constraints of the three modes, clock controller simulation)"]
        lines += [f"  {name}" for name in others]
    lines += [
        "",
        "Checks",
        f"  LEF:  {lef_verdict(args.dir / 'lef_check.txt')}",
        f"  arcs: {last_line(args.dir / 'arcs.txt', 'worst difference')}",
        "",
        "Estimates and limits",
        "  - The SRAMs have a typical Liberty view only, which serves at ss and ff alike with a 10%",
        "    derate. Every figure that rests on it is an estimate: timing through an SRAM, which also",
        "    enters the views' minimum period and pulse width of clk_smp and clk_sys, and any power or",
        "    IR drop figure with the SRAMs in it, whose power is counted at 4 mW each.",
        f"  - The Liberty views cover {args.mode} mode only. Shift and capture mode have no view.",
        "  - The layout tool writes the views without exceptions that have -through or -to, so a path",
        "    that such an exception relaxes in the block is timed tighter by the view.",
        "  - The arcs are compared at zero input slew and at 20 fF on outputs, inside the views' tables.",
        "    Other slews and loads are interpolated from those tables and were not compared.",
        "  - No power or noise view is written.",
    ]
    (args.dir / "README").write_text("\n".join(lines) + "\n")
    print(f"{args.dir / 'README'}: {len(views)} views described")


if __name__ == "__main__":
    main()
