#!/usr/bin/env python3
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
FEED_STEP = 4.0
LAYER = "M9"
NETS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


# DEF
def read_def(path):
    """Die box and the M9 wires of each supply net, in um."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path} has no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
    box = (min(xs), min(ys), max(xs), max(ys))

    straps = {net: [] for net in NETS}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in straps:
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                               entry):
            if layer != LAYER:
                continue
            ends = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(ends) != 2:
                continue
            (x1, y1), (x2, y2) = ends
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            half = int(width) / scale / 2
            if x1 == x2:
                straps[name.group(1)].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2:
                straps[name.group(1)].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    for net, wires in straps.items():
        if not wires:
            raise Unreadable(f"{path} has no {LAYER} wires of {net}")
    return box, straps


def inside(point, wire):
    x, y = point
    return wire[0] <= x <= wire[2] and wire[1] <= y <= wire[3]


# BUMP SITES
# Site (i, j) stands at half a pitch plus i and j pitches from the lower left corner, and carries VDD where
# i + j is even. Each site is fed at points along the middle of every strap of its net under its pad.
def plan(box, straps):
    sources = {net: [] for net in NETS}
    sites = []
    half = PAD / 2
    offsets = [-half + FEED_STEP / 2 + FEED_STEP * step for step in range(int(PAD / FEED_STEP))]
    column = 0
    while box[0] + PITCH / 2 + PITCH * column <= box[2]:
        row = 0
        while box[1] + PITCH / 2 + PITCH * row <= box[3]:
            x = box[0] + PITCH / 2 + PITCH * column
            y = box[1] + PITCH / 2 + PITCH * row
            net = NETS[(column + row) % 2]
            points = []
            for wire in straps[net]:
                vertical = wire[3] - wire[1] > wire[2] - wire[0]
                if vertical and wire[0] < x + half and wire[2] > x - half:
                    middle = (wire[0] + wire[2]) / 2
                    points += [(middle, y + offset) for offset in offsets if wire[1] <= y + offset <= wire[3]]
                elif not vertical and wire[1] < y + half and wire[3] > y - half:
                    middle = (wire[1] + wire[3]) / 2
                    points += [(x + offset, middle) for offset in offsets if wire[0] <= x + offset <= wire[2]]
            sites.append((column, row, net, x, y, len(points)))
            sources[net] += points
            row += 1
        column += 1
    return sites, sources


def check(sites, sources, straps):
    """Every site has feed points, and each point lies on a strap of its own net and on none of the other."""
    problems = [f"site ({column}, {row}) at ({x:g}, {y:g}) has no {net} strap under its pad"
                for column, row, net, x, y, count in sites if count == 0]
    for net, points in sources.items():
        other = NETS[1 - NETS.index(net)]
        for point in points:
            if not any(inside(point, wire) for wire in straps[net]):
                problems.append(f"{net} point ({point[0]:.3f}, {point[1]:.3f}) is on no {net} strap")
            if any(inside(point, wire) for wire in straps[other]):
                problems.append(f"{net} point ({point[0]:.3f}, {point[1]:.3f}) lies on a {other} strap")
    return problems


def main():
    parser = argparse.ArgumentParser(description="bump feed points of the top for sign-off's power table")
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("out", help="TOML file to write")
    args = parser.parse_args()

    try:
        box, straps = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"BUMP_PLAN FAIL: {error}")
        return 1
    sites, sources = plan(box, straps)
    problems = check(sites, sources, straps)
    if not sites:
        problems.append("the die holds no bump site")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"BUMP_PLAN FAIL: {len(problems)} problems, {args.out} not written")
        return 1

    lines = [f"# Generated by python3 scripts/bump_plan.py {args.def_file} {args.out}",
             f"# {len(sites)} bump sites on a {PITCH:g} um checkerboard with {PAD:g} um pads, fed on the {LAYER} straps.",
             "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in sources[net]]
        lines.append("]")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for net in NETS:
        count = sum(site[2] == net for site in sites)
        print(f"{net}: {count} bumps, {len(sources[net])} feed points")
    print(f"BUMP_PLAN PASS: {len(sites)} sites over {box[2] - box[0]:g} x {box[3] - box[1]:g} um, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
