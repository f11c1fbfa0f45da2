#!/usr/bin/env python3
"""Sets the release's power estimate beside the gate-level estimate and sign-off's power, by component, kind of
cell, unit and net, for one tile copy and the top's own cells at one corner."""
import argparse
import glob
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_cells import read_cells  # noqa: E402

SRAM_CELLS = ("fakeram7_64x256", "fakeregfile_128x64")
TILE_MODULE = "qam_tile"
TOP_MODULE = "qam_top"
VOLTAGE = {"ss": 0.63, "tt": 0.70}
PERIOD_S = 1e-9

KINDS = ("flops", "clock gates", "clock tree buffers", "other buffers and inverters", "adders, XOR and XNOR",
         "AO, OA and mux-like", "other logic")
COMPONENTS = ("internal", "switching", "leakage")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")
PHYSICAL = ("DECAP", "FILLER", "TAPCELL")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?([^;]+);", re.M)


class TraceError(Exception):
    pass


# TIMER RUN
def cell_libs(library, corner):
    found = []
    for vt in ("LVT", "SLVT", "RVT"):
        found += sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*")))
    if not found:
        raise TraceError(f"no {corner} Liberty in {library}")
    return found


def run_timer(arguments, library):
    inputs = [arguments.top_netlist, arguments.tile_netlist, arguments.top_spef, arguments.tile_spef,
              arguments.top_sdc, arguments.release_activity, arguments.saif]
    for name in inputs:
        if not os.path.isfile(name):
            raise TraceError(f"missing input {name}")
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS_SS": " ".join(cell_libs(library, "SS")),
        "POWER_LIBS_TT": " ".join(cell_libs(library, "TT")),
        "POWER_MACRO_LIBS": " ".join(os.path.join(library, f"{master}.lib") for master in SRAM_CELLS),
        "POWER_TOP_NETLIST": arguments.top_netlist,
        "POWER_TILE_NETLIST": arguments.tile_netlist,
        "POWER_TOP_SPEF": arguments.top_spef,
        "POWER_TILE_SPEF": arguments.tile_spef,
        "POWER_SDC": arguments.top_sdc,
        "POWER_SRAM_CELLS": " ".join(SRAM_CELLS),
        "POWER_BLOCK_CELLS": "",
        "POWER_CLOCK_GATE_CELLS": "ICG*",
        "POWER_TOP_MODULE": TOP_MODULE,
        "POWER_TILE_MODULE": TILE_MODULE,
        "POWER_ACTIVITY": arguments.release_activity,
        "TRACE_SAIF": arguments.saif,
        "TRACE_SCOPE": arguments.scope,
        "TRACE_CORNER": arguments.corner,
        "TRACE_REGIONS": f"{arguments.tile} top",
        "TRACE_OUT": arguments.out,
    })
    for name in dump_files(arguments):
        if os.path.exists(name):
            os.remove(name)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_trace.tcl")
    log = os.path.join(arguments.out, "trace.log")
    with open(log, "w") as stream:
        status = subprocess.run(arguments.tool.split() + ["-no_init", "-exit", script], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    errors = [line.strip() for line in text.splitlines() if re.match(r"\[?ERROR|Error:", line)]
    if status != 0 or errors:
        raise TraceError(f"timer run failed (exit {status}{', ' + errors[0] if errors else ''}), see {log}")
    for line in text.splitlines():
        if line.startswith("trace:"):
            print(line)


def dump_files(arguments):
    return [os.path.join(arguments.out, f"{label}.{region}.{kind}.tsv")
            for label in ("release", "gate") for region in (arguments.tile, "top")
            for kind in ("instances", "pins")]


# TABLES
def read_table(path, prefix=""):
    if not os.path.isfile(path):
        raise TraceError(f"missing table {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise TraceError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise TraceError(f"{path} line {number}: {line.strip()}")
            name = fields[0].replace("\\", "")
            if prefix:
                if not name.startswith(prefix):
                    raise TraceError(f"{path} line {number}: {name} is not under {prefix}")
                name = name[len(prefix):]
            try:
                values = tuple(float(value) for value in fields[2:5])
            except ValueError:
                raise TraceError(f"{path} line {number}: {line.strip()}") from None
            if not all(math.isfinite(value) for value in values):
                raise TraceError(f"{path} line {number}: {line.strip()}")
            rows[name] = (fields[1], values)
    if not rows:
        raise TraceError(f"{path}: no instances")
    return rows


def read_pins(path, prefix):
    pins = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["pin", "net", "density_per_s", "duty", "origin", "capacitance_f"]:
            raise TraceError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, net, density, duty, origin, capacitance = fields
                pins[pin.replace("\\", "")[len(prefix):]] = (net.replace("\\", "")[len(prefix):], float(density),
                                                            float(duty), origin, float(capacitance))
            except ValueError:
                raise TraceError(f"{path} line {number}: {line.strip()}") from None
    if not pins:
        raise TraceError(f"{path}: no pins")
    return pins


def base(master):
    return master.split("_ASAP7")[0]


def is_standard(master):
    return "_ASAP7_75t_" in master


def kind_of(name, master):
    cell = base(master)
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(SEQUENTIAL):
        return "flops"
    if cell.startswith(("BUF", "INV", "HB", "CKINV")):
        if name.startswith(("clkbuf_", "clkload", "clk_")):
            return "clock tree buffers"
        return "other buffers and inverters"
    if cell.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
        return "adders, XOR and XNOR"
    if re.match(r"(A|O)\d*(A|O|I)", cell):
        return "AO, OA and mux-like"
    return "other logic"


# NETLIST
def read_netlist(path, module):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise TraceError(f"no module {module} in {path}")
    body = match.group(1)
    ports = {"input": set(), "output": set(), "inout": set()}
    for direction, names in DECLARATION.findall(body):
        ports[direction].update(name.strip().lstrip("\\") for name in names.split(","))
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "assign", "(")):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            for part in net.strip("{}").split(","):
                part = part.strip().replace("\\", "")
                if part and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", part):
                    pins.setdefault(pin, []).append(part)
        instances[name.replace("\\", "")] = (master, pins)
    if not instances:
        raise TraceError(f"no instances in {path}")
    return instances, ports


