#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import Counter, defaultdict

RUNS = [("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift")]
FLOW_MARGIN_PS = 10.0   # the flow's hold margin, set by --margin
NUMBERS = ["launch_ps", "capture_ps", "skew_ps", "crpr_ps", "data_ps", "buffers_ps", "library_hold_ps",
           "uncertainty_ps", "slack_ps", "slack_without_ps"]
SRAM_PREFIXES = ("fakeram", "fakeregfile")
CLASS_ORDER = ["scan hop, one gate branch", "scan hop, across branches", "flop to flop, one unit",
               "flop to flop, across units", "input port to flop", "flop to output port", "band bus into a tile",
               "SRAM input", "tile output into top flop", "ring_clk domain or crossing", "other"]


def fail(text):
    sys.exit(f"hold_buffers.py: {text}")


def read_run(path, level, corner, mode):
    rows = []
    with open(path) as handle:
        title = handle.readline().split()
        if title != ["#", level, corner, mode]:
            fail(f"{path} is not the {level} {corner} {mode} run: {' '.join(title)}")
        columns = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 3):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number} has {len(fields)} fields, not {len(columns)}")
            row = dict(zip(columns, fields))
            row["timed"] = row["slack_ps"] != "untimed"
            if row["timed"]:
                try:
                    for name in NUMBERS:
                        row[name] = float(row[name])
                    row["path_buffers"] = int(row["path_buffers"])
                except ValueError:
                    fail(f"{path}:{number} has a field that is no number")
            row["chain_buffers"] = int(row["chain_buffers"])
            rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def unit(name):
    head = name.split("/")[0]
    return head.split(".")[0] if head.startswith("u_") else "(level)"


def classify(row):
    if "ring_clk" in (row["launch_clock"], row["capture_clock"]):
        return "ring_clk domain or crossing"
    endpoint_cell = row["endpoint_cell"]
    start_cell = row["start_cell"]
    if endpoint_cell == "qam_tile":
        return "band bus into a tile"
    if endpoint_cell.startswith(SRAM_PREFIXES):
        return "SRAM input"
    if endpoint_cell == "port":
        return "flop to output port" if start_cell.startswith(("SDFH", "DFF")) else "other"
    if start_cell == "port":
        return "input port to flop"
    if start_cell == "qam_tile":
        return "tile output into top flop"
    if not start_cell.startswith(("SDFH", "DFF")):
        return "other"
    if row["endpoint"].endswith("/SI"):
        if row["launch_gate"] == row["capture_gate"]:
            return "scan hop, one gate branch"
        return "scan hop, across branches"
    if unit(row["startpoint"]) == unit(row["endpoint"]):
        return "flop to flop, one unit"
    return "flop to flop, across units"


def spread(values):
    if not values:
        return "-"
    return f"{statistics.median(values):.1f} [{min(values):.1f}, {max(values):.1f}]"


