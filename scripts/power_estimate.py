#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

WORKLOADS = ("full", "merge", "idle")
TILES = tuple(f"u_tile_{index}" for index in range(8))
CORNERS = ("ss", "tt")
VOLTAGES = {"ss": 0.63, "tt": 0.70}

# Specification's SRAM rule, in mW at one access a cycle on each enable listed
SRAM_RULE = {
    "fakeram7_64x256": (3.0, ("ce_in",)),
    "fakeregfile_128x64": (1.5, ("wen_in", "ren_in")),
}
IDLE_LIMIT_PCT = 15.0
MERGE_LIMIT_PCT = 40.0
MERGE_MARGIN_POINTS = 3.0

# Share of flop and clock-gate outputs that must find their signal in the dump
MIN_MATCH = 0.9

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


class PowerError(Exception):
    pass


# SAIF
def read_saif(path):
    if not os.path.isfile(path):
        raise PowerError(f"missing activity file {path}")
    with open(path) as stream:
        tokens = TOKEN.findall(stream.read())
    scale = None
    nets = {}
    scopes = []
    depth = 0
    in_net = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            depth += 1
            if keyword == "TIMESCALE":
                text = "".join(tokens[position + 2:position + 4]).strip(")")
                match = re.fullmatch(r"([0-9.]+)\s*([a-z]+)", text)
                if not match:
                    raise PowerError(f"{path}: unreadable TIMESCALE {text}")
                scale = float(match.group(1)) * TIME_UNITS[match.group(2)]
            elif keyword == "INSTANCE":
                scopes.append((depth, unescape(tokens[position + 2])))
                position += 2
                continue
            elif keyword == "NET":
                in_net = depth
            elif in_net is not None and depth == in_net + 1:
                name = unescape(keyword)
                values = {}
                cursor = position + 2
                if scale is None:
                    raise PowerError(f"{path}: no TIMESCALE ahead of the nets")
                while tokens[cursor] != ")":
                    if tokens[cursor] == "(":
                        field = tokens[cursor + 1]
                        number = float(tokens[cursor + 2])
                        values[field] = number if field in ("TC", "IG") else number * scale
                        cursor += 4
                    else:
                        cursor += 1
                path_name = ".".join(scope for _, scope in scopes) + "." + name
                nets[path_name] = values
                position = cursor + 1
                depth -= 1
                continue
            position += 2
            continue
        if token == ")":
            if in_net is not None and depth == in_net:
                in_net = None
            if scopes and scopes[-1][0] == depth:
                scopes.pop()
            depth -= 1
        position += 1
    if not nets:
        raise PowerError(f"{path}: no nets")
    return nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def activities(nets, seconds, period, scope, keep):
    cycles = seconds / period
    prefix = scope + "."
    lines = []
    for path, values in nets.items():
        if not path.startswith(prefix):
            continue
        key = path[len(prefix):]
        if not keep(key):
            continue
        lines.append(f"{key} {values.get('TC', 0.0) / cycles:.6g} {duty(values, seconds):.6g}")
    return lines


def duty(values, seconds):
    return min(1.0, values.get("T1", 0.0) / seconds)


