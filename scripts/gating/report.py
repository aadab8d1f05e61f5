#!/usr/bin/env python3
# ==============================================================================
# report.py : enable duty, predicted saving and gate selection
# ==============================================================================

import argparse
import csv
import json
import math
import os
import sys

import liberty

# ------------------------------------------------------------------------------
# Power model
# ------------------------------------------------------------------------------

VOLTAGE = 1.2
PERIOD_NS = 8.695
FREQUENCY = 1.0 / (PERIOD_NS * 1e-9)
SLEW_NS = 0.10
FLOP = "sg13g2_sdfrbpq_1"
LEAF = "sg13g2_buf_16"
GATE = "sg13g2_slgcp_1"
MUX = "sg13g2_mux2_1"
LEAF_FANOUT = 8
COPY_FANOUT = 4
COPY_NET_FF = 19.0
WORKLOAD_MW = 141.37
CLOCK_MW = 40.76
TARGET_MW = 7.0

# Rule
DOMAIN = "core_clk"
DUTY_LIMIT = 0.5
MARGIN = 1.0
NEARBY = ((0.25, 1.0), (0.75, 1.0), (0.5, 0.0), (0.5, 2.0), (0.5, 4.0))


class ReportError(Exception):
    pass


def idle_state(when):
    """Functional mode with D equal to Q, as in a register that holds."""
    return "!SCE" in when and ("D * RESET_B * !SCE * Q" in when or "!D * RESET_B * !SCE * !Q" in when)


def power_model(path):
    library = liberty.parse(path, {FLOP, LEAF, GATE, MUX})
    if library.attributes.get("voltage_unit") != "1V" or library.attributes.get("capacitive_load_unit") != ["1", "pf"]:
        raise ReportError(f"{path}: units are not 1 V and 1 pF, so tables are not in pJ")
    pf_to_ff = 1000.0
    square = VOLTAGE * VOLTAGE

    flop_pin = liberty.capacitance(library, FLOP, "CLK") * pf_to_ff
    flop_internal, flop_states = liberty.internal_energy(library, FLOP, "CLK", SLEW_NS, when=idle_state)
    if flop_states != 2:
        raise ReportError(f"{FLOP}/CLK: {flop_states} holding states found, 2 expected")
    wire = (COPY_NET_FF - COPY_FANOUT * flop_pin) / COPY_FANOUT
    if wire <= 0:
        raise ReportError(f"a copy net of {COPY_NET_FF} fF leaves no wire for {COPY_FANOUT} pins")
    leaf_load = LEAF_FANOUT * (flop_pin + wire)
    leaf_internal, _ = liberty.internal_energy(library, LEAF, "X", SLEW_NS, leaf_load / pf_to_ff, related="A")
    leaf_input = liberty.capacitance(library, LEAF, "A") * pf_to_ff
    gate_clock_pin = liberty.capacitance(library, GATE, "CLK") * pf_to_ff
    gate_clock_internal, _ = liberty.internal_energy(library, GATE, "CLK", SLEW_NS)
    gate_output_internal, _ = liberty.internal_energy(library, GATE, "GCLK", SLEW_NS,
                                                      COPY_NET_FF / pf_to_ff, related="CLK")

    # Energies in fJ a clock edge
    model = {
        "flop_pin_ff": flop_pin,
        "wire_ff": wire,
        "flop_internal_fj": flop_internal * pf_to_ff,
        "flop_net_fj": (flop_pin + wire) * square,
        "leaf_load_ff": leaf_load,
        "leaf_internal_fj": leaf_internal * pf_to_ff,
        "leaf_input_ff": leaf_input,
        "leaf_input_fj": leaf_input * square,
        "gate_clock_pin_ff": gate_clock_pin,
        "gate_clock_internal_fj": gate_clock_internal * pf_to_ff,
        "gate_clock_input_fj": gate_clock_pin * square,
        "gate_output_internal_fj": gate_output_internal * pf_to_ff,
        "gate_net_fj": COPY_NET_FF * square,
        "mux_area_um2": liberty.area(library, MUX),
        "gate_area_um2": liberty.area(library, GATE),
    }
    model["bit_switched_fj"] = model["flop_internal_fj"] + model["flop_net_fj"]
    model["bit_leaf_fj"] = (model["leaf_internal_fj"] + model["leaf_input_fj"]) / LEAF_FANOUT
    model["bit_fj"] = model["bit_switched_fj"] + model["bit_leaf_fj"]
    model["copy_edge_fj"] = model["gate_clock_internal_fj"] + model["gate_clock_input_fj"]
    return model


