#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : hand-off views, collected and read back
# ============================================================================
# Runs on $PYTHON_EXE, whose klayout module reads the GDS.
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

LEVELS = ("dme_ant", "dme_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CLOCKS = ("clk_smp", "clk_s2", "clk_s4")
SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
TCL = os.path.join(SCRIPT_DIR, "handoff_check.tcl")
TIMEOUT = int(os.environ.get("HANDOFF_TIMEOUT", "1800"))
THREADS = os.environ.get("HANDOFF_THREADS", "4")

# The kit's SRAM GDS leave these bit-cell subcells empty by design.
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
    r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


class Failures:
    def __init__(self):
        self.items = []

    def add(self, view, text):
        self.items.append((view, text))
        print(f"FAIL  {view}: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------
def expected_views(level):
    views = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    views += [f"{level}_{corner}.lib" for corner in CORNERS]
    views += [f"{level}_{corner}.spef" for corner in CORNERS]
    views += [f"{level}_{mode}.sdc" for mode in MODES]
    if level == "dme_ant":
        views += [f"dme_ant_{corner}_insertion.tcl" for corner in CORNERS]
    return views


def same_spef(first, second):
    """True when two SPEF files differ in their *DATE line at most."""
    with open(first, "rb") as one, open(second, "rb") as two:
        for line_one, line_two in zip(one, two):
            if line_one != line_two and not line_one.startswith(b"*DATE"):
                return False
        return one.read(1) == b"" and two.read(1) == b""


def ant_spef_source(corner, notes):
    view = f"dme_ant_{corner}.spef"
    final = f"build/dme_ant/final/6_final_{corner}.spef"
    if os.path.isfile(final):
        return final

    # The partition's final stage of run A6 wrote no corner copies. The pre/
    # pass extracts the same database again, so its copies are taken only
    # when its database and its base SPEF are those of final/.
    pre = f"build/dme_ant/pre/6_final_{corner}.spef"
    pairs = [("build/dme_ant/pre/6_final.odb", "build/dme_ant/final/6_final.odb"),
             ("build/dme_ant/pre/6_final.spef", "build/dme_ant/final/6_final.spef")]
    for path in [pre] + [p for pair in pairs for p in pair]:
        if not os.path.isfile(path):
            notes.append((view, f"no {final}, and no {path} to take it from"))
            return None
    if sha256(pairs[0][0]) != sha256(pairs[0][1]):
        notes.append((view, f"no {final}, and pre/6_final.odb is not the final database"))
        return None
    if not same_spef(*pairs[1]):
        notes.append((view, f"no {final}, and pre/6_final.spef differs from final/6_final.spef"))
        return None
    return pre


def view_sources(level, notes):
    sources = {}
    if level == "dme_ant":
        sources["dme_ant.gds"] = "build/dme_ant/final/6_final.gds"
        sources["dme_ant.v"] = "build/dme_ant/final/6_final.v"
        sources["dme_ant.lef"] = "build/dme_ant/abstract/dme_ant.lef"
        for corner in CORNERS:
            sources[f"dme_ant_{corner}.lib"] = f"build/dme_ant/abstract/dme_ant_{corner}.lib"
            sources[f"dme_ant_{corner}_insertion.tcl"] = \
                f"build/dme_ant/abstract/dme_ant_{corner}_insertion.tcl"
            sources[f"dme_ant_{corner}.spef"] = ant_spef_source(corner, notes)
    else:
        sources["dme_top.gds"] = "build/dme_top/final/6_final.gds"
        sources["dme_top.v"] = "build/dme_top/final/6_final.v"
        sources["dme_top.lef"] = "build/dme_top/views/dme_top.lef"
        for corner in CORNERS:
            sources[f"dme_top_{corner}.lib"] = f"build/dme_top/views/dme_top_{corner}.lib"
            sources[f"dme_top_{corner}.spef"] = f"build/dme_top/final/6_final_{corner}.spef"
    for mode in MODES:
        sources[f"{level}_{mode}.sdc"] = f"constraints/{level}_{mode}.sdc"
    return sources


# ----------------------------------------------------------------------------
# Collection and manifest
# ----------------------------------------------------------------------------
def write_manifest(folder, sources=None):
    rows = []
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if name == "MANIFEST.tsv" or not os.path.isfile(path):
            continue
        source = (sources or {}).get(name) or "-"
        rows.append((name, str(os.path.getsize(path)), sha256(path), source))
    with open(os.path.join(folder, "MANIFEST.tsv"), "w") as stream:
        stream.write("file\tbytes\tsha256\tsource\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    return rows


def collect(out):
    failures = Failures()
    for level in LEVELS:
        notes = []
        sources = view_sources(level, notes)
        folder = os.path.join(out, level)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for view, note in notes:
            failures.add(view, note)
        for name in expected_views(level):
            source = sources.get(name)
            if source is None:
                continue
            if not os.path.isfile(source):
                failures.add(name, f"missing in the flow: {source}")
                continue
            shutil.copy2(source, os.path.join(folder, name))
        rows = write_manifest(folder, sources)
        print(f"collect {level}: {len(rows)} of {len(expected_views(level))} views in {folder}")
    return failures


# ----------------------------------------------------------------------------
# Manifest check
# ----------------------------------------------------------------------------
def check_manifest(folder, level, failures):
    path = os.path.join(folder, "MANIFEST.tsv")
    if not os.path.isfile(path):
        failures.add(level, f"no manifest {path}")
        return
    listed = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != "file\tbytes\tsha256\tsource":
        failures.add(level, "manifest header not recognized")
        return
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            failures.add(level, f"manifest line {number} not parsed: {line!r}")
            continue
        listed[fields[0]] = fields
    for name in expected_views(level):
        view = os.path.join(folder, name)
        if name not in listed:
            failures.add(name, "not in the manifest")
        if not os.path.isfile(view):
            failures.add(name, "missing")
            continue
        if name in listed:
            size, digest = int(listed[name][1]), listed[name][2]
            if os.path.getsize(view) != size or sha256(view) != digest:
                failures.add(name, "size or sha256 differs from the manifest")
    print(f"manifest {level}: {len(listed)} files listed")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def lef_size(path):
    with open(path, errors="replace") as stream:
        match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read(), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def check_gds(folder, level, failures):
    view = f"{level}.gds"
    path = os.path.join(folder, view)
    if not os.path.isfile(path):
        return
    try:
        import klayout.db as kdb
    except ImportError:
        failures.add(view, "no klayout module in this Python (run on $PYTHON_EXE)")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own RuntimeError types
        failures.add(view, f"KLayout cannot read it: {error}")
        return

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        failures.add(view, f"top cells {tops}, expected [{level}]")
        return
    top = layout.cell(level)
    shapes = 0
    for layer in layout.layer_indexes():
        iterator = top.begin_shapes_rec(layer)
        while not iterator.at_end() and shapes < 1000:
            shapes += 1
            iterator.next()
    if shapes == 0:
        failures.add(view, "top cell has no shapes")

    # A leaf cell without shapes is a cell whose layout never arrived.
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_leaf() and cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)]
    if empty:
        failures.add(view, f"{len(empty)} empty leaf cells, first {sorted(empty)[:5]}")

    box = top.dbbox()
    size = lef_size(os.path.join(folder, f"{level}.lef"))
    width, height = box.width(), box.height()
    print(f"gds {level}: top {level}, {layout.cells()} cells, "
          f"bounding box {width:.2f} x {height:.2f} um, LEF {size}")
    if size is not None and (abs(width - size[0]) > 1.0 or abs(height - size[1]) > 1.0):
        failures.add(view, f"bounding box {width:.2f} x {height:.2f} um, LEF SIZE {size[0]} x {size[1]}")


# ----------------------------------------------------------------------------
# Corner headers of Liberty and SPEF
# ----------------------------------------------------------------------------
LIBERTY_CORNER = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
SPEF_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def head(path, lines):
    with open(path, errors="replace") as stream:
        return "".join(stream.readline() for _ in range(lines))


def check_corners(folder, level, failures):
    for corner in CORNERS:
        view = f"{level}_{corner}.lib"
        path = os.path.join(folder, view)
        if os.path.isfile(path):
            text = head(path, 60)
            library = re.search(r"^library \((\S+)\)", text, re.M)
            voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+);", text, re.M)
            temperature = re.search(r"^\s*nom_temperature\s*:\s*(\S+);", text, re.M)
            if not (library and voltage and temperature):
                failures.add(view, "library, nom_voltage or nom_temperature not found")
            elif (library.group(1) != f"{level}_{corner}"
                  or (float(voltage.group(1)), float(temperature.group(1))) != LIBERTY_CORNER[corner]):
                failures.add(view, f"library {library.group(1)} at {voltage.group(1)} V, "
                                   f"{temperature.group(1)} C is not the {corner} corner")

        view = f"{level}_{corner}.spef"
        path = os.path.join(folder, view)
        if os.path.isfile(path):
            text = head(path, 20)
            design = re.search(r'^\*DESIGN "(\S+)"', text, re.M)
            unit = re.search(r"^\*C_UNIT (\S+) PF", text, re.M)
            if not (design and unit):
                failures.add(view, "*DESIGN or *C_UNIT not found")
            elif design.group(1) != level or float(unit.group(1)) != SPEF_SCALE[corner]:
                failures.add(view, f"design {design.group(1)}, C_UNIT {unit.group(1)} PF, "
                                   f"expected {level} and {SPEF_SCALE[corner]} PF")


