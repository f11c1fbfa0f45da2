#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCALE = 1.25
LIMIT_PCT = 3.0

# One item per supply net, such as "drop/VDD" with "0.61234 % (at most 1.8), 4.31 mV at u_x/VDD (10.2, 30.4)"
ITEM_TEXT = re.compile(r"^(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most [^)]*\), (\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) mV at ")


class Missing(Exception):
    pass


def drops(path):
    """Static drop of each supply net in one sign-off report, as percent of the supply and mV."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    if report.get("early"):
        raise Missing(f"{path} is from an early run, which has no IR figures")
    figures = report.get("figures", {})
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise Missing(f"{path} holds no ir check")
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        raise Missing(f"{path} has no ir_drop_pct or ir_drop_mv figure (ir check: {ir.get('status')})")
    nets = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise Missing(f"{path}: item {item['name']} has no figure: {item.get('text', '')!r}")
        nets[net] = (float(match.group(1)), float(match.group(2)))
    if not nets:
        raise Missing(f"{path}: the ir check has no drop/NET items")

    # The figures are the worst net, so they must agree with the items.
    worst = max(value[0] for value in nets.values())
    if abs(worst - figures["ir_drop_pct"]) > 1e-4 * max(1.0, abs(worst)):
        raise Missing(f"{path}: worst net {worst:g}% does not match ir_drop_pct {figures['ir_drop_pct']:g}%")
    return nets


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the stacked levels at 1.25 times full load")
    parser.add_argument("block_report", help="sign-off report.json of the hardened block")
    parser.add_argument("top_report", help="sign-off report.json of the top")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the supply")
    args = parser.parse_args()

    try:
        block = drops(args.block_report)
        top = drops(args.top_report)
    except Missing as error:
        print(f"IR_SCALED FAIL: {error}")
        return 1
    if set(block) != set(top):
        print(f"IR_SCALED FAIL: supply nets differ, block {sorted(block)} and top {sorted(top)}")
        return 1

    # Static drop is linear in current, so each level scales by the load factor. The tile hangs off the
    # top's grid, so the drops of the two levels add on each rail.
    print(f"{'rail':<6} {'block %':>9} {'top %':>9} {'sum %':>9} {f'x{SCALE:g} %':>9} {f'x{SCALE:g} mV':>9} {'limit %':>8}")
    failed = False
    for net in sorted(top):
        total_pct = SCALE * (block[net][0] + top[net][0])
        total_mv = SCALE * (block[net][1] + top[net][1])
        over = total_pct > args.limit
        failed |= over
        print(f"{net:<6} {block[net][0]:>9.4f} {top[net][0]:>9.4f} {block[net][0] + top[net][0]:>9.4f} "
              f"{total_pct:>9.4f} {total_mv:>9.2f} {args.limit:>8g}{'  over' if over else ''}")
    print(f"IR_SCALED {'FAIL' if failed else 'PASS'}: static drop of both levels at {SCALE:g} times full load")
    return int(failed)


if __name__ == "__main__":
    sys.exit(main())
