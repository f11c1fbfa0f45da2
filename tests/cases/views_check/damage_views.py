#!/usr/bin/env python3
import os
import re
import sys


def drop_pin_arcs(text, pin):
    """Remove every timing group inside the named pin's group."""
    lines = text.splitlines(keepends=True)
    kept = []
    inside_pin = False
    skip_depth = 0
    depth = 0
    removed = 0
    for line in lines:
        opening = line.count("{")
        closing = line.count("}")
        if skip_depth:
            depth += opening - closing
            if depth < skip_depth:
                skip_depth = 0
            continue
        if re.match(r'\s*pin\("?%s"?\)\s*\{' % re.escape(pin), line):
            inside_pin = True
            pin_depth = depth + 1
        elif inside_pin and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            skip_depth = depth + 1
            depth += opening - closing
            removed += 1
            continue
        depth += opening - closing
        if inside_pin and depth < pin_depth:
            inside_pin = False
        kept.append(line)
    if not removed:
        sys.exit(f"no timing group found in pin {pin}")
    return "".join(kept), removed


def link_views(source, target, leave_out):
    for level in ("qam_tile", "qam_top"):
        os.makedirs(os.path.join(target, level))
        for name in sorted(os.listdir(os.path.join(source, level))):
            if name not in leave_out:
                os.symlink(os.path.abspath(os.path.join(source, level, name)), os.path.join(target, level, name))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: damage_views.py VIEWS OUT")
    views, out = sys.argv[1:]
    if os.path.exists(out):
        sys.exit(f"{out} exists")

    # SHIFT VIEW WITHOUT THE ARCS OF SCAN_EN
    case = os.path.join(out, "scan_en_arcs")
    link_views(views, case, {"qam_tile_shift_ss.lib"})
    with open(os.path.join(views, "qam_tile", "qam_tile_shift_ss.lib")) as stream:
        text, removed = drop_pin_arcs(stream.read(), "scan_en")
    with open(os.path.join(case, "qam_tile", "qam_tile_shift_ss.lib"), "w") as stream:
        stream.write(text)
    print(f"{case}: qam_tile_shift_ss.lib without the {removed} timing groups of scan_en")

    # NO SHIFT VIEWS OF THE TILE
    case = os.path.join(out, "no_tile_shift")
    link_views(views, case, {f"qam_tile_shift_{corner}.lib" for corner in ("ss", "tt", "ff")})
    print(f"{case}: the tile's functional views only")


main()