# ----------------------------------------------------------------------------
# Partition insertion records
# ----------------------------------------------------------------------------
def check_insertion(folder, failures):
    for corner in CORNERS:
        view = f"dme_ant_{corner}_insertion.tcl"
        path = os.path.join(folder, view)
        if not os.path.isfile(path):
            continue
        values = {}
        with open(path) as stream:
            lines = stream.read().splitlines()
        if not lines or not re.match(r"# Generated by flow/dme_ant/abstract.tcl from final/6_final:", lines[0]):
            failures.add(view, "not written from the routed partition (final/6_final)")
        for line in lines[1:]:
            match = re.fullmatch(r"dict set ant_tree_insertion (\w+) (\w+) (-?\d+\.\d+)", line.strip())
            if not match or match.group(1) != corner or match.group(2) not in CLOCKS:
                failures.add(view, f"line not parsed: {line!r}")
                continue
            values[match.group(2)] = float(match.group(3))
        if set(values) != set(CLOCKS):
            failures.add(view, f"clocks {sorted(values)}, expected {list(CLOCKS)}")
            continue
        print(f"insertion {corner}: " + ", ".join(f"{clock} {values[clock]:.3f} ns" for clock in CLOCKS))


# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------
def run_openroad(name, env, log_path, failures, views):
    command = ["openroad", "-no_init", "-exit", "-threads", THREADS, TCL]
    full_env = dict(os.environ, HANDOFF_NAME=name, HANDOFF_THREADS=THREADS, **env)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=full_env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
        status = result.returncode
    except FileNotFoundError:
        failures.add(views[0], "openroad not found")
        return [], False
    except subprocess.TimeoutExpired:
        failures.add(views[0], f"{name} timed out after {TIMEOUT} s ({log_path})")
        return [], False
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()

    results = []
    finished = False
    for line in lines:
        if line.startswith("HANDOFF FAIL "):
            parts = line.split(" ", 3)
            failures.add(parts[2], f"{parts[3]} ({log_path})")
        elif line.startswith("HANDOFF RESULT "):
            results.append(line[len("HANDOFF RESULT "):])
        elif line == f"HANDOFF END {name}":
            finished = True
        elif "[ERROR" in line or line.startswith("Error"):
            failures.add(views[0], f"{name}: {line.strip()}")
        elif "[WARNING" in line:
            failures.add(", ".join(views), f"{name}: {line.strip()}")
    if status != 0 or not finished:
        failures.add(views[0], f"{name} ended with status {status}"
                     f"{'' if finished else ' before its end'} ({log_path})")
    print(f"openroad {name}: {time.time() - start:.0f} s, status {status}, log {log_path}", flush=True)
    return results, finished and status == 0


