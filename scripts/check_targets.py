# ============================================================================
# check_targets.py : placed floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

# The database module exists only inside OpenROAD's own interpreter.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_BAND = (50.0, 54.0)
ROUTING_TOP_LAYER = "Metal5"
GRID_LAYERS = ("TopMetal1", "TopMetal2")
SUPPLY_NETS = ("VDD", "VSS")
SCAN_CHAINS = 4

BANK_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
REPORT_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BANK_COUNT = 8
REPORT_COUNT = 2

SOUTH_ORDER = ([f"smp_data_{bit}" for bit in range(15)] + ["smp_clk", "smp_sync"]
               + [f"smp_data_{bit}" for bit in range(15, 30)])
NORTH_ORDER = ["rst_n", "core_clk", "irq", "spi_cs_n", "spi_sclk", "spi_mosi", "spi_miso"]
WEST_SIGNALS = ["test_mode", "scan_en", "scan_out_0"]
EAST_SIGNALS = ["scan_out_1", "scan_out_2", "scan_out_3"]

# A 4 mA pad would miss the IRQ budget into the 10 pF board load.
OUTPUT_PADS = ["irq", "spi_miso", "scan_out_0", "scan_out_1", "scan_out_2", "scan_out_3"]
OUTPUT_MASTERS = ("sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")

SUPPLY_MASTERS = {
    "vdd":   "sg13g2_IOPadVdd",
    "vss":   "sg13g2_IOPadVss",
    "iovdd": "sg13g2_IOPadIOVdd",
    "iovss": "sg13g2_IOPadIOVss",
}
SUPPLY_COUNTS = {
    "north": {"vdd": 6, "vss": 6, "iovdd": 2, "iovss": 2},
    "west":  {"vdd": 3, "vss": 3, "iovdd": 2, "iovss": 2},
    "east":  {"vdd": 3, "vss": 3, "iovdd": 2, "iovss": 2},
    "south": {"vdd": 0, "vss": 0, "iovdd": 0, "iovss": 0},
}
EDGE_LETTERS = {"n": "north", "e": "east", "w": "west", "s": "south"}

# A macro keep-out counts when it clears at least two rows on every side.
KEEPOUT_UM = 7.56

# Signal pads of the north edge count as centred when the middle of their
# group lies within this share of the die width from the die centre.
CENTRE_SHARE = 0.10

# ORFS reads the platform's settings after the design's.
PLATFORM_CONFIG = "$FLOW_HOME/platforms/ihp-sg13g2/config.mk"

KIT_LEFS = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
    f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{BANK_MASTER}.lef",
    f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{REPORT_MASTER}.lef",
]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(paths):
    """Plain make assignments, read in make's order; a name assigned under a conditional is unreadable."""
    values, conditional = {}, set()
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"settings file {path} not found")
        depth = 0
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            if re.match(r"(ifeq|ifneq|ifdef|ifndef)\b", line):
                depth += 1
                continue
            if line == "endif":
                depth -= 1
                continue
            found = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([?:+]?=)\s*(.*)$", line)
            if not found:
                continue
            name, operator, value = found.groups()
            if depth:
                conditional.add(name)
            value = re.sub(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]",
                           lambda one: values.get(one[1], os.environ.get(one[1], one[0])), value)
            if operator == "+=":
                values[name] = f"{values.get(name, '')} {value}".strip()
            elif operator == "?=":
                values.setdefault(name, value)
            else:
                values[name] = value
    return values, conditional


def setting(settings, name):
    values, conditional = settings
    if name in conditional:
        raise Unreadable(f"setting {name} is assigned under a make conditional")
    if name not in values or not values[name]:
        raise Unreadable(f"setting {name} is not in the flow's settings")
    if "$" in values[name]:
        raise Unreadable(f"setting {name} = {values[name]} could not be expanded")
    return values[name]


def read_design(path):
    if not os.path.isfile(path):
        raise Unreadable(f"database {path} not found")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    elif path.endswith(".def"):
        for lef in KIT_LEFS:
            lef = os.path.expandvars(lef)
            if not os.path.isfile(lef):
                raise Unreadable(f"kit LEF {lef} not found")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        raise Unreadable(f"{path} is neither an .odb nor a .def")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no design")
    if not chip.getBlock().getRows():
        raise Unreadable(f"{path} has no placement rows")
    return chip.getBlock()


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def nearest_edge(die, box):
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west":  box.xMin() - die.xMin(),
        "east":  die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 0 and height > 0


def corners_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core area, in percent.
def utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        raise Unreadable("the core area is empty")
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or (master.isCore() and not master.isFiller()):
            used += master.getWidth() * master.getHeight()
    return 100.0 * used / core_area


