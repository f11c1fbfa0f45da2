#!/usr/bin/env python3
import os
import re
import sys


def drop_arcs(text, chosen):
    kept = []
    depth = 0
    pin = None
    pin_depth = 0
    direction = ""
    skip_depth = 0
    removed = 0
    for line in text.splitlines(keepends=True):
        change = line.count("{") - line.count("}")
        if skip_depth:
            depth += change
            if depth < skip_depth:
                skip_depth = 0
            continue
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            pin_depth = depth + 1
            direction = ""
        elif pin and re.match(r"\s*direction\s*:", line):
            direction = line.split(":")[1].strip(" ;\n")
        elif pin and re.match(r"\s*timing\s*\(\s*\)\s*\{", line) and chosen(pin, direction):
            skip_depth = depth + 1
            depth += change
            removed += 1
            continue
        depth += change
        if pin and depth < pin_depth:
            pin = None
        kept.append(line)
    if not removed:
        sys.exit("no timing group removed")
    return "".join(kept), removed


def link_views(source, target, leave_out):
    for level in ("qam_tile", "qam_top"):
        os.makedirs(os.path.join(target, level))
        for name in sorted(os.listdir(os.path.join(source, level))):
            if name not in leave_out:
                os.symlink(os.path.abspath(os.path.join(source, level, name)), os.path.join(target, level, name))


def damaged_tile_view(views, case, chosen, what):
    link_views(views, case, {"qam_tile_shift_ss.lib"})
    with open(os.path.join(views, "qam_tile", "qam_tile_shift_ss.lib")) as stream:
        text, removed = drop_arcs(stream.read(), chosen)
    with open(os.path.join(case, "qam_tile", "qam_tile_shift_ss.lib"), "w") as stream:
        stream.write(text)
    print(f"{case}: qam_tile_shift_ss.lib without the {removed} timing groups of {what}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: damage_views.py VIEWS OUT")
    views, out = sys.argv[1:]
    if os.path.exists(out):
        sys.exit(f"{out} exists")

    # SHIFT VIEW WITHOUT THE ARCS OF SCAN_EN
    damaged_tile_view(views, os.path.join(out, "scan_en_arcs"), lambda pin, direction: pin == "scan_en", "scan_en")

    # SHIFT VIEW WITHOUT INPUT ARCS
    damaged_tile_view(views, os.path.join(out, "input_arcs"), lambda pin, direction: direction == "input",
                      "every input")

    # NO SHIFT VIEWS OF THE TILE
    case = os.path.join(out, "no_tile_shift")
    link_views(views, case, {f"qam_tile_shift_{corner}.lib" for corner in ("ss", "tt", "ff")})
    print(f"{case}: the tile's functional views only")


main()
