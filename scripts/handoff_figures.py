#!/usr/bin/env python3
# Hand-off figures of the release runs

import argparse
import hashlib
import json
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REVISIONS = ["base", "final"]
METALS = [f"M{number}" for number in range(1, 10)]
CORNER_NAMES = {"SS": "slow", "FF": "fast", "TT": "typical"}
STARTED = time.time()
stage = ["start"]


class Missing(Exception):
    """A figure that the notes need is missing or cannot be read."""

    def __init__(self, item, reason):
        super().__init__(f"{item}: {reason}")
        self.item = item


def progress(text):
    stage[0] = text
    print(f"handoff_figures: [{time.time() - STARTED:5.0f} s] {text}", flush=True)


def need(condition, item, reason):
    if not condition:
        raise Missing(item, reason)


def read_text(path, item):
    need(os.path.isfile(path), item, f"{path} does not exist")
    with open(path, errors="replace") as handle:
        return handle.read()


def microns(value, units):
    return value / units


def fmt(value, digits=3):
    return f"{value:.{digits}f}"


# Routed DEF

def read_points(tokens, start, item):
    """Read '( x y [ext] )' at tokens[start]; return the two values (None for '*') and the next index."""
    need(tokens[start] == "(", item, f"expected '(' at '{' '.join(tokens[start:start + 6])}'")
    end = tokens.index(")", start)
    values = tokens[start + 1:end]
    need(len(values) in (2, 3), item, f"unread point '{' '.join(tokens[start:end + 1])}'")
    x, y = [None if value == "*" else int(value) for value in values[:2]]
    return x, y, end + 1


def read_path(tokens, item):
    """Read one routing path (after its layer and width): wires as boxes of centre lines, vias and patches."""
    wires, vias, patches = [], [], []
    index = 0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            x, y, index = read_points(tokens, index, item)
            x = last[0] if x is None else x
            y = last[1] if y is None else y
            if last is not None and (x, y) != last:
                wires.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            last = (x, y)
        elif token == "RECT":
            need(last is not None and tokens[index + 1] == "(" and tokens[index + 6] == ")", item,
                 f"unread patch '{' '.join(tokens[index:index + 7])}'")
            dx1, dy1, dx2, dy2 = [int(value) for value in tokens[index + 2:index + 6]]
            patches.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
        elif token == "MASK":
            index += 2
        elif token in ("+", "SHAPE"):
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w\[\]./$-]*", token) and last is not None:
            vias.append((token, last))
            index += 1
        else:
            raise Missing(item, f"unread routing '{' '.join(tokens)}'")
    return wires, vias, patches


def crosses(box, area):
    """Tell whether a box (or a centre line) reaches into the open interior of an area."""
    if box[0] == box[2]:
        return area[0] < box[0] < area[2] and box[1] < area[3] and box[3] > area[1]
    if box[1] == box[3]:
        return area[1] < box[1] < area[3] and box[0] < area[2] and box[2] > area[0]
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def read_def(path, item):
    """Read the die, rows, pins, blockages, supply wiring and the signal wiring near the keep-out."""
    need(os.path.isfile(path), item, f"{path} does not exist")
    layout = {"units": None, "die": None, "rows": [], "pins": {}, "blockages": [], "keepout": None,
              "keepout_layers": [], "corridor": None, "supply": [], "signal": {}, "vias": {}}
    section = None
    statement = []
    areas = None
    net = None
    routing = False
    supply_net = None
    supply_width = None

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{item}, line {number}"
            if number % 500000 == 0:
                progress(f"{item}: {number:,} lines read")

            # Sections
            match = re.match(r"(PINS|BLOCKAGES|SPECIALNETS|NETS|COMPONENTS|VIAS|NONDEFAULTRULES)\s+\d+\s*;", text)
            if match and section is None:
                section = match.group(1)
                if section == "NETS":
                    need(layout["keepout"] is not None, item, "the DEF gives no keep-out blockage before its nets")
                    areas = {"keep-out": layout["keepout"]}
                    if layout["corridor"]:
                        areas["corridor"] = layout["corridor"]["box"]
                continue
            if section and text == f"END {section}":
                if section == "BLOCKAGES":
                    settle_blockages(layout, item)
                section = None
                continue

            # Header
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    need(len(values) == 4, where, f"unread die area '{text}'")
                    layout["die"] = tuple(values)
                elif text.startswith("ROW "):
                    fields = text.split()
                    known = len(fields) >= 12 and (fields[6], fields[8], fields[10]) == ("DO", "BY", "STEP")
                    need(known, where, f"unread row '{text}'")
                    x, y = int(fields[3]), int(fields[4])
                    columns, lines, step = int(fields[7]), int(fields[9]), int(fields[11])
                    need(lines == 1, where, f"row of {lines} lines")
                    layout["rows"].append((x, y, x + columns * step))
                continue

            # Pins, one statement a pin
            if section == "PINS":
                statement.append(text)
                if text.endswith(";"):
                    read_pin(" ".join(statement), layout, where)
                    statement = []
                continue

            # Blockages
            if section == "BLOCKAGES":
                statement.append(text)
                if text.endswith(";"):
                    read_blockage(" ".join(statement), layout, where)
                    statement = []
                continue

            # Supply wiring
            if section == "SPECIALNETS":
                if text.startswith("- "):
                    supply_net = text.split()[1]
                    routing = False
                match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(.*?)\s*;?$", text)
                if match:
                    layer, supply_width, rest = match.group(1), int(match.group(2)), match.group(3)
                    shape = re.match(r"\+ SHAPE (\S+)\s*(.*)$", rest)
                    kind, rest = (shape.group(1), shape.group(2)) if shape else ("", rest)
                    wires, vias, patches = read_path(rest.split(), where)
                    need(not patches, where, f"unread supply patch '{text}'")
                    for wire in wires:
                        layout["supply"].append((supply_net, layer, supply_width, kind, wire))
                    routing = True
                elif routing and text not in (";", "") and not text.startswith("+ USE"):
                    raise Missing(where, f"unread supply wiring '{text}'")
                continue

            # Signal wiring, kept only where it reaches the keep-out or the corridor
            if section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    routing = False
                match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*?)\s*;?$", text)
                if match:
                    routing = True
                    layer = match.group(1)
                    need(layer in METALS, where, f"unknown layer {layer}")
                    wires, vias, patches = read_path(match.group(2).split(), where)
                    for name, area in areas.items():
                        for box in wires + patches:
                            if crosses(box, area):
                                layout["signal"].setdefault((name, layer), []).append(net)
                        for via, (x, y) in vias:
                            if area[0] < x < area[2] and area[1] < y < area[3]:
                                layout["vias"].setdefault((name, layer), []).append(net)
                elif routing and text not in (";", ""):
                    raise Missing(where, f"unread signal wiring '{text}'")
                continue

    need(layout["units"] and layout["die"], item, f"{path} gives no units or die area")
    need(layout["rows"], item, f"{path} has no rows")
    need(layout["pins"], item, f"{path} has no pins")
    need(areas is not None, item, f"{path} has no NETS section")
    need(layout["supply"], item, f"{path} has no supply wiring")
    return layout


