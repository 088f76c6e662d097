#!/usr/bin/env python3
# ============================================================
# def_hold.py  Held wiring for a metal-only change: scratch DEF, splice and check
# ============================================================
# A metal-only change reroutes only the nets whose connections it changed
# ("touched" nets); every other wire, and every shape on the held layers
# (V6 and M7 up), must stay where it is. The router moves wires of regular
# nets above its top layer and ignores dont_touch for them, but never routes
# a special net. This script works on DEF text alone (standard library):
#
# hold    From the patched DEF (the change's database after the incremental
#         global route, written before detailed routing) and the base's final
#         DEF, write a scratch DEF in which every net that is not touched is a
#         special net: its regular wiring becomes special wiring (each
#         segment with its width and end extension, each via, each patch as a
#         rectangle), so that the router keeps it as an obstacle and never
#         routes it. Touched nets stay regular nets and take back the base's
#         wiring that still leads to their pins: shapes on pins that the
#         change took away go, and the branches left dangling are cut back to
#         the nearest junction; their shapes on the held layers always stay.
#         Touched nets are the listed ones and every net whose DEF entry
#         differs from the base's, so that a net that swapped one pin for
#         another counts.
#         With --block "M7 V6" the scratch DEF also blocks those layers for
#         routing, but for holes round the touched nets' own shapes there:
#         the blockage stands for the held nets' shapes on them (left out of
#         their special wiring; a via into a blocked layer keeps its other
#         layers as rectangles). The router may then take its top layer at
#         M7, so that a touched net keeps its M7 wire as sound wire, yet lays
#         no new wire or via there. With --high special a touched net's
#         held-layer shapes become special wiring of the net instead.
#
# splice  Put each touched net's wiring from the routed scratch DEF into the
#         patched DEF; every other line stays byte-identical.
#
# check   Compare a final DEF with the base's: every line outside the touched
#         nets' entries byte-identical, and each touched net's shapes on the
#         held layers the same as in the base; with --lef, also each touched
#         net's pins joined by its wire (every pin touched by a shape, all on
#         one connected piece). Exits 1 on any difference.
#
# Every unknown wiring statement, missing section or inconsistent input
# stops the script with "FAIL def hold: ..." and exit status 1.

import argparse
import re
import sys

# Layers from which a touched net's wiring is held: segments on these metal
# layers and vias whose upper layer is one of them (VIA67 carries V6).
HELD_FROM = 7


def fail(message):
    print(f"FAIL def hold: {message}", flush=True)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(lines, keyword, path):
    """Index of the 'KEYWORD n ;' line and of its 'END KEYWORD' line."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{keyword} \d+ ;$", line):
            start = index
        elif start is not None and line == f"END {keyword}":
            end = index
            break
    if start is None or end is None:
        fail(f"{path} has no complete {keyword} section")
    return start, end


def blocks(lines, start, end, path):
    """Entries of a NETS or SPECIALNETS section: ordered (name, [lines])."""
    entries = []
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("    - "):
            entries.append((line.split()[1], [line]))
        elif entries:
            entries[-1][1].append(line)
        else:
            fail(f"{path} line {index + 1}: text before the first net")
    for name, body in entries:
        if not body[-1].rstrip().endswith(";"):
            fail(f"{path}: the entry of net {name} does not end with ';'")
    return entries


class Def:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.nets_start, self.nets_end = section(self.lines, "NETS", path)
        self.snets_start, self.snets_end = section(self.lines, "SPECIALNETS", path)
        self.nets = blocks(self.lines, self.nets_start, self.nets_end, path)
        self.net = dict(self.nets)
        if len(self.net) != len(self.nets):
            fail(f"{path} names a net twice in NETS")
        declared = int(self.lines[self.nets_start].split()[1])
        if declared != len(self.nets):
            fail(f"{path} declares {declared} nets and holds {len(self.nets)}")


# ------------------------------------------------------------
# Entries: connections and wiring
# ------------------------------------------------------------
WIRING_START = re.compile(r"^\s+\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def split_entry(body):
    """Head lines (connections and properties) and wiring lines of an entry."""
    for index, line in enumerate(body):
        if WIRING_START.match(line):
            return body[:index], body[index:]
    return body, []


def connections(head):
    text = " ".join(head)
    text = text.split(" + ", 1)[0]
    return set(re.findall(r"\( (\S+) (\S+) \)", text))


def head_properties(head):
    """The '+ KEY value' properties of an entry's head, e.g. USE and NONDEFAULTRULE."""
    text = " ".join(line.strip() for line in head).rstrip(";").strip()
    parts = text.split(" + ")[1:]
    return dict((part.split()[0], " ".join(part.split()[1:])) for part in parts)


