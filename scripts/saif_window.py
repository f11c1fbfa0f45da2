#!/usr/bin/env python3
"""Cuts a SAIF file dumped from a start time down to its window, and escapes its instance names."""
import argparse
import re
import sys

DURATION = re.compile(r"^(\s*\(DURATION\s+)(\d+)(\).*)$")
LOW_TIME = re.compile(r"\(T0 (\d+)\)")
INSTANCE = re.compile(r"^(\s*\(INSTANCE\s+)(\S+)(\s*)$")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)")
UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def escape(name):
    # A name that the netlist escapes keeps its dots and brackets inside one instance.
    return re.sub(r"([^A-Za-z0-9_\\])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-ns", type=float, required=True, help="time at which the dump was opened")
    parser.add_argument("--end-ns", type=float, required=True, help="time at which the dump was closed")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    # The simulator counts the time before the dump as low time, so the window's own low time is the rest.
    scale = None
    duration = None
    nets = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            match = TIMESCALE.match(line)
            if match:
                scale = float(match.group(1)) * UNITS[match.group(2)]
            match = DURATION.match(line)
            if match:
                if scale is None:
                    print("saif window: no TIMESCALE ahead of DURATION", file=sys.stderr)
                    return 1
                start = round(arguments.start_ns * 1e3 / scale)
                duration = int(match.group(2)) - start
                expected = round((arguments.end_ns - arguments.start_ns) * 1e3 / scale)
                if abs(duration - expected) > 1e3 / scale:
                    print(f"saif window: {duration} units after the start, expected {expected}", file=sys.stderr)
                    return 1
                line = f"{match.group(1)}{duration}{match.group(3)}\n"
            elif duration is not None and "(T0 " in line:
                low = int(LOW_TIME.search(line).group(1)) - start
                if low < 0:
                    print(f"saif window: negative low time in {line.strip()}", file=sys.stderr)
                    return 1
                line = LOW_TIME.sub(f"(T0 {low})", line, count=1)
                nets += 1
            else:
                match = INSTANCE.match(line)
                if match:
                    line = f"{match.group(1)}{escape(match.group(2))}{match.group(3)}"
            target.write(line)
    if duration is None or nets == 0:
        print(f"saif window: no DURATION or no nets in {arguments.source}", file=sys.stderr)
        return 1
    print(f"saif window: {nets} nets over {duration * scale / 1e3:.0f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