def read_pin(text, layout, where):
    """Read one pin statement: net, direction, use and its shapes placed in die coordinates."""
    head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
    need(head, where, f"unread pin '{text[:80]}'")
    name, net = head.groups()
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    need(direction and use, where, f"pin {name} has no direction or use")

    # Place each port's shapes at its location, orientation N only
    shapes = []
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
        need(place, where, f"pin {name} is not placed")
        need(place.group(3) == "N", where, f"pin {name} has orientation {place.group(3)}, which is not read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            shapes.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    need(shapes, where, f"pin {name} has no shape")
    need(name not in layout["pins"], where, f"pin {name} appears twice")
    layout["pins"][name] = {"net": net, "direction": direction.group(1), "use": use.group(1),
                            "special": "+ SPECIAL" in text, "shapes": sorted(shapes)}


def read_blockage(text, layout, where):
    box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    need(box, where, f"unread blockage '{text}'")
    box = tuple(int(value) for value in box.groups())
    if text.startswith("- PLACEMENT"):
        layout["blockages"].append(("placement", box))
        return
    layer = re.match(r"- LAYER (\S+)", text)
    need(layer, where, f"unread blockage '{text}'")
    layout["blockages"].append((layer.group(1), box))


def settle_blockages(layout, item):
    """Take the placement blockage as the keep-out, and the routing blockages elsewhere as the corridor."""
    placement = [box for kind, box in layout["blockages"] if kind == "placement"]
    need(len(placement) == 1, item, f"{len(placement)} placement blockages, where one keep-out is expected")
    layout["keepout"] = placement[0]
    layout["keepout_layers"] = sorted({kind for kind, box in layout["blockages"]
                                       if kind != "placement" and box == placement[0]}, key=METALS.index)
    others = {}
    for kind, box in layout["blockages"]:
        if kind != "placement" and box != placement[0]:
            others.setdefault(box, []).append(kind)
    need(len(others) <= 1, item, f"routing blockages in {len(others)} boxes besides the keep-out, where at most "
                                 f"one corridor is expected")
    layout["corridor"] = None
    for box, layers in others.items():
        layout["corridor"] = {"box": box, "layers": sorted(layers, key=METALS.index)}


# Pins

def edge_of(pin, die, item):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    raise Missing(item, f"a pin shape at {x1} {y1} lies on no edge")


def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(layout, item):
    """Group each edge's signal pins, in order along the edge, into runs of one bus in index order."""
    units = layout["units"]
    by_edge = {}
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        need(len(pin["shapes"]) == 1, item, f"signal pin {name} has {len(pin['shapes'])} shapes")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        edge = edge_of(pin, layout["die"], item)
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        across = (x2 - x1) if edge in ("west", "east") else (y2 - y1)
        width = (y2 - y1) if edge in ("west", "east") else (x2 - x1)
        by_edge.setdefault(edge, []).append((along, name, layer, width, across))

    order, summary = [], []
    for edge in ("west", "east", "south", "north"):
        pins = sorted(by_edge.get(edge, []))
        if not pins:
            continue
        axis = "y" if edge in ("west", "east") else "x"
        groups = []
        for along, name, layer, width, across in pins:
            base, index = split_bus(name)
            last = groups[-1] if groups else None
            if last and last["base"] == base and index is not None and last["layer"] == layer and \
                    last["last"] is not None and index == last["last"] + 1:
                last.update(last=index, end=along, count=last["count"] + 1)
            else:
                groups.append({"base": base, "first": index, "last": index, "start": along, "end": along,
                               "layer": layer, "count": 1, "name": name})
        for group in groups:
            if group["count"] == 1:
                label, to = group["name"], ""
            else:
                label = f"{group['base']}[{group['first']}] to {group['base']}[{group['last']}]"
                to = f"{axis} {fmt(microns(group['end'], units))}"
            order.append([edge, group["layer"], label, f"{axis} {fmt(microns(group['start'], units))}", to])

        # Summarize the edge: layers, shape and spacing of neighbouring centres
        layers = sorted({pin[2] for pin in pins})
        shapes = sorted({(pin[3], pin[4]) for pin in pins})
        gaps = [later[0] - earlier[0] for earlier, later in zip(pins, pins[1:])]
        spacing = f"{fmt(microns(min(gaps), units))} to {fmt(microns(max(gaps), units))}" if gaps else "one pin"
        summary.append([edge, ", ".join(layers), str(len(pins)),
                        ", ".join(f"{fmt(microns(w, units))} x {fmt(microns(d, units), 1)}" for w, d in shapes),
                        spacing])
    return order, summary


def compare_pins(layouts, runs, item):
    """Fail when the revisions' pins differ in name, net, direction, use, layer, shape or place."""
    base, final = layouts["base"]["pins"], layouts["final"]["pins"]
    differing = sorted(set(base) ^ set(final))
    differing += sorted(name for name in set(base) & set(final) if base[name] != final[name])
    need(not differing, item, f"{len(differing)} pins differ between {runs['base']} and {runs['final']}, first "
                              f"{differing[:5]}")
    need(layouts["base"]["die"] == layouts["final"]["die"], item,
         f"die areas differ between {runs['base']} and {runs['final']}")


def supply_pin_rows(layout, item):
    """Describe each supply pin's shapes: layer, count, width, span and pitch."""
    units = layout["units"]
    rows = []
    for name, pin in sorted(layout["pins"].items()):
        if not pin["special"]:
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}, key=METALS.index):
            shapes = sorted(shape[1:] for shape in pin["shapes"] if shape[0] == layer)
            widths = {x2 - x1 for x1, y1, x2, y2 in shapes}
            lows = {y1 for x1, y1, x2, y2 in shapes}
            highs = {y2 for x1, y1, x2, y2 in shapes}
            need(len(widths) == 1 and len(lows) == 1 and len(highs) == 1, item,
                 f"{name} shapes on {layer} differ in width or span, which the table cannot give")
            pitches = sorted({later[0] - earlier[0] for earlier, later in zip(shapes, shapes[1:])})
            rows.append([name, layer, str(len(shapes)), fmt(microns(widths.pop(), units)),
                         f"y {fmt(microns(lows.pop(), units))} to {fmt(microns(highs.pop(), units))}",
                         ", ".join(fmt(microns(pitch, units)) for pitch in pitches) or "one shape",
                         f"x {fmt(microns(shapes[0][0], units))}"])
    need(rows, item, "no supply pins")
    return rows


