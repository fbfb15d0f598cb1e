"""Bad copies of the hand-off netlist: one antenna diode left out, and one moved to another diode's net."""

import pathlib
import re
import sys

DIODE = re.compile(r"^([ \t]*sky130_fd_sc_hd__diode_2\s+(\S+)\s*\(\.DIODE\()(\S+?)(\)\);\n)", re.M)


def main():
    source, folder = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    text = source.read_text()
    diodes = list(DIODE.finditer(text))
    other = next((match for match in diodes[1:] if match[3] != diodes[0][3]), None) if diodes else None
    if other is None:
        sys.exit(f"{source}: no two diodes on different nets, so the bad netlists cannot be made")
    first = diodes[0]
    folder.mkdir(parents=True, exist_ok=True)

    (folder / "diode_dropped.v").write_text(text[:first.start()] + text[first.end():])
    print(f"diode_dropped.v: {first[2]} on {first[3]} left out")

    moved = f"{first[1]}{other[3]}{first[4]}"
    (folder / "diode_moved.v").write_text(text[:first.start()] + moved + text[first.end():])
    print(f"diode_moved.v: {first[2]} moved from {first[3]} to {other[3]}")


if __name__ == "__main__":
    main()
