#!/usr/bin/env python3
# ==============================================================================
# harness.py : register list and enable-counting harness
# ==============================================================================

import argparse
import json
import os
import sys

from registers import NetlistError, registers


def pairs_of(found):
    pairs = {}
    for entry in found:
        if entry["enable"] is None:
            continue
        key = (entry["clock"], entry["clock_edge"], entry["enable"], entry["enable_polarity"])
        if key not in pairs:
            pairs[key] = (entry["clock_reference"], entry["enable_reference"])
    return pairs


def write_harness(path, bench, design, found):
    clocks = {}
    for entry in found:
        clocks.setdefault((entry["clock"], entry["clock_edge"]), entry["clock_reference"])
    pairs = pairs_of(found)
    clock_index = {key: index for index, key in enumerate(sorted(clocks))}
    pair_index = {key: index for index, key in enumerate(sorted(pairs))}
    prefix = f"{bench}.{design}."

    lines = [
        "// " + "=" * 76,
        "// gating_harness.sv : counts enabled clock edges on the workload",
        "// " + "=" * 76,
        "",
        "`timescale 1ns/1ps",
        "",
        "module gating_harness;",
        "",
        f"  lanyard_rx_tb {bench} ();",
        "",
        "  longint core_cycles = 0;",
        f"  longint clock_edges [{len(clocks)}];",
        f"  longint loads [{len(pairs)}];",
        "",
        "  initial begin",
        f"    for (int i = 0; i < {len(clocks)}; i++) clock_edges[i] = 0;",
        f"    for (int i = 0; i < {len(pairs)}; i++) loads[i] = 0;",
        "  end",
        "",
        f"  always @(posedge {bench}.core_clk) core_cycles++;",
    ]
    for key in sorted(clocks):
        name, edge = key
        lines += ["", f"  always @({edge} {prefix}{clocks[key]}) begin",
                  f"    clock_edges[{clock_index[key]}]++;"]
        for pair in sorted(pairs):
            if pair[:2] != key:
                continue
            enable = prefix + pairs[pair][1]
            lines.append(f"    if ({enable} == 1'b{pair[3]}) loads[{pair_index[pair]}]++;")
        lines.append("  end")

    lines += ["", "  // Counts", "  final begin", "    int file;", "    string path;",
              "    if (!$value$plusargs(\"gating_counts=%s\", path)) path = \"gating_counts.txt\";",
              "    file = $fopen(path, \"w\");",
              "    $fwrite(file, \"cycles %0d\\n\", core_cycles);"]
    for key in sorted(clocks):
        lines.append(f"    $fwrite(file, \"clock {key[0]} {key[1]} %0d\\n\", clock_edges[{clock_index[key]}]);")
    for pair in sorted(pairs):
        lines.append(f"    $fwrite(file, \"load {pair[0]} {pair[1]} {pair[2]} {pair[3]} %0d\\n\", "
                     f"loads[{pair_index[pair]}]);")
    lines += ["    $fclose(file);", "  end", "", "endmodule", ""]
    # Left alone when unchanged, so that the simulation is not built again
    text = "\n".join(lines)
    if not os.path.exists(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)
    return len(clocks), len(pairs)


def main():
    parser = argparse.ArgumentParser(description="Lists the registers and writes the counting harness.")
    parser.add_argument("--json", required=True, help="word-level netlist (Yosys JSON)")
    parser.add_argument("--rtlil", required=True, help="RTLIL of the register cells")
    parser.add_argument("--flops", required=True, help="enabled flops of the flow's synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True, help="register list to write (JSON)")
    parser.add_argument("--harness", required=True, help="harness to write (SystemVerilog)")
    parser.add_argument("--bench", default="bench", help="instance name of the testbench")
    parser.add_argument("--design", default="dut", help="instance name of the design in the testbench")
    args = parser.parse_args()

    try:
        found, memories = registers(args.json, args.rtlil, args.flops, args.top)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        sys.exit(f"harness: {error}")
    if not found:
        sys.exit(f"harness: no registers in {args.json}")

    with open(args.registers, "w") as handle:
        json.dump({"registers": found, "memories": memories}, handle, indent=1)
    clocks, pairs = write_harness(args.harness, args.bench, args.design, found)
    bits = sum(entry["bits"] for entry in found)
    enabled = [entry for entry in found if entry["enable"] is not None]
    print(f"harness: {len(found)} registers, {bits} bits; {len(enabled)} registers, "
          f"{sum(entry['bits'] for entry in enabled)} bits under an enable; "
          f"{clocks} clock nets, {pairs} clock and enable pairs; "
          f"{sum(entry['flow_bits'] for entry in enabled)} of those bits are flops after synthesis")


if __name__ == "__main__":
    main()
