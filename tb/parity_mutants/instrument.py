#!/usr/bin/env python3
# ============================================================================
# instrument.py : RTL copy carrying every table parity mutant
# ============================================================================
import argparse
import pathlib
import re
import sys

SELECT = "parity_mutant::id"
VERDICTS = ("killed", "listed")


class ListError(Exception):
    pass


# ----------------------------------------------------------------------------
# Mutant list
# ----------------------------------------------------------------------------
def read_list(path):
    mutants = []
    names = set()
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = raw.split("\t")
        if len(fields) != 7:
            raise ListError(f"{path}:{number}: {len(fields)} fields, 7 expected")
        name, file_name, place, text, replacement, expected, runs = fields
        if name in names:
            raise ListError(f"{path}:{number}: mutant {name} listed twice")
        if expected not in VERDICTS:
            raise ListError(f"{path}:{number}: {name}: verdict {expected} is neither killed nor listed")
        if not text or not replacement or text == replacement:
            raise ListError(f"{path}:{number}: {name}: empty text or a replacement equal to it")
        names.add(name)
        mutants.append({
            "id": len(mutants) + 1,
            "name": name,
            "file": file_name,
            "place": place,
            "text": text,
            "replacement": replacement,
            "expected": expected,
            "runs": [] if runs == "-" else runs.split(),
        })
    if not mutants:
        raise ListError(f"{path}: no mutants")
    return mutants


# ----------------------------------------------------------------------------
# Placing a mutant
# ----------------------------------------------------------------------------
def find_line(lines, place, name):
    anchors = [anchor.strip() for anchor in place.split(" >> ")]
    hits = [index for index, line in enumerate(lines) if anchors[0] in line]
    if len(hits) != 1:
        raise ListError(f"{name}: line text '{anchors[0]}' found on {len(hits)} lines, 1 expected")
    index = hits[0]
    for anchor in anchors[1:]:
        following = [later for later in range(index, len(lines)) if anchor in lines[later]]
        if not following:
            raise ListError(f"{name}: anchor '{anchor}' not found after line {index + 1}")
        index = following[0]
    return index


# A text that starts or ends with a name character matches whole names only
def find_span(line, text, name, number):
    before = r"(?<![\w$'])" if re.match(r"[\w$]", text) else ""
    after = r"(?![\w$])" if re.search(r"[\w$]$", text) else ""
    starts = [match.start() for match in re.finditer(before + re.escape(text) + after, line)]
    if len(starts) != 1:
        raise ListError(f"{name}: text '{text}' found {len(starts)} times on line {number}, 1 expected")
    return starts[0], starts[0] + len(text)


# ----------------------------------------------------------------------------
# Instrumented line
# ----------------------------------------------------------------------------
# Mutants of one line may share a span or nest, never overlap in part.
def render(line, low, high, spans):
    inside = [span for span in spans if low <= span[0] and span[1] <= high]
    outer = [span for span in inside
             if not any(other is not span and other[0] <= span[0] and span[1] <= other[1]
                        and (other[0], other[1]) != (span[0], span[1]) for other in inside)]
    outer.sort(key=lambda span: (span[0], span[2]["id"]))
    pieces = []
    position = low
    done = set()
    for start, end, _ in outer:
        if (start, end) in done:
            continue
        if start < position:
            raise ListError(f"mutants overlap in part on line '{line.strip()}'")
        done.add((start, end))
        same = [span for span in outer if (span[0], span[1]) == (start, end)]
        nested = [span for span in inside if start <= span[0] and span[1] <= end
                  and (span[0], span[1]) != (start, end)]
        expression = render(line, start, end, nested)
        for _, _, mutant in reversed(same):
            expression = f"(({SELECT} == {mutant['id']}) ? ({mutant['replacement']}) : ({expression}))"
        pieces.append(line[position:start])
        pieces.append(expression)
        position = end
    pieces.append(line[position:high])
    return "".join(pieces)


def instrument(mutants, rtl, out):
    by_file = {}
    for mutant in mutants:
        by_file.setdefault(mutant["file"], []).append(mutant)

    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.sv"):
        stale.unlink()
    for source in sorted(rtl.glob("*.sv")):
        (out / source.name).write_text(source.read_text())

    for file_name, group in by_file.items():
        source = rtl / file_name
        if not source.is_file():
            raise ListError(f"{group[0]['name']}: no file {source}")
        lines = source.read_text().split("\n")
        spans = {}
        for mutant in group:
            index = find_line(lines, mutant["place"], mutant["name"])
            start, end = find_span(lines[index], mutant["text"], mutant["name"], index + 1)
            mutant["line"] = index + 1
            spans.setdefault(index, []).append((start, end, mutant))
        for index, line_spans in spans.items():
            lines[index] = render(lines[index], 0, len(lines[index]), line_spans)
        (out / file_name).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Listed mutants need a reason
# ----------------------------------------------------------------------------
def check_reasons(mutants, readme):
    text = readme.read_text()
    missing = [mutant["name"] for mutant in mutants
               if mutant["expected"] == "listed" and not re.search(rf"``{re.escape(mutant['name'])}``", text)]
    if missing:
        raise ListError(f"listed mutants without a reason in {readme}: {' '.join(missing)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list", type=pathlib.Path)
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--readme", type=pathlib.Path, required=True)
    parser.add_argument("--table", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        mutants = read_list(arguments.list)
        check_reasons(mutants, arguments.readme)
        instrument(mutants, arguments.rtl, arguments.out)
    except ListError as error:
        print(f"FAIL parity-mutants: {error}")
        return 1

    with arguments.table.open("w") as table:
        for mutant in mutants:
            fields = [str(mutant["id"]), mutant["name"], mutant["expected"], " ".join(mutant["runs"]) or "-",
                      f"{mutant['file']}:{mutant['line']}", f"{mutant['text']} -> {mutant['replacement']}"]
            table.write("\t".join(fields) + "\n")
    print(f"parity-mutants: {len(mutants)} mutants placed in {len({m['file'] for m in mutants})} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
