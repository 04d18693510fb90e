# Units of the flat netlist's cells

import collections
import os
import re

# Units and the RTL instances that make them up
UNITS = (
    ("capture and bank read", ("u_capture", "u_bank_read")),
    ("delay-tap unit", ("u_delay_tap",)),
    ("lanes", ("g_lane", "u_lane")),
    ("sequencer and divider", ("u_sequencer", "u_divider")),
    ("result", ("u_result",)),
    ("APB bridge and registers", ("u_apb_bridge", "u_regs")),
)
NO_UNIT = "no unit"
NAMES = [name for name, _ in UNITS]
INSTANCE_UNIT = {instance: name for name, instances in UNITS for instance in instances}
WIDE_NET = 24


def driven_wires(rtl="rtl"):
    """Map each top-level wire of cde.sv to the instance whose output drives it.

    Flat synthesis names a register after the net on its output, so a register
    whose output leaves its module carries a top-level wire's name and no prefix."""
    outputs = {}
    for path in sorted(os.listdir(rtl)):
        text = open(os.path.join(rtl, path)).read()
        module = re.search(r"^module\s+(\w+)", text, re.M)
        if module:
            outputs[module.group(1)] = set(re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))
    top = open(os.path.join(rtl, "cde.sv")).read()
    wires = {}
    for module, instance, body in re.findall(r"^\s*(cde_\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);", top, re.M | re.S):
        for port, wire in re.findall(r"\.(\w+)\s*\(\s*(\w+)", body):
            if port in outputs.get(module, ()):
                wires[wire] = instance
    if not wires:
        raise ValueError(f"no driven wires found in {rtl}/cde.sv")
    return wires


def named_unit(name, wires):
    """Unit of a cell that keeps an RTL name, else None."""
    name = name.replace("\\", "")
    if "." in name:
        return INSTANCE_UNIT.get(re.sub(r"\[.*", "", name.split(".")[0]))
    if "$" in name:
        return INSTANCE_UNIT.get(wires.get(re.split(r"\[|\$", name)[0]))
    return None


def lane_of(name):
    match = re.match(r"g_lane\\?\[(\d+)", name)
    return int(match.group(1)) if match else None


def assign_units(cells, nets, wires):
    """Give every cell a unit and every lane cell its lane.

    cells are instance names, nets lists of the instance names on each net.
    Cells with an RTL name take it from the name. Logic cells, which flat
    synthesis names _N_, take the unit that most of their neighbours have,
    a pass at a time. Tool cells (clock tree, repair and hold buffers) and the
    reset synchronizers keep no unit."""
    units = {}
    lanes = {}
    unnamed = []
    for name in cells:
        unit = named_unit(name, wires)
        if unit:
            units[name] = unit
            if lane_of(name) is not None:
                lanes[name] = lane_of(name)
        elif re.fullmatch(r"_\d+_", name):
            unnamed.append(name)

    # neighbours on nets of small fanout, clock nets left out
    neighbours = collections.defaultdict(set)
    for members in nets:
        if len(members) > WIDE_NET:
            continue
        for name in members:
            neighbours[name].update(member for member in members if member != name)

    # spread a pass at a time, ties to the earlier unit
    passes = 0
    while True:
        found = {}
        for name in unnamed:
            if name in units:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name] if other in units)
            if not votes:
                continue
            found[name] = max(votes, key=lambda unit: (votes[unit], -NAMES.index(unit)))
            lane_votes = collections.Counter(lanes[other] for other in neighbours[name] if other in lanes)
            if found[name] == "lanes" and lane_votes:
                lanes[name] = lane_votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        passes += 1
    spread = sum(name in units for name in unnamed)
    return units, lanes, passes, spread, len(unnamed)
