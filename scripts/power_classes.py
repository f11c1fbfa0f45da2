#!/usr/bin/env python3
"""Sign-off's power of one level by cell class, for two or more runs side by side.

Reads the per-instance table that sign-off's power check writes (power/instances.tsv under a level's sign-off
output: instance, cell, internal, switching, leakage and total power in W) and sums each class by the name
that the adding step gives a cell or, for flops and clock gates, by the cell. Physical cells (fill, decap,
taps) carry no power and are left out. A report, which judges nothing: it stops on a file without the
expected header or with a line it cannot read.

usage: power_classes.py LABEL=INSTANCES.TSV LABEL=INSTANCES.TSV [...]
"""
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ORDER = ["flop", "clock gate", "clock tree", "logic", "hold", "slew and load repair", "timing repair",
         "port buffer", "macro or partition"]


def kind(name, cell):
    base = name.split("/")[-1]
    if cell.startswith(("SDFH", "DFF", "DLL", "DHL")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if base.startswith(("clkbuf", "clk_")):
        return "clock tree"
    if base.startswith("hold"):
        return "hold"
    if base.startswith("load_slew"):
        return "slew and load repair"
    if base.startswith(("rebuffer", "split")):
        return "timing repair"
    if base.startswith(("input", "output")):
        return "port buffer"
    if not cell.endswith(("_L", "_R", "_SL")):
        return "macro or partition"
    return "logic"


def read(path):
    sums = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise SystemExit(f"power_classes: {path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_classes: {path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            entry = sums.setdefault(kind(name, cell), [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal * 1e6
            entry[2] += switching * 1e6
            entry[3] += total * 1e6
    return sums


def main():
    if len(sys.argv) < 3 or any("=" not in argument for argument in sys.argv[1:]):
        raise SystemExit(__doc__)
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    tables = [(label, read(path)) for label, path in runs]
    classes = [name for name in ORDER if any(name in table for _, table in tables)]
    print("Cells, internal, switching and total power at sign-off's power corner, in uW; the last column is the")
    print("last run less the first.")
    width = max(len(name) for name in classes + ["total"])
    head = f"{'class':{width}s}"
    for label, _ in tables:
        head += f"  {label + ' cells':>12s} {'int':>8s} {'sw':>8s} {'total':>8s}"
    print(head + f"  {'change':>8s}")
    totals = [0.0] * len(tables)
    for name in classes:
        row = f"{name:{width}s}"
        for index, (_, table) in enumerate(tables):
            cells, internal, switching, total = table.get(name, [0, 0.0, 0.0, 0.0])
            totals[index] += total
            row += f"  {cells:12,d} {internal:8.1f} {switching:8.1f} {total:8.1f}"
        first = tables[0][1].get(name, [0, 0.0, 0.0, 0.0])[3]
        last = tables[-1][1].get(name, [0, 0.0, 0.0, 0.0])[3]
        print(row + f"  {last - first:+8.1f}")
    row = f"{'total':{width}s}"
    for total in totals:
        row += f"  {'':12s} {'':8s} {'':8s} {total:8.1f}"
    print(row + f"  {totals[-1] - totals[0]:+8.1f}")


if __name__ == "__main__":
    main()