def parse_pins(results):
    pins = {}
    for line in results:
        fields = line.split()
        if fields[0] == "pin" and len(fields) == 3:
            pins.setdefault(fields[1], set()).add(fields[2])
    return pins


def check_level_openroad(out, level, failures, logs):
    folder = os.path.join(out, level)
    base = {"HANDOFF_LEVEL": level, "HANDOFF_DIR": folder,
            "HANDOFF_ANT": os.path.join(out, "dme_ant")}

    # Abstract: LEF and the three Liberty files, pins compared with the netlist
    name = f"{level}_views"
    views = [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]
    results, views_read = run_openroad(name, dict(base, HANDOFF_STEP="views"),
                                       os.path.join(logs, name + ".log"), failures, views)
    pins = parse_pins(results)

    # Netlist with each corner's Liberty and SPEF
    for corner in CORNERS:
        name = f"{level}_{corner}"
        views = [f"{level}_{corner}.spef", f"{level}.v"]
        results += run_openroad(name, dict(base, HANDOFF_STEP="parasitics", HANDOFF_CORNER=corner),
                                os.path.join(logs, name + ".log"), failures, views)[0]

    # Constraints of each mode against the netlist
    for mode in MODES:
        name = f"{level}_{mode}"
        views = [f"{level}_{mode}.sdc"]
        results += run_openroad(name, dict(base, HANDOFF_STEP="constraints", HANDOFF_MODE=mode),
                                os.path.join(logs, name + ".log"), failures, views)[0]

    netlist = parse_pins(results).get("netlist")
    if not netlist:
        failures.add(f"{level}.v", "no port list read from the netlist")
        return
    if not views_read:
        return
    print(f"  {level} netlist: {len(netlist)} ports")
    for source in ["lef"] + list(CORNERS):
        view = f"{level}.lef" if source == "lef" else f"{level}_{source}.lib"
        listed = pins.get(source, set())
        if listed != netlist:
            missing = sorted(netlist - listed)[:4]
            extra = sorted(listed - netlist)[:4]
            failures.add(view, f"pins differ from the netlist ports: missing {missing}, extra {extra}")
        else:
            print(f"  {level} {view}: {len(listed)} pins, as the netlist")
    for line in results:
        if not line.startswith("pin "):
            print(f"  {level} {line}")


