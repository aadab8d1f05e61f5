# ============================================================================
# skewed_tree.sdc : clock of the unbalanced tree case
# ============================================================================

create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
