#!/usr/bin/env python3
# ============================================================================
# liberty_change.py : how the timing views of two layouts of a block differ
# ============================================================================
# Walks two Liberty files of one block side by side and reports, for each
# pin and table kind whose numbers differ, the largest change, and the arcs
# that only one of them has, for the run record of a change that leaves the
# block's ports as they were.
#
# usage: liberty_change.py BEFORE.lib AFTER.lib [REPORT]

import re
import sys


def tables(path):
    """(pin, related pin, group, index) -> numbers, in file order."""
    out = {}
    pin = related = group = ""
    count = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin, related = match.group(1), ""
            continue
        match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"(\w+)\s*\(.*\)\s*\{", line)
        if match and match.group(1) not in ("pin", "bus", "cell", "library", "timing"):
            group = match.group(1)
            continue
        if line.startswith("values"):
            numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", line[len("values"):])]
            key = (pin, related, group)
            count[key] = count.get(key, 0) + 1
            out[key + (count[key],)] = numbers
    return out


def main():
    before = tables(sys.argv[1])
    after = tables(sys.argv[2])
    if not before or not after:
        sys.exit("liberty_change: a file holds no tables")

    # Arcs that only one file has, by pin, related pin and table kind
    arcs_before = {key[:3] for key in before}
    arcs_after = {key[:3] for key in after}
    only_before = sorted(arcs_before - arcs_after)
    only_after = sorted(arcs_after - arcs_before)

    # A table whose index points changed is counted as reshaped, since its
    # numbers can't be set against each other.
    rows = {}
    reshaped = set()
    common = [key for key in before if key in after]
    for key in common:
        old, new = before[key], after[key]
        if len(old) != len(new):
            reshaped.add(key[:3])
            continue
        change = max((abs(a - b) for a, b in zip(old, new)), default=0.0)
        if change > 0:
            slot = key[:3]
            rows[slot] = max(rows.get(slot, 0.0), change)
    lines = [f"tables_compared {len(common)}", f"tables_changed_kinds {len(rows)}",
             f"arcs_only_before {len(only_before)} arcs_only_after {len(only_after)} "
             f"tables_reshaped_kinds {len(reshaped)}"]
    lines.append(f"{'pin':24s} {'related':16s} {'table':28s} max_change")
    for (pin, related, group), change in sorted(rows.items(), key=lambda item: -item[1]):
        lines.append(f"{pin:24s} {related:16s} {group:28s} {change:.3f}")
    for label, arcs in (("only_before", only_before), ("only_after", only_after),
                        ("reshaped", sorted(reshaped))):
        for pin, related, group in arcs:
            lines.append(f"{label:12s} {pin:24s} {related:16s} {group}")
    text = "\n".join(lines) + "\n"
    if len(sys.argv) > 3:
        open(sys.argv[3], "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
