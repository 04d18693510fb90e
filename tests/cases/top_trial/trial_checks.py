# Willet-CDE top-level trial checks

import os
import re
import sys

import odb
from openroad import Design, Tech

out = os.environ["TRIAL_OUT"]
lef_path = os.path.join(os.environ["TRIAL_VIEWS"], "cde.lef")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
failures = 0


def report(name, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name} {text}", flush=True)
    if not passed:
        failures += 1


def read_lef(path):
    """Pin shapes and obstructions of macro cde, in microns."""
    pins = {}
    obstructions = {}
    uses = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "USE" and pin:
                uses[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin].append((layer, box))
    return pins, obstructions, uses


def overlaps(a, b):
    """Positive area in common."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# Read the routed top
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(out, "trial.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
cde = block.findInst("u_cde")
origin = cde.getLocation()
ox, oy = origin[0] / dbu, origin[1] / dbu
print(f"trial_checks: block u_cde at ({ox:.3f}, {oy:.3f}), abstract {lef_path}", flush=True)
pins, obstructions, uses = read_lef(lef_path)


def placed(box):
    return (box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy)


def via_boxes(shape):
    """Layer and box of each of a via's shapes, placed."""
    if isinstance(shape, odb.dbSBox):
        via = shape.getTechVia() or shape.getBlockVia()
    else:
        via = shape.getTechVia() or shape.getVia()
    x, y = shape.getViaXY()
    boxes = []
    for box in via.getBoxes():
        boxes.append((box.getTechLayer().getName(),
                      ((box.xMin() + x) / dbu, (box.yMin() + y) / dbu, (box.xMax() + x) / dbu, (box.yMax() + y) / dbu)))
    return boxes


# Collect every top-level wire and via shape, with its net
wire_shapes = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                for layer, box in via_boxes(item):
                    wire_shapes.append((net.getName(), layer, box))
            else:
                wire_shapes.append((net.getName(), item.getTechLayer().getName(), box_um(item, dbu)))
supply_shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                for layer, box in via_boxes(sbox):
                    supply_shapes.append((net.getName(), layer, box, sbox))
            else:
                supply_shapes.append((net.getName(), sbox.getTechLayer().getName(), box_um(sbox, dbu), sbox))
print(f"trial_checks: {len(wire_shapes)} signal wire and via shapes, {len(supply_shapes)} supply shapes", flush=True)

# Count the router's violations
drc_report = os.path.join(out, "trial_drc.rpt")
if not os.path.exists(drc_report):
    report("trial_route", False, f"no {drc_report}")
else:
    with open(drc_report) as file:
        violations = sum(1 for line in file if line.startswith("violation type:"))
    report("trial_route", violations == 0, f"{violations} detailed-route violations ({drc_report})")

# Check that each block pin has a wire on its shape
signal_pins = sorted(name for name in pins if uses.get(name) == "SIGNAL")
connected = 0
missing = []
for name in signal_pins:
    iterm = cde.findITerm(name)
    net = iterm.getNet() if iterm else None
    if net is None:
        missing.append(f"{name} (no net)")
        continue
    net_name = net.getName()
    found = False
    for layer, box in pins[name]:
        target = placed(box)
        if any(shape_net == net_name and shape_layer == layer and touches(shape_box, target)
               for shape_net, shape_layer, shape_box in wire_shapes):
            found = True
    if found:
        connected += 1
    else:
        missing.append(name)
report("trial_pins", connected == len(signal_pins) == 204,
       f"{connected} of {len(signal_pins)} block signal pins have a top-level wire on their pin shape")
for name in missing[:20]:
    print(f"  no wire on {name}")

# Check that no top-level shape lies over an obstruction
checked = 0
over = []
for net_name, layer, box, *_ in wire_shapes + supply_shapes:
    if layer not in obstructions:
        continue
    checked += 1
    for obstruction in obstructions[layer]:
        if overlaps(box, placed(obstruction)):
            over.append((net_name, layer, box))
            break
layers = " ".join(sorted(obstructions, key=lambda name: (not re.match(r"M\d", name), name)))
report("trial_obstruction", not over,
       f"{len(over)} of {checked} top-level shapes on obstructed layers lie over the block's obstructions "
       f"(obstructed layers: {layers})")
by_layer = {}
for net_name, layer, box in over:
    by_layer.setdefault(layer, []).append((net_name, box))
for layer, items in sorted(by_layer.items()):
    nets = sorted({net_name for net_name, _ in items})
    print(f"  {layer}: {len(items)} shapes of {len(nets)} nets, e.g. {items[0][0]} at "
          f"({items[0][1][0]:.3f}, {items[0][1][1]:.3f}; {items[0][1][2]:.3f}, {items[0][1][3]:.3f})")

# Count V9 arrays on each block strap
straps = []
for net_name in ("VDD", "VSS"):
    for layer, box in pins.get(net_name, []):
        if layer == "M9" and box[3] - box[1] > 100.0:
            straps.append((net_name, placed(box)))
joined = 0
for net_name, strap in sorted(straps, key=lambda item: (item[0], item[1][0])):
    arrays = set()
    cuts = 0
    for shape_net, layer, box, sbox in supply_shapes:
        if shape_net == net_name and layer == "V9" and overlaps(box, strap):
            arrays.add(sbox.getId())
            cuts += 1
    if arrays:
        joined += 1
    print(f"  {net_name} strap at x = {strap[0] - ox:.2f} um: {len(arrays)} V9 arrays, {cuts} cuts", flush=True)
report("trial_supply", len(straps) == 16 and joined == 16,
       f"{joined} of {len(straps)} block M9 straps joined to the top grid by V9 arrays")

print(f"trial_checks: {failures} failed", flush=True)
sys.exit(1 if failures else 0)
