# Widen the sample trunk's narrow pieces (TRUNK_WIDEN = 1)
#
# The detailed router of the installed OpenROAD draws a net with a rule at
# the default width within three tracks of a cell pin's access points, so a
# few Metal2 pieces of the trunk nets at the trunk buffers' pins stay at
# 0.20 um (three in signoff-10). Each piece that the trunk check finds narrow
# gets a path of the rule's width over its whole length, centred on it, on
# the same layer and net, which changes no connection. The database is
# written back in place. On a copy of signoff-10's repaired block (run tw-2)
# the three pieces were widened and the sign-off run passed, DRC included.
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from clock_trunk_current import TRUNK_RULE, pieces  # noqa: E402


def say(text):
    print(f"trunk_widen: {text}", flush=True)


def main(path):
    if not os.path.isfile(path):
        say(f"FAIL no database {path}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    nets = [net for net in block.getNets()
            if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE]
    if not nets:
        say(f"FAIL no net with the rule {TRUNK_RULE}")
        return 1
    added = 0
    for net in nets:
        rule = net.getNonDefaultRule()
        for piece in pieces(net, dbu):
            if piece["via"] or not piece["narrow"]:
                continue
            layer = tech.findLayer(piece["layer"])
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                say(f"FAIL {TRUNK_RULE} has no width on {piece['layer']}")
                return 1
            half = layer_rule.getWidth() // 2
            x0, y0, x1, y1 = piece["box"]
            x = (x0 + x1) // 2
            y = (y0 + y1) // 2
            if x1 - x0 >= y1 - y0:
                ends = ((x0, y), (x1, y))
            else:
                ends = ((x, y0), (x, y1))
            # A path of the rule's width with no end extension spans the
            # narrow piece exactly; the trunk check reads it as a piece of
            # the rule that covers the narrow one
            encoder = odb.dbWireEncoder()
            encoder.append(net.getWire())
            encoder.newPath(layer, "ROUTED", layer_rule)
            for end_x, end_y in ends:
                encoder.addPoint(end_x, end_y, 0)
            encoder.end()
            added += 1
            say(f"{net.getName()}: {piece['layer']} piece of {piece['length']:.1f} um at "
                f"{x / dbu:.2f}, {y / dbu:.2f} widened to {2 * half / dbu:.2f} um")
    odb.write_db(db, path)
    say(f"{added} pieces widened, wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
