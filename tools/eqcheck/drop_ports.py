# ============================================================================
# drop_ports.py : turn netlist output ports into internal wires
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    sys.exit(f"{args.netlist}: no module header")

names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"{args.netlist}: no port {' '.join(missing)}")

# Port list
kept = ", ".join(name for name in names if name not in args.port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declarations become wires, so that the cells driving them stay connected
for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: no output declaration of {port}")

with open(args.output, "w") as target:
    target.write(text)
