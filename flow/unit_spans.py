# ============================================================================
# unit_spans.py : where the placer put each unit's cells
# ============================================================================
"""Print the middle 80% of each unit's standard cells, in die widths and
heights, as a reStructuredText table.

Usage: python3 flow/unit_spans.py FINAL.def
"""

import re
import sys

UNITS = [
    ("Kernel engine", r"u_engine\."),
    ("Generator 0", r"gen_pulse\\?\[0\\?\]\."),
    ("Generator 1", r"gen_pulse\\?\[1\\?\]\."),
    ("Generator 2", r"gen_pulse\\?\[2\\?\]\."),
    ("Peak detector", r"u_detect\."),
    ("Configuration", r"u_config\."),
    ("Ring interface", r"u_ring_if\."),
    ("Output stage", r"u_output\."),
    ("Delay line logic", r"u_delay\."),
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main(path):
    places = {name: [] for name, _ in UNITS}
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    die = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if die is None:
                found = DIE.match(line)
                if found:
                    die = [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = COMPONENT.match(line)
            if not found:
                continue
            name, master, x, y = found.groups()
            if master.startswith(("fake", "TAP", "FILLER", "DECAP")) or name.startswith("spare_"):
                continue
            for unit, pattern in patterns:
                if pattern.match(name):
                    places[unit].append((int(x), int(y)))
                    break
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    width = die[2] - die[0]
    height = die[3] - die[1]
    rule = "=" * 21 + "  " + "=" * 9 + "  " + "=" * 15 + "  " + "=" * 15
    print(rule)
    print(f"{'Unit':<21}  {'Cells':<9}  {'x':<15}  {'y'}")
    print(rule)
    for unit, _ in UNITS:
        cells = places[unit]
        if not cells:
            sys.exit(f"no cells of {unit} in {path}")
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        span_x = f"{quantile(xs, 0.1) / width:.2f} to {quantile(xs, 0.9) / width:.2f} W"
        span_y = f"{quantile(ys, 0.1) / height:.2f} to {quantile(ys, 0.9) / height:.2f} H"
        print(f"{unit:<21}  {len(cells):<9,}  {span_x:<15}  {span_y}")
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
