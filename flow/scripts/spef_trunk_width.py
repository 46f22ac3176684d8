# ------------------------------------------------------------------------------
# spef_trunk_width.py: trunk parasitics at the trunk's drawn width
# ------------------------------------------------------------------------------
# The kit's extraction rules give each layer one width, and the extractor
# gives a 0.16 um M6 wire the resistance and the capacitance of a 0.032 um
# one. This script rebuilds the resistor tree of every net with a non-default
# rule from its routed shapes, each wire at the rules' resistance scaled by
# minimum width over drawn width, each via at its cut resistance over its cut
# count. The net's extracted capacitance, coupling included, is spread over
# its wires by length and grounded, and each wire wider than its layer's
# minimum gets the area capacitance of its extra width on top.
#
# The rules hold no area capacitance, so an upper bound stands in: the ground
# capacitance of a minimum-width wire between full planes above and below,
# with neighbours at minimum spacing on both sides, taken as all area and
# divided by the minimum width. On M6 that is 0.0281 fF/um over 0.032 um,
# 0.878 fF/um2, or 0.112 fF/um more for a 0.16 um wire.
#
# Every other net is copied unchanged, except that its coupling to a rebuilt
# net is grounded on its own node.
#
# openroad -python spef_trunk_width.py DATABASE SPEF_IN SPEF_OUT

import os
import re
import sys
from collections import defaultdict

import odb

# Rules' resistance at minimum width (ohm/um) and the minimum widths (um)
LAYER_RES = {"M1": 31.287, "M2": 29.7125, "M3": 31.287, "M4": 18.0365,
             "M5": 18.9934, "M6": 11.8795, "M7": 12.5095}
LAYER_MIN = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024,
             "M5": 0.024, "M6": 0.032, "M7": 0.032}
# Cut resistance (ohm), as sign-off sets it before extraction
CUT_RES = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
           "V6": 8.2, "V7": 8.2}

# Area capacitance bound (pF/um2) from the rules' OVER n-1 UNDER n+1 table,
# first row: spacing, coupling, ground capacitance (pF/um), resistance
RULES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                     "platforms/asap7/rcx_patterns.rules")


def area_bounds(path):
    with open(path) as stream:
        rules = stream.read()
    bounds = {}
    for name, width in LAYER_MIN.items():
        index = int(name[1:])
        match = re.search(rf"^Metal {index} OVER {index - 1} UNDER {index + 1}\n"
                          rf"DIST count \d+ width (\S+)\n(\S+) (\S+) (\S+)", rules, re.M)
        if match is None:
            if name in ("M1", "M2"):
                continue
            raise SystemExit(f"{path}: no OVER/UNDER table for {name}")
        table_width = float(match.group(1))
        if abs(table_width - width) > 1e-6:
            raise SystemExit(f"{path}: {name} table width {table_width}, expected {width}")
        bounds[name] = float(match.group(4)) / table_width
    return bounds


AREA_BOUND = area_bounds(RULES)

database_path, spef_in, spef_out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# ------------------------------------------------------------------------------
# Resistor trees from the routed shapes
# ------------------------------------------------------------------------------

def wire_tree(net):
    """Nodes (x, y, layer) and resistors of a net's routing, and its pins."""
    segments = []
    vias = []
    it = odb.dbWirePathItr()
    it.begin(net.getWire())
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while it.getNextPath(path):
        x, y = path.point.x(), path.point.y()
        layer = path.layer.getName()
        while it.getNextShape(step):
            shape = step.shape
            nx, ny = step.point.x(), step.point.y()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                cuts = [box for box in via.getBoxes()
                        if box.getTechLayer().getType() == "CUT"]
                cut_name = cuts[0].getTechLayer().getName()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                vias.append(((nx, ny, bottom), (nx, ny, top),
                             CUT_RES[cut_name] / len(cuts)))
                layer = step.layer.getName()
            else:
                name = shape.getTechLayer().getName()
                width = min(shape.getDX(), shape.getDY()) / dbu
                if (x, y) != (nx, ny):
                    segments.append(((x, y), (nx, ny), name, width))
                layer = name
            x, y = nx, ny

    # Every node on a segment's layer that lies on it splits it.
    points = defaultdict(set)
    for (a, b, name, width) in segments:
        points[name].add(a)
        points[name].add(b)
    for (low, high, _) in vias:
        points[low[2]].add(low[:2])
        points[high[2]].add(high[:2])
    resistors = []
    lengths = []
    areas = []
    for (a, b, name, width) in segments:
        on = [p for p in points[name]
              if min(a[0], b[0]) <= p[0] <= max(a[0], b[0])
              and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])
              and (p[0] == a[0] == b[0] or p[1] == a[1] == b[1])]
        on.sort(key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1]))
        scale = LAYER_MIN[name] / max(width, LAYER_MIN[name])
        for p, q in zip(on, on[1:]):
            length = (abs(q[0] - p[0]) + abs(q[1] - p[1])) / dbu
            resistors.append(((p[0], p[1], name), (q[0], q[1], name),
                              LAYER_RES[name] * length * scale))
            lengths.append(length)
            extra = max(width - LAYER_MIN[name], 0.0)
            areas.append(AREA_BOUND.get(name, 0.0) * extra * length if extra > 1e-6 else 0.0)
    for (low, high, ohms) in vias:
        resistors.append((low, high, ohms))
        lengths.append(0.0)
        areas.append(0.0)

    # Pins join the node on their own layer inside their box.
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        inside = [(p[0], p[1], name) for name in ("M1", "M2")
                  for p in points.get(name, ())
                  if box.xMin() <= p[0] <= box.xMax() and box.yMin() <= p[1] <= box.yMax()]
        if not inside:
            raise SystemExit(f"{net.getName()}: pin {iterm.getInst().getName()}/"
                             f"{iterm.getMTerm().getName()} has no wire node")
        pins.append((iterm, inside[0]))
    return resistors, lengths, areas, pins