def check(out, levels):
    failures = Failures()
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    if not os.path.isfile(TCL):
        failures.add("check", f"missing {TCL}")
        return failures
    for level in levels:
        folder = os.path.join(out, level)
        if not os.path.isdir(folder):
            failures.add(level, f"no folder {folder}")
            continue
        check_manifest(folder, level, failures)
        check_gds(folder, level, failures)
        check_corners(folder, level, failures)
        if level == "dme_ant":
            check_insertion(folder, failures)
        check_level_openroad(out, level, failures, logs)
    return failures


# ----------------------------------------------------------------------------
# Self-test on damaged copies
# ----------------------------------------------------------------------------
def damaged_copy(out, work, case, level, damage):
    target = os.path.join(work, case)
    shutil.rmtree(target, ignore_errors=True)
    for name in LEVELS:
        source_folder = os.path.abspath(os.path.join(out, name))
        folder = os.path.join(target, name)
        os.makedirs(folder)
        for view in os.listdir(source_folder):
            if view != "MANIFEST.tsv":
                os.symlink(os.path.join(source_folder, view), os.path.join(folder, view))
    damage(os.path.join(target, level))
    write_manifest(os.path.join(target, level))
    return target


def truncate(path, keep):
    with open(os.path.realpath(path), "rb") as stream:
        head = stream.read(keep)
    os.remove(path)
    with open(path, "wb") as stream:
        stream.write(head)


def edit_text(path, old, new):
    with open(os.path.realpath(path)) as stream:
        text = stream.read()
    if old not in text:
        raise RuntimeError(f"selftest: {old!r} not in {path}")
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(text.replace(old, new, 1))


SELFTEST_CASES = [
    ("truncated_lef", "dme_ant", "dme_ant.lef",
     lambda folder: truncate(os.path.join(folder, "dme_ant.lef"), 20000)),
    ("missing_spef", "dme_top", "dme_top_typ.spef",
     lambda folder: os.remove(os.path.join(folder, "dme_top_typ.spef"))),
    ("truncated_gds", "dme_top", "dme_top.gds",
     lambda folder: truncate(os.path.join(folder, "dme_top.gds"), 1 << 20)),
    ("sdc_names_nothing", "dme_top", "dme_top_shift.sdc",
     lambda folder: edit_text(os.path.join(folder, "dme_top_shift.sdc"),
                              "[get_ports clk_smp]", "[get_ports clk_sample]")),
]


