#!/usr/bin/env python3
"""Group the top's repair buffers into repeater chains and sort the chains by the nets that they carry.

Usage: repair_buffers.py --def DEF --netlist NETLIST --lef LEF [--lef LEF ...] [--pins PINS] [--out DIR]

PINS is the timer's report from repair_buffers.tcl (pin, direction, setup slack, arrival and slew in ps).
"""
import argparse
import collections
import gzip
import os
import re
import statistics
import sys

REPAIR_KINDS = [
    ("timing", r"^(rebuffer|split|gate_clone|clone)\d"),
    ("design", r"^(load_slew|max_length|wire|max_cap|fanout)\d"),
    ("hold", r"^hold\d"),
]
SRAM_MASTERS = r"^(fakeram|fakeregfile)"
TILE_MASTER = "qam_tile"
FANOUT_LOADS = 8
NEAR_UM = 10.0

CLASSES = [
    "band bus into tiles: window and pattern data",
    "band bus into tiles: commands and configuration",
    "band bus into tiles: rows, beats, valid and enable",
    "tile outputs into the top",
    "SRAM read data into logic",
    "logic into SRAM inputs",
    "ports",
    "scan enable tree",
    "fanout tree on a logic net",
    "logic path inside a unit",
    "logic path between units",
]


def fail(text):
    sys.exit(f"REPAIR BUFFERS FAIL: {text}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no such file: {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LEF

def read_lef(path, macros):
    macro = pin = None
    in_obs = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        word = fields[0]
        if word == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[fields[1]] = macro
            name = fields[1]
        elif macro is None:
            continue
        elif word == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif word == "PIN":
            pin = {"direction": None, "point": None}
            macro["pins"][fields[1]] = pin
        elif word == "OBS":
            in_obs = True
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = fields[1]
        elif word == "RECT" and pin is not None and not in_obs and pin["point"] is None:
            try:
                x1, y1, x2, y2 = (float(value) for value in fields[1:5])
            except ValueError:
                fail(f"{path}:{number}: unparsed RECT: {line.strip()}")
            pin["point"] = ((x1 + x2) / 2, (y1 + y2) / 2)
        elif word == "END" and len(fields) > 1:
            if pin is not None and fields[1] in macro["pins"]:
                pin = None
            elif fields[1] == name:
                macro = pin = None
                in_obs = False
        elif word == "END" and in_obs:
            in_obs = False


# DEF

def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"{path}: no {name} section")
        return match.group(1)

    components = {}
    place = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in section("COMPONENTS").split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(f"{path}: unparsed component: {statement.strip()[:80]}")
        name = fields[1].replace("\\", "")
        match = place.search(statement)
        if match:
            components[name] = (fields[2], int(match.group(1)) / scale, int(match.group(2)) / scale, match.group(3))
        else:
            components[name] = (fields[2], None, None, None)

    pins = {}
    for statement in section("PINS").split(";"):
        fields = statement.split()
        if not fields:
            continue
        match = place.search(statement)
        if fields[0] != "-" or not match:
            fail(f"{path}: unparsed pin: {statement.strip()[:80]}")
        pins[fields[1].replace("\\", "")] = (int(match.group(1)) / scale, int(match.group(2)) / scale)

    lengths = {}
    layer_lengths = collections.Counter()
    for statement in section("NETS").split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-":
            fail(f"{path}: unparsed net: {statement.strip()[:80]}")
        lengths[fields[1].replace("\\", "")] = wire_length(fields, scale, layer_lengths)
    return components, pins, lengths, layer_lengths


