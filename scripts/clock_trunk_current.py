# Clock trunk current

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

TRUNK_RULE = "clock_trunk"
# Each trunk's root net, the clock it carries and that clock's period
ROOTS = {"clk_s": ("clk_sample", 7.518), "clk_w": ("clk_write", 8.0)}
SUPPLY = 1.2
MARGIN = 1.25
DERATE = 0.6
EM_SHARE = 0.7


class CannotRun(Exception):
    pass


def say(text):
    print(f"clock_trunk_current: {text}", flush=True)


# Read the DC current limits of the technology LEF
def read_limits(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no technology LEF at {path}")
    limits = {}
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
            elif words[0] == "DCCURRENTDENSITY":
                try:
                    limits[layer] = float(words[2]) if words[1] == "AVERAGE" else None
                except (IndexError, ValueError):
                    limits[layer] = None
                if limits[layer] is None:
                    raise CannotRun(f"{path}:{number}: DCCURRENTDENSITY of {layer} is not one AVERAGE figure")
    if not limits:
        raise CannotRun(f"no DCCURRENTDENSITY in {path}")
    return limits


def capacitance(design, name, scale):
    text = design.evalTclString(f"sta::redirect_string_begin; report_net -digits 6 {{{name}}}; sta::redirect_string_end")
    values = {}
    for kind in ("Pin", "Wire", "Total"):
        match = re.search(rf"{kind} capacitance: ([\d.eE+]+)(?:-([\d.eE+]+))?", text)
        if not match:
            raise CannotRun(f"no {kind.lower()} capacitance of {name} in '{text.strip()}'")
        values[kind] = float(match[2] or match[1]) * scale
    return values


# Walk the routed pieces of one net
def pieces(net, dbu):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                cuts = [part for part in via.getBoxes() if part.getTechLayer().getType() == "CUT"]
                if not cuts:
                    raise CannotRun(f"via {via.getName()} on {net.getName()} has no cut")
                found.append({"layer": cuts[0].getTechLayer().getName(), "via": True, "rule": "via", "size": len(cuts),
                              "length": 0.0, "at": centre})
            else:
                layer = box.getTechLayer()
                rule = net.getNonDefaultRule().getLayerRule(layer)
                width = min(box.getDX(), box.getDY())
                length = max(box.getDX(), box.getDY())
                narrow = rule is None or width < rule.getWidth()

                # Short pieces are pin stubs and patches, which the router may leave narrow
                stub = rule is not None and length < 2 * rule.getWidth()
                found.append({"layer": layer.getName(), "via": False,
                              "rule": "default" if narrow else TRUNK_RULE, "narrow": narrow and not stub,
                              "size": width / dbu, "length": length / dbu, "at": centre,
                              "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax())})

    # A narrow piece that lies wholly under a piece of the rule's width on
    # the same layer (a widening patch) is drawn at that width
    wide = [piece for piece in found if not piece["via"] and piece["rule"] == TRUNK_RULE]
    for piece in found:
        if piece["via"] or piece["rule"] == TRUNK_RULE:
            continue
        x0, y0, x1, y1 = piece["box"]
        for cover in wide:
            c0, d0, c1, d1 = cover["box"]
            if cover["layer"] == piece["layer"] and c0 <= x0 and d0 <= y0 and c1 >= x1 and d1 >= y1:
                piece.update(rule="covered", narrow=False, size=cover["size"])
                break
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock trunk current")
    parser.add_argument("database", help="routed or final database")
    parser.add_argument("spef", help="extracted parasitics of that database")
    parser.add_argument("--report", help="write the result to this file")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    parser.add_argument("--tech-lef", default=os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", default=os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF to read ahead of a DEF")
    parser.add_argument("--liberty", action="append",
                        help="Liberty for pin capacitance (default: the typical standard cells)")
    args = parser.parse_args()

    # Read the limits, the database and the parasitics
    limits = read_limits(args.tech_lef)
    for path in (args.database, args.spef):
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
    tech = Tech()
    for liberty in args.liberty or [os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]:
        if not os.path.isfile(liberty):
            raise CannotRun(f"no Liberty file {liberty}")
        tech.readLiberty(liberty)
    design = Design(tech)
    if args.database.endswith(".def"):
        for lef in [args.tech_lef, args.cell_lef] + args.lef:
            tech.readLef(lef)
        design.readDef(args.database)
    else:
        design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        raise CannotRun(f"no block in {args.database}")
    dbu = block.getDbUnitsPerMicron()
    say(f"database {args.database}")
    design.evalTclString(f"read_spef {{{args.spef}}}")
    say(f"parasitics {args.spef}")
    scale = float(design.evalTclString("sta::unit_scale capacitance"))

    # Find the trunks by their rule, each from its root through buffers
    nets = {net.getName(): net for net in block.getNets()
            if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE}
    clocks = {}
    for root, (clock, period) in ROOTS.items():
        if root not in nets:
            raise CannotRun(f"no trunk with the rule {TRUNK_RULE} from {root}: found {sorted(nets) or 'none'}")
        queue = [nets[root]]
        found = 0
        while queue:
            net = queue.pop()
            if net.getName() in clocks:
                continue
            clocks[net.getName()] = (clock, period)
            found += 1
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                for output in iterm.getInst().getITerms():
                    following = output.getNet()
                    if output.isOutputSignal() and following is not None and following.getName() in nets:
                        queue.append(following)
        if found < 2:
            raise CannotRun(f"the trunk from {root} has no net after the root")
        say(f"{clock} trunk: {found} nets from {root}")
    stray = sorted(set(nets) - set(clocks))
    if stray:
        raise CannotRun(f"nets with the rule {TRUNK_RULE} on no trunk from {' or '.join(ROOTS)}: {' '.join(stray)}")
    say(f"{len(nets)} trunk nets: {' '.join(sorted(nets))}")

    # Judge every piece against the derated limit
    allowed = DERATE * EM_SHARE
    rows = []
    failures = []
    for name in sorted(nets):
        net = nets[name]
        clock, period = clocks[name]
        frequency = 1e9 / period
        found = pieces(net, dbu)
        if not found:
            failures.append(f"{name} has no routed wire")
            say(f"FAIL {name} has no routed wire")
            continue
        caps = capacitance(design, name, scale)
        if caps["Wire"] <= 0:
            raise CannotRun(f"{name} has no wire capacitance in {args.spef}")
        current = MARGIN * caps["Total"] * SUPPLY * frequency
        for piece in found:
            limit = allowed * limits.get(piece["layer"], 0) * 1e-3 * piece["size"]
            if limit <= 0:
                raise CannotRun(f"{piece['layer']} has no current limit in the LEF")
            use = 100 * current / limit
            verdict = "ok" if use <= 100 else "FAIL"
            if verdict != "ok":
                failures.append(f"{name} on {piece['layer']} at {piece['at'][0]:.1f}, {piece['at'][1]:.1f}")
            if piece.get("narrow"):
                verdict = "FAIL"
                failures.append(f"{name} narrower than {TRUNK_RULE} on {piece['layer']} "
                                f"at {piece['at'][0]:.1f}, {piece['at'][1]:.1f}")
            size = f"{piece['size']} cuts" if piece["via"] else f"{piece['size']:.2f} um"
            unit = "mA/cut" if piece["via"] else "mA/um"
            rows.append((name, clock, piece["layer"], piece["rule"], size,
                         f"{piece['length']:.1f} um", f"{piece['at'][0]:.1f}, {piece['at'][1]:.1f}",
                         f"{caps['Total'] * 1e15:.1f} fF", f"{current * 1e3:.4f} mA",
                         f"{DERATE * limits[piece['layer']]:.3g} {unit}", f"{limit * 1e3:.4f} mA", f"{use:.1f} %", verdict))
        say(f"{name}: {len(found)} pieces, {caps['Pin'] * 1e15:.1f} fF of pins and {caps['Wire'] * 1e15:.1f} fF of wire")

    # Print and write the table
    rates = ", ".join(f"{clock} {1e3 / period:.0f} MHz" for clock, period in ROOTS.values())
    report = [f"Clock trunks at {MARGIN} times their switched current: each net's whole capacitance (pins and "
              f"extracted wire) times {SUPPLY} V times its clock's rate ({rates}), an upper bound for every "
              f"piece, against {EM_SHARE:.0%} of the LEF DC limit derated to {DERATE:.0%}", ""]
    headings = ("Net", "Clock", "Layer", "Rule", "Width", "Length", "At (um)", "Load", "Current", "Derated", "Allowed", "Use", "")
    widths = [max(len(str(row[i])) for row in [headings] + rows) for i in range(len(headings))]
    for row in [headings] + rows:
        report.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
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
