#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design file of the 1.2 GHz speed grade
# ============================================================================
"""Write design_1200.json from design.json with clk at the grade's period,
or, with --check, fail where the committed file differs from that."""

import json
import sys

GRADE_CLOCK = "clk"
GRADE_PERIOD_NS = 0.833333


def grade_of(base):
    grade = json.loads(json.dumps(base))
    clocks = [clock for clock in grade["clocks"] if clock["port"] == GRADE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {len(clocks)} clocks named {GRADE_CLOCK} in the base design file")
    clocks[0]["period_ns"] = GRADE_PERIOD_NS
    clocks[0]["target_ns"] = GRADE_PERIOD_NS
    if grade["clocks"][0]["port"] != GRADE_CLOCK:
        raise SystemExit(f"grade_design: the bench takes the first clock's period, which is not {GRADE_CLOCK}")
    return grade


def main():
    args = sys.argv[1:]
    check = args[:1] == ["--check"]
    if check:
        args = args[1:]
    if len(args) != 2:
        raise SystemExit("usage: grade_design.py [--check] BASE.json GRADE.json")
    base_path, grade_path = args
    with open(base_path) as handle:
        text = json.dumps(grade_of(json.load(handle)), indent=2) + "\n"
    if not check:
        with open(grade_path, "w") as handle:
            handle.write(text)
        return
    with open(grade_path) as handle:
        committed = handle.read()
    if committed != text:
        raise SystemExit(f"grade_design: {grade_path} is not design file {base_path} with {GRADE_CLOCK} "
                         f"at {GRADE_PERIOD_NS} ns; run make design-grade")
    print(f"grade_design: {grade_path} equals {base_path} but for {GRADE_CLOCK} at {GRADE_PERIOD_NS} ns")


if __name__ == "__main__":
    main()