def pin_directions(libraries, masters):
    cells = read_cells(libraries, set(masters))
    directions = {}
    for master in masters:
        if master not in cells and not base(master).startswith(PHYSICAL):
            raise TraceError(f"no Liberty pins for {master}")
        directions[master] = {pin: values["direction"] for pin, values in cells.get(master, {}).items()}
    return directions


def macro_directions(path):
    # The SRAM views declare their data and address pins as buses, which the cell reader does not follow.
    directions = {}
    group = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                group = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and group:
                directions[group] = match.group(1)
                group = None
    if "output" not in directions.values():
        raise TraceError(f"no output pin in {path}")
    return directions


def named_unit(name, own):
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return own


def attribute_units(instances, outputs, directions, own):
    # A sequential cell or macro belongs to the unit in its name. A combinational cell takes the unit that most of
    # the sequential endpoints of its output cone belong to, each load sharing its driver's vote equally.
    loads = defaultdict(list)
    drives = defaultdict(list)
    for name, (master, pins) in instances.items():
        known = directions.get(master)
        for pin, nets in pins.items():
            output = known is not None and known.get(pin) == "output"
            for net in nets:
                (drives if output else loads)[net].append(name)
    endpoint = {}
    for name, (master, _) in instances.items():
        if not is_standard(master):
            endpoint[name] = "tile inputs" if master == TILE_MODULE else named_unit(name, own)
        elif base(master).startswith(SEQUENTIAL):
            endpoint[name] = named_unit(name, own)
    votes = {}

    def vote(name):
        if name in endpoint:
            return Counter({endpoint[name]: 1.0})
        if name in votes:
            return votes[name]
        votes[name] = Counter()
        total = Counter()
        count = 0
        for net in (net for nets in instances[name][1].values() for net in nets
                    if name in drives.get(net, ())):
            for load in loads.get(net, ()):
                total.update(vote(load))
                count += 1
            if net in outputs or net.split("[")[0] in outputs:
                total.update({"output ports": 1.0})
                count += 1
        votes[name] = Counter({unit: weight / count for unit, weight in total.items()}) if count else Counter()
        return votes[name]

    sys.setrecursionlimit(100000)
    units = {}
    for name in instances:
        ballot = vote(name)
        units[name] = max(sorted(ballot), key=ballot.get) if ballot else "no load"
    return units