def saving_uw(model, bits, activity, duty):
    """Net saving of one gated enable with its copies, in uW."""
    copies = math.ceil(bits / COPY_FANOUT)
    gross = bits * ((activity - duty) * model["bit_switched_fj"] + activity * model["bit_leaf_fj"])
    cost = copies * (activity * model["copy_edge_fj"] + duty * model["gate_output_internal_fj"])
    return gross * FREQUENCY * 1e-9, cost * FREQUENCY * 1e-9, copies


def unbuffered_uw(model, bits, activity, duty):
    """The saving with no credit for the leaf buffers that the copies replace."""
    copies = math.ceil(bits / COPY_FANOUT)
    gross = bits * (activity - duty) * model["bit_switched_fj"]
    cost = copies * (activity * model["copy_edge_fj"] + duty * model["gate_output_internal_fj"])
    return (gross - cost) * FREQUENCY * 1e-9


def planned_uw(model, bits, activity, duty):
    """The same saving in the plan's form, for comparison."""
    copies = math.ceil(bits / COPY_FANOUT)
    gross = bits * (activity - duty) * model["bit_fj"]
    cost = copies * (activity * model["gate_clock_internal_fj"] + duty * model["gate_net_fj"])
    return (gross - cost) * FREQUENCY * 1e-9


# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

def read_counts(path, log_path):
    with open(log_path) as handle:
        log = handle.read().splitlines()
    if "BENCH PASS" not in log or any(line.startswith("BENCH FAIL") for line in log):
        raise ReportError(f"{log_path}: the workload run did not print BENCH PASS alone")
    cycles = None
    clocks = {}
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "cycles" and len(fields) == 2:
                cycles = int(fields[1])
            elif fields and fields[0] == "clock" and len(fields) == 4:
                clocks[(fields[1], fields[2])] = int(fields[3])
            elif fields and fields[0] == "load" and len(fields) == 6:
                loads[(fields[1], fields[2], fields[3], int(fields[4]))] = int(fields[5])
            else:
                raise ReportError(f"{path} line {number}: cannot read {line.strip()!r}")
    if not cycles:
        raise ReportError(f"{path}: no core_clk cycles counted")
    return cycles, clocks, loads


def activity(entries, cycles, clocks, loads, path):
    for entry in entries:
        clock = (entry["clock"], entry["clock_edge"])
        pair = clock + (entry["enable"], entry["enable_polarity"])
        if clock not in clocks:
            raise ReportError(f"{path}: clock {clock[0]} of {entry['register']} is absent")
        if pair not in loads:
            raise ReportError(f"{path}: enable {entry['enable']} of {entry['register']} is absent")
        if loads[pair] > clocks[clock]:
            raise ReportError(f"{path}: {entry['enable']} loads on more edges than its clock has")
        entry["activity"] = clocks[clock] / cycles
        entry["duty"] = loads[pair] / cycles


# ------------------------------------------------------------------------------
# Selection
# ------------------------------------------------------------------------------

def enables_of(entries):
    groups = {}
    for entry in entries:
        key = (entry["clock"], entry["clock_edge"], entry["enable"], entry["enable_polarity"])
        groups.setdefault(key, []).append(entry)
    return groups


def select(model, groups, duty_limit, margin):
    copy_uw = FREQUENCY * model["copy_edge_fj"] * 1e-9
    chosen = {}
    for key, members in groups.items():
        bits = sum(entry["flow_bits"] for entry in members)
        first = members[0]
        gross, cost, copies = saving_uw(model, bits, first["activity"], first["duty"]) if bits else (0.0, 0.0, 0)
        ratio = first["duty"] / first["activity"] if first["activity"] else 1.0
        listable = all(entry["listable"] for entry in members)
        chosen[key] = {
            "bits": bits,
            "gross": gross,
            "cost": cost,
            "net": gross - cost,
            "copies": copies,
            "listable": listable,
            "selected": (listable and bits > 0 and first["domain"] == DOMAIN and ratio < duty_limit
                         and gross - cost >= margin * copies * copy_uw),
        }
    return chosen


