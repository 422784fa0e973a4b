# ============================================================================
# check_abstract.py : LEF abstract against the DEF and keep-out
# ============================================================================

import re
import sys

KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE_UM = 0.0005

# DEF orientations as maps of a pin shape's corner about its placement point
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def_pins(path):
    """Die box and pins {name: {direction, use, shapes [(layer, rect)]}} in microns."""
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        words = entry.replace("\n", " ").split()
        name = words[0]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [float(value) for value in words[index + 3:index + 10] if re.fullmatch(r"-?\d+", value)]
                pending.append((layer, numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[index + 2]), float(words[index + 3])
                turn = ORIENTATIONS[words[index + 5]]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [turn(x1, y1), turn(x2, y2)]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    pin["shapes"].append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
                pending = []
            index += 1
        if pending or not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} has a shape without placement or no shape")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: {len(pins)} pins read, the section counts {section.group(1)}")
    return die, pins


def side_of(rect, die):
    """Edge that a pin shape touches, or 'over' for one inside the outline."""
    lx, ly, ux, uy = rect
    sides = []
    if abs(lx - die[0]) < TOLERANCE_UM:
        sides.append("west")
    if abs(ux - die[2]) < TOLERANCE_UM:
        sides.append("east")
    if abs(ly - die[1]) < TOLERANCE_UM:
        sides.append("south")
    if abs(uy - die[3]) < TOLERANCE_UM:
        sides.append("north")
    return "/".join(sides) if sides else "over"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Size, pins and obstructions {layer: [rect]} of the one macro in the file."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif keyword == "END" and len(words) == 2 and pin is not None and words[1] in pins:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if in_obstructions:
                    obstructions.setdefault(layer, [])
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obstructions:
                    obstructions[layer].append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
                else:
                    raise ValueError(f"{path}:{number}: a RECT outside any pin or obstruction")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > TOLERANCE_UM and height > TOLERANCE_UM else 0.0


def clip(rect, box):
    clipped = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
    return clipped if clipped[2] - clipped[0] > TOLERANCE_UM and clipped[3] - clipped[1] > TOLERANCE_UM else None


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
            if any(r[0] <= middle_x <= r[2] and r[1] <= middle_y <= r[3] for r in rects):
                area += (right - left) * (top - bottom)
    return area


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    key = lambda shape: (shape[0], tuple(round(value, 3) for value in shape[1]))
    return all(a[0] == b[0] and all(abs(p - q) < TOLERANCE_UM for p, q in zip(a[1], b[1]))
               for a, b in zip(sorted(first, key=key), sorted(second, key=key)))


def read_keepout(path):
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "keepout_um":
                return tuple(float(value) for value in words[1:5])
    raise ValueError(f"{path}: no keepout_um line")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(lef_path, def_path, floorplan_path):
    failures = []
    die, def_pins = read_def_pins(def_path)
    size, lef_pins, obstructions = read_lef(lef_path)
    keepout = read_keepout(floorplan_path)

    if abs(size[0] - (die[2] - die[0])) > TOLERANCE_UM or abs(size[1] - (die[3] - die[1])) > TOLERANCE_UM:
        failures.append(f"size {size[0]} x {size[1]} um, the DEF's die is {die[2] - die[0]} x {die[3] - die[1]} um")

    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} of the abstract is not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected, found = def_pins[name], lef_pins[name]
        if expected["direction"] != found["direction"]:
            failures.append(f"pin {name} is {found['direction']}, the DEF says {expected['direction']}")
        expected_layers = sorted({shape[0] for shape in expected["shapes"]})
        found_layers = sorted({shape[0] for shape in found["shapes"]})
        if expected_layers != found_layers:
            failures.append(f"pin {name} is on {'/'.join(found_layers)}, the DEF puts it on {'/'.join(expected_layers)}")
        elif not same_shapes(expected["shapes"], found["shapes"]):
            failures.append(f"pin {name} has other rectangles than the DEF's: "
                            f"{found['shapes'][:2]} against {expected['shapes'][:2]}")
        expected_sides = sorted({side_of(shape[1], die) for shape in expected["shapes"]})
        found_sides = sorted({side_of(shape[1], (0.0, 0.0, size[0], size[1])) for shape in found["shapes"]})
        if expected_sides != found_sides:
            failures.append(f"pin {name} is on the {'/'.join(found_sides)} side, the DEF's on the {'/'.join(expected_sides)}")

    outline = (0.0, 0.0, size[0], size[1])
    wanted = size[0] * size[1] - overlap_area(outline, keepout)
    for layer in KEEPOUT_LAYERS:
        rects = [clip(rect, outline) for rect in obstructions.get(layer, [])]
        rects = [rect for rect in rects if rect]
        for rect in rects:
            if overlap_area(rect, keepout) > 0.0:
                failures.append(f"obstruction {rect} on {layer} overlaps the keep-out {keepout}")
        inside = [clip(rect, keepout) for rect in rects]
        covered = union_area(rects) - union_area([rect for rect in inside if rect])
        if abs(covered - wanted) > 0.01:
            failures.append(f"obstructions on {layer} cover {covered:.1f} um2 of the outline less the keep-out, "
                            f"which is {wanted:.1f} um2")
    return failures, def_pins, die


def main(arguments):
    if len(arguments) != 4:
        print("usage: check_abstract.py LEF DEF FLOORPLAN_REPORT REPORT")
        return 2
    lef_path, def_path, floorplan_path, report_path = arguments
    try:
        failures, pins, _ = check(lef_path, def_path, floorplan_path)
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        failures, pins = [f"the check could not read its inputs: {error}"], {}
    lines = [f"FAIL abstract: {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL abstract: {len(failures)} differences in {lef_path}")
    else:
        lines.append(f"PASS abstract: {len(pins)} pins equal to the DEF's in direction, layer, rectangle and side; "
                     f"no obstruction on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} in the keep-out")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:20] + lines[-1:] if len(lines) > 21 else lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