# The band holds the starting utilization, which the specification measures
# at the floorplan, before timing repair adds buffers and resizes cells. The
# placed figure is reported beside it.
def check_utilization(floorplan, misses):
    percent = utilization(floorplan)
    low, high = UTILIZATION_BAND
    if not low <= percent <= high:
        misses.append(f"utilization: {percent:.2f}% of the core at the floorplan, outside {low:g} to {high:g}%")
    return percent


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def macro_index(name, group):
    found = re.search(rf"{group}\\?\[(\d+)\\?\]", name)
    return int(found[1]) if found else None


def pin_side(inst):
    """The edge of the instance that its signal pins lie on."""
    box = inst.getBBox()
    sides = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        side = nearest_edge(box, pin)
        sides[side] = sides.get(side, 0) + 1
    return max(sides, key=sides.get) if sides else None


def find_macros(block, master_name, group, count, misses):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        index = macro_index(inst.getName(), group)
        if index is None or index in found:
            misses.append(f"macros: {inst.getName()} has no index of its own under {group}")
            continue
        found[index] = inst
    missing = [index for index in range(count) if index not in found]
    if missing:
        misses.append(f"macros: {master_name} {group}{missing} not found")
    return found


def check_keepout(block, inst, misses):
    """Rows within the keep-out of a macro must lie under hard blockages or the instance halo."""
    units = block.getDbUnitsPerMicron()
    reach = int(round(KEEPOUT_UM * units))
    own = inst.getHalo()
    if own is not None and min(own.xMin(), own.yMin(), own.xMax(), own.yMax()) >= reach:
        return
    box = inst.getBBox()
    band = (box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
    hard = [corners_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    for row in block.getRows():
        row_box = corners_of(row.getBBox())
        if not overlap(row_box, band):
            continue
        low, high = max(row_box[0], band[0]), min(row_box[2], band[2])
        # The placer blocks every site of a row that a blockage overlaps at all.
        spans = sorted((cover[0], cover[2]) for cover in hard if cover[1] < row_box[3] and cover[3] > row_box[1])
        for left, right in spans:
            if left <= low < right:
                low = right
        if low < high:
            misses.append(f"keep-out: row {row.getName()} comes within {KEEPOUT_UM:g} um of {inst.getName()} "
                          f"at x {microns(block, low):.2f} um")
            return


def check_macros(block, misses):
    banks = find_macros(block, BANK_MASTER, "g_bank", BANK_COUNT, misses)
    reports = find_macros(block, REPORT_MASTER, "g_report", REPORT_COUNT, misses)

    expected = {}
    for index, inst in banks.items():
        expected[inst] = ("MX", "north") if index < 4 else ("R0", "south")
    for inst in reports.values():
        expected[inst] = ("R0", "south")
    for inst, (orientation, side) in expected.items():
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            misses.append(f"macros: {inst.getName()} is not placed")
            continue
        if inst.getOrient() != orientation:
            misses.append(f"orientation: {inst.getName()} is {inst.getOrient()}, not {orientation}")
        facing = pin_side(inst)
        if facing != side:
            misses.append(f"orientation: pins of {inst.getName()} face {facing}, not {side}")
        check_keepout(block, inst, misses)

    for low, high, row in ((0, 4, "south"), (4, 8, "north")):
        members = [banks[index] for index in range(low, high) if index in banks]
        xs = [centre(inst.getBBox())[0] for inst in members]
        if xs != sorted(xs):
            misses.append(f"bank rows: the {row} row is not ordered west to east")
    south = [centre(banks[index].getBBox())[1] for index in range(0, 4) if index in banks]
    north = [centre(banks[index].getBBox())[1] for index in range(4, 8) if index in banks]
    report = [centre(inst.getBBox())[1] for inst in reports.values()]
    if south and north and max(south) >= min(north):
        misses.append("bank rows: bank0 to bank3 are not south of bank4 to bank7")
    if north and report and min(report) <= max(north):
        misses.append("report memories: not north of the north bank row")


# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

def check_pads(block, misses):
    die = block.getDieArea()
    pads = {}
    for inst in block.getInsts():
        if inst.getMaster().isPad() and inst.getName().startswith("u_pad_"):
            pads[inst.getName()[len("u_pad_"):]] = inst
    if not pads:
        misses.append("pads: no u_pad_* instance found")
        return

    edges = {name: nearest_edge(die, inst.getBBox()) for name, inst in pads.items()}
    signals = {"south": SOUTH_ORDER, "north": NORTH_ORDER, "west": WEST_SIGNALS, "east": EAST_SIGNALS}
    for edge, names in signals.items():
        for name in names:
            if name not in pads:
                misses.append(f"pads: u_pad_{name} not found")
            elif edges[name] != edge:
                misses.append(f"pads: u_pad_{name} is on the {edges[name]} edge, not {edge}")

    for name in OUTPUT_PADS:
        if name in pads and pads[name].getMaster().getName() not in OUTPUT_MASTERS:
            misses.append(f"pads: u_pad_{name} is a {pads[name].getMaster().getName()}, not a 16 mA or 30 mA output pad")

    counts = {edge: {kind: 0 for kind in SUPPLY_MASTERS} for edge in SUPPLY_COUNTS}
    for name, inst in pads.items():
        found = re.fullmatch(r"(vdd|vss|iovdd|iovss)_([news])(\d+)", name)
        if not found:
            continue
        kind, letter = found[1], found[2]
        if inst.getMaster().getName() != SUPPLY_MASTERS[kind]:
            misses.append(f"pads: u_pad_{name} is a {inst.getMaster().getName()}, not {SUPPLY_MASTERS[kind]}")
        if EDGE_LETTERS[letter] != edges[name]:
            misses.append(f"pads: u_pad_{name} is on the {edges[name]} edge")
        counts[edges[name]][kind] += 1
    for edge, wanted in SUPPLY_COUNTS.items():
        for kind, number in wanted.items():
            if counts[edge][kind] != number:
                misses.append(f"pads: {counts[edge][kind]} {kind} pads on the {edge} edge, not {number}")

    def order(edge, names):
        present = [name for name in names if name in pads and edges[name] == edge]
        return sorted(present, key=lambda name: centre(pads[name].getBBox())[0])

    south = order("south", SOUTH_ORDER)
    if south != [name for name in SOUTH_ORDER if name in south]:
        misses.append("pads: the south row is not smp_data[0..14], smp_clk, smp_sync, smp_data[15..29] from west to east")
    others_south = [name for name, edge in edges.items() if edge == "south" and name not in SOUTH_ORDER]
    if others_south:
        misses.append(f"pads: the south edge also holds {', '.join(sorted(others_south))}")

    north = order("north", NORTH_ORDER)
    if north != [name for name in NORTH_ORDER if name in north]:
        misses.append(f"pads: the north signal pads run {', '.join(north)} from west to east")
    if north:
        left = centre(pads[north[0]].getBBox())[0]
        right = centre(pads[north[-1]].getBBox())[0]
        middle = (die.xMin() + die.xMax()) / 2
        if abs((left + right) / 2 - middle) > CENTRE_SHARE * die.dx():
            misses.append(f"pads: the north signal pads are centred {microns(block, (left + right) / 2 - middle):.0f} um off the die centre")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def is_scan_flop(master):
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def is_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


def passes_on(inst):
    """Buffers, delay cells and lockup latches pass the scan data on unchanged."""
    name = inst.getMaster().getName()
    return re.match(r"sg13g2_(buf|dlygate|dly|dllrq|dlhq|dlhrq|dllr)", name) is not None


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def scan_sinks(net, depth=0):
    """Scan flops whose SCD the net reaches through pass-on cells."""
    flops = []
    for iterm in net.getITerms():
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if not iterm.isInputSignal():
            continue
        if is_scan_flop(inst.getMaster()) and pin == "SCD":
            flops.append(inst)
        elif passes_on(inst) and depth < 8 and pin in ("A", "D"):
            for onward in outputs(inst):
                flops += scan_sinks(onward, depth + 1)
    return flops


def tail_flops(net, scan_enable, depth=0):
    """Flops that drive the net through at most three cells, the scan enable aside."""
    found = set()
    if net is None or net in scan_enable or depth > 3:
        return found
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst.getMaster()):
            found.add(inst)
            continue
        for other in inst.getITerms():
            if other.isInputSignal() and other.getNet() is not None:
                found |= tail_flops(other.getNet(), scan_enable, depth + 1)
    return found


def scan_enable_nets(block):
    """The scan_en pad's net and every net that buffers copy it to."""
    pad = block.findInst("u_pad_scan_en")
    if pad is None:
        return set()
    waiting = outputs(pad)
    found = set()
    while waiting:
        net = waiting.pop()
        if net in found:
            continue
        found.add(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal() and passes_on(iterm.getInst()):
                waiting += outputs(iterm.getInst())
    return found


def check_scan(block, misses):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst for inst in flops if not is_scan_flop(inst.getMaster())]
    if plain:
        misses.append(f"scan: {len(plain)} flops are not scan flops, for example {plain[0].getName()}")
    scan_enable = scan_enable_nets(block)
    if not scan_enable:
        misses.append("scan: u_pad_scan_en not found")

    on_chain, lengths = set(), {}
    for chain in range(SCAN_CHAINS):
        head_pad = block.findInst(f"u_pad_smp_data_{chain}")
        tail_pad = block.findInst(f"u_pad_scan_out_{chain}")
        if head_pad is None or tail_pad is None:
            misses.append(f"scan: chain {chain} has no u_pad_smp_data_{chain} or u_pad_scan_out_{chain}")
            continue
        tail_term = tail_pad.findITerm("c2p")
        tails = tail_flops(tail_term.getNet() if tail_term else None, scan_enable)

        nets = outputs(head_pad)
        members, previous, broken = [], None, False
        while True:
            found = [sink for net in nets for sink in scan_sinks(net)]
            if len(found) > 1:
                misses.append(f"scan: chain {chain} forks after {previous.getName() if previous else 'its head'} "
                              f"into {found[0].getName()} and {found[1].getName()}")
                broken = True
                break
            if not found:
                break
            flop = found[0]
            if flop in on_chain or flop in members:
                misses.append(f"scan: chain {chain} reaches {flop.getName()} a second time")
                broken = True
                break
            if previous is not None and re.search(r"\.meta\b|\.meta\$", previous.getName()):
                data = flop.findITerm("D")
                if data is None or data.getNet() not in outputs(previous):
                    misses.append(f"scan: chain {chain} leaves synchronizer stage {previous.getName()} for {flop.getName()}, "
                                  "not for its second stage")
            members.append(flop)
            previous, nets = flop, outputs(flop)
        on_chain.update(members)
        lengths[chain] = len(members)
        if broken:
            continue
        if not members:
            misses.append(f"scan: chain {chain} has no scan flop after u_pad_smp_data_{chain}")
            continue
        if tails != {members[-1]}:
            misses.append(f"scan: chain {chain} ends at {members[-1].getName()}, which does not drive u_pad_scan_out_{chain}")
        if re.search(r"\.meta\b|\.meta\$", members[-1].getName()):
            misses.append(f"scan: chain {chain} ends on synchronizer first stage {members[-1].getName()}")

    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        spread = ", ".join(f"{chain}: {length}" for chain, length in sorted(lengths.items()))
        misses.append(f"scan: chains differ by more than one flop ({spread})")
    missed = [inst for inst in flops if is_scan_flop(inst.getMaster()) and inst not in on_chain]
    if missed:
        misses.append(f"scan: {len(missed)} scan flops are on no chain, for example {missed[0].getName()}")
    return lengths


# ----------------------------------------------------------------------------
# Routing layers and supply grid
# ----------------------------------------------------------------------------

def check_layers(block, settings, misses):
    top = setting(settings, "MAX_ROUTING_LAYER")
    if top != ROUTING_TOP_LAYER:
        misses.append(f"routing: MAX_ROUTING_LAYER is {top}, not {ROUTING_TOP_LAYER}")
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            misses.append(f"grid: net {name} not found")
            continue
        layers = set()
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getWireShapeType() == "STRIPE":
                    layers.add(shape.getTechLayer().getName())
        for layer in GRID_LAYERS:
            if layer not in layers:
                misses.append(f"grid: {name} has no stripes on {layer}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs")
    parser.add_argument("--floorplan", required=True,
                        help="database (.odb) or DEF of the floorplan, for the starting utilization")
    parser.add_argument("--config", action="append", default=[],
                        help="the flow's make settings, in the order make reads them (repeatable)")
    arguments = parser.parse_args()
    configs = (arguments.config or ["flow/config.mk"]) + [os.path.expandvars(PLATFORM_CONFIG)]

    misses = []
    try:
        settings = read_settings(configs)
        block = read_design(arguments.odb or arguments.def_file)
        starting = check_utilization(read_design(arguments.floorplan), misses)
        placed = utilization(block)
        check_macros(block, misses)
        check_pads(block, misses)
        lengths = check_scan(block, misses)
        check_layers(block, settings, misses)
    except Unreadable as error:
        print(f"check_targets: cannot check: {error}")
        return 2

    for miss in misses:
        print(f"MISS {miss}")
    chains = " ".join(str(lengths.get(chain, 0)) for chain in range(SCAN_CHAINS))
    print(f"check_targets: utilization {starting:.2f}% at the floorplan, {placed:.2f}% placed, "
          f"chains {chains}, {len(misses)} misses")
    return 1 if misses else 0


sys.exit(main())
