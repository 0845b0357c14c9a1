"""Find routed metal islands under the minimum area and plan a patch for each.

Usage: klayout -b -zz -rd def_file=DEF -rd lef_files=LEF,... -rd layers=Metal2,...
       -rd output=OUT.tsv -r min_area.py

The detailed router leaves a small island of metal where a via of the layer
below and a via of the layer above stand at one point with no wire between
them on the layer: on Metal2 the pads of a Via1_YY and a Via2_YX_s make an
island of 0.21 x 0.29 um (0.061 um2) against the minimum area of 0.144 um2
in the technology LEF. Pin access places such stacks by the thousand, and
its own check leaves minimum area out.

This script reads the routed DEF over the kit's LEFs, merges every shape of
each named layer (wires, vias, special nets and the block's pins), and takes
each merged island that is under the layer's AREA and is made of routing
alone. The cells' and SRAMs' LEF pins are not read. For each island it
plans one rectangle of the island's width along the layer's preferred
direction, long enough to bring the island to the minimum area, and keeps
the first position (centred, then flush with either end, then shifted in
grid steps) whose rectangle keeps the layer's minimum spacing to every other
island and to the cell and SRAM obstructions (OBS) on the layer. Islands
with no such position are written as unpatched, with the reason. The owning
net of an island is the net of the via that stands inside it and has a pad
on the layer, read from the DEF's NETS section (another net's via of other
layers may stand at the same point).

It then takes each notch of a merged polygon under the layer's spacing
(two edges of one polygon closer than the spacing, as where the pads of two
stacked vias stand a few nanometres apart beside a wire's corner) and plans
the smallest rectangle on the polygon's net, spanned by the polygon's own
corners, that closes it and keeps the spacing to every other polygon.

OUT.tsv has one row per island or notch:
  patch  NET LAYER X Y DX1 DY1 DX2 DY2   (a rectangle relative to the via point X Y, in DEF units)
  left   NET LAYER X Y REASON
and a last row 'total LAYER ISLANDS PATCHED LEFT NOTCHES FILLED LEFT' per layer. The flow's
patch stage adds each patch to its net's routing as a DEF-style RECT.
"""

import re
import sys

import pya as db


def lef_rules(lef_files, names):
    """AREA, smallest SPACING and DIRECTION of each named layer, from the LEFs."""
    rules = {}
    for path in lef_files:
        text = open(path).read()
        for name in names:
            block = re.search(r"^\s*LAYER\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (name, name), text, re.M | re.S)
            if block is None:
                continue
            body = block.group(1)
            area = re.search(r"^\s*AREA\s+([\d.]+)\s*;", body, re.M)
            direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
            spacings = [float(v) for v in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
            table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.\s]+?)(?:WIDTH|;)", body, re.S)
            if table:
                spacings += [float(v) for v in table.group(1).split()]
            if area and direction and spacings:
                rules[name] = (float(area.group(1)), min(spacings), direction.group(1))
    missing = [name for name in names if name not in rules]
    if missing:
        sys.exit(f"min_area: no AREA, SPACING or DIRECTION for {', '.join(missing)} in the LEFs")
    return rules


def via_points(def_file):
    """(x, y) -> [(via, net), ...] for every via placed in a regular net's routing."""
    points = {}
    in_nets = False
    net = None
    x = y = None
    routing = False
    token = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")
    for line in open(def_file):
        if not in_nets:
            if re.match(r"^NETS\s+\d+", line):
                in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
            x = y = None
            routing = False
        for px, py, word in token.findall(stripped):
            if px:
                if routing:
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                routing = True
                x = y = None
            elif word == "+":
                routing = False
            elif x is not None and re.match(r"(Top)?Via\d", word):
                points.setdefault((x, y), []).append((word, net))
    return points


