#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import re
import sys

SPEC_DROP_PCT = 2.0      # static drop per rail over both levels, at 1.25 times storm power
SCALE = 1.25             # storm power and current to the specification's figure
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RAIL_REACH_UM = 2.5      # worst node to the centre line of its rail
STACK_REACH_UM = 1.0     # a via's Metal1 node to the rail line
FOOT_REACH_UM = 5.0      # a stack to the nearest cell pin on the same rail
ROW_HALF_UM = 1.9        # pins on one rail lie within half a row of its line
SUM_TOLERANCE = 0.01     # tap currents against the run's power over its supply


class ReportError(Exception):
    pass


def fail(text):
    raise ReportError(text)


def shown(path):
    path = os.path.abspath(path)
    here = os.getcwd()
    if path.startswith(here + os.sep):
        return os.path.relpath(path, here)
    return path


def need_file(path):
    if not os.path.isfile(path):
        fail(f"no file {shown(path)}")
    return path


# RUN FOLDER

def load_run(folder, label):
    report_path = need_file(os.path.join(folder, "report.json"))
    with open(report_path) as handle:
        report = json.load(handle)
    for key in ["name", "top", "verdict", "version", "figures", "checks", "inputs"]:
        if key not in report:
            fail(f"{shown(report_path)} has no '{key}'")
    for check in ["power", "ir"]:
        if check not in report["checks"]:
            fail(f"{shown(report_path)} has no {check} check")
        if not report["checks"][check].get("items"):
            fail(f"the {check} check of {shown(report_path)} has no items")
    name = report["name"] if not label else f"{report['name']} ({label})"
    databases = [path for path in report["inputs"] if path.endswith(".odb")]
    if len(databases) != 1:
        fail(f"{shown(report_path)} names {len(databases)} databases among its inputs")
    return {"folder": folder, "report": report, "name": name, "level": report["top"],
            "database": databases[0], "hash": report["inputs"][databases[0]][:12]}


