#!/usr/bin/env python3
import argparse
import glob
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)

# Cells that a scan path may pass: input pin, output pin, scan flops, inverts, chain element
THROUGH = [
    (re.compile(r"SDFH"), "SI", "QN", 1, True, True),
    (re.compile(r"DLL"), "D", "Q", 0, False, True),
    (re.compile(r"(BUF|HB)"), "A", "Y", 0, False, False),
    (re.compile(r"(CK)?INV"), "A", "Y", 0, True, False),
]


class TraceError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def statements(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                raise TraceError(f"statement not closed before endmodule: {' '.join(statement[:8])}")
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise TraceError(f"text after the last statement: {' '.join(statement[:8])}")


def expression(tokens, module):
    """Bit nets of one connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise TraceError(f"unclosed concatenation: {' '.join(tokens[:8])}")
        parts, depth, current = [], 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += token == "{"
            depth -= token == "}"
            current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in expression(part, module)]
    if re.fullmatch(r"\d+'[bB][01xXzZ]+", tokens[0]) and len(tokens) == 1:
        return [f"1'b{value}" for value in tokens[0].split("'")[1][1:]]
    if len(tokens) == 1:
        return module.bits(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{tokens[0]}[{tokens[2]}]"]
    raise TraceError(f"connection not understood: {' '.join(tokens)}")


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for statement in statements(text):
            head = statement[0] if statement else ""
            if head == "module":
                module = Module(statement[1])
                module.ports = [token for token in statement[2:] if token not in "(),"]
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                if statement and head not in ("`timescale",):
                    raise TraceError(f"{path}: statement outside a module: {' '.join(statement[:8])}")
            elif head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                span = None
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in (token for token in rest if token != ","):
                    if span:
                        module.ranges[name] = span
                    if head != "wire":
                        module.direction[name] = head
            elif head == "assign":
                equal = statement.index("=")
                left = expression(statement[1:equal], module)
                right = expression(statement[equal + 1:], module)
                if len(left) != len(right):
                    raise TraceError(f"{path}: assign of unequal widths: {' '.join(statement)}")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                instance(statement, module, path)
    return modules


def instance(statement, module, path):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise TraceError(f"{path}: statement not understood: {' '.join(statement[:8])}")
    master, name = statement[0], statement[1]
    pins = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise TraceError(f"{path}: connection of {name} not understood near {' '.join(body[position:position + 6])}")
        pin = body[position + 1]
        depth, end = 0, position + 2
        while True:
            depth += body[end] == "("
            depth -= body[end] == ")"
            if depth == 0:
                break
            end += 1
        pins[pin] = body[position + 3:end]
        position = end + 1
    module.instances[name] = (master, pins)


def connections(module, modules):
    """Every bit pin of every instance, keyed by its net."""
    loads = defaultdict(list)
    for name, (master, pins) in module.instances.items():
        for pin, tokens in pins.items():
            nets = expression(tokens, module)
            child = modules.get(master)
            if child and pin in child.ranges:
                pin_bits = child.bits(pin)
            elif len(nets) > 1:
                pin_bits = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            else:
                pin_bits = [pin]
            if len(pin_bits) != len(nets):
                raise TraceError(f"{module.name}: pin {pin} of {name} has {len(nets)} nets for {len(pin_bits)} bits")
            for pin_bit, net in zip(pin_bits, nets):
                loads[module.find(net)].append((name, pin_bit))
    return loads


# CHAIN TRACE
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.paths = {}

    def pin_net(self, module, instance, pin):
        master, pins = module.instances[instance]
        base, index = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", pin).groups()
        nets = expression(pins.get(base, []), module)
        if index is not None:
            child = self.modules.get(master)
            bits = child.bits(base) if child and base in child.ranges else \
                [f"{base}[{i}]" for i in range(len(nets) - 1, -1, -1)]
            nets = [net for bit, net in zip(bits, nets) if bit == pin]
        return module.find(nets[0]) if nets else None

    def step(self, module, net):
        """Scan loads behind net, through buffers and inverters, and the scan outputs that net reaches."""
        loads, outputs = self.loads[module.name]
        found, ports, seen = [], [], set()
        queue = [(net, False)]
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                ports.append((outputs[current], inverted))
            for name, pin in loads.get(current, []):
                master = module.instances[name][0]
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append((name, pin, inverted))
                    continue
                for pattern, input_pin, output_pin, _, inverts, element in THROUGH:
                    if not pattern.match(master) or pin != input_pin:
                        continue
                    if element:
                        found.append((name, pin, inverted))
                    else:
                        following = self.pin_net(module, name, output_pin)
                        if following:
                            queue.append((following, inverted ^ inverts))
        return found, ports

    def trace(self, module_name, port):
        """Follows a scan input port to the scan output it reaches: (output, flops, inverted)."""
        key = (module_name, port)
        if key in self.paths:
            return self.paths[key]
        module = self.modules[module_name]
        if module.name not in self.loads:
            outputs = {module.find(bit): bit for name, kind in module.direction.items()
                       if kind == "output" and name.startswith("scan_out") for bit in module.bits(name)}
            self.loads[module.name] = (connections(module, self.modules), outputs)
        net = module.find(port)
        flops, inverted, visited = 0, False, set()
        while True:
            found, ports = self.step(module, net)
            if ports:
                if len(ports) > 1:
                    raise TraceError(f"{module_name} {port}: net {net} reaches {len(ports)} output ports")
                end, through = ports[0]
                result = (end, flops, inverted ^ through)
                self.paths[key] = result
                return result
            if not found:
                raise TraceError(f"{module_name} {port}: breaks after {flops} flops at net {net}")
            if len(found) > 1:
                names = ", ".join(f"{name}.{pin}" for name, pin, _ in found[:4])
                raise TraceError(f"{module_name} {port}: forks after {flops} flops at net {net} into {names}")
            name, pin, through = found[0]
            inverted ^= through
            if name in visited:
                raise TraceError(f"{module_name} {port}: loops back to {name} after {flops} flops")
            visited.add(name)
            master = module.instances[name][0]
            if master in self.modules:
                end, count, inside = self.trace(master, pin)
                flops += count
                inverted ^= inside
                net = self.pin_net(module, name, end)
            else:
                for pattern, input_pin, output_pin, counted, inverts, _ in THROUGH:
                    if pattern.match(master) and pin == input_pin:
                        flops += counted
                        inverted ^= inverts
                        net = self.pin_net(module, name, output_pin)
                        break
            if net is None:
                raise TraceError(f"{module_name} {port}: output of {name} is open")


def scan_flops(modules, name):
    total = 0
    for master, _ in modules[name].instances.values():
        total += scan_flops(modules, master) if master in modules else master.startswith("SDFH")
    return total


# BENCH FILES
def write_bench(module, chains, args):
    high = set(args.high.split())
    lines = [f"  {module.name} dut ("]
    ports = []
    for port in module.ports:
        kind = module.direction.get(port)
        if port == args.clock:
            ports.append(f"    .{port}(clk)")
        elif port == "scan_in":
            ports.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            ports.append(f"    .{port}(scan_out)")
        elif kind == "input":
            value = "'1" if port in high else "'0"
            ports.append(f"    .{port}({value})")
        else:
            ports.append(f"    .{port}()")
    lines.append(",\n".join(ports))
    lines.append("  );")
    with open(f"{args.out}/scan_shift_dut.svh", "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # The simulator takes no unpacked array parameters, so the figures are returned by functions.
    lines = [f"localparam int CHAINS = {len(chains)};", f"localparam int LONGEST = {max(chain[1] for chain in chains)};", ""]
    for function, kind, column in (("length_of", "int", 1), ("inverted", "bit", 2)):
        lines.append(f"function automatic {kind} {function}(int chain);")
        lines.append("  case (chain)")
        lines += [f"    {chain[0]}: return {int(chain[column])};" for chain in chains]
        lines.append("    default: return 0;")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    with open(f"{args.out}/scan_shift_chains.svh", "w") as stream:
        stream.write("\n".join(lines))


# CELL MODELS
# The kit's models are written for its RVT cells, so each model is copied under the name of the flavour that
# the netlist uses. The project's own models take precedence.
def write_models(modules, args):
    own = {}
    for path in args.own_models.split():
        with open(path) as stream:
            text = stream.read()
        for name in re.findall(r"^module\s+(\w+)", text, re.M):
            own[name] = path
    kit = {}
    primitives = {}
    for path in sorted(glob.glob(f"{args.models}/*.v")):
        if path.endswith("dff.v"):
            continue
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^module\s+(\w+?)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            kit.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    used = {master for module in modules.values() for master, _ in module.instances.values()} - set(modules)
    missing = []
    copies = ["`timescale 1ns/10ps"] + list(primitives.values())
    for master in sorted(used):
        flavour = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", master)
        if master in own or master in args.macros.split():
            continue
        if not flavour or flavour.group(1) not in kit:
            missing.append(master)
            continue
        copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour.group(2)}", kit[flavour.group(1)], count=1))
    if missing:
        raise TraceError(f"no simulation model of {', '.join(missing)}")
    with open(f"{args.out}/scan_shift_cells.v", "w") as stream:
        stream.write("\n\n".join(copies) + "\n")
    with open(f"{args.out}/scan_shift_models.f", "w") as stream:
        stream.write("".join(f"{path}\n" for path in sorted(set(own.values()))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--high", default="", help="inputs held high in shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--own-models", default="", help="the project's own cell models")
    parser.add_argument("--macros", default="", help="masters with a model of their own")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = parse(args.netlists)
        if args.top not in modules:
            raise TraceError(f"module {args.top} is not in the netlists")
        top = modules[args.top]
        if "scan_in" not in top.ranges or len(top.bits("scan_out")) != len(top.bits("scan_in")):
            raise TraceError(f"{args.top} has no scan_in and scan_out buses of one width")
        count = len(top.bits("scan_in"))
        tracer = Tracer(modules)
        chains = []
        failures = 0
        for chain in range(count):
            try:
                end, flops, inverted = tracer.trace(args.top, f"scan_in[{chain}]")
            except TraceError as error:
                print(f"Chain {chain}: FAIL: {error}")
                failures += 1
                chains.append((chain, 0, False))
                continue
            if end != f"scan_out[{chain}]":
                print(f"Chain {chain}: FAIL: runs to {end} through {flops} flops")
                failures += 1
            else:
                print(f"Chain {chain}: {flops} flops, {'inverting' if inverted else 'not inverting'}")
            chains.append((chain, flops, inverted))
        total = scan_flops(modules, args.top)
        stitched = sum(chain[1] for chain in chains)
        print(f"Scan flops: {stitched} of {total} on the chains")
        if stitched != total:
            print(f"FAIL: {total - stitched} scan flops are on no chain")
            failures += 1
        if failures:
            return 1
        write_bench(top, chains, args)
        write_models(modules, args)
    except (TraceError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
