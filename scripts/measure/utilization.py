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


def area_sums(block, source, placed_only):
    """Standard cell and macro area of one database."""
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
        area = database.microns(block, master.getWidth()) * database.microns(block, master.getHeight())
        if kind.startswith("BLOCK"):
            if not instance.isPlaced():
                unplaced.append(database.plain_name(instance.getName()))
                continue
            macro_area += area
            macro_count += 1
        elif kind.startswith("CORE"):
            if placed_only and not instance.isPlaced():
                unplaced.append(database.plain_name(instance.getName()))
                continue
            cell_area += area
            cell_count += 1
    if unplaced:
        raise database.CannotRun(f"{source}: {len(unplaced)} instances are not placed, for example {unplaced[0]}")
    if cell_count == 0:
        raise database.CannotRun(f"{source} holds no standard cells")
    return cell_count, cell_area, macro_count, macro_area


def core_area_of(block, source):
    core = block.getCoreArea()
    if core.area() == 0:
        raise database.CannotRun(f"{source} has no core area (no rows)")
    return database.microns(block, core.dx()), database.microns(block, core.dy())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--floorplan", action="store_true",
                        help="the database is the floorplan, whose standard cells are not yet placed")
    parser.add_argument("--beside", nargs="*", default=[], metavar="LABEL=ODB",
                        help="later stages whose figures are reported but not judged")
    parser.add_argument("--band", nargs=2, type=float, default=(50.0, 54.0), metavar=("LOW", "HIGH"))
    parser.add_argument("--out", default="build/measure/utilization.csv")
    options = parser.parse_args()

    block = database.load_block(options.odb, options.def_file, options.lef)
    source = os.path.basename(options.odb or options.def_file)
    width, height = core_area_of(block, source)
    core_area = width * height
    cell_count, cell_area, macro_count, macro_area = area_sums(block, source, not options.floorplan)

    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = options.band
    verdict = "met" if low <= utilization <= high else "missed"

    # Later stages
    beside = []
    for item in options.beside:
        label, _, path = item.partition("=")
        if not path:
            raise database.CannotRun(f"--beside wants LABEL=ODB, not {item}")
        later = database.load_block(path)
        later_width, later_height = core_area_of(later, path)
        if (later_width, later_height) != (width, height):
            raise database.CannotRun(f"{path} has another core than {source}")
        count, cells, _, macros = area_sums(later, os.path.basename(path), True)
        beside.append((label, count, cells, 100.0 * (cells + macros) / core_area))

    # Table
    header = ["item", "count", "area_um2", "share_pct"]
    rows = [
        ["standard cells", cell_count, f"{cell_area:.0f}", f"{100 * cell_area / core_area:.2f}"],
        ["macros", macro_count, f"{macro_area:.0f}", f"{100 * macro_area / core_area:.2f}"],
        ["core", "", f"{core_area:.0f}", "100.00"],
    ]
    print(f"Utilization of {source}, core {width:.2f} x {height:.2f} um")
    database.print_table(header, rows)
    print(f"utilization {utilization:.2f} % against {low:g} to {high:g} %: {verdict}")
    for label, count, cells, figure in beside:
        print(f"  {label}: {figure:.2f} % ({count} standard cells, {cells:.0f} um2), not judged")

    database.write_csv(options.out, header + ["utilization_pct", "band", "verdict"],
                       [row + [f"{utilization:.2f}", f"{low:g}-{high:g}", verdict] for row in rows]
                       + [[label, count, f"{cells:.0f}", "", f"{figure:.2f}", "", "not judged"]
                          for label, count, cells, figure in beside])
    return database.MET if verdict == "met" else database.MISSED


database.run("utilization", main)
