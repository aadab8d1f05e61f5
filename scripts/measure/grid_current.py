# ============================================================================
# grid_current.py : supply grid current density against the LEF limits
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

database.in_openroad(__file__)

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0

# The solver joins a via to the nearest node on each layer, which can lie
# outside the via itself, so a via row is matched to a via within this reach.
VIA_REACH_UM = 10.0

GRID = ("grid", "via", "port")


# ----------------------------------------------------------------------------
# Limits from the technology LEF
# ----------------------------------------------------------------------------

# A routing layer's value is taken in mA per um of width and a cut layer's in
# mA per cut. LEF defines the cut value per square micron, but read so the
# kit's 0.4 for Via1 would allow 14 uA a cut, so the kit can only mean per cut.
def read_limits(path):
    text = re.sub(r"#[^\n]*", "", open(database.need_file(path, "technology LEF")).read())
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        statements = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if not statements:
            continue
        words = statements[0].split()
        if len(statements) != 1 or len(words) != 1 or not re.fullmatch(r"[0-9.eE+-]+", words[0]):
            raise database.CannotRun(f"{path}: layer {name}: DCCURRENTDENSITY is not a single value "
                                     "(width and cut-area tables are not read)")
        limits[name] = (kind.group(1), float(words[0]))
    if not limits:
        raise database.CannotRun(f"{path}: no DCCURRENTDENSITY found")
    return limits


# ----------------------------------------------------------------------------
# Shapes of one supply net
# ----------------------------------------------------------------------------

