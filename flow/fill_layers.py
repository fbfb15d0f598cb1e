"""Run-time copy of the platform's KLayout technology with the metal fill mapped to its GDS layers."""

import json
import re
import sys


def main(technology, fill_rules, target):
    text = open(technology).read()
    rules = json.load(open(fill_rules))["layers"]

    # The stream names DEF fill metalN plus this suffix, and puts it on this datatype
    suffix = re.search(r"<special-fills-suffix-string>(.*?)</special-fills-suffix-string>", text)
    datatype = re.search(r"<special-fills-datatype-string>(\d+)</special-fills-datatype-string>", text)
    lefdef = re.search(r"(<lefdef>.*?<layer-map>layer_map\()(.*?)(\)</layer-map>)", text, re.S)
    if not (suffix and datatype and lefdef):
        sys.exit(f"{technology}: no fill suffix, fill datatype or LEF/DEF layer map")

    # The platform's map has no entry for the fill names, so the reader numbers
    # each fill layer by its place in the technology LEF (met1 fill on 5/28).
    # We map each metal's fill onto that metal's fill layer number.
    entries = []
    for rule in rules.values():
        name = f"{rule['name']}{suffix[1]}"
        if f"'{name} :" in lefdef[2]:
            sys.exit(f"{technology}: {name} is mapped already")
        entries.append(f"'{name} : {rule['layer']}/{datatype[1]}'")
    if not entries:
        sys.exit(f"{fill_rules}: no fill layers")
    layer_map = lefdef[2] + ";" + ";".join(entries)
    text = text[:lefdef.start(2)] + layer_map + text[lefdef.end(2):]

    open(target, "w").write(text)
    mapped = ", ".join(entry.strip("'") for entry in entries)
    print(f"{target}: fill mapped as {mapped}")


if __name__ == "__main__":
    main(*sys.argv[1:])
