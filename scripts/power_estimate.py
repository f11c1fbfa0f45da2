#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

WORKLOADS = ("full", "merge", "idle")
TILES = tuple(f"u_tile_{index}" for index in range(8))
CORNERS = ("ss", "tt")

# Specification's SRAM rule, in mW at one access a cycle on each enable listed
SRAM_RULE = {
    "fakeram7_64x256": (3.0, ("ce_in",)),
    "fakeregfile_128x64": (1.5, ("wen_in", "ren_in")),
}
IDLE_LIMIT_PCT = 15.0
MERGE_LIMIT_PCT = 40.0
MARGIN_POINTS = 3.0


class PowerError(Exception):
    pass


# TOOL RUN
def run_tool(arguments, activity_files):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    library = os.path.join(platform, "lib", "NLDM")

    def cell_libs(corner):
        found = []
        for vt in ("LVT", "SLVT", "RVT"):
            found += sorted(name for name in glob.glob(os.path.join(library, f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*"))
                            if not name.endswith("_250407.lib.gz"))
        if not found:
            raise PowerError(f"no {corner} Liberty in {library}")
        return found

    for name in [arguments.top_sdc, arguments.top_netlist, arguments.tile_netlist, arguments.top_spef,
                 arguments.tile_spef] + activity_files:
        if not os.path.isfile(name):
            raise PowerError(f"missing input {name}")

    # Each window runs in a session of its own, so that no pin keeps the activity of another window.
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_estimate.tcl")
    runs = []
    for activity_file in activity_files:
        label = os.path.splitext(os.path.basename(activity_file))[0]
        result = os.path.join(arguments.out, f"{label}.result")
        if os.path.exists(result):
            os.remove(result)
        environment = dict(os.environ)
        environment.update({
            "POWER_LIBS_SS": " ".join(cell_libs("SS")),
            "POWER_LIBS_TT": " ".join(cell_libs("TT")),
            "POWER_MACRO_LIBS": " ".join(os.path.join(library, f"{master}.lib") for master in SRAM_RULE),
            "POWER_SDC": arguments.top_sdc,
            "POWER_SRAM_CELLS": " ".join(SRAM_RULE),
            "POWER_ACTIVITY": activity_file,
            "POWER_SCOPE": arguments.scope,
            "POWER_RESULT": result,
            "POWER_TOP_MODULE": "qam_top",
            "POWER_TILE_MODULE": "qam_tile",
            "POWER_TOP_NETLIST": arguments.top_netlist,
            "POWER_TILE_NETLIST": arguments.tile_netlist,
            "POWER_TOP_SPEF": arguments.top_spef,
            "POWER_TILE_SPEF": arguments.tile_spef,
            "POWER_INSTANCES": " ".join(arguments.instances),
        })
        log = os.path.join(arguments.out, f"{label}.log")
        stream = open(log, "w")
        process = subprocess.Popen(arguments.tool.split() + ["-no_init", "-exit", script], env=environment,
                                   stdout=stream, stderr=subprocess.STDOUT)
        runs.append((label, process, stream, log, result))

    merged = ([], {}, {}, {}, [])
    for label, process, stream, log, result in runs:
        status = process.wait()
        stream.close()
        if status != 0 or not os.path.isfile(result):
            raise PowerError(f"power run of the {label} window failed (exit {status}), see {log}")
        with open(log) as lines:
            errors = [line.strip() for line in lines if re.match(r"\[?ERROR|Error:", line)]
        if errors:
            raise PowerError(f"{errors[0]}, see {log}")
        power, annotation, srams, enables, steps = read_result(result)
        merged[1].update(power)
        merged[2].update(annotation)
        merged[3].update(srams)
        merged[4].extend((f"{label}: {name}", seconds) for name, seconds in steps)
    return merged[1], merged[2], merged[3], {}, merged[4]


def read_result(path):
    power = {}
    annotation = {}
    srams = {}
    enables = {}
    steps = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "power":
                label, corner = fields[1], fields[2]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[3:7])
                power[(label, corner)] = {"internal": internal, "switching": switching, "leakage": leakage,
                                          "total": total}
            elif fields[0] == "annotation":
                annotation[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "sram":
                srams[fields[1]] = fields[2]
            elif fields[0] == "time":
                steps.append((" ".join(fields[2:]), float(fields[1])))
            else:
                raise PowerError(f"unread line in {path}: {line.strip()}")
    return power, annotation, srams, enables, steps


# SRAM ENABLES
# The file holds one entry a line. The enables are read from the SRAM instances' own scopes.
NET_ENTRY = re.compile(r"^\(([^\s()]+)\s.*\(T1 (\d+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_enables(path, workload, scope, srams):
    pins = {pin for _, enables in SRAM_RULE.values() for pin in enables}
    wanted = {f"{scope}/{instance}" for instance in srams}
    enables = {}
    stack = []
    duration = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(unescape(text.split()[1]))
            elif text in ("(NET", "(SAIFILE"):
                stack.append(None)
            elif text == ")":
                if not stack:
                    raise PowerError(f"{path}: unbalanced scopes")
                stack.pop()
            elif stack and stack[-1] is None and len(stack) > 1:
                instance = "/".join(name for name in stack if name is not None)
                if instance in wanted:
                    match = NET_ENTRY.match(text)
                    if not match:
                        raise PowerError(f"{path}: unread entry {text}")
                    pin = unescape(match.group(1))
                    if pin in pins:
                        if not duration:
                            raise PowerError(f"{path}: no DURATION ahead of the nets")
                        enables[(workload, instance[len(scope) + 1:], pin)] = int(match.group(2)) / duration
    return enables


# SRAM RULE
# An enable's duty is the share of the window in which it is high, which at one access a cycle is the access rate.
def sram_power(workload, srams, enables):
    total = 0.0
    detail = []
    for instance, master in sorted(srams.items()):
        milliwatts, pins = SRAM_RULE[master]
        rate = 0.0
        for pin in pins:
            key = (workload, instance, pin)
            if key not in enables:
                raise PowerError(f"no activity on {instance}/{pin} in the {workload} window")
            rate += enables[key]
        detail.append((instance, rate, milliwatts * rate))
        total += milliwatts * rate
    return total, detail


def main():
    parser = argparse.ArgumentParser(
        description="Power of both levels' final netlists from the gate-level activity of every pin")
    parser.add_argument("--activity", required=True, help="folder with full.saif, merge.saif and idle.saif")
    parser.add_argument("--scope", required=True, help="instance of qam_top in the activity files")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--instances", nargs="*", default=[],
                        help="WINDOW:REGION:CORNER whose cells are listed one by one, such as full:u_tile_0:tt")
    parser.add_argument("--tool", required=True, help="command that runs the timer's Tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if "FLOW_HOME" not in os.environ:
            raise PowerError("FLOW_HOME is not set")
        os.makedirs(arguments.out, exist_ok=True)
        activity_files = [os.path.join(arguments.activity, f"{workload}.saif") for workload in WORKLOADS]
        power, annotation, srams, enables, steps = run_tool(arguments, activity_files)
        if len(srams) != 16:
            raise PowerError(f"expected 16 SRAM macros in the top, found {len(srams)}")
        for workload, path in zip(WORKLOADS, activity_files):
            enables.update(read_enables(path, workload, arguments.scope, srams))

        # ANNOTATION
        # Every leaf pin must take its activity from the file. A pin left without it fails the run.
        lines = []
        unannotated = 0
        for workload in WORKLOADS:
            if workload not in annotation:
                raise PowerError(f"no annotation count for the {workload} window")
            annotated, missing = annotation[workload]
            lines.append(f"activity {workload}: {annotated} pins from the simulation, {missing} without")
            unannotated += missing

        # TOTALS AND RATIOS
        report = []
        figures = {}
        for workload in WORKLOADS:
            sram, detail = sram_power(workload, srams, enables)
            for instance, rate, milliwatts in detail:
                report.append(f"sram {workload} {instance} {rate:.4f} {milliwatts:.3f} mW")
            for corner in CORNERS:
                for region in TILES + ("top",):
                    if (f"{workload}.{region}", corner) not in power:
                        raise PowerError(f"no power of {region} in the {workload} window at {corner}")
                tiles = [power[(f"{workload}.{tile}", corner)] for tile in TILES]
                top = power[(f"{workload}.top", corner)]
                figures[(workload, corner)] = {
                    "tiles": sum(tile["total"] for tile in tiles),
                    "top": top["total"], "sram": sram,
                    "leakage": sum(tile["leakage"] for tile in tiles) + top["leakage"],
                    "total": sum(tile["total"] for tile in tiles) + top["total"] + sram,
                }
                for region in TILES + ("top",):
                    figure = power[(f"{workload}.{region}", corner)]
                    report.append(f"region {workload} {corner} {region} internal {figure['internal']:.4f} "
                                  f"switching {figure['switching']:.4f} leakage {figure['leakage']:.4f} "
                                  f"total {figure['total']:.4f} mW")

        lines = ["Power (mW) of the final netlists of both levels with extracted parasitics, every pin annotated",
                 "from the gate-level simulation of the same netlists, the SRAMs by the specification's rule",
                 ""] + lines + [""]
        lines.append(f"{'workload':10} {'corner':6} {'tiles':>8} {'top':>8} {'SRAMs':>8} {'total':>8} "
                     f"{'leakage':>8} {'ratio':>7}")
        for corner in CORNERS:
            full = figures[("full", corner)]["total"]
            for workload in WORKLOADS:
                figure = figures[(workload, corner)]
                ratio = "" if workload == "full" else f"{100 * figure['total'] / full:6.1f}%"
                lines.append(f"{workload:10} {corner:6} {figure['tiles']:8.2f} {figure['top']:8.2f} "
                             f"{figure['sram']:8.2f} {figure['total']:8.2f} {figure['leakage']:8.2f} {ratio:>7}")

        # The limits bind at SS, where the design keeps three points on each. TT is reported beside them.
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
        tile_tt = power[("full.u_tile_0", "tt")]["total"]
        lines.append(f"u_tile_0 at full load at TT {tile_tt:.3f} mW")
        lines += ["", "Time of each step (s)"] + [f"{name:32} {seconds:8.1f}" for name, seconds in steps]
        merge_pct = ratios["ss"]["merge"]
        idle_pct = ratios["ss"]["idle"]
        passed = unannotated == 0 and merge_pct <= MERGE_LIMIT_PCT and idle_pct <= IDLE_LIMIT_PCT
        verdict = []
        for name, margin in (("merge only", MERGE_LIMIT_PCT - merge_pct), ("idle", IDLE_LIMIT_PCT - idle_pct)):
            if 0 <= margin < MARGIN_POINTS:
                verdict.append(f"note: {name} at SS keeps {margin:.1f} points, under the {MARGIN_POINTS:.0f} planned")
        if unannotated:
            verdict.append(f"{unannotated} pins without activity, listed in {arguments.out}/*.unannotated")
        verdict.append("POWER PASS" if passed else "POWER FAIL")
        with open(os.path.join(arguments.out, "power_estimate.rpt"), "w") as stream:
            stream.write("\n".join(lines + report + verdict) + "\n")
        print("\n".join(lines + verdict))
        return 0 if passed else 1
    except PowerError as error:
        print(f"power estimate: {error}", file=sys.stderr)
        print("POWER FAIL", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
