# ==============================================================================
# make_block.py : test block netlist round one bank macro
# ==============================================================================

import random
import sys

BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CHAINS = 300
GATES = 4000
SINKS = 64

random.seed(7)
cells = []
wires = set()


def flop(name, d, q):
    cells.append(f"  sg13g2_dfrbpq_1 {name} (.CLK(clk), .RESET_B(rst_n), .D({d}), .Q({q}));")
    wires.update([d, q])


# Chains across the macro
for chain in range(CHAINS):
    flop(f"cross_src_{chain}", f"din[{chain % 8}]", f"cross_a_{chain}")
    cells.append(f"  sg13g2_buf_1 cross_buf_{chain} (.A(cross_a_{chain}), .X(cross_b_{chain}));")
    flop(f"cross_dst_{chain}", f"cross_b_{chain}", f"cross_q_{chain}")
    wires.update([f"cross_a_{chain}", f"cross_b_{chain}"])

# Random logic fed from the chains and from itself
pool = []
for chain in range(CHAINS):
    pool += [f"cross_q_{chain}", f"cross_a_{chain}"]
for gate in range(GATES):
    a, b = random.sample(pool[-60:], 2)
    kind = random.choice(["nand2", "nor2", "xor2", "and2"])
    out = f"logic_{gate}"
    pin = "X" if kind in ("xor2", "and2") else "Y"
    cells.append(f"  sg13g2_{kind}_1 gate_{gate} (.A({a}), .B({b}), .{pin}({out}));")
    wires.add(out)
    pool.append(out)
    if len(pool) > 1200:
        pool.pop(random.randrange(len(pool) - 200))
for bit in range(SINKS):
    flop(f"sink_{bit}", pool[-1 - bit], f"sink_q_{bit}")

# Bank ports
pins = {}
for port in "AB":
    for bit in range(9):
        pins[f"{port}_ADDR[{bit}]"] = f"sink_q_{bit}"
        pins[f"{port}_BIST_ADDR[{bit}]"] = "tie_low"
    for bit in range(32):
        pins[f"{port}_DIN[{bit}]"] = f"sink_q_{(bit + 9) % SINKS}"
        pins[f"{port}_BM[{bit}]"] = "tie_high"
        pins[f"{port}_BIST_BM[{bit}]"] = "tie_low"
        pins[f"{port}_BIST_DIN[{bit}]"] = "tie_low"
    for name in ["MEN", "WEN", "REN"]:
        pins[f"{port}_{name}"] = "sink_q_63"
    for name in ["BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_CLK"]:
        pins[f"{port}_{name}"] = "tie_low"
    pins[f"{port}_DLY"] = "tie_high"
    pins[f"{port}_CLK"] = "clk"
cells.append("  sg13g2_tiehi tie_hi_cell (.L_HI(tie_high));")
cells.append("  sg13g2_tielo tie_lo_cell (.L_LO(tie_low));")
cells.append(f"  {BANK} u_bank ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});")
for bit in range(8):
    flop(f"out_reg_{bit}", f"sink_q_{bit + 20}", f"dout[{bit}]")

# Netlist
lines = ["module rc_block (clk, rst_n, test_mode, din, dout);",
         "  input clk; input rst_n; input test_mode; input [7:0] din; output [7:0] dout;"]
declared = sorted(wire for wire in wires if "[" not in wire) + ["tie_high", "tie_low"]
lines += [f"  wire {wire};" for wire in declared if wire not in ("clk", "rst_n")]
lines += cells
lines.append("endmodule")
with open(sys.argv[1], "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"make_block: {len(cells)} cells in {sys.argv[1]}")
