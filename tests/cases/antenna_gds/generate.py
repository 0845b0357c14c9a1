#!/usr/bin/env python3
"""Write the four layouts of the GDS antenna check's test (generated here).

Each holds one transistor gate of 0.4 um2 (GatPoly over Activ) whose poly
runs onto the field, where a contact joins it to Metal1 (0.3 um2) and a Via1
to a Metal2 plate 20 um wide. In bad.gds the plate is 200 um2: a ratio of
500.8 on Metal2, over the limit of 200, and the check must fail. good.gds is
the same with a contacted active area of 1 um2 (a diode) joined to the
gate's Metal1, so that the strict deck counts no ratio from Metal1 up, and
the check must pass. stand.gds has no diode and a plate of 83.7 um2, a ratio
of 210.0, which stands under the allowance of 220: the check must pass and
list it. over.gds has a plate of 91.7 um2, a ratio of 230.0, and must fail. Layers are the kit's GDS numbers: Activ
1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0, Via1 19/0.
    generate.py OUT_DIR
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def write(path, diode, plate_height=10.0):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # Gate: 0.4 um of poly across 1 um of active
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.8, -0.3, 1.2, 2.0)
    # Poly contact on the field, Metal1, Via1 and the Metal2 plate
    box(top, layout, CONT, 0.92, 1.6, 1.08, 1.76)
    box(top, layout, METAL1, 0.7, 1.45, 1.3, 1.95)
    box(top, layout, VIA1, 0.905, 1.605, 1.095, 1.795)
    box(top, layout, METAL2, 0.0, 1.4, 20.0, 1.4 + plate_height)
    if diode:
        # Contacted active of 1 um2, joined to the gate's Metal1
        box(top, layout, ACTIV, 4.0, 1.2, 5.0, 2.2)
        box(top, layout, CONT, 4.42, 1.62, 4.58, 1.78)
        box(top, layout, METAL1, 0.7, 1.45, 5.0, 1.95)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    os.makedirs(sys.argv[1], exist_ok=True)
    write(os.path.join(sys.argv[1], "good.gds"), True)
    write(os.path.join(sys.argv[1], "bad.gds"), False)
    write(os.path.join(sys.argv[1], "stand.gds"), False, 4.185)
    write(os.path.join(sys.argv[1], "over.gds"), False, 4.585)


if __name__ == "__main__":
    main()