def flow_without(work, missing):
    """A tree of links to the flow's files in which one source is missing."""
    tree = os.path.join(work, "flow_tree")
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(os.path.join(tree, "build"))
    os.symlink(os.path.abspath("constraints"), os.path.join(tree, "constraints"))
    os.symlink(os.path.abspath("build/dme_ant"), os.path.join(tree, "build/dme_ant"))
    for folder in ("final", "views"):
        source = os.path.abspath(os.path.join("build/dme_top", folder))
        target = os.path.join(tree, "build/dme_top", folder)
        os.makedirs(target)
        for name in os.listdir(source):
            if os.path.join("build/dme_top", folder, name) != missing:
                os.symlink(os.path.join(source, name), os.path.join(target, name))
    return tree


def selftest(out, work):
    failures = Failures()
    for level in LEVELS:
        if not os.path.isdir(os.path.join(out, level)):
            failures.add("selftest", f"no {out}/{level}; run make handoff first")
            return failures
    os.makedirs(work, exist_ok=True)

    # The undamaged views must pass, or a failing case proves nothing.
    log_path = os.path.join(work, "baseline.log")
    with open(log_path, "w") as log:
        status = subprocess.run([sys.executable, os.path.abspath(__file__), "check", out],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    print(f"selftest baseline: check exit {status} on {out} ({log_path})")
    if status != 0:
        failures.add("selftest", f"the views in {out} fail the check themselves")
        return failures

    # A view that the flow did not write must stop the collection.
    tree = flow_without(work, "build/dme_top/final/6_final_typ.spef")
    log_path = os.path.join(work, "missing_in_flow.log")
    with open(log_path, "w") as log:
        status = subprocess.run([sys.executable, os.path.abspath(__file__), "collect", "out"],
                                cwd=tree, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        named = any(line.startswith("FAIL  dme_top_typ.spef: missing in the flow") for line in log)
    shutil.rmtree(os.path.join(tree, "out"), ignore_errors=True)
    verdict = "fails as it must" if status == 1 and named else "NOT CAUGHT"
    print(f"selftest missing_in_flow: collect exit {status}, dme_top_typ.spef named: {named}, "
          f"{verdict} ({log_path})")
    if verdict != "fails as it must":
        failures.add("selftest", "missing_in_flow was not caught")
    for case, level, view, damage in SELFTEST_CASES:
        target = damaged_copy(out, work, case, level, damage)
        command = [sys.executable, os.path.abspath(__file__), "check", target, level]
        log_path = os.path.join(work, case + ".log")
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            named = any(line.startswith(f"FAIL  {view}") or (line.startswith("FAIL  ") and view in line)
                        for line in log)
        verdict = "fails as it must" if status == 1 and named else "NOT CAUGHT"
        print(f"selftest {case}: check exit {status}, {view} named: {named}, {verdict} ({log_path})")
        if verdict != "fails as it must":
            failures.add("selftest", f"{case} was not caught")
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s collect OUT | manifest OUT/LEVEL | check OUT [LEVEL...] | selftest OUT WORK")
    parser.add_argument("action", choices=("collect", "manifest", "check", "selftest"))
    parser.add_argument("folder")
    parser.add_argument("extra", nargs="*")
    arguments = parser.parse_args()

    if arguments.action == "collect":
        failures = collect(arguments.folder)
    elif arguments.action == "manifest":
        write_manifest(arguments.folder)
        failures = Failures()
    elif arguments.action == "check":
        levels = arguments.extra or list(LEVELS)
        unknown = [level for level in levels if level not in LEVELS]
        if unknown:
            parser.error(f"unknown level {unknown}")
        failures = check(arguments.folder, levels)
    else:
        if len(arguments.extra) != 1:
            parser.error("selftest needs OUT and WORK")
        failures = selftest(arguments.folder, arguments.extra[0])

    if failures.items:
        print(f"HANDOFF {arguments.action.upper()} FAIL, {len(failures.items)} failures")
        return 1
    print(f"HANDOFF {arguments.action.upper()} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