# REPORT
def milliwatts(value):
    return f"{value * 1e3:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def sums(table, names, key):
    result = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name in names:
        _, values = table[name]
        for index, value in enumerate(values):
            result[key(name)][index] += value
    return result


def compare(level, release, gate, signoff, units, top_nets):
    names = sorted(name for name, (master, _) in release.items() if is_standard(master)
                   and not base(master).startswith(PHYSICAL))
    for label, table in (("gate-level", gate), ("sign-off", signoff)):
        missing = [name for name in names if name not in table]
        if missing:
            raise TraceError(f"{level}: {len(missing)} cells missing from the {label} table, such as {missing[0]}")
    extra = [name for name, (master, values) in signoff.items() if name not in release and any(values)
             and is_standard(master)]
    if extra:
        raise TraceError(f"{level}: {len(extra)} powered cells only in sign-off's table, such as {extra[0]}")
    methods = (("release", release), ("gate level", gate), ("sign-off", signoff))
    lines = [f"{level}: {len(names)} standard cells", ""]

    totals = [sums(table, names, lambda name: "all")["all"] for _, table in methods]
    rows = [[component] + [milliwatts(total[index]) for total in totals] for index, component in
            enumerate(COMPONENTS)]
    rows.append(["total"] + [milliwatts(sum(total)) for total in totals])
    lines += rst_table(["Component (mW)", "Release", "Gate level", "Sign-off"], rows) + [""]

    for title, key, order in (("Kind of cell", lambda name: kind_of(name, release[name][0]), KINDS),
                              ("Unit", lambda name: units[name], None)):
        grouped = [sums(table, names, key) for _, table in methods]
        count = Counter(key(name) for name in names)
        groups = order or sorted(count, key=lambda group: -sum(grouped[0][group]))
        rows = []
        for group in groups:
            if not count[group]:
                continue
            release_sw, gate_sw = grouped[0][group][1], grouped[1][group][1]
            rows.append([group, count[group]] + [milliwatts(sum(values[group])) for values in grouped]
                        + [milliwatts(release_sw), milliwatts(gate_sw), milliwatts(grouped[2][group][1])])
        lines += rst_table([title, "Cells", "Release", "Gate level", "Sign-off", "Release sw.", "Gate sw.",
                            "Sign-off sw."], rows) + [""]

    rows = []
    for pin, net, master, unit, old, new, capacitance, loads, old_power, new_power in top_nets:
        rows.append([net, f"{base(master)}", unit, loads, f"{capacitance * 1e15:.2f}", f"{old:.3f}",
                     f"{new:.3f}", f"{(old_power - new_power) * 1e6:.2f}"])
    lines += rst_table(["Net", "Driver", "Unit", "Loads", "C (fF)", "Release (t/cycle)", "Gate (t/cycle)",
                        "Diff (uW)"], rows) + [""]
    return lines


def net_rows(release_pins, gate_pins, instances, units, voltage, count):
    loads = Counter()
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads[net] += 1
    rows = []
    for pin, (net, old_density, _, _, capacitance) in release_pins.items():
        if pin not in gate_pins:
            raise TraceError(f"pin {pin} missing from the gate-level dump")
        new_density = gate_pins[pin][1]
        instance = pin.rsplit("/", 1)[0]
        if instance not in instances:
            raise TraceError(f"pin {pin} has no instance in the netlist")
        master = instances[instance][0]
        if not is_standard(master):
            continue
        old_power = 0.5 * capacitance * voltage * voltage * old_density
        new_power = 0.5 * capacitance * voltage * voltage * new_density
        rows.append((pin, net, master, units[instance], old_density * PERIOD_S, new_density * PERIOD_S,
                     capacitance, loads[net] - 1, old_power, new_power))
    rows.sort(key=lambda row: -abs(row[8] - row[9]))
    return rows[:count], rows