def strap_rows(layout, layer, item):
    """Describe one layer's supply straps of each net: count, width, direction and spacing."""
    units = layout["units"]
    rows = []
    for net in sorted({entry[0] for entry in layout["supply"]}):
        straps = [(width, box) for name, strap_layer, width, kind, box in layout["supply"]
                  if name == net and strap_layer == layer and kind == "STRIPE" and width > 0]
        need(straps, item, f"no {layer} straps of {net}")
        across = sorted({box[1] for width, box in straps if box[1] == box[3]})
        upright = sorted({box[0] for width, box in straps if box[0] == box[2]})
        centres, direction = (across, "east to west") if len(across) >= len(upright) else (upright, "north to south")
        pitches = sorted({round(later - earlier) for earlier, later in zip(centres, centres[1:])})
        rows.append([net, layer, direction, str(len(centres)),
                     ", ".join(sorted({fmt(microns(width, units)) for width, box in straps})),
                     ", ".join(fmt(microns(pitch, units), 1) for pitch in pitches)])
    return rows


# Keep-out and corridor

def row_gaps(layout):
    """Give the distance from the keep-out to the nearest row end on each side."""
    x1, y1, x2, y2 = layout["keepout"]
    heights = sorted({row[1] for row in layout["rows"]})
    height = min(later - earlier for earlier, later in zip(heights, heights[1:]))
    gaps = {}
    for x, y, end in layout["rows"]:
        if y < y2 and y + height > y1:
            if end <= x1:
                gaps["west"] = min(gaps.get("west", 1e12), x1 - end)
            elif x >= x2:
                gaps["east"] = min(gaps.get("east", 1e12), x - x2)
            else:
                gaps["inside"] = gaps.get("inside", 0) + 1
        elif x < x2 and end > x1:
            if y >= y2:
                gaps["north"] = min(gaps.get("north", 1e12), y - y2)
            elif y + height <= y1:
                gaps["south"] = min(gaps.get("south", 1e12), y1 - y - height)
    return gaps


def crossing_text(entries, layers):
    """Give the shapes and nets on each layer, as 'M5: 12 in 9 nets'."""
    parts = []
    for layer in layers:
        nets = entries.get(layer, [])
        if nets:
            count = len(set(nets))
            parts.append(f"{layer}: {len(nets)} in {count} {'net' if count == 1 else 'nets'}")
    return "; ".join(parts) or "none"


def supply_over(layout, area, layer=None):
    """Count the supply straps that cross an area, by layer, or list one layer's straps with their x span."""
    units = layout["units"]
    found = {}
    for net, strap_layer, width, kind, box in layout["supply"]:
        if width == 0:
            continue
        half = width / 2
        shape = (box[0] - half, box[1], box[2] + half, box[3]) if box[0] == box[2] else \
            (box[0], box[1] - half, box[2], box[3] + half)
        if shape[0] < area[2] and shape[2] > area[0] and shape[1] < area[3] and shape[3] > area[1]:
            found.setdefault(strap_layer, set()).add((net, shape))
    if layer:
        spans = sorted({(shape[0], shape[2], net) for net, shape in found.get(layer, [])})
        return "; ".join(f"{net} x {fmt(microns(left, units))} to {fmt(microns(right, units))}"
                         for left, right, net in spans) or "none"
    return "; ".join(f"{key}: {len(found[key])}" for key in METALS if key in found) or "none"


