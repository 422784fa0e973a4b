#!/usr/bin/env python3
# ============================================================================
# eco_wires.py : nets whose wiring a metal-only change altered
# ============================================================================
# Compares the regular nets of two DEFs of one block and lists each net
# whose connections or wires differ, with its metal layers and wire length
# before and after, and the layers touched in all.
#
# usage: eco_wires.py BEFORE.def AFTER.def REPORT
#        eco_wires.py --paths REPORT PATH_TABLES...
# The second form joins the tables of flow/eco_paths.tcl, named
# WHEN.GRADE.MODE.CORNER.txt, into one table of slack before and after.

import re
import sys


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        nets[name] = statement
    return nets, units


def wiring(statement, units):
    """Pins and routing segments of a net's statement: (layer, points, via or patch)."""
    head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", statement, maxsplit=1)
    pins = " ".join(head[0].split()[2:])
    segments = set()
    if len(head) > 1:
        for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", statement[len(head[0]):]):
            tokens = segment.replace("+", " ").split()
            if not tokens:
                continue
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = last[0] if x == "*" and last else float(x)
                y = last[1] if y == "*" and last else float(y)
                last = (x, y)
                points.append(last)
            rest = re.sub(r"\([^)]*\)", " ", " ".join(tokens[1:])).split()
            segments.add((tokens[0], tuple(points), " ".join(rest)))
    return pins, segments


def length(segments, units):
    total = 0.0
    for _, points, _ in segments:
        for a, b in zip(points, points[1:]):
            total += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units
    return total


def drawn(segments):
    """Metal layers with wire or patches, and via names, of some segments."""
    metals, vias = set(), set()
    for layer, points, rest in segments:
        if len(points) > 1 or "RECT" in rest:
            metals.add(layer)
        for word in rest.split():
            if re.match(r"^VIA|^V\d", word):
                vias.add(word)
    return metals, vias


def read_slacks(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                if len(fields) != 3:
                    sys.exit(f"eco_wires: unreadable line in {path}: {line.strip()}")
                rows[fields[0]] = fields[1:]
    if not rows:
        sys.exit(f"eco_wires: no nets in {path}")
    return rows


def join_paths(report_path, paths):
    tables = {}
    for path in paths:
        when, grade, mode, corner = path.rsplit("/", 1)[-1][:-len(".txt")].split(".")
        tables[(when, grade, mode, corner)] = read_slacks(path)
    sessions = sorted({key[1:] for key in tables})
    worst = {}
    lines = []
    for grade, mode, corner in sessions:
        before = tables.get(("before", grade, mode, corner))
        after = tables.get(("after", grade, mode, corner))
        if before is None or after is None:
            sys.exit(f"eco_wires: {grade} {mode} {corner} lacks a table before or after")
        for net in after:
            b = before.get(net, ["-", "-"])
            a = after[net]
            lines.append(f"{grade:5s} {mode:10s} {corner:3s} {net:40s} {b[0]:>9s} {a[0]:>9s} {b[1]:>9s} {a[1]:>9s}")
            for kind, value in (("setup", a[0]), ("hold", a[1])):
                if value != "-" and ((grade, kind) not in worst or float(value) < worst[(grade, kind)][0]):
                    worst[(grade, kind)] = (float(value), net, mode, corner)
    with open(report_path, "w") as report:
        for grade in sorted({key[0] for key in sessions}):
            for kind in ("setup", "hold"):
                if (grade, kind) in worst:
                    value, net, mode, corner = worst[(grade, kind)]
                    report.write(f"worst_{kind}_after_ps {grade} {value:.1f} through {net} ({mode} {corner})\n")
        report.write(f"{'grade':5s} {'mode':10s} {'cnr':3s} {'net':40s} {'setup_bef':>9s} {'setup_aft':>9s} "
                     f"{'hold_bef':>9s} {'hold_aft':>9s}\n")
        report.write("\n".join(lines) + "\n")


def main():
    if sys.argv[1] == "--paths":
        return join_paths(sys.argv[2], sys.argv[3:])
    before, units = read_nets(sys.argv[1])
    after, _ = read_nets(sys.argv[2])
    rows = []
    metals, vias = set(), set()
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old == new:
            continue
        old_pins, old_segments = wiring(old, units) if old else ("", set())
        new_pins, new_segments = wiring(new, units) if new else ("", set())
        kind = "new" if old is None else "removed" if new is None else \
               "rewired" if old_pins != new_pins else "rerouted"
        changed = old_segments ^ new_segments
        m, v = drawn(changed)
        metals |= m
        vias |= v
        rows.append((name, kind, length(old_segments, units), length(new_segments, units),
                     length(old_segments - new_segments, units), length(new_segments - old_segments, units),
                     ",".join(sorted(m))))
    with open(sys.argv[3], "w") as report:
        report.write(f"nets_changed {len(rows)}\n")
        report.write(f"metal_layers_touched {' '.join(sorted(metals))}\n")
        report.write(f"vias_touched {' '.join(sorted(vias))}\n")
        report.write(f"wire_removed_um {sum(r[4] for r in rows):.1f}\n")
        report.write(f"wire_added_um {sum(r[5] for r in rows):.1f}\n")
        report.write(f"{'net':36s} {'change':8s} {'before_um':>9s} {'after_um':>9s} {'removed':>8s} {'added':>8s} metal_touched\n")
        for name, kind, old_length, new_length, removed, added, layers in rows:
            report.write(f"{name:36s} {kind:8s} {old_length:9.1f} {new_length:9.1f} {removed:8.1f} {added:8.1f} {layers}\n")


if __name__ == "__main__":
    main()
