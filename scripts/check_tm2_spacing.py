#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py : TopMetal2 wide-line spacing (TM2.bR)
# ============================================================================
# Run inside OpenROAD:
#   openroad -python -exit scripts/check_tm2_spacing.py build/dme_top/grid.odb
import argparse
import os
import sys

import odb

LAYER = "TopMetal2"
WIDE_LINE = 5.0
PARALLEL_RUN = 50.0
MIN_SPACE = 5.0


def fail(text):
    print("FAIL  " + text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Shape collection
# ----------------------------------------------------------------------------
def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def layer_boxes(boxes, x, y):
    return [(b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)
            for b in boxes if b.getTechLayer() and b.getTechLayer().getName() == LAYER]


def via_boxes(box):
    via = box.getBlockVia() or box.getTechVia()
    if via is None:
        fail(f"via without definition at {box.getViaXY()}")
    x, y = box.getViaXY()
    return layer_boxes(via.getBoxes(), x, y)


def special_shapes(net):
    straps, vias = [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                vias += via_boxes(box)
            elif box.getTechLayer().getName() == LAYER:
                straps.append(rect(box))
    return straps, vias


def routed_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via = shape.getVia() or shape.getTechVia()
                center = segment.point
                shapes += layer_boxes(via.getBoxes(), center.getX(), center.getY())
            elif shape.getTechLayer().getName() == LAYER:
                shapes.append(rect(shape))
    return shapes


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        key = bterm.getNet().getName() if bterm.getNet() else "port " + bterm.getName()
        for bpin in bterm.getBPins():
            shapes.setdefault(key, []).extend(layer_boxes(bpin.getBoxes(), 0, 0))
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = any(
                box.getTechLayer() and box.getTechLayer().getName() == LAYER
                for mterm in master.getMTerms() for mpin in mterm.getMPins()
                for box in mpin.getGeometry())
        if not masters[master.getName()]:
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            key = iterm.getNet().getName() if iterm.getNet() else iterm.getName()
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if not box.getTechLayer() or box.getTechLayer().getName() != LAYER:
                        continue
                    placed = odb.Rect(*rect(box))
                    transform.apply(placed)
                    shapes.setdefault(key, []).append(rect(placed))
    return shapes


def contained(inner, outer):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


# ----------------------------------------------------------------------------
# Merging per net
# ----------------------------------------------------------------------------
def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def groups_of(shapes):
    """Sets of touching rectangles, each set one connected shape"""
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    order = sorted(range(len(shapes)), key=lambda i: shapes[i][0])
    for position, i in enumerate(order):
        for j in order[position + 1:]:
            if shapes[j][0] > shapes[i][2]:
                break
            if touching(shapes[i], shapes[j]):
                parent[root(i)] = root(j)
    groups = {}
    for i in range(len(shapes)):
        groups.setdefault(root(i), []).append(shapes[i])
    return list(groups.values())


def join_lines(shapes):
    """Rectangles of one shape that continue each other become one line"""
    shapes = sorted(set(shapes))
    joined = True
    while joined:
        joined = False
        for i, a in enumerate(shapes):
            for j in range(i + 1, len(shapes)):
                b = shapes[j]
                if a[1] == b[1] and a[3] == b[3] and a[0] <= b[2] and b[0] <= a[2]:
                    merged = (min(a[0], b[0]), a[1], max(a[2], b[2]), a[3])
                elif a[0] == b[0] and a[2] == b[2] and a[1] <= b[3] and b[1] <= a[3]:
                    merged = (a[0], min(a[1], b[1]), a[2], max(a[3], b[3]))
                else:
                    continue
                shapes = [s for k, s in enumerate(shapes) if k not in (i, j)] + [merged]
                joined = True
                break
            if joined:
                break
    return shapes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("odb")
args = parser.parse_args()

if not os.path.isfile(args.odb):
    fail(f"{args.odb} not found")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{args.odb} holds no block")
block = db.getChip().getBlock()
if db.getTech().findLayer(LAYER) is None:
    fail(f"no layer {LAYER} in the technology")
dbu = block.getDbUnitsPerMicron()

# Shapes by net
by_net = pin_shapes(block)
for net in block.getNets():
    straps, vias = special_shapes(net)
    wires = routed_shapes(net)
    lines = straps + wires + by_net.get(net.getName(), [])
    # Via landings inside a line of their own net add nothing to its outline.
    lines += [via for via in vias if not any(contained(via, line) for line in lines)]
    if lines:
        by_net[net.getName()] = lines
by_net = {name: lines for name, lines in by_net.items() if lines}

shapes = []
for name, lines in sorted(by_net.items()):
    for number, group in enumerate(groups_of(lines)):
        for line in join_lines(group):
            shapes.append((line, name, number))
if not shapes:
    fail(f"no {LAYER} shape in {args.odb}")
print(f"{len(shapes)} {LAYER} shapes on {len(by_net)} nets in {args.odb}")

# Pairwise spacing
wide = WIDE_LINE * dbu
run_limit = PARALLEL_RUN * dbu
space = MIN_SPACE * dbu
violations = []
closest = None
shapes.sort(key=lambda item: item[0][0])
for position, (a, net_a, group_a) in enumerate(shapes):
    for b, net_b, group_b in shapes[position + 1:]:
        if b[0] >= a[2] + space:
            break
        if (net_a, group_a) == (net_b, group_b):
            continue
        gap_x = max(a[0] - b[2], b[0] - a[2])
        gap_y = max(a[1] - b[3], b[1] - a[3])
        if gap_x >= 0 and gap_y >= 0:
            continue
        overlap_x = min(a[2], b[2]) - max(a[0], b[0])
        overlap_y = min(a[3], b[3]) - max(a[1], b[1])
        if gap_x < 0 and gap_y < 0:
            gap, run = 0, max(overlap_x, overlap_y)
        elif gap_y >= 0:
            gap, run = gap_y, overlap_x
        else:
            gap, run = gap_x, overlap_y
        width = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1]))
        if width <= wide or run <= run_limit:
            continue
        if closest is None or gap < closest:
            closest = gap
        if gap < space:
            violations.append((gap, run, a, net_a, b, net_b))

# Report
if closest is not None:
    print(f"closest wide parallel pair: {closest / dbu:.3f} um apart")
for gap, run, a, net_a, b, net_b in violations:
    first = ", ".join(f"{value / dbu:.3f}" for value in a)
    second = ", ".join(f"{value / dbu:.3f}" for value in b)
    print(f"VIOLATION  gap {gap / dbu:.3f} um over {run / dbu:.3f} um: "
          f"{net_a} ({first}) and {net_b} ({second})")
if violations:
    fail(f"{len(violations)} {LAYER} spacing violations (TM2.bR, {MIN_SPACE} um "
         f"where a line over {WIDE_LINE} um runs beside another over {PARALLEL_RUN} um)")
print(f"PASS  {LAYER} spacing (TM2.bR) holds in {args.odb}")