def strip_end(line):
    """A line without its closing ' ;'."""
    stripped = line.rstrip()
    if stripped.endswith(";"):
        stripped = stripped[:-1].rstrip()
    return stripped


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
WIRE_LINE = re.compile(
    r"^\s+(?:\+ ROUTED|NEW)\s+(\S+)(\s+TAPER)?\s+(.*?)\s*;?\s*$")


class Shape:
    """One wiring statement: a segment, a via or a patch, with its line."""

    def __init__(self, line, layer, taper, kind, points=None, via=None, rect=None):
        self.line = line
        self.layer = layer
        self.taper = taper
        self.kind = kind
        self.points = points or []
        self.via = via
        self.rect = rect


def layer_number(layer):
    match = re.fullmatch(r"M(\d)", layer)
    return int(match.group(1)) if match else None


def via_layers(name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def parse_wiring(name, lines):
    """Shapes of a regular net's wiring; each line holds one statement."""
    shapes = []
    for line in lines:
        match = WIRE_LINE.match(line)
        if not match:
            fail(f"net {name}: unparsed wiring line: {line.strip()}")
        layer, taper, rest = match.group(1), bool(match.group(2)), match.group(3)
        if layer_number(layer) is None:
            fail(f"net {name}: unknown layer {layer} in: {line.strip()}")
        points = []
        previous = None
        position = 0
        for point in re.finditer(POINT, rest):
            if rest[position:point.start()].strip():
                break
            x, y, extension = point.group(1), point.group(2), point.group(3)
            if x == "*" or y == "*":
                if previous is None:
                    fail(f"net {name}: '*' without a previous point in: {line.strip()}")
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            points.append((x, y, None if extension is None else int(extension)))
            position = point.end()
        tail = rest[position:].strip()
        if not points:
            fail(f"net {name}: no point in: {line.strip()}")
        if tail == "":
            if len(points) != 2:
                fail(f"net {name}: a segment of {len(points)} points in: {line.strip()}")
            if points[0][0] != points[1][0] and points[0][1] != points[1][1]:
                fail(f"net {name}: a diagonal segment in: {line.strip()}")
            shapes.append(Shape(line, layer, taper, "segment", points=points))
        elif re.fullmatch(r"\S+", tail) and len(points) == 1:
            if via_layers(tail) is None or via_layers(tail)[0] != layer_number(layer):
                fail(f"net {name}: via {tail} is not a cut from {layer}: {line.strip()}")
            shapes.append(Shape(line, layer, taper, "via", points=points, via=tail))
        else:
            rect = re.fullmatch(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", tail)
            if not rect or len(points) != 1:
                fail(f"net {name}: unparsed wiring statement: {line.strip()}")
            x, y = points[0][0], points[0][1]
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            shapes.append(Shape(line, layer, taper, "patch", points=points,
                                rect=(x + dx1, y + dy1, x + dx2, y + dy2)))
    return shapes


def held(shape):
    """A shape on the held layers: metal from M7 up, or a via into M7 or above."""
    if shape.kind == "via":
        return via_layers(shape.via)[1] >= HELD_FROM
    return layer_number(shape.layer) >= HELD_FROM


# ------------------------------------------------------------
# Technology: routing widths, cell sizes
# ------------------------------------------------------------
def read_lefs(paths):
    """Routing widths, cell sizes and cell pin rectangles (database units)."""
    widths = {}
    sizes = {}
    pins = {}
    vias = {}
    for path in paths:
        via = None
        via_layer = None
        layer = None
        layer_type = None
        macro = None
        pin = None
        port_layer = None
        in_port = False
        for line in read_lines(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if macro is not None and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                pins.setdefault(macro, {}).setdefault(pin, [])
                continue
            if pin is not None:
                if words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and len(words) == 1:
                    in_port = False
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin, in_port = None, False
                elif in_port and words[0] == "LAYER":
                    port_layer = words[1]
                elif in_port and words[0] == "RECT":
                    values = [round(float(value) * 1000) for value in words[1:5]]
                    pins[macro][pin].append((port_layer, tuple(values)))
                elif in_port and words[0] in ("POLYGON", "VIA"):
                    fail(f"{path}: pin {pin} of {macro} has a {words[0]}, which is not read")
                continue
            if words[0] == "VIA" and len(words) >= 2 and macro is None:
                via, via_layer = words[1], None
                vias[via] = []
                continue
            if via is not None:
                if words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT" and via_layer is not None:
                    vias[via].append((via_layer, tuple(round(float(value) * 1000) for value in words[1:5])))
                elif words[0] == "END" and len(words) >= 2 and words[1] == via:
                    via = None
                continue
            if words[0] == "LAYER" and len(words) >= 2 and macro is None:
                layer, layer_type = words[1], None
            elif words[0] == "TYPE" and layer is not None and macro is None:
                layer_type = words[1]
            elif words[0] == "WIDTH" and layer is not None and layer_type == "ROUTING" \
                    and layer not in widths and len(words) >= 2:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
    return widths, sizes, pins, vias


def check_units(def_lines, path):
    for line in def_lines[:50]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            if line.split()[3] != "1000":
                fail(f"{path}: {line.strip()}; the widths are read for 1000 units a micron")
            return
    fail(f"{path} has no UNITS line")


def nondefault_widths(def_lines):
    rules = {}
    current = None
    for line in def_lines:
        if line.startswith("END NONDEFAULTRULES"):
            break
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            current = match.group(1)
            rules[current] = {}
        match = re.match(r"^\s+\+ LAYER (\S+) WIDTH (\d+)", line)
        if match and current:
            rules[current][match.group(1)] = int(match.group(2))
    return rules


def components(def_lines, path):
    start, end = section(def_lines, "COMPONENTS", path)
    placed = {}
    for line in def_lines[start + 1:end]:
        match = re.match(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                      match.group(5))
    return placed


# ------------------------------------------------------------
# Special wiring of a held net
# ------------------------------------------------------------
def special_wiring(name, shapes, width_of, blocked=(), via_boxes=None):
    """Special wiring lines of a held net's shapes. Shapes on blocked layers
    are left out, as the blockage stands for them; a via into a blocked
    layer keeps its other layers' shapes as rectangles."""
    paths = []
    rects = []
    for shape in shapes:
        if shape.kind == "via" and via_boxes is not None and \
                any(layer in blocked for layer, box in via_boxes[shape.via]):
            x, y, _ = shape.points[0]
            for layer, (x1, y1, x2, y2) in via_boxes[shape.via]:
                if layer not in blocked:
                    rects.append(f"      + RECT {layer} ( {x + x1} {y + y1} ) ( {x + x2} {y + y2} )")
            continue
        if shape.kind != "via" and shape.layer in blocked:
            continue
        if shape.kind == "segment":
            width = width_of(shape)
            half = width // 2
            if width % 2:
                fail(f"net {name}: odd width {width} on {shape.layer}")
            points = " ".join(
                f"( {x} {y} {half if extension is None else extension} )"
                for x, y, extension in shape.points)
            paths.append(f"{shape.layer} {width} {points}")
        elif shape.kind == "via":
            x, y, _ = shape.points[0]
            paths.append(f"{shape.layer} 0 ( {x} {y} ) {shape.via}")
        else:
            x1, y1, x2, y2 = shape.rect
            rects.append(f"      + RECT {shape.layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines = []
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
    return rects + lines


def width_function(name, properties, widths, rules):
    rule = properties.get("NONDEFAULTRULE")
    if rule is not None and rule not in rules:
        fail(f"net {name}: nondefault rule {rule} is not in the DEF")

    def width_of(shape):
        if rule is not None and not shape.taper and shape.layer in rules[rule]:
            return rules[rule][shape.layer]
        if shape.layer not in widths:
            fail(f"net {name}: no width for layer {shape.layer} in the LEF")
        return widths[shape.layer]
    return width_of


# ------------------------------------------------------------
# Cutting back the branches of pins that a touched net lost
# ------------------------------------------------------------
def box_of(shape, width_of):
    if shape.kind == "patch":
        return shape.rect
    if shape.kind == "via":
        x, y, _ = shape.points[0]
        return (x, y, x, y)
    half = width_of(shape) // 2
    (x1, y1, e1), (x2, y2, e2) = shape.points
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if x1 == x2:
        low, high = (y1, e1), (y2, e2)
        if y1 > y2:
            low, high = high, low
        return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
    low, high = (x1, e1), (x2, e2)
    if x1 > x2:
        low, high = high, low
    return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)


def shape_layers(shape):
    if shape.kind == "via":
        return set(via_layers(shape.via))
    return {layer_number(shape.layer)}


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and \
        first[1] <= second[3] and second[1] <= first[3]


def placed_pin(name, inst, pin, placed, sizes, pins):
    """A cell pin's rectangles where the cell stands: (layer number, box)."""
    if inst not in placed:
        fail(f"net {name}: instance {inst} is not placed in the DEF")
    master, x, y, orient = placed[inst]
    if master not in sizes or pin not in pins.get(master, {}):
        fail(f"net {name}: no pin {pin} of {master} in the LEFs")
    width, height = sizes[master]
    placed_shapes = []
    for layer, (x1, y1, x2, y2) in pins[master][pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        else:
            fail(f"net {name}: instance {inst} has orientation {orient}, which is not read")
        placed_shapes.append((layer_number(layer), (x + box[0], y + box[1], x + box[2], y + box[3])))
    return placed_shapes


def shape_graph(shapes, width_of):
    """Boxes, layers and touching neighbours of a net's shapes."""
    boxes = [box_of(shape, width_of) for shape in shapes]
    layers = [shape_layers(shape) for shape in shapes]
    neighbours = [set() for _ in shapes]
    for i in range(len(shapes)):
        for j in range(i + 1, len(shapes)):
            if layers[i] & layers[j] and overlap(boxes[i], boxes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    return boxes, layers, neighbours


def cut_back(name, shapes, removed, kept, placed, sizes, pins, width_of):
    """Shapes left once the branches to the removed pins are cut back."""
    structural = [shape for shape in shapes if shape.kind != "patch"]
    boxes, layers, neighbours = shape_graph(structural, width_of)
    pin_shapes = lambda inst, pin: placed_pin(name, inst, pin, placed, sizes, pins)

    if any(inst == "PIN" for inst, pin in removed):
        fail(f"net {name}: lost a block pin; cutting back its branch is not supported")

    def contacts(index, pin_list):
        return any(layer in layers[index] and overlap(boxes[index], box)
                   for layer, box in pin_list)

    kept_pins = [shape for inst, pin in kept if inst != "PIN" for shape in pin_shapes(inst, pin)]
    terminal = {index for index in range(len(structural)) if contacts(index, kept_pins)}
    # Shapes on a lost pin would short it to the net: they go first, even
    # where a wire passes over the pin on its way to another one
    alive = set(range(len(structural)))
    for inst, pin in sorted(removed):
        lost_pin = pin_shapes(inst, pin)
        on_pin = {index for index in range(len(structural))
                  if contacts(index, lost_pin) and index not in terminal}
        if not on_pin:
            print(f"def hold: net {name}: no wire reaches the pin {inst}/{pin} that left the net")
        for index in on_pin:
            if held(structural[index]):
                fail(f"net {name}: a held-layer shape touches the pin {inst}/{pin}")
        alive -= on_pin
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if index in terminal or held(structural[index]):
                continue
            if len(neighbours[index] & alive) <= 1:
                alive.discard(index)
                changed = True
    kept_shapes = []
    kept_ids = {id(structural[index]) for index in alive}
    for shape in shapes:
        if shape.kind == "patch":
            box = shape.rect
            layer = layer_number(shape.layer)
            if any(layer in layers[index] and overlap(box, boxes[index]) for index in alive):
                kept_shapes.append(shape)
        elif id(shape) in kept_ids:
            kept_shapes.append(shape)
    return kept_shapes


# ------------------------------------------------------------
# Routing blockages on the held layers, open over the touched nets' own shapes
# ------------------------------------------------------------
def die_box(def_lines, path):
    for line in def_lines[:50]:
        if line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = values[0::2], values[1::2]
            return (min(xs), min(ys), max(xs), max(ys))
    fail(f"{path} has no DIEAREA")


def complement(area, holes):
    """Rectangles that cover area except the holes (bands along y)."""
    x1, y1, x2, y2 = area
    cuts = sorted({y1, y2} | {value for hole in holes for value in (hole[1], hole[3])
                              if y1 < value < y2})
    pieces = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((max(hole[0], x1), min(hole[2], x2)) for hole in holes
                       if hole[1] <= low and hole[3] >= high)
        x = x1
        for start, end in spans:
            if start > x:
                pieces.append((x, low, start, high))
            x = max(x, end)
        if x < x2:
            pieces.append((x, low, x2, high))
    return pieces


def high_blockages(layer_names, area, shapes_by_layer, margin):
    """BLOCKAGES lines: every named layer blocked but round the shapes on it.

    The holes keep each shape clear of the blockage by the margin, which is
    less than a new wire needs beside it (its spacing, width and spacing
    again), so that no new wire fits on the layer."""
    lines = []
    for layer in layer_names:
        holes = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
                 for box in shapes_by_layer.get(layer, [])]
        along_y = complement(area, holes)
        swap = lambda box: (box[1], box[0], box[3], box[2])
        along_x = [swap(box) for box in complement(swap(area), [swap(hole) for hole in holes])]
        for x1, y1, x2, y2 in min(along_y, along_x, key=len):
            lines.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    return lines


def generated_vias(def_lines):
    """Boxes per layer of the DEF's own vias (VIARULE arrays or RECT lists)."""
    vias = {}
    for line in def_lines:
        if line.startswith("END VIAS"):
            break
        match = re.match(r"^\s+- (\S+) (.*);\s*$", line)
        if not match:
            continue
        name, text = match.groups()
        boxes = []
        if "+ VIARULE" in text:
            number = lambda key, count: [int(value) for value in
                                         re.search(rf"\+ {key}((?:\s+-?\d+){{{count}}})", text).group(1).split()]
            try:
                cut_x, cut_y = number("CUTSIZE", 2)
                space_x, space_y = number("CUTSPACING", 2)
                bottom_x, bottom_y, top_x, top_y = number("ENCLOSURE", 4)
                rows, columns = number("ROWCOL", 2)
                bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
            except AttributeError:
                fail(f"via {name}: unparsed definition")
            if "+ ORIGIN" in text or "+ OFFSET" in text or "+ PATTERN" in text:
                fail(f"via {name}: ORIGIN, OFFSET or PATTERN is not read")
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            boxes.append((bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)))
            boxes.append((cut, (-half_x, -half_y, half_x, half_y)))
            boxes.append((top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)))
        else:
            for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                boxes.append((layer, tuple(int(value) for value in values)))
        vias[name] = boxes
    return vias


def special_boxes(lines, via_boxes):
    """Boxes per layer of special wiring lines (paths, vias and RECTs)."""
    by_layer = {}
    for line in lines:
        rect = re.match(r"^\s+\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if rect:
            by_layer.setdefault(rect.group(1), []).append(tuple(int(v) for v in rect.groups()[1:]))
            continue
        match = re.match(r"^\s+(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW)\s+(\S+)\s+(\d+)"
                         r"(?:\s+\+ SHAPE \S+)?(?:\s+\+ STYLE \d+)?\s+(.*?)\s*;?\s*$", line)
        if not match:
            continue
        layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
        points = []
        for x, y, extension in re.findall(POINT, rest):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y, int(extension) if extension else 0))
        tail = re.sub(POINT, "", rest).strip()
        if tail:
            if tail not in via_boxes:
                fail(f"special wiring names via {tail}, which is not known")
            x, y = points[-1][0], points[-1][1]
            for via_layer, (x1, y1, x2, y2) in via_boxes[tail]:
                by_layer.setdefault(via_layer, []).append((x + x1, y + y1, x + x2, y + y2))
            continue
        half = width // 2
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            if xa == xb:
                low, high = sorted([(ya, ea), (yb, eb)])
                by_layer.setdefault(layer, []).append((xa - half, low[0] - low[1], xa + half, high[0] + high[1]))
            else:
                low, high = sorted([(xa, ea), (xb, eb)])
                by_layer.setdefault(layer, []).append((low[0] - low[1], ya - half, high[0] + high[1], ya + half))
    return by_layer


def held_boxes(shapes, width_of, via_boxes):
    """Boxes of a touched net's held shapes, per metal layer."""
    by_layer = {}
    for shape in shapes:
        if not held(shape):
            continue
        if shape.kind == "via":
            x, y, _ = shape.points[0]
            for layer, (x1, y1, x2, y2) in via_boxes[shape.via]:
                by_layer.setdefault(layer, []).append((x + x1, y + y1, x + x2, y + y2))
        else:
            by_layer.setdefault(shape.layer, []).append(box_of(shape, width_of))
    return by_layer


# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
def touched_nets(patched, base, listed):
    touched = [name for name, body in patched.nets if base.net.get(name) != body]
    unlisted = [name for name in touched if name not in listed]
    for name in listed:
        if name not in patched.net:
            fail(f"touched net {name} is not in {patched.path}")
    for name in sorted(unlisted):
        print(f"def hold: net {name} differs from the base and was not listed; it is touched")
    for name in base.net:
        if name not in patched.net:
            fail(f"net {name} of the base is not in {patched.path}")
    return sorted(set(touched) | set(listed))


def read_list(path):
    return [word for word in " ".join(read_lines(path)).split() if word]


def mode_hold(options):
    patched = Def(options.patched)
    base = Def(options.base)
    check_units(patched.lines, patched.path)
    widths, sizes, pins, via_boxes = read_lefs(options.lef)
    for layer in ("M1", "M2", "M6", "M7"):
        if layer not in widths:
            fail(f"no routing width for {layer} in the LEFs")
    rules = nondefault_widths(patched.lines)
    placed = components(patched.lines, patched.path)
    touched = touched_nets(patched, base, set(read_list(options.touched)))
    touched_set = set(touched)

    special = []
    regular = []
    holding = []
    held_by_layer = {}
    blocked = set(options.block.split())
    for layer in blocked:
        if layer not in widths and not any(layer == via_layer for boxes in via_boxes.values()
                                           for via_layer, box in boxes):
            fail(f"--block names {layer}, which is no layer of the LEFs")
    wiring_kept = cut = 0
    for name, body in patched.nets:
        head, wiring = split_entry(body)
        properties = head_properties(head)
        width_of = width_function(name, properties, widths, rules)
        if name not in touched_set:
            shapes = parse_wiring(name, wiring)
            entry = [strip_end(line) for line in head]
            # A special net takes no nondefault rule; its widths are written out
            entry[-1] = re.sub(r" \+ NONDEFAULTRULE \S+", "", entry[-1])
            entry += special_wiring(name, shapes, width_of, blocked, via_boxes)
            entry[-1] += " ;"
            special.append(entry)
            continue
        if wiring:
            fail(f"touched net {name} still has wiring in {patched.path}")
        entry = [strip_end(line) for line in head]
        if name in base.net:
            base_head, base_wiring = split_entry(base.net[name])
            shapes = parse_wiring(name, base_wiring)
            now = connections(head)
            before = connections(base_head)
            removed, kept = before - now, before & now
            if removed and shapes:
                left = cut_back(name, shapes, removed, kept, placed, sizes, pins, width_of)
                cut += len(shapes) - len(left)
                print(f"def hold: net {name} lost {len(removed)} pins; "
                      f"{len(shapes) - len(left)} of its {len(shapes)} shapes cut back")
                shapes = left
            high = [shape for shape in shapes if held(shape)]
            for layer, boxes in held_boxes(shapes, width_of, via_boxes).items():
                held_by_layer.setdefault(layer, []).extend(boxes)
            if options.high == "special" and high:
                holding.append((name, high))
                shapes = [shape for shape in shapes if not held(shape)]
            for index, shape in enumerate(shapes):
                text = re.sub(r"^\s+(\+ ROUTED|NEW)\s+", "", strip_end(shape.line))
                entry.append(("      + ROUTED " if index == 0 else "      NEW ") + text)
            wiring_kept += len(shapes)
        entry[-1] += " ;"
        regular.append(entry)

    # A touched net's held-layer shapes as special wiring of the same net:
    # fixed for the router, which may not move them, while the net itself is
    # made routable again in the routing session
    for name, high in holding:
        head = split_entry(patched.net[name])[0]
        width_of = width_function(name, head_properties(head), widths, rules)
        entry = [f"    - {name}"] + special_wiring(name, high, width_of)
        entry[-1] += " ;"
        special.append(entry)

    lines = patched.lines
    old_special = lines[patched.snets_start + 1:patched.snets_end]
    count = int(lines[patched.snets_start].split()[1]) + len(special)
    out = lines[:patched.snets_start]
    if options.drop_tracks:
        # Without tracks on a layer the router lays no new wire there; the
        # wires already on it are loaded as they are
        dropped = [line for line in out if re.match(r"^TRACKS [XY] .* LAYER (\S+) ;$", line)
                   and line.split()[-2] in options.drop_tracks.split()]
        if not dropped:
            fail(f"no TRACKS lines of {options.drop_tracks} in {patched.path}")
        out = [line for line in out if line not in dropped]
        print(f"def hold: {len(dropped)} track grids of {options.drop_tracks} left out")
    if options.block:
        if any(line.startswith("BLOCKAGES ") for line in lines):
            fail(f"{patched.path} has a BLOCKAGES section already")
        # The blockage stands for the held nets' shapes on the blocked
        # layers (left out of their special wiring); it is open round the
        # touched nets' own shapes there, and, with --block-supply, round
        # the supply nets' stripes and via arrays
        on_layers = {layer: list(boxes) for layer, boxes in held_by_layer.items()}
        if options.block_supply:
            all_vias = dict(generated_vias(lines))
            all_vias.update(via_boxes)
            for layer, boxes in special_boxes(old_special, all_vias).items():
                on_layers.setdefault(layer, []).extend(boxes)
        blockages = high_blockages(sorted(blocked), die_box(lines, patched.path),
                                   on_layers, options.block_margin)
        out.append(f"BLOCKAGES {len(blockages)} ;")
        out += blockages
        out.append("END BLOCKAGES")
        print(f"def hold: {len(blockages)} routing blockages on {options.block}, open round "
              f"{sum(len(on_layers.get(layer, [])) for layer in blocked)} shapes "
              f"({options.block_margin} units clear)")
    out.append(f"SPECIALNETS {count} ;")
    out += old_special
    for entry in special:
        out += entry
    out += lines[patched.snets_end:patched.nets_start]
    out.append(f"NETS {len(regular)} ;")
    for entry in regular:
        out += entry
    out += lines[patched.nets_end:]
    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    with open(options.touched_out, "w") as handle:
        handle.write("\n".join(touched) + "\n")
    print(f"def hold: {len(touched)} touched nets routable, {wiring_kept} base shapes kept on them "
          f"({cut} cut back), {sum(len(high) for name, high in holding)} held-layer shapes of "
          f"{len(holding)} touched nets as their special wiring; "
          f"{len(special) - len(holding)} nets made special; wrote {options.out}")


def mode_splice(options):
    patched = Def(options.patched)
    routed = Def(options.routed)
    base = Def(options.base) if options.base else None
    touched = read_list(options.touched)
    replaced = {}
    for name in touched:
        if name not in patched.net:
            fail(f"touched net {name} is not in {patched.path}")
        if name not in routed.net:
            fail(f"touched net {name} is not in the routed DEF {routed.path}")
        head, wiring = split_entry(patched.net[name])
        routed_head, routed_wiring = split_entry(routed.net[name])
        if connections(head) != connections(routed_head):
            fail(f"net {name} has other connections in the routed DEF")
        if wiring:
            fail(f"touched net {name} has wiring in the patched DEF")
        shapes = parse_wiring(name, routed_wiring)
        lines = [strip_end(shape.line) for shape in shapes]
        if options.high == "special" and base is not None and name in base.net:
            # The held-layer shapes were special wiring in the scratch
            # session: they go back to their net as the base wrote them
            new = [shape for shape in shapes if held(shape)]
            if new:
                fail(f"net {name} took {len(new)} new shapes on the held layers")
            base_shapes = parse_wiring(name, split_entry(base.net[name])[1])
            lines += [strip_end(shape.line) for shape in base_shapes if held(shape)]
        entry = [strip_end(line) for line in head]
        for index, line in enumerate(lines):
            text = re.sub(r"^\s+(\+ ROUTED|NEW)\s+", "", line)
            entry.append(("      + ROUTED " if index == 0 else "      NEW ") + text)
        entry[-1] += " ;"
        replaced[name] = entry
    out = patched.lines[:patched.nets_start + 1]
    for name, body in patched.nets:
        out += replaced.get(name, body)
    out += patched.lines[patched.nets_end:]
    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def hold: spliced {len(replaced)} touched nets into {options.out}")


def mode_check(options):
    base = Def(options.base)
    final = Def(options.final)
    touched = set(read_list(options.touched))
    failures = 0
    if base.lines[:base.nets_start] != final.lines[:final.nets_start]:
        print("FAIL def check: the DEF differs from the base before NETS (cells, pins, supply)")
        failures += 1
    if base.lines[base.nets_end:] != final.lines[final.nets_end:]:
        print("FAIL def check: the DEF differs from the base after NETS")
        failures += 1
    changed = [name for name, body in base.nets if name not in touched and final.net.get(name) != body]
    added = [name for name in final.net if name not in base.net and name not in touched]
    for name in changed[:20]:
        print(f"FAIL def check: net {name} is not touched and differs from the base")
    for name in added[:20]:
        print(f"FAIL def check: net {name} is new and not touched")
    failures += len(changed) + len(added)
    held_added = held_removed = 0
    for name in sorted(touched):
        if name not in final.net:
            print(f"FAIL def check: touched net {name} is missing")
            failures += 1
            continue
        now = [shape for shape in parse_wiring(name, split_entry(final.net[name])[1]) if held(shape)]
        before = []
        if name in base.net:
            before = [shape for shape in parse_wiring(name, split_entry(base.net[name])[1]) if held(shape)]
        key = lambda shape: (shape.layer, shape.kind, tuple(shape.points), shape.via, shape.rect)
        now_keys = sorted(map(key, now))
        before_keys = sorted(map(key, before))
        if now_keys != before_keys:
            extra = len([k for k in now_keys if k not in before_keys])
            gone = len([k for k in before_keys if k not in now_keys])
            held_added += extra
            held_removed += gone
            print(f"FAIL def check: net {name} has {extra} new and {gone} lost shapes on V6 and M7 up")
            failures += 1
    opens = 0
    if options.lef:
        # Each touched net's pins joined by its wire: every pin touched by a
        # shape of the net, and all those shapes one connected piece
        widths, sizes, pins, via_boxes = read_lefs(options.lef)
        rules = nondefault_widths(final.lines)
        placed = components(final.lines, final.path)
        for name in sorted(touched):
            if name not in final.net:
                continue
            head, wiring = split_entry(final.net[name])
            width_of = width_function(name, head_properties(head), widths, rules)
            terms = sorted(connections(head))
            if any(inst == "PIN" for inst, pin in terms):
                print(f"FAIL def check: net {name} has a block pin, which the connectivity check does not read")
                opens += 1
                continue
            if len(terms) < 2:
                continue
            shapes = parse_wiring(name, wiring)
            boxes, layers, neighbours = shape_graph(shapes, width_of)
            piece = list(range(len(shapes)))

            def root(index):
                while piece[index] != index:
                    piece[index] = piece[piece[index]]
                    index = piece[index]
                return index
            for index, others in enumerate(neighbours):
                for other in others:
                    piece[root(index)] = root(other)
            reached = set()
            unreached = []
            for inst, pin in terms:
                touching = {root(index) for index in range(len(shapes))
                            for layer, box in placed_pin(name, inst, pin, placed, sizes, pins)
                            if layer in layers[index] and overlap(boxes[index], box)}
                if not touching:
                    unreached.append(f"{inst}/{pin}")
                reached |= touching
            if unreached or len(reached) > 1:
                print(f"FAIL def check: net {name} is open: {len(unreached)} pins without wire "
                      f"({' '.join(unreached[:4])}), its pins on {len(reached)} separate pieces")
                opens += 1
        failures += opens
        print(f"def check: {len(touched)} touched nets checked for connectivity, {opens} open")
    else:
        print("def check: connectivity not checked (no --lef)")
    print(f"def check: {len(base.nets) - len([n for n in base.net if n in touched])} untouched nets compared, "
          f"{len(changed)} differ; {len(touched)} touched nets, {held_added} shapes added and "
          f"{held_removed} lost on V6 and M7 up")
    if failures:
        print(f"FAIL def check: {failures} differences")
        sys.exit(1)
    print("PASS def check: untouched nets byte-identical, held layers unchanged"
          + (", touched nets connected" if options.lef else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    hold = modes.add_parser("hold")
    hold.add_argument("--patched", required=True)
    hold.add_argument("--base", required=True)
    hold.add_argument("--touched", required=True)
    hold.add_argument("--lef", required=True, action="append")
    hold.add_argument("--out", required=True)
    hold.add_argument("--touched-out", required=True)
    hold.add_argument("--high", choices=("regular", "special"), default="regular")
    hold.add_argument("--block", default="",
                      help="layers (e.g. 'M7') blocked for routing but for the touched nets' own shapes")
    hold.add_argument("--drop-tracks", default="",
                      help="layers (e.g. 'M7') whose track grids the scratch DEF leaves out")
    hold.add_argument("--block-supply", action="store_true",
                      help="open the blockages round the supply nets' shapes as well")
    # 80 units: ASAP7's M7 keeps 72 from a wide shape, as a blockage is, and
    # a new wire beside a held one would need 32 + 32 + 72
    hold.add_argument("--block-margin", type=int, default=80,
                      help="clearance kept open round those shapes, database units")
    splice = modes.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--touched", required=True)
    splice.add_argument("--base")
    splice.add_argument("--out", required=True)
    splice.add_argument("--high", choices=("regular", "special"), default="regular")
    check = modes.add_parser("check")
    check.add_argument("--base", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--touched", required=True)
    check.add_argument("--lef", action="append",
                       help="LEFs for the touched nets' connectivity check (technology and cells)")
    options = parser.parse_args()
    {"hold": mode_hold, "splice": mode_splice, "check": mode_check}[options.mode](options)


if __name__ == "__main__":
    main()
