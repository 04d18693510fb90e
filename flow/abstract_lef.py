# Willet-CDE abstract LEF

import os
import re
import sys
import time

import odb

database = os.environ["DATABASE"]
output = os.environ["OUTPUT"]
tech_lef = os.environ["TECH_LEF"]
mode = os.environ.get("ABSTRACT_MODE", "check")
started = time.time()


def stop(message):
    print(f"FAIL handoff {message}", flush=True)
    sys.exit(1)


def microns(value):
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def box_text(rect):
    return "(" + " ".join(microns(value) for value in rect) + ")"


# Rectangles are (x0, y0, x1, y1) in database units

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def grow(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def clip(rect, frame):
    clipped = (max(rect[0], frame[0]), max(rect[1], frame[1]), min(rect[2], frame[2]), min(rect[3], frame[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def subtract(rects, cut):
    result = []
    for rect in rects:
        if not overlaps(rect, cut):
            result.append(rect)
            continue
        x0, y0, x1, y1 = rect
        if cut[1] > y0:
            result.append((x0, y0, x1, cut[1]))
        if cut[3] < y1:
            result.append((x0, cut[3], x1, y1))
        low, high = max(y0, cut[1]), min(y1, cut[3])
        if cut[0] > x0:
            result.append((x0, low, cut[0], high))
        if cut[2] < x1:
            result.append((cut[2], low, x1, high))
    return result


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


# Bin rectangles on a coarse grid
class Index:
    step = 2000

    def __init__(self):
        self.bins = {}

    def add(self, rect, item):
        for ix in range(rect[0] // self.step, rect[2] // self.step + 1):
            for iy in range(rect[1] // self.step, rect[3] // self.step + 1):
                self.bins.setdefault((ix, iy), []).append(item)

    def near(self, rect):
        found = {}
        for ix in range(rect[0] // self.step, rect[2] // self.step + 1):
            for iy in range(rect[1] // self.step, rect[3] // self.step + 1):
                for item in self.bins.get((ix, iy), ()):
                    found[id(item)] = item
        return list(found.values())


# Read each routing layer's largest spacing from the technology LEF
def spacing_rules(path):
    if not os.path.exists(path):
        stop(f"no technology LEF {path}")
    text = re.sub(r"#[^\n]*", "", open(path).read())
    rules = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        found = []
        for key, value in re.findall(r'PROPERTY\s+(\w+)\s+"(.*?)"\s*;', body, re.S):
            numbers = [float(number) for number in re.findall(r"SPACING\s+([\d.]+)", value)]
            if key == "LEF58_SPACING":
                found += [(number, "ENDOFLINE") for number in numbers]
                found += [(float(number), "ENDTOEND") for number in re.findall(r"ENDTOEND\s+([\d.]+)", value)]
            elif key == "LEF58_CORNERSPACING":
                found += [(number, "CORNERSPACING") for number in numbers]
            elif key == "LEF58_EOLKEEPOUT":
                for extensions in re.findall(r"EXTENSION\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", value):
                    found.append((max(float(number) for number in extensions), "EOLKEEPOUT"))
        plain = re.sub(r'PROPERTY\s+\w+\s+".*?"\s*;', "", body, flags=re.S)
        found += [(float(number), "SPACING") for number in re.findall(r"^\s*SPACING\s+([\d.]+)", plain, re.M)]
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", plain, re.M)
        if not width:
            stop(f"no width for {name} in {path}")
        width = float(width.group(1))
        narrow = [number for number, kind in found]
        for table in re.findall(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", plain, re.S):
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table):
                values = [float(number) for number in row.split()]
                found += [(number, "SPACINGTABLE") for number in values[1:]]
                if values[0] <= width:
                    narrow += values[1:]
        if not found:
            stop(f"no spacing rule for {name} in {path}")
        largest = max(found)
        kinds = {}
        for number, kind in found:
            kinds[kind] = max(kinds.get(kind, 0), number)
        rules[name] = (round(largest[0] * 1000), largest[1], kinds, round(max(narrow) * 1000))
    if not rules:
        stop(f"no routing layer in {path}")
    return rules


rules = spacing_rules(tech_lef)
for name, (amount, kind, kinds, narrow) in rules.items():
    others = ", ".join(f"{kind_name} {value:g}" for kind_name, value in sorted(kinds.items()))
    print(f"rule {name} {microns(amount)} um from {kind} ({others}); {microns(narrow)} um for a wire of minimum width")

# Read the block
if not os.path.exists(database):
    stop(f"no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
area = block.getDieArea()
die = (area.xMin(), area.yMin(), area.xMax(), area.yMax())
routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
cuts = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"]
for name in routing:
    if name not in rules:
        stop(f"{name} has no spacing rule in {tech_lef}")

# Collect the pins
pins = []
for term in block.getBTerms():
    net = term.getNet()
    use = term.getSigType()
    shapes = []
    for pin in term.getBPins():
        for box in pin.getBoxes():
            shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    pins.append({"name": term.getName(), "net": net.getName() if net else term.getName(),
                 "direction": term.getIoType(), "use": use, "shapes": shapes})
pins.sort(key=lambda pin: pin["name"])
signal_pins = [(pin, layer, rect) for pin in pins if pin["use"] not in ("POWER", "GROUND") for layer, rect in pin["shapes"]]
pin_rects = {}
for pin in pins:
    for layer, rect in pin["shapes"]:
        pin_rects.setdefault((pin["net"], layer), []).append(rect)


# Give each signal pin the box that its opening may take: the pin grown by the rule on every side
# The router keeps its spacing from an obstruction even at the pin's inner end, so the
# opening reaches past that end as well as across the track.
def approach(layer, rect):
    amount = rules[layer][0]
    if rect[0] <= die[0]:
        side = "west"
        box = (die[0], rect[1] - amount, rect[2] + amount, rect[3] + amount)
    elif rect[2] >= die[2]:
        side = "east"
        box = (rect[0] - amount, rect[1] - amount, die[2], rect[3] + amount)
    elif rect[1] <= die[1]:
        side = "south"
        box = (rect[0] - amount, die[1], rect[2] + amount, rect[3] + amount)
    elif rect[3] >= die[3]:
        side = "north"
        box = (rect[0] - amount, rect[1] - amount, rect[2] + amount, die[3])
    else:
        stop(f"pin on {layer} at {box_text(rect)} does not reach the die edge")
    return side, clip(box, die)


approaches = {}
for pin, layer, rect in signal_pins:
    approaches.setdefault((pin["net"], layer), []).append(approach(layer, rect)[1])

# Collect the block's wires and vias, signal and supply, and the macros' shapes
shapes = {}


def add_shape(layer, rect, net):
    shapes.setdefault(layer, []).append((rect, net))


path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    name = net.getName()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    add_shape(part.getTechLayer().getName(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y), name)
            else:
                add_shape(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name)
    wire = net.getWire()
    if wire is None:
        continue
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for part in via.getBoxes():
                    add_shape(part.getTechLayer().getName(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y), name)
            else:
                add_shape(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), name)
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    transform = inst.getTransform()
    boxes = list(master.getObstructions())
    for term in master.getMTerms():
        for pin in term.getMPins():
            boxes += list(pin.getGeometry())
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        add_shape(layer.getName(), (xs[0], ys[0], xs[1], ys[1]), "macro " + inst.getName())
if not any(shapes.get(layer) for layer in routing):
    stop(f"no routed shape in {database}")
print(f"Read {sum(len(items) for items in shapes.values())} shapes of wires, vias and macros in {time.time() - started:.0f} s", flush=True)


# Take the largest rule that applies to a shape of this width
# The spacing table's wide-wire row binds only a shape wider than the layer's minimum
# width, so a minimum-width wire or via landing is grown by the largest of the rules
# that bind it: end of line, end to end, end-of-line keepout and corner spacing.
def rule_for(layer, rect):
    if min(rect[2] - rect[0], rect[3] - rect[1]) > tech.findLayer(layer).getWidth():
        return rules[layer][0]
    return rules[layer][3]


# Give each block shape the area that must stay obstructed
# A shape within a pin of its own net is that pin, and spacing to a pin is the top
# router's job. A shape of a pin's own net is left open inside that pin's opening, since a
# top-level wire that touches it is on the same net, and is obstructed beyond it.
def keep_out(layer, rect, net):
    own = pin_rects.get((net, layer), [])
    if any(inside(rect, pin) for pin in own):
        return []
    grown = [clip(grow(rect, rule_for(layer, rect)), die)]
    if grown[0] is None:
        return []
    bare = [rect]
    for box in approaches.get((net, layer), []):
        grown = subtract(grown, box)
        bare = subtract(bare, box)
    return grown + [piece for piece in (clip(item, die) for item in bare) if piece]


# Bin the shapes near the die edge, where the pins are
edge_indexes = {}


def edge_index(layer):
    if layer not in edge_indexes:
        index = Index()
        band = 2 * Index.step
        for rect, net in shapes.get(layer, []):
            if rect[0] < die[0] + band or rect[2] > die[2] - band or rect[1] < die[1] + band or rect[3] > die[3] - band:
                index.add(grow(rect, rules[layer][0]), (rect, net))
        edge_indexes[layer] = index
    return edge_indexes[layer]


# Cut out each pin's opening, free of every other shape's keep-out
def openings(layer):
    index = edge_index(layer)
    result = []
    for pin, on, rect in signal_pins:
        if on != layer:
            continue
        side, box = approach(layer, rect)
        opening = [box]
        narrowed = set()
        for shape, net in index.near(box):
            for piece in keep_out(layer, shape, net):
                cut = subtract(opening, piece)
                if cut != opening:
                    narrowed.add(net)
                opening = cut
        result.append((pin, rect, side, box, opening, sorted(narrowed)))
    return result


# Split the outline minus the openings into horizontal slabs
def decompose(frame, holes):
    levels = sorted({frame[1], frame[3]} | {value for hole in holes for value in (hole[1], hole[3])})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        covered = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        free = []
        start = frame[0]
        for left, right in covered:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < frame[2]:
            free.append((start, frame[2]))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == low:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, free])
    return [(left, low, right, high) for low, high, free in slabs for left, right in free]


# Write the abstract
if mode == "write":
    obstructions = {}
    report = {}
    for layer in routing:
        if not any(keep_out(layer, rect, net) for rect, net in shapes.get(layer, [])):
            continue
        found = openings(layer)
        report[layer] = found
        holes = [piece for item in found for piece in item[4]] + [item[1] for item in found]
        obstructions[layer] = decompose(die, holes)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO cde", "  FOREIGN cde 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {microns(die[2] - die[0])} BY {microns(die[3] - die[1])} ;"]
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        for layer in sorted({layer for layer, rect in pin["shapes"]}):
            lines.append(f"      LAYER {layer} ;")
            for on, rect in sorted(pin["shapes"]):
                if on == layer:
                    lines.append(f"        RECT  {' '.join(microns(value) for value in rect)} ;")
        lines += ["    END", f"  END {pin['name']}"]
    lines.append("  OBS")
    lines.append("    # Implant layers are not routing layers and stay out of the abstract")
    for layer in routing:
        if layer not in obstructions:
            continue
        opened = ", signal pins opened" if report[layer] else ""
        if rules[layer][3] < rules[layer][0]:
            lines.append(f"    # {layer}: block shapes grown by {microns(rules[layer][0])} um ({rules[layer][1]}), "
                         f"or {microns(rules[layer][3])} um at minimum width{opened}")
        else:
            lines.append(f"    # {layer}: block shapes grown by {microns(rules[layer][0])} um ({rules[layer][1]}){opened}")
        if report[layer]:
            lines.append("    # The obstruction holds the grown shapes, so it spaces as a wire of minimum width. As wide")
            lines.append("    # metal it would take the wide-wire rule a second time and shut the pins.")
            lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {microns(tech.findLayer(layer).getWidth())} ;")
        else:
            lines.append(f"    LAYER {layer} ;")
        for rect in obstructions[layer]:
            lines.append(f"      RECT  {' '.join(microns(value) for value in rect)} ;")
    unobstructed = [layer for layer in routing if layer not in obstructions]
    lines.append(f"    # {' and '.join(unobstructed)} hold nothing of the block but its supply pins and stay open,")
    lines.append("    # so spacing to the straps is left to the top router")
    used_cuts = [layer for layer in cuts if shapes.get(layer)]
    open_cuts = cuts[cuts.index(used_cuts[-1]) + 1:]
    lines.append(f"    # {used_cuts[0]} to {used_cuts[-1]} are obstructed over the outline, because the block's cuts fill them")
    lines.append(f"    # and every pin is reached on its own layer. Nothing obstructs {' or '.join(open_cuts)}, so vias can land on the straps.")
    for layer in used_cuts:
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT  {' '.join(microns(value) for value in die)} ;")
    lines += ["  END", "END cde", "END LIBRARY"]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for layer, found in report.items():
        if not found:
            continue
        full = sum(1 for item in found if item[4] == [item[3]])
        print(f"Opened {len(found)} pins on {layer}: {full} full, {len(found) - full} narrowed; "
              f"{len(obstructions[layer])} obstruction rectangles")
        for pin, rect, side, box, opening, narrowed in found:
            if opening != [box]:
                print(f"  narrowed {pin['name']} ({side}) by {', '.join(narrowed)}")
    print(f"Wrote {output} in {time.time() - started:.0f} s", flush=True)

# Check the abstract against the block's shapes
if not os.path.exists(output):
    stop(f"no view {output}")
lef_obstructions = {}
rule_widths = {}
section = None
layer = None
for line in open(output):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] in ("PIN", "OBS"):
        section = words[0]
    elif words[0] == "LAYER":
        layer = words[1]
        if section == "OBS" and "DESIGNRULEWIDTH" in words:
            rule_widths[layer] = words[words.index("DESIGNRULEWIDTH") + 1]
    elif words[0] == "RECT":
        try:
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
        except ValueError:
            stop(f"unreadable line in {output}: {line.strip()}")
        if section == "OBS":
            lef_obstructions.setdefault(layer, []).append(rect)
obstruction_index = {}
for layer, rects in lef_obstructions.items():
    index = Index()
    for rect in rects:
        index.add(rect, rect)
    obstruction_index[layer] = index

failures = {}


def fail(kind, message):
    failures.setdefault(kind, []).append(message)


def uncovered(layer, pieces):
    index = obstruction_index.get(layer)
    if index is None:
        return pieces
    for piece in list(pieces):
        for rect in index.near(piece):
            pieces = subtract(pieces, rect)
            if not pieces:
                return []
    return pieces


# Require the pin layers' obstructions to space as wires of minimum width
for layer in sorted({layer for pin, layer, rect in signal_pins}):
    width = microns(tech.findLayer(layer).getWidth())
    if layer in lef_obstructions and rule_widths.get(layer) != width:
        fail("obstruction spaces as wide metal", f"the {layer} obstruction has design rule width '{rule_widths.get(layer, '')}', not {width} um")

# Require every pin and supply strap free of an obstruction on its own layer
for pin in sorted(pins, key=lambda pin: pin["use"] in ("POWER", "GROUND")):
    for layer, rect in pin["shapes"]:
        index = obstruction_index.get(layer)
        hits = [item for item in index.near(rect) if overlaps(item, rect)] if index else []
        if hits:
            kind = "supply strap" if pin["use"] in ("POWER", "GROUND") else "signal pin"
            fail(f"{kind} under an obstruction", f"{kind} {pin['name']} on {layer} at {box_text(rect)} lies under an obstruction at {box_text(hits[0])}")

# Require every block shape on a routing layer under an obstruction grown by the rule
# The pins and straps themselves are left open, whatever lies near them.
all_pins = {}
for pin in pins:
    for layer, rect in pin["shapes"]:
        all_pins.setdefault(layer, Index()).add(rect, rect)
checked = 0
for layer in routing:
    for rect, net in shapes.get(layer, []):
        pieces = keep_out(layer, rect, net)
        if not pieces:
            continue
        if layer in all_pins:
            for pin_rect in all_pins[layer].near(grow(rect, rules[layer][0])):
                pieces = subtract(pieces, pin_rect)
        checked += 1
        left = uncovered(layer, pieces)
        if left:
            fail("shape not obstructed", f"{net} on {layer} at {box_text(rect)} is not obstructed {microns(rule_for(layer, rect))} um around it: {box_text(left[0])} is open")

# Hold each pin's opening clear of the block and land a wire on it from outside
# A pin closer to another net than the layer's largest rule is boxed in: it is reported,
# and a wire of minimum width must still land on it with that width's own rule.
full = 0
narrowed = []
boxed = []
for pin, layer, rect in signal_pins:
    amount = rules[layer][0]
    narrow = rules[layer][3]
    side, box = approach(layer, rect)
    opening = uncovered(layer, [box])
    neighbours = edge_index(layer).near(grow(box, amount))
    for other, on, pin_rect in signal_pins:
        if on == layer and overlaps(pin_rect, box):
            opening = subtract(opening, pin_rect)
    for shape, net in neighbours:
        for piece in keep_out(layer, shape, net):
            if any(overlaps(piece, part) for part in opening):
                fail("opening reaches block", f"opening of pin {pin['name']} on {layer} reaches {net} at {box_text(shape)}, closer than {microns(amount)} um")
                break
    foreign = [(shape, net) for shape, net in neighbours
               if net != pin["net"] and not any(inside(shape, own) for own in pin_rects.get((net, layer), []))]
    close = sorted((distance(shape, rect), net, shape) for shape, net in foreign if distance(shape, rect) < amount)
    if close:
        boxed.append(f"{pin['name']} by {close[0][1]} at {box_text(close[0][2])}, {microns(close[0][0])} um")
    width = tech.findLayer(layer).getWidth()
    if side in ("west", "east"):
        middle = (rect[1] + rect[3]) // 2
        landing = (die[0] - amount if side == "west" else rect[0], middle - width // 2,
                   rect[2] if side == "west" else die[2] + amount, middle + width - width // 2)
    else:
        middle = (rect[0] + rect[2]) // 2
        landing = (middle - width // 2, die[1] - amount if side == "south" else rect[1],
                   middle + width - width // 2, rect[3] if side == "south" else die[3] + amount)
    index = obstruction_index.get(layer)
    blocked = [item for item in index.near(landing) if overlaps(item, landing)] if index else []
    if blocked:
        fail("landing blocked", f"a {microns(width)} um wire on {layer} cannot land on pin {pin['name']} from the {side}: obstruction at {box_text(blocked[0])}")

    # Require the opening to reach past the pin's inner end by the minimum-width rule
    # A wire that ends on the pin keeps its end-of-line spacing from an obstruction beyond
    # it, so an opening that ends with the pin leaves the router no access point (DRT-0073).
    if side == "west":
        beyond = (rect[2], landing[1], rect[2] + narrow, landing[3])
    elif side == "east":
        beyond = (rect[0] - narrow, landing[1], rect[0], landing[3])
    elif side == "south":
        beyond = (landing[0], rect[3], landing[2], rect[3] + narrow)
    else:
        beyond = (landing[0], rect[1] - narrow, landing[2], rect[1])
    blocked = [item for item in index.near(beyond) if overlaps(item, beyond)] if index else []
    if blocked:
        fail("opening ends at the pin", f"the opening of pin {pin['name']} on {layer} ends within {microns(narrow)} um of its inner end: obstruction at {box_text(blocked[0])}")
    for shape, net in foreign:
        if distance(shape, landing) < narrow:
            fail("landing too close", f"a {microns(width)} um wire landing on pin {pin['name']} on {layer} passes {microns(distance(shape, landing))} um from {net} at {box_text(shape)}, under {microns(narrow)} um")
            break
    if not uncovered(layer, [box]) == [box]:
        narrowed.append(pin["name"])
    else:
        full += 1

    # Keep the layers over and under the pin obstructed, since no via reaches it
    number = routing.index(layer)
    for other in routing[max(number - 1, 0):number] + routing[number + 1:number + 2]:
        if other in lef_obstructions and uncovered(other, [rect]):
            fail("layer open over pin", f"{other} is open over pin {pin['name']} on {layer}, although no via reaches it")

for kind, messages in failures.items():
    for message in messages[:3]:
        print(f"FAIL handoff {message}")
    print(f"FAIL handoff {len(messages)} of kind '{kind}'")
if failures:
    stop(f"{output} has {sum(len(messages) for messages in failures.values())} faults against {database}")
print(f"Checked {checked} block shapes against the obstructions, {len(signal_pins)} pins landed: "
      f"{full} with a full opening, {len(narrowed)} narrowed by a neighbouring shape")
for message in boxed:
    print(f"Boxed in under the largest rule: {message}")
print(f"PASS handoff_lef_abstract {len(signal_pins)} pins open and reached on their own layer, "
      f"every block shape obstructed by its rule, supply straps open ({time.time() - started:.0f} s)")
