#!/usr/bin/env python3
"""Holds the placed layout and the flow's settings to the floorplan and scan plan."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd"

WEST = re.compile(r"^(clk_smp|rst_smp_n|smp_[iq]\[\d+\])$")
EAST = re.compile(r"^(clk_sys|rst_sys_n|host_\w+(\[\d+\])?|scan_\w+(\[\d+\])?)$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?df)")
HALO = 10.0
SPACING = 60.0
SNAP = 0.5  # macros snap to the 0.46 um site grid
EDGE_BAND = 60.0
CHAINS = 16

# Port registers
# The first register behind each data input and the last one before each
# data output, reached through buffers and inverters alone, must stand close
# enough to its pin that the wire between them takes no more than the skew
# budget of a domain (0.6 ns, specification). The chip can then time the port
# as if the register stood at the pin, within the uncertainty that it already
# allows for. In the finish report of commit bec89d3's layout, the repeated
# wire from host_rx_data[16] to its register took 3.86 ns over 4.62 mm at ss,
# which gives a limit of 718 um.
SKEW_BUDGET_NS = 0.6
WIRE_NS_PER_MM = 3.86 / 4.62
PORT_DISTANCE_UM = 1000.0 * SKEW_BUDGET_NS / WIRE_NS_PER_MM
PORT_GROUPS = {
    "host receive": re.compile(r"^host_rx_(data\[\d+\]|valid|ready)$"),
    "host transmit": re.compile(r"^host_tx_(data\[\d+\]|valid|ready)$"),
    "samples": re.compile(r"^smp_[iq]\[\d+\]$"),
}
# The handshakes meet logic between the pin and every register, so they have
# no port register. Scan ports are left out: the chains begin and end at the
# east pins by design, so the registers at the ends of the clk_smp chains
# stand up to the length of the strip from their pins, within the 16 ns scan
# port budget. Clocks and resets have trees and lines of their own.
THROUGH_LOGIC = {"host_rx_valid", "host_rx_ready", "host_tx_ready"}
NOT_PORT_REGISTERS = re.compile(r"^(clk_smp|clk_sys|rst_smp_n|rst_sys_n|scan_\w+(\[\d+\])?)$")


class Failed(Exception):
    pass


failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"missing file {path}")
    return path.read_text()


def section(text, name, path):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        raise Failed(f"{path}: no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths, macros):
    """Masters by name; those of the macro LEFs are the blocks (the cell LEF calls one decap a block)."""
    masters = {}
    for path in [*paths, *macros]:
        text = read(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "block": path in macros and kind is not None and kind.group(1) == "BLOCK", "pins": pins}
    return masters


class Def:
    def __init__(self, path):
        text = read(path)
        self.path = path
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise Failed(f"{path}: no units or die area")
        self.dbu = float(units.group(1))
        self.die = [int(v) / self.dbu for v in die.groups()]

        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        if not rows:
            raise Failed(f"{path}: no rows")
        xs, ys, x2s, y2s = [], [], [], []
        for x, y, count_x, count_y, step_x, step_y in rows:
            x, y = int(x) / self.dbu, int(y) / self.dbu
            xs.append(x)
            ys.append(y)
            x2s.append(x + int(count_x) * int(step_x) / self.dbu)
            y2s.append(y + max(int(count_y) * int(step_y), 2720) / self.dbu)
        self.rows = (min(xs), min(ys), max(x2s), max(y2s))

        self.components = {}
        for entry in section(text, "COMPONENTS", path).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None}

        self.pins = {}
        for entry in section(text, "PINS", path).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
            if not match:
                continue
            rest = match.group(3)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            layer = re.search(r"\+ LAYER (\S+)", rest)
            use = re.search(r"\+ USE (\w+)", rest)
            direction = re.search(r"\+ DIRECTION (\w+)", rest)
            self.pins[unescape(match.group(1))] = {
                "net": unescape(match.group(2)),
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INOUT"}

        self.text = text

    def blockages(self):
        found = []
        body = section(self.text, "BLOCKAGES", self.path)
        for entry in body.split(";"):
            if "PLACEMENT" not in entry:
                continue
            soft = "SOFT" in entry
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                found.append((soft, [int(v) / self.dbu for v in rect.groups()]))
        return found

    def nets(self):
        """Net name to its (component, pin) pairs; a port is ('PIN', name)."""
        if hasattr(self, "_nets"):
            return self._nets
        nets = {}
        for entry in section(self.text, "NETS", self.path).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            body = match.group(2).split("+ ROUTED")[0]
            nets[unescape(match.group(1))] = [
                (unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        self._nets = nets
        return nets

    def special_layers(self):
        body = section(self.text, "SPECIALNETS", self.path)
        return re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)[^(]*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body)


def settings():
    text = read(ROOT / "flow/config.mk")
    values = dict(re.findall(r"^export (\w+)\s*=\s*(.*?)\s*$", text, re.M))
    for key in ("UTILIZATION_TARGET", "DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                "IO_PLACER_H", "IO_PLACER_V"):
        if key not in values:
            raise Failed(f"flow/config.mk sets no {key}")
    return values


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def contains(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def check_floorplan(floorplan, masters, config):
    core = floorplan.rows
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for name, component in floorplan.components.items():
        if component["master"] not in masters:
            raise Failed(f"{floorplan.path}: no LEF for {component['master']}")
        master = masters[component["master"]]
        area += master["width"] * master["height"]
    utilization = 100.0 * area / (width * height)
    target = float(config["UTILIZATION_TARGET"])
    die = floorplan.die
    die_mm2 = (die[2] - die[0]) * (die[3] - die[1]) / 1e6
    print(f"floorplan: core {width:.2f} x {height:.2f} um, {width / height:.3f}:1, "
          f"utilization {utilization:.2f}%, die {die_mm2:.3f} mm2")
    check(abs(utilization - target) <= 1.0, f"utilization {utilization:.2f}% is not {target}% within a point")
    check(abs(width / height - 4.0) <= 0.04, f"core is {width / height:.3f}:1, not 4:1")
    check(die_mm2 < 7.0, f"die of {die_mm2:.3f} mm2 is not under 7 mm2")
    return core


def check_pins(placed, config):
    die = placed.die
    layers = ["met1", "met2", "met3", "met4", "met5"]
    allowed = layers[layers.index(config["MIN_ROUTING_LAYER"]):layers.index(config["MAX_ROUTING_LAYER"]) + 1]
    check(config["MIN_ROUTING_LAYER"] == "met1" and config["MAX_ROUTING_LAYER"] == "met4",
          "signal routing layers are not met1 to met4")
    sides = defaultdict(int)
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not check(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        check(pin["layer"] in allowed, f"pin {name} is on {pin['layer']}")
        if abs(pin["x"] - die[0]) < 1.0 and die[1] < pin["y"] < die[3]:
            side = "west"
        elif abs(pin["x"] - die[2]) < 1.0 and die[1] < pin["y"] < die[3]:
            side = "east"
        else:
            check(False, f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on a short edge")
            continue
        planned = "west" if WEST.match(name) else "east" if EAST.match(name) else None
        check(planned is not None, f"pin {name} has no planned edge")
        check(side == planned, f"pin {name} is on the {side} edge, planned {planned}")
        sides[side] += 1
    print(f"pins: {sides['west']} west, {sides['east']} east")


def check_macros(placed, masters, core):
    left, bottom, right, top = core
    macros = {name: c for name, c in placed.components.items() if masters[c["master"]]["block"]}
    energy, symbol = {}, {}
    for name, component in macros.items():
        match = re.search(r"u_bin\[(\d+)\]", name)
        bank = re.search(r"u_buffer_([iq]).*u_bank\[(\d+)\]", name)
        if match:
            energy[int(match.group(1))] = name
        elif bank:
            symbol[bank.group(1) + bank.group(2)] = name
        else:
            check(False, f"macro {name} is neither an energy nor a symbol SRAM")
    if not check(sorted(energy) == [0, 1, 2, 3] and sorted(symbol) == ["i0", "i1", "q0", "q1", "q2", "q3"],
                 f"SRAMs found: bins {sorted(energy)}, banks {sorted(symbol)}"):
        return

    boxes = {name: box(c, masters) for name, c in macros.items()}
    for name, component in macros.items():
        check(component["status"] == "FIXED", f"macro {name} is {component['status']}, not fixed")
        x0, y0, x1, y1 = boxes[name]
        check(left <= x0 and x1 <= right and bottom <= y0 and y1 <= top, f"macro {name} leaves the core")
        offset = (y1 - 0.8) % 6.9
        check(min(offset, 6.9 - offset) < 0.01, f"macro {name} top edge {y1:.3f} is not 0.8 um above a 6.9 um line")

    def row(names, start, orientation, south):
        previous = None
        for name in names:
            x0, y0, x1, y1 = boxes[name]
            check(macros[name]["orient"] == orientation,
                  f"macro {name} stands {macros[name]['orient']}, planned {orientation}")
            if south:
                check(abs(y0 - bottom - EDGE_BAND) <= 7.0, f"macro {name} is {y0 - bottom:.2f} um above the core edge")
            else:
                check(abs(top - y1 - EDGE_BAND) <= 7.0, f"macro {name} is {top - y1:.2f} um below the core edge")
            if previous is None:
                check(abs(x0 - left - start) <= SNAP, f"macro {name} starts at x = {x0 - left:.2f}, planned {start}")
            else:
                gap = x0 - boxes[previous][2]
                check(abs(gap - SPACING) <= SNAP, f"macro {name} is {gap:.2f} um from {previous}")
            previous = name

    row([energy[bin] for bin in range(4)], 600.0, "N", True)
    row([symbol[bank] for bank in ("q0", "i0", "i1")], 2760.0, "N", True)
    row([symbol[bank] for bank in ("q1", "q2", "q3")], 2760.0, "FS", False)
    for bin in range(4):
        x0, y0, x1, y1 = boxes[energy[bin]]
        check(x1 - left <= 2700.0 + SNAP, f"bin {bin} SRAM ends at x = {x1 - left:.2f}, past 2700")
        for name, other in boxes.items():
            check(not (other[1] >= y1 and other[0] < x1 and other[2] > x0), f"macro {name} stands north of bin {bin}")
    for name in symbol.values():
        check(boxes[name][0] - left >= 2760.0 - SNAP, f"symbol SRAM {name} starts west of 2760")

    # Halos, channels and keep-outs
    blockages = placed.blockages()
    hard = [rect for soft, rect in blockages if not soft]
    soft = [rect for is_soft, rect in blockages if is_soft]
    halos = {}
    for name, (x0, y0, x1, y1) in boxes.items():
        halo = (x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO)
        halos[name] = halo
        check(any(contains(rect, halo) for rect in hard), f"macro {name} has no {HALO:.0f} um halo blockage")
    channels = 0
    for name, (x0, y0, x1, y1) in boxes.items():
        for other, (u0, v0, u1, v1) in boxes.items():
            if 0 < u0 - x1 <= 2 * SPACING and min(y1, v1) > max(y0, v0):
                channel = (x1, max(y0, v0), u0, min(y1, v1))
                channels += 1
                check(any(contains(rect, channel) for rect in soft), f"no soft blockage between {name} and {other}")
    check(channels == 8, f"{channels} channels between SRAMs, planned 8")
    intruders = 0
    for name, component in placed.components.items():
        if masters[component["master"]]["block"] or component["x"] is None:
            continue
        cell = box(component, masters)
        for halo in halos.values():
            if overlaps(cell, halo):
                intruders += 1
    check(intruders == 0, f"{intruders} cells inside SRAM halos")

    # Each bin's registers stand over its own SRAM, the front end west of bin 0
    for bin in range(4):
        x0, y0, x1, y1 = boxes[energy[bin]]
        xs = sorted(c["x"] for name, c in placed.components.items() if name.startswith(f"u_bin[{bin}].") and c["x"] is not None)
        if check(len(xs) > 0, f"no cells of bin {bin}"):
            inside = sum(x0 - SPACING / 2 <= x <= x1 + SPACING / 2 for x in xs) / len(xs)
            check(inside >= 0.95, f"only {100 * inside:.1f}% of bin {bin}'s cells stand over its SRAM")
    front = [c["x"] - left for name, c in placed.components.items()
             if name.split(".")[0] in ("u_derotator", "u_track_i", "u_track_q", "u_carrier_loop") and c["x"] is not None]
    if check(len(front) > 0, "no front end cells"):
        inside = sum(x <= 600.0 for x in front) / len(front)
        check(inside >= 0.95, f"only {100 * inside:.1f}% of the front end and tracking stands west of x = 600")
    print(f"macros: 4 energy and 6 symbol SRAMs, {channels} channels, {intruders} cells in halos")


def check_grid(placed):
    text = read(ROOT / "flow/pdn.tcl")
    stripes = set(re.findall(r"add_pdn_stripe .*-layer (\w+)", text))
    check(stripes == {"met1", "met4", "met5"}, f"pdn.tcl lays stripes on {sorted(stripes)}")
    check("vccd1" in text and "vssd1" in text, "pdn.tcl connects no SRAM supply pins")
    layers = defaultdict(int)
    for layer, width, x0, y0, x1, y1 in placed.special_layers():
        if layer in ("met4", "met5") and width == "1600":
            vertical = x1 == "*" or x1 == x0
            layers[(layer, "vertical" if vertical else "horizontal")] += 1
    check(layers[("met4", "vertical")] > 0, "no met4 straps north to south")
    check(layers[("met5", "horizontal")] > 0, "no met5 straps east to west")
    check(layers[("met4", "horizontal")] == 0 and layers[("met5", "vertical")] == 0,
          "straps run the wrong way on met4 or met5")
    die = placed.die
    supply = [pin for pin in placed.pins.values() if pin["use"] in ("POWER", "GROUND")]
    check(len(supply) > 0, "no supply pins")
    for pin in supply:
        check(pin["layer"] == "met5", f"supply pin of {pin['net']} on {pin['layer']}")
    print(f"grid: {layers[('met4', 'vertical')]} met4 and {layers[('met5', 'horizontal')]} met5 strap pieces")


def driver(net, nets, placed, masters):
    for component, pin in nets.get(net, []):
        if component == "PIN":
            port = placed.pins.get(pin, {})
            if port.get("net") == net and port.get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = masters[placed.components[component]["master"]]
        if master["pins"].get(pin) == "OUTPUT":
            return (component, pin)
    return None


def pin_net(component, pin, nets_of):
    return nets_of.get((component, pin))


def check_scan(placed, masters):
    text = read(RESULTS / "scan_chains.txt")
    chains = defaultdict(list)
    domains = defaultdict(set)
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, domain, position, name = line.split()
        chains[int(index)].append((int(position), unescape(name)))
        domains[int(index)].add(domain)
    if not check(sorted(chains) == list(range(CHAINS)), f"chains {sorted(chains)}, planned 0 to {CHAINS - 1}"):
        return

    nets = placed.nets()
    nets_of = {}
    for net, members in nets.items():
        for member in members:
            nets_of[member] = net

    def trace(net):
        """The driver of a net, seen through buffers and pairs of inverters."""
        inverted = False
        for depth in range(200):
            source = driver(net, nets, placed, masters)
            if source is None or source[0] == "PIN":
                break
            master = placed.components[source[0]]["master"]
            if INVERTER.match(master):
                inverted = not inverted
            elif not BUFFER.match(master):
                break
            net = pin_net(source[0], "A", nets_of)
            if net is None:
                return None
        return ("inverted", source) if inverted else source

    def clock_domain(flop):
        net = pin_net(flop, "CLK", nets_of)
        for depth in range(200):
            if net is None:
                return None
            source = driver(net, nets, placed, masters)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if source[0].startswith("u_occ_smp"):
                return "clk_smp"
            if source[0].startswith("u_occ_sys"):
                return "clk_sys"
            pins = masters[placed.components[source[0]]["master"]]["pins"]
            net = pin_net(source[0], "CLK" if "CLK" in pins else "A", nets_of)
        return None

    scan_flops = {name for name, c in placed.components.items() if SCAN_FLOP.match(c["master"])}
    chained = set()
    lengths = defaultdict(list)
    for index in range(CHAINS):
        members = [name for position, name in sorted(chains[index])]
        check(len(domains[index]) == 1, f"chain {index} lists domains {sorted(domains[index])}")
        domain = next(iter(domains[index]))
        check(domain in ("clk_smp", "clk_sys"), f"chain {index} is in {domain}")
        lengths[domain].append(len(members))
        previous = ("PIN", f"scan_in[{index}]")
        for name in members:
            if not check(name in scan_flops, f"chain {index}: {name} is no scan flop in the layout"):
                break
            check(name not in chained, f"{name} is in two chains")
            chained.add(name)
            check("first_stage" not in name and not name.startswith("u_occ_"),
                  f"chain {index} holds {name}, which stays out of the chains")
            check(clock_domain(name) == domain, f"chain {index}: {name} is clocked from {clock_domain(name)}")
            scan_data = pin_net(name, "SCD", nets_of)
            source = trace(scan_data) if scan_data else None
            expected = previous if previous[0] == "PIN" else (previous[0], "Q")
            check(source == expected, f"chain {index}: {name}/SCD comes from {source}, not {expected}")
            enable = pin_net(name, "SCE", nets_of)
            check(enable is not None and trace(enable) == ("PIN", "scan_en"), f"{name}/SCE is not driven by scan_en")
            previous = (name, "Q")
        port = placed.pins.get(f"scan_out[{index}]")
        if check(port is not None, f"no port scan_out[{index}]"):
            check(trace(port["net"]) == (members[-1], "Q"), f"scan_out[{index}] is not driven by the chain's last flop")
    check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are in no chain")

    # Balanced: equal within each domain, and split so that the longest chain is as short as it can be
    for domain, counts in lengths.items():
        check(max(counts) - min(counts) <= 1, f"{domain} chains hold {min(counts)} to {max(counts)} flops")
    totals = {domain: sum(counts) for domain, counts in lengths.items()}
    if check(set(totals) == {"clk_smp", "clk_sys"}, f"chains cover domains {sorted(totals)}"):
        best = min(max(-(-totals["clk_smp"] // (CHAINS - k)), -(-totals["clk_sys"] // k)) for k in range(1, CHAINS))
        longest = max(max(counts) for counts in lengths.values())
        check(longest == best, f"longest chain {longest} flops, {best} with the best split of domains")
    every = [n for counts in lengths.values() for n in counts]
    enable_loads = len(nets.get(placed.pins["scan_en"]["net"], []))
    check(enable_loads <= 64, f"scan_en drives {enable_loads} pins without a buffer tree")
    print(f"scan: {len(lengths['clk_smp'])} chains in clk_smp, {len(lengths['clk_sys'])} in clk_sys, "
          f"{min(every)} to {max(every)} flops, scan_en port net has {enable_loads} pins")


def port_registers(placed, masters, port, nets_of):
    """The registers behind an input pin or before an output pin, through buffers and inverters alone."""
    nets = placed.nets()
    pin = placed.pins[port]

    def kind(component):
        master = placed.components[component]["master"]
        if "CLK" in masters[master]["pins"]:
            return "register"
        if BUFFER.match(master) or INVERTER.match(master):
            return "buffer"
        return "logic"

    registers = []
    if pin["direction"] == "INPUT":
        pending, seen = [pin["net"]], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, name in nets.get(net, []):
                if component == "PIN":
                    continue
                found = kind(component)
                if found == "register" and name == "D":
                    registers.append(component)
                elif found == "buffer":
                    pending += [nets_of[(component, output)] for output in ("X", "Y") if (component, output) in nets_of]
        return registers
    net = pin["net"]
    for depth in range(100):
        source = driver(net, nets, placed, masters)
        if source is None or source[0] == "PIN":
            break
        found = kind(source[0])
        if found == "register" and source[1] in ("Q", "Q_N"):
            registers.append(source[0])
            break
        if found != "buffer":
            break
        net = nets_of.get((source[0], "A"))
    return registers


def check_ports(placed, masters):
    nets_of = {}
    for net, members in placed.nets().items():
        for member in members:
            nets_of[member] = net
    groups = {name: [] for name in PORT_GROUPS}
    through_logic = []
    for port, pin in sorted(placed.pins.items()):
        if pin["use"] in ("POWER", "GROUND") or NOT_PORT_REGISTERS.match(port) or pin["x"] is None:
            continue
        group = next((name for name, pattern in PORT_GROUPS.items() if pattern.match(port)), None)
        if not check(group is not None, f"port {port} is in no port group"):
            continue
        registers = port_registers(placed, masters, port, nets_of)
        if not registers:
            check(port in THROUGH_LOGIC, f"port {port} has no port register: logic stands between it and every register")
            through_logic.append(port)
            continue
        check(port not in THROUGH_LOGIC, f"port {port}, listed as meeting logic first, has a port register")
        for register in registers:
            if not check(placed.components[register]["x"] is not None, f"port register {register} of {port} is not placed"):
                continue
            x0, y0, x1, y1 = box(placed.components[register], masters)
            distance = abs((x0 + x1) / 2 - pin["x"]) + abs((y0 + y1) / 2 - pin["y"])
            groups[group].append((distance, port, register))
            check(distance <= PORT_DISTANCE_UM, f"port register {register} of {port} stands {distance:.1f} um "
                  f"from its pin, over the {PORT_DISTANCE_UM:.0f} um limit")
    print(f"port registers: within {PORT_DISTANCE_UM:.0f} um of their pins (Manhattan, to the register's centre)")
    for name, found in groups.items():
        if not check(len(found) > 0, f"no port registers in the {name} group"):
            continue
        distance, port, register = max(found)
        ports = len({entry[1] for entry in found})
        print(f"  {name}: {len(found)} registers of {ports} ports, worst {distance:.1f} um ({register} of {port})")
    if through_logic:
        print(f"  without a port register, since logic comes first: {', '.join(through_logic)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default=RESULTS / "2_1_floorplan.def")
    parser.add_argument("--placed", default=RESULTS / "3_place.def")
    args = parser.parse_args()
    try:
        config = settings()
        masters = read_lef([PLATFORM / "lef/sky130_fd_sc_hd_merged.lef"],
                           sorted((ROOT / "build/flow/macros").glob("*.lef")))
        check(sum(m["block"] for m in masters.values()) == 2, "SRAM LEFs missing from build/flow/macros")
        floorplan = Def(args.floorplan)
        core = check_floorplan(floorplan, masters, config)
        placed = Def(args.placed)
        check(placed.die == floorplan.die, "the die changed after the floorplan")
        for name, component in placed.components.items():
            if component["master"] not in masters:
                raise Failed(f"{placed.path}: no LEF for {component['master']}")
        check_pins(placed, config)
        check_macros(placed, masters, core)
        check_grid(placed)
        check_scan(placed, masters)
        check_ports(placed, masters)
    except Failed as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_placed: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
