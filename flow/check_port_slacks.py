# ============================================================================
# check_port_slacks.py : hand-off against committed port slacks
# ============================================================================

import sys

TOLERANCE_PS = 0.1
COLUMNS = ["setup rise", "setup fall", "hold rise", "hold fall"]


def read_table(path):
    header = {}
    ports = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("corner", "sdc", "ports") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "port" and len(fields) == 7:
                ports[fields[1]] = [parse_slack(value, path, number) for value in fields[3:]]
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if "ports" not in header or int(header["ports"]) != len(ports):
        raise ValueError(f"{path}: {len(ports)} port lines, header says {header.get('ports')}")
    return header, ports


def parse_slack(value, path, number):
    if value == "INF":
        return None
    try:
        return float(value)
    except ValueError:
        raise ValueError(f"{path}:{number}: slack {value} is no number")


def compare(label, committed_path, handoff_path):
    failures = []
    _, committed = read_table(committed_path)
    _, handoff = read_table(handoff_path)
    timed = 0
    worst = 0.0
    for name in sorted(set(committed) | set(handoff)):
        if name not in handoff:
            failures.append(f"{label}: port {name} is missing with the hand-off constraints")
            continue
        if name not in committed:
            failures.append(f"{label}: port {name} is missing with the committed constraints")
            continue
        for column, old, new in zip(COLUMNS, committed[name], handoff[name]):
            if old is None and new is None:
                continue
            if old is None or new is None:
                failures.append(f"{label}: {name} {column} is {fmt(old)} committed, {fmt(new)} hand-off")
                continue
            timed += 1
            difference = abs(new - old)
            worst = max(worst, difference)
            if difference > TOLERANCE_PS:
                failures.append(f"{label}: {name} {column} slack {old:.3f} ps committed, "
                                f"{new:.3f} ps hand-off ({difference:.3f} ps apart)")
    if timed == 0:
        failures.append(f"{label}: no port path is timed")
    return failures, timed, worst, len(committed)


def fmt(value):
    return "untimed" if value is None else f"{value:.3f} ps"


def main(arguments):
    # Arguments: report, then label, committed table and hand-off table for each session pair
    if len(arguments) < 4 or (len(arguments) - 1) % 3:
        print("usage: check_port_slacks.py REPORT LABEL COMMITTED HANDOFF [LABEL COMMITTED HANDOFF ...]")
        return 2
    report_path = arguments[0]
    lines = []
    failed = False
    for index in range(1, len(arguments), 3):
        label, committed_path, handoff_path = arguments[index:index + 3]
        try:
            failures, timed, worst, count = compare(label, committed_path, handoff_path)
        except (OSError, ValueError) as error:
            failures, timed, worst, count = [f"{label}: {error}"], 0, 0.0, 0
        lines.extend(f"FAIL {failure}" for failure in failures)
        lines.append(f"{'FAIL' if failures else 'PASS'} {label}: {count} ports, {timed} timed port slacks, "
                     f"largest difference {worst:.3f} ps (limit {TOLERANCE_PS} ps)")
        failed = failed or bool(failures)
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"{verdict} port_slacks: hand-off constraints "
                 f"{'differ from' if failed else 'give the same port slacks as'} the committed ones")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    shown = [line for line in lines if not line.startswith("FAIL ") or "ports," in line or "port_slacks:" in line]
    failures = [line for line in lines if line not in shown]
    print("\n".join(failures[:20]))
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more in {report_path}")
    print("\n".join(shown))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
