#!/usr/bin/env python3
"""Count the cells of a routed DEF by the step that added them.

Usage: cell_kinds.py DEF [DEF ...]

Each instance is put in a kind by its name, which the layout's steps give their cells, or by its master for
the macros. Taps, end caps, fillers and decaps are left out. A name that matches no rule counts as
synthesis, which names its cells after the RTL or with a number. The script prints one row a kind and the
total, for each DEF, and fails on a DEF without a COMPONENTS section.
"""
import re
import sys

# (kind, pattern on the instance name); the first match wins
NAME_RULES = [
    ("left out", r"^(FILLER|PHY_EDGE_ROW|TAP_|TAPCELL|DECAP)"),
    ("hold buffers", r"^hold\d"),
    ("timing repair", r"^(rebuffer|split|gate_clone|clone)\d"),
    ("design repair", r"^(load_slew|max_length|wire|max_cap|fanout)\d"),
    ("clock tree", r"^(clkbuf|clkload|clknet|cts|clk_)"),
    ("port buffers and rebuilt cells", r"^(input|output|remap)\d"),
    ("ECO copies", r"^eco_\d"),
]
MACRO_MASTERS = r"^(fakeram|fakeregfile|qam_tile$)"
KINDS = ["synthesis, scan flops swapped", "SRAMs and tiles", "design repair", "timing repair", "hold buffers",
         "clock tree", "port buffers and rebuilt cells", "ECO copies"]


def count(path):
    counts = dict.fromkeys(KINDS, 0)
    inside = False
    seen = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = seen = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            name = fields[1].lstrip("\\")
            master = fields[2]
            if re.match(MACRO_MASTERS, master):
                counts["SRAMs and tiles"] += 1
                continue
            kind = next((kind for kind, rule in NAME_RULES if re.match(rule, name)), KINDS[0])
            if kind != "left out":
                counts[kind] += 1
    if not seen:
        sys.exit(f"no COMPONENTS section in {path}")
    return counts


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        counts = count(path)
        print(path)
        for kind in KINDS:
            print(f"  {kind:34s} {counts[kind]:8,d}")
        print(f"  {'total':34s} {sum(counts.values()):8,d}")


if __name__ == "__main__":
    main()