def read_lef(path, item):
    """Read an abstract's obstructions by layer and its supply ports."""
    text = read_text(path, item)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    need(obstruction, item, f"{path} has no obstructions")
    shapes = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.fullmatch(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", line)
        need(match and layer, item, f"{path}: unread obstruction line '{line}'")
        shapes.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
    ports = {}
    for name in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN {name}\s*$(.*?)^\s*END {name}\s*$", text, re.S | re.M)
        need(pin, item, f"{path} has no pin {name}")
        layer = None
        for line in pin.group(1).splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", line)
            if match:
                ports.setdefault((name, layer), []).append(tuple(float(value) for value in match.groups()))
    return shapes, ports


def covered_share(rectangles, area):
    """Give the share of an area that a set of rectangles covers, from 0 to 1."""
    clipped = [(max(r[0], area[0]), max(r[1], area[1]), min(r[2], area[2]), min(r[3], area[3])) for r in rectangles]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({value for r in clipped for value in (r[0], r[2])})
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += (right - left) * (high - low)
                top = high
            elif high > top:
                covered += (right - left) * (high - top)
                top = high
    return covered / ((area[2] - area[0]) * (area[3] - area[1]))


def obstruction_text(shapes, area):
    """Say on which metal layers the abstract leaves an area open, partly covered or covered."""
    states = {}
    for layer in METALS:
        share = covered_share(shapes.get(layer, []), area)
        state = "open" if share == 0 else "covered" if share > 0.999999 else f"{100 * share:.0f}% covered"
        states.setdefault(state, []).append(layer)
    return "; ".join(f"{state} on {', '.join(layers)}" for state, layers in states.items())


# Sign-off reports

def load_report(build, revision, item):
    path = os.path.join(build, "signoff", revision, "report.json")
    text = read_text(path, item)
    try:
        report = json.loads(text)
    except ValueError as error:
        raise Missing(item, f"{path} is not JSON: {error}")
    for key in ("verdict", "figures", "checks", "inputs", "release", "name"):
        need(key in report, item, f"{path} has no '{key}'")
    return report


def check_item(report, check, name, item):
    """Return the text of one item of a check in report.json (checks.CHECK.items[].text)."""
    need(check in report["checks"], item, f"report.json has no check '{check}'")
    for entry in report["checks"][check].get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    raise Missing(item, f"report.json has no item '{name}' under check '{check}'")


def figure(report, key, item):
    """Return one figure of report.json (figures.KEY)."""
    need(key in report["figures"] and isinstance(report["figures"][key], (int, float)), item,
         f"report.json has no figure '{key}'")
    return float(report["figures"][key])


def parse(pattern, text, item):
    match = re.match(pattern, text)
    need(match, item, f"unparsed '{text}'")
    return match.groups()


def same_database(build, revision, report, item):
    """Fail unless the sign-off report was made from the build's own finished database."""
    key = f"build/{revision}/6_final.odb"
    need(key in report["inputs"], item, f"report.json names no {key} among its inputs")
    path = os.path.join(build, revision, "6_final.odb")
    need(os.path.isfile(path), item, f"{path} does not exist")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    need(digest.hexdigest() == report["inputs"][key], item,
         f"report.json was made from another {key} than {path}")


def slack_layout(report, item):
    """Find the modes and corners that the sign-off run timed, from its slack items (setup/MODE/CORNER)."""
    pairs = []
    for entry in report["checks"].get("slack", {}).get("items", []):
        parts = entry.get("name", "").split("/")
        if parts[0] == "setup" and len(parts) == 3:
            pairs.append((parts[1], parts[2]))
    need(pairs, item, "report.json has no setup items under check 'slack'")
    return pairs


def clock_names(report, item):
    """Find the clocks of the port-register items (port_skew/MODE/CORNER/CLOCK)."""
    names = []
    for entry in report["checks"].get("clocks", {}).get("items", []):
        parts = entry.get("name", "").split("/")
        if parts[0] == "port_skew" and len(parts) == 4 and parts[3] not in names:
            names.append(parts[3])
    need(names, item, "report.json has no port_skew items under check 'clocks'")
    return names


def pin_clock(build, revision, mode, corner, pin, item):
    """Find the clock of a register pin in the timing run's table (timing/MODE/CORNER/sta.tsv, 'sink' rows)."""
    path = os.path.join(build, "signoff", revision, "timing", mode, corner, "sta.tsv")
    need(os.path.isfile(path), item, f"{path} does not exist")
    with open(path) as handle:
        for line in handle:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 3 and fields[2] == pin:
                    return fields[1]
    raise Missing(item, f"{path} gives no clock for {pin}")


def feed_points(build, revision, net, item):
    """Count the drop analysis's feed points (ir/NET.tcl, ::so::sources) by layer."""
    text = read_text(os.path.join(build, "signoff", revision, "ir", f"{net}.tcl"), item)
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    need(line, item, f"ir/{net}.tcl sets no sources")
    layers = re.findall(r'\[list "(\w+)" \[list "-?\d+" "-?\d+" "-?\d+" "-?\d+"\]\]', line.group(1))
    need(layers, item, f"ir/{net}.tcl: unparsed sources")
    return ", ".join(f"{layers.count(layer)} on {layer}" for layer in sorted(set(layers)))


# Hand-off views

def spef_digest(path, item):
    """Hash a SPEF without its *DATE line."""
    need(os.path.isfile(path), item, f"{path} does not exist")
    digest = hashlib.sha256()
    dated = False
    with open(path, "rb") as handle:
        head = handle.read(4096)
        cut = re.search(rb"^\*DATE [^\n]*\n", head, re.M)
        if cut:
            head = head[:cut.start()] + head[cut.end():]
            dated = True
        digest.update(head)
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    need(dated, item, f"{path} has no *DATE line in its header")
    return digest.hexdigest()


def read_rows(build, revision, mode, corner, item):
    """Read one view's rows of the Liberty check (liberty_check/laiwu_ive_MODE_CORNER.rows) and its verdict."""
    folder = os.path.join(build, revision, "liberty_check")
    view = f"laiwu_ive_{mode}_{corner}.lib"
    text = read_text(os.path.join(folder, f"laiwu_ive_{mode}_{corner}.rows"), item)
    lines = text.splitlines()
    need(len(lines) > 2 and lines[0].startswith(f"# build/{revision}/handoff/{view} against ")
         and lines[0].endswith(f", {mode} mode at {corner}"), item, f"the rows of {view} have another header")
    rows = []
    for line in lines[2:]:
        fields = line.split()
        if line.endswith("no arc, no timed path"):
            rows.append({"port": fields[0], "arc": fields[1], "edge": fields[2], "judged": False})
            continue
        need(len(fields) in (9, 10), item, f"{view}: unparsed row '{line}'")
        rows.append({"port": fields[0], "arc": fields[1], "edge": fields[2], "judged": True,
                     "view": float(fields[3]), "timer": float(fields[4]), "difference": float(fields[5]),
                     "derates": float(fields[7]), "verdict": fields[8]})
    need(any(row["judged"] for row in rows), item, f"{view}: no judged rows")

    # Take the verdict from the session's log (liberty_check/CORNERNAME_MODE.log)
    log = read_text(os.path.join(folder, f"{CORNER_NAMES[corner]}_{mode}.log"), item)
    pattern = rf"^check_liberty: verdict build/{revision}/handoff/{re.escape(view)} (PASS|FAIL)$"
    verdict = re.search(pattern, log, re.M)
    need(verdict, item, f"{CORNER_NAMES[corner]}_{mode}.log gives no verdict for {view}")
    return rows, verdict.group(1)


def compress_ports(names):
    """Write port names as 'bus[4, 7 to 9]', buses in order of appearance."""
    buses = {}
    for name in names:
        base, index = split_bus(name)
        buses.setdefault(base, set())
        if index is not None:
            buses[base].add(index)
    parts = []
    for base, indexes in buses.items():
        if not indexes:
            parts.append(base)
            continue
        runs = []
        for index in sorted(indexes):
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        text = ", ".join(str(a) if a == b else f"{a} to {b}" for a, b in runs)
        parts.append(f"{base}[{text}]")
    return ", ".join(parts)


def input_group(port):
    """Name the interface of an input: the port name without its last word (q_data and q_valid give q)."""
    base = split_bus(port)[0]
    return base.rsplit("_", 1)[0]


def value_range(values, digits=1, unit=""):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}{unit}" if f"{low:.{digits}f}" == f"{high:.{digits}f}" else \
        f"{low:.{digits}f} to {high:.{digits}f}{unit}"