class Shapes:
    def __init__(self, block):
        self.scale = block.getDbUnitsPerMicron()
        self.bucket = int(BUCKET_UM * self.scale)
        self.metal = defaultdict(list)
        self.vias = defaultdict(list)

    def keys(self, layer, box):
        for column in range(box[0] // self.bucket, box[2] // self.bucket + 1):
            for row in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                yield (layer, column, row)

    def add_metal(self, layer, box, kind):
        for key in self.keys(layer, box):
            self.metal[key].append((box, kind))

    def add_via(self, cut, box, cuts):
        for key in self.keys(cut, box):
            self.vias[key].append((box, cuts))

    def point(self, x, y):
        return (round(x * self.scale), round(y * self.scale))

    def holding(self, layer, *points):
        key = (layer, points[0][0] // self.bucket, points[0][1] // self.bucket)
        return [(box, kind) for box, kind in self.metal.get(key, [])
                if all(box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1 for x, y in points)]

    def nearest_via(self, cut, middle):
        reach = int(VIA_REACH_UM * self.scale)
        best = None
        for key in self.keys(cut, (middle[0] - reach, middle[1] - reach, middle[0] + reach, middle[1] + reach)):
            for box, cuts in self.vias.get(key, []):
                dx = max(box[0] - middle[0], 0, middle[0] - box[2])
                dy = max(box[1] - middle[1], 0, middle[1] - box[3])
                distance = math.hypot(dx, dy)
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, box, cuts)
        return best


def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def net_shapes(block, net):
    shapes = Shapes(block)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                shapes.add_metal(box.getTechLayer().getName(), rectangle(box), "grid")
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = [part for part in via.getBoxes() if part.getTechLayer().getType() == "CUT"]
            if not cuts:
                raise database.CannotRun(f"via {via.getName()} on {net.getName()} has no cuts")
            shapes.add_via(cuts[0].getTechLayer().getName(), rectangle(box), len(cuts))
            for part in via.getBoxes():
                if part.getTechLayer().getType() == "ROUTING":
                    placed = (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                    shapes.add_metal(part.getTechLayer().getName(), placed, "via")
    for term in net.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes.add_metal(box.getTechLayer().getName(), rectangle(box), "port")
    for term in net.getITerms():
        master = term.getInst().getMaster()
        kind = "macro pin" if master.getType() == "BLOCK" else "pad pin" if master.getType().startswith("PAD") else "cell pin"
        for layer, box in term.getGeometries():
            shapes.add_metal(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), kind)
    return shapes


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------

def judge(path, block, tech, limits):
    net_name = os.path.basename(path).replace(".current.csv", "")
    net = block.findNet(net_name)
    if net is None:
        raise database.CannotRun(f"{path}: the design has no net {net_name}")
    shapes = net_shapes(block, net)
    scale = block.getDbUnitsPerMicron()

    worst = {}
    via_current = defaultdict(float)
    via_cuts = {}
    unmatched = []
    rows = 0
    with open(database.need_file(path, "current file"), newline="") as stream:
        reader = csv.reader(stream)
        if [field.strip() for field in next(reader, [])] != HEADER:
            raise database.CannotRun(f"{path}: line 1 is not the solver's header")
        for line, row in enumerate(reader, start=2):
            try:
                first, second = row[0].strip(), row[3].strip()
                start = shapes.point(float(row[1]), float(row[2]))
                end = shapes.point(float(row[4]), float(row[5]))
                current = abs(float(row[6]))
                if len(row) != 7 or not math.isfinite(current):
                    raise ValueError
            except (ValueError, IndexError):
                raise database.CannotRun(f"{path}: line {line} is not understood: {','.join(row)}")
            rows += 1
            if current == 0:
                continue

            if first == second:
                if first not in limits:
                    raise database.CannotRun(f"{path}: line {line}: layer {first} has no current limit")
                # A segment that joins two shapes, such as a cell pin and its
                # rail, is held to the narrower one. Pin shapes belong to the
                # cell, macro or pad library, so they are listed, not judged.
                holders = shapes.holding(first, start, end)
                ends = [holders] if holders else [shapes.holding(first, start), shapes.holding(first, end)]
                if not all(ends):
                    unmatched.append((current, line, row))
                    continue
                grid_ends = [[item for item in held if item[1] in GRID] for held in ends]
                if any(grid_ends):
                    ends = [held for held in grid_ends if held]
                width, kind = min(max((min(box[2] - box[0], box[3] - box[1]) / scale, kind) for box, kind in held)
                                  for held in ends)
                density = current * 1e3 / width
                ratio = density / limits[first][1]
                where = ((start[0] + end[0]) / 2 / scale, (start[1] + end[1]) / 2 / scale)
                key = (first, kind in GRID)
                if ratio > worst.get(key, (-1,))[0]:
                    worst[key] = (ratio, density, f"{width:.2f} um", kind, where)
                continue

            lower, upper = tech.findLayer(first), tech.findLayer(second)
            if lower is None or upper is None:
                raise database.CannotRun(f"{path}: line {line}: unknown layer")
            if lower.getRoutingLevel() > upper.getRoutingLevel():
                lower, upper = upper, lower
            cut = lower.getUpperLayer()
            if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != upper.getName():
                raise database.CannotRun(f"{path}: line {line}: {first} and {second} are not adjacent")
            middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
            found = shapes.nearest_via(cut.getName(), middle)
            if found is None:
                unmatched.append((current, line, row))
                continue
            _, box, cuts = found
            key = (cut.getName(), box)
            via_current[key] += current
            via_cuts[key] = cuts

    if rows == 0:
        raise database.CannotRun(f"{path}: no segments")
    if unmatched:
        current, line, row = max(unmatched)
        raise database.CannotRun(f"{path}: {len(unmatched)} segments with current lie on no shape of {net_name}, "
                                 f"the largest on line {line} ({','.join(row)})")

    # Whole current of each via array, shared evenly by its cuts
    for (cut, box), current in via_current.items():
        if cut not in limits:
            raise database.CannotRun(f"{path}: via layer {cut} has no current limit")
        cuts = via_cuts[(cut, box)]
        density = current * 1e3 / cuts
        ratio = density / limits[cut][1]
        where = ((box[0] + box[2]) / 2 / scale, (box[1] + box[3]) / 2 / scale)
        if ratio > worst.get((cut, True), (-1,))[0]:
            worst[(cut, True)] = (ratio, density, f"{cuts} cuts", "via", where)
    return net_name, rows, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", nargs="+", required=True, help="NET.current.csv files")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", default="build/measure/grid_current.csv")
    options = parser.parse_args()

    limits = read_limits(options.tech_lef)
    block = database.load_block(options.odb, options.def_file, options.lef)
    tech = block.getDataBase().getTech()

    header = ["net", "layer", "shape", "judged", "worst_density", "unit", "limit", "ratio", "at", "x_um", "y_um"]
    table = []
    for path in options.current:
        net_name, rows, worst = judge(path, block, tech, limits)
        print(f"{net_name}: {rows} segments and vias read from {path}")
        ordered = sorted(worst.items(), key=lambda item: (tech.findLayer(item[0][0]).getNumber(), not item[0][1]))
        for (layer, judged), (ratio, density, size, kind, where) in ordered:
            unit = "mA/um" if limits[layer][0] == "ROUTING" else "mA/cut"
            table.append([net_name, layer, kind, "yes" if judged else "no", f"{density:.4g}", unit,
                          f"{limits[layer][1]:g}", f"{ratio:.3f}", size, f"{where[0]:.2f}", f"{where[1]:.2f}"])
    judged = [row for row in table if row[3] == "yes"]
    if not judged:
        raise database.CannotRun("no grid current in any file")

    print("Worst current density per layer against the technology LEF limit")
    database.print_table(header, table)
    over = [row for row in judged if float(row[7]) > 1.0]
    for row in over:
        print(f"MISSED {row[0]} {row[1]} at ({row[9]}, {row[10]}): {row[4]} {row[5]} against {row[6]}")
    worst_row = max(judged, key=lambda row: float(row[7]))
    print(f"grid current: worst ratio {worst_row[7]} on {worst_row[0]} {worst_row[1]}: "
          f"{'missed' if over else 'met'}")

    database.write_csv(options.out, header, table)
    return database.MISSED if over else database.MET


database.run("grid_current", main)