def main():
    lef_files = lef_arg.split(",")
    layers = layer_arg.split(",")
    rules = lef_rules(lef_files, layers)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_via_geometry = True

    # Read the cells' and SRAMs' OBS from their LEF macros
    # Every kit macro names a FOREIGN cell, for which the reader makes an
    # empty placeholder unless told to build the LEF geometry. Pins stay off
    # so that the islands are taken from the routing as before.
    config.macro_resolution_mode = 1
    config.produce_obstructions = True
    config.produce_lef_pins = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    dbu = layout.dbu
    via_cells = [c.cell_index() for c in layout.each_cell() if c.name.startswith("VIA_")]
    points = via_points(def_file)
    if not points:
        sys.exit("min_area: no routed vias read from the DEF's NETS section")

    out = open(out_file, "w")
    for name in layers:
        area, spacing, direction = rules[name]
        min_area = area / dbu / dbu
        space = int(round(spacing / dbu))
        indexes = [i for i in layout.layer_indexes() if layout.get_info(i).name in (name, name + ".PIN")]
        if not indexes:
            sys.exit(f"min_area: no layer {name} in the DEF's layout")

        # Every shape of the layer, and the shapes of cells and SRAMs alone
        everything = db.Region()
        cells = db.Region()
        for index in indexes:
            everything += db.Region(top.begin_shapes_rec(index))
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(via_cells)
            shapes.unselect_cells([top.cell_index()])
            cells += db.Region(shapes)
        everything.merge()
        islands = everything.with_area(None, int(min_area), False)
        islands = islands.not_interacting(cells)

        # Index every merged polygon, and each patch as it is taken, for the
        # spacing queries
        scratch = layout.create_cell(f"min_area_{name}")
        store = layout.layer()
        scratch.shapes(store).insert(everything)

        # Add the cell and SRAM obstructions as blocked metal
        # The reader puts LEF OBS geometry on a layer of its own (Metal4.OBS),
        # which the merge above leaves out. Patches must keep the spacing to
        # it as to metal: a Metal4 patch of the clean build signoff-12 stood
        # 0.155 um from an SRAM's OBS and failed the router check.
        blocked = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).name == name + config.obstructions_suffix:
                blocked += db.Region(top.begin_shapes_rec(index))
        scratch.shapes(store).insert(blocked.merged())

        def near(rect):
            """The stored polygons closer to the rectangle than the spacing.

            The kit's deck measures Mn.b Euclidean, so a polygon that lies only
            off a corner of the rectangle is near when its distance to that
            corner is under the spacing, not when it enters the enlarged box.
            A square probe rejected every patch of an island in the clean
            build signoff-13 whose neighbour's corner stood 0.185 um across and
            0.130 um down, 0.226 um away.
            """
            probe = rect.enlarged(space - 1, space - 1)
            across = db.Region(rect.enlarged(space - 1, 0)) + db.Region(rect.enlarged(0, space - 1))
            query = scratch.begin_shapes_rec_touching(store, probe)
            found = []
            while not query.at_end():
                polygon = query.shape().polygon
                shape = db.Region(polygon)
                if not (shape & across).is_empty():
                    found.append(polygon)
                elif not (shape & db.Region(probe)).is_empty() and \
                        not db.Region(rect).separation_check(shape, space, False, db.Metrics.Euclidian).is_empty():
                    found.append(polygon)
                query.next()
            return found

        def clear(rect, *own):
            return all(polygon in own for polygon in near(rect))

        buckets = _buckets(points, name)
        patched = left = 0
        for island in islands.each():
            box = island.bbox()
            owner = next(_inside(buckets, box), None)
            if owner is None:
                out.write(f"left\t-\t{name}\t{box.center().x}\t{box.center().y}\tno routed via inside\n")
                left += 1
                continue
            net, x, y = owner
            vertical = direction == "VERTICAL"
            chosen = None
            for along in (vertical, not vertical):
                for rect in _positions(box, along, min_area):
                    if (db.Region(island) + db.Region(rect)).merged().area() < min_area:
                        continue
                    if clear(rect, island):
                        chosen = rect
                        break
                if chosen is not None:
                    break
            # Otherwise grow the island straight out in one direction, step
            # by step, until it meets a neighbour of its own net, which joins
            # the two
            if chosen is None:
                around = box.enlarged(BRIDGE, BRIDGE)
                own = [polygon for polygon in near(around) if polygon != island and
                       {owner for owner, px, py in _inside(buckets, polygon.bbox())
                        if polygon.inside(db.Point(px, py))} == {net}]
                for rect in _bridges(box):
                    if not clear(rect, island, *own):
                        continue
                    if any(not (db.Region(polygon) & db.Region(rect)).is_empty() for polygon in own):
                        chosen = rect
                        break
            if chosen is None:
                out.write(f"left\t{net}\t{name}\t{x}\t{y}\tno position keeps {spacing} um spacing\n")
                left += 1
                continue
            scratch.shapes(store).insert(chosen)
            _write_patch(out, net, name, x, y, chosen)
            patched += 1

        # Notches: two edges of one merged polygon closer than the spacing.
        # Pin access can stand a Via1 20 nm off the Via2 above it; the two
        # Metal2 pads (0.20 and 0.21 um wide) then step out 5 nm and 5 nm
        # beside the end of the wire below them, and the lowest step's corner
        # stands 0.205 um from the wire's inner corner on the pad's other
        # side (the clean build of commit c4f187f, against 0.21 um); the
        # router's own check passes it. Each notch gets the smallest
        # rectangle, spanned by the polygon's own corners near it, that
        # leaves no notch there and keeps the spacing to every other polygon.
        notches = everything.notch_check(space, False, db.Metrics.Euclidian)
        filled = unfilled = 0
        for pair in notches.each():
            box = pair.bbox()
            x, y = box.center().x, box.center().y
            polygon = None
            owners = set()
            for candidate in near(box):
                if (db.Region(candidate) & db.Region(box.enlarged(1, 1))).is_empty():
                    continue
                nets = {net for net, px, py in _inside(buckets, candidate.bbox())
                        if candidate.inside(db.Point(px, py))}
                if nets:
                    owners |= nets
                    polygon = candidate
            if len(owners) != 1:
                out.write(f"left\t{'-' if not owners else sorted(owners)[0]}\t{name}\t{x}\t{y}\t"
                          f"notch in a polygon of {len(owners)} routed nets\n")
                unfilled += 1
                continue
            net = owners.pop()
            rect = _notch_fill(polygon, box, space, lambda r: clear(r, polygon))
            if rect is None:
                out.write(f"left\t{net}\t{name}\t{x}\t{y}\tno fill closes the notch and keeps {spacing} um spacing\n")
                unfilled += 1
                continue
            scratch.shapes(store).insert(rect)
            _write_patch(out, net, name, x, y, rect)
            filled += 1
        out.write(f"total\t{name}\t{islands.count()}\t{patched}\t{left}\t{notches.count()}\t{filled}\t{unfilled}\n")
        print(f"min_area: {name}: {islands.count()} islands under {area} um2, {patched} patched, {left} left; "
              f"{notches.count()} notches under {spacing} um, {filled} filled, {unfilled} left", flush=True)
    out.close()


