#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
import threading
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}
BUFFER = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d$")
KIT_CELL = re.compile(r"^(.*?)(x\d+(p\d+)?|xp\d+)(f)?_ASAP7_75t_(L|R|SL)$")


# LIBRARY PINS

def read_lef_pins(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                    elif words[1].startswith("INPUT"):
                        inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs, inputs


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def family(master):
    match = KIT_CELL.match(master)
    if not match:
        return None
    return match.group(1)


def tie_value(master):
    for name, value in TIE.items():
        if master.startswith(name):
            return value
    return None


# NETLIST

TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[A-Za-z_][A-Za-z0-9_$]*|[()\[\].,;:{}]|\S")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, outputs, inputs):
        self.path = path
        self.cells = {}                 # instance -> master
        self.pins = defaultdict(dict)   # instance -> pin -> net
        self.driver = {}                # net -> (instance, pin) or ("", port)
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.in_ports = set()
        self.out_ports = set()
        self.outputs = outputs
        self.inputs = inputs
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        widths = {}
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire", "inout"):
                rest = tokens[1:]
                low = high = None
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    net = name_of(token)
                    bits = [net] if high is None else [f"{net}[{i}]" for i in range(min(low, high), max(low, high) + 1)]
                    widths[net] = bits
                    if head == "input":
                        self.in_ports.update(bits)
                    elif head == "output":
                        self.out_ports.update(bits)
                continue
            if head in ("module", "endmodule") or head.startswith("endmodule"):
                continue
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {' '.join(tokens[:8])}")
            if len(tokens) < 3 or tokens[2] != "(":
                continue
            master, instance = tokens[0], name_of(tokens[1])
            self.cells[instance] = master
            index = 3
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    depth = 0
                    net_tokens = []
                    index += 2
                    while index < len(tokens):
                        token = tokens[index]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        net_tokens.append(token)
                        index += 1
                    bits = self.net_bits(net_tokens, widths)
                    if len(bits) == 1:
                        self.pins[instance][pin] = bits[0]
                    else:
                        for position, net in enumerate(reversed(bits)):
                            self.pins[instance][f"{pin}[{position}]"] = net
                index += 1
        for port in self.in_ports:
            self.driver[port] = ("", port)
        for instance, master in self.cells.items():
            outs = self.outputs.get(master)
            if outs is None and master not in self.inputs:
                raise SystemExit(f"{path}: no LEF pins for {master} ({instance})")
            for pin, net in self.pins[instance].items():
                if pin in outs:
                    if net in self.driver and self.driver[net] != (instance, pin):
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    @staticmethod
    def net_bits(tokens, widths):
        if tokens and tokens[0] == "{":
            tokens = tokens[1:-1]
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ",":
                index += 1
                continue
            if re.match(r"\d+'[bh]", token):
                width, value = token.split("'")
                number = int(value[1:], 2 if value[0] == "b" else 16)
                bits += [f"const{(number >> i) & 1}" for i in reversed(range(int(width)))]
                index += 1
                continue
            net = name_of(token)
            if index + 3 < len(tokens) + 1 and index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] != "]":
                    raise SystemExit(f"unhandled part select: {' '.join(tokens[index:index + 6])}")
                bits.append(f"{net}[{tokens[index + 2]}]")
                index += 4
                continue
            declared = widths.get(net, [net])
            bits += list(reversed(declared)) if len(declared) > 1 else declared
            index += 1
        return bits

    def is_start(self, instance):
        master = self.cells[instance]
        return family(master) is None or SEQUENTIAL.match(master) is not None

    def endpoints(self):
        points = {}
        for instance, master in self.cells.items():
            if not self.is_start(instance):
                continue
            for pin, net in self.pins[instance].items():
                if pin not in self.outputs.get(master, ()):
                    points[(instance, pin)] = net
        for port in self.out_ports:
            points[("", port)] = port
        return points


