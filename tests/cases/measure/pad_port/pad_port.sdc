# ============================================================================
# pad_port.sdc : clock of the routed pad port case
# ============================================================================

create_clock -name core_clk -period 8.695 [get_ports core_clk]
