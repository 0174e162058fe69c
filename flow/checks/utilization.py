# Utilization check

import argparse
import os
import sys

import odb

TARGET = 52.0
LIMIT = float(os.environ.get("UTILIZATION_LIMIT") or 70.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database to measure")
    arguments = parser.parse_args()
    failures = []

    try:
        if not os.path.isfile(arguments.db):
            raise RuntimeError(f"no database at {arguments.db}")
        db = odb.dbDatabase.create()
        odb.read_db(db, arguments.db)
        block = db.getChip().getBlock()
        scale = block.getDbUnitsPerMicron()
        print(f"utilization: {arguments.db}")

        # Sum cells and macros, fillers left out
        cell_area = macro_area = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            size = master.getWidth() * master.getHeight() / scale ** 2
            if master.isBlock():
                macro_area += size
            elif master.getType() != "CORE_SPACER":
                cell_area += size
        if cell_area <= 0.0:
            raise RuntimeError("the database holds no standard cells")

        # Find the keep-out in the north-east corner of the core
        core = block.getCoreArea()
        keepout_area = 0.0
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            if box.xMax() < core.xMax() or box.yMax() < core.yMax():
                continue
            width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
            height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
            if width > 0 and height > 0:
                keepout_area = max(keepout_area, width * height / scale ** 2)
                print(f"utilization: keep-out blockage {box.xMin() / scale:.2f} {box.yMin() / scale:.2f} "
                      f"{box.xMax() / scale:.2f} {box.yMax() / scale:.2f} um")
        if keepout_area == 0.0:
            raise RuntimeError("no placement blockage in the north-east corner of the core")

        # Report against the floorplan's sizing figure
        core_area = core.dx() * core.dy() / scale ** 2
        utilization = 100.0 * (cell_area + macro_area) / (core_area - keepout_area)
        print(f"utilization: {'standard cells':<24} {cell_area:>14.0f} um2")
        print(f"utilization: {'macros':<24} {macro_area:>14.0f} um2")
        print(f"utilization: {'core':<24} {core_area:>14.0f} um2")
        print(f"utilization: {'keep-out in the core':<24} {keepout_area:>14.0f} um2")
        print(f"utilization: {utilization:.2f}%, sized for {TARGET:g}% at the floorplan, limit {LIMIT:g}%")
        if utilization > LIMIT:
            failures.append(f"utilization {utilization:.2f}% is over {LIMIT:g}%")
    except Exception as error:
        failures.append(f"check could not run: {error}")

    for failure in failures:
        print(f"utilization failure: {failure}")
    print("utilization: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