# SIGNATURES
# A signature is an integer, shared between netlists, for a cone's structure with registers, macros and
# ports as its named leaves. Buffers are transparent.

class Signatures:
    def __init__(self):
        self.ids = {}
        self.inverted = {}      # signature of an inverter's output -> signature of its input

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def of_netlist(self, netlist):
        memo = {}
        on_path = set()

        def net_signature(net):
            if net in memo:
                return memo[net]
            if net in on_path:
                raise SystemExit(f"{netlist.path}: combinational loop through {net}")
            on_path.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                key = ("undriven", net)
            elif driver[0] == "":
                key = ("port", driver[1])
            else:
                instance, pin = driver
                master = netlist.cells[instance]
                tie = tie_value(master)
                if tie is not None:
                    key = ("const", tie)
                elif netlist.is_start(instance):
                    key = ("start", instance, pin)
                elif BUFFER.match(master):
                    (input_net,) = [n for p, n in netlist.pins[instance].items() if p != pin]
                    on_path.discard(net)
                    memo[net] = net_signature(input_net)
                    return memo[net]
                else:
                    cell = family(master)
                    children = [(p, net_signature(n)) for p, n in sorted(netlist.pins[instance].items())
                                if p not in netlist.outputs[master]]
                    if SYMMETRIC.match(cell):
                        children = sorted(c for _, c in children)
                    key = ("gate", cell, pin, tuple(children))
                    if cell == "INV" and children[0][1] in self.inverted:
                        on_path.discard(net)
                        memo[net] = self.inverted[children[0][1]]
                        return memo[net]
            on_path.discard(net)
            memo[net] = self.intern(key)
            if key[0] == "gate" and key[1] == "INV":
                self.inverted[memo[net]] = key[3][0][1]
            return memo[net]

        return net_signature, memo


