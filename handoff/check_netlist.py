"""Check of the hand-off netlist against the flow's netlist, the routed database's cells and the hand-off SPEF."""

import argparse
import collections
import pathlib
import re
import sys

TOKEN = re.compile(r"\\(\S+)(\s*\[\d+\])?|([A-Za-z_][\w$]*)(\s*\[\d+\])?|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
DIRECTIONS = ("input", "output", "inout")


class Failed(Exception):
    pass


def plain(name):
    """A name as the database, the SPEF and Verilog all give it: without escapes."""
    return name.replace("\\", "").replace(" ", "")


def tokens(text):
    """Verilog tokens as (kind, value), with escaped names and bit selects joined to their name."""
    text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
    for match in TOKEN.finditer(text):
        escaped, escaped_bit, name, bit, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "name", plain(escaped + (escaped_bit or ""))
        elif name is not None:
            yield "name", name + plain(bit or "")
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.nets = set()
        self.wires = set()
        self.assigns = []
        self.instances = {}
        self.undeclared = set()
        self.read(path)

    def read(self, path):
        if not path.is_file():
            raise Failed(f"missing file {path}")
        stream = list(tokens(path.read_text()))
        position = 0

        def take(kind=None, value=None):
            nonlocal position
            if position >= len(stream):
                raise Failed(f"{path}: the text ends early")
            token = stream[position]
            if (kind and token[0] != kind) or (value and token[1] != value):
                raise Failed(f"{path}: {value or kind} expected at token {position}, found {token[1]!r}")
            position += 1
            return token[1]

        def peek():
            return stream[position][1] if position < len(stream) else None

        def statement():
            """Tokens up to the next semicolon."""
            nonlocal position
            end = position
            while stream[end][1] != ";":
                end += 1
            found = stream[position:end]
            position = end + 1
            return found

        take("name", "module")
        self.module = take("name")
        statement()
        modules = 1
        while position < len(stream):
            word = take()
            if word == "endmodule":
                continue
            if word == "module":
                modules += 1
                statement()
                continue
            if word in DIRECTIONS or word == "wire":
                declared = statement()
                width = None
                if declared and declared[0][1] == "[":
                    values = [value for _, value in declared[:5]]
                    if len(values) != 5 or values[2] != ":" or values[4] != "]":
                        raise Failed(f"{path}: unparsed range in {word} {' '.join(v for _, v in declared)}")
                    width = (int(values[1]), int(values[3]))
                    declared = declared[5:]
                names = [value for kind, value in declared if kind == "name"]
                for name in names:
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in
                                                         range(min(width), max(width) + 1)]
                    if word == "wire":
                        self.wires.add(name if width is None else (name, width))
                    else:
                        self.ports[name] = (word, width)
                    self.nets.update(bits)
                continue
            if word == "assign":
                self.assigns.append(" ".join(value for _, value in statement()))
                continue
            master, name = word, take("name")
            if name in self.instances:
                raise Failed(f"{path}: instance {name} is given twice")
            take("symbol", "(")
            pins = {}
            while peek() != ")":
                take("symbol", ".")
                pin = take("name")
                take("symbol", "(")
                parts = []
                depth = 0
                while True:
                    value = take()
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif value not in ("{", "}", ","):
                        parts.append(value)
                pins[pin] = tuple(parts)
                if peek() == ",":
                    take()
            take("symbol", ")")
            take("symbol", ";")
            self.instances[name] = (master, pins)
        if modules != 1:
            raise Failed(f"{path}: {modules} modules, expected one")
        for master, pins in self.instances.values():
            for parts in pins.values():
                self.undeclared.update(part for part in parts if "'" not in part and part not in self.nets)

    def pin_net(self, instance, pin):
        """The net on one pin or pin bit, or None when the pin is not connected."""
        parts = self.instances[instance][1].get(pin)
        if parts is not None:
            return parts[0] if len(parts) == 1 else None
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if bus and bus[1] in self.instances[instance][1]:
            parts = self.instances[instance][1][bus[1]]
            index = len(parts) - 1 - int(bus[2])
            return parts[index] if 0 <= index < len(parts) else None
        return None