def window(nets, scope, clock, period):
    # A dump opened during the run counts T0 from time zero, so the window is taken from the clock's toggles.
    values = nets.get(f"{scope}.{clock}")
    if values is None or values.get("TC", 0.0) < 2:
        raise PowerError(f"no toggling clock {scope}.{clock} in the dump")
    return (values["TC"] // 2) * period


def write_lines(name, lines):
    with open(name, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return name


def top_key(key):
    # Inside a tile only its ports count at the top, where the tile is a block.
    parts = key.split(".")
    return not (parts[0] in TILES and len(parts) > 2)


# TOOL RUN
def run_level(arguments, level, design, sdc, lefs, activity_files, macro_libs, blocks, log):
    # design maps the tool's variables to the netlist files, a DEF or the final netlists and their SPEFs.
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    library = os.path.join(platform, "lib", "NLDM")

    def cell_libs(corner):
        found = []
        for vt in ("LVT", "SLVT", "RVT"):
            found += sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*")))
        if not found:
            raise PowerError(f"no {corner} Liberty in {library}")
        return found

    result = os.path.join(arguments.out, f"{level}.result")
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS_SS": " ".join(cell_libs("SS")),
        "POWER_LIBS_TT": " ".join(cell_libs("TT")),
        "POWER_MACRO_LIBS": " ".join(macro_libs),
        "POWER_LEFS": " ".join([os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
                                os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
                                os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")] + lefs),
        "POWER_SDC": sdc,
        "POWER_RC": os.path.join(platform, "setRC.tcl"),
        "POWER_SRAM_CELLS": " ".join(SRAM_RULE),
        "POWER_BLOCK_CELLS": " ".join(blocks),
        "POWER_CLOCK_GATE_CELLS": "ICG*",
        "POWER_MAIN_CLOCK": arguments.clock,
        "POWER_VOLTAGES": " ".join(f"{corner} {VOLTAGES[corner]}" for corner in CORNERS),
        "POWER_ACTIVITY": " ".join(activity_files),
        "POWER_RESULT": result,
        "POWER_TOP_MODULE": "qam_top",
        "POWER_TILE_MODULE": "qam_tile",
    })
    environment.update(design)
    for name in list(design.values()) + [sdc] + lefs + macro_libs:
        if not os.path.isfile(name):
            raise PowerError(f"missing input {name}")
    if os.path.exists(result):
        os.remove(result)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_estimate.tcl")
    tool = arguments.tool or ("sta" if "POWER_TOP_NETLIST" in design else "openroad")
    command = tool.split() + ["-no_init", "-exit", script]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(result):
        raise PowerError(f"{level}: power run failed (exit {status}), see {log}")
    with open(log) as stream:
        errors = [line.strip() for line in stream if re.match(r"\[?ERROR|Error:", line)]
    if errors:
        raise PowerError(f"{level}: {errors[0]}, see {log}")
    return read_result(result)


def read_result(path):
    power = {}
    matches = {}
    srams = []
    steps = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "power":
                label, corner = fields[1], fields[2]
                internal, switching, leakage, total, clock_wire = (float(value) * 1e3 for value in fields[3:8])
                power[(label, corner)] = {"internal": internal, "switching": switching, "leakage": leakage,
                                          "total": total, "clock_wire": clock_wire}
            elif fields[0] == "match":
                matches[fields[1]] = tuple(int(value) for value in fields[2:5])
            elif fields[0] == "sram":
                srams.append((fields[1], fields[2]))
            elif fields[0] == "time":
                steps.append((" ".join(fields[2:]), float(fields[1])))
    return power, matches, srams, steps


# SRAM RULE
def sram_power(nets, seconds, scope, srams):
    total = 0.0
    detail = []
    for instance, master in srams:
        milliwatts, enables = SRAM_RULE[master]
        rate = 0.0
        for enable in enables:
            values = nets.get(f"{scope}.{instance}.{enable}")
            if values is None:
                raise PowerError(f"no enable {instance}.{enable} in the dump")
            rate += duty(values, seconds)
        detail.append((instance, rate, milliwatts * rate))
        total += milliwatts * rate
    return total, detail


def main():
    parser = argparse.ArgumentParser(
        description="Power of both levels from the placed or final netlists and simulated activity")
    parser.add_argument("--activity", required=True, help="folder with full.saif, merge.saif and idle.saif")
    parser.add_argument("--scope", required=True, help="instance of qam_top in the dumps, such as qam_tb.dut")
    parser.add_argument("--top-sdc", required=True)
    placed = parser.add_argument_group("placed netlists, each level on its own")
    placed.add_argument("--tile-def")
    placed.add_argument("--tile-sdc")
    placed.add_argument("--top-def")
    placed.add_argument("--tile-lef")
    placed.add_argument("--tile-lib")
    final = parser.add_argument_group("final netlists with extracted parasitics, both levels flat")
    final.add_argument("--top-netlist")
    final.add_argument("--tile-netlist")
    final.add_argument("--top-spef")
    final.add_argument("--tile-spef")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--tool", default=os.environ.get("POWER_TOOL"),
                        help="command that runs the Tcl; sta for the final netlists, openroad otherwise")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    placed_inputs = ("tile_def", "tile_sdc", "top_def", "tile_lef", "tile_lib")
    final_inputs = ("top_netlist", "tile_netlist", "top_spef", "tile_spef")
    final_mode = any(getattr(arguments, name) for name in final_inputs)
    needed = final_inputs if final_mode else placed_inputs
    missing = [name for name in needed if not getattr(arguments, name)]
    if missing:
        parser.error("also give " + ", ".join("--" + name.replace("_", "-") for name in missing))

    try:
        if "FLOW_HOME" not in os.environ:
            raise PowerError("FLOW_HOME is not set")
        steps = []
        os.makedirs(arguments.out, exist_ok=True)
        period = arguments.period_ns * 1e-9
        library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        sram_libs = [os.path.join(library, f"{master}.lib") for master in SRAM_RULE]
        sram_lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{master}.lef")
                     for master in SRAM_RULE]

        # ACTIVITY FILES
        # The placed run takes one file for the top and one for each tile copy. The flat run of the final netlists
        # takes one file, in which the names inside a tile start with its instance.
        dumps = {}
        tile_files = []
        top_files = []
        flat_files = []
        for workload in WORKLOADS:
            started = time.monotonic()
            nets = read_saif(os.path.join(arguments.activity, f"{workload}.saif"))
            seconds = window(nets, arguments.scope, arguments.clock, period)
            dumps[workload] = (seconds, nets)
            print(f"{workload}: {seconds * 1e9:.0f} ns, {len(nets)} nets")
            top_lines = activities(nets, seconds, period, arguments.scope, top_key)
            if not top_lines:
                raise PowerError(f"{workload}: nothing under scope {arguments.scope}")
            tile_lines = {}
            for tile in TILES:
                tile_lines[tile] = activities(nets, seconds, period, f"{arguments.scope}.{tile}", lambda key: True)
                if not tile_lines[tile]:
                    raise PowerError(f"{workload}: nothing under scope {arguments.scope}.{tile}")
            if final_mode:
                lines = list(top_lines)
                for tile in TILES:
                    lines += [f"{tile}/{line}" for line in tile_lines[tile]]
                flat_files.append(write_lines(os.path.join(arguments.out, f"{workload}.act"), lines))
            else:
                top_files.append(write_lines(os.path.join(arguments.out, f"{workload}.top.act"), top_lines))
                for tile in TILES:
                    tile_files.append(write_lines(os.path.join(arguments.out, f"{workload}.{tile}.act"),
                                                  tile_lines[tile]))
            steps.append((f"activity {workload}", time.monotonic() - started))

        # LOGIC POWER OF BOTH LEVELS
        if final_mode:
            design = {"POWER_TOP_NETLIST": arguments.top_netlist, "POWER_TILE_NETLIST": arguments.tile_netlist,
                      "POWER_TOP_SPEF": arguments.top_spef, "POWER_TILE_SPEF": arguments.tile_spef}
            started = time.monotonic()
            top_power, top_matches, srams, tool_steps = run_level(
                arguments, "qam_top", design, arguments.top_sdc, [], flat_files, sram_libs, [],
                os.path.join(arguments.out, "flat.log"))
            steps += [(f"  {name}", seconds) for name, seconds in tool_steps]
            steps.append(("flat run of both levels", time.monotonic() - started))
            tile_power, tile_matches = top_power, {}
        else:
            started = time.monotonic()
            tile_power, tile_matches, _, tool_steps = run_level(
                arguments, "qam_tile", {"POWER_DEF": arguments.tile_def}, arguments.tile_sdc, [], tile_files, [],
                [], os.path.join(arguments.out, "qam_tile.log"))
            steps += [(f"  {name}", seconds) for name, seconds in tool_steps]
            steps.append(("tile run", time.monotonic() - started))
            started = time.monotonic()
            top_power, top_matches, srams, tool_steps = run_level(
                arguments, "qam_top", {"POWER_DEF": arguments.top_def}, arguments.top_sdc,
                sram_lefs + [arguments.tile_lef], top_files, sram_libs + [arguments.tile_lib], ["qam_tile"],
                os.path.join(arguments.out, "qam_top.log"))
            steps += [(f"  {name}", seconds) for name, seconds in tool_steps]
            steps.append(("top run", time.monotonic() - started))
        if len(srams) != 16:
            raise PowerError(f"expected 16 SRAM macros in the top, found {len(srams)}")
        for label, (matched, missed, _) in list(tile_matches.items()) + list(top_matches.items()):
            if matched + missed == 0 or matched / (matched + missed) < MIN_MATCH:
                raise PowerError(f"{label}: {matched} of {matched + missed} register outputs matched the dump")

        # TOTALS AND RATIOS
        report = []
        figures = {}
        for workload in WORKLOADS:
            seconds, nets = dumps[workload]
            sram, detail = sram_power(nets, seconds, arguments.scope, srams)
            for instance, rate, milliwatts in detail:
                report.append(f"sram {workload} {instance} {rate:.4f} {milliwatts:.3f} mW")
            for corner in CORNERS:
                tiles = sum(tile_power[(f"{workload}.{tile}", corner)]["total"] for tile in TILES)
                top = top_power[(f"{workload}.top", corner)]
                tile_leakage = sum(tile_power[(f"{workload}.{tile}", corner)]["leakage"] for tile in TILES)
                tile_clock = sum(tile_power[(f"{workload}.{tile}", corner)]["clock_wire"] for tile in TILES)
                figures[(workload, corner)] = {
                    "tiles": tiles, "top": top["total"], "sram": sram,
                    "leakage": tile_leakage + top["leakage"],
                    "clock": tile_clock + top["clock_wire"],
                    "total": tiles + top["total"] + sram,
                }
        source = ("final netlists of both levels, flat, with extracted parasitics and the clock tree, whose power is"
                  " in the tiles and the top, so the clock column holds the clock ports' nets alone" if final_mode
                  else "placed netlists of each level, with estimated wires and ideal clocks")
        lines = ["Power estimate (mW): eight tiles and the top's logic with their clock wires, the SRAM rule,",
                 "the total, and of the total the logic leakage and the clock wires",
                 f"Netlists: {source}",
                 "",
                 f"{'workload':10} {'corner':6} {'tiles':>8} {'top':>8} {'SRAMs':>8} {'total':>8} "
                 f"{'leakage':>8} {'clock':>8} {'ratio':>7}"]
        for corner in CORNERS:
            full = figures[("full", corner)]["total"]
            for workload in WORKLOADS:
                figure = figures[(workload, corner)]
                ratio = "" if workload == "full" else f"{100 * figure['total'] / full:6.1f}%"
                lines.append(f"{workload:10} {corner:6} {figure['tiles']:8.2f} {figure['top']:8.2f} "
                             f"{figure['sram']:8.2f} {figure['total']:8.2f} {figure['leakage']:8.2f} "
                             f"{figure['clock']:8.2f} {ratio:>7}")
        # The limits bind at SS. TT is reported beside them.
        lines.append("")
        ratios = {}
        for corner in CORNERS:
            full = figures[("full", corner)]["total"]
            ratios[corner] = {workload: 100 * figures[(workload, corner)]["total"] / full
                              for workload in ("merge", "idle")}
            lines += [f"merge only at {corner.upper()} {ratios[corner]['merge']:.1f}% of full load, "
                      f"limit {MERGE_LIMIT_PCT:.0f}%, margin {MERGE_LIMIT_PCT - ratios[corner]['merge']:.1f} points",
                      f"idle at {corner.upper()} {ratios[corner]['idle']:.1f}% of full load, "
                      f"limit {IDLE_LIMIT_PCT:.0f}%, margin {IDLE_LIMIT_PCT - ratios[corner]['idle']:.1f} points"]
        merge_pct = ratios["ss"]["merge"]
        idle_pct = ratios["ss"]["idle"]
        margin = MERGE_LIMIT_PCT - merge_pct
        frames = 4 if margin < MERGE_MARGIN_POINTS else 2
        lines += [f"warp frames per read-modify-write: {frames} "
                  f"({'under' if frames == 4 else 'at least'} {MERGE_MARGIN_POINTS:.0f} points of margin)"]
        lines += ["", "Time of each step (s)"] + [f"{name:32} {seconds:8.1f}" for name, seconds in steps]
        timing = len(lines)
        for label, (matched, missed, ports) in sorted(list(tile_matches.items()) + list(top_matches.items())):
            lines.append(f"match {label} {matched} matched {missed} by group mean {ports} ports unmatched")
        lines += report
        passed = merge_pct <= MERGE_LIMIT_PCT and idle_pct <= IDLE_LIMIT_PCT
        lines.append("POWER PASS" if passed else "POWER FAIL")
        with open(os.path.join(arguments.out, "power_estimate.rpt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines[:timing]))
        print(lines[-1])
        return 0 if passed else 1
    except PowerError as error:
        print(f"power estimate: {error}", file=sys.stderr)
        print("POWER FAIL", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
