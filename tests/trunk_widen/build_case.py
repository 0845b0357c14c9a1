# Trunk widening case database
import os
import sys

import odb


def main(def_path, cell_lef, out_path):
    db = odb.dbDatabase.create()
    tech_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    odb.read_lef(db, tech_lef)
    odb.read_lef(db, cell_lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        print(f"build_case: FAIL no block from {def_path}")
        return 1
    odb.write_db(db, out_path)
    print(f"build_case: wrote {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
