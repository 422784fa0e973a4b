#!/usr/bin/env python3
# ============================================================================
# run.py : table parity mutants against the bench
# ============================================================================
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import threading
import time


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# A run passes when the simulation ends with status 0 and prints BENCH PASS.
# It is stopped at its first ERROR line, which already decides it.
def run(sim, root, test, mutant, log, timeout):
    command = [str(sim), f"+test={test}", "+verilator+seed+1", f"+mutant={mutant}"]
    with log.open("w") as output:
        process = subprocess.Popen(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        passed = False
        message = None
        for line in process.stdout:
            output.write(line)
            if line.startswith("BENCH PASS"):
                passed = True
            if line.startswith("ERROR") and message is None:
                message = line.strip()
                process.kill()
                break
        process.stdout.close()
        status = process.wait()
        timed_out = not timer.is_alive() and message is None and status != 0
        timer.cancel()
    if message:
        return False, message
    if timed_out:
        return False, f"no end within {timeout:.0f} s"
    if status != 0 or not passed:
        return False, f"status {status}" + ("" if passed else ", no BENCH PASS")
    return True, ""


def mutant_runs(row, base_runs):
    extra = [] if row["runs"] == "-" else row["runs"].split()
    return base_runs + [test for test in extra if test not in base_runs]


# ----------------------------------------------------------------------------
# One mutant
# ----------------------------------------------------------------------------
def one(row, arguments, base_runs):
    folder = arguments.out / row["name"]
    folder.mkdir(parents=True, exist_ok=True)
    for test in mutant_runs(row, base_runs):
        passed, message = run(arguments.sim, arguments.root, test, row["id"], folder / f"{test}.log",
                              arguments.timeout)
        if not passed:
            return "killed", test, message
    return "survived", "-", "every run passed"


def read_table(path):
    rows = []
    for raw in path.read_text().splitlines():
        number, name, expected, runs, place, change = raw.split("\t")
        rows.append({"id": int(number), "name": name, "expected": expected, "runs": runs, "place": place,
                     "change": change})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=pathlib.Path)
    parser.add_argument("sim", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--runs", default="parity parity_engine")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    base_runs = arguments.runs.split()
    start = time.time()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Unmutated runs
    unmutated = []
    for row in rows:
        unmutated += [test for test in mutant_runs(row, base_runs) if test not in unmutated]
    folder = arguments.out / "unmutated"
    folder.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = dict(zip(unmutated, pool.map(
            lambda test: run(arguments.sim, arguments.root, test, 0, folder / f"{test}.log", arguments.timeout),
            unmutated)))
    failed = [f"{test} ({message})" for test, (passed, message) in results.items() if not passed]
    if failed:
        print(f"FAIL parity-mutants: unmutated runs failed: {', '.join(failed)}")
        return 1
    print(f"parity-mutants: unmutated runs passed: {' '.join(unmutated)}")

    # Mutants
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        verdicts = list(pool.map(lambda row: one(row, arguments, base_runs), rows))
    seconds = time.time() - start

    # Verdicts
    killed = survived = unexpected = 0
    table = arguments.out / "verdicts.txt"
    with table.open("w") as output:
        output.write(f"{'Id':>3}  {'Mutant':<30} {'Verdict':<9} {'Expected':<9} {'Run':<14} Place, change, first message\n")
        output.write(f"{'--':>3}  {'------':<30} {'-------':<9} {'--------':<9} {'---':<14} ----------------------------\n")
        for row, (verdict, test, message) in zip(rows, verdicts):
            killed += verdict == "killed"
            survived += verdict == "survived"
            expected = row["expected"]
            shown = expected
            if (expected == "killed") != (verdict == "killed"):
                unexpected += 1
                shown = expected + "!"
            output.write(f"{row['id']:>3}  {row['name']:<30} {verdict:<9} {shown:<9} {test:<14} {row['place']}\n")
            output.write(f"{'':>3}  {'':<30} {'':<9} {'':<9} {'':<14} {row['change']}\n")
            output.write(f"{'':>3}  {'':<30} {'':<9} {'':<9} {'':<14} {message[:160]}\n")
        output.write(f"\n{len(rows)} mutants: {killed} killed, {survived} survived, {unexpected} not as expected; "
                     f"{seconds:.0f} s with {arguments.jobs} jobs\n")
    print(table.read_text(), end="")
    if unexpected:
        print(f"FAIL parity-mutants: {unexpected} verdicts not as expected, see {table}")
        return 1
    print(f"parity-mutants: passed, verdicts in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