def over_one(rows):
    # Without delays a data net toggles at most once a cycle, so a higher rate comes from propagation alone. The
    # margin covers a net that toggles every cycle of a window that holds one edge more than its cycles.
    lines = []
    data = [row for row in rows if kind_of(row[0].rsplit("/", 1)[0], row[2]) not in ("clock tree buffers",
                                                                                      "clock gates")]
    for label, index in (("release", 4), ("gate level", 5)):
        over = [row for row in data if row[index] > 1.01]
        drivers = Counter(re.sub(r"x\w*$", "", base(row[2])) for row in over)
        units = Counter(row[3] for row in over)
        released = sum(row[8] for row in over) * 1e3
        simulated = sum(row[9] for row in over) * 1e3
        lines.append(f"{label}: {len(over)} data nets above 1.01 toggles a cycle, switching {released:.3f} mW "
                     f"released and {simulated:.3f} mW at gate level, drivers {dict(drivers.most_common(6))}, "
                     f"units {dict(units)}")
    return lines


def check_factor(release_pins, release, activity_file, prefix, voltage, lines):
    # A flop output whose release activity is read from the activity file shows the factor between a pin's
    # switching power, its net's capacitance and its toggles per cycle.
    keyed = {}
    with open(activity_file) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 3:
                keyed[fields[0]] = float(fields[1])
    checked = 0
    worst = 0.0
    for pin, (net, density, _, origin, capacitance) in sorted(release_pins.items()):
        instance = pin.rsplit("/", 1)[0]
        master, values = release[instance]
        if not base(master).startswith("SDFH") or capacitance <= 0 or values[1] <= 0:
            continue
        key = re.sub(r"\$.*$", "", instance)
        if prefix + key not in keyed:
            continue
        from_power = 2 * values[1] / (capacitance * voltage * voltage / PERIOD_S)
        expected = keyed[prefix + key]
        error = abs(from_power - expected) / max(expected, 1e-12)
        worst = max(worst, error)
        if checked < 3:
            lines.append(f"factor check {instance}: switching {values[1]:.4g} W, C {capacitance * 1e15:.3f} fF, "
                         f"2 P / (C V^2 f) = {from_power:.5f}, timer {density * PERIOD_S:.5f} ({origin}), "
                         f"activity file {expected:.5f} toggles per cycle")
        checked += 1
    if not checked:
        raise TraceError("no flop output to check the switching factor on")
    lines.append(f"factor check over {checked} flop outputs: worst relative error {worst:.2e}")
    if worst > 1e-3:
        raise TraceError(f"switching power and activity disagree by {worst:.2e} on a flop output")
    return worst


