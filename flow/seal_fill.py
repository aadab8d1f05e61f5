# ==============================================================================
# seal_fill.py : seal ring and density fill on the GDS
# ==============================================================================

# Run by klayout -b -r with -rd layout, seal and output. Shapes go straight
# into the design's top cell, because sign-off holds every cell of the GDS to
# the database.

import klayout.db as db

layout_in = globals()["layout"]
seal_in = globals()["seal"]
output = globals()["output"]
die_width, die_height = (float(value) for value in globals()["die"].split())

design = db.Layout()
design.read(layout_in)
top = design.top_cell()
dbu = design.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return design.layer(number, datatype)


def drawn(number):
    """Shapes of one layer in the top cell and its via cells."""
    index = layer(number, 0)
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells("VIA_*")
    region = db.Region(shapes)
    region.insert(top.shapes(index))
    region.merged_semantics = False
    return region


# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

ring = db.Layout()
ring.read(seal_in)
ring_top = ring.top_cell()
ring_top.flatten(True)
if ring_top.bbox() != db.Box(0, 0, um(die_width), um(die_height)):
    raise SystemExit(f"seal ring {ring_top.bbox()} does not match the die")

# The ring's text labels are left out, since every label in the top cell
# is read as a port.
for index in ring.layer_indexes():
    info = ring.get_info(index)
    target = layer(info.layer, info.datatype)
    for shape in ring_top.shapes(index).each():
        if not shape.is_text():
            top.shapes(target).insert(shape)

edge_seal = db.Region(top.shapes(layer(39, 0))).merged()
frame = db.Region()
for polygon in edge_seal.each():
    for hole in range(polygon.holes()):
        frame.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if frame.is_empty():
    raise SystemExit("seal ring has no inner edge")
frame = frame.merged()
print(f"seal ring inner frame {frame.bbox()}")

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Active and poly fill keep clear of every placed cell, and metal fill of the
# macros, pads, pad fillers and corners, whose supply buses fill would join. Standard cells carry no metal above Metal1, whose rails
# leave no room for a fill square inside a row, so their outlines stand in
# for their Metal1 shapes.
cell_outlines = db.Region()
block_outlines = db.Region()
pad_outlines = db.Region()
filler_outlines = db.Region()
boundary = layer(189, 4)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    box = instance.bbox()
    cell_outlines.insert(box)
    if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        block_outlines.insert(box)
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pad_outlines.insert(box)
    if name.startswith("sg13g2_fill_"):
        outline = instance.cell.bbox_per_layer(boundary).transformed(instance.trans)
        filler_outlines.insert(outline.enlarged(0, -um(0.72)))
cell_outlines.merge()
block_outlines.merge()
pad_outlines.merge()
filler_outlines.merge()


def tiles(area, width, height, pitch_x, pitch_y, offset_y=0.0, clear_of=None, margin=0.0):
    box = area.bbox()
    candidates = db.Region()
    x0 = box.left - box.left % um(pitch_x)
    y0 = box.bottom - box.bottom % um(pitch_y) + um(offset_y)
    y = y0
    while y < box.top:
        x = x0
        while x < box.right:
            candidates.insert(db.Box(x, y, x + um(width), y + um(height)))
            x += um(pitch_x)
        y += um(pitch_y)
    candidates = candidates.inside(area)
    if clear_of is None:
        return candidates
    # A square is kept when it touches no drawn shape grown by the margin.
    # Growing and merging the shapes once is faster than growing each square.
    blocked = clear_of.sized(um(margin))
    blocked.merge()
    return candidates.not_interacting(blocked)


def insert(region, number, name):
    top.shapes(layer(number, 22)).insert(region)
    print(f"{name:10s} {region.count():8d} fill shapes, {region.area() * dbu * dbu / 1e6:8.3f} mm2")


# ------------------------------------------------------------------------------
# Active and poly fill
# ------------------------------------------------------------------------------

# Rows of 4 um active squares alternate with rows of 5 x 1.4 um poly bars, so
# that neither crosses the other. Device layers lie only inside cells and the
# seal ring, so the cell outlines and the ring's inner edge are their
# keep-out.
device_free = frame.sized(um(-1.5)) - cell_outlines.sized(um(1.5))
insert(tiles(device_free, 4.0, 4.0, 5.4, 7.4), 1, "Activ")
insert(tiles(device_free, 5.0, 1.4, 5.8, 7.4, offset_y=5.0), 5, "GatPoly")

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------