def read_cells(path):
    """Cells, diodes and left-out masters of the routed database's listing."""
    if not path.is_file():
        raise Failed(f"missing file {path}")
    cells, diodes, left_out = {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "cell" and len(words) == 3:
            cells[plain(words[1])] = words[2]
        elif words[0] == "diode" and len(words) == 5:
            diodes.setdefault(plain(words[1]), (words[2], {}))[1][words[3]] = plain(words[4])
        elif words[0] == "left_out" and len(words) == 3:
            left_out[words[1]] = int(words[2])
        else:
            raise Failed(f"{path}:{number}: unparsed line: {line}")
    if not cells or not left_out:
        raise Failed(f"{path}: no cells or no left-out masters listed")
    return cells, diodes, left_out


def compare_flow(handoff, flow, cells, diodes):
    """Problems of the hand-off netlist against the flow's netlist and the database."""
    problems = collections.defaultdict(list)
    if handoff.module != flow.module:
        problems["module"].append(f"module {handoff.module}, the flow's netlist has {flow.module}")
    if handoff.ports != flow.ports:
        changed = sorted(set(handoff.ports.items()) ^ set(flow.ports.items()))
        problems["ports"].append(f"{len(changed)} port declarations differ, first {changed[:3]}")
    if handoff.wires != flow.wires:
        changed = sorted(map(str, handoff.wires ^ flow.wires))
        problems["wires"].append(f"{len(changed)} wires differ, first {changed[:3]}")
    if handoff.assigns != flow.assigns:
        problems["assigns"].append(f"{len(handoff.assigns)} assigns against {len(flow.assigns)} in the flow's netlist")
    if handoff.undeclared:
        problems["nets"].append(f"{len(handoff.undeclared)} connected nets not declared, "
                                f"first {sorted(handoff.undeclared)[:3]}")

    # Instances of the flow's netlist
    missing = sorted(set(flow.instances) - set(handoff.instances))
    if missing:
        problems["instances"].append(f"{len(missing)} instances of the flow's netlist missing, first {missing[:3]}")
    changed = sorted(name for name, cell in flow.instances.items()
                     if name in handoff.instances and handoff.instances[name] != cell)
    if changed:
        problems["instances"].append(f"{len(changed)} instances with another master or other connections, "
                                     f"first {changed[:3]}")

    # Antenna diodes
    added = set(handoff.instances) - set(flow.instances)
    for name in sorted(set(diodes) - added):
        problems["diodes"].append(f"diode {name} of the database is not added to the netlist")
    for name in sorted(added - set(diodes)):
        problems["diodes"].append(f"instance {name} is added but is no diode of the database")
    for name in sorted(added & set(diodes)):
        master, pins = diodes[name]
        found_master, found_pins = handoff.instances[name]
        expected = {pin: (net,) for pin, net in pins.items() if net != "-"}
        if found_master != master or found_pins != expected:
            problems["diodes"].append(f"diode {name}: {found_master} {dict(found_pins)} in the netlist, "
                                      f"{master} {expected} in the database")

    # Every cell of the database with a signal connection, and no other
    listed = set(cells)
    if set(handoff.instances) != listed:
        extra = sorted(set(handoff.instances) - listed)
        absent = sorted(listed - set(handoff.instances))
        problems["cells"].append(f"{len(absent)} connected cells of the database missing (first {absent[:3]}), "
                                 f"{len(extra)} instances without a signal connection there (first {extra[:3]})")
    masters = sorted(name for name in listed & set(handoff.instances) if handoff.instances[name][0] != cells[name])
    if masters:
        problems["cells"].append(f"{len(masters)} instances with another master than in the database, "
                                 f"first {masters[:3]}")
    return problems


def check_spef(path, netlist):
    """Problems of one SPEF's nets, ports and instance pins against the netlist, and the figures read."""
    if not path.is_file():
        raise Failed(f"missing file {path}")
    names = {}
    problems = []
    figures = collections.Counter()
    instances = set()
    section = None
    net = None
    with path.open() as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                    key, _, name = line.strip().partition(" ")
                    names[key] = plain(name)
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, plain(key))
                figures["nets"] += 1
                if net not in netlist.nets:
                    problems.append(f"net {net} is not a net of the netlist")
                continue
            if line.startswith("*I ") or line.startswith("*P "):
                words = line.split()
                node = words[1]
                if words[0] == "*P":
                    port = names.get(node, plain(node))
                    if port not in netlist.nets:
                        problems.append(f"port {port} of net {net} is not a port of the netlist")
                    continue
                key, _, pin = node.rpartition(":")
                instance = names.get(key, plain(key))
                instances.add(instance)
                figures["instance pins"] += 1
                if instance not in netlist.instances:
                    problems.append(f"instance {instance} ({words[-1]}) on net {net} is not in the netlist")
                elif netlist.pin_net(instance, plain(pin)) != net:
                    problems.append(f"pin {instance}:{pin} is on net {net} in the SPEF and on "
                                    f"{netlist.pin_net(instance, plain(pin))} in the netlist")
    if not figures["nets"]:
        problems.append("no *D_NET read")
    figures["instances"] = len(instances)
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="hand-off netlist")
    parser.add_argument("--flow-netlist", type=pathlib.Path, required=True, help="the flow's routed netlist")
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="cell listing of the routed database")
    parser.add_argument("--spef", type=pathlib.Path, action="append", default=[], help="hand-off SPEF")
    parser.add_argument("--source", required=True, help="layout and commit, for the header")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    if not args.spef:
        raise Failed("no SPEF given")

    handoff = Netlist(args.netlist)
    flow = Netlist(args.flow_netlist)
    cells, diodes, left_out = read_cells(args.cells)
    problems = compare_flow(handoff, flow, cells, diodes)
    for path in args.spef:
        found, figures = check_spef(path, handoff)
        problems[f"spef {path.name}"] = found
        print(f"{path.name}: {figures['nets']} nets, {figures['instances']} instances on "
              f"{figures['instance pins']} instance pins")

    masters = collections.Counter(master for master, _ in handoff.instances.values())
    lines = [
        f"# Generated by handoff/check_netlist.py (make handoff_netlist) from {args.source}.",
        f"netlist              {args.netlist}",
        f"flow netlist         {args.flow_netlist}, {len(flow.instances)} instances",
        f"hand-off netlist     {len(handoff.instances)} instances of {len(masters)} masters",
        f"database             {len(cells)} cells with a signal connection, {len(diodes)} antenna diodes",
        *(f"left out            {master} {count}" for master, count in sorted(left_out.items())),
        "",
    ]
    checks = ["module", "ports", "wires", "assigns", "nets", "instances", "diodes", "cells",
              *(f"spef {path.name}" for path in args.spef)]
    for check in checks:
        found = problems.get(check, [])
        lines.append(f"{'FAIL' if found else 'PASS'} {check}")
        lines += [f"    {problem}" for problem in found[:20]]
        if len(found) > 20:
            lines.append(f"    {len(found) - 20} more")
    failed = any(problems.get(check) for check in checks)
    lines.append(f"hand-off netlist: {'FAIL' if failed else 'pass'}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"hand-off netlist: FAIL, {error}")
        sys.exit(1)
