# Supply grid IR drop, electromigration and taps

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

import odb

NETS = ("VDD", "VSS")
MARGIN = 1.25
IR_LIMIT_PCT = 2.0
DERATE = 0.6
EM_SHARE = 0.7
TAPS = 5
TAP_LAYER = "TopMetal1"
NOMINAL_SUPPLY = 1.2
BIN_UM = 20.0
NODE_REACH_UM = 10.0
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotRun(Exception):
    pass


def say(text):
    print(f"check_power_grid: {text}", flush=True)


# Read the DC current limits of the technology LEF
def read_limits(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no technology LEF at {path}")
    limits = {}
    kinds = {}
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                continue
            if words[0] == "END" and words[1:2] == [layer]:
                layer = None
            elif words[0] == "TYPE":
                kinds[layer] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE":
                    raise CannotRun(f"{path}:{number}: DCCURRENTDENSITY of {layer} is not one AVERAGE figure")
                try:
                    limits[layer] = float(words[2])
                except ValueError:
                    raise CannotRun(f"{path}:{number}: DCCURRENTDENSITY of {layer} is not one AVERAGE figure")
    if not limits:
        raise CannotRun(f"no DCCURRENTDENSITY in {path}")
    return limits, kinds


# Read the drop of each net from the sign-off report
def read_drops(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CannotRun(f"no report.json in {folder}")
    with open(path) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            raise CannotRun(f"the sign-off run has no {name} check")
    ir = checks["ir"]
    drops = {}
    for net in NETS:
        items = [item for item in ir.get("items", []) if item.get("name") == f"drop/{net}"]
        if not items:
            raise CannotRun(f"the ir check has no drop for {net} (status {ir.get('status')})")
        text = items[0].get("text", "")
        match = re.match(r"\s*([-\d.eE+]+) % \(at most [-\d.eE+]+\), ([-\d.eE+]+) mV at (\S+)", text)
        if not match:
            raise CannotRun(f"cannot read the drop of {net}: '{text}'")
        drops[net] = (float(match[1]), float(match[2]), match[3])
    figures = dict(report.get("figures", {}))
    for name in ("power", "ir"):
        figures.update(checks[name].get("figures", {}))
    values = {}
    for name in ("power_mw", "ir_drop_pct", "ir_drop_mv"):
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise CannotRun(f"the sign-off run has no figure {name}")
        values[name] = float(value)
    worst = max(pct for pct, _, _ in drops.values())
    if not math.isclose(worst, values["ir_drop_pct"], rel_tol=1e-3, abs_tol=1e-4):
        raise CannotRun(f"ir_drop_pct {values['ir_drop_pct']} is not the worst net drop {worst}")
    return drops, values


def open_database(path, lefs):
    if not os.path.isfile(path):
        raise CannotRun(f"no database at {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"no block in {path}")
    return db.getChip().getBlock()


# Count the supply pins of each net
def count_taps(block):
    dbu = block.getDbUnitsPerMicron()
    taps = {}
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            raise CannotRun(f"no net {name} in the database")
        places = []
        others = []
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                layers = {box.getTechLayer().getName() for box in pin.getBoxes()}
                box = pin.getBBox()
                place = f"{box.xCenter() / dbu:.1f}, {box.yCenter() / dbu:.1f}"
                if TAP_LAYER in layers:
                    places.append(place)
                else:
                    others.append(f"{'/'.join(sorted(layers))} at {place}")
        taps[name] = (places, others)
    return taps


# Hold the rectangles of one net by layer, binned for point queries
class Grid:

    def __init__(self, dbu):
        self.bin = int(BIN_UM * dbu)
        self.boxes = defaultdict(lambda: defaultdict(list))

    def add(self, layer, box, item):
        x0, y0, x1, y1 = box
        for i in range(x0 // self.bin, x1 // self.bin + 1):
            for j in range(y0 // self.bin, y1 // self.bin + 1):
                self.boxes[layer][(i, j)].append((box, item))

    def at(self, layer, point):
        x, y = point
        found = []
        for box, item in self.boxes[layer].get((x // self.bin, y // self.bin), ()):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append((box, item))
        return found

    def near(self, layer, point, reach):
        x, y = point
        span = reach // self.bin + 1
        found = []
        for i in range(x // self.bin - span, x // self.bin + span + 1):
            for j in range(y // self.bin - span, y // self.bin + span + 1):
                for box, item in self.boxes[layer].get((i, j), ()):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= reach:
                        found.append((distance, item))
        return found


def ordered(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# Collect the wires, vias, pins and pin bases of a net
def read_net(block, name):
    net = block.findNet(name)
    if net is None:
        raise CannotRun(f"no net {name} in the database")
    dbu = block.getDbUnitsPerMicron()
    wires = Grid(dbu)
    vias = Grid(dbu)
    via_list = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                box = ordered(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                wires.add(sbox.getTechLayer().getName(), box, "wire")
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            x, y = sbox.getViaXY()
            cuts = 0
            cut_layer = None
            for part in via.getBoxes():
                layer = part.getTechLayer()
                box = (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                if layer.getType() == "CUT":
                    cuts += 1
                    cut_layer = layer.getName()
                else:
                    wires.add(layer.getName(), box, "wire")
            if not cuts:
                raise CannotRun(f"via {via.getName()} of {name} at {x / dbu:.2f}, {y / dbu:.2f} has no cut")
            record = {"cut": cut_layer, "cuts": cuts, "x": x, "y": y, "current": 0.0, "rows": 0}
            via_list.append(record)
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            box = ordered(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            vias.add(pair, box, record)
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                wires.add(box.getTechLayer().getName(), ordered(box.xMin(), box.yMin(), box.xMax(), box.yMax()), "wire")
    bases = set()
    base_layer = block.getTech().findRoutingLayer(1).getName()
    for iterm in net.getITerms():
        placed, x, y = iterm.getAvgXY()
        if placed:
            bases.add((base_layer, x, y))
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                low = odb.Point(geometry.xMin(), geometry.yMin())
                high = odb.Point(geometry.xMax(), geometry.yMax())
                transform.apply(low)
                transform.apply(high)
                box = ordered(low.x(), low.y(), high.x(), high.y())
                wires.add(geometry.getTechLayer().getName(), box, "pin")
    return wires, vias, via_list, bases


# Take the conductor width across a segment from the shapes under both ends
def width_of(wires, layer, start, end):
    horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
    axis = 1 if horizontal else 0

    def extent(box):
        return box[axis + 2] - box[axis]

    # Prefer the grid's own wires to the pins of cells and macros
    for kinds in (("wire",), ("wire", "pin")):
        first = [box for box, kind in wires.at(layer, start) if kind in kinds]
        second = [box for box, kind in wires.at(layer, end) if kind in kinds]
        if not first or not second:
            continue
        shared = [box for box in first if any(box is other for other in second)]
        if shared:
            return max(extent(box) for box in shared), kinds[-1]
        return min(max(extent(box) for box in first), max(extent(box) for box in second)), kinds[-1]
    return None, None


# Give a via row to the via of its layer pair nearest to both ends
# The solver merges nodes closer than its node pitch (up to 10 um), so both
# ends of a via row can lie a few microns off the via that carries it.
def find_via(vias, pair, start, end, reach):
    distances = defaultdict(lambda: [2 * reach, 2 * reach])
    records = {}
    for index, point in enumerate((start, end)):
        for distance, record in vias.near(pair, point, reach):
            key = id(record)
            records[key] = record
            distances[key][index] = min(distances[key][index], distance)
    if not records:
        return None, False
    key = min(records, key=lambda key: sum(distances[key]))
    return records[key], min(distances[key]) == 0


# Sort every row of the current file into wire segments, vias and pins
def read_currents(path, block, name, limits):
    if not os.path.isfile(path):
        raise CannotRun(f"no current file {path}")
    dbu = block.getDbUnitsPerMicron()
    say(f"{name}: reading the grid from the database")
    wires, vias, via_list, bases = read_net(block, name)
    segments = defaultdict(list)
    extra = {"rows": 0, "current": 0.0, "inside": 0, "share": 0.0, "place": "", "moved": 0}
    reach = round(NODE_REACH_UM * dbu)
    say(f"{name}: reading {path}")
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise CannotRun(f"{path}: unexpected header {header}")
        rows = 0
        for number, row in enumerate(reader, 2):
            try:
                layer0, layer1 = row[0], row[3]
                start = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                end = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: cannot read '{','.join(row)}'")
            if len(row) != 7 or not math.isfinite(current):
                raise CannotRun(f"{path}:{number}: cannot read '{','.join(row)}'")
            rows += 1
            on_base = (layer0, *start) in bases or (layer1, *end) in bases
            if layer0 == layer1 and start != end:
                width, kind = width_of(wires, layer0, start, end)
                if width:
                    if layer0 not in limits:
                        raise CannotRun(f"{path}:{number}: {layer0} has no current limit in the LEF")
                    middle = ((start[0] + end[0]) / 2 / dbu, (start[1] + end[1]) / 2 / dbu)
                    if kind == "wire":
                        segments[layer0].append((current, width / dbu, middle))
                    else:
                        share = MARGIN * current / (DERATE * EM_SHARE * limits[layer0] * 1e-3 * width / dbu)
                        extra["inside"] += 1
                        if share > extra["share"]:
                            extra["share"] = share
                            extra["place"] = f"{layer0} at {middle[0]:.2f}, {middle[1]:.2f}, {width / dbu:.2f} um wide"
                    continue
            else:
                pair = (layer0, layer1) if (layer0, layer1) in vias.boxes else (layer1, layer0)
                # A via array is judged on the sum of its rows against all of its cuts
                via, inside = find_via(vias, pair, start, end, reach)
                if via:
                    via["current"] += current
                    via["rows"] += 1
                    extra["moved"] += 0 if inside else 1
                    continue
            if on_base:
                extra["rows"] += 1
                extra["current"] = max(extra["current"], current)
                continue
            raise CannotRun(f"{path}:{number}: '{','.join(row)}' lies on no wire, via or pin of {name}")
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    by_cut = defaultdict(list)
    for via in via_list:
        if via["rows"]:
            by_cut[via["cut"]].append((via["current"], via["cuts"], (via["x"] / dbu, via["y"] / dbu)))
    for cut in by_cut:
        if cut not in limits:
            raise CannotRun(f"{cut} has no current limit in the LEF")
    unused = sum(1 for via in via_list if not via["rows"])
    return segments, by_cut, extra, rows, unused


def judge_em(name, segments, by_cut, limits):
    allowed = DERATE * EM_SHARE
    lines = []
    over = 0
    for layer, items in sorted(segments.items()):
        limit = limits[layer] * 1e-3
        worst = max(items, key=lambda item: item[0] / item[1])
        count = sum(1 for current, width, _ in items if MARGIN * current > allowed * limit * width)
        over += count
        current, width, (x, y) = worst
        share = 100 * MARGIN * current / (allowed * limit * width)
        lines.append((name, layer, f"{limits[layer]:g} mA/um", f"{DERATE * limits[layer]:.3g} mA/um",
                      f"{current * 1e3:.4f} mA", f"{width:.2f} um", f"{share:.1f} %", f"{x:.2f}, {y:.2f}",
                      f"{count} of {len(items)}"))
    for cut, items in sorted(by_cut.items()):
        limit = limits[cut] * 1e-3
        worst = max(items, key=lambda item: item[0] / item[1])
        count = sum(1 for current, cuts, _ in items if MARGIN * current > allowed * limit * cuts)
        over += count
        current, cuts, (x, y) = worst
        share = 100 * MARGIN * current / (allowed * limit * cuts)
        lines.append((name, cut, f"{limits[cut]:g} mA/cut", f"{DERATE * limits[cut]:.3g} mA/cut",
                      f"{current * 1e3:.4f} mA", f"{cuts} cuts", f"{share:.1f} %", f"{x:.2f}, {y:.2f}",
                      f"{count} of {len(items)}"))
    return lines, over


def table(headings, rows):
    widths = [max(len(str(row[i])) for row in [headings] + rows) for i in range(len(headings))]
    text = []
    for row in [headings] + rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return text


def main():
    parser = argparse.ArgumentParser(description="Supply grid IR drop, electromigration and taps")
    parser.add_argument("signoff", help="sign-off output folder holding report.json and ir/")
    parser.add_argument("database", help="final database (.odb, or .def with --lef)")
    parser.add_argument("--report", help="write the result to this file")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append", default=[], help="LEF to read ahead of a DEF")
    args = parser.parse_args()

    report = [f"Supply grid at {MARGIN} times peak power: IR drop scaled from sign-off's drop at the workload's power, "
              f"currents from its ir/NET.current.csv times {MARGIN} against {EM_SHARE:.0%} of the LEF limit "
              f"derated to {DERATE:.0%}, via arrays as their summed current over their cuts"]
    failures = []

    # Read the limits, the drops and the database
    limits, _ = read_limits(args.tech_lef)
    say(f"LEF limits from {args.tech_lef}: " + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()))
    drops, figures = read_drops(args.signoff)
    say(f"sign-off power {figures['power_mw']:.2f} mW, worst drop {figures['ir_drop_pct']:.3f} %")
    block = open_database(args.database, [args.tech_lef] + args.lef)
    say(f"database {args.database}")

    # Judge the drop of each rail
    rows = []
    for net in NETS:
        pct, millivolts, place = drops[net]
        supply = millivolts / pct / 10 if pct > 0 else NOMINAL_SUPPLY
        scaled = MARGIN * pct
        verdict = "ok" if scaled <= IR_LIMIT_PCT else "FAIL"
        if verdict != "ok":
            failures.append(f"{net} drop {scaled:.3f} % at {MARGIN} times peak")
        rows.append((net, f"{supply:.3f} V", f"{pct:.3f} %", f"{millivolts:.2f} mV", f"{scaled:.3f} %",
                     f"{IR_LIMIT_PCT:g} %", place, verdict))
    report += ["", "IR drop"] + table(("Net", "Supply", "Drop", "Drop (mV)", f"At {MARGIN}x", "Limit", "Worst at", ""), rows)

    # Check the taps
    rows = []
    taps = count_taps(block)
    for net, (places, others) in taps.items():
        verdict = "ok" if len(places) == TAPS and not others else "FAIL"
        if verdict != "ok":
            failures.append(f"{net} has {len(places)} {TAP_LAYER} pins and {len(others)} others, not {TAPS}")
        rows.append((net, len(places), "; ".join(places) or "none", "; ".join(others) or "none", verdict))
    report += ["", "Supply taps"] + table(("Net", f"{TAP_LAYER} pins", "Places (um)", "Other pins", ""), rows)

    # Judge every segment and via
    rows = []
    notes = []
    for net in NETS:
        path = os.path.join(args.signoff, "ir", f"{net}.current.csv")
        voltages = os.path.join(args.signoff, "ir", f"{net}.voltage.csv")
        if not os.path.isfile(voltages) or os.path.getsize(voltages) == 0:
            raise CannotRun(f"no voltage file {voltages}")
        segments, by_cut, extra, count, unused = read_currents(path, block, net, limits)
        lines, over = judge_em(net, segments, by_cut, limits)
        rows += lines
        if over:
            failures.append(f"{net}: {over} segments or vias over the limit")
        notes.append(f"{net}: {count} rows. Not judged, since they are no part of the grid: "
                     f"{extra['rows']} connections to cell and macro pins (largest {extra['current'] * 1e3:.4f} mA) "
                     f"and {extra['inside']} pieces inside pins (worst use {100 * extra['share']:.1f} % on {extra['place'] or 'none'}). "
                     f"{unused} vias carry no current. {extra['moved']} via rows had both nodes moved off the via "
                     f"and went to the nearest one.")
        say(f"{net}: {count} rows judged, {over} over the limit")
    report += ["", f"Electromigration (limit {EM_SHARE:.0%} of the derated figure at {MARGIN} times peak)"]
    report += table(("Net", "Layer", "LEF", "Derated", "Worst current", "Width", "Use", "At (um)", "Over"), rows)
    report += [""] + notes

    report += ["", "FAIL: " + "; ".join(failures) if failures else "PASS"]
    for line in report:
        print(line)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
        say(f"wrote {args.report}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, RuntimeError, ValueError) as error:
        say(f"FAIL cannot run: {error}")
        sys.exit(2)
