# ============================================================================
# top_layer.py : signal and clock wiring above the top routing layer
# ============================================================================

# Sign-off counts the bond pads, whose pins lie on TopMetal2 only, as nets
# above the top layer. This check reads the routed wires of every regular
# net in the final DEF instead, and lists the ports apart.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

SEGMENT = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
VIA = re.compile(r"\)\s+([A-Za-z_]\S*)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--above", nargs="+", default=["TopMetal1", "TopMetal2"])
    parser.add_argument("--via-pattern", default="TopVia")
    parser.add_argument("--out", default="build/measure/top_layer.csv")
    options = parser.parse_args()

    database.need_file(options.def_file, "DEF")
    above = set(options.above)
    nets = 0
    routed = 0
    offending = {}
    port_layers = {}
    section = None
    statement = []
    with open(options.def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name_match = re.match(r"\s*-\s+(\S+)", text)
            if not name_match:
                continue
            name = name_match.group(1)
            if section == "PINS":
                for layer in re.findall(r"\+\s+LAYER\s+(\S+)", text):
                    port_layers[layer] = port_layers.get(layer, 0) + 1
                continue
            nets += 1
            layers = SEGMENT.findall(text)
            if layers:
                routed += 1
            vias = VIA.findall(text)
            bad = sorted(set(layer for layer in layers if layer in above)
                         | set(via for via in vias if options.via_pattern in via))
            if bad:
                offending[name] = bad
    if nets == 0:
        raise database.CannotRun(f"no NETS section in {options.def_file}")
    if routed == 0:
        raise database.CannotRun(f"no routed wire in {options.def_file}")

    # Table
    print(f"Regular nets in {os.path.basename(options.def_file)}: {nets}, routed {routed}")
    print("ports by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(port_layers.items())))
    for name, layers in sorted(offending.items())[:20]:
        print(f"MISSED {name} has wiring on {' '.join(layers)}")
    verdict = "missed" if offending else "met"
    print(f"nets with wiring on {' or '.join(sorted(above))}: {len(offending)}: {verdict}")
    database.write_csv(options.out, ["net", "layers"],
                       [[name, " ".join(layers)] for name, layers in sorted(offending.items())])
    return database.MISSED if offending else database.MET


database.run("top_layer", main)