def item(run, check, name):
    for entry in run["report"]["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    fail(f"run {run['name']}: the {check} check has no item {name}")


def figure(run, name):
    figures = run["report"]["figures"]
    if name not in figures or figures[name] is None:
        fail(f"run {run['name']}: no figure {name}")
    return float(figures[name])


def matched(pattern, text, what):
    found = re.fullmatch(pattern, text)
    if not found:
        fail(f"unparsed {what}: '{text}'")
    return found


def def_units(run):
    path = need_file(os.path.join(run["folder"], "layout", "final.def"))
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
            if line.startswith("COMPONENTS"):
                break
    fail(f"{shown(path)} gives no DEF units")


def placed_macros(run, masters):
    path = need_file(os.path.join(run["folder"], "layout", "final.def"))
    units = def_units(run)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    macros = []
    listing = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                listing = True
            elif line.startswith("END COMPONENTS"):
                break
            elif listing and any(master in line for master in masters):
                found = pattern.search(line)
                if found and found.group(2) in masters:
                    instance = found.group(1).replace("\\", "")
                    width, height = masters[found.group(2)]
                    if found.group(5) in ("W", "E", "FW", "FE"):
                        width, height = height, width
                    x = int(found.group(3)) / units
                    y = int(found.group(4)) / units
                    macros.append({"instance": instance, "master": found.group(2),
                                   "box": (x, y, x + width, y + height)})
    return macros


def lef_size(master):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set, so the banks' LEF can't be read")
    files = glob.glob(os.path.join(kit, "ihp-sg13g2", "libs.ref", "*", "lef", master + ".lef"))
    if not files:
        fail(f"no LEF for {master} in the kit")
    with open(files[0]) as handle:
        text = handle.read()
    found = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not found:
        fail(f"{files[0]} gives no size for {master}")
    return float(found.group(1)), float(found.group(2))


# POWER

def read_instances(run):
    path = need_file(os.path.join(run["folder"], "power", "instances.tsv"))
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{shown(path)} has the header {header}")
        for fields in reader:
            if len(fields) != 6:
                fail(f"unparsed line in {shown(path)}: {fields}")
            rows.append((fields[0], fields[1], float(fields[5])))
    if not rows:
        fail(f"{shown(path)} lists no instance")
    return rows


def macro_cells(run):
    folder = os.path.join(run["folder"], "power")
    cells = {}
    for path in sorted(glob.glob(os.path.join(folder, "macro*.lib"))):
        with open(path) as handle:
            text = handle.read()
        library = re.search(r"library\s*\(\s*\"?([^\s\")]+)", text)
        for cell in re.findall(r"\bcell\s*\(\s*\"?([^\s\")]+)", text):
            cells[cell] = library.group(1) if library else "?"
    return cells


def kit_corners(cell):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set, so the banks' Liberty corners can't be listed")
    files = glob.glob(os.path.join(kit, "ihp-sg13g2", "libs.ref", "*", "lib", cell + "_*.lib"))
    return sorted(set(re.sub(r"\.lib$", "", os.path.basename(path)[len(cell) + 1:]) for path in files))


def power_of(run):
    total = item(run, "power", "total")["text"]
    found = matched(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total, "power total")
    annotated = matched(r"([0-9.]+) % \(at least ([0-9.]+)\), of (\d+) pins",
                        item(run, "power", "annotated")["text"], "annotation share")
    notes = run["report"]["checks"]["power"].get("notes", [])
    blocks = {}
    for note in notes:
        block = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if block:
            blocks[block.group(1)] = float(block.group(2))
    window = None
    for note in notes:
        counted = re.fullmatch(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)", note)
        if counted:
            window = (float(counted.group(1)), float(counted.group(2)), float(counted.group(3)))
    workload = figure(run, "workload_ns")
    if window is None:
        window = (0.0, workload, workload)
    elif abs((window[1] - window[0]) - workload) > 1.0:
        fail(f"run {run['name']}: the activity window {window[0]:.0f} to {window[1]:.0f} ns is not the workload's "
             f"{workload:.0f} ns")
    periods = []
    for entry in run["report"]["checks"]["power"]["items"]:
        if entry["name"].startswith("period/"):
            period = matched(r"the workload \S+ runs (\S+) at ([0-9.]+) ns, and the mode \S+ signs it off at "
                             r"([0-9.]+) ns", entry["text"], "workload period")
            periods.append((period.group(1), float(period.group(2))))
    if not periods:
        fail(f"run {run['name']}: the power check names no clock period")

    instances = read_instances(run)
    cells = macro_cells(run)
    unknown = set(blocks) - set(cells)
    if unknown:
        fail(f"run {run['name']}: hardened blocks {sorted(unknown)} have no Liberty in power/")
    banks = {cell: library for cell, library in cells.items() if cell not in blocks}
    bank_rows = [(instance, cell, watts) for instance, cell, watts in instances if cell in banks]
    block_rows = [(instance, cell) for instance, cell, watts in instances if cell in blocks]
    listed = sum(watts for instance, cell, watts in instances) * 1000.0
    blocks_mw = sum(blocks[cell] for instance, cell in block_rows)
    measured = float(found.group(1))
    if abs(listed + blocks_mw - figure(run, "power_mw")) > 0.001 * figure(run, "power_mw"):
        fail(f"run {run['name']}: instances.tsv ({listed:.3f} mW) and the hardened blocks ({blocks_mw:.3f} mW) "
             f"do not add to power_mw {figure(run, 'power_mw'):.3f}")
    # The item prints the figure rounded, so it must agree to within half of its last digit.
    digits = found.group(1).split(".")[1] if "." in found.group(1) else ""
    if abs(measured - figure(run, "power_mw")) > 0.5 * 10 ** -len(digits) + 1e-9:
        fail(f"run {run['name']}: the power item's {measured} mW is not power_mw")
    return {"mw": figure(run, "power_mw"), "status": run["report"]["checks"]["power"].get("status", "no status"),
            "workload": found.group(2), "mode": found.group(3),
            "corner": found.group(4), "annotated_pct": float(annotated.group(1)),
            "annotated_min": float(annotated.group(2)), "pins": int(annotated.group(3)), "window": window,
            "periods": periods, "blocks": blocks, "block_rows": block_rows, "banks": banks,
            "bank_rows": bank_rows, "bank_mw": sum(watts for instance, cell, watts in bank_rows) * 1000.0,
            "own_mw": listed, "notes": notes}


def storm_window(run):
    start = figure(run, "bench_storm_start_ns")
    end = figure(run, "bench_storm_end_ns")
    if end <= start:
        fail(f"run {run['name']}: the storm ends at {end} ns, before its start at {start} ns")
    return start, end


def on_storm(run, power):
    start, end = storm_window(run)
    return abs(power["window"][0] - start) <= 1.0 and abs(power["window"][1] - end) <= 1.0


# IR FILES

def read_net_script(run, net):
    path = need_file(os.path.join(run["folder"], "ir", net + ".tcl"))
    with open(path) as handle:
        text = handle.read()
    volts = re.search(r'^set ::so::volts "([0-9.]+)"', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not volts or not sources:
        fail(f"{shown(path)} gives no supply voltage or sources")
    units = def_units(run)
    boxes = []
    for layer, *corners in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                      sources.group(1)):
        x0, y0, x1, y1 = (int(value) / units for value in corners)
        boxes.append((layer, x0, y0, x1, y1))
    if not boxes:
        fail(f"{shown(path)} lists no source")
    return float(volts.group(1)), boxes


def read_currents(run, net):
    path = need_file(os.path.join(run["folder"], "ir", net + ".current.csv"))
    rows = []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                      "Node1 Y location,Current"):
            fail(f"{shown(path)} has the header '{header}'")
        for line in handle:
            fields = line.strip().split(",")
            if fields == [""]:
                continue
            if len(fields) != 7 or fields[0] not in METALS or fields[3] not in METALS:
                fail(f"unparsed line in {shown(path)}: {line.strip()}")
            try:
                rows.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                             float(fields[5]), abs(float(fields[6]))))
            except ValueError:
                fail(f"unparsed line in {shown(path)}: {line.strip()}")
    if not rows:
        fail(f"{shown(path)} holds no segment")
    return rows


