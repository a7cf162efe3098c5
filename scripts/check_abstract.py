#!/usr/bin/env python3
# Abstract openings check

import argparse
import os
import re
import sys

METALS = [f"M{number}" for number in range(1, 10)]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
SUPPLY_PORT_LAYER = "M5"
ITEMS = ["size", "keep-out", "corridor", "coverage", "pins", "supply ports"]


class LefError(Exception):
    pass


def read_lef(path):
    """Return the macro's size, pins and obstructions from a LEF abstract, in database units."""
    if not os.path.isfile(path):
        raise LefError(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Take the grid from the UNITS section first, since every shape is held to it
    units = 1000
    for line in lines:
        match = re.match(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            units = int(match.group(1))

    def number(text, line_number):
        try:
            value = float(text) * units
        except ValueError:
            raise LefError(f"line {line_number}: '{text}' is no number")
        if abs(value - round(value)) > 1e-6:
            raise LefError(f"line {line_number}: {text} is off the {units} a micron grid")
        return round(value)

    macro = {"name": None, "size": None, "pins": {}, "obstructions": [], "units": units}
    section = None
    pin = None
    layer = None
    macros = 0
    for line_number, line in enumerate(lines, 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.replace(";", " ; ").split()

        # Shapes of a port or the obstructions, where every line must be understood
        if section in ("PORT", "OBS"):
            if words == ["END"]:
                section = "PIN" if section == "PORT" else "MACRO"
                layer = None
            elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                layer = words[1]
            elif words[0] == "RECT" and words[-1] == ";" and len(words) in (6, 8):
                if layer is None:
                    raise LefError(f"line {line_number}: RECT before any LAYER in {section}")
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                if len(words) == 8 and words[1] != "MASK":
                    raise LefError(f"line {line_number}: '{text}' not understood in {section}")
                x1, y1, x2, y2 = (number(value, line_number) for value in values)
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "PORT":
                    macro["pins"][pin]["shapes"].append((layer, box))
                else:
                    macro["obstructions"].append((layer, box))
            else:
                raise LefError(f"line {line_number}: '{text}' not understood in {section}")
            continue

        # Statements of the macro and its pins
        if words[0] == "MACRO":
            macros += 1
            macro["name"] = words[1]
            section = "MACRO"
        elif section == "MACRO" and words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise LefError(f"line {line_number}: '{text}' is no SIZE statement")
            macro["size"] = (number(words[1], line_number), number(words[3], line_number))
        elif section == "MACRO" and words[0] == "ORIGIN":
            if len(words) < 3 or number(words[1], line_number) or number(words[2], line_number):
                raise LefError(f"line {line_number}: the origin is not 0 0, which this check does not handle")
        elif section == "MACRO" and words[0] == "PIN":
            pin = words[1]
            if pin in macro["pins"]:
                raise LefError(f"line {line_number}: pin {pin} appears twice")
            macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            section = "PIN"
        elif section == "MACRO" and words == ["OBS"]:
            section = "OBS"
        elif section == "MACRO" and words[0] == "END":
            section = None
        elif section == "PIN" and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif section == "PIN" and words == ["PORT"]:
            section = "PORT"
        elif section == "PIN" and words[0] == "END":
            if words[1:2] != [pin]:
                raise LefError(f"line {line_number}: pin {pin} ends as '{text}'")
            section = "MACRO"

    if macros != 1:
        raise LefError(f"{path} holds {macros} macros, not one")
    if macro["size"] is None:
        raise LefError(f"{path} gives no SIZE")
    if section is not None:
        raise LefError(f"{path} ends inside {section}")
    return macro


def merge(intervals):
    """Join overlapping or touching intervals."""
    joined = []
    for low, high in sorted(intervals):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
        elif low < high:
            joined.append([low, high])
    return [tuple(interval) for interval in joined]


def subtract(intervals, removed):
    """Return the parts of merged intervals that lie outside the removed ones."""
    result = []
    for low, high in intervals:
        for cut_low, cut_high in merge(removed):
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                result.append((low, cut_low))
            low = max(low, cut_high)
            if low >= high:
                break
        if low < high:
            result.append((low, high))
    return result


def intersect(intervals, other):
    """Return the overlap of two sets of intervals."""
    return subtract(intervals, subtract(intervals, other))


class Region:
    """Area of a set of slab pieces, with the first piece kept as an example."""

    def __init__(self):
        self.area = 0
        self.example = None

    def add(self, x1, x2, intervals):
        for low, high in intervals:
            self.area += (x2 - x1) * (high - low)
            if self.example is None:
                self.example = (x1, low, x2, high)


def judge_layer(boxes, block, openings):
    """Compare a layer's obstructions with the block less its openings, slab by slab across x."""
    edges = {block[0], block[2]}
    for box in list(boxes) + list(openings.values()):
        edges.update((box[0], box[2]))
    edges = sorted(edges)
    covered_openings = {name: Region() for name in openings}
    uncovered = Region()
    outside = Region()
    for x1, x2 in zip(edges, edges[1:]):
        covered = merge([(box[1], box[3]) for box in boxes if box[0] <= x1 and box[2] >= x2])
        inside = block[0] <= x1 and block[2] >= x2
        block_span = [(block[1], block[3])] if inside else []
        open_spans = []
        for name, box in openings.items():
            if inside and box[0] <= x1 and box[2] >= x2:
                span = intersect([(box[1], box[3])], block_span)
                covered_openings[name].add(x1, x2, intersect(covered, span))
                open_spans += span
        outside.add(x1, x2, subtract(covered, block_span))
        uncovered.add(x1, x2, subtract(subtract(block_span, covered), open_spans))
    return covered_openings, uncovered, outside


def overlaps(box, other):
    return min(box[2], other[2]) > max(box[0], other[0]) and min(box[3], other[3]) > max(box[1], other[1])


def microns(box, units):
    return "(" + ", ".join(f"{value / units:.3f}" for value in box) + ")"


def check(path, die, keepout, corridor, corridor_layers, quiet=False):
    """Judge one abstract and return the names of the items that failed."""
    def say(text):
        if not quiet:
            print(f"abstract: {text}", flush=True)

    try:
        macro = read_lef(path)
    except LefError as error:
        say(f"FAIL read: {error}")
        say("0 passed, 1 failed")
        return ["read"]
    units = macro["units"]
    say(f"read {path}: macro {macro['name']}, {len(macro['pins'])} pins, "
        f"{len(macro['obstructions'])} obstruction shapes")

    # Move the die's boxes into the macro's frame, whose origin is the die's lower-left corner
    def scaled(box):
        return tuple(round(value * units) - round(origin * units) for value, origin in zip(box, die[:2] * 2))

    block = scaled(die)
    keepout_box = scaled(keepout)
    corridor_box = scaled(corridor)
    openings = {layer: {} for layer in METALS}
    for layer in KEEPOUT_LAYERS:
        openings[layer]["keep-out"] = keepout_box
    for layer in corridor_layers:
        openings[layer]["corridor"] = corridor_box

    # A cut layer opens where both metals around it open
    for number in range(1, 9):
        below, above = openings[f"M{number}"], openings[f"M{number + 1}"]
        openings[f"V{number}"] = {name: box for name, box in below.items() if name in above}

    faults = {item: [] for item in ITEMS}
    skipped = sorted({name for name, _ in macro["obstructions"]} - set(METALS) - set(openings))
    if skipped:
        say(f"obstructions on {', '.join(skipped)} are not judged")

    # Size against the die
    width, height = block[2] - block[0], block[3] - block[1]
    if macro["size"] != (width, height):
        faults["size"].append(f"SIZE {macro['size'][0] / units:.3f} BY {macro['size'][1] / units:.3f}, "
                              f"die {width / units:.3f} x {height / units:.3f}")
    report("size", faults, say, f"SIZE {macro['size'][0] / units:.3f} BY {macro['size'][1] / units:.3f} equals the die")

    # Openings and coverage, layer by layer
    for layer in METALS + [f"V{number}" for number in range(1, 9)]:
        boxes = [box for name, box in macro["obstructions"] if name == layer]
        if layer.startswith("V") and not (boxes and openings[layer]):
            continue
        covered_openings, uncovered, outside = judge_layer(boxes, block, openings[layer])
        for name, region in covered_openings.items():
            if region.area:
                faults[name].append(f"{layer} obstructs {region.area / units ** 2:.3f} um2 of the {name}, "
                                    f"first at {microns(region.example, units)}")
        if layer.startswith("V"):
            continue
        if uncovered.area:
            faults["coverage"].append(f"{layer} leaves {uncovered.area / units ** 2:.3f} um2 of the block open "
                                      f"outside its openings, first at {microns(uncovered.example, units)}")
        if outside.area:
            faults["coverage"].append(f"{layer} obstructs {outside.area / units ** 2:.3f} um2 outside the block, "
                                      f"first at {microns(outside.example, units)}")
    report("keep-out", faults, say, f"no obstruction over the keep-out on {', '.join(KEEPOUT_LAYERS)} or the vias "
           "between them")
    report("corridor", faults, say, f"no obstruction over the corridor on {', '.join(corridor_layers)}")
    report("coverage", faults, say, f"{METALS[0]} to {METALS[-1]} obstruct the whole block less their openings")

    # Pin shapes clear of the openings on their own layer
    shapes = 0
    for pin, data in sorted(macro["pins"].items()):
        for layer, box in data["shapes"]:
            shapes += 1
            for name, opening in openings.get(layer, {}).items():
                if overlaps(box, opening):
                    faults["pins"].append(f"{pin} has a {layer} shape {microns(box, units)} in the {name}")
    report("pins", faults, say, f"none of {shapes} shapes of {len(macro['pins'])} pins lies in an opening")

    # A supply port of each kind over the keep-out, for the monitor
    found = []
    for use in ("POWER", "GROUND"):
        pins = [pin for pin, data in macro["pins"].items() if data["use"] == use]
        ports = [(pin, box) for pin in pins for layer, box in macro["pins"][pin]["shapes"]
                 if layer == SUPPLY_PORT_LAYER and box[0] >= keepout_box[0] and box[1] >= keepout_box[1]
                 and box[2] <= keepout_box[2] and box[3] <= keepout_box[3]]
        if not ports:
            faults["supply ports"].append(f"no {use} pin has a {SUPPLY_PORT_LAYER} shape over the keep-out")
        found += [f"{pin} {microns(box, units)}" for pin, box in ports]
    report("supply ports", faults, say, f"{SUPPLY_PORT_LAYER} supply ports over the keep-out: {'; '.join(found)}")

    failed = [item for item in ITEMS if faults[item]]
    say(f"{len(ITEMS) - len(failed)} passed, {len(failed)} failed")
    return failed


def report(item, faults, say, passed):
    if faults[item]:
        for fault in faults[item]:
            say(f"FAIL {item}: {fault}")
    else:
        say(f"PASS {item}: {passed}")


def replace_obstructions(text, layer, change):
    """Rewrite one layer's obstruction shapes in a LEF's OBS section through change(boxes in um)."""
    start = text.index("\n  OBS")
    pattern = re.compile(r"(\n\s*LAYER\s+" + layer + r"\s*;\n)((?:\s*RECT[^\n]*\n)*)")
    match = pattern.search(text, start)
    if not match:
        raise LefError(f"no {layer} obstruction to change")
    boxes = [tuple(float(value) for value in line.split()[1:5]) for line in match.group(2).splitlines() if line.strip()]
    lines = "".join(f"     RECT  {' '.join(f'{value:.3f}' for value in box)} ;\n" for box in change(boxes))
    return text[:match.start(2)] + lines + text[match.end(2):]


def cut_boxes(boxes, hole):
    """Cut a hole out of boxes, leaving up to four boxes around it from each."""
    result = []
    for box in boxes:
        x1, y1, x2, y2 = box
        if hole[0] >= x2 or hole[2] <= x1 or hole[1] >= y2 or hole[3] <= y1:
            result.append(box)
            continue
        low, high = max(y1, hole[1]), min(y2, hole[3])
        pieces = [(x1, y1, x2, low), (x1, high, x2, y2),
                  (x1, low, max(x1, hole[0]), high), (min(x2, hole[2]), low, x2, high)]
        result += [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]
    return result


def drop_shapes(text, pin, layer):
    """Remove a pin's shapes on one layer from a LEF."""
    start = text.index(f"\n  PIN {pin}\n")
    end = text.index(f"\n  END {pin}\n", start)
    body, count = re.subn(r"\n\s*LAYER " + layer + r" ;(\n\s*RECT[^\n]*)+", "", text[start:end], count=1)
    if count != 1:
        raise LefError(f"pin {pin} has no {layer} shapes to remove")
    return text[:start] + body + text[end:]


def self_test(path, die, keepout, corridor, corridor_layers, work):
    """Fail the check on bad copies of a good abstract, each on exactly its own item."""
    print("abstract: self-test on the good abstract", flush=True)
    failed = check(path, die, keepout, corridor, corridor_layers)
    if failed:
        sys.exit(f"abstract: self-test FAIL, the good abstract {path} fails on {', '.join(failed)}")
    with open(path) as handle:
        good = handle.read()

    # Move the openings into the macro's frame, as the shapes are written there
    def local(box):
        return (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])

    macro_keepout, macro_corridor = local(keepout), local(corridor)

    # Open a 1 um hole on M3 at a quarter of the block's width and height, away from the keep-out
    hole_x = 0.25 * (die[2] - die[0])
    hole_y = 0.25 * (die[3] - die[1])
    hole = (hole_x, hole_y, hole_x + 1.0, hole_y + 1.0)
    if overlaps(hole, macro_keepout):
        sys.exit("abstract: self-test FAIL, the M3 hole would fall in the keep-out")
    width = float(re.search(r"SIZE\s+(\S+)\s+BY", good).group(1))

    # Cover the corridor on its top layer, and open it on M6, which must stay closed
    covered_layer = corridor_layers[-1]
    if "M6" in corridor_layers:
        sys.exit("abstract: self-test FAIL, M6 is a corridor layer, so opening the corridor there is no fault")

    # Take the first signal pin for the pin cases
    signal = re.search(r"\n  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n    PORT\n", good)
    x, y = macro_corridor[:2]
    corridor_pin = f"      LAYER {corridor_layers[0]} ;\n        RECT  {x:.3f} {y:.3f} {x + 0.024:.3f} {y + 0.3:.3f} ;\n"

    cases = [
        ("keep-out covered on M2", "keep-out",
         lambda text: replace_obstructions(text, "M2", lambda boxes: boxes + [macro_keepout])),
        (f"corridor covered on {covered_layer}", "corridor",
         lambda text: replace_obstructions(text, covered_layer, lambda boxes: boxes + [macro_corridor])),
        ("hole opened on M3", "coverage",
         lambda text: replace_obstructions(text, "M3", lambda boxes: cut_boxes(boxes, hole))),
        ("corridor opened on M6 too", "coverage",
         lambda text: replace_obstructions(text, "M6", lambda boxes: cut_boxes(boxes, macro_corridor))),
        ("SIZE 1 um wider", "size",
         lambda text: re.sub(r"SIZE\s+\S+\s+BY", f"SIZE {width + 1.0:.3f} BY", text, count=1)),
        ("signal pin shape in the corridor", "pins",
         lambda text: text[:signal.end()] + corridor_pin + text[signal.end():]),
        ("VDD port over the keep-out removed", "supply ports",
         lambda text: drop_shapes(text, "VDD", SUPPLY_PORT_LAYER)),
        ("polygon in the obstructions", "read",
         lambda text: text.replace("\n  OBS\n", "\n  OBS\n    LAYER M8 ;\n     POLYGON  0 0 1 0 1 1 ;\n", 1)),
        ("unknown statement in a port", "read",
         lambda text: text[:signal.end()] + "      CLASS CORE ;\n" + text[signal.end():]),
    ]
    os.makedirs(work, exist_ok=True)
    problems = []
    for number, (name, expected, change) in enumerate(cases, 1):
        try:
            text = change(good)
        except (LefError, AttributeError, ValueError) as error:
            problems.append(f"{name}: no bad copy made ({error})")
            continue
        if text == good:
            problems.append(f"{name}: the bad copy equals the good abstract")
            continue
        bad = os.path.join(work, f"bad_{number}.lef")
        with open(bad, "w") as handle:
            handle.write(text)
        failed = check(bad, die, keepout, corridor, corridor_layers, quiet=True)
        verdict = "as expected" if failed == [expected] else f"expected {expected} alone"
        print(f"abstract: self-test, {name} ({bad}): fails on {', '.join(failed) or 'nothing'}, {verdict}", flush=True)
        if failed != [expected]:
            problems.append(f"{name}: failed on {', '.join(failed) or 'nothing'}, expected {expected} alone")
    for problem in problems:
        print(f"abstract: self-test FAIL, {problem}")
    if problems:
        sys.exit(f"abstract: self-test FAIL, {len(problems)} of {len(cases)} bad copies not caught as expected")
    print(f"abstract: self-test PASS, the good abstract passes and each of {len(cases)} bad copies fails on its item")


def box_argument(text):
    values = text.split()
    try:
        box = tuple(float(value) for value in values)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not four numbers")
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise argparse.ArgumentTypeError(f"'{text}' is not x1 y1 x2 y2 with x1 < x2 and y1 < y2")
    return box


def main():
    parser = argparse.ArgumentParser(description="Check the abstract's openings for the monitor")
    parser.add_argument("lef")
    parser.add_argument("--die", type=box_argument, required=True, help='"x1 y1 x2 y2" in um')
    parser.add_argument("--keepout", type=box_argument, required=True, help='"x1 y1 x2 y2" in um')
    parser.add_argument("--corridor", type=box_argument, required=True, help='"x1 y1 x2 y2" in um')
    parser.add_argument("--corridor-layers", required=True, help="M5,M7 or \"M5 M7\"")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/abstract_check", help="folder for the self-test's bad copies")
    arguments = parser.parse_args()

    corridor_layers = [layer for layer in re.split(r"[,\s]+", arguments.corridor_layers) if layer]
    unknown = [layer for layer in corridor_layers if layer not in METALS]
    if unknown or not corridor_layers:
        sys.exit(f"abstract: FAIL, corridor layers '{arguments.corridor_layers}' are not among {', '.join(METALS)}")

    if arguments.self_test:
        self_test(arguments.lef, arguments.die, arguments.keepout, arguments.corridor, corridor_layers, arguments.work)
        return
    failed = check(arguments.lef, arguments.die, arguments.keepout, arguments.corridor, corridor_layers)
    if failed:
        sys.exit(f"abstract: FAIL, {arguments.lef} fails on {', '.join(failed)}")
    print(f"abstract: PASS, {arguments.lef}")


if __name__ == "__main__":
    main()
