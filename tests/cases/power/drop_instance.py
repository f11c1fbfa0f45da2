#!/usr/bin/env python3
"""Copies a windowed SAIF file without one instance's scope, so that its pins have no activity."""
import sys

source, target, instance = sys.argv[1:4]
depth = 0
skipping = None
dropped = False
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        text = line.strip()
        if skipping is None and text.startswith("(INSTANCE ") and text.split()[1] == instance:
            skipping = depth
            dropped = True
        depth += text.count("(") - text.count("\\(") - (text.count(")") - text.count("\\)"))
        if skipping is not None:
            if depth <= skipping:
                skipping = None
            continue
        out.write(line)
if not dropped:
    sys.exit(f"no instance {instance} in {source}")
