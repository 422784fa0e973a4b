#!/usr/bin/env python3
# ============================================================================
# power_report.py : macro power against its estimate, power by unit
# ============================================================================
"""Usage:
  power_report.py check INSTANCES ESTIMATE_MW TOLERANCE_PCT REPORT
  power_report.py compare BEFORE_DIR AFTER_DIR REPORT

check sums the macros of sign-off's per-instance power report and fails when
the sum lies outside the estimate by more than the tolerance. compare writes
a before-and-after table of two sign-off runs' power, by macro kind, by unit
and by the run's own figures.
"""

import json
import re
import sys

MACRO_KINDS = [
    ("kernel", re.compile(r"^gen_pulse\[\d\]\.u_pulse_gen\.u_kernel_\d\.u_macro$")),
    ("spectrum", re.compile(r"^u_engine\.u_spectrum_\d\.u_macro$")),
    ("ping-pong A", re.compile(r"^u_engine\.u_buffer_a_\d\.u_macro$")),
    ("ping-pong B", re.compile(r"^u_engine\.u_buffer_b_\d\.u_macro$")),
    ("twiddles", re.compile(r"^u_engine\.u_twiddle\.u_macro$")),
    ("gain table", re.compile(r"^u_detect\.u_gain_table\.u_macro$")),
    ("delay line", re.compile(r"^u_delay\.u_ram\.u_macro$")),
]

UNITS = [
    ("engine", re.compile(r"^u_engine\.")),
    ("generators", re.compile(r"^gen_pulse\[\d\]\.")),
    ("detector and allocator", re.compile(r"^u_(detect|alloc)\.")),
    ("output stage", re.compile(r"^u_output\.")),
    ("delay line", re.compile(r"^u_delay\.")),
    ("configuration and FIFOs", re.compile(r"^u_(config|cmd_fifo|rsp_fifo)\.")),
    ("ring interface", re.compile(r"^u_ring_if\.")),
]

# Clock tree cells: the builder's buffers, the clock gates, the SRAM
# branch's root, the register tree's delay and the delay line's buffers
CLOCK_CELLS = re.compile(r"^(clkbuf_|clock_register_delay|macro_clock_root|delay_line_clock_)|\.u_clock_gate\.")


def fail(message):
    print(f"FAIL power_report: {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path}, line {number}: unreadable line")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    fail(f"{path}, line {number}: unreadable number")
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def macro_kind(name):
    for kind, pattern in MACRO_KINDS:
        if pattern.match(name):
            return kind
    return None


def is_macro(cell):
    return cell.startswith("fakeram7_") or cell.startswith("fakeregfile_")


def macro_power(rows):
    kinds = {kind: [0, 0.0] for kind, _ in MACRO_KINDS}
    for name, cell, _, _, _, total in rows:
        if not is_macro(cell):
            continue
        kind = macro_kind(name)
        if kind is None:
            fail(f"macro {name} ({cell}) is of no known kind")
        kinds[kind][0] += 1
        kinds[kind][1] += 1e3 * total
    return kinds


def unit_power(rows):
    units = {unit: 0.0 for unit, _ in UNITS}
    units["clock tree"] = 0.0
    units["other cells"] = 0.0
    for name, cell, _, _, _, total in rows:
        if is_macro(cell):
            continue
        if CLOCK_CELLS.search(name):
            units["clock tree"] += 1e3 * total
            continue
        for unit, pattern in UNITS:
            if pattern.match(name):
                units[unit] += 1e3 * total
                break
        else:
            units["other cells"] += 1e3 * total
    return units


def vt_leakage(rows):
    """Leakage by Vt in mW and the SLVT share of the logic cells, fill and
    taps left out."""
    leakage = {"LVT cells": 0.0, "SLVT cells": 0.0, "macros": 0.0}
    cells = slvt = 0
    for name, cell, _, _, leak, _ in rows:
        if is_macro(cell):
            leakage["macros"] += 1e3 * leak
            continue
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cells += 1
        if cell.endswith("_ASAP7_75t_SL"):
            slvt += 1
            leakage["SLVT cells"] += 1e3 * leak
        elif cell.endswith("_ASAP7_75t_L"):
            leakage["LVT cells"] += 1e3 * leak
        else:
            fail(f"cell {name} ({cell}) is of no known Vt")
    return leakage, 100.0 * slvt / max(cells, 1)


def check(instances, estimate_mw, tolerance_pct, report):
    rows = read_instances(instances)
    kinds = macro_power(rows)
    count = sum(entry[0] for entry in kinds.values())
    if count != 21:
        fail(f"{count} macros in {instances}, 21 expected")
    measured = sum(entry[1] for entry in kinds.values())
    low = estimate_mw * (1 - tolerance_pct / 100)
    high = estimate_mw * (1 + tolerance_pct / 100)
    lines = ["Macro power by kind, from sign-off's per-instance report", ""]
    lines.append(f"{'Kind':<14} {'Macros':>6} {'Power (mW)':>11}")
    lines.append("-" * 33)
    for kind, (number, power) in kinds.items():
        lines.append(f"{kind:<14} {number:>6} {power:>11.3f}")
    lines.append("-" * 33)
    lines.append(f"{'all':<14} {count:>6} {measured:>11.3f}")
    lines.append("")
    verdict = "PASS" if low <= measured <= high else "FAIL"
    lines.append(f"{verdict} macro_power: {measured:.2f} mW of macros against the estimate of "
                 f"{estimate_mw:.2f} mW ({100 * (measured / estimate_mw - 1):+.1f}%, "
                 f"limit {tolerance_pct:.0f}%)")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if verdict == "PASS" else 1


def read_figures(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{folder}/report.json: {error}")
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{folder}/report.json has no {', '.join(missing)}")
    return figures


def compare(before_dir, after_dir, report):
    runs = []
    for folder in (before_dir, after_dir):
        rows = read_instances(f"{folder}/power/instances.tsv")
        runs.append((read_figures(folder), macro_power(rows), unit_power(rows), *vt_leakage(rows)))
    width = 32
    lines = [f"{'Item (mW)':<{width}} {'Before':>8} {'After':>8} {'Change':>8}", "-" * (width + 27)]

    def row(label, before, after, digits=2):
        lines.append(f"{label:<{width}} {before:>8.{digits}f} {after:>8.{digits}f} {after - before:>+8.{digits}f}")

    for kind, _ in MACRO_KINDS:
        row(f"macros: {kind} ({runs[1][1][kind][0]})", runs[0][1][kind][1], runs[1][1][kind][1])
    for unit in runs[1][2]:
        row(f"cells: {unit}", runs[0][2][unit], runs[1][2][unit])
    lines.append("-" * (width + 27))
    for figure, label in (("macro_power_mw", "macros, sign-off"), ("clock_power_mw", "clock network, sign-off"),
                          ("leakage_power_mw", "leakage, sign-off"), ("power_mw", "total, sign-off")):
        row(label, runs[0][0][figure], runs[1][0][figure])
    lines.append("-" * (width + 27))
    for kind in runs[1][3]:
        row(f"leakage: {kind}", runs[0][3][kind], runs[1][3][kind], 3)
    row("SLVT share of cells (%)", runs[0][4], runs[1][4])
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main(argv):
    if len(argv) == 6 and argv[1] == "check":
        try:
            estimate, tolerance = float(argv[3]), float(argv[4])
        except ValueError:
            fail("the estimate and tolerance must be numbers")
        return check(argv[2], estimate, tolerance, argv[5])
    if len(argv) == 5 and argv[1] == "compare":
        return compare(argv[2], argv[3], argv[4])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