def wire_length(fields, scale, layer_lengths):
    total = 0.0
    index = 0
    layer = None
    last = None
    while index < len(fields):
        token = fields[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = fields[index + 1]
            last = None
            index += 2
            continue
        if token == "RECT":
            # A patch carries no length of its own.
            index = fields.index(")", index) + 1
            continue
        if token == "VIRTUAL" and last is not None:
            close = fields.index(")", index)
            values = fields[index + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            index = close + 1
            continue
        if token == "(" and layer is not None:
            close = fields.index(")", index)
            values = fields[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                step = (abs(x - last[0]) + abs(y - last[1])) / scale
                total += step
                layer_lengths[layer] += step
            last = (x, y)
            index = close + 1
            continue
        if token == "+" and index + 1 < len(fields) and fields[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = None
        index += 1
    return total


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|[.(){},;=]")


def read_netlist(path, macros):
    text = re.sub(r"//.*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    index = 0

    def name_at(position):
        token = tokens[position]
        return token[1:] if token.startswith("\\") else token

    def net_at(position):
        name = name_at(position)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] != "]":
                fail(f"{path}: part select in a connection near {name}")
            return f"{name}[{tokens[position + 2]}]", position + 4
        return name, position + 1

    while index < len(tokens):
        token = tokens[index]
        if token in ("module", "endmodule"):
            index = tokens.index(";", index) + 1 if token == "module" else index + 1
            continue
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", index)
            body = tokens[index + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            if token != "wire":
                for name in (item for item in body if item != ","):
                    name = name.lstrip("\\")
                    if width:
                        low, high = sorted(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = token
                    else:
                        ports[name] = token
            index = end + 1
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not handled")
        master = token
        name = name_at(index + 1)
        if tokens[index + 2] != "(":
            fail(f"{path}: unparsed statement at {master} {name}")
        index += 3
        connections = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                fail(f"{path}: unparsed connection in {name}: {tokens[index]}")
            pin = name_at(index + 1)
            index += 3
            nets = []
            if tokens[index] == "{":
                index += 1
                while tokens[index] != "}":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if re.match(r"\d+'", tokens[index]):
                        nets.append(None)
                        index += 1
                    else:
                        net, index = net_at(index)
                        nets.append(net)
                index += 1
            elif tokens[index] == ")":
                nets = []
            elif re.match(r"\d+'", tokens[index]):
                nets = [None]
                index += 1
            else:
                net, index = net_at(index)
                nets = [net]
            if tokens[index] != ")":
                fail(f"{path}: unparsed connection {name}.{pin}")
            index += 1
            if len(nets) == 1 and (master not in macros or pin in macros[master]["pins"]):
                connections[pin] = nets[0]
            elif nets:
                # A bus pin lists its bits from the most significant down.
                bits = sorted(int(key.split("[")[1][:-1]) for key in macros.get(master, {"pins": {}})["pins"]
                              if key.startswith(pin + "["))
                if len(bits) != len(nets):
                    fail(f"{path}: {name}.{pin} connects {len(nets)} bits, the LEF has {len(bits)}")
                for bit, net in zip(reversed(bits), nets):
                    connections[f"{pin}[{bit}]"] = net
        if tokens[index + 1] != ";":
            fail(f"{path}: no ; after instance {name}")
        index += 2
        instances[name] = (master, connections)
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances


# GEOMETRY

def pin_point(instance, pin, components, macros):
    master, x, y, orient = components[instance]
    if x is None:
        fail(f"instance {instance} is not placed")
    width, height = macros[master]["size"]
    point = macros[master]["pins"].get(pin, {}).get("point")
    if point is None or not re.match(SRAM_MASTERS + "|" + TILE_MASTER, master):
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2
    px, py = point
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    fail(f"macro {instance} has orientation {orient}, which is not handled")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# CHAINS

def repair_kind(name):
    return next((kind for kind, rule in REPAIR_KINDS if re.match(rule, name)), None)


def build(ports, instances, macros, components, port_points, pins):
    for name, (master, _) in instances.items():
        if master not in macros:
            fail(f"master {master} of {name} is in no LEF")
        if name not in components:
            fail(f"instance {name} is not in the DEF")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if net is None:
                continue
            direction = macros[master]["pins"].get(pin, {}).get("direction")
            if direction is None:
                fail(f"{master} has no pin {pin} in the LEF")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("PORT", port)
        elif direction == "output":
            loads[port].append(("PORT", port))

    repeaters = {}
    other_repair = collections.Counter()
    for name, (master, connections) in instances.items():
        kind = repair_kind(name)
        if kind is None:
            continue
        signal = [pin for pin in connections if macros[master]["pins"][pin]["direction"] in ("INPUT", "OUTPUT")]
        inputs = [pin for pin in signal if macros[master]["pins"][pin]["direction"] == "INPUT"]
        outputs = [pin for pin in signal if macros[master]["pins"][pin]["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            repeaters[name] = {"kind": kind, "master": master, "input": connections[inputs[0]],
                               "in_pin": inputs[0], "output": connections[outputs[0]], "out_pin": outputs[0]}
        else:
            other_repair[kind] += 1

    def point(item):
        instance, pin = item
        if instance == "PORT":
            if pin not in port_points:
                fail(f"port {pin} is not placed in the DEF")
            return port_points[pin]
        return pin_point(instance, pin, components, macros)

    chains = []
    owner = {}
    roots = {net for name, repeater in repeaters.items() for net in [repeater["input"]]
             if drivers.get(net, ("", ""))[0] not in repeaters}
    for root in sorted(roots):
        chain = {"net": root, "driver": drivers.get(root), "repeaters": [], "loads": [], "nets": [root], "depth": 0,
                 "paths": []}
        stack = [(root, 0, [])]
        while stack:
            net, depth, path = stack.pop()
            for load in loads.get(net, []):
                if load[0] in repeaters:
                    repeater = repeaters[load[0]]
                    if load[0] in owner:
                        fail(f"repeater {load[0]} is reached twice")
                    owner[load[0]] = chain
                    chain["repeaters"].append(load[0])
                    chain["nets"].append(repeater["output"])
                    stack.append((repeater["output"], depth + 1, path + [load[0]]))
                else:
                    chain["loads"].append(load)
                    chain["paths"].append((load, path))
                    chain["depth"] = max(chain["depth"], depth)
        chains.append(chain)
    missing = set(repeaters) - set(owner)
    if missing:
        fail(f"{len(missing)} repeaters belong to no chain, for example {sorted(missing)[0]}")

    for chain in chains:
        driver = chain["driver"]
        if driver is None:
            chain["origin"] = None
        else:
            chain["origin"] = point(driver)
        chain["load_points"] = [point(load) for load in chain["loads"]]
        chain["distance"] = max((distance(chain["origin"], item) for item in chain["load_points"]), default=0.0) \
            if chain["origin"] else 0.0
        chain["wire"] = sum(pins.get(net, 0.0) for net in chain["nets"])
    return chains, repeaters, drivers, loads, other_repair, point


# UNITS

def unit_of_name(name):
    if not name.startswith("u_"):
        return None
    head = name.split(".")[0].split("/")[0]
    return re.sub(r"^(u_tile_\d+)_\d+$", r"\1", head)


def unit_finder(instances, drivers, loads, repeaters):
    neighbours = collections.defaultdict(dict)
    for name, (_, connections) in instances.items():
        for net in connections.values():
            if net is not None:
                neighbours[name][net] = True
    cache = {}

    def find(start):
        if start in cache:
            return cache[start]
        own = unit_of_name(start)
        if own:
            cache[start] = own
            return own
        seen = {start}
        frontier = [start]
        for _ in range(12):
            found = collections.Counter()
            following = []
            for name in frontier:
                for net in neighbours[name]:
                    members = [drivers.get(net, ("PORT", None))] + loads.get(net, [])
                    if len(members) > 64:
                        continue
                    for member, _ in members:
                        if member == "PORT" or member in seen:
                            continue
                        seen.add(member)
                        unit = unit_of_name(member)
                        if unit:
                            found[unit] += 1
                        else:
                            following.append(member)
            if found:
                cache[start] = found.most_common(1)[0][0]
                return cache[start]
            frontier = following
        cache[start] = "unknown"
        return "unknown"

    return find


def classify(chain, instances, unit):
    driver = chain["driver"]
    driver_master = instances[driver[0]][0] if driver and driver[0] != "PORT" else None
    tile_pins = [pin for instance, pin in chain["loads"] if instance != "PORT" and instances[instance][0] == TILE_MASTER]
    sram_pins = [pin for instance, pin in chain["loads"]
                 if instance != "PORT" and re.match(SRAM_MASTERS, instances[instance][0])]
    if driver and driver[0].startswith("scan_en_port_buffer"):
        return CLASSES[7]
    if driver_master == TILE_MASTER:
        return CLASSES[3]
    if driver_master and re.match(SRAM_MASTERS, driver_master):
        return CLASSES[4]
    if tile_pins:
        if any(re.match(r"(win0_data|win1_data|pat_data)\[", pin) for pin in tile_pins):
            return CLASSES[0]
        if any(re.match(r"(cmd|cfg)", pin) for pin in tile_pins):
            return CLASSES[1]
        return CLASSES[2]
    if sram_pins:
        return CLASSES[5]
    if driver is None or driver[0] == "PORT" or any(instance == "PORT" for instance, _ in chain["loads"]):
        return CLASSES[6]
    if len(chain["loads"]) >= FANOUT_LOADS:
        return CLASSES[8]
    units = {unit(instance) for instance, _ in chain["loads"]}
    return CLASSES[9] if units == {unit(driver[0])} else CLASSES[10]


def describe_end(item, instances, unit):
    instance, pin = item
    if instance == "PORT":
        return f"port {pin}"
    master = instances[instance][0]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if master == TILE_MASTER:
        return f"{instance}/{bus}"
    if re.match(SRAM_MASTERS, master):
        return f"{unit(instance)} SRAM {bus}"
    return f"{unit(instance)} {master.split('_')[0]}"


# TIMING

def read_pins(path):
    timing = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line: {line}")
        values = [None if value == "none" else float(value) for value in fields[2:]]
        timing[fields[0].replace("\\", "")] = {"direction": fields[1], "slack": values[0], "arrival": values[1],
                                                "slew": values[2]}
    if not timing:
        fail(f"{path}: no pins")
    return timing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--out", default=".")
    arguments = parser.parse_args()

    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    components, port_points, lengths, layer_lengths = read_def(arguments.def_path)
    ports, instances = read_netlist(arguments.netlist, macros)
    timing = read_pins(arguments.pins) if arguments.pins else {}
    chains, repeaters, drivers, loads, other_repair, point = build(ports, instances, macros, components,
                                                                   port_points, lengths)
    unit = unit_finder(instances, drivers, loads, repeaters)

    def pin_timing(instance, pin, key):
        entry = timing.get(f"{instance}/{pin}")
        return entry[key] if entry else None

    # CHAIN TABLE
    os.makedirs(arguments.out, exist_ok=True)
    rows = []
    for chain in chains:
        counts = collections.Counter(repeaters[name]["kind"] for name in chain["repeaters"])
        if counts["timing"] == 0:
            chain["class"] = None
            continue
        chain["class"] = classify(chain, instances, unit)
        chain["counts"] = counts
        slacks = [pin_timing(name, repeaters[name]["out_pin"], "slack") for name in chain["repeaters"]]
        slacks = [value for value in slacks if value is not None]
        chain["slack"] = min(slacks) if slacks else None
        far = max(range(len(chain["loads"])), key=lambda index: distance(chain["origin"], chain["load_points"][index])) \
            if chain["origin"] and chain["loads"] else None
        chain["far"] = far
        chain["delay"] = None
        if far is not None and chain["driver"][0] != "PORT":
            start = pin_timing(*chain["driver"], "arrival")
            load = chain["loads"][far]
            end = pin_timing(*load, "arrival") if load[0] != "PORT" else None
            if start is not None and end is not None:
                chain["delay"] = end - start
        far_path = chain["paths"][far][1] if far is not None else []
        chain["far_repeaters"] = len(far_path)
        load_names = collections.Counter(describe_end(load, instances, unit) for load in chain["loads"])
        driver = chain["driver"]
        driver_text = "undriven" if driver is None else \
            (f"port {driver[1]}" if driver[0] == "PORT" else f"{driver[0]}/{driver[1]} ({describe_end(driver, instances, unit)})")
        rows.append((chain["class"], chain["net"], driver_text, len(chain["loads"]),
                     "; ".join(f"{name} x{count}" for name, count in load_names.most_common(4)),
                     chain["distance"], chain["wire"], counts["timing"], counts["design"], counts["hold"],
                     chain["depth"], chain["far_repeaters"], chain["slack"], chain["delay"]))
    with open(os.path.join(arguments.out, "chains.tsv"), "w") as handle:
        handle.write("class\troot net\tdriver\tloads\tload kinds\tdistance um\twire um\ttiming repair\t"
                     "design repair\thold\tdepth\trepeaters to farthest load\tworst slack ps\tdelay to farthest ps\n")
        for row in sorted(rows, key=lambda row: (CLASSES.index(row[0]), -row[5])):
            handle.write("\t".join("" if value is None else (f"{value:.1f}" if isinstance(value, float) else str(value))
                                   for value in row) + "\n")

    # CLASS TABLE
    kept = [chain for chain in chains if chain["class"]]
    total_timing = sum(1 for repeater in repeaters.values() if repeater["kind"] == "timing")
    print(f"repeaters: {len(repeaters)} ({collections.Counter(r['kind'] for r in repeaters.values())}), "
          f"repair-named cells that are not buffers: {dict(other_repair)}")
    print(f"chains: {len(chains)}, with timing repair: {len(kept)}, timing-repair buffers: {total_timing}")
    print()
    header = f"{'class':52s} {'chains':>6s} {'timing':>7s} {'design':>6s} {'hold':>5s} {'loads':>6s} " \
             f"{'dist med':>8s} {'dist max':>8s} {'per 100um':>9s} {'slack min':>9s} {'slack med':>9s}"
    print(header)
    for name in CLASSES:
        members = [chain for chain in kept if chain["class"] == name]
        if not members:
            print(f"{name:52s} {0:6d}")
            continue
        buffers = sum(chain["counts"]["timing"] for chain in members)
        span = sum(chain["distance"] for chain in members)
        slacks = [chain["slack"] for chain in members if chain["slack"] is not None]
        print(f"{name:52s} {len(members):6d} {buffers:7d} {sum(c['counts']['design'] for c in members):6d} "
              f"{sum(c['counts']['hold'] for c in members):5d} {sum(len(c['loads']) for c in members):6d} "
              f"{statistics.median(c['distance'] for c in members):8.1f} {max(c['distance'] for c in members):8.1f} "
              f"{100.0 * buffers / span if span else 0.0:9.2f} "
              f"{min(slacks) if slacks else float('nan'):9.1f} {statistics.median(slacks) if slacks else float('nan'):9.1f}")
    print(f"{'total':52s} {len(kept):6d} {sum(c['counts']['timing'] for c in kept):7d}")

    # MASTERS BY CLASS
    print()
    for name in CLASSES:
        masters = collections.Counter(re.sub(r"_ASAP7.*", "", repeaters[repeater]["master"])
                                      for chain in kept if chain["class"] == name for repeater in chain["repeaters"]
                                      if repeaters[repeater]["kind"] == "timing")
        print(f"{name:52s} {', '.join(f'{m} {c}' for m, c in masters.most_common(5))}")

    # BAND BUS SPACING
    print()
    band = [chain for chain in kept if chain["class"].startswith("band bus")]
    for label, members in (("band buses", band),
                           ("band buses, data", [c for c in band if c["class"] == CLASSES[0]])):
        if not members:
            continue
        wire = sum(chain["wire"] for chain in members)
        span = sum(chain["distance"] for chain in members)
        on_path = sum(chain["far_repeaters"] for chain in members)
        delays = [chain["delay"] / chain["distance"] for chain in members if chain["delay"] and chain["distance"] > 20]
        print(f"{label}: {len(members)} chains, {sum(c['counts']['timing'] for c in members)} timing-repair buffers, "
              f"routed wire {wire:.0f} um, driver to farthest load {span:.0f} um, "
              f"repeaters on the farthest path {on_path} ({100.0 * on_path / span:.2f} per 100 um), "
              f"median delay to farthest load {statistics.median(delays) if delays else float('nan'):.2f} ps/um")
        for spacing in (60, 80, 100, 120):
            planned = sum(int(chain["wire"] // spacing) for chain in members)
            print(f"  planned repeaters at one per {spacing} um of routed wire: {planned}")

    # SMALL CHECKS
    pairs = 0
    paired = set()
    for name, repeater in repeaters.items():
        if repeater["kind"] != "timing" or name in paired or not repeater["master"].startswith("INV"):
            continue
        following = loads.get(repeater["output"], [])
        if len(following) == 1 and following[0][0] in repeaters and following[0][0] not in paired \
                and repeaters[following[0][0]]["master"].startswith("INV"):
            pairs += 1
            paired.update((name, following[0][0]))
    near = near_alone = 0
    for name, repeater in repeaters.items():
        if repeater["kind"] != "timing":
            continue
        following = loads.get(repeater["output"], [])
        if len(following) != 1:
            continue
        here = pin_point(name, repeater["out_pin"], components, macros)
        if distance(here, point(following[0])) < NEAR_UM:
            near += 1
            if len(loads.get(repeater["input"], [])) == 1:
                near_alone += 1
    masters = collections.Counter(re.sub(r"_ASAP7.*", "", r["master"]) for r in repeaters.values() if r["kind"] == "timing")
    print()
    print(f"inverter pairs with nothing between them: {pairs} pairs ({len(paired)} timing-repair inverters)")
    print(f"timing-repair buffers that drive one load under {NEAR_UM:.0f} um away: {near}, "
          f"of which {near_alone} are also the only load of their input net")
    print(f"timing-repair masters: {', '.join(f'{m} {c}' for m, c in masters.most_common(10))}")
    print(f"routed wire by layer (um): {', '.join(f'{k} {v:.0f}' for k, v in sorted(layer_lengths.items()))}")


if __name__ == "__main__":
    main()
