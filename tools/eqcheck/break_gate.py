# ============================================================================
# break_gate.py : netlist copy with one gate's function changed
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--register", required=True, help="flop whose input cone is broken, * as wildcard")
args = parser.parse_args()

# Like-pinned cells of the complementary function
complements = [
    (r"INVx\w+", "BUFx2"),
    (r"BUFx\w+", "INVx1"),
    (r"XOR2(x\w+)", r"XNOR2\1"),
    (r"XNOR2(x\w+)", r"XOR2\1"),
    (r"AND2x\w+", "NAND2x2"),
    (r"NAND2x\w+", "AND2x2"),
    (r"OR2x\w+", "NOR2x2"),
    (r"NOR2x\w+", "OR2x2"),
]
output_pins = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

with open(args.netlist) as source:
    text = source.read()

# Instances and their pins
name_pattern = r"\\\S+|[A-Za-z_][\w$]*"
instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + name_pattern + r")\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

instances = {}
driver_of = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name.strip()] = (cell, pins, match)
    for pin, net in pins.items():
        if pin in output_pins:
            driver_of[net] = name.strip()

wanted = re.compile(".*".join(re.escape(part) for part in args.register.split("*")))
flops = sorted(name for name, (cell, pins, match) in instances.items()
               if "D" in pins and wanted.fullmatch(name.lstrip("\\")))
if not flops:
    sys.exit(f"{args.netlist}: no flop matches {args.register}")
register = flops[0]

def complement(cell):
    base, _, corner = cell.partition("_ASAP7_")
    for pattern, replacement in complements:
        if re.fullmatch(pattern, base):
            return re.sub(pattern, replacement, base) + "_ASAP7_" + corner
    return None

# Nearest gate with a complement in the input cone of the register
queue = [instances[register][1]["D"]]
seen = set()
target = None
while queue and target is None:
    net = queue.pop(0)
    if net in seen or net not in driver_of:
        continue
    seen.add(net)
    name = driver_of[net]
    cell, pins, match = instances[name]
    if complement(cell):
        target = name
        break
    queue.extend(net for pin, net in pins.items() if pin not in output_pins)

if target is None:
    sys.exit(f"{args.netlist}: no gate to change before {args.register}")

cell, pins, match = instances[target]
changed = complement(cell)
start = match.start(1)
text = text[:start] + changed + text[start + len(cell):]

with open(args.output, "w") as out:
    out.write(text)
print(f"{target.lstrip(chr(92))} before {register.lstrip(chr(92))}: {cell} -> {changed}")
