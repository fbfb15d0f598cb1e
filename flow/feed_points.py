"""Supply feed points at the die edge, from the top straps of a routed DEF."""

import argparse
import re
import sys
import tomllib

HEADER = """# Feed points
# Written by flow/feed_points.py from the routed DEF, one at each end of a top
# supply strap on the die edge, where the chip's grid meets the block.
"""


def read_def(path):
    """Die box, database units and {net: [(layer, x1, y1, x2, y2)]} of the stripes of the supply nets."""
    die, units, stripes = None, None, {}
    net, use, in_special = None, None, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                if match := re.match(r"\s*- (\S+)", line):
                    net, use = match[1], None
                if match := re.search(r"\+ USE (POWER|GROUND)", line):
                    use = match[1]
                for match in re.finditer(r"(\w+) \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line):
                    layer, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    stripes.setdefault(net, []).append((layer, int(x1), int(y1), int(x2), int(y2)))
                if use is None and line.rstrip().endswith(";"):
                    stripes.pop(net, None)
    if die is None or units is None:
        sys.exit(f"{path}: no DIEAREA or UNITS")
    return die, units, stripes


def top_layer(stripes):
    """The metal layer with the highest number among the stripes."""
    layers = {entry[0] for entries in stripes.values() for entry in entries}
    return max(layers, key=lambda name: int(re.sub(r"\D", "", name) or 0))


def feed_points(path):
    """{net: sorted [layer, x, y] in um} at each end of a top-layer stripe that lies on the die edge."""
    die, units, stripes = read_def(path)
    if not stripes:
        sys.exit(f"{path}: no supply net with stripes")
    layer = top_layer(stripes)
    left, low, right, high = die
    points = {}
    for net, entries in sorted(stripes.items()):
        ends = set()
        for on, x1, y1, x2, y2 in entries:
            if on != layer:
                continue
            for x, y in ((x1, y1), (x2, y2)):
                if x in (left, right) or y in (low, high):
                    ends.add((x, y))
        points[net] = [[layer, x / units, y / units] for x, y in sorted(ends, key=lambda end: (end[1], end[0]))]
    return points


def as_toml(points):
    lines = [HEADER.rstrip("\n"), "[power]"]
    for net, entries in points.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 2):
            row = ", ".join(f'["{layer}", {round(x, 3)!r}, {round(y, 3)!r}]' for layer, x, y in entries[start:start + 2])
            lines.append(f"    {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def write(config, text):
    """Replace the [power] table of config, with the comment lines just above it."""
    lines = open(config).read().splitlines(keepends=True)
    table = next((number for number, line in enumerate(lines) if line.strip() == "[power]"), None)
    if table is None:
        sys.exit(f"{config}: no [power] table to replace")
    start = table
    while start > 0 and lines[start - 1].startswith("#"):
        start -= 1
    end = next((number for number in range(table + 1, len(lines)) if lines[number].startswith("[")), len(lines))
    while end > start and not lines[end - 1].strip():
        end -= 1
    open(config, "w").write("".join(lines[:start]) + text + "".join(lines[end:]))


def check(config, points):
    """Fail where the configuration's sources differ from the layout's feed points."""
    stated = tomllib.load(open(config, "rb")).get("power", {}).get("sources", {})
    failed = False
    for net in sorted(points.keys() | stated.keys()):
        have = {(layer, round(x, 3), round(y, 3)) for layer, x, y in stated.get(net, [])}
        want = {(layer, round(x, 3), round(y, 3)) for layer, x, y in points.get(net, [])}
        if have != want:
            failed = True
            print(f"FAIL {net}: {len(want - have)} feed points of the layout missing from {config}, "
                  f"{len(have - want)} listed that the layout lacks, e.g. {sorted(want - have)[:2]} {sorted(have - want)[:2]}")
        else:
            print(f"PASS {net}: {len(want)} feed points")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--write", metavar="CONFIG", help="replace the [power] table of this configuration")
    parser.add_argument("--check", metavar="CONFIG", help="fail unless this configuration lists the same points")
    args = parser.parse_args()
    points = feed_points(args.def_file)
    if not any(points.values()):
        sys.exit(f"{args.def_file}: no top strap ends on the die edge")
    if args.write:
        write(args.write, as_toml(points))
    if args.check:
        sys.exit(0 if check(args.check, points) else 1)
    if not args.write:
        sys.stdout.write(as_toml(points))


if __name__ == "__main__":
    main()
