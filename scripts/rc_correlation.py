#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py : routed-layer capacitance fitted to extraction
# ============================================================================
# Run inside OpenROAD:
#   openroad -python -exit scripts/rc_correlation.py ODB SPEF OUT_TCL
import sys

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MIN_LENGTH = 20.0
PLATFORM = {"Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431}


# ----------------------------------------------------------------------------
# Routed length per layer
# ----------------------------------------------------------------------------
def layer_lengths(block):
    decoder = odb.dbWireDecoder()
    units = block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() != "SIGNAL" or wire is None:
            continue
        per_layer = dict.fromkeys(LAYERS, 0.0)
        layer = None
        previous = None
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                          odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                previous = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if previous is not None and layer in per_layer:
                    per_layer[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                if decoder.getLayer() is not None:
                    layer = decoder.getLayer().getName()
        lengths[net.getName().replace("\\", "")] = per_layer
    return lengths


# ----------------------------------------------------------------------------
# Extracted capacitance per net
# ----------------------------------------------------------------------------
def spef_caps(path):
    names = {}
    caps = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                name, cap = line.split()[1:3]
                caps[names.get(name, name).replace("\\", "")] = float(cap) * scale
            elif line[:2] != "**" and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if scale is None or not caps:
        sys.exit(f"FAIL  {path}: no *C_UNIT line or no *D_NET section")
    return caps


# ----------------------------------------------------------------------------
# Fit and table
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rc_correlation.py ODB SPEF OUT_TCL")
    db_path, spef_path, out_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    lengths = layer_lengths(block)
    caps = spef_caps(spef_path)

    names = [name for name, per_layer in lengths.items()
             if name in caps and sum(per_layer.values()) >= MIN_LENGTH]
    if len(names) < 1000:
        sys.exit(f"FAIL  only {len(names)} routed nets matched the SPEF")
    matrix = numpy.array([[lengths[name][layer] for layer in LAYERS] for name in names])
    extracted = numpy.array([caps[name] for name in names])
    fitted = numpy.linalg.lstsq(matrix, extracted, rcond=None)[0]

    platform = matrix @ numpy.array([PLATFORM[layer] for layer in LAYERS])
    correlated = matrix @ fitted
    print(f"{len(names)} signal nets of {MIN_LENGTH:.0f} um or more")
    print(f"{'layer':8s} {'platform fF/um':>15s} {'fitted fF/um':>13s}")
    for layer, value in zip(LAYERS, fitted):
        print(f"{layer:8s} {PLATFORM[layer]:15.4f} {value:13.4f}")
    print(f"{'routed length um':18s} {'nets':>6s} {'extracted/platform':>19s} {'extracted/fitted':>17s}")
    total = matrix.sum(axis=1)
    for low, high in ((20, 100), (100, 300), (300, 800), (800, None)):
        chosen = (total >= low) & (total < (high or numpy.inf))
        span = f"{low} to {high}" if high else f"{low} and more"
        print(f"{span:18s} {chosen.sum():6d} "
              f"{numpy.median(extracted[chosen] / platform[chosen]):19.3f} "
              f"{numpy.median(extracted[chosen] / correlated[chosen]):17.3f}")

    with open(out_path, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write("# route_rc.tcl : routed-layer capacitance fitted to extraction\n")
        out.write("# " + "=" * 76 + "\n")
        out.write("# Generated by scripts/rc_correlation.py from the routed database and\n")
        out.write(f"# its extraction ({len(names)} signal nets); do not edit.\n")
        out.write("# Nominal values in pF/um, scaled per corner by rc_scale.\n")
        out.write("set route_layer_cap {\n")
        for layer, value in zip(LAYERS, fitted):
            out.write(f"    {layer}  {value / 1e3:.4e}\n")
        out.write("}\n")


main()
