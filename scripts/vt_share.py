#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class Unreadable(Exception):
    pass


def components(path):
    """Design name and the master of every component of a DEF."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(str(error))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise Unreadable(f"{path} has no DESIGN or COMPONENTS section")
    masters = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component entry not understood: {' '.join(words[:6])}")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return design.group(1), masters


def census(masters, blocks):
    """Counts of each flavour, with every instance of a hardened block replaced by its own counts."""
    counts = Counter()
    for master in masters:
        if LEFT_OUT.match(master):
            counts["left out"] += 1
        elif master in blocks:
            counts.update(blocks[master])
        else:
            flavour = FLAVOUR.search(master)
            counts[NAMES[flavour.group(1)] if flavour else "macro"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the instances of each level and of the whole design")
    parser.add_argument("block_def", help="placed or routed DEF of the hardened block")
    parser.add_argument("top_def", help="placed or routed DEF of the top")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent")
    args = parser.parse_args()

    try:
        block, block_masters = components(args.block_def)
        top, top_masters = components(args.top_def)
    except Unreadable as error:
        print(f"VT_SHARE FAIL: {error}")
        return 1

    block_counts = census(block_masters, {})
    copies = sum(master == block for master in top_masters)
    own = [master for master in top_masters if master != block]
    rows = [(block, block_counts), (f"{top} own cells", census(own, {})),
            (f"{top} with {copies} x {block}", census(top_masters, {block: block_counts}))]
    if copies == 0:
        print(f"VT_SHARE FAIL: {args.top_def} holds no instance of {block}")
        return 1

    # Fill, tap and decap cells are left out. SRAMs count as instances of no flavour.
    print(f"{'level':<32} {'instances':>10} {'SLVT':>8} {'LVT':>8} {'RVT':>6} {'macros':>6} {'share':>7}")
    failed = False
    for name, counts in rows:
        total = counts["SLVT"] + counts["LVT"] + counts["RVT"] + counts["macro"]
        if total == 0:
            print(f"VT_SHARE FAIL: {name} has no instances")
            return 1
        share = 100.0 * counts["SLVT"] / total
        over = share > args.limit
        failed |= over
        print(f"{name:<32} {total:>10} {counts['SLVT']:>8} {counts['LVT']:>8} {counts['RVT']:>6} {counts['macro']:>6} "
              f"{share:>6.2f}%{'  over' if over else ''}")
    verdict = "FAIL" if failed else "PASS"
    print(f"VT_SHARE {verdict}: limit {args.limit:g}% of instances, fill, tap and decap cells left out")
    return int(failed)


if __name__ == "__main__":
    sys.exit(main())