# Output

def table(header, rows):
    """Write a simple reStructuredText table."""
    for row in rows:
        need(row[0] != "", "table", f"a row of '{header[0]}' has an empty first cell")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def part(name, text, lead=""):
    """Wrap a part between the markers that the integration notes include, with a lead sentence ahead of them."""
    return (f"{lead}\n\n" if lead else "") + f".. start of {name}\n\n{text}\n\n.. end of {name}\n"


def gather(build, runs):
    """Read every figure of both revisions; raise Missing on the first one that is not there."""
    out = []
    reports, layouts, lefs = {}, {}, {}

    # Read the sign-off reports and tie them to the build's databases
    for revision in REVISIONS:
        reports[revision] = load_report(build, revision, f"sign-off report of {runs[revision]}")
        progress(f"{runs[revision]}: report.json read, verdict {reports[revision]['verdict']}")
        same_database(build, revision, reports[revision], f"database of {runs[revision]}")
        progress(f"{runs[revision]}: report.json was made from build/{revision}/6_final.odb")

    # Verdicts
    rows = []
    for revision in REVISIONS:
        report = reports[revision]
        statuses = {name: check.get("status") for name, check in report["checks"].items()}
        failed = sorted(name for name, status in statuses.items() if status not in ("pass", "n/a"))
        rows.append([revision, runs[revision], f"SIGNOFF {report['verdict']}",
                     str(sum(status == "pass" for status in statuses.values())),
                     ", ".join(name for name, status in statuses.items() if status == "n/a") or "none",
                     ", ".join(failed) or "none", "yes" if report["release"] else "no"])
    out.append(("Sign-off verdicts", part("verdicts", table(
        ["Revision", "Run", "Verdict", "Checks passed", "Not applicable", "Failed or open", "Release bars"], rows))))

    # Read the routed DEFs
    for revision in REVISIONS:
        path = os.path.join(build, revision, "6_final.def")
        progress(f"{runs[revision]}: reading {path}")
        layouts[revision] = read_def(path, f"routed DEF of {runs[revision]}")
        progress(f"{runs[revision]}: {len(layouts[revision]['pins'])} pins, {len(layouts[revision]['rows'])} rows, "
                 f"keep-out {layouts[revision]['keepout']}, corridor {layouts[revision]['corridor']}")
        lefs[revision] = read_lef(os.path.join(build, revision, "handoff", "laiwu_ive.lef"),
                                  f"abstract of {runs[revision]}")

    # Pins, equal in both revisions
    compare_pins(layouts, runs, "pins")
    layout = layouts["base"]
    units = layout["units"]
    order, summary = pin_rows(layout, "pins")
    signal = sum(not pin["special"] for pin in layout["pins"].values())
    die = layout["die"]
    text = (f"The routed DEFs of runs {runs['base']} and {runs['final']} give the same {signal} signal pins and "
            f"the same supply pins, equal in name, net, direction, use, layer, shape and place, on a die of "
            f"{fmt(microns(die[2] - die[0], units))} x {fmt(microns(die[3] - die[1], units))} um.")
    out.append(("Pins", part("pin edges", text + "\n\n" + table(
        ["Edge", "Layer", "Pins", "Shape, wide x deep (um)", "Centres apart (um)"], summary))))
    out.append(("Pin order", part("pin order", table(["Edge", "Layer", "Pins, in order", "From", "To"], order))))
    progress(f"pins: {signal} signal pins equal in {runs['base']} and {runs['final']}")

    # Supply pins and straps
    rows = supply_pin_rows(layout, "supply pins")
    out.append(("Supply pins", part("supply pins", table(
        ["Net", "Layer", "Shapes", "Width (um)", "Span (um)", "Pitch (um)", "Westmost shape from"], rows))))
    rows = strap_rows(layout, "M8", "M8 straps")
    for revision in REVISIONS[1:]:
        need(strap_rows(layouts[revision], "M8", "M8 straps") == rows, "M8 straps",
             f"{runs[revision]}'s M8 straps differ from {runs['base']}'s")
    out.append(("Straps under the supply pins", part("straps", table(
        ["Net", "Layer", "Running", "Straps", "Width (um)", "Spacing (um)"], rows))))

    # Timing per mode and corner
    pairs = slack_layout(reports["base"], "timing")
    need(slack_layout(reports["final"], "timing") == pairs, "timing", "the revisions were timed in other modes")
    rows = []
    for mode, corner in pairs:
        row = [mode, corner]
        for kind in ("setup", "hold"):
            for revision in REVISIONS:
                value = figure(reports[revision], f"{kind}_slack_{mode}_{corner}_ns", f"{kind} slack {mode} {corner}")
                row.append(f"{1000 * value:+.1f}")
        for revision in REVISIONS:
            value, = parse(r"(-?[\d.]+) ns", check_item(reports[revision], "slack", f"pulse_width/{mode}/{corner}",
                                                         "pulse width"), "pulse width")
            row.append(f"{1000 * float(value):+.1f}")
        rows.append(row)
    header = ["Mode", "Corner"] + [f"{kind} {runs[revision]}" for kind in ("Setup", "Hold", "Pulse width")
                                   for revision in REVISIONS]
    out.append(("Slack", part("slack", table(header, rows),
                              "The slacks are in ps, from sign-off's timing of each mode and corner.")))

    # Clocks: mean arrival at the port registers, registers off the mean, slew and pulse width
    clocks = clock_names(reports["base"], "clocks")
    modes = list(dict.fromkeys(mode for mode, corner in pairs))
    corners = list(dict.fromkeys(corner for mode, corner in pairs))
    arrival_rows, skew_rows = [], []
    for clock in clocks:
        for mode in modes:
            row = [clock, mode]
            skew = [clock, mode]
            counts, limits = {}, set()
            for revision in REVISIONS:
                worst = None
                for corner in corners:
                    row_value = figure(reports[revision], f"clock_arrival_{clock}_{mode}_{corner}_ns",
                                       f"clock arrival of {clock}")
                    row.append(fmt(row_value))
                    text = check_item(reports[revision], "clocks", f"port_skew/{mode}/{corner}/{clock}",
                                      f"port registers of {clock}")
                    value, limit, _, _, mean, over, count = parse(
                        r"(-?[\d.]+) ns \(at most ([\d.]+)\), (\S+) at (-?[\d.]+), mean (-?[\d.]+); (\d+) of (\d+) port "
                        r"registers over", text, f"port registers of {clock}")
                    need(abs(float(mean) - row_value) < 0.001, f"port registers of {clock}",
                         f"mean {mean} against clock_arrival {row_value:.4f}")
                    counts.setdefault(revision, set()).add(int(count))
                    limits.add(float(limit))
                    if worst is None or float(value) > worst[0]:
                        worst = (float(value), corner, int(over))
                skew.append(f"{1000 * worst[0]:.1f} ({worst[1]})")
                skew.append(str(worst[2]))
            arrival_rows.append(row)
            # the count may differ between the revisions, since the registers that end the scan chains at
            # scan_out are port registers too and the chains are stitched by placement; within a revision
            # every corner must count the same registers
            need(all(len(found) == 1 for found in counts.values()) and len(limits) == 1,
                 f"port registers of {clock}", "the corners count other registers, or the revisions other limits")
            per_revision = [next(iter(counts[revision])) for revision in REVISIONS]
            count_text = (str(per_revision[0]) if len(set(per_revision)) == 1
                          else " / ".join(f"{n} ({runs[r]})" for n, r in zip(per_revision, REVISIONS)))
            skew_rows.append(skew[:2] + [count_text, f"{1000 * limits.pop():.1f}"] + skew[2:])
    header = ["Clock", "Mode"] + [f"{corner} {runs[revision]}" for revision in REVISIONS for corner in corners]
    out.append(("Clock arrival", part("clock arrival", table(header, arrival_rows),
                                      "The mean clock arrival at the port registers is in ns, as sign-off measures "
                                      "it.")))
    header = ["Clock", "Mode", "Port registers", "Limit (ps)"]
    for revision in REVISIONS:
        header += [f"Worst off the mean {runs[revision]} (ps)", f"Over {runs[revision]}"]
    out.append(("Port registers", part("port registers", table(header, skew_rows))))

    rows = []
    row = ["Clock-pin slew at TT (ps)"]
    for revision in REVISIONS:
        row.append(f"{figure(reports[revision], 'clock_slew_ps', 'clock slew'):.1f}")
    rows.append(row)
    row = ["Smallest pulse-width slack"]
    for revision in REVISIONS:
        smallest = None
        for mode, corner in pairs:
            text = check_item(reports[revision], "slack", f"pulse_width/{mode}/{corner}", "pulse width")
            value, pin = parse(r"(-?[\d.]+) ns \(at least [-\d.]+\), (\S+)$", text, "pulse width")
            if smallest is None or float(value) < smallest[0]:
                smallest = (float(value), mode, corner, pin)
        clock = pin_clock(build, revision, smallest[1], smallest[2], smallest[3], "pulse width")
        row.append(f"{smallest[0]:.3f} ns on {clock} ({smallest[1]}, {smallest[2]})")
    rows.append(row)
    row = ["Clock skew (ns)"]
    for revision in REVISIONS:
        row.append(fmt(figure(reports[revision], "clock_skew_ns", "clock skew")))
    rows.append(row)
    out.append(("Clock figures", part("clock figures", table(["Figure"] + [runs[r] for r in REVISIONS], rows))))
    progress("timing and clock figures read")

    # Power and static drop
    rows = []
    row = ["Power, workload at TT (mW)"]
    for revision in REVISIONS:
        text = check_item(reports[revision], "power", "total", "power")
        parse(r"[\d.]+ mW on the run .*corner TT$", text, "power")
        row.append(f"{figure(reports[revision], 'power_mw', 'power'):.2f}")
    rows.append(row)
    limits = {}
    shares = {}
    for net in ("VDD", "VSS"):
        row = [f"Feed points, {net}"]
        for revision in REVISIONS:
            row.append(feed_points(build, revision, net, f"feed points of {net}"))
        rows.append(row)
    for net in ("VDD", "VSS"):
        row = [f"Static drop, {net} (%)"]
        for revision in REVISIONS:
            text = check_item(reports[revision], "ir", f"drop/{net}", f"drop on {net}")
            value, limit, millivolts, place = parse(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", text,
                                                    f"drop on {net}")
            row.append(f"{float(value):.2f}, {millivolts} mV at {place}")
            limits[net] = float(limit)
            shares[net] = min(shares.get(net, 100.0), float(limit) - float(value))
        rows.append(row)
    out.append(("Power and drop", part("drop", table(["Figure"] + [runs[r] for r in REVISIONS], rows))))

    # Share of the drop left to the chip: the block's limit taken as the chip's, less the larger drop
    text = " and ".join(f"{shares[net]:.2f}% on {net}" for net in ("VDD", "VSS"))
    limit_text = " and ".join(f"{limits[net]:g}%" for net in ("VDD", "VSS")) \
        if limits["VDD"] != limits["VSS"] else f"{limits['VDD']:g}%"
    out.append(("Chip share", part("chip share",
                                   f"Under a chip limit of {limit_text} per rail, the chip's own grid may drop "
                                   f"{text}, the limit less the larger drop of runs {runs['base']} and "
                                   f"{runs['final']}.")))
    progress("power and drop read")

    # Keep-out, corridor and the abstract over them
    rows = []
    areas = {}
    for revision in REVISIONS:
        layout = layouts[revision]
        areas[revision] = {"keep-out": layout["keepout"]}
        if layout["corridor"]:
            areas[revision]["corridor"] = layout["corridor"]["box"]

    def box_text(box, units):
        return (f"x {fmt(microns(box[0], units))} to {fmt(microns(box[2], units))}, "
                f"y {fmt(microns(box[1], units))} to {fmt(microns(box[3], units))}")

    def add(label, make):
        rows.append([label] + [make(revision) for revision in REVISIONS])

    add("Keep-out", lambda r: box_text(layouts[r]["keepout"], units))
    add("Blocked in the keep-out", lambda r: "cells, wires on " + (", ".join(layouts[r]["keepout_layers"]) or "none"))
    add("Rows end short of the keep-out (um)", lambda r: ", ".join(
        f"{side} {fmt(microns(gap, units))}" if side != "inside" else f"{gap} rows inside"
        for side, gap in sorted(row_gaps(layouts[r]).items())))
    add("Corridor", lambda r: box_text(layouts[r]["corridor"]["box"], units) + " on " +
        ", ".join(layouts[r]["corridor"]["layers"]) if layouts[r]["corridor"] else "none in this run")
    # Count the corridor's wires only on its own layers, and its vias only where they reach those layers
    def wire_layers(r, name):
        return METALS if name == "keep-out" else layouts[r]["corridor"]["layers"]

    def via_layers(r, name):
        if name == "keep-out":
            return METALS
        return [metal for metal in METALS if metal in layouts[r]["corridor"]["layers"] or
                METALS[min(METALS.index(metal) + 1, len(METALS) - 1)] in layouts[r]["corridor"]["layers"]]

    for name in ("keep-out", "corridor"):
        add(f"Signal wires in the {name}", lambda r: crossing_text(
            {layer: nets for (area, layer), nets in layouts[r]["signal"].items() if area == name},
            wire_layers(r, name)) if name in areas[r] else "no corridor")
        add(f"Signal vias in the {name}, by lower layer", lambda r: crossing_text(
            {layer: nets for (area, layer), nets in layouts[r]["vias"].items() if area == name},
            via_layers(r, name)) if name in areas[r] else "no corridor")
        add(f"Supply straps over the {name}", lambda r: supply_over(layouts[r], areas[r][name])
            if name in areas[r] else "no corridor")
    add("M5 supply straps over the keep-out", lambda r: supply_over(layouts[r], layouts[r]["keepout"], "M5"))

    # Read the abstract: obstructions over the keep-out and the corridor, and its supply ports
    for name in ("keep-out", "corridor"):
        add(f"Abstract over the {name}", lambda r: obstruction_text(
            lefs[r][0], tuple(microns(value, units) for value in areas[r][name]))
            if name in areas[r] else "no corridor")
    add("Abstract's supply ports", lambda r: "; ".join(
        f"{net} {len(shapes)} on {layer}" for (net, layer), shapes in sorted(lefs[r][1].items())))
    out.append(("Keep-out", part("keep-out", table(["Figure"] + [runs[r] for r in REVISIONS], rows))))
    progress("keep-out, corridor and abstracts read")

    # Hand-off parasitics against sign-off's own extraction
    rows = []
    for corner in corners:
        row = [corner]
        for revision in REVISIONS:
            handoff = spef_digest(os.path.join(build, revision, "handoff", f"laiwu_ive_{corner}.spef"),
                                  f"hand-off SPEF of {runs[revision]}")
            signoff = spef_digest(os.path.join(build, "signoff", revision, "parasitics", f"{corner}.spef"),
                                  f"sign-off parasitics of {runs[revision]}")
            first = spef_digest(os.path.join(build, revision, "handoff", f"laiwu_ive_{corners[0]}.spef"),
                                f"hand-off SPEF of {runs[revision]}") if corner != corners[0] else handoff
            row.append(("equal to" if handoff == signoff else "differs from") + " sign-off's" +
                       ("" if corner == corners[0] else ", " + ("equal to" if first == handoff else "differs from") +
                        f" {corners[0]}"))
        rows.append(row)
        progress(f"SPEF {corner} compared")
    out.append(("Parasitics", part("parasitics", table(["Corner"] + [runs[r] for r in REVISIONS], rows),
                                   "The table compares each hand-off SPEF with sign-off's parasitics of the same "
                                   "corner, apart from the date line.")))

    # Liberty views and their check
    views = {}
    for revision in REVISIONS:
        for mode in modes:
            for corner in corners:
                views[revision, mode, corner] = read_rows(build, revision, mode, corner,
                                                          f"Liberty check of {runs[revision]}, {mode} {corner}")
    progress("Liberty check rows read")
    rows = []
    for revision in REVISIONS:
        for mode in modes:
            for corner in corners:
                entries, verdict = views[revision, mode, corner]
                judged = [entry for entry in entries if entry["judged"]]
                outputs = [entry for entry in judged if not entry["arc"].startswith(("setup", "hold"))]
                inputs = [entry for entry in judged if entry["arc"].startswith(("setup", "hold"))]
                need(outputs and inputs, "Liberty check", f"{mode} {corner} of {runs[revision]} judged no "
                                                          f"outputs or no inputs")
                rows.append([runs[revision], mode, corner, verdict,
                             value_range([100 * e["derates"] / (e["view"] + e["derates"]) for e in outputs], 1),
                             value_range([e["derates"] for e in inputs], 1),
                             f"{max(abs(e['difference']) for e in outputs):.1f}",
                             f"{max(abs(e['difference']) for e in inputs):.3f}"])
    header = ["Run", "Mode", "Corner", "Check", "Outputs below derated (%)", "Inputs low (ps)",
              "Outputs against timer (ps)", "Inputs against timer (ps)"]
    out.append(("Liberty views", part("liberty views", table(header, rows))))

    # Margins of the inputs in functional mode, by interface
    rows = []
    groups = []
    for entry in views["base", modes[0], corners[0]][0]:
        checked = entry["judged"] and entry["arc"].startswith(("setup", "hold"))
        if checked and input_group(entry["port"]) not in groups:
            groups.append(input_group(entry["port"]))
    for group in groups:
        for revision in REVISIONS:
            ports = []
            row = []
            for corner in corners:
                entries = [e for e in views[revision, modes[0], corner][0] if e["judged"] and
                           e["arc"].startswith(("setup", "hold")) and input_group(e["port"]) == group]
                need(entries, "input margins", f"no {group} inputs in {runs[revision]} at {corner}")
                ports += [split_bus(e["port"])[0] for e in entries]
                row.append(value_range([e["derates"] for e in entries], 1))
            rows.append([", ".join(dict.fromkeys(ports)), runs[revision]] + row)
    out.append(("Input margins", part("input margins", table(["Inputs", "Run"] + corners, rows))))

    # Ports without arcs and the views' load index
    rows = []
    for mode in modes:
        row = [mode]
        for revision in REVISIONS:
            names = set()
            for corner in corners:
                names |= {e["port"] for e in views[revision, mode, corner][0] if not e["judged"]}
            ordered = [e["port"] for e in views[revision, mode, corners[0]][0] if e["port"] in names]
            row.append(compress_ports(dict.fromkeys(ordered)) or "none")
        rows.append(row)
    row = ["output load index (fF)"]
    for revision in REVISIONS:
        found = set()
        for mode in modes:
            for corner in corners:
                text = read_text(os.path.join(build, revision, "handoff", f"laiwu_ive_{mode}_{corner}.lib"),
                                 f"Liberty view of {runs[revision]}")
                for index in re.findall(r'cell_rise\(\w+\)\s*\{\s*index_1\("([^"]*)"\)', text):
                    found |= {float(value) for value in index.split(",")}
        need(found, "Liberty index", f"no cell_rise index in the views of {runs[revision]}")
        row.append(f"{min(found):.2f} to {max(found):.2f}, {len(found)} points")
    rows.append(row)
    out.append(("Ports without arcs", part("no arcs", table(["Mode"] + [runs[r] for r in REVISIONS], rows))))
    progress("Liberty views read")
    return out


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off figures of both revisions' finished build")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder of both revisions")
    parser.add_argument("--runs", nargs=2, required=True, metavar=("BASE", "FINAL"),
                        help="run names of the base and the final revision")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "handoff_figures.rst"))
    args = parser.parse_args()
    runs = dict(zip(REVISIONS, args.runs))
    build = os.path.abspath(args.build)
    progress(f"figures of runs {args.runs[0]} and {args.runs[1]} from {build}")

    # Stop on the first missing figure, and count a crash as a failure too
    try:
        parts = gather(build, runs)
    except Missing as error:
        print(f"handoff_figures: FAIL, {error}", flush=True)
        print(f"handoff_figures: {args.out} left as it was", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"handoff_figures: FAIL, after '{stage[0]}': {type(error).__name__}: {error}", flush=True)
        print(f"handoff_figures: {args.out} left as it was", flush=True)
        sys.exit(1)

    # Write the whole file at once, so that a failure leaves the old one
    command = "python3 scripts/handoff_figures.py"
    if build != os.path.join(ROOT, "build"):
        command += f" --build {args.build}"
    command += f" --runs {args.runs[0]} {args.runs[1]}"
    title = "LAIWU-IVE hand-off figures"
    lines = [title, "=" * len(title), "", f"This file is generated by ``{command}``.", ""]
    for heading, text in parts:
        lines += [heading, "-" * len(heading), "", text]
    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.out)
    progress(f"wrote {args.out}, {len(parts)} tables")
    print("handoff_figures: PASS", flush=True)


if __name__ == "__main__":
    main()
