#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : top-level floorplan and port register checks
# ============================================================================
# Run inside OpenROAD:
#   openroad -python -exit scripts/check_top_floorplan.py --settings flow/dme_top/settings.tcl \
#       --limits signoff/dme_top.limits.toml build/dme_top/place.odb
import argparse
import bisect
import fnmatch
import sys
import tomllib

import odb

from check_floorplan import check, failures, load, micron, pin_edge, read_settings, signal_pins

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
PLAN_RATIO     = 2.0
RATIO_TOL      = 0.05
CHANNEL_MAX    = 50.0
PLAN_COLUMN    = 896.4
COLUMN_TOL     = 0.05
CENTRE_TOL     = 10.0
PORT_REACH     = 400.0

PARTITION      = "dme_ant"
PARTITIONS     = {"u_ant0": ("R0",   "west", "north"),
                  "u_ant1": ("MX",   "west", "south"),
                  "u_ant2": ("MY",   "east", "north"),
                  "u_ant3": ("R180", "east", "south")}
COEF_SRAM      = "RM_IHPSG13_1P_256x64_c2_bm_bist"
FIFO_SRAM      = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TURNED         = {"R90", "R270", "MXR90", "MYR90"}

PORT_SIDES     = {"west":  ["in*"],
                  "east":  ["out_*"],
                  "north": ["ahb_*", "clk_smp", "hclk", "rst_n", "hresetn"],
                  "south": ["test_mode", "scan_en", "scan_in*", "scan_out*"]}
PORT_GROUPS    = {"sample inputs": "in*", "combined output": "out_*", "AHB": "ahb_*"}

OPEN, ROW, MACRO = 0, 1, 2


