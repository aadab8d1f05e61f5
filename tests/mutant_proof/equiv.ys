# ============================================================================
# equiv.ys : induction over the matched signals of demod_unit
# ============================================================================

# Original
read_verilog -sv clock_gate_cells.v
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions -F gold/sources.f phr_observer.sv --top demod_unit
script copy.ys
async2sync
dffunmap
rename -top gold
design -stash gold

# Mutant
read_verilog -sv clock_gate_cells.v
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions -F gate/sources.f phr_observer.sv --top demod_unit
script copy.ys
async2sync
dffunmap
rename -top gate
design -stash gate

# Matched signals
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist phr_unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_status

# Proof
equiv_simple
equiv_status
equiv_induct -seq 2
equiv_status
