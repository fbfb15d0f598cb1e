"""Bad copies of the block's LEF abstract, each of which the LEF check must fail."""

import argparse
import pathlib
import re
import sys


def pin_block(lines, name):
    """Line numbers of the first and last line of a pin."""
    start = next((number for number, line in enumerate(lines) if line.split() == ["PIN", name]), None)
    if start is None:
        sys.exit(f"no pin {name} to spoil")
    end = next(number for number in range(start, len(lines)) if lines[number].split() == ["END", name])
    return start, end


def shifted(lines, name, distance):
    """The pin's shapes moved along its edge."""
    start, end = pin_block(lines, name)
    for number in range(start, end):
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)", lines[number])
        if match:
            left, low, right, high = (float(value) for value in match.groups()[1:5])
            lines[number] = f"{match[1]}{left:g} {low + distance:g} {right:g} {high + distance:g}{match[6]}"
    return lines


def dropped(lines, name):
    start, end = pin_block(lines, name)
    return lines[:start] + lines[end + 1:]


def supply_port_dropped(lines, name):
    """The first PORT of a supply pin taken out."""
    start, end = pin_block(lines, name)
    port = next(number for number in range(start, end) if lines[number].strip() == "PORT")
    close = next(number for number in range(port, end) if lines[number].strip() == "END")
    return lines[:port] + lines[close + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path, help="folder for the bad copies")
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines()
    cases = {
        "shifted": shifted(list(lines), "host_tx_valid", 10.0),
        "dropped": dropped(list(lines), "scan_out[3]"),
        "supply": supply_port_dropped(list(lines), "VDD"),
    }
    args.out.mkdir(parents=True, exist_ok=True)
    for case, text in cases.items():
        if text == lines:
            sys.exit(f"{case}: the copy is the same as {args.lef}")
        (args.out / f"{case}.lef").write_text("\n".join(text) + "\n")
        print(f"{args.out / case}.lef: written")


if __name__ == "__main__":
    main()