BUCKET = 2000
GRID = 5
# Farthest reach of a bridge to a neighbour of the same net, in DEF units
BRIDGE = 1000
# Most rectangles tried for one notch
MAX_NOTCH_CANDIDATES = 2000


def _positions(box, vertical, min_area):
    """Rectangles of the island's width that bring it to the minimum area.

    Along the given direction: centred on the island first, then flush with
    its low and its high end, then shifted in grid steps between those.
    """
    width = box.width() if vertical else box.height()
    reach = box.height() if vertical else box.width()
    length = max(reach, -(-int(min_area) // width))
    length += (-length) % (2 * GRID)
    low = box.bottom if vertical else box.left
    high = box.top if vertical else box.right
    starts = [low - (length - reach) // 2 // GRID * GRID, low, high - length]
    starts += [s for step in range(GRID, length - reach, GRID) for s in (low - step, high - length + step)]
    for start in starts:
        if vertical:
            yield db.Box(box.left, start, box.right, start + length)
        else:
            yield db.Box(start, box.bottom, start + length, box.top)


def _write_patch(out, net, layer, x, y, rect):
    """A plan row: the rectangle on the net's layer, relative to the point x y."""
    out.write(f"patch\t{net}\t{layer}\t{x}\t{y}\t{rect.left - x}\t{rect.bottom - y}\t"
              f"{rect.right - x}\t{rect.top - y}\n")


def _notch_fill(polygon, box, space, clear):
    """The smallest rectangle that closes a notch of the polygon at the box.

    Candidates are spanned by the x and y of the polygon's corners within
    the spacing of the notch; each must touch the polygon, add metal, keep
    the spacing to other polygons (clear) and leave the merged polygon with
    no notch within the spacing of the box.
    """
    window = box.enlarged(space, space)
    clip = db.Region(window.enlarged(2 * space, 2 * space))
    base = db.Region(polygon)
    local = base & db.Region(window)
    xs = sorted({point.x for piece in local.each() for point in piece.each_point_hull()})
    ys = sorted({point.y for piece in local.each() for point in piece.each_point_hull()})
    candidates = [db.Box(x1, y1, x2, y2) for i, x1 in enumerate(xs) for x2 in xs[i + 1:]
                  for j, y1 in enumerate(ys) for y2 in ys[j + 1:]]
    candidates.sort(key=lambda rect: (rect.area(), rect.left, rect.bottom))
    for rect in candidates[:MAX_NOTCH_CANDIDATES]:
        piece = db.Region(rect)
        if (piece - base).is_empty() or (piece & base).is_empty():
            continue
        merged = ((base + piece) & clip).merged()
        if any(pair.bbox().touches(window) for pair in merged.notch_check(space, False, db.Metrics.Euclidian).each()):
            continue
        if clear(rect):
            return rect
    return None


def _bridges(box):
    """The island's box grown out in one direction at a time, in grid steps up
    to BRIDGE, the shortest first."""
    for step in range(GRID, BRIDGE + 1, GRID):
        yield db.Box(box.left, box.bottom, box.right, box.top + step)
        yield db.Box(box.left, box.bottom - step, box.right, box.top)
        yield db.Box(box.left, box.bottom, box.right + step, box.top)
        yield db.Box(box.left - step, box.bottom, box.right, box.top)


def via_layers(via):
    """The two metal layers of a kit via, from its name (Via2_YX_s: Metal2 and Metal3)."""
    top = re.match(r"TopVia(\d)", via)
    if top:
        level = int(top.group(1))
        return ("Metal5", "TopMetal1") if level == 1 else ("TopMetal1", "TopMetal2")
    level = int(re.match(r"Via(\d)", via).group(1))
    return (f"Metal{level}", f"Metal{level + 1}")


def _buckets(points, layer):
    """Via points with a pad on the layer, by square of BUCKET DEF units."""
    buckets = {}
    for (x, y), vias in points.items():
        for via, net in vias:
            if layer in via_layers(via):
                buckets.setdefault((x // BUCKET, y // BUCKET), []).append((net, x, y))
                break
    return buckets


def _inside(buckets, box):
    """(net, x, y) of each via point inside the box."""
    for bx in range(box.left // BUCKET, box.right // BUCKET + 1):
        for by in range(box.bottom // BUCKET, box.top // BUCKET + 1):
            for net, x, y in buckets.get((bx, by), ()):
                if box.contains(db.Point(x, y)):
                    yield net, x, y


def_file = globals().get("def_file")
lef_arg = globals().get("lef_files")
layer_arg = globals().get("layers")
out_file = globals().get("output")
if None in (def_file, lef_arg, layer_arg, out_file):
    sys.exit("min_area: give def_file, lef_files, layers and output with -rd")
main()
