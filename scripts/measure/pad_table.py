# ============================================================================
# pad_table.py : bond and pad table with pad ring rules
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

database.in_openroad(__file__)

# ----------------------------------------------------------------------------
# Pad ring of the specification
# ----------------------------------------------------------------------------

SOUTH_ORDER = ([f"smp_data[{bit}]" for bit in range(15)] + ["smp_clk", "smp_sync"]
               + [f"smp_data[{bit}]" for bit in range(15, 30)])

COUNTS = {"signal": 45, "core supply": 24, "I/O supply": 12}

# Supply pads carry no signal port, so each is named by the net on its own
# supply pin.
SUPPLY_PADS = {
    "sg13g2_IOPadVdd":   ("vdd", "core supply"),
    "sg13g2_IOPadVss":   ("vss", "core supply"),
    "sg13g2_IOPadIOVdd": ("iovdd", "I/O supply"),
    "sg13g2_IOPadIOVss": ("iovss", "I/O supply"),
}
SIGNAL_PIN = "pad"

# A bond pad sits just outside its pad cell, which is 180 um deep.
BOND_REACH_UM = 250.0
EDGES = ("south", "east", "north", "west")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def nearest_edge(die, point):
    x, y = point
    distances = {
        "south": y - die.yMin(),
        "north": die.yMax() - y,
        "west":  x - die.xMin(),
        "east":  die.xMax() - x,
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", default="build/measure/pad_table.csv")
    options = parser.parse_args()

    block = database.load_block(options.odb, options.def_file, options.lef)
    die = block.getDieArea()

    # Pads and bond pads
    pads = []
    bond_pads = []
    for instance in block.getInsts():
        kind = instance.getMaster().getType()
        if kind == "COVER":
            bond_pads.append(instance)
        elif kind.startswith("PAD") and kind != "PAD_SPACER":
            pads.append(instance)
    if not pads:
        raise database.CannotRun("the design holds no pad cells")

    problems = []
    rows = []
    claimed = {}
    for pad in pads:
        name = database.plain_name(pad.getName())
        master = pad.getMaster().getName()
        if not pad.isPlaced():
            raise database.CannotRun(f"pad {name} is not placed")

        if master in SUPPLY_PADS:
            pin_name, group = SUPPLY_PADS[master]
            pin = pad.findITerm(pin_name)
            net = pin.getNet() if pin else None
            if net is None:
                problems.append(f"supply pad {name} has no net on its {pin_name} pin")
                continue
            port = net.getName()
        else:
            group = "signal"
            pin = pad.findITerm(SIGNAL_PIN)
            if pin is None:
                raise database.CannotRun(f"pad {name} ({master}) has no {SIGNAL_PIN} pin")
            net = pin.getNet()
            ports = [term.getName() for term in net.getBTerms()] if net else []
            if len(ports) != 1:
                problems.append(f"signal pad {name} reaches {len(ports)} ports")
                continue
            port = ports[0]

        # The bond pad nearest to the pad cell is taken as its own.
        position = centre(pad.getBBox())
        if not bond_pads:
            problems.append(f"pad {name} has no bond pad")
            continue
        bond = min(bond_pads, key=lambda cover: sum(abs(a - b) for a, b in zip(centre(cover.getBBox()), position)))
        bond_name = database.plain_name(bond.getName())
        gap = sum(abs(a - b) for a, b in zip(centre(bond.getBBox()), position))
        if database.microns(block, gap) > BOND_REACH_UM:
            problems.append(f"pad {name} has no bond pad within {BOND_REACH_UM:g} um")
            continue
        if bond_name in claimed:
            problems.append(f"pads {claimed[bond_name]} and {name} share bond pad {bond_name}")
        claimed[bond_name] = name
        bond_x, bond_y = centre(bond.getBBox())
        edge = nearest_edge(die, position)
        along = position[0] if edge in ("south", "north") else position[1]
        rows.append([name, port, master, group, edge, along,
                     f"{database.microns(block, bond_x):.2f}", f"{database.microns(block, bond_y):.2f}"])

    # Order along each edge, west to east and south to north
    table = []
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row[4] == edge), key=lambda row: row[5])
        for order, row in enumerate(on_edge, start=1):
            table.append(row[:4] + [edge, order] + row[6:])

    header = ["pad", "port_or_net", "cell", "group", "edge", "order", "bond_x_um", "bond_y_um"]
    print(f"Bond and pad table, {len(table)} pads, order west to east and south to north")
    database.print_table(header, table)

    # Ring rules
    south = [row[1] for row in table if row[4] == "south"]
    if south != SOUTH_ORDER:
        first = next((index for index, pair in enumerate(zip(south, SOUTH_ORDER)) if pair[0] != pair[1]),
                     min(len(south), len(SOUTH_ORDER)))
        found = south[first] if first < len(south) else "nothing"
        wanted = SOUTH_ORDER[first] if first < len(SOUTH_ORDER) else "nothing"
        problems.append(f"south row position {first + 1} holds {found}, the specification places {wanted} there")
    for group, wanted in COUNTS.items():
        found = sum(1 for row in table if row[3] == group)
        if found != wanted:
            problems.append(f"{found} {group} pads, the specification gives {wanted}")

    print()
    print("group         pads  wanted")
    for group, wanted in COUNTS.items():
        print(f"{group:<13} {sum(1 for row in table if row[3] == group):>4}  {wanted:>6}")
    for problem in problems:
        print(f"MISSED {problem}")
    print(f"pad ring: {'met' if not problems else 'missed'}")

    database.write_csv(options.out, header, table)
    return database.MISSED if problems else database.MET


database.run("pad_table", main)