def totals(chosen):
    picked = [group for group in chosen.values() if group["selected"]]
    return {
        "gates": len(picked),
        "copies": sum(group["copies"] for group in picked),
        "bits": sum(group["bits"] for group in picked),
        "net": sum(group["net"] for group in picked),
    }


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

def enable_text(entry):
    name = entry.get("enable_label", entry["enable"])
    return name if entry["enable_polarity"] else "!" + name


def write_outputs(args, model, entries, groups, chosen, cycles, memories):
    os.makedirs(args.out, exist_ok=True)
    keyed = {}
    for key, members in groups.items():
        for entry in members:
            keyed[entry["cell"]] = key

    # Registers
    rows = []
    for entry in sorted(entries, key=lambda item: (item["unit"], item["register"])):
        group = chosen[keyed[entry["cell"]]]
        share = entry["flow_bits"] / group["bits"] if group["bits"] else 0.0
        rows.append([entry["unit"], entry["register"], entry["bits"], entry["flow_bits"],
                     entry.get("clock_label", entry["clock"]),
                     entry["domain"],
                     enable_text(entry), f"{entry['activity']:.4f}", f"{entry['duty']:.4f}",
                     "yes" if group["selected"] else "no", f"{group['net'] * share:.2f}"])
    with open(os.path.join(args.out, "registers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "register", "bits", "flops", "clock", "domain", "enable", "clock_activity",
                         "duty", "selected", "saving_uw"])
        writer.writerows(rows)

    # Units
    units = {}
    for key, members in groups.items():
        group = chosen[key]
        for entry in members:
            unit = units.setdefault(entry["unit"], {"registers": 0, "bits": 0, "flops": 0, "selected_registers": 0,
                                                    "selected_bits": 0, "gates": set(), "copies": 0.0,
                                                    "all_uw": 0.0, "saving_uw": 0.0})
            share = entry["flow_bits"] / group["bits"] if group["bits"] else 0.0
            unit["registers"] += 1
            unit["bits"] += entry["bits"]
            unit["flops"] += entry["flow_bits"]
            unit["all_uw"] += group["net"] * share
            if group["selected"]:
                unit["selected_registers"] += 1
                unit["selected_bits"] += entry["flow_bits"]
                unit["gates"].add(key)
                unit["copies"] += group["copies"] * share
                unit["saving_uw"] += group["net"] * share
    with open(os.path.join(args.out, "units.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "enabled_registers", "enabled_bits", "enabled_flops", "selected_registers",
                         "selected_flops",
                         "gates", "copies", "saving_uw", "saving_if_all_uw"])
        for name in sorted(units):
            unit = units[name]
            writer.writerow([name, unit["registers"], unit["bits"], unit["flops"], unit["selected_registers"],
                             unit["selected_bits"], len(unit["gates"]), f"{unit['copies']:.1f}",
                             f"{unit['saving_uw']:.1f}", f"{unit['all_uw']:.1f}"])

    # Selection for synthesis
    selected = sorted({name for entry in entries if chosen[keyed[entry["cell"]]]["selected"]
                       for name in entry["flow_names"]})
    lines = [
        "# Generated by scripts/gating/report.py (make gating-analysis), do not edit.",
        "# Registers whose enable synthesis turns into a clock gate, by Q wire of the",
        "# flat word-level netlist, bit by bit for a slice of a wider wire. An enable",
        f"# is gated when its registers are clocked from {DOMAIN} alone, it loads on",
        f"# fewer than {DUTY_LIMIT:.2f} of its clock edges on the workload, and its predicted",
        "# net saving is at least the power of its copies clocked on every cycle.",
    ] + selected
    text = "\n".join(lines) + "\n"

    # Left alone when unchanged, since a newer list makes the flow synthesize again
    os.makedirs(os.path.dirname(args.enables) or ".", exist_ok=True)
    if not os.path.exists(args.enables) or open(args.enables).read() != text:
        with open(args.enables, "w") as handle:
            handle.write(text)

    # Summary
    every = [group for group in chosen.values()]
    all_net = sum(group["net"] for group in every)
    core_net = sum(group["net"] for key, group in chosen.items() if groups[key][0]["domain"] == DOMAIN)
    chosen_totals = totals(chosen)
    nearby = []
    for duty_limit, margin in NEARBY:
        result = totals(select(model, groups, duty_limit, margin))
        nearby.append((duty_limit, margin, result))
    planned = sum(planned_uw(model, group["bits"], groups[key][0]["activity"], groups[key][0]["duty"])
                  for key, group in chosen.items() if group["selected"])
    unbuffered = sum(unbuffered_uw(model, group["bits"], groups[key][0]["activity"], groups[key][0]["duty"])
                     for key, group in chosen.items() if group["selected"])
    enabled_bits = sum(entry["bits"] for entry in entries)
    enabled_flops = sum(entry["flow_bits"] for entry in entries)
    bound = enabled_flops * model["bit_fj"] * FREQUENCY * 1e-12
    copies = chosen_totals["copies"]

    def row(symbol, text, value, unit):
        return f"  {symbol:<9} {text:<50} {value:>9.2f} {unit}"

    lines = [
        "Enable activity and clock gating prediction",
        "",
        f"  Workload run           {cycles} core_clk cycles of {PERIOD_NS} ns",
        f"  Registers              {args.register_count} registers, {args.bit_count} bits",
        f"  Under an enable        {len(entries)} registers, {enabled_bits} bits, {len(groups)} enables",
        f"  Flops after synthesis  {enabled_flops} of the enabled bits, "
        f"{sum(1 for entry in entries if entry['flow_bits'] == 0)} registers removed whole",
        f"  Not listable           {sum(1 for entry in entries if not entry['listable'])} registers "
        "with an output bit that has no public name",
        f"  ROMs left unmapped     {len(memories)} ($mem_v2), "
        f"{sum(1 for memory in memories if memory['clocked_read'])} with a clocked read port",
        "",
        f"Power model (typical Liberty, {VOLTAGE} V, 25 C, clock slew {SLEW_NS:.2f} ns)",
        "",
        row("C_pin", f"{FLOP}/CLK", model["flop_pin_ff"], "fF"),
        row("C_wire", f"wire a pin, ({COPY_NET_FF:g} fF - {COPY_FANOUT} C_pin) / {COPY_FANOUT}", model["wire_ff"], "fF"),
        row("E_int", f"{FLOP}/CLK rise + fall, holding", model["flop_internal_fj"], "fJ"),
        row("E_net", "(C_pin + C_wire) V^2", model["flop_net_fj"], "fJ"),
        row("E_leaf", f"({LEAF}/X rise + fall + C_A V^2) / {LEAF_FANOUT}", model["bit_leaf_fj"], "fJ"),
        row("", f"  {LEAF} load, {LEAF_FANOUT} (C_pin + C_wire)", model["leaf_load_ff"], "fF"),
        row("E_bit", "E_int + E_net + E_leaf, a bit a clock edge", model["bit_fj"], "fJ"),
        row("E_copy", f"{GATE}/CLK rise + fall + C_CLK V^2", model["copy_edge_fj"], "fJ"),
        row("E_gclk", f"{GATE}/GCLK rise + fall at {COPY_NET_FF:g} fF", model["gate_output_internal_fj"], "fJ"),
        row("f", f"1 / {PERIOD_NS} ns", FREQUENCY / 1e6, "MHz"),
        "",
        "  For an enable of n bits with clock activity a (clock edges a core_clk",
        "  cycle) and duty d (loading edges a core_clk cycle), with k = ceil(n / 4)",
        "  copies that each stand in place of a leaf buffer:",
        "",
        "    P_saved = f n ((a - d)(E_int + E_net) + a E_leaf)",
        "    P_copy  = f k (a E_copy + d E_gclk)",
        "    P_net   = P_saved - P_copy",
        "",
        f"  A copy at a = 1 costs {FREQUENCY * model['copy_edge_fj'] * 1e-9:.2f} uW and "
        f"{FREQUENCY * model['gate_output_internal_fj'] * 1e-9:.2f} uW times d.",
        f"  The plan's form, f (n (a - d) E_bit - k (a E_int,CLK + d 19 fF V^2)), gives",
        f"  {planned / 1000:.2f} mW for the same selection. With no credit for the leaf buffers",
        f"  (E_leaf = 0, so E_int + E_net = {model['bit_switched_fj']:.2f} fJ a bit), it gives {unbuffered / 1000:.2f} mW.",
        "",
        "Rule",
        "",
        f"  An enable is gated when its registers are clocked from {DOMAIN} alone and",
        "  all have public output names, it loads on fewer than "
        f"{DUTY_LIMIT:.2f} of its clock",
        f"  edges (d / a < {DUTY_LIMIT:.2f}), and P_net is at least {MARGIN:g} x k x "
        f"{FREQUENCY * model['copy_edge_fj'] * 1e-9:.2f} uW, the power",
        "  of its copies if they were clocked on every cycle.",
        "",
        "Result",
        "",
        f"  Gates, one an enable     {chosen_totals['gates']}",
        f"  Copies                   {copies}",
        f"  Gated flops              {chosen_totals['bits']}",
        f"  Predicted net saving     {chosen_totals['net'] / 1000:.2f} mW, "
        f"{chosen_totals['net'] / 1000 / WORKLOAD_MW:.2%} of {WORKLOAD_MW} mW, "
        f"{chosen_totals['net'] / 1000 / CLOCK_MW:.1%} of the {CLOCK_MW} mW clock",
        f"  Threshold                {TARGET_MW:.2f} mW, "
        f"{'met' if chosen_totals['net'] / 1000 >= TARGET_MW else 'missed'}",
        f"  Every enabled bit gated  {all_net / 1000:.2f} mW "
        f"({core_net / 1000:.2f} mW of it in the {DOMAIN} domain)",
        f"  Bound, every bit idle    {bound:.2f} mW ({enabled_flops} x E_bit x f, no copies)",
        f"  Multiplexers removed     {chosen_totals['bits']} x {MUX}, "
        f"{chosen_totals['bits'] * model['mux_area_um2']:.0f} um2",
        f"  Gate cells added         {copies} x {GATE} with the copies, "
        f"{copies * model['gate_area_um2']:.0f} um2",
        "",
        "Nearby rules",
        "",
        "  duty limit  margin  gates  copies  flops  saving mW",
    ]
    for duty_limit, margin, result in [(DUTY_LIMIT, MARGIN, chosen_totals)] + nearby:
        lines.append(f"  {duty_limit:10.2f}  {margin:6.1f}  {result['gates']:5d}  {result['copies']:6d}  "
                     f"{result['bits']:5d}  {result['net'] / 1000:9.2f}")
    lines.append("")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Predicts the clock gating saving from the workload's enables.")
    parser.add_argument("--registers", required=True, help="register list from harness.py")
    parser.add_argument("--counts", required=True, help="counts written by the harness")
    parser.add_argument("--log", required=True, help="log of the workload run")
    parser.add_argument("--liberty", required=True, help="typical cell Liberty")
    parser.add_argument("--out", required=True, help="folder for the tables and the summary")
    parser.add_argument("--enables", required=True, help="selection to write for synthesis")
    args = parser.parse_args()

    try:
        with open(args.registers) as handle:
            listing = json.load(handle)
        found = listing["registers"]
        entries = [entry for entry in found if entry["enable"] is not None]
        if not entries:
            raise ReportError(f"{args.registers}: no register loads under an enable")
        args.register_count = len(found)
        args.bit_count = sum(entry["bits"] for entry in found)
        cycles, clocks, loads = read_counts(args.counts, args.log)
        activity(entries, cycles, clocks, loads, args.counts)
        model = power_model(args.liberty)
        groups = enables_of(entries)
        chosen = select(model, groups, DUTY_LIMIT, MARGIN)
        write_outputs(args, model, entries, groups, chosen, cycles, listing["memories"])
    except (ReportError, liberty.LibertyError, OSError, KeyError, ValueError) as error:
        sys.exit(f"report: {error}")


if __name__ == "__main__":
    main()
