#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : partition floorplan and scan checks for CI
# ============================================================================
# Run inside OpenROAD:
#   openroad -python -exit scripts/check_floorplan.py --settings flow/dme_ant/settings.tcl \
#       --start build/dme_ant/scan.odb --placed build/dme_ant/place.odb
import argparse
import os
import re
import sys

import odb

BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate)")
PLAIN_FLOPS = re.compile(r"sg13g2_dfrbpq?_\d")
failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value.strip("{}").split()
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def load(path):
    # read_db aborts the whole session on a missing file, without a message
    if not os.path.isfile(path):
        sys.exit(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def loads_through_buffers(net):
    """Input pins and ports that a net reaches through buffers and inverters"""
    found, nets = [], [net]
    while nets:
        current = nets.pop()
        found += [bterm for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFERS.match(inst.getMaster().getName()):
                nets += [out.getNet() for out in inst.getITerms()
                         if out.isOutputSignal() and out.getNet()]
            else:
                found.append(iterm)
    return found


def driver_through_buffers(net):
    """The port or pin that drives a net, looking back through buffers"""
    while net:
        if net.getBTerms() and net.getBTerms()[0].getIoType() == "INPUT":
            return net.getBTerms()[0]
        driver = net.getFirstOutput()
        if driver is None or not BUFFERS.match(driver.getInst().getMaster().getName()):
            return driver
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


def clock_root(inst, pin):
    driver = driver_through_buffers(inst.findITerm(pin).getNet())
    return driver.getName() if isinstance(driver, odb.dbBTerm) else None


def micron(value, dbu):
    return value / dbu


def signal_pins(inst):
    """Centres of an instance's signal pins"""
    points = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    return points


def pin_edge(inst):
    """The edge of an instance that its signal pins lie on"""
    box = inst.getBBox()
    points = signal_pins(inst)
    if not points:
        return None
    pin_x = sum(x for x, _ in points) / len(points)
    pin_y = sum(y for _, y in points) / len(points)
    gaps = {"south": pin_y - box.yMin(), "north": box.yMax() - pin_y,
            "west": pin_x - box.xMin(), "east": box.xMax() - pin_x}
    return min(gaps, key=gaps.get)


# ----------------------------------------------------------------------------
# Partition floorplan
# ----------------------------------------------------------------------------
def check_outline(start, placed, settings):
    dbu = start.getDbUnitsPerMicron()
    core = start.getCoreArea()
    cells = sum(area(inst.getMaster(), dbu) for inst in start.getInsts())
    utilization = cells / (core.dx() * core.dy() / dbu / dbu)
    target, tolerance = settings["utilization"], settings["utilization_tol"]
    check(abs(utilization - target) <= tolerance,
          f"starting utilization {utilization:.4f}, target {target} +- {tolerance}")

    die = placed.getDieArea()
    width, height = micron(die.dx(), dbu), micron(die.dy(), dbu)
    planned = settings["planned_height"]
    check(die.xMin() == 0 and die.yMin() == 0 and abs(width - settings["die_width"]) < 0.005
          and abs(height - planned) <= settings["height_tol"] * planned,
          f"outline {width:.2f} x {height:.2f} um, planned {settings['die_width']} x {planned} um")


def check_macros(block, settings, start):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(settings["sram_halo"] * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) > 0, f"{len(macros)} macros")
    rows = [row.getBBox() for row in block.getRows()]
    # The placement stage removes the partial blockages once global placement
    # has spread the cells, so they are read from the floorplan's database.
    blockages = [blockage.getBBox() for blockage in start.getBlockages()
                 if blockage.getMaxDensity() < 100 or blockage.isSoft()]

    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        check(inst.getOrient() == settings["sram_orient"] and inst.isFixed(),
              f"{name} orientation {inst.getOrient()}, status {inst.getPlacementStatus()}")
        check(box.yMax() == core.yMax() and box.xMin() >= core.xMin() and box.xMax() <= core.xMax(),
              f"{name} flush with the north core edge")

        # Pins face the logic when they lie on the edge turned towards the core centre.
        edge = pin_edge(inst)
        centre_x, centre_y = (core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2
        facing = {"south": centre_y < box.yMin(), "north": centre_y > box.yMax(),
                  "west": centre_x < box.xMin(), "east": centre_x > box.xMax()}[edge]
        check(facing, f"{name} pins on its {edge} edge, facing the logic")

        check(inst.getHalo() is not None and inst.getHalo().yMin() >= halo,
              f"{name} halo of {settings['sram_halo']} um")
        kept = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax())
        check(not any(row.xMin() < kept.xMax() and row.xMax() > kept.xMin()
                      and row.yMin() < kept.yMax() and row.yMax() > kept.yMin() for row in rows),
              f"{name} keeps rows {settings['sram_halo']} um away")
        check(any(blockage.xMin() < box.xMax() and blockage.xMax() > box.xMin()
                  and blockage.yMax() <= box.yMin() for blockage in blockages),
              f"{name} has a partial blockage at its mouth in the floorplan")


def check_ports(block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    off_edge, unplaced, high = [], [], []
    max_level = block.getTech().findLayer(settings["max_route_layer"]).getRoutingLevel()
    clocks = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check(layers == {settings["supply_layer"]}, f"supply {bterm.getName()} pins on {sorted(layers)}")
            continue
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(bterm.getName())
            continue
        box = pins[0].getBBox()
        if box.xMax() != die.xMax():
            off_edge.append(bterm.getName())
        if any(shape.getTechLayer().getRoutingLevel() > max_level for shape in pins[0].getBoxes()):
            high.append(bterm.getName())
        if bterm.getName() in settings["clock_ports"]:
            clocks.append(box)
    check(not unplaced, f"all ports placed {unplaced[:5]}")
    check(not off_edge, f"all ports on the {settings['port_edge']} edge {off_edge[:5]}")
    check(not high, f"no port above {settings['max_route_layer']} {high[:5]}")
    spread = max(box.yMax() for box in clocks) - min(box.yMin() for box in clocks)
    check(len(clocks) == len(settings["clock_ports"]) and micron(spread, dbu) <= 20,
          f"clock pins together within {micron(spread, dbu):.1f} um")

    check(settings["min_route_layer"] in ("Metal1", "Metal2") and settings["max_route_layer"] == "Metal5",
          f"signal routing {settings['min_route_layer']} to {settings['max_route_layer']}")
    top = block.getMaxRoutingLayer()
    if top > 0:
        check(top <= max_level, f"block routing layer limit {top}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def scan_load(load, settings):
    pin = load.getMTerm().getName()
    lockup = load.getInst().getMaster().getName() == settings["lockup_cell"]
    return pin == "SCD" or (pin == "D" and lockup)


def check_scan(block, settings):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SCD")}
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOPS.fullmatch(inst.getMaster().getName())]
    check(not plain, f"no flop without scan {plain[:3]}")
    enable = settings["scan_enable"]
    loose = [name for name in flops
             if not isinstance(driver_through_buffers(block.findInst(name).findITerm("SCE").getNet()), odb.dbBTerm)
             or driver_through_buffers(block.findInst(name).findITerm("SCE").getNet()).getName() != enable]
    check(not loose, f"every scan enable on {enable} {loose[:3]}")

    seen = set()
    for chain in range(int(settings["scan_chains"])):
        port = block.findBTerm(f"{settings['scan_in_port']}[{chain}]")
        net, previous, length, lockups, missing, problems = port.getNet(), None, 0, 0, 0, []
        latch = None
        while True:
            reached = loads_through_buffers(net)
            loads = [load for load in reached if isinstance(load, odb.dbITerm) and scan_load(load, settings)]
            if not loads:
                ends = [load.getName() for load in reached if isinstance(load, odb.dbBTerm)]
                check(f"{settings['scan_out_port']}[{chain}]" in ends, f"chain {chain} ends at {ends}")
                break
            if len(loads) != 1:
                problems.append(f"{len(loads)} scan loads after {previous.getName() if previous else port.getName()}")
                break
            inst = loads[0].getInst()
            if inst.getMaster().getName() == settings["lockup_cell"]:
                latch = inst
                net = inst.findITerm("Q").getNet()
                continue
            if inst.getName() in seen:
                problems.append(f"{inst.getName()} twice")
                break
            seen.add(inst.getName())
            length += 1
            if previous is not None and clock_root(previous, "CLK") != clock_root(inst, "CLK"):
                if latch is None or clock_root(latch, "GATE_N") != clock_root(previous, "CLK"):
                    missing += 1
                else:
                    lockups += 1
            latch = None
            previous = inst
            net = inst.findITerm("Q").getNet()
        check(not problems, f"chain {chain}: {length} flops, {lockups} lockups {problems[:2]}")
        check(missing == 0, f"chain {chain}: a lockup at every change of clock ({missing} missing)")
        if previous is not None:
            driver = driver_through_buffers(previous.findITerm("D").getNet())
            first_stage = (isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().findMTerm("CLK")
                           and clock_root(driver.getInst(), "CLK") != clock_root(previous, "CLK"))
            check(not first_stage, f"chain {chain} does not end on a synchronizer ({previous.getName()})")
    check(seen == flops, f"{len(seen)} of {len(flops)} scan flops in the chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="database right after scan replacement")
    parser.add_argument("--placed", required=True, help="database after placement")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    start, placed = load(args.start), load(args.placed)
    check_outline(start, placed, settings)
    check_macros(placed, settings, start)
    check_ports(placed, settings)
    check_scan(placed, settings)

    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