def read_voltages(run, net):
    path = need_file(os.path.join(run["folder"], "ir", net + ".voltage.csv"))
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{shown(path)} has the header {header}")
        for fields in reader:
            if len(fields) != 6:
                fail(f"unparsed line in {shown(path)}: {fields}")
            try:
                rows.append((fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                fail(f"unparsed line in {shown(path)}: {fields}")
    if not rows:
        fail(f"{shown(path)} holds no pin")
    return rows


def inside(box, layer, x, y):
    return layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]


def source_currents(boxes, currents):
    # A source box holds many solver nodes, and only the segments that leave it carry its current.
    amperes = [0.0] * len(boxes)
    for layer0, x0, y0, layer1, x1, y1, current in currents:
        first = [index for index, box in enumerate(boxes) if inside(box, layer0, x0, y0)]
        second = [index for index, box in enumerate(boxes) if inside(box, layer1, x1, y1)]
        if first and not second:
            amperes[first[0]] += current
        elif second and not first:
            amperes[second[0]] += current
    return amperes


def ir_of(run, power):
    nets = {}
    for entry in run["report"]["checks"]["ir"]["items"]:
        if not entry["name"].startswith("drop/"):
            continue
        net = entry["name"][len("drop/"):]
        found = matched(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                        entry["text"], f"IR item drop/{net}")
        volts, boxes = read_net_script(run, net)
        currents = read_currents(run, net)
        voltages = read_voltages(run, net)
        ground = net_is_ground(voltages, volts)
        drops = [(instance, x, y, drop_mv(voltage, volts, ground)) for instance, x, y, voltage in voltages]
        worst = max(drops, key=lambda row: row[3])
        reported = float(found.group(3))
        if abs(worst[3] - reported) > max(0.01, 0.01 * reported):
            fail(f"run {run['name']}: {net}.voltage.csv has its worst drop {worst[3]:.3f} mV at {worst[0]}, "
                 f"and the IR item {reported} mV")
        amperes = source_currents(boxes, currents)
        expected = power["mw"] / 1000.0 / volts
        if abs(sum(amperes) - expected) > SUM_TOLERANCE * expected:
            fail(f"run {run['name']}: the currents out of the {net} sources add to {sum(amperes) * 1000:.3f} mA, "
                 f"against {expected * 1000:.3f} mA from {power['mw']:.3f} mW at {volts} V")
        nets[net] = {"pct": float(found.group(1)), "limit": float(found.group(2)), "mv": reported,
                     "status": entry.get("status", "no status"),
                     "instance": found.group(4), "x": float(found.group(5)), "y": float(found.group(6)),
                     "volts": volts, "boxes": boxes, "amperes": amperes, "ground": ground,
                     "currents": currents, "drops": drops}
    if not nets:
        fail(f"run {run['name']}: the IR check has no drop items")
    for net in nets:
        nets[net]["split"] = drop_split(nets[net])
    return nets


def net_is_ground(voltages, volts):
    highest = max(row[3] for row in voltages)
    return highest < 0.5 * volts


def drop_mv(voltage, volts, ground):
    return (voltage if ground else volts - voltage) * 1000.0


# DROP BY LAYER
# The solver writes voltages only at pins, so the drop at the worst point is split at the foot of the via stack that
# feeds its rail: the rail's part is the worst drop less the drop of the pin next to that stack.

def drop_split(net):
    x, y = net["x"], net["y"]
    worst = max(net["drops"], key=lambda row: row[3])
    rail = None
    for layer0, x0, y0, layer1, x1, y1, current in net["currents"]:
        if layer0 == layer1 == "Metal1" and y0 == y1 and min(x0, x1) <= x <= max(x0, x1):
            if abs(y0 - y) <= RAIL_REACH_UM and (rail is None or abs(y0 - y) < abs(rail - y)):
                rail = y0
    if rail is None:
        return {"missing": f"{net['instance']} is on no Metal1 rail in the current file"}

    feeds = []
    for row in net["currents"]:
        layer0, x0, y0, layer1, x1, y1, current = row
        if layer0 != layer1 and "Metal1" in (layer0, layer1):
            foot_x, foot_y = (x0, y0) if layer0 == "Metal1" else (x1, y1)
            if abs(foot_y - rail) <= STACK_REACH_UM:
                feeds.append((foot_x, row))
    west = [feed for feed in feeds if feed[0] <= x]
    east = [feed for feed in feeds if feed[0] > x]
    flanking = []
    if west:
        flanking.append(max(west, key=lambda feed: feed[0]))
    if east:
        flanking.append(min(east, key=lambda feed: feed[0]))
    if not flanking:
        return {"missing": f"no via stack lands on the Metal1 rail at y = {rail:.2f} um"}

    best = None
    for foot_x, row in flanking:
        pins = [pin for pin in net["drops"]
                if abs(pin[2] - rail) <= ROW_HALF_UM and abs(pin[1] - foot_x) <= FOOT_REACH_UM]
        if not pins:
            continue
        pin = min(pins, key=lambda pin: abs(pin[1] - foot_x))
        if best is None or pin[3] < best["foot_mv"]:
            best = {"foot_x": foot_x, "foot_mv": pin[3], "pin": pin[0], "pin_distance": abs(pin[1] - foot_x),
                    "row": row}
    if best is None:
        return {"missing": f"no cell pin lies within {FOOT_REACH_UM} um of the via stacks on the rail at "
                           f"y = {rail:.2f} um"}

    layers, current, top = climb(net, best["row"])
    best.update({"rail": rail, "worst_mv": worst[3], "rail_mv": max(0.0, worst[3] - best["foot_mv"]),
                 "distance": abs(best["foot_x"] - x), "layers": layers, "current": current,
                 "ideal_top": any(inside(box, top[0], top[1], top[2]) for box in net["boxes"])})
    return best


def climb(net, first):
    vias = {}
    for row in net["currents"]:
        layer0, x0, y0, layer1, x1, y1, current = row
        if layer0 == layer1:
            continue
        if METALS.index(layer0) > METALS.index(layer1):
            layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
        vias.setdefault(layer0, []).append((x0, y0, layer1, x1, y1, current))
    layer0, x0, y0, layer1, x1, y1, current = first
    if METALS.index(layer0) > METALS.index(layer1):
        layer0, x0, y0 = layer1, x1, y1
    layers = [layer0]
    position = (layer0, x0, y0)
    while True:
        above = [via for via in vias.get(position[0], [])
                 if abs(via[0] - position[1]) <= 2.0 and abs(via[1] - position[2]) <= 2.0]
        if not above:
            break
        via = max(above, key=lambda via: via[5])
        position = (via[2], via[3], via[4])
        layers.append(via[2])
    return layers, current, position


# ELECTROMIGRATION LOG

def read_em(path, run):
    need_file(path)
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    files = {}
    rows = {}
    verdict = None
    status = None
    header = False
    for line in lines:
        listed = re.fullmatch(r"em_check: (\S+\.current\.csv): (\d+) rows, (\d+) to cell pins, (\d+) unread, "
                              r"(\d+) without a shape", line)
        if listed:
            files[os.path.realpath(listed.group(1))] = tuple(int(listed.group(index)) for index in range(2, 6))
            continue
        if re.fullmatch(r"net/layer\s+ratio\s+1\.25 I \(mA\)\s+DC limit \(mA\)\s+worst at \(um\)", line):
            header = True
            continue
        row = re.fullmatch(r"(\w+)/(\w+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+\(([-0-9.]+), ([-0-9.]+)\)", line)
        if row and header:
            rows.setdefault(row.group(1), {})[row.group(2)] = {
                "ratio": float(row.group(3)), "ma": float(row.group(4)), "limit": float(row.group(5)),
                "x": float(row.group(6)), "y": float(row.group(7))}
            continue
        if line.startswith("em_check: PASS") or line.startswith("em_check: FAIL"):
            verdict = line[len("em_check: "):]
            continue
        exit_line = re.fullmatch(r"em_check exit (\d+)", line)
        if exit_line:
            status = int(exit_line.group(1))
    if verdict is None or status is None:
        fail(f"{shown(path)} ends without a verdict and exit status")
    if (status == 0) != verdict.startswith("PASS"):
        fail(f"{shown(path)}: exit status {status} with the verdict '{verdict}'")
    if not header or not rows:
        fail(f"{shown(path)} has no table of worst segments ({verdict})")
    for net in run["nets"]:
        expected = os.path.realpath(os.path.join(run["folder"], "ir", net + ".current.csv"))
        if expected not in files:
            fail(f"{shown(path)} did not read {shown(expected)}, so it is not from run {run['name']}")
        if os.path.getmtime(path) < os.path.getmtime(expected):
            fail(f"{shown(path)} is older than {shown(expected)}")
        if net not in rows:
            fail(f"{shown(path)} gives no segment of {net}")
        used = layers_in(run["nets"][net]["currents"])
        missing = sorted(used - set(rows[net]), key=layer_order)
        if missing:
            fail(f"{shown(path)} gives no worst segment of {net} on {', '.join(missing)}, which carry current")
    return {"path": path, "files": files, "rows": rows, "verdict": verdict}


def layers_in(currents):
    used = set()
    for layer0, x0, y0, layer1, x1, y1, current in currents:
        if layer0 == layer1:
            used.add(layer0)
        else:
            lower, upper = sorted((METALS.index(layer0), METALS.index(layer1)))
            if upper != lower + 1:
                fail(f"a via row joins {layer0} and {layer1}, which are not neighbours")
            used.add(CUTS[lower])
    return used


def layer_order(layer):
    order = [item for pair in zip(METALS, CUTS + [None]) for item in pair if item]
    return order.index(layer) if layer in order else len(order)


# PLACES

def regions(run, partition_run):
    power = run["power"]
    masters = {cell: lef_size(cell) for cell in power["banks"]}
    if power["blocks"]:
        if partition_run is None:
            fail(f"run {run['name']} holds hardened blocks, and no run of them was given")
        size = (figure(partition_run, "die_width_um"), figure(partition_run, "die_height_um"))
        for cell in power["blocks"]:
            masters[cell] = size
    macros = placed_macros(run, masters)
    expected = set(row[0] for row in power["bank_rows"]) | set(row[0] for row in power["block_rows"])
    missing = expected - set(macro["instance"] for macro in macros)
    if missing:
        fail(f"run {run['name']}: layout/final.def places no {', '.join(sorted(missing))}")
    return macros


def where(run, x, y):
    for macro in run["macros"]:
        x0, y0, x1, y1 = macro["box"]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {macro['instance']}"
    blocks = sorted((macro for macro in run["macros"] if macro["master"] in run["power"]["blocks"]),
                    key=lambda macro: macro["box"][0])
    if not blocks:
        if not run["macros"]:
            return "standard-cell area"
        gap, nearest = min((distance(macro["box"], x, y), macro["instance"]) for macro in run["macros"])
        return f"standard-cell area, {gap:.1f} um from {nearest}"
    if y > max(macro["box"][3] for macro in blocks):
        return "top logic north of the partitions"
    if y < min(macro["box"][1] for macro in blocks):
        return "south of the partitions"
    if x < blocks[0]["box"][0]:
        return f"west of {blocks[0]['instance']}"
    if x > blocks[-1]["box"][2]:
        return f"east of {blocks[-1]['instance']}"
    for left, right in zip(blocks, blocks[1:]):
        if left["box"][2] <= x <= right["box"][0]:
            return f"channel between {left['instance']} and {right['instance']}"
    return "top logic between the partitions"


def distance(box, x, y):
    across = max(box[0] - x, 0.0, x - box[2])
    along = max(box[1] - y, 0.0, y - box[3])
    return (across ** 2 + along ** 2) ** 0.5


# RESTRUCTUREDTEXT

def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return [text, ""]


def mv(value):
    return f"{value:.3f} mV"


def pct(value):
    return f"{value:.3f}%"


def ns(value):
    return f"{value:,.0f} ns"


def outcome(status):
    return {"pass": "passed", "fail": "failed"}.get(status, f"ended as {status}")


def words(count):
    names = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine"}
    return names.get(count, f"{count:,}")


# SECTIONS

def basis_of(run, partition_run):
    storm = on_storm(run, run["power"])
    if partition_run is not None:
        storm = storm and on_storm(partition_run, partition_run["power"])
    if storm:
        return "storm power", f"{SCALE:g} times storm power"
    return "the run's average power", f"{SCALE:g} times that power"


def intro(run, partition_run, em, level_text):
    report = run["report"]
    lines = heading(f"Power integrity of {run['level']}", "=")
    lines += paragraph(f"{level_text} This report gives its static IR drop, the electromigration of its supply "
                       f"grid and its power at the storm workload, where the specification holds each rail to "
                       f"{SPEC_DROP_PCT:g}% drop over both levels and each supply segment and via to 60% of the "
                       f"technology LEF's DC limit, both at {SCALE:g} times storm power.")
    sources = [f"the sign-off run ``{run['name']}`` in ``{shown(run['folder'])}`` (signoff {report['version']}, "
               f"verdict {report['verdict']}, database ``{run['database']}``, sha256 {run['hash']})"]
    if partition_run is not None:
        sources.append(f"the partition's run ``{partition_run['name']}`` in ``{shown(partition_run['folder'])}`` "
                       f"(verdict {partition_run['report']['verdict']}, database ``{partition_run['database']}``, "
                       f"sha256 {partition_run['hash']})")
    sources.append(f"the electromigration check's log ``{shown(em['path'])}``, written by ``scripts/em_check.tcl`` "
                   f"on that run's current files")
    lines += paragraph("The file is generated by ``scripts/power_report.py`` (``make power-reports``) from "
                       + ", ".join(sources[:-1]) + " and " + sources[-1]
                       + ". Each table names the run that gave its figures. Edit the generator, not this file.")
    return lines


def workload_section(run, basis, partition_run):
    power = run["power"]
    start, end = storm_window(run)
    lines = heading("Workload and power", "-")
    periods = ", ".join(f"``{clock}`` at {period:g} ns" for clock, period in power["periods"])
    lines += paragraph(f"The activity comes from the testbench's run ``{power['workload']}`` on the final netlist, "
                       f"in mode {power['mode']} with {periods}. Its storm (all eight lines correcting back to back "
                       f"while error samples and canceller reads run at full rate) lasts from "
                       f"{ns(start)} to {ns(end)}. Power is computed at the {power['corner']} corner with the "
                       f"extracted parasitics, and the activity of {power['annotated_pct']:g}% of "
                       f"{power['pins']:,} pins is annotated from the run (sign-off asks for at least "
                       f"{power['annotated_min']:g}%). Sign-off's power check {outcome(power['status'])}.")
    window = power["window"]
    if on_storm(run, power):
        lines += paragraph(f"Activity is counted over the storm alone ({ns(window[0])} to {ns(window[1])}), so "
                           f"the power below is storm power.")
    else:
        share = (end - start) / (window[1] - window[0]) * 100.0
        lines += paragraph(f"Note that this run counts activity from {ns(window[0])} to {ns(window[1])}, the "
                           f"whole run, of which the storm is {share:.1f}%. Its power is the run's average and "
                           f"not storm power, so every drop, current and tap figure in this report is at that "
                           f"average. Figures at storm power are missing from this run because its sign-off "
                           f"configuration sets no power window (``power.from_ns`` and ``power.to_ns`` at the "
                           f"bench's ``storm_start_ns`` and ``storm_end_ns``).")
    if partition_run is not None and not on_storm(partition_run, partition_run["power"]):
        lines += paragraph(f"The partitions count with the power of their own run ``{partition_run['name']}``, "
                           f"which is also averaged over the whole run.")

    figures = [("storm cycles", "bench_storm_cycles"),
               ("error samples per cycle", "bench_samples_per_cycle"),
               ("canceller reads per cycle", "bench_reads_per_cycle"),
               ("corrections completed", "bench_corrections_completed")]
    rows = [[name, f"{figure(run, key):,.6g}"] for name, key in figures]
    rows.append(["activity window", f"{window[0]:,.0f} to {window[1]:,.0f} ns"])
    rows.append(["annotated pins", f"{power['annotated_pct']:g}% of {power['pins']:,}"])
    lines += table(f"Workload run, {run['name']}", ["figure", "value"], rows)

    scale = lambda value: f"{value * SCALE:.2f} mW"
    rows = []
    if power["blocks"]:
        count = len(power["block_rows"])
        each = list(power["blocks"].values())[0]
        rows.append([f"{run['level']} in all", f"{power['mw']:.2f} mW", scale(power["mw"])])
        rows.append([f"{words(count)} partitions at {each:.2f} mW each, from their own run",
                     f"{count * each:.2f} mW", scale(count * each)])
        rows.append(["the top's own cells", f"{power['own_mw'] - power['bank_mw']:.2f} mW",
                     scale(power["own_mw"] - power["bank_mw"])])
        rows.append([f"the top's {words(len(power['bank_rows']))} banks (estimate)", f"{power['bank_mw']:.2f} mW",
                     scale(power["bank_mw"])])
    else:
        rows.append([f"{run['level']} in all", f"{power['mw']:.2f} mW", scale(power["mw"])])
        for name, key in [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                          ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"),
                          ("registers", "sequential_power_mw"), ("combinational logic", "combinational_power_mw")]:
            rows.append([name, f"{figure(run, key):.2f} mW", scale(figure(run, key))])
        rows.append([f"{words(len(power['bank_rows']))} banks (estimate)", f"{power['bank_mw']:.2f} mW",
                     scale(power["bank_mw"])])
    lines += table(f"Power, {run['name']}", ["part", f"at {basis[0]}", f"at {basis[1]}"], rows)

    lines += estimates(run, partition_run)
    return lines


def estimates(run, partition_run):
    power = run["power"]
    lines = []
    bank_mw = power["bank_mw"]
    inner_mw = 0.0
    if power["blocks"] and partition_run is not None:
        inner_mw = partition_run["power"]["bank_mw"] * len(power["block_rows"])
    share = (bank_mw + inner_mw) / power["mw"] * 100.0
    models = []
    for cell, library in sorted(power["banks"].items()):
        if not any(row[1] == cell for row in power["bank_rows"]):
            continue
        corners = kit_corners(cell)
        if corners and all(corner.startswith("typ") for corner in corners):
            kind = "typical only"
        elif corners:
            kind = f"at {', '.join(corners)}"
        else:
            kind = "nowhere in the kit"
        models.append(f"``{cell}`` (Liberty ``{library}``, which the kit ships {kind})")
    if not models:
        fail(f"run {run['name']}: no bank model in power/")
    typical_only = any("typical only" in model for model in models)
    text = (f"The banks' power comes from the kit's Liberty power tables, an abstract model with no transistor "
            f"simulation behind it: {', '.join(models)}. Every bank figure is therefore an estimate")
    text += ", and rests on a typical-only model." if typical_only else "."
    lines += paragraph(text)
    within = " (the partitions' banks included)" if inner_mw else ""
    lines += paragraph(f"The banks draw {bank_mw + inner_mw:.2f} mW{within}, {share:.1f}% of the level's "
                       f"{power['mw']:.2f} mW, and that share of every drop and current below is an estimate too. "
                       f"Every cell, bank and block is taken at the {power['corner']} corner alone. "
                       + " ".join(note[0].upper() + note[1:] + "." for note in power["notes"]
                                  if note.startswith("activity comes")))
    if power["blocks"]:
        lines += paragraph("Each partition is an abstract here: its LEF pins, with its own run's power drawn at its "
                           "supply terminal. Its inner grid is judged in its own run, and the sum of the two drops "
                           "is given below.")
    return lines


def ir_section(run, basis, partition_run):
    nets = run["nets"]
    share = max(net["limit"] for net in nets.values()) * SCALE
    lines = heading("Static IR drop", "-")
    note = " ".join(run["report"]["checks"]["ir"].get("notes", []))
    lines += paragraph(f"Sign-off's ir check solves the static drop of each rail at the run's power ({note}). The "
                       f"drop is linear in the current, so the drop at {basis[1]} is {SCALE:g} times the run's "
                       f"figure. The plan gives this level {share:.2f}% of the {SPEC_DROP_PCT:g}%, so sign-off "
                       f"holds it to {share / SCALE:.2f}% at the run's power.")
    rows = []
    for name, net in nets.items():
        scaled = net["pct"] * SCALE
        rows.append([name, mv(net["mv"]), pct(net["pct"]), pct(scaled), f"{scaled / share * 100:.1f}%",
                     f"{scaled / SPEC_DROP_PCT * 100:.1f}%", net["status"]])
    lines += table(f"Worst static drop, {run['name']}",
                   ["rail", f"at {basis[0]}", "of the supply", f"at {basis[1]}",
                    f"of the level's {share:.2f}%", f"of the {SPEC_DROP_PCT:g}%", "sign-off"], rows)

    rows = []
    for name, net in nets.items():
        rows.append([name, f"``{net['instance']}``", f"({net['x']:.2f}, {net['y']:.2f})",
                     where(run, net["x"], net["y"])])
    lines += table(f"Where the worst drop sits, {run['name']}", ["rail", "pin of", "at (um)", "area"], rows)

    for name, net in nets.items():
        split = net["split"]
        if "missing" in split:
            lines += paragraph(f"The {name} drop can't be split by layer: {split['missing']}.")
            continue
        stack = f"{split['layers'][0]} to {split['layers'][-1]}"
        if split["ideal_top"]:
            above = (f"The stack runs from {stack}, where this run holds the supply pin ideal, so the other "
                     f"{mv(split['foot_mv'])} is the stack's own drop.")
        else:
            above = (f"The stack runs from {stack}, and the other {mv(split['foot_mv'])} lies in the stack and the "
                     f"grid above {split['layers'][-1]}.")
        lines += paragraph(
            f"On {name} the worst pin sits on the Metal1 rail at y = {split['rail']:.2f} um, "
            f"{split['distance']:.1f} um from the via stack at x = {split['foot_x']:.2f} um that feeds it best. "
            f"The pin of ``{split['pin']}``, {split['pin_distance']:.1f} um from that stack, sees "
            f"{mv(split['foot_mv'])}, so the rail carries {mv(split['rail_mv'])} of the "
            f"{mv(split['worst_mv'])}. {above} The stack carries {split['current'] * 1e6:.1f} uA at {basis[0]}.")
    if run["power"]["blocks"]:
        for name, net in nets.items():
            terminals = [row[3] for row in net["drops"]
                         if any(row[0] == instance for instance, cell in run["power"]["block_rows"])]
            if not terminals:
                fail(f"run {run['name']}: {name}.voltage.csv has no terminal of a partition")
            lines += paragraph(f"For comparison, the partitions' {name} terminals, which the TopMetal2 straps "
                               f"feed through TopVia2 onto their TopMetal1 pins, see at most {mv(max(terminals))}.")

    if partition_run is not None:
        lines += sum_section(run, partition_run, basis)
    else:
        lines += paragraph("The top's report adds this drop to the top's own at each partition.")
    return lines


def sum_section(run, partition_run, basis):
    lines = heading("Both levels", "~")
    partition_share = max(net["limit"] for net in partition_run["nets"].values()) * SCALE
    top_share = max(net["limit"] for net in run["nets"].values()) * SCALE
    lines += paragraph(f"The drops of the two levels add. The top's drop at a partition's supply terminal (the "
                       f"solver's node that joins the partition's TopMetal1 pins) is added to the partition's own "
                       f"worst drop, which its run finds with those pins held ideal. The shares are "
                       f"{partition_share:.2f}% for the partition and {top_share:.2f}% for the top, "
                       f"{partition_share + top_share:.2f}% together.")
    rows = []
    bound = []
    for name, net in run["nets"].items():
        if name not in partition_run["nets"]:
            fail(f"run {partition_run['name']} has no drop of {name}")
        inner = partition_run["nets"][name]
        for instance, cell in sorted(run["power"]["block_rows"]):
            terminal = [row for row in net["drops"] if row[0] == instance]
            if len(terminal) != 1:
                fail(f"run {run['name']}: {name}.voltage.csv has {len(terminal)} terminals of {instance}")
            total = (terminal[0][3] + inner["mv"]) / (net["volts"] * 1000.0) * 100.0
            rows.append([name, f"``{instance}``", mv(terminal[0][3]), mv(inner["mv"]), pct(total),
                         pct(total * SCALE)])
        worst = (net["mv"] + inner["mv"]) / (net["volts"] * 1000.0) * 100.0
        bound.append(f"{name} {pct(worst * SCALE)}")
    lines += table(f"Drop of both levels, {run['name']} with {partition_run['name']}",
                   ["rail", "partition", "top, at its terminal", "partition, worst", "sum",
                    f"sum at {basis[1]}"], rows)
    lines += paragraph(f"As a bound, the top's worst drop anywhere plus the partition's worst gives "
                       f"{' and '.join(bound)} at {basis[1]}, against {SPEC_DROP_PCT:g}%.")
    return lines


def em_section(run, em, basis):
    lines = heading("Electromigration", "-")
    lines += paragraph(f"``scripts/em_check.tcl`` (``make check-em``) reads every segment and via of the solver's "
                       f"current files, scales its current by {SCALE:g} and compares it with 60% of the technology "
                       f"LEF's DC limit times the wire's width or the via's cuts. The solver's currents are those "
                       f"at {basis[0]}, so the currents below are {SCALE:g} times theirs. The ratio is the current "
                       f"over that derated limit, so 1.0 is the limit. The check's verdict on this run: "
                       f"{em['verdict'].rstrip('.')}.")
    for net in run["nets"]:
        rows = []
        for layer in sorted(em["rows"][net], key=layer_order):
            entry = em["rows"][net][layer]
            rows.append([layer, f"{entry['ratio']:.3f}", f"{entry['ma']:.4f} mA", f"{entry['limit']:.4f} mA",
                         f"({entry['x']:.2f}, {entry['y']:.2f})", where(run, entry["x"], entry["y"])])
        lines += table(f"{net} at {SCALE:g} times, {run['name']}",
                       ["layer", "ratio", "current", "LEF limit", "at (um)", "area"], rows)
        path = os.path.realpath(os.path.join(run["folder"], "ir", net + ".current.csv"))
        total, pins, unread, unmatched = em["files"][path]
        notes = [f"The {net} file has {total:,} rows, {pins:,} of them the solver's joins from a cell's pin to "
                 f"its rail, which are not held to a wire width"]
        absent = [layer for layer in METALS + CUTS if layer not in em["rows"][net]]
        if absent:
            notes.append(f"No {net} segment of the solver lies on {', '.join(sorted(absent, key=layer_order))}")
        ideal = [layer for layer in em["rows"][net] if em["rows"][net][layer]["ratio"] == 0.0
                 and any(box[0] == layer for box in run["nets"][net]["boxes"])]
        if ideal:
            notes.append(f"{', '.join(ideal)} carries no current here because this run holds it ideal as the "
                         f"level's supply pins, and the top's run carries that current")
        lines += paragraph(". ".join(notes) + ".")
    return lines


def taps_section(run, basis):
    lines = heading("Supply entry", "-")
    nets = run["nets"]
    first = list(nets.values())[0]
    if run["power"]["blocks"]:
        lines += paragraph(f"VDD and VSS each enter at {words(len(first['boxes']))} taps on the TopMetal2 "
                           f"straps, spaced along the length. The current of a tap is the sum over the solver's "
                           f"segments that leave it, and the taps together carry the run's power over the supply.")
    else:
        lines += paragraph(f"The partition's supply enters over its {len(first['boxes'])} TopMetal1 pin straps per "
                           f"rail, which the top's grid feeds. The current of a strap is the sum over the solver's "
                           f"segments that leave it, and the straps together carry the run's power over the supply.")
    for name, net in nets.items():
        total = sum(net["amperes"])
        rows = []
        for index, (box, amperes) in enumerate(zip(net["boxes"], net["amperes"])):
            centre_x = (box[1] + box[3]) / 2
            centre_y = (box[2] + box[4]) / 2
            if run["power"]["blocks"]:
                place = f"({centre_x:.2f}, {centre_y:.2f}), {where(run, centre_x, centre_y)}"
            else:
                place = f"x {box[1]:.2f} to {box[3]:.2f}"
            rows.append([str(index + 1), box[0], place, f"{amperes * 1000:.3f} mA",
                         f"{amperes * 1000 * SCALE:.3f} mA", f"{amperes / total * 100:.1f}%"])
        rows.append(["all", "", "", f"{total * 1000:.3f} mA", f"{total * 1000 * SCALE:.3f} mA", "100%"])
        lines += table(f"{name} supply entry, {run['name']}",
                       ["entry", "layer", "at (um)", f"at {basis[0]}", f"at {basis[1]}", "share"], rows)
    return lines


def level_text(run, partition_run):
    if run["power"]["blocks"]:
        count = len(run["power"]["block_rows"])
        banks = words(len(run["power"]["bank_rows"]))
        return (f"The top ``{run['level']}`` holds {words(count)} hardened partitions in a row along its length, "
                f"with its own logic and {banks} correlation banks around them, and feeds them from TopMetal2 "
                f"straps that carry supply only.")
    return (f"The partition ``{run['level']}`` has Metal1 rails, Metal5 straps over its banks' Metal4 supply pins, "
            f"and TopMetal1 straps that are its supply pins.")


def write(path, lines):
    text = "\n".join(lines).rstrip() + "\n"
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Power integrity report of one level from its sign-off run.")
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--em", required=True, help="log of scripts/em_check.tcl on that run")
    parser.add_argument("--partition-run", help="the partition's sign-off run, for a top")
    parser.add_argument("--label", default="", help="name of the run's record, shown beside the run's name")
    parser.add_argument("--partition-label", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        run = load_run(arguments.run, arguments.label)
        run["power"] = power_of(run)
        partition_run = None
        if run["power"]["blocks"]:
            if not arguments.partition_run:
                fail(f"run {run['name']} holds hardened blocks; give --partition-run")
            partition_run = load_run(arguments.partition_run, arguments.partition_label)
            partition_run["power"] = power_of(partition_run)
            for cell, milliwatts in run["power"]["blocks"].items():
                if cell != partition_run["level"]:
                    fail(f"run {run['name']} holds {cell}, and the run given is of {partition_run['level']}")
                if abs(milliwatts - partition_run["power"]["mw"]) > 0.006:
                    fail(f"run {run['name']} counts {cell} at {milliwatts} mW, and run {partition_run['name']} "
                         f"measured {partition_run['power']['mw']:.3f} mW")
            partition_run["nets"] = ir_of(partition_run, partition_run["power"])
        run["nets"] = ir_of(run, run["power"])
        run["macros"] = regions(run, partition_run)
        em = read_em(arguments.em, run)
        basis = basis_of(run, partition_run)

        lines = intro(run, partition_run, em, level_text(run, partition_run))
        lines += workload_section(run, basis, partition_run)
        lines += ir_section(run, basis, partition_run)
        lines += em_section(run, em, basis)
        lines += taps_section(run, basis)
        write(arguments.out, lines)
    except (ReportError, OSError, json.JSONDecodeError) as error:
        print(f"power_report: FAIL, {error}", file=sys.stderr)
        return 1

    worst = max(run["nets"].values(), key=lambda net: net["pct"])
    print(f"power_report: wrote {shown(arguments.out)} from run {run['name']}: {run['power']['mw']:.2f} mW, "
          f"worst drop {worst['pct'] * SCALE:.3f}% at {basis[1]}, electromigration {em['verdict'].split(',')[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