def match_power_table(gate, path, prefix):
    # The gate-level pass of this session must give the power estimate's own figures, cell by cell.
    reference = read_table(path, prefix)
    if set(reference) != {name for name, (master, _) in gate.items() if master not in SRAM_CELLS}:
        raise TraceError(f"{path}: other cells than the gate-level pass")
    worst = max(abs(sum(values) - sum(gate[name][1])) for name, (_, values) in reference.items())
    if worst > 1e-12:
        raise TraceError(f"{path}: a cell differs by {worst * 1e9:.3f} nW from the gate-level pass")
    total = sum(sum(values) for _, values in reference.values())
    return f"{os.path.basename(path)}: {len(reference)} cells, {total * 1e3:.4f} mW, worst cell difference " \
           f"{worst * 1e9:.3f} nW from the gate-level pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release-activity", required=True, help="the release's activity file of the window")
    parser.add_argument("--saif", required=True, help="gate-level SAIF of the same window")
    parser.add_argument("--scope", required=True, help="instance of the top in the SAIF")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--signoff-tile", required=True, help="sign-off's instances.tsv of the tile")
    parser.add_argument("--signoff-top", required=True, help="sign-off's instances.tsv of the top")
    parser.add_argument("--tile", default="u_tile_0")
    parser.add_argument("--corner", default="tt", choices=sorted(VOLTAGE))
    parser.add_argument("--nets", type=int, default=20)
    parser.add_argument("--tool", default=os.environ.get("POWER_TOOL", "sta"))
    parser.add_argument("--power-tables", help="folder of the power estimate's per-instance tables, to match")
    parser.add_argument("--tables-only", action="store_true", help="reuse the dumps of an earlier timer run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
        os.makedirs(arguments.out, exist_ok=True)
        if not arguments.tables_only:
            run_timer(arguments, library)
        for name in dump_files(arguments):
            if not os.path.isfile(name):
                raise TraceError(f"missing dump {name}")
        voltage = VOLTAGE[arguments.corner]
        tile_prefix = arguments.tile + "/"
        lines = []

        # NETLISTS
        tile_instances, tile_ports = read_netlist(arguments.tile_netlist, TILE_MODULE)
        top_instances, top_ports = read_netlist(arguments.top_netlist, TOP_MODULE)
        masters = {master for master, _ in list(tile_instances.values()) + list(top_instances.values())
                   if is_standard(master)}
        directions = pin_directions(cell_libs(library, arguments.corner.upper()), masters)
        for master in SRAM_CELLS:
            directions[master] = macro_directions(os.path.join(library, f"{master}.lib"))
        directions[TILE_MODULE] = {port: direction for direction, names in tile_ports.items() for port in names}

        levels = (("tile", arguments.tile, tile_prefix, tile_instances, tile_ports["output"],
                   arguments.signoff_tile, TILE_MODULE),
                  ("top", "top", "", top_instances, top_ports["output"], arguments.signoff_top, TOP_MODULE))
        for level, region, prefix, instances, outputs, signoff_path, module in levels:
            release = read_table(os.path.join(arguments.out, f"release.{region}.instances.tsv"), prefix)
            gate = read_table(os.path.join(arguments.out, f"gate.{region}.instances.tsv"), prefix)
            if arguments.power_tables:
                lines.append(match_power_table(gate, os.path.join(arguments.power_tables,
                                                                  f"full.{region}.{arguments.corner}.instances.tsv"),
                                               prefix))
            signoff = read_table(signoff_path)
            release_pins = read_pins(os.path.join(arguments.out, f"release.{region}.pins.tsv"), prefix)
            gate_pins = read_pins(os.path.join(arguments.out, f"gate.{region}.pins.tsv"), prefix)
            units = attribute_units(instances, outputs, directions, module)
            missing = [name for name in release if name not in units]
            if missing:
                raise TraceError(f"{level}: {len(missing)} cells not in the netlist, such as {missing[0]}")
            if level == "tile":
                check_factor(release_pins, release, arguments.release_activity, tile_prefix, voltage, lines)
            count = arguments.nets if level == "tile" else arguments.nets // 2
            top_nets, all_nets = net_rows(release_pins, gate_pins, instances, units, voltage, count)
            lines += compare(f"{module} ({region})", release, gate, signoff, units, top_nets)
            lines += over_one(all_nets) + [""]
            with open(os.path.join(arguments.out, f"{level}.nets.tsv"), "w") as stream:
                stream.write("pin\tnet\tcell\tunit\tloads\tcapacitance_f\trelease_toggles\tgate_toggles\t"
                             "release_switching_w\tgate_switching_w\n")
                for row in all_nets:
                    pin, net, master, unit, old, new, capacitance, loads, old_power, new_power = row
                    stream.write(f"{pin}\t{net}\t{master}\t{unit}\t{loads}\t{capacitance:.6g}\t{old:.6g}\t"
                                 f"{new:.6g}\t{old_power:.6g}\t{new_power:.6g}\n")
            with open(os.path.join(arguments.out, f"{level}.units.tsv"), "w") as stream:
                stream.write("instance\tcell\tkind\tunit\n")
                for name, (master, _) in sorted(release.items()):
                    stream.write(f"{name}\t{master}\t{kind_of(name, master)}\t{units[name]}\n")
        with open(os.path.join(arguments.out, "power_trace.rpt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines))
    except TraceError as error:
        print(f"power trace: {error}", file=sys.stderr)
        print("POWER TRACE FAIL", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
