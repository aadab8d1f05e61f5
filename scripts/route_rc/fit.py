# ==============================================================================
# fit.py : layer capacitance and resistance fitted to the extraction
# ==============================================================================

import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Clock, reset and tie nets reach the whole block
SKIPPED = {"clk", "rst_n", "tie_low", "tie_high"}


def fail(message):
    sys.exit(f"fit: {message}")


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every D_NET."""
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    units = set()
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*C_UNIT", "*R_UNIT"):
                units.add(" ".join(fields))
            elif re.fullmatch(r"\*\d+", fields[0]) and net is None and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                if fields[1] not in names:
                    fail(f"{path}: D_NET {fields[1]} is not in the name map")
                net = names[fields[1]]
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = None
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                net = None
            elif net is not None and section == "*RES":
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line: {line.strip()}")
                resistance[net] += float(fields[3])
    if units != {"*C_UNIT 1 PF", "*R_UNIT 1 OHM"}:
        fail(f"{path}: units {sorted(units)}, expected 1 PF and 1 OHM")
    return capacitance, resistance


def read_wires(path):
    """Via count and routed length (um) per layer of every routed net."""
    wires = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 2 or len(fields) % 2:
                fail(f"{path}: unparsed line: {line.strip()}")
            layers = fields[2::2]
            lengths = [float(length) for length in fields[3::2]]
            wires[fields[0]] = (int(fields[1]), dict(zip(layers, lengths)))
    return wires


def read_pin_caps(path):
    with open(path) as table:
        return {name: float(value) for name, value in (line.split() for line in table)}


def errors(predicted, measured):
    relative = np.abs(predicted - measured) / measured
    return np.median(relative) * 100, np.percentile(relative, 90) * 100


parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--wires", required=True)
parser.add_argument("--pin-caps", required=True)
parser.add_argument("--min-length", type=float, required=True)
parser.add_argument("--min-nets", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

capacitance, resistance = read_spef(args.spef)
wires = read_wires(args.wires)
pin_caps = read_pin_caps(args.pin_caps)

# Every routed net must be extracted and timed
unannotated = sorted(set(wires) - set(capacitance))
if unannotated:
    fail(f"{len(unannotated)} routed nets have no parasitics in {args.spef}: {' '.join(unannotated[:10])}")
untimed = sorted(set(wires) - set(pin_caps))
if untimed:
    fail(f"{len(untimed)} routed nets have no pin capacitance in {args.pin_caps}: {' '.join(untimed[:10])}")

# Long nets
nets = [net for net, (vias, lengths) in wires.items()
        if net not in SKIPPED and sum(lengths.values()) >= args.min_length]
if len(nets) < args.min_nets:
    fail(f"{len(nets)} nets of {args.min_length:.0f} um or more, at least {args.min_nets} needed")
lengths = np.array([[wires[net][1].get(layer, 0.0) for layer in LAYERS] for net in nets])
if np.linalg.matrix_rank(lengths) < len(LAYERS):
    fail("the long nets do not use every layer independently")

# Capacitance per layer. The SPEF is written with PIN_CAP NONE, so its
# totals are wire capacitance alone.
wire_caps = np.array([capacitance[net] for net in nets])
layer_caps = np.linalg.lstsq(lengths, wire_caps, rcond=None)[0]
if np.any(layer_caps <= 0):
    fail(f"capacitance fit not positive: {layer_caps}")
cap_median, cap_p90 = errors(lengths @ layer_caps, wire_caps)

# Resistance per layer and per via
counted = np.column_stack([lengths, [wires[net][0] for net in nets]])
net_resistance = np.array([resistance[net] for net in nets])
fitted = np.linalg.lstsq(counted, net_resistance, rcond=None)[0]
layer_ohms, via_ohms = fitted[:-1], fitted[-1]
res_median, res_p90 = errors(counted @ fitted, net_resistance)


def short(value):
    mantissa, exponent = f"{value:.3e}".split("e")
    return f"{mantissa}e{int(exponent)}"


table = [f"# {len(nets)} nets of {args.min_length:.0f} um or more",
         f"# capacitance error: median {cap_median:.1f}%, 90th percentile {cap_p90:.1f}%",
         f"# resistance error:  median {res_median:.1f}%, 90th percentile {res_p90:.1f}%",
         "",
         "#   layer    capacitance   resistance",
         "#            pF/um         kohm/um",
         "set fitted_rc {"]
for layer, cap, ohms in zip(LAYERS, layer_caps, layer_ohms):
    table.append(f"    {layer:<8} {short(cap):<13} {ohms:.3f}e-3")
table += ["}", f"set via_resistance {via_ohms:.1f}e-3"]
with open(args.out, "w") as out:
    out.write("\n".join(table) + "\n")
print("\n".join(table))