# RANDOM SIMULATION
# Both netlists see the same random values at registers, macros and ports, so an endpoint whose values
# differ has changed its function. Equal values are no proof, and the patched layout is proved against
# the new RTL afterwards.

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def random_vector(key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(PATTERNS // 8), "little")


def simulate(netlist, functions):
    memo = {}

    def value(net):
        if net in memo:
            return memo[net]
        if net in ("const0", "const1"):
            return 0 if net == "const0" else MASK
        driver = netlist.driver.get(net)
        if driver is None:
            result = 0
        elif driver[0] == "":
            result = random_vector(("port", driver[1]))
        else:
            instance, pin = driver
            master = netlist.cells[instance]
            tie = tie_value(master)
            if tie is not None:
                result = MASK if tie else 0
            elif netlist.is_start(instance):
                result = random_vector(("start", instance, pin))
            else:
                function = functions.get((master, pin))
                if function is None:
                    raise SystemExit(f"no Liberty function for {master}/{pin}")
                inputs = {p: value(n) for p, n in netlist.pins[instance].items() if p not in netlist.outputs[master]}
                result = eval(function, {}, inputs) & MASK
        memo[net] = result
        return result

    return value, memo


# PATCH

def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(i) for i in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, inputs = read_lef_pins(args.lef)
    old = Netlist(args.old, outputs, inputs)
    new = Netlist(args.new, outputs, inputs)
    routed = Netlist(args.routed, outputs, inputs)
    signatures = Signatures()
    old_signature, _ = signatures.of_netlist(old)
    new_signature, _ = signatures.of_netlist(new)

    # changed endpoints
    old_points = old.endpoints()
    new_points = new.endpoints()
    only_new = sorted(set(new_points) - set(old_points))
    only_old = sorted(set(old_points) - set(new_points))
    if only_new or only_old:
        for point in only_new:
            print(f"endpoint only in the new netlist: {point[0]}/{point[1]}")
        for point in only_old:
            print(f"endpoint only in the old netlist: {point[0]}/{point[1]}")
        raise SystemExit("the netlists differ in registers, macros or ports, which this patch does not handle")
    functions = read_liberty_functions(args.liberty)
    old_value, old_values = simulate(old, functions)
    new_value, _ = simulate(new, functions)
    differing = [point for point in new_points
                 if new_signature(new_points[point]) != old_signature(old_points[point])]
    changed = sorted(point for point in differing if new_value(new_points[point]) != old_value(old_points[point]))
    print(f"endpoints of another structure: {len(differing)}, of another function: {len(changed)}")
    for point in old_points:
        old_signature(old_points[point])
        old_value(old_points[point])

    # reusable nets of the routed database
    # A net is reused only where its cone in the routed netlist has the new cone's structure, buffers and
    # inverter pairs aside, since repair can restructure a gate's inputs and keep its name.
    routed_signature, routed_memo = signatures.of_netlist(routed)
    for point, net in routed.endpoints().items():
        routed_signature(net)
    reusable = {}
    for net, signature in routed_memo.items():
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "" or signature in reusable:
            continue
        instance, pin = driver
        master = routed.cells[instance]
        if BUFFER.match(master) or tie_value(master) is not None:
            continue
        reusable[signature] = (instance, pin)

    # copied cones
    cells = []
    connections = []
    made = {}
    counter = {"cell": 0, "net": 0}

    copies = {}

    def copy(instance):
        if instance in copies:
            return copies[instance]
        master = new.cells[instance]
        name = f"{args.prefix}{counter['cell']}"
        counter["cell"] += 1
        cells.append((name, master, instance))
        nets = {}
        for pin in sorted(outputs[master]):
            if pin in new.pins[instance]:
                nets[pin] = f"{args.prefix}net_{counter['net']}"
                counter["net"] += 1
        copies[instance] = nets
        for input_pin, input_net in sorted(new.pins[instance].items()):
            if input_pin not in outputs[master]:
                connections.append((name, input_pin) + reference(input_net))
        for pin, net in nets.items():
            connections.append((name, pin, "new", net))
        return nets

    def reference(net):
        if net in made:
            return made[net]
        driver = new.driver.get(net)
        if net in ("const0", "const1"):
            return ("const", net[-1])
        if driver is None:
            raise SystemExit(f"{args.new}: net {net} has no driver")
        if driver[0] == "":
            result = ("port", driver[1])
        else:
            instance, pin = driver
            master = new.cells[instance]
            signature = new_signature(net)
            if BUFFER.match(master) and not new.is_start(instance):
                (input_net,) = [n for p, n in new.pins[instance].items() if p != pin]
                result = reference(input_net)
            elif new.is_start(instance):
                if instance not in routed.cells:
                    raise SystemExit(f"register {instance} is not in the routed database")
                result = ("pin", instance, pin)
            elif signature in reusable:
                result = ("pin",) + reusable[signature]
            else:
                result = ("new", copy(instance)[pin])
        made[net] = result
        return result

    endpoints = []
    for instance, pin in changed:
        if instance == "":
            raise SystemExit(f"output port {pin} changed, which this patch does not handle")
        target = reference(new_points[(instance, pin)])
        endpoints.append((instance, pin) + target)

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {args.old}, {args.new} and {args.routed}\n")
        out.write("set eco_cells " + tcl_list([(c[0], c[1]) for c in cells]) + "\n")
        out.write("set eco_connections " + tcl_list(connections) + "\n")
        out.write("set eco_endpoints " + tcl_list(endpoints) + "\n")

    print(f"endpoints: {len(new_points)}, changed: {len(changed)}")
    for instance, pin in changed:
        print(f"changed endpoint {instance}/{pin}")
    print(f"cells copied: {len(cells)}")
    for name, master, source in cells:
        print(f"copied {name} {master} from {source}")
    reused = sorted({c[3:] for c in connections if c[2] == "pin"} | {e[3:] for e in endpoints if e[2] == "pin"})
    print(f"existing nets reused: {len(reused)}")


if __name__ == "__main__":
    # The cones are walked recursively, and an adder chain is deep.
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
