# ============================================================================
# utilization.py : cell and macro area over the core area
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

database.in_openroad(__file__)

# Fill and decap cells are both CORE SPACER in the kit.
LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--band", nargs=2, type=float, default=(50.0, 54.0), metavar=("LOW", "HIGH"))
    parser.add_argument("--out", default="build/measure/utilization.csv")
    options = parser.parse_args()

    block = database.load_block(options.odb, options.def_file, options.lef)
    source = os.path.basename(options.odb or options.def_file)

    core = block.getCoreArea()
    if core.area() == 0:
        raise database.CannotRun(f"{source} has no core area (no rows)")
    core_area = database.microns(block, core.dx()) * database.microns(block, core.dy())

    # Area sums
    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    macro_count = 0
    unplaced = []
    for instance in block.getInsts():
        master = instance.getMaster()
        kind = master.getType()
        if kind.startswith(("PAD", "COVER")) or kind.startswith(LEFT_OUT):
            continue
        if not instance.isPlaced():
            unplaced.append(database.plain_name(instance.getName()))
            continue
        area = database.microns(block, master.getWidth()) * database.microns(block, master.getHeight())
        if kind.startswith("BLOCK"):
            macro_area += area
            macro_count += 1
        elif kind.startswith("CORE"):
            cell_area += area
            cell_count += 1
    if unplaced:
        raise database.CannotRun(f"{len(unplaced)} instances are not placed, for example {unplaced[0]}")
    if cell_count == 0:
        raise database.CannotRun(f"{source} holds no standard cells")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = options.band
    verdict = "met" if low <= utilization <= high else "missed"

    # Table
    header = ["item", "count", "area_um2", "share_pct"]
    rows = [
        ["standard cells", cell_count, f"{cell_area:.0f}", f"{100 * cell_area / core_area:.2f}"],
        ["macros", macro_count, f"{macro_area:.0f}", f"{100 * macro_area / core_area:.2f}"],
        ["core", "", f"{core_area:.0f}", "100.00"],
    ]
    print(f"Utilization of {source}, core {database.microns(block, core.dx()):.2f} x "
          f"{database.microns(block, core.dy()):.2f} um")
    database.print_table(header, rows)
    print(f"utilization {utilization:.2f} % against {low:g} to {high:g} %: {verdict}")

    database.write_csv(options.out, header + ["utilization_pct", "band", "verdict"],
                       [row + [f"{utilization:.2f}", f"{low:g}-{high:g}", verdict] for row in rows])
    return database.MET if verdict == "met" else database.MISSED


database.run("utilization", main)