def quantiles(values):
    if len(values) < 2:
        return " ".join(f"{value:.1f}" for value in values) or "-"
    cuts = statistics.quantiles(values, n=10)
    return f"p10 {cuts[0]:.1f}  median {statistics.median(values):.1f}  p90 {cuts[8]:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Class table of the hold buffers of one level")
    parser.add_argument("level", choices=["qam_tile", "qam_top"])
    parser.add_argument("folder", help="folder with LEVEL_CORNER_MODE.tsv of the four runs")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin in ps")
    args = parser.parse_args()
    global FLOW_MARGIN_PS
    FLOW_MARGIN_PS = args.margin

    runs = {}
    for corner, mode in RUNS:
        runs[corner, mode] = read_run(f"{args.folder}/{args.level}_{corner}_{mode}.tsv", args.level, corner, mode)

    # CHAINS AND ENDPOINTS
    chains = {}
    paths = defaultdict(dict)
    hops = defaultdict(dict)
    for run, rows in runs.items():
        for row in rows:
            if row["kind"] == "hold":
                chains[row["chain"]] = row["chain_buffers"]
                paths[row["chain"], row["endpoint"]][run] = row
            elif row["kind"] == "hop":
                hops[row["endpoint"]][run] = row
            else:
                fail(f"unknown row kind {row['kind']}")
    # An endpoint that case analysis cuts off in one mode has no row there and counts as untimed.
    for by_run in paths.values():
        for run in RUNS:
            by_run.setdefault(run, {"timed": False})
    total_buffers = sum(chains.values())

    # BINDING RUN PER PATH
    bound = {}
    for key, by_run in paths.items():
        timed = [(row["slack_ps"], run) for run, row in by_run.items() if row["timed"]]
        if not timed:
            bound[key] = None
            continue
        slack, run = min(timed)
        row = dict(by_run[run])
        row["run"] = run
        row["worst_without"] = min(row_of_run["slack_without_ps"] for row_of_run in by_run.values()
                                   if row_of_run["timed"])
        bound[key] = row
    untimed_paths = [key for key, row in bound.items() if row is None]

    # CLASS OF EACH CHAIN
    # A chain that feeds several endpoints takes the class of its worst one.
    chain_class = {}
    chain_worst = {}
    for (chain, endpoint), row in bound.items():
        if row is None:
            continue
        if chain not in chain_worst or row["slack_ps"] < chain_worst[chain]["slack_ps"]:
            chain_worst[chain] = row
    for chain in chains:
        chain_class[chain] = classify(chain_worst[chain]) if chain in chain_worst else "other"

    print(f"{args.level}: {total_buffers} hold buffers in {len(chains)} chains, {len(paths)} chain endpoints, "
          f"{len(untimed_paths)} endpoints untimed in all four runs")
    print()

    # CLASS TABLE
    header = ["class", "buffers", "chains", "endpoints", "binds (run: endpoints)", "skew ps", "data ps",
              "hold req ps", "slack ps", "slack without ps (estimate)"]
    body = []
    for name in CLASS_ORDER:
        members = [chain for chain, kind in chain_class.items() if kind == name]
        if not members:
            continue
        member_set = set(members)
        rows = [row for (chain, _), row in bound.items() if chain in member_set and row is not None]
        binds = Counter(f"{row['run'][0]} {row['run'][1]}" for row in rows)
        body.append([name, sum(chains[chain] for chain in members), len(members), len(rows),
                     ", ".join(f"{run}: {count}" for run, count in binds.most_common()),
                     spread([row["skew_ps"] for row in rows]), spread([row["data_ps"] for row in rows]),
                     spread([row["library_hold_ps"] + row["uncertainty_ps"] for row in rows]),
                     spread([row["slack_ps"] for row in rows]), spread([row["worst_without"] for row in rows])])
    print("Figures at the run that binds each endpoint. Hold requirement is library hold plus uncertainty,")
    print("before the pessimism credit. Slack without takes the buffers' own delay off the path.")
    print(table(header, body))
    print()

    # PER RUN SLACK WITHOUT THE BUFFERS
    header = ["class"] + [f"{corner} {mode} < 0" for corner, mode in RUNS]
    body = []
    for name in CLASS_ORDER:
        member_set = {chain for chain, kind in chain_class.items() if kind == name}
        if not member_set:
            continue
        cells = [name]
        for run in RUNS:
            cells.append(sum(1 for (chain, _), by_run in paths.items() if chain in member_set
                             and by_run[run]["timed"] and by_run[run]["slack_without_ps"] < 0))
        body.append(cells)
    print("Endpoints whose slack would be negative without the buffers, per run")
    print(table(header, body))
    print()

    # BUFFERS NOT NEEDED BY SIGN-OFF
    margin_only = defaultdict(int)
    routing = defaultdict(int)
    for chain in chains:
        rows = [row for (owner, _), row in bound.items() if owner == chain and row is not None]
        if not rows:
            continue
        worst = min(row["worst_without"] for row in rows)
        if worst >= FLOW_MARGIN_PS:
            routing[chain_class[chain]] += chains[chain]
        elif worst >= 0:
            margin_only[chain_class[chain]] += chains[chain]
    header = ["class", "buffers", f"without >= {FLOW_MARGIN_PS:.0f} ps", f"0 to {FLOW_MARGIN_PS:.0f} ps"]
    body = []
    for name in CLASS_ORDER:
        count = sum(chains[chain] for chain, kind in chain_class.items() if kind == name)
        if count:
            body.append([name, count, routing[name], margin_only[name]])
    body.append(["all", total_buffers, sum(routing.values()), sum(margin_only.values())])
    print("Buffers on chains whose slack without them stays >= 0 at every corner and mode (estimate).")
    print(f"Between 0 and {FLOW_MARGIN_PS:.0f} ps they serve the flow's margin only. At {FLOW_MARGIN_PS:.0f} ps "
          "or more the layout changed after the repair.")
    print(table(header, body))
    print()

    # SCAN HOPS
    if not hops:
        fail("no scan hop rows")
    buffered = {endpoint for (_, endpoint) in paths if endpoint.endswith("/SI")}
    for corner in ("SS", "FF"):
        run = (corner, "shift")
        groups = defaultdict(list)
        for endpoint, by_run in hops.items():
            row = by_run.get(run)
            if row is None or not row["timed"] or row["start_cell"] == "port":
                continue
            cross = row["launch_gate"] != row["capture_gate"]
            groups[endpoint in buffered, cross].append(row["skew_ps"] + row["crpr_ps"])
        header = ["hops", "branches", "count", "skew less pessimism credit (ps)"]
        body = []
        for is_buffered in (True, False):
            for cross in (False, True):
                values = groups[is_buffered, cross]
                body.append(["buffered" if is_buffered else "unbuffered", "across" if cross else "one",
                             len(values), quantiles(values)])
        print(f"Scan hops from a register at {corner} shift")
        print(table(header, body))
        print()
    cross_total = sum(1 for by_run in hops.values() if ("FF", "shift") in by_run and by_run["FF", "shift"]["timed"]
                      and by_run["FF", "shift"]["start_cell"] != "port"
                      and by_run["FF", "shift"]["launch_gate"] != by_run["FF", "shift"]["capture_gate"])
    print(f"scan hops: {len(hops)}, of which {cross_total} cross clock-gate branches, {len(buffered)} buffered")


if __name__ == "__main__":
    main()
