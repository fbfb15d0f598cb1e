"""Checks the block's LEF abstract against its GDS, its supply straps and the layout tool's reading of it."""

import argparse
import functools
import pathlib
import sys

import klayout.db as kdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import feed_points  # noqa: E402

# The DEF is large, and both its die and its straps are needed
feed_points.read_def = functools.lru_cache(feed_points.read_def)

# GDS layer of each routing layer in the kit, and the datatypes of pin shapes and labels
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
LABEL = 5

# Layers that the top must not route over the block
CLOSED = ("met1", "met2", "met3", "met4")

# Statements of a PIN or OBS that the check reads or may pass over
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class Failed(Exception):
    pass


def to_dbu(value):
    return round(float(value) * 1000)


def read_lef(path):
    """Size, pins {name: {direction, use, rects [(layer, box)]}} and obstructions {layer: [box]} of macro uqrx.

    The abstract is written one statement a line, which this reads; any other
    line inside the macro fails the check."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Failed(f"{path}: {error}")
    size, pins, obstructions = None, {}, {}
    blocks, layer = [], None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword, inside = words[0], blocks[-1][0] if blocks else None
        if keyword == "END":
            if not blocks:
                continue
            if words[1:2] != ([blocks[-1][1]] if blocks[-1][1] else []):
                raise Failed(f"{path}:{number}: {line.strip()} does not close {' '.join(filter(None, blocks[-1]))}")
            blocks.pop()
        elif keyword == "MACRO":
            if words[1] != "uqrx":
                raise Failed(f"{path}:{number}: macro {words[1]}, expected uqrx")
            blocks.append(("MACRO", "uqrx"))
        elif inside is None:
            if keyword in {"UNITS", "PROPERTYDEFINITIONS"}:
                blocks.append((keyword, keyword))
        elif inside in {"UNITS", "PROPERTYDEFINITIONS"}:
            continue
        elif inside == "MACRO" and keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif inside == "MACRO" and keyword in {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"}:
            continue
        elif inside == "MACRO" and keyword == "PIN":
            if words[1] in pins:
                raise Failed(f"{path}:{number}: pin {words[1]} given twice")
            pins[words[1]] = {"direction": None, "use": None, "rects": []}
            blocks.append(("PIN", words[1]))
        elif inside == "MACRO" and keyword == "OBS":
            blocks.append(("OBS", None))
            layer = None
        elif inside == "PIN" and keyword == "DIRECTION":
            pins[blocks[-1][1]]["direction"] = words[1]
        elif inside == "PIN" and keyword == "USE":
            pins[blocks[-1][1]]["use"] = words[1]
        elif inside == "PIN" and keyword in PIN_KEYWORDS:
            continue
        elif inside == "PIN" and keyword == "PORT":
            blocks.append(("PORT", None))
            layer = None
        elif inside in {"PORT", "OBS"} and keyword == "LAYER":
            layer = words[1]
        elif inside in {"PORT", "OBS"} and keyword == "RECT" and len(words) == 6 and layer:
            box = kdb.Box(*(to_dbu(value) for value in words[1:5]))
            if inside == "PORT":
                pins[blocks[-2][1]]["rects"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        else:
            raise Failed(f"{path}:{number}: unparsed line: {line.strip()}")
    if blocks:
        raise Failed(f"{path}: ends inside {' '.join(filter(None, blocks[-1]))}")
    if size is None or not pins:
        raise Failed(f"{path}: no macro uqrx with a size and pins")
    return size, pins, obstructions


def read_back(path, size, pins, obstructions):
    """The layout tool read the same macro: size, pins with their shapes, obstruction layers."""
    if not path.exists():
        raise Failed(f"{path}: no figures from reading the LEF back, the session failed")
    seen_pins, seen_layers, seen_size = {}, set(), None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["size"] and len(words) == 3:
            seen_size = (to_dbu(words[1]), to_dbu(words[2]))
        elif words[:1] == ["pin"] and len(words) == 5:
            seen_pins[words[1]] = (words[3], int(words[4]))
        elif words[:1] == ["obstruction"] and len(words) == 3:
            seen_layers.add(words[1])
        else:
            raise Failed(f"{path}:{number}: unparsed line: {line}")
    problems = []
    if seen_size != size:
        problems.append(f"size {seen_size} against {size}")
    want = {name: (pin["direction"], len(pin["rects"])) for name, pin in pins.items()}
    if seen_pins != want:
        differing = sorted(name for name in want.keys() | seen_pins.keys() if want.get(name) != seen_pins.get(name))
        problems.append(f"{len(differing)} pins differ, e.g. {differing[:3]}")
    if seen_layers != set(obstructions):
        problems.append(f"obstruction layers {sorted(seen_layers)} against {sorted(obstructions)}")
    if problems:
        raise Failed("read back: " + "; ".join(problems))
    return f"read back: {len(seen_pins)} pins, obstructions on {len(seen_layers)} layers, size as written"


def outline(size, die):
    left, low, right, high = die
    if (left, low) != (0, 0) or (right - left, high - low) != size:
        raise Failed(f"outline: LEF size {size[0] / 1000} x {size[1] / 1000} um, "
                     f"die of the DEF {(right - left) / 1000} x {(high - low) / 1000} um at {left / 1000}, {low / 1000}")
    if size[0] <= size[1]:
        raise Failed(f"outline: {size[0] / 1000} x {size[1] / 1000} um has no short west and east edges")
    return f"outline: {size[0] / 1000} x {size[1] / 1000} um, the DEF's die"


def edges(size, pins):
    """Every signal pin lies on the west or the east edge."""
    width, height = size
    counts = {"west": 0, "east": 0}
    wrong = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if not pin["rects"]:
            wrong.append(f"{name} (no shape)")
        for layer, box in pin["rects"]:
            inside = box.left >= 0 and box.bottom >= 0 and box.right <= width and box.top <= height
            if inside and box.left == 0 and box.right < width:
                counts["west"] += 1
            elif inside and box.right == width and box.left > 0:
                counts["east"] += 1
            else:
                wrong.append(f"{name} at {box.left / 1000},{box.bottom / 1000}")
    if wrong:
        raise Failed(f"edges: {len(wrong)} signal pin shapes off the west and east edges, e.g. {wrong[:3]}")
    if not counts["west"] or not counts["east"]:
        raise Failed(f"edges: pins only on one short edge ({counts})")
    return f"edges: {counts['west']} signal pin shapes on the west edge, {counts['east']} on the east edge"


def read_gds(path):
    """Labels [(name, layer, point)] and pin shapes {layer: [box]} of the top cell."""
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failed(f"{path}: {error}")
    if abs(layout.dbu - 0.001) > 1e-9:
        raise Failed(f"{path}: database unit {layout.dbu}, expected 0.001")
    top = layout.top_cell()
    if top.name != "uqrx":
        raise Failed(f"{path}: top cell {top.name}, expected uqrx")
    labels, shapes = [], {}
    for name, number in GDS_LAYERS.items():
        label_layer = layout.find_layer(number, LABEL)
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.append((shape.text_string, name, shape.text_pos))
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is not None:
            shapes[name] = [shape.bbox() for shape in top.shapes(pin_layer).each() if not shape.is_text()]
    if not labels:
        raise Failed(f"{path}: no pin labels in the top cell")
    return labels, shapes


def labels_match(pins, labels, shapes):
    """Each LEF pin shape is a pin shape of the GDS with its label, and each label has its LEF pin."""
    unlabelled, undrawn, unknown = [], [], []
    for name, pin in sorted(pins.items()):
        for layer, box in pin["rects"]:
            if not any(label == name and on == layer and box.contains(point) for label, on, point in labels):
                unlabelled.append(f"{name} on {layer}")
            if box not in shapes.get(layer, []):
                undrawn.append(f"{name} on {layer}")
    for label, layer, point in labels:
        rects = pins.get(label, {}).get("rects", [])
        if not any(on == layer and box.contains(point) for on, box in rects):
            unknown.append(f"{label} at {point.x / 1000},{point.y / 1000} on {layer}")
    problems = []
    if unlabelled:
        problems.append(f"{len(unlabelled)} LEF pin shapes without their GDS label, e.g. {unlabelled[:3]}")
    if undrawn:
        problems.append(f"{len(undrawn)} LEF pin shapes not drawn as GDS pin shapes, e.g. {undrawn[:3]}")
    if unknown:
        problems.append(f"{len(unknown)} GDS labels on no LEF pin shape of their name, e.g. {unknown[:3]}")
    if problems:
        raise Failed("GDS labels: " + "; ".join(problems))
    names = {label for label, _, _ in labels}
    return f"GDS labels: {len(labels)} labels of {len(names)} pins, each on its LEF pin shape, and each LEF pin shape drawn"


def supplies(pins, points):
    """The supply pins are exactly the strap ends on the die edge, one shape at each."""
    supply = {name: pin for name, pin in pins.items() if pin["use"] in {"POWER", "GROUND"}}
    if set(supply) != set(points):
        raise Failed(f"supply: LEF supply pins {sorted(supply)}, strap nets of the DEF {sorted(points)}")
    counts = []
    for net, ends in sorted(points.items()):
        rects = supply[net]["rects"]
        problems = []
        for layer, x, y in ends:
            point = kdb.Point(to_dbu(x), to_dbu(y))
            holding = [box for on, box in rects if on == layer and box.contains(point)]
            if len(holding) != 1:
                problems.append(f"strap end {x},{y} on {layer} in {len(holding)} pin shapes")
        for on, box in rects:
            held = [1 for layer, x, y in ends if layer == on and box.contains(kdb.Point(to_dbu(x), to_dbu(y)))]
            if len(held) != 1:
                problems.append(f"pin shape at {box.left / 1000},{box.bottom / 1000} on {on} holds {len(held)} strap ends")
        if problems:
            raise Failed(f"supply {net}: {len(problems)} mismatches, e.g. {problems[:3]}")
        counts.append(f"{net} {len(rects)}")
    return f"supply: pins at the strap ends on the die edge, {', '.join(counts)}"


def obstructions_cover(size, obstructions):
    """met1 to met4 are closed over the whole outline."""
    whole = kdb.Region(kdb.Box(0, 0, *size))
    open_layers = []
    for layer in CLOSED:
        left = whole - kdb.Region(obstructions.get(layer, []))
        if not left.is_empty():
            open_layers.append(f"{layer} ({left.area() / 1e6:.1f} um2 open)")
    if open_layers:
        raise Failed(f"obstructions: not closed over the outline on {', '.join(open_layers)}")
    return f"obstructions: {', '.join(CLOSED)} closed over the outline, also {', '.join(sorted(set(obstructions) - set(CLOSED)))}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="routed DEF with the straps")
    parser.add_argument("--readback", type=pathlib.Path, required=True, help="figures of the layout tool's reading")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines, failed = [], False
    try:
        size, pins, obstructions = read_lef(args.lef)
        die, _, _ = feed_points.read_def(args.def_file)
        points = feed_points.feed_points(args.def_file)
        labels, shapes = read_gds(args.gds)
        checks = [
            lambda: read_back(args.readback, size, pins, obstructions),
            lambda: outline(size, die),
            lambda: edges(size, pins),
            lambda: labels_match(pins, labels, shapes),
            lambda: supplies(pins, points),
            lambda: obstructions_cover(size, obstructions),
        ]
    except (Failed, SystemExit) as error:
        checks = []
        lines.append(f"FAIL {error}")
        failed = True
    for check in checks:
        try:
            lines.append(f"PASS {check()}")
        except Failed as error:
            lines.append(f"FAIL {error}")
            failed = True

    header = f"LEF check of {args.lef} against {args.gds} and {args.def_file}"
    text = "\n".join([header, *lines, "FAIL" if failed else "PASS"]) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
