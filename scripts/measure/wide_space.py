# ============================================================================
# wide_space.py : space beside wide TopMetal2 lines (the kit's rule TM2.bR)
# ============================================================================

# The kit's rule TM2.bR asks 5 um between TopMetal2 lines where at least one
# of them is wider than 5 um and their parallel run is longer than 50 um. The
# kit's deck compares the layer with its own wide part, and on KLayout 0.30.8
# that comparison finds no pair even between two separate 10 um lines 4 um
# apart, since each edge coincides with the other layer's copy of its line.
# This check measures the space within the layer instead: every pair of
# facing edges closer than the space, with a projected run longer than the
# run length, where one of the two edges bounds a wide line over more than
# the run length.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

try:
    import klayout.db as db
except ImportError:
    print("wide_space: cannot run: the Python in use has no klayout module; use $PYTHON_EXE")
    sys.exit(database.CANNOT_RUN)


def read_region(options):
    """The layer's shapes, flat and merged, and the top cell's name."""
    layer, datatype = (int(part) for part in options.layer.split("/"))
    layout = db.Layout()
    if options.boxes:
        # A list of boxes in um, one "x0 y0 x1 y1" a line, for bad inputs
        database.need_file(options.boxes, "box list")
        layout.dbu = 0.001
        top = layout.create_cell("boxes")
        index = layout.layer(layer, datatype)
        with open(options.boxes) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if len(words) != 4:
                    raise database.CannotRun(f"{options.boxes} line {number} is not understood")
                top.shapes(index).insert(db.DBox(*(float(word) for word in words)))
    else:
        database.need_file(options.gds, "GDS")
        layout.read(options.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise database.CannotRun(f"{options.gds} has {len(tops)} top cells, not 1")
        top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise database.CannotRun(f"no layer {options.layer} in the input")
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        raise database.CannotRun(f"layer {options.layer} holds no shape")
    return layout, top.name, region


def coincident_length(edge, boundary):
    """Length of the part of the edge that lies on the boundary edges."""
    return sum(part.length() for part in (db.Edges([edge]) & boundary).each())


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--boxes")
    parser.add_argument("--layer", default="134/0")
    parser.add_argument("--rule", default="TM2.bR")
    parser.add_argument("--width", type=float, default=5.0, help="a wide line is wider than this (um)")
    parser.add_argument("--space", type=float, default=5.0, help="the least space beside a wide line (um)")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run beyond which the rule holds (um)")
    parser.add_argument("--out", default="build/measure/wide_space.csv")
    options = parser.parse_args()

    layout, top, region = read_region(options)
    dbu = layout.dbu
    half = round(options.width / 2 / dbu)
    space = round(options.space / dbu)
    run = round(options.run / dbu)

    # The kit keeps the parts of the layer that an opening by half the width
    # leaves, so a wide line is one wider than the width.
    wide = region.sized(-half).sized(half)
    boundary = wide.edges()
    pairs = region.space_check(space, False, db.Metrics.Projection, None, run + 1, None)

    found = []
    for pair in pairs.each():
        if max(coincident_length(pair.first, boundary), coincident_length(pair.second, boundary)) <= run:
            continue
        box = pair.bbox()
        gap = pair.distance() * dbu
        found.append((box.center().x * dbu, box.center().y * dbu, gap,
                      min(pair.first.length(), pair.second.length()) * dbu))

    # Table
    source_name = options.gds or options.boxes
    print(f"{options.rule} on {options.layer} of {top} in {source_name}: space under {options.space:.2f} um "
          f"beside lines wider than {options.width:.2f} um over runs longer than {options.run:.2f} um")
    print(f"wide parts: {wide.count()}, edge pairs closer than the space with a long run: {pairs.count()}")
    for x, y, gap, length in sorted(found)[:20]:
        print(f"MISSED {options.rule} at ({x:.2f}, {y:.2f}): {gap:.2f} um over {length:.2f} um")
    verdict = "missed" if found else "met"
    print(f"{options.rule}: {len(found)} markers: {verdict}")
    database.write_csv(options.out, ["x_um", "y_um", "space_um", "run_um"],
                       [[f"{x:.2f}", f"{y:.2f}", f"{gap:.2f}", f"{length:.2f}"] for x, y, gap, length in found])
    return database.MISSED if found else database.MET


database.run("wide_space", main)
