"""Copy a flat Verilog netlist from stdin to stdout, with the named output ports turned into wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()


def keep_port(match):
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if port not in names]
    return match.group(1) + ",\n    ".join(kept) + match.group(3)


text = re.sub(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", keep_port, text, count=1, flags=re.S)
lines = []
for line in text.splitlines():
    declared = re.match(r"(\s*)output(\s+(\[[^\]]+\]\s*)?(\w+)\s*;.*)", line)
    if declared and declared.group(4) in names:
        line = declared.group(1) + "wire" + declared.group(2)
    lines.append(line)
sys.stdout.write("\n".join(lines) + "\n")