# ------------------------------------------------------------------------------
# SPEF rewrite
# ------------------------------------------------------------------------------

with open(spef_in) as stream:
    text = stream.read()
head, _, body = text.partition("*NAME_MAP")
unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)\b", head, re.M)
if unit is None:
    raise SystemExit(f"{spef_in}: no *C_UNIT in PF or FF")
pf_to_unit = (1.0 if unit.group(2) == "PF" else 1000.0) / float(unit.group(1))
name_map = {}
map_end = body.find("\n\n*")
for line in body[:map_end].splitlines():
    match = re.match(r"\*(\d+) (\S+)", line)
    if match:
        name_map[match.group(2)] = "*" + match.group(1)

rebuilt = {}
for net in block.getNets():
    if net.getNonDefaultRule() is None or net.getWire() is None:
        continue
    key = name_map.get(net.getName().replace("[", "\\[").replace("]", "\\]"),
                       name_map.get(net.getName()))
    if key is None:
        raise SystemExit(f"{net.getName()} is not in {spef_in}")
    rebuilt[key] = (net, *wire_tree(net))

sections = re.split(r"(?m)^(?=\*D_NET )", body[map_end:])
output = [head, "*NAME_MAP", body[:map_end]]
changed = 0
added_total = 0.0
for section in sections:
    if not section.startswith("*D_NET "):
        output.append(section)
        continue
    key, total = section.split()[1:3]
    if key in rebuilt:
        net, resistors, lengths, areas, pins = rebuilt[key]
        added = sum(areas) * pf_to_unit
        added_total += added
        nodes = {}
        for (a, b, _) in resistors:
            for node in (a, b):
                nodes.setdefault(node, f"{key}:{len(nodes) + 1}")
        for iterm, node in pins:
            nodes[node] = None
        pin_name = {}
        lines = [f"*D_NET {key} {float(total) + added:.6g}", "*CONN"]
        for iterm, node in pins:
            inst_key = name_map.get(iterm.getInst().getName(),
                                    iterm.getInst().getName())
            name = f"{inst_key}:{iterm.getMTerm().getName()}"
            direction = "O" if iterm.isOutputSignal() else "I"
            lines.append(f"*I {name} {direction} *D {iterm.getInst().getMaster().getName()}")
            pin_name[node] = name
        for node in nodes:
            if node in pin_name:
                nodes[node] = pin_name[node]
            elif nodes[node] is None:
                nodes[node] = f"{key}:{len(nodes) + 1000}"
        wire_length = sum(lengths)
        caps = defaultdict(float)
        for (a, b, _), length, area in zip(resistors, lengths, areas):
            share = float(total) * length / wire_length / 2 if wire_length else 0.0
            caps[a] += share + area * pf_to_unit / 2
            caps[b] += share + area * pf_to_unit / 2
        lines.append("*CAP")
        for index, (node, farads) in enumerate(caps.items(), 1):
            lines.append(f"{index} {nodes[node]} {farads:.6g}")
        lines.append("*RES")
        for index, (a, b, ohms) in enumerate(resistors, 1):
            lines.append(f"{index} {nodes[a]} {nodes[b]} {ohms:.6g}")
        lines.append("*END\n\n")
        output.append("\n".join(lines))
        changed += 1
        continue
    # Coupling to a rebuilt net is grounded on this net's node.
    fixed = []
    in_caps = False
    for line in section.splitlines():
        if line.startswith("*"):
            in_caps = line.startswith("*CAP")
        fields = line.split()
        if in_caps and len(fields) == 4:
            if fields[2].split(":")[0] in rebuilt:
                line = f"{fields[0]} {fields[1]} {fields[3]}"
            elif fields[1].split(":")[0] in rebuilt:
                line = f"{fields[0]} {fields[2]} {fields[3]}"
        fixed.append(line)
    output.append("\n".join(fixed) + ("\n" if section.endswith("\n") else ""))

with open(spef_out, "w") as stream:
    stream.write("".join(output))
bounds = ", ".join(f"{name} {value * 1000:.3f}" for name, value in AREA_BOUND.items())
print(f"area capacitance bound (fF/um2): {bounds}")
print(f"{changed} nets rebuilt with width-scaled resistance of {len(rebuilt)} with a "
      f"non-default rule, {added_total:.6g} {unit.group(1)} {unit.group(2)} of area capacitance added")
if changed != len(rebuilt):
    raise SystemExit("some nets with a non-default rule have no section in the SPEF")