# Squares of 4 um go in first. Squares of 1 um then fill the gaps between
# the wires that the large ones leave in the core, where Metal2 and the
# 800 um windows of every layer fell short on the first GDS. KLayout packs
# them into each free polygon on its own grid, 0.45 um from drawn metal and
# 0.5 um from the fill before them, and at a pitch that keeps the kit's
# 0.42 um fill spacing. Metal2, whose wires leave the least room, takes no
# large squares but upright bars along its tracks, 2 and then 1 um wide and
# under the kit's 5 um limit on fill, before the squares. Metal3 and Metal4
# take bars along their tracks too, and their squares at the same pitch as
# Metal2's, since the 800 um windows of the core band between the bank rows
# fell short on both layers on the second freeze's GDS (runs/signoff-6).
# The layers with bars take a second pass of squares in what the first one
# leaves, since KLayout packs each polygon on one grid: Metal2's global
# density read 34.98% without it on release 1.3's GDS (runs/release-4).
def packed(free, width, height, pitch_x, pitch_y, number, name):
    template = design.create_cell("FILL_SHAPE")
    target = design.create_cell("FILL_PACKED")
    scratch = design.layer(255, 0)
    template.shapes(scratch).insert(db.Box(0, 0, um(width), um(height)))
    target.fill_region(free, template.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)),
                       None, None, db.Vector(0, 0), None, db.Box())
    # The region reads the packed cell lazily, so it is used before the
    # cell is deleted.
    shapes = db.Region(target.begin_shapes_rec(scratch))
    insert(shapes, number, name)
    left = free - shapes.sized(um(0.5))
    design.delete_cell(target.cell_index())
    design.delete_cell(template.cell_index())
    design.delete_layer(scratch)
    return left


def metal_fill(area, number, name, pitch=None, large=True, bars=None):
    drawn_metal = drawn(number)
    taken = drawn_metal.dup()
    if large:
        squares = tiles(area, 4.0, 4.0, 5.0, 5.0, clear_of=drawn_metal, margin=1.0)
        insert(squares, number, name)
        taken += squares
    if pitch is not None:
        free = area - taken.sized(um(0.45))
        if bars is not None:
            for width, length, width_pitch, length_pitch, label in (
                    (2.0, 4.8, 2.42, 5.22, " wide bars"),
                    (1.0, 4.8, 1.42, 5.22, " bars"),
                    (1.0, 3.0, 1.42, 3.42, " short bars")):
                if bars == "vertical":
                    free = packed(free, width, length, width_pitch, length_pitch, number, name + label)
                else:
                    free = packed(free, length, width, length_pitch, width_pitch, number, name + label)
        left = packed(free, 1.0, 1.0, pitch, pitch, number, name + " small")
        if bars is not None:
            packed(left, 1.0, 1.0, pitch, pitch, number, name + " small, second")


metal_free = frame - block_outlines.sized(um(2.0))
metal_fill(metal_free - cell_outlines.sized(um(1.0)), 8, "Metal1")

# Filler cells carry only their supply rails on Metal1, so small squares go
# between the rails too. Each filler outline is cut 0.72 um short of the row
# edges, on which the 0.44 um rails are centred, and a run of fillers keeps
# 0.5 um from the cells at its ends. The router's and the grid's Metal1 are
# drawn shapes.
rows_free = filler_outlines.sized(-um(0.5), 0) & metal_free
insert(tiles(rows_free, 1.2, 1.2, 1.7, 1.7, clear_of=drawn(8), margin=0.5), 8, "Metal1 rows")
metal_fill(metal_free, 10, "Metal2", 1.42, large=False, bars="vertical")
metal_fill(metal_free, 30, "Metal3", 1.42, bars="horizontal")
metal_fill(metal_free, 50, "Metal4", 1.42, bars="vertical")

# The SRAMs draw nothing on Metal5, so its fill also covers them, clear of
# the grid's straps across them. Without it, ten 800 um windows over the
# bank rows stayed under 25% (runs/signoff-3).
metal_fill(frame - pad_outlines.sized(um(2.0)), 67, "Metal5", 1.8)

# The bond pads' top metal reaches their outlines, and top-metal fill keeps
# 3 um from it, so the keep-out round the blocks is wider here.
top_metal_free = frame - block_outlines.sized(um(4.0))
for number, name in ((126, "TopMetal1"), (134, "TopMetal2")):
    insert(tiles(top_metal_free, 6.0, 6.0, 9.5, 9.5, clear_of=drawn(number), margin=3.5), number, name)

design.write(output)
print(f"wrote {output}")