class Unreadable(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def insts_of(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                  key=lambda inst: inst.getName())


def halo_box(inst):
    box, halo = inst.getBBox(), inst.getHalo()
    if halo is None:
        return (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
            box.xMax() + halo.xMax(), box.yMax() + halo.yMax())


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    placed = [pin.getPlacementStatus() for pin in bterm.getBPins()]
    if not boxes or any(status in ("NONE", "UNPLACED") for status in placed):
        return None
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def signal_ports(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def read_inputs(args):
    settings = read_settings(args.settings)
    for name in ("channel_rows", "column_width"):
        if not isinstance(settings.get(name), float):
            raise Unreadable(f"{args.settings}: no number for {name}")
    with open(args.limits, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{args.limits}: {error}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or not isinstance(goals[0].get("max"), (int, float)):
        raise Unreadable(f"{args.limits}: no single die_area_um2 goal with a max")
    return settings, float(goals[0]["max"])


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
class Floorplan:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.polygon = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
        rows = list(block.getRows())
        if not rows:
            raise Unreadable("the database has no rows")
        site = rows[0].getSite()
        self.site_w, self.row_h = site.getWidth(), site.getHeight()
        self.rows = []
        for row in rows:
            x, y = row.getOrigin()
            height = row.getSite().getHeight()
            self.rows.append((x, y, x + row.getSiteCount() * row.getSpacing(), y + height))
        self.partitions = {inst.getName(): inst for inst in insts_of(block, PARTITION)}
        self.macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    def um(self, value):
        return micron(value, self.dbu)

    def column(self):
        west = [self.partitions[name].getBBox().xMax() for name in ("u_ant0", "u_ant1")]
        east = [self.partitions[name].getBBox().xMin() for name in ("u_ant2", "u_ant3")]
        return max(west), min(east)

    def channel(self, north, south):
        return self.partitions[south].getBBox().yMax(), self.partitions[north].getBBox().yMin()


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def check_outline(plan, goal):
    x0, y0, x1, y1 = plan.die
    width, height = plan.um(x1 - x0), plan.um(y1 - y0)
    corners = {(x0, y0), (x0, y1), (x1, y0), (x1, y1)}
    check(set(plan.polygon) == corners, f"outline a rectangle, {width:.2f} x {height:.2f} um")
    ratio = width / height
    check(abs(ratio / PLAN_RATIO - 1) <= RATIO_TOL,
          f"outline ratio {ratio:.3f}:1, planned {PLAN_RATIO:.0f}:1 within {RATIO_TOL:.0%}")
    area = width * height
    check(area <= goal, f"die area {area:,.0f} um2, goal at most {goal:,.0f} um2")


def classify(plan):
    """Compressed grid of the die: row area, macro area (with halo) or open area"""
    x0, y0, x1, y1 = plan.die
    hard = []
    for blockage in plan.block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and blockage.getMaxDensity() == 0:
            hard.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    macros = [halo_box(inst) for inst in plan.macros]

    xs, ys = {x0, x1}, {y0, y1}
    for lx, ly, ux, uy in plan.rows + hard + macros:
        xs.update(min(max(x, x0), x1) for x in (lx, ux))
        ys.update(min(max(y, y0), y1) for y in (ly, uy))
    xs, ys = sorted(xs), sorted(ys)

    grid = [[OPEN] * (len(xs) - 1) for _ in range(len(ys) - 1)]

    def cells(rect):
        lx, ly, ux, uy = rect
        columns = range(bisect.bisect_left(xs, max(lx, x0)), bisect.bisect_left(xs, min(ux, x1)))
        lines = range(bisect.bisect_left(ys, max(ly, y0)), bisect.bisect_left(ys, min(uy, y1)))
        return [(i, j) for j in lines for i in columns]

    for rect in plan.rows:
        for i, j in cells(rect):
            grid[j][i] = ROW
    for rect in hard:
        for i, j in cells(rect):
            if grid[j][i] == ROW:
                grid[j][i] = OPEN
    for rect in macros:
        for i, j in cells(rect):
            grid[j][i] = MACRO
    return xs, ys, grid


def pin_points(plan):
    """Points just outside every port and macro pin, where its wire starts"""
    points = []
    for bterm in signal_ports(plan.block):
        box = pin_box(bterm)
        if box:
            points.append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
    for inst in plan.macros:
        edge = pin_edge(inst)
        lx, ly, ux, uy = halo_box(inst)
        for x, y in signal_pins(inst):
            points.append({"west": (lx - 1, y), "east": (ux + 1, y),
                           "south": (x, ly - 1), "north": (x, uy + 1)}[edge])
    return points


def usable_runs(lines, lengths, pinned, limit):
    """Cells of one grid line that a straight wire can use"""
    usable = set()
    count = len(lines)
    start = 0
    while start < count:
        if lines[start] != OPEN:
            start += 1
            continue
        end = start
        while end + 1 < count and lines[end + 1] == OPEN:
            end += 1
        run = range(start, end + 1)
        if sum(lengths[k] for k in run) <= limit:
            usable.update(run)
        else:
            ends = [k for k in run if pinned[k]]
            if start > 0 and lines[start - 1] == ROW:
                ends.append(start - 0.5)
            if end + 1 < count and lines[end + 1] == ROW:
                ends.append(end + 0.5)
            if len(ends) > 1:
                usable.update(k for k in run if min(ends) <= k <= max(ends))
        start = end + 1
    return usable


def check_dead_area(plan):
    # Open area is any part of the die that holds no row and lies outside every
    # macro and its halo. Rows under a hard blockage count as open. Open area is
    # wire space where a straight line through it, horizontal or vertical, meets
    # rows or a pin on both sides. Where it is no deeper than one row, or lies
    # within one row of rows or wire space, it is left over from the row grid.
    # The rest is dead.
    xs, ys, grid = classify(plan)
    columns, lines = len(xs) - 1, len(ys) - 1
    widths = [xs[i + 1] - xs[i] for i in range(columns)]
    heights = [ys[j + 1] - ys[j] for j in range(lines)]

    pinned = [[False] * columns for _ in range(lines)]
    for x, y in pin_points(plan):
        i, j = bisect.bisect_right(xs, x) - 1, bisect.bisect_right(ys, y) - 1
        if 0 <= i < columns and 0 <= j < lines:
            pinned[j][i] = True

    usable = set()
    for j in range(lines):
        usable.update((i, j) for i in usable_runs(grid[j], widths, pinned[j], plan.row_h))
    for i in range(columns):
        line = [grid[j][i] for j in range(lines)]
        usable.update((i, j) for j in usable_runs(line, heights, [pinned[j][i] for j in range(lines)],
                                                  plan.row_h))

    def reached(i, j):
        return grid[j][i] == ROW or (grid[j][i] == OPEN and (i, j) in usable)

    def near(i, j):
        for step_i, step_j in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            depth, k, m = 0, i, j
            while 0 <= k < columns and 0 <= m < lines and grid[m][k] == OPEN and (k, m) not in usable:
                depth += widths[k] if step_i else heights[m]
                k, m = k + step_i, m + step_j
            if depth <= plan.row_h and 0 <= k < columns and 0 <= m < lines and reached(k, m):
                return True
        return False

    dead = {(i, j) for j in range(lines) for i in range(columns)
            if grid[j][i] == OPEN and (i, j) not in usable}
    dead = {(i, j) for i, j in dead if not near(i, j)}
    regions = []
    while dead:
        stack = [dead.pop()]
        region = []
        while stack:
            i, j = stack.pop()
            region.append((i, j))
            for neighbour in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
                if neighbour in dead:
                    dead.remove(neighbour)
                    stack.append(neighbour)
        area = sum(widths[i] * heights[j] for i, j in region) / plan.dbu / plan.dbu
        box = (min(xs[i] for i, _ in region), min(ys[j] for _, j in region),
               max(xs[i + 1] for i, _ in region), max(ys[j + 1] for _, j in region))
        regions.append((area, box))
    regions.sort(reverse=True)

    total = sum(area for area, _ in regions)
    text = f"dead area {total:,.0f} um2 in {len(regions)} regions"
    for area, (lx, ly, ux, uy) in regions[:3]:
        text += (f", {plan.um(ux - lx):.2f} x {plan.um(uy - ly):.2f} um"
                 f" at ({plan.um(lx):.2f}, {plan.um(ly):.2f})")
    check(not regions, text)


# ----------------------------------------------------------------------------
# Partitions and channels
# ----------------------------------------------------------------------------
def check_partitions(plan):
    found = sorted(plan.partitions)
    check(found == sorted(PARTITIONS), f"{len(found)} partitions of {PARTITION}: {' '.join(found)}")
    if found != sorted(PARTITIONS):
        raise Unreadable("the partitions differ from the plan, so nothing else can be placed against them")

    x0, y0, x1, y1 = plan.die
    column_centre = sum(plan.column()) / 2
    for name, (orient, side, end) in PARTITIONS.items():
        inst = plan.partitions[name]
        box = inst.getBBox()
        check(inst.getOrient() == orient, f"{name} orientation {inst.getOrient()}, planned {orient}")

        # The outline is snapped to the site and row grid, so a partition may
        # stand up to one row off the die's edges.
        side_gap = box.xMin() - x0 if side == "west" else x1 - box.xMax()
        end_gap = y1 - box.yMax() if end == "north" else box.yMin() - y0
        check(max(side_gap, end_gap) <= plan.row_h,
              f"{name} in the {end}-{side} corner, {plan.um(side_gap):.2f} um from the {side} edge"
              f" and {plan.um(end_gap):.2f} um from the {end} edge")

        edge = pin_edge(inst)
        facing = {"east": box.xMax() <= column_centre, "west": box.xMin() >= column_centre}.get(edge, False)
        check(facing, f"{name} ports on its {edge} edge, facing the centre column")


def check_channels(plan, settings):
    rows = int(settings["channel_rows"])
    planned = rows * plan.row_h
    for side, north, south in (("west", "u_ant0", "u_ant1"), ("east", "u_ant2", "u_ant3")):
        low, high = plan.channel(north, south)
        width = high - low
        check(width == planned and plan.um(width) <= CHANNEL_MAX,
              f"{side} channel {plan.um(width):.2f} um, settings {rows} rows = {plan.um(planned):.2f} um,"
              f" at most {CHANNEL_MAX:.0f} um")

    widths = [plan.partitions[east].getBBox().xMin() - plan.partitions[west].getBBox().xMax()
              for west, east in (("u_ant0", "u_ant2"), ("u_ant1", "u_ant3"))]
    # The floorplan rounds the column's east edge up to a global-routing cell.
    setting = settings["column_width"]
    gcell = settings["gcell"]
    within = all(-plan.um(plan.site_w) <= plan.um(width) - setting <= gcell
                 and abs(plan.um(width) / PLAN_COLUMN - 1) <= COLUMN_TOL for width in widths)
    check(within, f"centre column {plan.um(widths[0]):.2f} um north, {plan.um(widths[1]):.2f} um south,"
                  f" settings {setting:.2f} um rounded up to a {gcell:.2f} um routing cell,"
                  f" plan {PLAN_COLUMN:.0f} um within {COLUMN_TOL:.0%}")


# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
def port_stretch_top(plan):
    tops = [y for name in ("u_ant0", "u_ant2") for _, y in signal_pins(plan.partitions[name])]
    return max(tops)


def check_coefficient_srams(plan):
    srams = sorted(insts_of(plan.block, COEF_SRAM), key=lambda inst: inst.getBBox().xMin())
    check(len(srams) == 2, f"{len(srams)} coefficient SRAMs ({COEF_SRAM})")
    if len(srams) != 2:
        return
    column_west, column_east = plan.column()
    stretch = port_stretch_top(plan)
    for inst, side in zip(srams, ("west", "east")):
        name = inst.getName()
        box = inst.getBBox()
        lx, ly, ux, uy = halo_box(inst)
        check(inst.getOrient() in TURNED, f"{name} turned, {inst.getOrient()}")
        check(box.xMin() >= column_west and box.xMax() <= column_east,
              f"{name} within the centre column, {plan.um(box.xMin()):.2f} to {plan.um(box.xMax()):.2f} um")
        gap = plan.die[3] - box.yMax()
        check(gap <= (uy - box.yMax()) + plan.row_h, f"{name} at the north edge, {plan.um(gap):.2f} um below it")
        edge = pin_edge(inst)
        check(edge == side, f"{name} pins on its {edge} edge, facing the column's {side} side")
        check(ly >= stretch, f"{name} lower end {plan.um(ly):.2f} um with its halo,"
                             f" north port stretches end at {plan.um(stretch):.2f} um")

    west, east = (halo_box(inst) for inst in srams)
    gap = srams[1].getBBox().xMin() - srams[0].getBBox().xMax()
    allowed = (west[2] - srams[0].getBBox().xMax()) + (srams[1].getBBox().xMin() - east[0])
    check(gap <= allowed, f"coefficient SRAMs back to back, {plan.um(gap):.2f} um apart,"
                          f" halos {plan.um(allowed):.2f} um")
    offset = (srams[0].getBBox().xMin() + srams[1].getBBox().xMax()) / 2 - (column_west + column_east) / 2
    check(abs(plan.um(offset)) <= CENTRE_TOL,
          f"coefficient SRAMs in the middle of the column, {plan.um(offset):+.2f} um off, within {CENTRE_TOL:.0f} um")


def check_fifo_srams(plan):
    srams = sorted(insts_of(plan.block, FIFO_SRAM), key=lambda inst: inst.getBBox().yMin())
    check(len(srams) == 2, f"{len(srams)} output FIFO SRAMs ({FIFO_SRAM})")
    if len(srams) != 2:
        return
    column_west, column_east = plan.column()
    for inst in srams:
        name = inst.getName()
        check(inst.getOrient() not in TURNED, f"{name} unturned, {inst.getOrient()}")
        edge = pin_edge(inst)
        check(edge == "north", f"{name} pins on its {edge} edge, facing north")

    lower, upper = (inst.getBBox() for inst in srams)
    overlap = min(lower.xMax(), upper.xMax()) - max(lower.xMin(), upper.xMin())
    inside = all(box.xMin() >= column_west and box.xMax() <= column_east for box in (lower, upper))
    gap = lower.yMin() - plan.die[1]
    halo = lower.yMin() - halo_box(srams[0])[1]
    check(inside and overlap >= 0.9 * lower.getDX() and upper.yMin() >= lower.yMax() and gap <= halo + plan.row_h,
          f"output FIFO SRAMs stacked at the south end of the column, {plan.um(gap):.2f} um above the"
          f" south edge, {overlap / lower.getDX():.0%} overlap, {plan.um(upper.yMin() - lower.yMax()):.2f} um apart")


# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
def is_register(inst):
    master = inst.getMaster()
    return (master.isBlock() or master.isSequential()
            or any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms()))


def port_registers(bterm):
    """First registers of an input port, last registers of an output, and any port reached directly"""
    registers, through = [], []
    nets, seen = [bterm.getNet()], set()
    forward = bterm.getIoType() == "INPUT"
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        through += [other.getName() for other in net.getBTerms()
                    if other.getName() != bterm.getName()
                    and other.getIoType() == ("OUTPUT" if forward else "INPUT")]
        for iterm in net.getITerms():
            if not (iterm.isInputSignal() if forward else iterm.isOutputSignal()):
                continue
            inst = iterm.getInst()
            if is_register(inst):
                registers.append(iterm)
                continue
            for other in inst.getITerms():
                if other.getNet() and (other.isOutputSignal() if forward else other.isInputSignal()):
                    nets.append(other.getNet())
    return registers, through


def check_port_registers(plan):
    # Logic between a port and its register is followed, buffers, inverters
    # and hold cells included, so every register that the port's wire must
    # reach in its own cycle is counted.
    ports = signal_ports(plan.block)
    for group, pattern in PORT_GROUPS.items():
        worst, counted, far, bare, direct = None, 0, 0, [], []
        for bterm in ports:
            if not fnmatch.fnmatchcase(bterm.getName(), pattern):
                continue
            box = pin_box(bterm)
            if box is None:
                raise Unreadable(f"port {bterm.getName()} is not placed")
            pin_x, pin_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            registers, through = port_registers(bterm)
            direct += through
            if not registers:
                bare.append(bterm.getName())
                continue
            counted += 1
            reach = 0
            for iterm in registers:
                found, x, y = iterm.getAvgXY()
                if not found or not iterm.getInst().isPlaced():
                    raise Unreadable(f"{iterm.getInst().getName()} is not placed")
                distance = abs(x - pin_x) + abs(y - pin_y)
                reach = max(reach, distance)
                if worst is None or distance > worst[0]:
                    worst = (distance, bterm.getName(), iterm.getInst().getName())
            far += plan.um(reach) > PORT_REACH
        if worst is None:
            check(False, f"{group}: no registered port")
            continue
        distance, port, register = worst
        text = (f"{group}: worst port register {plan.um(distance):.1f} um ({port} to {register}),"
                f" limit {PORT_REACH:.0f} um, {far} of {counted} registered ports beyond it")
        if bare:
            text += f", {len(bare)} without a register {bare[:4]}"
        if direct:
            text += f", port to port {direct[:4]}"
        check(plan.um(distance) <= PORT_REACH and not direct, text)


# ----------------------------------------------------------------------------
# Port sides
# ----------------------------------------------------------------------------
def pin_side(plan, box):
    x0, y0, x1, y1 = plan.die
    sides = [side for side, on_edge in (("west", box[0] <= x0), ("east", box[2] >= x1),
                                        ("south", box[1] <= y0), ("north", box[3] >= y1)) if on_edge]
    return sides[0] if len(sides) == 1 else None


def check_port_sides(plan):
    ports = {bterm.getName(): bterm for bterm in signal_ports(plan.block)}
    unplanned = sorted(name for name in ports if not any(matches(name, p) for p in PORT_SIDES.values()))
    check(not unplanned, f"every port has a planned side {unplanned[:5]}")

    boxes = {name: pin_box(bterm) for name, bterm in ports.items()}
    unplaced = sorted(name for name, box in boxes.items() if box is None)
    check(not unplaced, f"every port placed {unplaced[:5]}")

    for side, patterns in PORT_SIDES.items():
        names = sorted(name for name in ports if matches(name, patterns) and boxes[name])
        wrong = [name for name in names if pin_side(plan, boxes[name]) != side]
        check(names and not wrong, f"{len(names)} ports {' '.join(patterns)} on the {side} edge {wrong[:5]}")

    # Sample inputs and the combined output enter and leave through the channels
    for side, north, south, pattern in (("west", "u_ant0", "u_ant1", "in*"), ("east", "u_ant2", "u_ant3", "out_*")):
        low, high = plan.channel(north, south)
        names = sorted(name for name in ports if fnmatch.fnmatchcase(name, pattern) and boxes[name])
        outside = [name for name in names if not low <= (boxes[name][1] + boxes[name][3]) / 2 <= high]
        check(not outside, f"{pattern} pins within the {side} channel, {plan.um(low):.2f} to"
                           f" {plan.um(high):.2f} um {outside[:5]}")

    srams = [halo_box(inst) for inst in insts_of(plan.block, COEF_SRAM)]
    north = [name for name in ports if matches(name, PORT_SIDES["north"]) and boxes[name]]
    covered = sorted(name for name in north
                     if any(boxes[name][2] > lx and boxes[name][0] < ux for lx, _, ux, _ in srams))
    check(not covered, f"north pins clear of the coefficient SRAMs {covered[:5]}")


# ----------------------------------------------------------------------------
# Faults for the self-test
# ----------------------------------------------------------------------------
def turn(inst, orient):
    # ODB refuses to turn a FIRM or FIXED instance in place
    box, status = inst.getBBox(), inst.getPlacementStatus()
    x, y = box.xMin(), box.yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)


def face(inst, orients, edge):
    for orient in sorted(orients):
        turn(inst, orient)
        if pin_edge(inst) == edge:
            return
    raise Unreadable(f"no orientation of {inst.getName()} puts its pins on the {edge} edge")


def inject(block, fault, goal):
    # Every fault leaves the layout wrong whatever the layout was before
    if fault == "stretch":
        die = block.getDieArea()
        height = max(die.dy() * 1.15, die.dx() / 1.6, goal * 1.05 * block.getDbUnitsPerMicron() ** 2 / die.dx())
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + round(height)))
    elif fault == "turn":
        coefficient = sorted(insts_of(block, COEF_SRAM), key=lambda inst: inst.getBBox().xMin())
        for inst, edge in zip(coefficient, ("east", "west")):
            face(inst, TURNED, edge)
        for inst in insts_of(block, FIFO_SRAM):
            face(inst, {"R0", "R180", "MX", "MY"}, "south")
    elif fault == "mirror":
        turn(block.findInst("u_ant0"), "MY")
    elif fault == "register":
        ports = [bterm for bterm in signal_ports(block) if fnmatch.fnmatchcase(bterm.getName(), "in*")]
        for bterm in sorted(ports, key=lambda bterm: bterm.getName()):
            registers, _ = port_registers(bterm)
            flops = [iterm.getInst() for iterm in registers if not iterm.getInst().getMaster().isBlock()]
            if flops:
                die = block.getDieArea()
                flops[0].setLocation((die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2)
                return
        raise Unreadable("no sample input register to move")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--inject", choices=("stretch", "turn", "mirror", "register"),
                        help="write a copy of the database with this fault, for the self-test")
    parser.add_argument("--write", help="database to write with --inject")
    parser.add_argument("database")
    args = parser.parse_args()

    try:
        settings, goal = read_inputs(args)
        block = load(args.database)
        if args.inject:
            if not args.write:
                raise Unreadable("--inject needs --write")
            inject(block, args.inject, goal)
            odb.write_db(block.getDataBase(), args.write)
            print(f"check_top_floorplan: {args.write} written with fault {args.inject}")
            return

        plan = Floorplan(block)
        print(f"check_top_floorplan: {args.database}")
        check_outline(plan, goal)
        check_dead_area(plan)
        check_partitions(plan)
        check_channels(plan, settings)
        check_coefficient_srams(plan)
        check_fifo_srams(plan)
        check_port_registers(plan)
        check_port_sides(plan)
    except (Unreadable, OSError) as error:
        print(f"check_top_floorplan: cannot check: {error}")
        sys.exit(2)

    print(f"check_top_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
