#!/usr/bin/env python3
"""Lists the top's signal nets with the longest routed length over the tiles, from the routed DEF."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"]:
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def statements(stream):
    text = []
    for line in stream:
        if line.startswith("END "):
            yield line
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the tile's size")
    parser.add_argument("--tile", default="qam_tile")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()

    sizes = read_macro_sizes(arguments.lef)
    if arguments.tile not in sizes:
        print(f"nets over tiles: no SIZE of {arguments.tile} in the LEF files", file=sys.stderr)
        return 1
    width, height = sizes[arguments.tile]
    units = None
    tiles = []
    lengths = []
    section = None
    with open(arguments.def_file) as stream:
        for statement in statements(stream):
            fields = statement.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(fields) == 3:
                section = fields[0]
            elif fields[0] == "END":
                section = None
            elif section == "COMPONENTS" and fields[0] == "-" and fields[2] == arguments.tile:
                match = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                flipped = match.group(3) in ("E", "W", "FE", "FW")
                tile_width, tile_height = (height, width) if flipped else (width, height)
                tiles.append((fields[1], x, y, x + tile_width, y + tile_height))
            elif section == "NETS" and fields[0] == "-":
                name = fields[1]
                total = 0.0
                over = 0.0
                for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
                    points = []
                    for match in POINT.finditer(part):
                        x = points[-1][0] if match.group(1) == "*" and points else float(match.group(1)) / units
                        y = points[-1][1] if match.group(2) == "*" and points else float(match.group(2)) / units
                        points.append((x, y))
                    for (x0, y0), (x1, y1) in zip(points, points[1:]):
                        total += abs(x1 - x0) + abs(y1 - y0)
                        for _, left, bottom, right, top in tiles:
                            if x0 == x1 and left <= x0 <= right:
                                over += max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
                            elif y0 == y1 and bottom <= y0 <= top:
                                over += max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
                if over > 0:
                    lengths.append((over, total, name))
    if units is None or len(tiles) != 8:
        print(f"nets over tiles: {len(tiles)} tiles found in {arguments.def_file}, expected 8", file=sys.stderr)
        return 1
    lengths.sort(reverse=True)
    print(f"{len(lengths)} signal nets cross the tiles")
    print(f"{'net':60} {'over tiles (um)':>16} {'routed (um)':>12}")
    for over, total, name in lengths[:arguments.count]:
        print(f"{name:60} {over:16.1f} {total:12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
