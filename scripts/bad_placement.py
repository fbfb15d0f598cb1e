#!/usr/bin/env python3
"""Writes a copy of a placed DEF with the port register of one port moved away from its pin."""

import argparse
import re
import sys
from pathlib import Path

import check_placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("out", help="DEF to write")
    parser.add_argument("--port", required=True, help="data port whose register moves, such as host_rx_data[1]")
    parser.add_argument("--distance-um", type=float, default=1000.0, help="how far the register moves, away from the pin's edge")
    args = parser.parse_args()

    placed = check_placed.Def(args.placed)
    masters = check_placed.read_lef([check_placed.PLATFORM / "lef/sky130_fd_sc_hd_merged.lef"],
                                    sorted((check_placed.ROOT / "build/flow/macros").glob("*.lef")))
    if args.port not in placed.pins:
        sys.exit(f"{args.placed}: no port {args.port}")
    nets_of = {member: net for net, members in placed.nets().items() for member in members}
    registers = check_placed.port_registers(placed, masters, args.port, nets_of)
    if len(registers) != 1:
        sys.exit(f"{args.port} has {len(registers)} port registers, not one")
    register = registers[0]

    # West from an east pin, east from a west pin
    pin = placed.pins[args.port]
    middle = (placed.die[0] + placed.die[2]) / 2
    shift = round((-1 if pin["x"] > middle else 1) * args.distance_um * placed.dbu)
    moved = 0

    def move(match):
        nonlocal moved
        if check_placed.unescape(match.group(2)) != register:
            return match.group(0)
        moved += 1
        return f"{match.group(1)}{int(match.group(3)) + shift}{match.group(4)}"

    text = re.sub(r"^(\s*-\s+(\S+)\s+\S+[^;\n]*?\+ PLACED \( )(-?\d+)( -?\d+ \) \S+)", move, placed.text, flags=re.M)
    if moved != 1:
        sys.exit(f"{register} found {moved} times in the components")
    Path(args.out).write_text(text)
    print(f"{register}, port register of {args.port}, moved {shift / placed.dbu:+.1f} um in x, written {args.out}")


if __name__ == "__main__":
    main()
