# ==============================================================================
# pdn.tcl : core ring, top straps, rails and SRAM grids
# ==============================================================================

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------

add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name {core_grid} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}

# The ring's lines are 10 um wide. On TopMetal2 VDD and VSS keep 5 um apart,
# the kit's recommended space beside a line wider than 5 um over a run of
# more than 50 um (TM2.bR); TopMetal1 has no such rule and keeps 4 um.
add_pdn_ring -grid {core_grid} -layers {TopMetal1 TopMetal2} \
  -widths {10.0 10.0} -spacings {4.0 5.0} -core_offsets {6.0 6.0} -connect_to_pads

add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width {4.0} -pitch {75.6} \
  -offset {13.6} -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width {4.0} -pitch {75.6} \
  -offset {13.6} -extend_to_core_ring

add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core_grid} -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5 bars
# cross them and reach the TopMetal1 straps above.
define_pdn_grid -name {sram_grid} -macro -voltage_domains {CORE} \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid {sram_grid} -layer {Metal5} -width {3.0} -pitch {36.0} \
  -offset {12.0}

add_pdn_connect -grid {sram_grid} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_grid} -layers {Metal5 TopMetal1}
