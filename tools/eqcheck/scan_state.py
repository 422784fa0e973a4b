# ============================================================================
# scan_state.py : Liberty copy with scan flops storing true state
# ============================================================================
import argparse
import gzip
import itertools
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("output")
parser.add_argument("--next-state", default="(SE * SI) + (!SE * D)")
args = parser.parse_args()

# The kit's scan flops store the inverted state (ff IQN,IQNN), and the checker
# then finds no relation between them and the RTL's registers. Here they store
# the selected input as IQ, so that IQN, and with it QN, stay as they were.
flop = re.compile(
    r'ff\s*\(\s*IQN\s*,\s*IQNN\s*\)\s*\{(\s*clocked_on\s*:\s*"[^"]*"\s*;\s*)next_state\s*:\s*"([^"]*\bSI\b[^"]*)"\s*;')


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(python, {"__builtins__": {}}, values))


def complementary(kit, new):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", kit + " " + new)))
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate(new, values) == evaluate(kit, values):
            return False
    return True


opener = gzip.open if args.liberty.endswith(".gz") else open
with opener(args.liberty, "rt") as source:
    text = source.read()

cells = re.split(r"(?m)^(?=\s*cell\s*\()", text)
changed = 0
for index, cell in enumerate(cells):
    name = re.match(r"\s*cell\s*\(\s*([^)\s]+)", cell)
    name = name.group(1) if name else "a cell"
    match = flop.search(cell)
    if match is None:
        continue
    if not complementary(match.group(2), args.next_state):
        sys.exit(f"{args.liberty}: {name}: {args.next_state} is not the complement of {match.group(2)}")
    cell = cell[:match.start()] + f'ff (IQ,IQN) {{{match.group(1)}next_state : "{args.next_state}";' + cell[match.end():]
    if flop.search(cell) or "IQNN" in cell:
        sys.exit(f"{args.liberty}: {name} reads its state in another way")
    cells[index] = cell
    changed += 1

if changed == 0:
    sys.exit(f"{args.liberty}: no scan flop found")

with open(args.output, "w") as target:
    target.write("".join(cells))
print(f"{args.output}: {changed} scan flops")
